# deliberate test bug, planted by the fault check; never apply to the design
# R14: the AXI R capture registers are clocked through one more buffer, about 48 ps after the
# register mean and within the skew limit as in the review's case, so the clock check must fail them
set database $::env(FLOW_OUT)/eco.odb
read_db $database
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set pins {}
foreach inst [$block getInsts] {
  if {[string match {u_axi_read_port.r_[dirvl]*} [$inst getName]]} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      lappend pins $clock
    }
  }
}
if {[llength $pins] < 100} {
  error "fault: only [llength $pins] capture registers found"
}

foreach pin $pins {
  set leaf [$pin getNet]
  set key [$leaf getName]
  if {![info exists chain($key)]} {
    set net $leaf
    set location [[$pin getInst] getLocation]
    for {set index 0} {$index < 1} {incr index} {
      set name fault_capture_[array size chain]_$index
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      set net $output
    }
    set chain($key) $net
  }
  $pin disconnect
  $pin connect $chain($key)
}
puts "fault: [llength $pins] capture registers behind [array size chain] buffers"
write_db $database
