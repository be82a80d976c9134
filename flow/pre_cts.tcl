# The clock trunk is routed on M5 and above, so its wires are estimated there.
set_wire_rc -clock -layer M5

# SRAM clock pins off the clock
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. They are hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list $pin [$net getName]]
    $pin disconnect
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins taken off the clock"
