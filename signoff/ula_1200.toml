include = ["signoff/ula_1200.limits.toml", "signoff/ula_common.toml", "signoff/ula_faults.toml"]
design = "design_1200.json"

[files]
synth = "build/flow_1200/synth.v"
def = "build/flow_1200/eco.def"
gds = "build/flow_1200/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/ula_func.sdc"]
vars = { CORE_CLK_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/ula_shift.sdc"]
vars = { CORE_CLK_PERIOD = "833.3" }

# outline re-sized at 56% utilization and 1.4:1 from the netlist after the FIFO area recovery
[[goal]]
figure = "die_width_um"
min = 159.5
max = 159.6

[[goal]]
figure = "die_height_um"
min = 222.4
max = 222.5

# review findings that the own checks cover, planted in the built layout; the project's copy
# leaves out built files over 1 MB unless a fault names them
[[fault]]
name = "r10_root_delay"
build = "make plant-fault GRADE=1200 FAULT=tests/cases/faults/r10_root_delay.tcl"
command = "make check-clock GRADE=1200"
says = "miss clock: insertion"
needs = ["build/flow_1200/eco.odb", "build/flow_1200/eco.spef"]
release = true

[[fault]]
name = "r13_fifo_side_by_side"
build = "python3 tests/cases/faults/r13_fifo_side_by_side.py build/flow_1200"
command = "make check-placement GRADE=1200"
says = "FAIL keystream fifo R0, stacked"
needs = ["build/flow_1200/ula_placed.def"]

[[fault]]
name = "r14_capture_late"
build = "make plant-fault GRADE=1200 FAULT=tests/cases/faults/r14_capture_late.tcl"
command = "make check-clock GRADE=1200"
says = "miss clock: axi port registers"
needs = ["build/flow_1200/eco.odb", "build/flow_1200/eco.spef"]
release = true

# a memory clock pin late against every register, which a skew over the registers alone misses
[[fault]]
name = "memory_clock_late"
build = "make plant-fault GRADE=1200 FAULT=tests/cases/faults/memory_clock_late.tcl"
command = "make check-clock GRADE=1200"
says = "miss clock: unscheduled skew"
needs = ["build/flow_1200/eco.odb", "build/flow_1200/eco.spef"]
release = true

# the error reporting of review finding S2: ERROR_BLOCK holds the first failed block, and a
# descriptor committed in the cycle of the stop is named as dispatched. At 0.8333 ns the run
# errors,seed=2 commits no descriptor in the cycle of the stop, and the design file holds at most
# twelve runs, so this grade runs errors,seed=24 in its place, which fails with either fault
# planted (at 6.7 and 6.8 us)
[[fault]]
name = "s2_error_block_latest"
patch = "tests/cases/faults/s2_error_block_latest.patch"
fails = "bench:run/test=errors,seed=24"

[[fault]]
name = "s2_error_slot_dispatched"
patch = "tests/cases/faults/s2_error_slot_dispatched.patch"
fails = "bench:run/test=errors,seed=24"
