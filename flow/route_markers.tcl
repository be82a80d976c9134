# markers of a detailed route report
# Every line must be a marker's type, sources or box. Any other line stops
# the stage, because a marker that is not read would pass unrepaired.
proc read_route_markers {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set markers {}
    set marker {}
    set number 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^violation type: (\S.*)$} $line -> type]} {
            if {[dict size $marker]} { error "$report:$number: marker without a box before this line" }
            set marker [dict create type [string trim $type] nets {} cells {}]
        } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
            if {![dict size $marker] || [dict exists $marker sources]} {
                error "$report:$number: sources outside a marker: $line"
            }
            dict set marker sources 1
            foreach source [regexp -all -inline {\S+} $sources] {
                if {![regexp {^(net|inst|iterm|bterm|obs):(.+)$} $source -> kind name]} {
                    error "$report:$number: unknown marker source $source"
                }
                set plain [string map {\\ {}} $name]
                switch $kind {
                    net {
                        set net [$block findNet $name]
                        if {$net eq "NULL"} { set net [$block findNet $plain] }
                        if {$net eq "NULL"} { error "$report:$number: no net $name" }
                        dict lappend marker nets $net
                    }
                    inst - iterm {
                        if {$kind eq "iterm"} { set plain [file dirname $plain] }
                        set inst [$block findInst $plain]
                        if {$inst eq "NULL"} { error "$report:$number: no cell $plain" }
                        dict lappend marker cells $inst
                    }
                }
            }
        } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
                       -> x1 y1 x2 y2 layer]} {
            if {![dict size $marker]} { error "$report:$number: box outside a marker: $line" }
            dict set marker layer $layer
            dict set marker box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
            lappend markers $marker
            set marker {}
        } elseif {[string trim $line] ne ""} {
            error "$report:$number: not a marker line: $line"
        }
    }
    close $channel
    if {[dict size $marker]} { error "$report ends inside a marker" }
    return $markers
}

proc describe_marker {marker} {
    lassign [dict get $marker box] x1 y1 x2 y2
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    format "%s on %s at (%.3f, %.3f) - (%.3f, %.3f) um, nets %s, cells %s" [dict get $marker type] \
        [dict get $marker layer] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] \
        [join [lmap net [dict get $marker nets] { $net getName }] ", "] \
        [join [lmap inst [dict get $marker cells] { $inst getName }] ", "]
}

# Only placed logic cells move. A cell on a clock net stays, so that the
# clock tree keeps its wires and its skew.
proc marker_movable {inst} {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} { return 0 }
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} { return 0 }
    set signal 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        switch [$net getSigType] {
            SIGNAL { set signal 1 }
            CLOCK { return 0 }
        }
    }
    return $signal
}

proc box_gap {box x1 y1 x2 y2} {
    set dx [expr {max(0, max([$box xMin] - $x2, $x1 - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y2, $y1 - [$box yMax]))}]
    expr {$dx + $dy}
}

# steps that move a cell a number of sites away from the marker in its row
# The legalizer puts a cell back where it was when the place asked for is
# taken, so the abutting cells on that side are pushed along as far as the
# next gap. Without such a chain the cell alone is asked to move, and the
# legalizer finds it a place.
proc marker_steps {inst marker_x sites} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set side [expr {[$box xMin] + [$box xMax] >= 2 * $marker_x ? 1 : -1}]
    set need [expr {$sites * $site_width}]
    set single [dict create $inst [expr {$side * $need}]]

    # the cells of the row on that side, nearest first
    set row_cells {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$side > 0 && [$other_box xMin] >= [$box xMax]} {
            lappend row_cells [list $other [$other_box xMin] [$other_box xMax]]
        } elseif {$side < 0 && [$other_box xMax] <= [$box xMin]} {
            lappend row_cells [list $other [$other_box xMax] [$other_box xMin]]
        }
    }
    set row_cells [lsort -integer -index 1 -[expr {$side > 0 ? "increasing" : "decreasing"}] $row_cells]

    set steps $single
    set edge [expr {$side > 0 ? [$box xMax] : [$box xMin]}]
    foreach cell $row_cells {
        lassign $cell other near far
        set gap [expr {$side * ($near - $edge)}]
        if {$gap >= $need} { return $steps }
        if {[dict size $steps] >= 8 || ![marker_movable $other]
            || [[$other getBBox] yMin] != [$box yMin] || [[$other getBBox] yMax] != [$box yMax]} { return $single }
        set need [expr {$need - $gap}]
        dict set steps $other [expr {$side * $need}]
        set edge $far
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] != [$box yMin]} continue
        set room [expr {$side > 0 ? [$row_box xMax] - $edge : $edge - [$row_box xMin]}]
        if {$room >= $need} { return $steps }
    }
    return $single
}

# Cells at the markers move off them and their nets are routed again. The
# named cells move, and where none of them can, the movable cell nearest to
# the marker does. Pass N moves a cell N sites away from the marker.
# The route script must end in an incremental global route and a detailed
# route that writes the report again. Each pass ends with the command prefix
# timed, called with the pass number.
proc repair_route_markers {report passes route {timed {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set markers [read_route_markers $report]
    puts "eco drc: pass 0, [llength $markers] markers"
    set moved {}
    for {set pass 1} {$pass <= $passes && [llength $markers]} {incr pass} {
        global_route -start_incremental

        # cells to move and how far
        set steps {}
        set nets {}
        foreach marker $markers {
            lassign [dict get $marker box] x1 y1 x2 y2
            set cells {}
            foreach inst [dict get $marker cells] {
                if {[marker_movable $inst]} { lappend cells $inst }
            }
            if {![llength $cells]} {
                set reach [expr {2 * $dbu}]
                set best {}
                foreach inst [$block getInsts] {
                    set gap [box_gap [$inst getBBox] $x1 $y1 $x2 $y2]
                    if {$gap > $reach || ([llength $best] && $gap >= [lindex $best 1])} continue
                    if {[marker_movable $inst]} { set best [list $inst $gap] }
                }
                if {[llength $best]} { lappend cells [lindex $best 0] }
            }
            foreach inst $cells {
                if {[dict exists $steps $inst]} continue
                set steps [dict merge [marker_steps $inst [expr {($x1 + $x2) / 2}] $pass] $steps]
            }
            foreach net [dict get $marker nets] { lappend nets $net }
        }
        if {![dict size $steps]} {
            global_route -end_incremental
            puts "eco drc: pass $pass, no movable cell at the markers"
            break
        }

        # move and legalize only these cells
        set start {}
        dict for {inst step} $steps {
            lassign [$inst getLocation] x y
            dict set start $inst [list $x $y]
            $inst setLocation [expr {$x + $step}] $y
        }
        set held {}
        foreach inst [$block getInsts] {
            if {[dict exists $steps $inst]} continue
            dict set held $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
        detailed_placement
        dict for {inst status} $held { $inst setPlacementStatus $status }
        dict for {inst place} $start {
            lassign $place x y
            lassign [$inst getLocation] now_x now_y
            puts [format "eco drc: pass %d, %s (%s) moved by %.3f, %.3f um" $pass [$inst getName] \
                      [[$inst getMaster] getName] [expr {double($now_x - $x) / $dbu}] [expr {double($now_y - $y) / $dbu}]]
            if {$now_x != $x || $now_y != $y} { lappend moved $inst }
            foreach iterm [$inst getITerms] { lappend nets [$iterm getNet] }
        }

        # wires of the moved cells' nets and of the nets named
        set rerouted 0
        foreach net [lsort -unique $nets] {
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            incr rerouted
        }
        puts "eco drc: pass $pass, $rerouted nets to reroute"
        uplevel #0 $route

        set markers [read_route_markers $report]
        puts "eco drc: pass $pass, [llength $markers] markers"
        if {[llength $timed]} { {*}$timed $pass }
    }
    if {[llength $markers]} {
        puts "eco drc: [llength $markers] markers remain after the repair, and the layout does not pass the routing check"
        foreach marker $markers { puts "eco drc: [describe_marker $marker]" }
    }
    return [lsort -unique $moved]
}
