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

# A scan output must be known once reset is applied, so every chain ends on a
# flop with a synchronous reset. Such a flop has a gate on its D pin that reads
# the reset tree, which fans out from the asynchronous-clear synchronizers
# through buffers and inverters.
set ::scan_reset_nets {}
foreach inst [$block getInsts] {
    if {[$inst findITerm RESETN] eq "NULL"} continue
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set pending [list [$output getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $::scan_reset_nets [$net getName]]} continue
        dict set ::scan_reset_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} continue
            set next [[$load findITerm Y] getNet]
            if {$next ne "NULL"} { lappend pending $next }
        }
    }
}

proc has_reset {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    foreach input [[$driver getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        if {[dict exists $::scan_reset_nets [[$input getNet] getName]]} { return 1 }
    }
    return 0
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
            set inst [lindex $chain $at]
            if {![dict exists $first_stage [$inst getName]] && [has_reset $inst]} break
        }
        if {$at == 0} { error "scan: chain [llength $chains] has no flop with a reset to end on" }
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

set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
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

    # Each scan output leaves through a buffer of its own, which repair must
    # keep, since the port's load is outside the block.
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
    lassign [$scan_out getFirstPinLocation] found pin_x pin_y
    $buffer setLocation $pin_x [expr {max($pin_y, [$core yMin])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
    set_dont_touch [get_cells "scan_out_buffer_$index"]
    puts "scan: chain $index has [llength $chain] flops"
    incr index
}
