set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# design at the slow corner
foreach library [concat [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_\[LR\]VT_SS_nldm_2*.lib*] \
                     $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib] {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# constraints that match nothing
with_output_to_variable sdc_log { read_sdc $::env(CHECK_SDC) }
puts $sdc_log
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|does nothing} $line]} { fail "constraint: $line" }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints }
puts $setup_log
if {[regexp -nocase {unconstrained} $setup_log]} { fail "unconstrained endpoints in $::env(CHECK_SDC)" }

# macros
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { fail "macro $name is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name is outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 10} { fail "expected 10 macros, found [llength $macros]" }
with_output_to_variable placement_log { catch {check_placement -verbose} placement_error }
puts $placement_log
if {[info exists placement_error] && $placement_error ne ""} { fail "placement: $placement_error" }

# supplies
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr open_pins }
    }
}
if {$open_pins} { fail "$open_pins supply pins are on no net" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "grid $net: $message" }
}

if {$failures} {
    puts "flow check: $failures faults"
} else {
    puts "flow check: clean"
}
