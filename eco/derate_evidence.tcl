set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(DERATE_REPORTS)
file mkdir $reports

# slow and fast corners, each library by its release
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT} {
        foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                          SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}
read_db $::env(DERATE_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(DERATE_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(DERATE_SPEF) }

# one path as rows of section, edge, pin and incremental delay
# A row is launch clock up to the startpoint's clock pin or the input
# delay, launch data after it, and capture clock after the arrival time.
proc path_rows {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^Startpoint: (\S+)} $text -> start]} { error "no path in $file" }
    regexp -line {^Endpoint: (\S+)} $text -> end
    set rows {}
    set section launch_clock
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} { set section capture_clock; continue }
        if {[string match "*data required time*" $line]} break
        if {[string match "*input external delay*" $line]} { set section launch_data; continue }
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)} $line -> delay time edge pin]} continue
        lappend rows [list $section $edge $pin $delay]
        if {$section eq "launch_clock" && [string first "$start/" $pin] == 0} { set section launch_data }
    }
    if {![llength $rows]} { error "no arcs read from $file" }
    return [list $start $end $rows]
}

proc report_path {file args} {
    report_checks {*}$args -format full_clock_expanded -fields {input_pin} -digits 3 -no_line_splits > $file
}

# The expected factor of an arc: the late or early derate of its side of
# the check, and the SRAM derate on the cell arcs of the fakeram macros.
proc expected_factor {section delay_kind pin} {
    set late [expr {($section eq "capture_clock") == ($delay_kind eq "min")}]
    set cell_arc 0
    set pins [get_pins -quiet $pin]
    if {[llength $pins] && [get_property $pins direction] eq "output"} {
        set cell_arc 1
    }
    if {$cell_arc && [string match fakeram* [get_property [get_cells -of_objects $pins] ref_name]]} {
        return [expr {$late ? 1.10 : 0.90}]
    }
    return [expr {$late ? 1.05 : 0.95}]
}

proc derate_table {label corner delay_kind args} {
    set derated $::reports/${label}_derated.rpt
    report_path $derated -path_delay $delay_kind -corner $corner -group_path_count 1 -sort_by_slack {*}$args
    lassign [path_rows $derated] start end rows
    set slack_line [exec grep -m1 {slack (} $derated]

    # the same path again, through the same pins and edges, without derates
    foreach row $rows {
        if {[lindex $row 0] eq "launch_data"} { set end [lindex $row 2] }
    }
    set through {}
    foreach row $rows {
        lassign $row section edge pin
        if {$section ne "launch_data" || $pin eq $start || [string first "$start/" $pin] == 0 || $pin eq $end} continue
        lappend through [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [get_pins $pin]
    }
    set start_object [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_cells $start]}]
    set end_object [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    foreach kind {-early -late} { set_timing_derate $kind -cell_delay -net_delay 1.0 }
    foreach kind {-early -late} { set_timing_derate $kind -cell_delay 1.0 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}] }
    set plain $::reports/${label}_plain.rpt
    report_path $plain -path_delay $delay_kind -corner $corner -from $start_object {*}$through -to $end_object
    lassign [path_rows $plain] plain_start plain_end plain_rows
    if {[llength $plain_rows] != [llength $rows]} {
        error "$label: the path without derates has [llength $plain_rows] arcs, with them [llength $rows]"
    }

    puts "derate $label: $start to $end at $corner, $slack_line"
    puts [format "derate %-14s %-14s %4s %10s %10s %7s %8s  %s" $label section edge derated plain factor expected pin]
    set factors {}
    set wrong {}
    foreach row $rows plain_row $plain_rows {
        lassign $row section edge pin delay
        lassign $plain_row plain_section plain_edge plain_pin plain_delay
        if {$pin ne $plain_pin || $edge ne $plain_edge} {
            error "$label: arc $pin $edge was timed as $plain_pin $plain_edge without derates"
        }
        set expected [format %.3f [expected_factor $section $delay_kind $pin]]
        if {abs($plain_delay) >= 1.0} {
            set factor [format %.3f [expr {$delay / $plain_delay}]]
            dict lappend factors $section $factor
            if {abs($factor - $expected) > 0.002} { lappend wrong "$pin $factor" }
        } else {
            set factor -
        }
        puts [format "derate %-14s %-14s %4s %10.3f %10.3f %7s %8s  %s" $label $section $edge $delay $plain_delay $factor $expected $pin]
    }
    foreach section {launch_clock launch_data capture_clock} {
        if {![dict exists $factors $section]} { error "$label: no arc of the $section over 1 ps to judge" }
        set values [lsort -real [dict get $factors $section]]
        puts [format "derate %s %s: %d arcs, factors %s to %s" $label $section [llength $values] [lindex $values 0] [lindex $values end]]
    }
    if {[llength $wrong]} {
        error "$label: [llength $wrong] arcs off their derate, such as [lindex $wrong 0]"
    }
}

# worst setup path at the slow corner, worst hold path at the fast one, or
# worst setup path from an SRAM, whose read arc takes the SRAM derate
switch $::env(DERATE_PATH) {
    setup { derate_table setup_ss slow max }
    hold { derate_table hold_ff fast min }
    sram { derate_table sram_setup_ss slow max -from [get_cells -filter "ref_name =~ fakeram*" *] }
    default { error "DERATE_PATH is setup or hold" }
}
