set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# clock domain of a clock pin, back through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# registers in the fan-in of a data pin, up to two gates back
proc source_registers {iterm {depth 2}} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        return [list $inst]
    }
    if {$depth == 0} { return {} }
    set found {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            lappend found {*}[source_registers $input [expr {$depth - 1}]]
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_root [$inst findITerm CLK]] $inst
}
foreach {clock count} $::env(SCAN_CHAINS) {
    if {![dict exists $flops $clock]} { error "scan: no scan flop on $clock" }
}
foreach clock [dict keys $flops] {
    if {[lsearch -exact $::env(SCAN_CHAINS) $clock] < 0 || $clock eq ""} {
        error "scan: [llength [dict get $flops $clock]] scan flops on no chain clock ($clock)"
    }
}

# A first stage of a synchronizer reads a register of the other clock. It must
# not end a chain, or the scan output would load it. Held data registers of
# the crossing are caught too, which costs nothing.
set first_stage {}
dict for {clock insts} $flops {
    foreach inst $insts {
        foreach source [source_registers [$inst findITerm D]] {
            set source_clock [clock_root [$source findITerm CLK]]
            if {$source_clock ne "" && $source_clock ne $clock} { dict set first_stage [$inst getName] 1 }
        }
    }
}

# chains by place
# Each chain takes a band of equal count from west to east, runs north up the
# west half of its band and back south down the east half, so it starts and
# ends near the scan pins on the south edge.
set chains {}
foreach {clock count} $::env(SCAN_CHAINS) {
    set placed [lmap inst [dict get $flops $clock] { list $inst {*}[centre $inst] }]
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    for {set band 0} {$band < $count} {incr band} {
        set members [lrange $placed [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
        set half [expr {[llength $members] / 2}]
        set north [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $members $half end]]
        set chain [lmap entry [concat $north $south] { lindex $entry 0 }]
        for {set at [expr {[llength $chain] - 1}]} {$at > 0} {incr at -1} {
            if {![dict exists $first_stage [[lindex $chain $at] getName]]} break
        }
        set chain [concat [lreplace $chain $at $at] [list [lindex $chain $at]]]
        lappend chains $chain
    }
}

# stitching
# The kit's scan flop has only QN, so every stage inverts the shifted data.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set port_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set index 0
foreach chain $chains {
    # Each scan input enters through a buffer of its own next to its pin, so
    # no port drives a flop's shift input directly. Repair must keep it.
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    lassign [$scan_in getFirstPinLocation] found pin_x pin_y
    set pin_y [expr {max($pin_y, [$core yMin])}]
    set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
    $in_buffer setLocation $pin_x $pin_y
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect [port_net "scan_in\[$index\]"]
    set previous [odb::dbNet_create $block "scan_in_net_$index"]
    [$in_buffer findITerm Y] connect $previous
    set_dont_touch [get_cells "scan_in_buffer_$index"]
    foreach inst $chain {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # the tie cell that held the scan output low goes with its net, and with
    # the port buffer that placement may have put behind it
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        while {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
            set driver [[lindex [$old getITerms] 0] getInst]
            if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} break
            set input [$driver findITerm A]
            set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
            set old $next
        }
    }

    # Each scan output is gated by scan enable, so it is low and known in
    # functional operation whatever the last flop of the chain holds, and it
    # leaves through a buffer of its own. Repair must keep both cells.
    lassign [$scan_out getFirstPinLocation] found pin_x pin_y
    set pin_y [expr {max($pin_y, [$core yMin])}]
    set gate [odb::dbInst_create $block $port_gate "scan_out_gate_$index"]
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[[lindex $chain end] findITerm SE] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
    set_dont_touch [get_cells [list "scan_out_gate_$index" "scan_out_buffer_$index"]]
    puts "scan: chain $index has [llength $chain] flops"
    incr index
}

# supplies of the new output cells
global_connect
