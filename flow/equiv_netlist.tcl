source flow/settings.tcl
read_libraries
read_db $::env(EQUIV_INPUT)
set block [ord::get_db_block]

# ports that the reference leaves out; their nets stay as wires
foreach bterm [$block getBTerms] {
  foreach port $::env(EQUIV_REMOVED_PORTS) {
    if {[string match $port [$bterm getName]] || [string match "$port\\\[*\\\]" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}

# physical cells have no timing view and no function, taps among them
set removed 0
foreach inst [$block getInsts] {
  if {![llength [get_lib_cells -quiet */[[$inst getMaster] getName]]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "equivalence netlist: $removed physical cells left out"

write_verilog $::env(EQUIV_NETLIST)
