set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(ECO_OUT)
set round $::env(ECO_ROUND)
set reports $out/reports
file mkdir $reports
source [file join [file dirname [info script]] .. flow route_markers.tcl]

# slow and fast corners
# The kit also holds a later SIMPLE release, whose delays would override
# these, so each library is named by its release.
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
read_db $::env(ECO_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }

# the flow's DONT_USE_CELLS
set_dont_use {*x1p*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

proc report_slack {stage} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "eco round %s %s: worst setup %.1f ps, worst hold %.1f ps (flow constraints, both corners)" \
              $::round $stage [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::reports/round${::round}_${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::reports/round${::round}_${stage}_hold.rpt
    report_checks -path_delay max -corner slow -format full_clock_expanded -fields {cap slew} -digits 1 \
        > $::reports/round${::round}_${stage}_setup_path.rpt
}

# cells of the frozen layout
# Cells without a signal pin (fill, taps) are left out, because the rows
# are filled again after every round.
proc logic_master {master} {
    if {![info exists ::logic_masters($master)]} {
        set ::logic_masters($master) 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} { set ::logic_masters($master) 1 }
        }
    }
    return $::logic_masters($master)
}
proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![logic_master $master]} continue
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
    }
    return $cells
}
set frozen_file $out/frozen_cells.txt
if {$round == 1} {
    set frozen [logic_cells]
    set channel [open $frozen_file w]
    dict for {name place} $frozen { puts $channel [list $name {*}$place] }
    close $channel
} else {
    set frozen {}
    set channel [open $frozen_file]
    while {[gets $channel line] >= 0} { dict set frozen [lindex $line 0] [lrange $line 1 end] }
    close $channel
}
set start [logic_cells]
puts "eco round $round: [dict size $frozen] cells in the frozen layout, [dict size $start] at the start of the round"

report_slack start

# clock network
# Every net and cell from the clock ports to the register clock pins is
# frozen, the registers too, so that repair never changes a pin of a clock
# net and the tree keeps its wiring.
set clock_nets {}
set clock_cells {}
set front {}
foreach port {core_clk csr_clk} { lappend front [[$block findBTerm $port] getNet] }
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[lsearch -exact $clock_nets $net] >= 0} continue
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lappend clock_cells $inst
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|ICG)} $master]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
        }
    }
}
set clock_cells [lsort -unique $clock_cells]
set_dont_touch [get_nets [lmap net $clock_nets { $net getName }]]
set_dont_touch [get_cells [lmap inst $clock_cells { $inst getName }]]
puts "eco round $round: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells and sinks held"

# fill comes back with the masters that the flow used
set fill_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { lappend fill_masters [$master getName] }
}
set fill_masters [lsort -unique $fill_masters]
remove_fillers
global_route -start_incremental

# match result pins, west to east on the east half of the north edge
# The fakeram LEFs block M1 to M4 only, so the pins are on M5, which runs
# north-south like the edge's pins must. They stand over the east strip,
# east of the macro row, on every fifth M5 track (0.24 um), and clear of the
# M5 supply straps, so that each pin has a free track to the rows below.
set moved_pins [list res_valid res_ready]
for {set bit 0} {$bit < 137} {incr bit} { lappend moved_pins "res_data\[$bit\]" }
if {$round == 1} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set macro_east [$die xMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
        }
    }
    set west [expr {max($macro_east + 2 * $dbu, ([$die xMin] + [$die xMax]) / 2)}]
    set east [expr {[$core xMax] - $dbu}]

    set m5 [[ord::get_db_tech] findLayer M5]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $m5 || [$box yMax] < [$core yMax] - $dbu} continue
                if {[$box xMax] < $west || [$box xMin] > $east} continue
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set clearance [expr {0.1 * $dbu}]
    set pitch [expr {round(0.24 * $dbu)}]
    set tracks [[$block findTrackGrid $m5] getGridX]
    set places {}
    foreach x $tracks {
        if {$x < $west || $x > $east} continue
        if {[llength $places] && $x - [lindex $places end] < $pitch} continue
        set free 1
        foreach strap $straps {
            if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} { set free 0 }
        }
        if {$free} { lappend places $x }
    }
    if {[llength $places] < [llength $moved_pins]} {
        error "only [llength $places] M5 places for [llength $moved_pins] result pins between [um $west] and [um $east] um"
    }
    # the pins take the middle of the free places
    set first [expr {([llength $places] - [llength $moved_pins]) / 2}]
    set places [lrange $places $first [expr {$first + [llength $moved_pins] - 1}]]
    set pin_y [expr {[um [$die yMax]] - 0.042}]
    foreach name $moved_pins x $places {
        place_pin -pin_name $name -layer M5 -location [list [um $x] $pin_y] -pin_size {0.024 0.084} -placed_status
    }
    puts [format "eco round %d: %d result pins on M5 from %.3f to %.3f um, %d supply straps avoided" \
              $round [llength $moved_pins] [um [lindex $places 0]] [um [lindex $places end]] [llength $straps]]

    # port buffers of the moved pins go to the top row below their pin
    set row_height [expr {round(0.27 * $dbu)}]
    set port_cells 0
    foreach name $moved_pins {
        set bterm [$block findBTerm $name]
        set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            if {[$inst isDoNotTouch] || [lsearch -exact $clock_cells $inst] >= 0} continue
            set width [[$inst getMaster] getWidth]
            $inst setLocation [expr {$pin_x - $width / 2}] [expr {[$core yMax] - $row_height}]
            $inst setPlacementStatus PLACED
            incr port_cells
        }
    }
    puts "eco round $round: $port_cells port buffers moved under their pins"
}

# wires of changed nets, for the router to rebuild
proc destroy_wires {nets} {
    foreach net $nets {
        if {[lsearch -exact $::clock_nets $net] >= 0} { error "clock net [$net getName] would be rerouted" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
proc nets_of {cells} {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
        }
    }
    return $nets
}

# cells that differ from a reference: added, resized, moved
proc changes {reference} {
    set added {}
    set resized {}
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![logic_master $master]} continue
        set name [$inst getName]
        if {![dict exists $reference $name]} {
            lappend added $inst
            continue
        }
        lassign [dict get $reference $name] was_master x y orient
        lassign [$inst getLocation] now_x now_y
        if {$was_master ne [$master getName]} { lappend resized $inst }
        if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} { lappend moved $inst }
    }
    return [list $added $resized $moved]
}

# legalize what changed and keep the rest in place
proc legalize {start} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} continue
        lassign [dict get $start $name] master x y orient
        lassign [$inst getLocation] now_x now_y
        if {$master ne [[$inst getMaster] getName] || $x != $now_x || $y != $now_y} continue
        set status [$inst getPlacementStatus]
        if {$status eq "LOCKED" || $status eq "FIRM" || $status eq "FIXED"} continue
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}
legalize $start
set rerouted [nets_of [concat {*}[changes $start]]]
if {$round == 1} {
    foreach name $moved_pins { lappend rerouted [[$block findBTerm $name] getNet] }
}
set rerouted [lsort -unique $rerouted]
destroy_wires $rerouted

# Round 1 only moves the result pins and their port buffers, and is routed
# and extracted before any repair. Repair in the later rounds then times
# every net by its extracted wires. Placement estimates of every net read
# the block 188 ps worse than its extraction after the same moves, and
# repair sized hundreds of cells on paths that met.
if {$round > 1} {
    # repair at both corners with the flow's constraints, which leave scan
    # enable free and so see the paths of both modes
    # The slew margin covers the gap to sign-off's extraction, which read
    # three moved result nets up to 31 ps over the 320 ps limit at SS where
    # this session's extraction met it.
    repair_design -slew_margin 20
    # Setup repair may only size up and buffer. Left free, it also sized down
    # and swapped the threshold of thousands of cells with slack to spare,
    # which spends the disturbance budget on cells that no path needs.
    # The 10 ps setup margin is kept for the same reason.
    repair_timing -setup -sequence {size buffer} -skip_size_down -skip_vt_swap -skip_buffer_removal \
        -skip_pin_swap -skip_gate_cloning -skip_remap -setup_margin 10
    # Only ends under the hold ECO stage's 11 ps are mended, and nothing is
    # kept in hand at the rest. The frozen layout already meets that margin,
    # so only ends that this ECO moved take buffers.
    repair_timing -hold -skip_size_down -skip_vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap \
        -hold_margin 11 -hold_missed_only
    legalize $start
    report_slack repaired
}

# reroute every net on a cell that this round changed, and on a moved pin
set nets [lsort -unique [concat $rerouted [nets_of [concat {*}[changes $start]]]]]
destroy_wires $nets
puts "eco round $round: [llength $nets] nets to reroute"
set route {
    set_routing_layers -signal M2-M7 -clock M5-M7
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/round${round}_route_drc.rpt -verbose 1
}
eval $route

# router markers, repaired by moving the cells at them
repair_route_markers $reports/round${round}_route_drc.rpt 3 $route

# the disturbance against the frozen layout
lassign [changes $frozen] added resized moved
set added [llength $added]
set resized [llength $resized]
set moved [llength $moved]
set limit [expr {int(0.02 * [dict size $frozen])}]
puts [format "eco round %d: %d cells added, %d resized, %d moved, %d in all against %d (2%% of %d)" \
          $round $added $resized $moved [expr {$added + $resized + $moved}] $limit [dict size $frozen]]
set channel [open $reports/round${round}_changed_cells.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![logic_master $master]} continue
    set name [$inst getName]
    lassign [$inst getLocation] now_x now_y
    if {![dict exists $frozen $name]} {
        puts $channel [format "added %s %s %.3f %.3f" $name [$master getName] [um $now_x] [um $now_y]]
        continue
    }
    lassign [dict get $frozen $name] was_master x y orient
    set kind {}
    if {$was_master ne [$master getName]} { lappend kind resized }
    if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} { lappend kind moved }
    if {![llength $kind]} continue
    puts $channel [format "%s %s %s %s %.3f %.3f" [join $kind +] $name $was_master [$master getName] \
                       [um [expr {$now_x - $x}]] [um [expr {$now_y - $y}]]]
}
close $channel
if {$added + $resized + $moved > $limit} {
    error "the ECO changes more than 2% of the frozen cells"
}

# fill and supplies
filler_placement $fill_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# results of the round
set name $out/round$round
write_db $name.odb
write_def $name.def

# extraction by sign-off's extractor, as in the hold ECO stage
set ::env(EXTRACT_DEF) $name.def
set ::env(EXTRACT_SPEF) $name.spef
exec {*}$::env(ECO_EXTRACT) > $name.extract.log 2>@1
foreach corner {slow fast} { read_spef -corner $corner $name.spef }
report_slack routed
write_sdc -no_timestamp $name.sdc
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} continue
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} { set signal 1 }
        }
        if {!$signal} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $name.v
