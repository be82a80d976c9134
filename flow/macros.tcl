set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc width_of {inst} {
    expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc height_of {inst} {
    expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc on_sites {length} {
    global site_width
    expr {ceil($length / $site_width - 1e-6) * $site_width}
}

# macros by role
for {set bank 0} {$bank < 4} {incr bank} {
    set log($bank) [find_macro fakeram_256x128 "u_bank$bank\[./\].*u_log_ram"]
    set pointer($bank) [find_macro fakeram7_256x32 "u_bank$bank\[./\].*u_pointer_ram"]
}
set source_bucket [find_macro fakeram7_256x32 {u_bucket[./].*u_source_ram}]
set tag_bucket [find_macro fakeram7_256x32 {u_bucket[./].*u_tag_ram}]

# row plan, west to east
# Each log bank faces its pointer bank across a channel. Two macros that turn
# their backs to each other stand apart by the two row halos, so no row
# sliver is left between them.
set channel [on_sites $::env(MACRO_CHANNEL)]
set back_gap [on_sites [expr {2 * $::env(MACRO_ROWS_HALO_X)}]]
set log_width [width_of $log(0)]
set pointer_width [width_of $pointer(0)]
set row_width [expr {4 * $log_width + 3 * $pointer_width + 4 * $channel + 2 * $back_gap}]
set free [expr {$core_right - $core_left - $row_width}]
if {$free < 0} {
    error "macro row needs [format %.2f $row_width] um, core is [format %.2f [expr {$core_right - $core_left}]] um"
}

# The append unit, the compactor and the bank controllers gather in the east
# strip beside the bucket memories, so it takes two thirds of the width that
# the row leaves.
set west_strip [on_sites [expr {$free / 3}]]
set x [expr {$core_left + $west_strip}]
set log_bottom [expr {$core_top - [height_of $log(0)]}]
set pointer_upper [expr {$core_top - [height_of $pointer(0)]}]
# The lowest read data pin of a 256x32 macro is 0.048 um above its edge, so a
# macro stacked right below it leaves no room to reach the pin. The lower one
# stands a few M4 tracks lower, which keeps its pins on track.
set pointer_lower [expr {$pointer_upper - $::env(MACRO_STACK_GAP) - [height_of $pointer(0)]}]
set channels {}

foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    place_macro -macro_name [$log($west) getName] -location [list $x $log_bottom] -orientation MY -exact
    set x [expr {$x + $log_width}]
    lappend channels [list $x [expr {$x + $channel}]]
    set x [expr {$x + $channel}]
    place_macro -macro_name [$pointer($west) getName] -location [list $x $pointer_upper] -orientation R0 -exact
    place_macro -macro_name [$pointer($east) getName] -location [list $x $pointer_lower] -orientation MY -exact
    set x [expr {$x + $pointer_width}]
    lappend channels [list $x [expr {$x + $channel}]]
    set x [expr {$x + $channel}]
    place_macro -macro_name [$log($east) getName] -location [list $x $log_bottom] -orientation R0 -exact
    set x [expr {$x + $log_width + $back_gap}]
}
place_macro -macro_name [$source_bucket getName] -location [list $x $pointer_upper] -orientation MY -exact
place_macro -macro_name [$tag_bucket getName] -location [list $x $pointer_lower] -orientation MY -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# channel blockages
# Soft blockages keep global placement out of the channels and leave them to
# routing and to the hold buffers that repair puts at the SRAM pins.
foreach span $channels {
    lassign $span left right
    create_blockage -region [list $left $log_bottom $right $core_top] -soft
}

# bank controller regions
if {$::env(BANK_REGIONS)} {
    set region_height $::env(BANK_REGION_HEIGHT)
    set region_widening $::env(BANK_REGION_WIDENING)
    for {set bank 0} {$bank < 4} {incr bank} {
        lassign [lindex $channels $bank] left right
        # the outer side of a channel faces a log bank, the inner side the pointer column
        if {$bank % 2 == 0} {
            set left [expr {$left - $region_widening}]
        } else {
            set right [expr {$right + $region_widening}]
        }
        set region [odb::dbRegion_create $block bank${bank}_region]
        odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round(($log_bottom - $region_height) * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($log_bottom * $dbu)}]
        set group [odb::dbGroup_create $region bank${bank}_controller]
        set members 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![regexp "^u_bank$bank\[./\]" [$inst getName]]} continue
            $group addInst $inst
            incr members
        }
        puts [format "bank %d controller: %d cells in %.2f to %.2f um by %.2f to %.2f um" $bank $members \
            $left $right [expr {$log_bottom - $region_height}] $log_bottom]
    }
}
