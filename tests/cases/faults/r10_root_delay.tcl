# deliberate test bug, planted by the fault check; never apply to the design
# R10: six slow buffers at the core_clk root delay every sink by about 145 ps, to about the 420 ps
# that an RVT tree with gates above its leaves gave, so the clock check must find it over 350 ps
set database $::env(FLOW_OUT)/eco.odb
read_db $database
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set box [$port getBBox]

set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

set net $port_net
for {set index 0} {$index < 6} {incr index} {
  set inst [odb::dbInst_create $block $master fault_root_$index]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block fault_root_net_$index]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set net $output
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
write_db $database
