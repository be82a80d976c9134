set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the synthesized netlist
# core area = (cell area + macro area) / utilization, with width = aspect x height
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "floorplan: %.1f um2 of cells and macros, %.1f um2 of core at %.0f%%" \
    [expr {$cell_area + $macro_area}] $core_area [expr {100 * $utilization}]]

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# The height goes in steps of eight rows (2.16 um), which is also a whole
# number of M4 tracks, so macros flush with the north edge have their pins on
# track.
set height_step [expr {8 * $row_height}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $height_step) * $height_step}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# Once the RTL is frozen the outline is fixed, so later netlists keep it.
if {[info exists ::env(FLOORPLAN_CORE_SIZE)] && $::env(FLOORPLAN_CORE_SIZE) ne ""} {
    lassign $::env(FLOORPLAN_CORE_SIZE) core_width core_height
}

# The margin is a whole number of rows and of sites, so the core stays on both grids.
set margin $::env(FLOORPLAN_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2 %.2f" $cell_area]
puts $report [format "macro_area_um2 %.2f" $macro_area]
puts $report [format "utilization %.3f" $utilization]
puts $report [format "core_area_um2 %.2f" [expr {$core_width * $core_height}]]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "start_utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts "outline: core [format %.3f $core_width] x [format %.3f $core_height] um for\
      [format %.1f $cell_area] um2 of cells and [format %.1f $macro_area] um2 of macros"
