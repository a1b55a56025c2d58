source flow/settings.tcl
read_db $::env(CHECK_DB)

# fillers and taps have no function and no model worth compiling
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(CHECK_NETLIST)
