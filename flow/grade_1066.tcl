# speed grade 1066.67 MHz, configuration ula

# core_clk period in ps
set core_period 937.5

# threshold voltages at synthesis: SLVT only for the cell kinds that pay most, the inverters,
# buffers, NAND/NOR and XOR gates and the muxes of the byte network
set synth_slvt_kinds {INVx BUFx NAND2x NOR2x XOR2x XNOR2x AO22x AOI22x}

# clock schedule: offsets at the slow corner from the mean arrival at the core_clk registers, in ps.
# Each memory's gate is hung one tree level above the leaves, about 30 ps early at the tree stage,
# which the routed database reads as 32 to 43 ps early (run T7), so the intent is -40 ps
set clock_offsets {}

# input staging: the read into the bank mux and XOR is the memory path that the pipeline budgets
# tightest, yet it keeps over 440 ps of setup, and the reader's writes into the banks over 170 ps,
# so both banks are clocked early, which gives the read data more of the cycle and eases the
# memories' 50 ps hold at their inputs
lappend clock_offsets {u_gather_reader.g_bank[*].u_stage.u_clock_gate.u_icg} -40

# contexts: their inputs took most of the hold buffers at memories (382 at the context memory, none
# at input staging once it was clocked early), while the write-back had over 110 ps of setup to
# spare, so the memory is clocked early as well
lappend clock_offsets {u_walker.u_context.u_clock_gate.u_icg} -40

# output staging is not scheduled: with release 1.2's pins (flow/pin_plan.tcl) its gates, at the
# ends of the east column, landed at -15.0 and -6.4 ps against -40 ps (run T15), as in the fast
# grade, so its inputs take hold buffers instead

# repair
set hold_margin 10.0

# the shift round leaves func paths alone under this setup slack in ps (flow/eco.tcl); none here,
# since func setup after the shift round stood at +44.7 ps in sign-off (run F13)
set shift_setup_guard 0
