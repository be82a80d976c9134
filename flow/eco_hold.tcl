set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set margin $::env(ECO_HOLD_MARGIN)
source [file join [file dirname [info script]] route_markers.tcl]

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

# extraction by sign-off's extractor
# The router's own extraction read the log SRAMs' clock branches lighter
# than sign-off's, and so their input hold about 4 ps better. The block goes
# to sign-off's extractor as DEF, and its SPEF comes back for both corners.
proc extract_to {spef} {
    write_def $spef.def
    set ::env(EXTRACT_DEF) $spef.def
    set ::env(EXTRACT_SPEF) $spef
    exec {*}$::env(ECO_EXTRACT) > $spef.log 2>@1
    file delete $spef.def $spef.log
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

proc report_slack {stage} {
    set hold [sta::worst_slack_cmd min]
    set setup [sta::worst_slack_cmd max]
    puts [format "eco %s: worst hold %.1f ps, worst setup %.1f ps" $stage [expr {$hold * 1e12}] [expr {$setup * 1e12}]]
    report_checks -path_delay min -corner fast -group_path_count 10 -format end > $::reports/eco_hold_$stage.rpt
    report_checks -path_delay max -corner slow -group_path_count 10 -format end > $::reports/eco_setup_$stage.rpt
}

# extraction of the routed block
# The flow's own SDC leaves scan enable free, so the hold misses of both
# sign-off modes show here in one pass.
extract_to $reports/eco.spef
report_slack before

# The rows are filled again with the masters that the flow used.
set block [ord::get_db_block]
set fill_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { lappend fill_masters [$master getName] }
}
set fill_masters [lsort -unique $fill_masters]
remove_fillers

# slew at the slow corner
# The flow's hold repair can leave a small hold buffer driving a long wire,
# such as the header register's nets to the log banks, over the 320 ps slew
# limit. Those drivers are repaired on the extracted wires first, with the
# margin that the ECO revision uses, and only the cells that changed move.
set dbu [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin 20
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lappend changed $inst
    }
}
puts "eco slew: [llength $changed] cells added or resized"
if {[llength $changed]} {
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $changed $inst] >= 0} continue
        dict set held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst status} $held { $inst setPlacementStatus $status }
    set touched_nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            lappend touched_nets $net
        }
    }
    foreach net [lsort -unique $touched_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set_routing_layers -signal M2-M7 -clock M5-M7
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_slew_route_drc.rpt -verbose 1
    extract_to $reports/eco.spef
} else {
    global_route -end_incremental
}
puts "eco slew: [sta::max_slew_violation_count] pins over the slew limit"
report_slack slew

# hold misses at the fast corner, in rounds
# Each round reroutes the nets that it touched, which moves the arrival at
# their other loads too, so the misses are read again from a new extraction.
set buffer_cell $::env(ECO_BUFFER)
set added 0
set routed 0
set route {
    set_routing_layers -signal M2-M7 -clock M5-M7
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_route_drc.rpt -verbose 1
}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set misses {}
    foreach end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                     -group_path_count 10000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} continue
        lappend misses [get_full_name $pin] [get_property $end slack]
    }
    puts "eco round $round: [expr {[llength $misses] / 2}] endpoints under $margin ps of hold at the fast corner"
    if {![llength $misses]} break

    # one buffer at each pin
    # The buffer stands at the pin, not between the loads, so the driver
    # keeps its wire and the net's other loads see little change.
    global_route -start_incremental
    set new_cells {}
    set touched_nets {}
    foreach {name slack} $misses {
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        lappend touched_nets [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
                        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                        -buffer_name eco_hold -net_name eco_hold_net]
        set inst [$block findInst [get_full_name $buffer]]
        lappend new_cells $inst
        lappend touched_nets [[$inst findITerm Y] getNet]
        puts [format "eco: %s before %s at %.1f ps" [$inst getName] $name $slack]
        incr added
    }

    # legalize only the new cells
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] >= 0} continue
        dict set held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst status} $held { $inst setPlacementStatus $status }

    # reroute the touched nets
    foreach net [lsort -unique $touched_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    eval $route
    set routed 1

    extract_to $reports/eco.spef
    report_slack round_$round
}

# router markers
# The markers of the last route are repaired by moving the cells at them.
# Without a route in this stage the block is routed once to list them.
if {!$routed} {
    global_route -start_incremental
    eval $route
}
repair_route_markers $reports/eco_route_drc.rpt 3 $route \
    {apply {{pass} { extract_to $::reports/eco.spef; report_slack drc_$pass }}}

# fill and supplies
filler_placement $fill_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# results
write_db $results/6_final.odb
write_def $results/6_final.def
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
write_verilog -remove_cells $physical_only $results/6_final.v
extract_to $results/6_final.spef
report_slack after
file delete $reports/eco.spef
puts "eco: $added buffers"
