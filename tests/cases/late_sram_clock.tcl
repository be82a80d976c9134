# ten buffers in front of the clock pin of the first SRAM, about 150 ps late
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} break
}
set pin [$inst findITerm clk]
set net [$pin getNet]
$pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$inst getLocation] x y
for {set index 0} {$index < 10} {incr index} {
    set buffer [odb::dbInst_create $block $master "late_clock_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "late_clock_net_$index"]
    [$buffer findITerm Y] connect $net
}
$pin connect $net
