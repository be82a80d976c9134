set platform $::env(FLOW_HOME)/platforms/asap7
set max_insertion 350.0
set max_skew 80.0

foreach library [concat [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_\[LR\]VT_SS_nldm_2*.lib*] \
                     $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib] {
    read_liberty $library
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(CHECK_PARASITICS) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [file dirname $::env(CHECK_DB)] clock_check.spef]
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -$::env(CHECK_PARASITICS)
}

# an edit of the tree, for the test cases
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

# every register and SRAM clock pin of core_clk, late arrival at the slow corner
set sinks [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"]
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_clocks [get_pins "[$inst getName]/clk"] }
}
set earliest ""
set latest ""
set count 0
set sram_count 0
foreach pin [concat $sinks $sram_clocks] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e9} {
        puts "FAIL clock: no arrival at [get_full_name $pin]"
        continue
    }
    incr count
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
}
foreach pin $sram_clocks {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "sram %s %.1f ps" [get_full_name $pin] $arrival]
    incr sram_count
}
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "clock pins %d, of them SRAM %d" $count $sram_count]
puts [format "earliest %.1f ps at %s" {*}$earliest]
puts [format "latest %.1f ps at %s" {*}$latest]
puts [format "%s clock insertion: %.1f ps against %.0f" [expr {$insertion <= $max_insertion ? "PASS" : "FAIL"}] $insertion $max_insertion]
puts [format "%s clock skew: %.1f ps against %.0f" [expr {$skew <= $max_skew ? "PASS" : "FAIL"}] $skew $max_skew]
if {$insertion > $max_insertion || $skew > $max_skew} {
    exit 1
}
