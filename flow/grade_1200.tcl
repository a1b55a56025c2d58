# speed grade 1200 MHz, configuration ula_1200

# core_clk period in ps
set core_period 833.3

# threshold voltages at synthesis: SLVT only for the cell kinds that pay most, the inverters,
# buffers, NAND/NOR and XOR gates and the muxes of the byte network
set synth_slvt_kinds {INVx BUFx NAND2x NOR2x XOR2x XNOR2x AO22x AOI22x}

# clock schedule: offsets at the slow corner from the mean arrival at the core_clk registers, in ps.
# Each memory's gate is hung one tree level above the leaves, about 30 ps early at the tree stage,
# which the routed database reads as about 40 ps early (run T8), so the intent is -40 ps
set clock_offsets {}

# input staging: the read into the bank mux and XOR keeps over 340 ps of setup at this period (run
# T4, placed), so both banks are clocked early, which gives the read data more of the cycle and
# eases the memories' 50 ps hold at their inputs, where the reader's writes have 246 ps to spare.
# The intent is -25 ps: with release 2.2's netlist the nets one level above the leaves that lie
# within reach of these gates bring them 18 to 21 ps early after routing (run T19), and the nets
# earlier still are trunks, on which the gates moved the register skew from 19 to 65 ps (run T20)
lappend clock_offsets {u_gather_reader.g_bank[*].u_stage.u_clock_gate.u_icg} -25

# contexts: the write-back has 136 ps of setup at placement (T4) and the read 300 ps, while the
# context inputs take hold buffers without the offset, so it is clocked early as well
lappend clock_offsets {u_walker.u_context.u_clock_gate.u_icg} -40

# output staging is not scheduled in this grade: its gates, at the north-east and south-east of the
# core, found no tree net one level above the leaves within reach and landed 10 to 24 ps from a
# -30 ps intent (runs T6 and T8); without the offset its inputs take hold buffers and the writes into
# it keep the setup that the early clock would take

# repair
set hold_margin 10.0

# the shift round leaves func paths alone under this setup slack in ps (flow/eco.tcl): its hold
# buffers took func setup to -19.5 ps in run F14, where one buffer costs about 30 ps at SS
set shift_setup_guard 80
