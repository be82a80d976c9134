set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A net is on the free tree when only buffers and inverters stand between it
# and the clock port.
proc on_free_tree {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

proc register_clock_pins {net} {
    set count 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
            incr count
        }
    }
    return $count
}

# leaf nets of the free tree
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
    if {[register_clock_pins $net] == 0} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    if {![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} continue
    if {![on_free_tree $net]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lappend leaves [list $net $driver_x $driver_y]
}

# SRAM clock pins on the register tree
# Each SRAM gets a copy of the nearest leaf buffer, fed from the same net, so
# it is clocked with the registers around it without loading their leaf. The
# copy stands at the SRAM pin, so the long wire is on the stronger net.
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry pin old_name
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "clock: no leaf of the register tree for [[$pin getInst] getName]" }
    set leaf_buffer [[driver_of $best] getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_$index"]
    set master [$leaf_buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set sram_net [odb::dbNet_create $block "clknet_sram_$index"]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    puts [format "clock: %s beside %s, %.1f um away" [[$pin getInst] getName] [$leaf_buffer getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
}
global_connect
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
