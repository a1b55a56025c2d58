# deliberate test bug, planted by the fault check; never apply to the design
# four slow buffers in front of output staging bank 0's clock pin delay that memory by about 95 ps,
# while every register keeps its arrival, so only a skew that counts memory clock pins finds it
set database $::env(FLOW_OUT)/eco.odb
read_db $database
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set memory [$block findInst {u_writer.g_bank[0].u_stage.u_macro}]
set pin [$memory findITerm clk]
set net [$pin getNet]
lassign [$memory getLocation] x y

for {set index 0} {$index < 4} {incr index} {
  set inst [odb::dbInst_create $block $master fault_memory_clock_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block fault_memory_clock_net_$index]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set net $output
}
$pin disconnect
$pin connect $net
write_db $database
