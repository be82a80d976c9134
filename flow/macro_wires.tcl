set platform $::env(FLOW_HOME)/platforms/asap7
set routed [expr {$::env(WIRES_STAGE) eq "routed"}]

# slow and fast corners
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
read_db $::env(WIRES_DB)
source $platform/setRC.tcl

# Before the tree the clocks stay ideal, so hold is reported only on the
# routed block.
set ::clock_tree_built $routed
read_sdc $::env(WIRES_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(WIRES_SPEF)
    foreach corner {slow fast} { read_spef -corner $corner $::env(WIRES_SPEF) }
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_length {net} {
    global routed dbu
    if {$routed} {
        set wire [$net getWire]
        if {$wire eq "NULL"} { return 0.0 }
        return [expr {[$wire getLength] / $dbu}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} { return 0.0 }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

# The unit of a cell is its hierarchy prefix. The header, request and result
# registers are named apart from the rest of their units.
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[string match u_append.u_prepare_header.* $name]} { return "append header register" }
    if {[string match {u_dispatch.req_q\[*} $name]} { return "request register" }
    if {[string match u_result.u_output.* $name]} { return "result register" }
    if {[regexp {^(u_bank\d)\.} $name -> bank]} { return "$bank controller" }
    if {[string match {walker\[*} $name]} { return walkers }
    if {[regexp {^(u_[a-z]+)\.} $name -> unit]} { return $unit }
    return "top level"
}

proc arrival_at {path pin_name} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin_name} {
            return [get_property $point arrival]
        }
    }
    return ""
}

# SRAM inputs back to the cell that drives them
# Buffers and inverters that repair put on the way are walked through, so
# each pin is charged to the unit whose logic drives it.
set results {}
set srams 0
set untimed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_bank(\d)\.u_(log|pointer)_ram} [$inst getName] -> bank kind]} continue
    set macro "$kind $bank"
    incr srams
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set nets {}
        while 1 {
            lappend nets [$net getName]
            set driver [driver_of $net]
            if {$driver eq ""} break
            set source [$driver getInst]
            if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} break
            set net [[$source findITerm A] getNet]
        }
        if {$driver eq ""} { error "wires: [$net getName] at [$inst getName] has no driving cell" }
        if {![$source isPlaced] || ![$inst isPlaced]} { error "wires: [$source getName] or [$inst getName] is not placed" }
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / $dbu}]
        set unit [unit_of [$source getName]]

        # delay from the driving cell's output to the SRAM pin at the slow corner
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set driver_name "[$source getName]/[[$driver getMTerm] getName]"
        set pin [get_pins $pin_name]
        set path [find_timing_paths -to $pin -path_delay max -corner slow]
        set delay ""
        set setup ""
        if {[llength $path]} {
            set start [arrival_at $path [get_full_name [get_pins $driver_name]]]
            set end [arrival_at $path [get_full_name $pin]]
            if {$start ne "" && $end ne ""} { set delay [expr {$end - $start}] }
            set setup [get_property $path slack]
        }
        if {$delay eq ""} { incr untimed }
        set hold ""
        if {$routed} {
            set path [find_timing_paths -to $pin -path_delay min -corner fast]
            if {[llength $path]} { set hold [get_property $path slack] }
        }
        dict lappend results [list $unit $macro] [list $distance $nets $delay $setup $hold]
    }
}

if {$srams != 8} { error "wires: found $srams bank SRAMs, expected 8" }
if {$untimed} { error "wires: $untimed SRAM inputs have no timed path from their driver" }

proc worst {values kind} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} { return "-" }
    format %.1f [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# one line a unit and SRAM
# The wire counts each net on the way once, so a net that feeds several SRAMs
# is counted in full under each of them.
puts [format "%-24s %-10s %5s %9s %9s %9s %9s %9s %9s" unit sram pins dist_mean dist_max wire_um delay_ps setup_ps hold_ps]
foreach key [lsort [dict keys $results]] {
    lassign $key unit macro
    set rows [dict get $results $key]
    set distances [lmap row $rows { lindex $row 0 }]
    set nets [lsort -unique [concat {*}[lmap row $rows { lindex $row 1 }]]]
    set wire 0.0
    foreach name $nets { set wire [expr {$wire + [net_length [$block findNet $name]]}] }
    puts [format "wires %-18s %-10s %5d %9.1f %9.1f %9.0f %9s %9s %9s" $unit $macro [llength $rows] \
        [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances] \
        $wire [worst [lmap row $rows { lindex $row 2 }] max] [worst [lmap row $rows { lindex $row 3 }] min] \
        [worst [lmap row $rows { lindex $row 4 }] min]]
}

# where each unit's cells stand, by the tenth, middle and ninetieth of their places
set spread {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    dict lappend spread [unit_of [$inst getName]] [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
foreach unit [lsort [dict keys $spread]] {
    set xs [lsort -real [lmap point [dict get $spread $unit] { lindex $point 0 }]]
    set ys [lsort -real [lmap point [dict get $spread $unit] { lindex $point 1 }]]
    set count [llength $xs]
    puts [format "cells %-18s %6d  x %6.1f to %6.1f (middle %6.1f)  y %6.1f to %6.1f (middle %6.1f)" $unit $count \
        [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {$count * 9 / 10}]] [lindex $xs [expr {$count / 2}]] \
        [lindex $ys [expr {$count / 10}]] [lindex $ys [expr {$count * 9 / 10}]] [lindex $ys [expr {$count / 2}]]]
}

# nets that each bank controller and the header register share with other units
# Clock, reset and scan enable reach every unit and are left out by their fan-out.
set shared {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
    set units {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set unit [unit_of [$inst getName]]
        if {[[$inst getMaster] isBlock]} { set unit [lindex [split $unit] 0]_srams }
        dict set units $unit 1
    }
    foreach unit [dict keys $units] {
        if {![regexp {controller|header} $unit]} continue
        foreach other [dict keys $units] {
            if {$other ne $unit} { dict incr shared [list $unit $other] }
        }
    }
}
foreach key [lsort [dict keys $shared]] {
    if {[dict get $shared $key] >= 10} { puts [format "nets %-24s %-24s %5d" {*}$key [dict get $shared $key]] }
}

# whole block
proc worst_slack {args} {
    tcl::mathfunc::min {*}[lmap path [find_timing_paths {*}$args] { get_property $path slack }]
}
puts [format "block setup at slow %.1f ps" [worst_slack -path_delay max -corner slow]]
if {$routed} { puts [format "block hold at fast %.1f ps" [worst_slack -path_delay min -corner fast]] }
