# Gaylussite-ULA

`ula` is the uplink layer-2 gather assembler of a 5G handset modem. It walks a
ring of subPDU descriptors, gathers each IP packet's fragments over a 128-bit
AXI4 read master, ciphers the PDCP payload with 128-NEA2 (two round-iterative
AES-128 units), inserts the MAC, RLC and PDCP subheaders, and writes packed
MAC transport blocks with their padding over a 128-bit AXI4 write master.
Software programs it over a 32-bit request/acknowledge register port on its
own clock, and asks for an RLC poll in any acknowledged-mode subPDU through
its descriptor. The block is implemented flat in ASAP7 with eight SRAM
macros, in two speed grades from one RTL on one die, pin plan and macro
placement: `ula` at 1066.67 MHz and `ula_1200` at 1200 MHz. Each grade
carries 48 tiles of spare cells for later changes in metal. Release 2.2 lays
both grades out again from the RTL, which holds release 2.1's context commit
refusal and the repairs of `STATUS` and of the error stop below.

<img src="runs/layout.png" width="300" alt="routed layout">

The routed layout of the 1066.67 MHz grade (`runs/layout.png`, made by
`make picture` from run T18's DEF and reduced in size; fill and the
M8/M9 mesh hidden). Input staging is the west column, output staging the
east column, the keystream FIFO centre-west, contexts and descriptors on the
north edge. The fast grade's layout is `runs/layout-1200.png` (run T21).

## Targets and results

Figures come from the run named in the last column; runs are listed in
`runs/README.rst`. Items that are not met stand in `tb/pending` and under
"Open items" below.

| Target | Limit | `ula`, 1066.67 MHz | `ula_1200`, 1200 MHz | Run |
|---|---|---|---|---|
| core_clk, setup at SS, 5% OCV, 28 ps uncertainty | 0.9375 ns and 0.8333 ns | +35.9 ps (func); +158.3 ps at TT, +223.0 ps at FF | +37.7 ps (func); +125.6 ps at TT, +166.0 ps at FF | F24, F25 |
| reg_clk and scan_clk | 250 MHz, 100 MHz (shift) | met; shift setup +4.47 ns | met; shift setup +4.46 ns | F24, F25 |
| hold at SS and FF, 8 ps uncertainty | 0 | +12.6 ps worst (FF), both modes | +10.2 ps worst (FF), both modes | F24, F25 |
| AXI read / write port budgets | 375 ps / 470 ps each way, in both grades | constrained as stated, met | constrained as stated, met | F24, F25 |
| register port and `irq` | 2.0 ns each way | constrained as stated, met | constrained as stated, met | F24, F25 |
| core_clk insertion at every sink, SS | at most 350 ps | 249.9 ps | 253.5 ps | T18, T21 (`check-clock`) |
| unscheduled skew, every core_clk sink that carries no offset | at most 80 ps | 32.3 ps over 14,423 registers and 7 memory clock pins (output staging, both keystream FIFO halves on read and write, descriptors); the registers alone 24.5 ps | 19.0 ps over the same sinks; the registers alone 19.0 ps | T18, T21 (`check-clock`) |
| scheduled offsets | within 15 ps of intent | input staging at -40 ps: -29.0 and -33.7 ps; context at -40 ps: -25.8 ps (14.2 ps worst) | input staging at -25 ps: -18.2 and -21.2 ps; context at -40 ps: -28.6 ps (11.4 ps worst) | T18, T21 (`check-clock`) |
| AXI port registers against the mean | 30 ps at SS and FF | 9.2 ps (SS), 5.9 ps (FF) | 5.8 ps (SS), 6.2 ps (FF) | T18, T21 (`check-clock`) |
| hold buffers at FF | under 9% of cell area | 0.72% (1,006 cells, 83.0 um2) | 0.54% (747 cells, 62.0 um2) | T18, T21 (`check-area`) |
| SLVT cells | at most 25% | 2.3% | 10.1% (`doc/speed_1200.rst`) | T18, T21 (`check-area`) |
| utilization | 56% sizes the outline; reported | 58.0% after routing | 58.1% after routing | T18, T21 (`check-area`) |
| outline | 1.4:1, at most 37,900 um2; release 1.2's die | 159.516 x 222.48 um die, 35,489 um2 (1.3947), equal to release 1.2's | the same die | F24, F25 (`goals`) |
| signal routing | M1 to M7 | M2 to M7, nothing above M7 | M2 to M7, nothing above M7 | F24, F25, `check-layers` |
| global route | no overflow | no overflow, no DRC marker | no overflow, no DRC marker | T18, T21 |
| static IR drop | 2% per rail at the grade's power | 0.60% (4.2 mV) at 73.1 mW, estimate (macro power as stated) | 0.85% (5.9 mV) at 78.8 mW, estimate | F24, F25 |
| power at the workload | reported | 73.1 mW (estimate) | 78.8 mW (estimate) | F24, F25 |
| throughput, 160 KiB block | at least 3,072 bytes per 1,000 cycles | 3,196 | 3,198 | F24, F25 (`test=workload`) |
| small packets (40 to 80 bytes) | not below release 1.0's 2,766 | 2,766 bytes per 1,000 cycles | 2,801 bytes per 1,000 cycles (read latency in cycles; see Open items) | F24, F25 (`test=small`) |
| standard-cell area, spares included | `ula`: at most 11,524 um2 routed; `ula_1200`: reported | 11,477.8 um2 (goal met) | 11,521.3 um2 | F24, F25 (`goals`) |
| size | about 50,000 placed cells (estimate); plan corrected to the measured size | 69,059 cells at synthesis, 75,988 placed | 69,325 at synthesis, 76,013 placed | F24, F25 |
| spare cells | a provision for a metal-only change | 48 tiles, 528 cells, every tile complete and tied | the same | T18, T21 (`make check-placement`) |
| scan chains | balanced | 2,047 x 5 and 2,046 x 2 on core_clk, 85 on reg_clk | the same lengths | T18, T21 (`check-scan-shift`) |
| sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks passed (lock and record among them), 32 of 32 planted faults caught; own checks all passed | SIGNOFF PASS, 30 checks passed (lock and record among them), 32 of 32 planted faults caught; own checks all passed | F28 (release 2.2's release run F27: 31 of 31) |

The throughput rows are the testbench's runs `workload` and `small` (the
testbench README), each at seed 1. The 160 KiB block is one block of 108
subPDUs of 1,500-byte packets, each in one fragment and wholly ciphered, on
four bearers. Small packets are two 8 KiB blocks of 40 to 80-byte packets in
one or two fragments at random cipher offsets, on six bearers of which four
cipher. In both, the first R beat of a burst comes 16 to 200 core_clk cycles
after its AR handshake and later beats at a 90% valid rate,
`axi_rd_arready`, `axi_wr_awready` and `axi_wr_wready` are high in 85, 90
and 95% of cycles, and each B response comes 1 to 30 cycles after its
burst's last W beat, in order. Fragments are laid out upward from address
0xA0_0000_0000, each 0 to 48 bytes (evenly drawn) past the end of the one
before, so they start at any byte lane. In `small` 40% of them are then
moved up: 15% to byte lane 15 of their 16-byte line, 10% to the next 16-byte
boundary and 15% across the next 4 KB boundary. At seed 1 a quarter of the
small-packet fragments cross a 256-byte boundary and so take two bursts (97
of 372 in grade 1066, 58 of them across 4 KB, and 93 of 378 in grade 1200,
54 across 4 KB). The 108 fragments of `workload` take 739 bursts in grade
1066 and 744 in grade 1200, and 40 of them cross a 4 KB boundary (run V5).
Throughput is the block bytes times 1,000 over the core_clk cycles from the
`ENABLE` write to the last B handshake.

T18 and T21 are the flow runs that built release 2.2's databases (grade 1066
at commit e463ed0, grade 1200 at commit 17c4d29, whose schedule differs).
F24 and F25 are the `--record` runs on them at commit 2e6e959's configuration, which
wrote `runs/signoff.csv`; the release's `record` check compares with them.
F27 is the release run: a fresh clone of commit 394a9fd beside the project
with no build folder, `make gds` in both grades (558 s; both DEFs equal
T18's and T21's), then `make signoff SIGNOFF_ARGS="-j 14 --release"`
(41 min), and the hand-off views of each grade with their check and their
comparison with release 1.2's (H15, H16; `runs/release-2.2.rst`). F28
repeated `make gds` in both grades from an empty build folder and `make
signoff SIGNOFF_ARGS="-j 14 --release"` (36 min) at commit 4c6965e, which
adds the testbench run `bank_close` and the planted fault `close_slot_last`
(Open items): both DEFs equal T18's and T21's, SIGNOFF PASS in both grades
with 32 of 32 planted faults, the other figures equal to F27's
(`runs/bank-close.rst`). Power and IR drop are estimates: the memories have
typical-only timing views and the power that the specification states.

## Release 2.2

Release 2.2 is laid out again in both grades from the RTL, with the die,
pins, pin order and macro places of release 2.0, so the abstract's outline
and pins are unchanged (equal to release 1.2's in runs H15 and H16). The RTL holds release 2.1's refusal of a
`CTX_COMMAND` commit from staging words that a core reset has cleared, and
mends three faults that simulation of release 2.1 found (review rows L1 to
L3, `doc/design_review.rst`):

- `IDLE` read 1 for one cycle while a block that an error stop had closed was
  still in the aligner, so software could read an old `ERROR_BLOCK` and
  replay from the wrong block. The aligner's and its sequencer's idle were
  registers of their state; every term of `IDLE` is now current state.
- An error response that met the `ENABLE` write set `STOPPED` while the
  walker left its halt on the old value and dispatched the rest of the ring.
  The walker now stays halted in the cycle of such an error.
- `IDLE` read 1 while an orderly stop waited in an open block with no
  subPDU. An open block now counts, which also refuses a commit to an enabled
  context row while a block is open.

The clock check takes the unscheduled skew over every core_clk sink that
carries no offset, memory clock pins included (row L4), and the fast grade
clocks input staging 25 ps early instead of 40 (`flow/grade_1200.tcl`). The
`ID` register reads 0x554C4103, as in release 2.1. The testbench in `tb/` is
the locked copy. `tests/ula_tb.patch` adds the `ID` value and the runs
`ctx_reset`, `stop_open`, `enable_error` and `idle_close`, and sign-off runs
the patched copy (`make bench-source`). Each of these four fails on release 2.1's
RTL and passes on release 2.2's, in both grades (run V1), and a planted
fault puts each fault back (`idle_registered`, `enable_meets_error`,
`idle_open_block`, `ctx_stale_ignored`, `id_release_2_0`,
`memory_clock_late`).

| Figure | `ula` 2.1 (F23) | `ula` 2.2 (F24, T18) | `ula_1200` 2.1 (F23) | `ula_1200` 2.2 (F25, T21) |
|---|---|---|---|---|
| setup at SS, TT, FF (func) | +46.2, +184.4, +240.4 ps | +35.9, +158.3, +223.0 ps | +29.0, +124.6, +166.5 ps | +37.7, +125.6, +166.0 ps |
| hold at FF, both modes | +10.4 ps | +12.6 ps | +10.9 ps | +10.2 ps |
| unscheduled skew | 37.2 ps (registers alone) | 32.3 ps (memories included) | 38.6 ps (registers alone) | 19.0 ps (memories included) |
| scheduled offsets, worst miss | 13.7 ps | 14.2 ps | 7.7 ps | 11.4 ps |
| standard-cell area | 11,426.3 um2 | 11,477.8 um2 | 11,465.3 um2 | 11,521.3 um2 |
| cells at synthesis, placed | 68,575, 75,289 | 69,059, 75,988 | 68,524, 75,325 | 69,325, 76,013 |
| hold buffers, SLVT | 803, 3.1% | 1,006, 2.3% | 770, 4.5% | 747, 10.1% |
| power at the workload, IR drop (estimates) | 72.9 mW, 0.60% | 73.1 mW, 0.60% | 78.2 mW, 0.79% | 78.8 mW, 0.85% |
| throughput, small packets | 3,196, 2,766 | 3,196, 2,766 | 3,198, 2,801 | 3,198, 2,801 |
| spare cells free | 517 | 528 | 517 | 528 |

The idle registers of the aligner and its sequencer go, and the register
bank's `ctx_stale` is now in the RTL rather than a spare flop, so each grade
has 14,412 scan flops against release 2.1's 14,414. A new netlist moves the
placement, and the slower grade's worst path is now the gather reader's
release tag into its row count (+35.9 ps); the fast grade's is `axi_wr_wready` into the writer's skid count (+37.7 ps).

Release 2.1's ECO in metal alone and release 1.2's ECO stage are no longer
part of the build or CI, since the RTL holds both changes. Their scripts,
patches and configurations stay in the tree (`flow/eco_*.tcl`,
`flow/eco_*.py`, `eco/`, `signoff/ula_ctx.toml` and
`signoff/ula_1200_ctx.toml`) and run at commit 5e2d89f: `git checkout 5e2d89f &&
make signoff` rebuilds release 2.0 in both grades and release 2.1's ECO on
each, and signs off all four.

## Release 2.1

Release 2.1 is commit 6673233, signed off by its release run F23 in a fresh
clone (`runs/release-2.1.rst`). It changed both grades in metal alone on
their release 2.0 databases (`doc/eco_ctx.rst`): 11 spare cells in each
grade, no cell added, removed, moved or resized, M1 to M5 and V1 to V4
changed. A `CTX_COMMAND` commit from staging words that a core reset has
cleared is refused: nothing is written, `CTX_BUSY` stays 0 and `CTX_REFUSED`
reads 1. In release 2.0 such a commit wrote the cleared words, a row of zeros
that disabled the bearer and zeroed its key (review row G13). The `ID`
register reads 0x554C4103 (revision 3). Its figures are in the table above
and in `runs/release-2.1.rst`.

## Release 2.0

Release 2.0 is one RTL in two speed grades, each built in its own folder
from its settings file and signed off by its own configuration:

| Grade | Configuration | core_clk | Settings | Build folder |
|---|---|---|---|---|
| 1066 | `signoff/ula.toml` | 1066.67 MHz (0.9375 ns) | `flow/grade_1066.tcl` | `build/flow` |
| 1200 | `signoff/ula_1200.toml` | 1200 MHz (0.8333 ns) | `flow/grade_1200.tcl` | `build/flow_1200` |

Both have release 1.2's die (159.516 x 222.48 um), pins and macro places,
so their abstracts equal release 1.2's. What changed:

- RTL. The poll bit of release 1.2 is folded into the walker and the model
  (release 1.2's ECO patches retire), and the `ID` register reads
  0x554C4102, so software can tell release 2.0 from 1.x (review row P2). The
  writer forms its outstanding-burst count up and down from registers and
  `axi_wr_awready` only selects, because that input arrives 470 ps into the
  cycle and its path through the adder chain was release 1.2's worst path
  (+35.0 ps). The three planted faults of the poll bit now run against
  `bench:run/test=context+poll` in both configurations.
- Spare cells. 48 tiles on a 6 by 8 grid, each two scan flops, AO32, OA22,
  AOI22, OAI22, NAND2, NOR2, two inverters and a buffer, tied low (528 cells,
  79.8 um2, `spare_*`; the specification's Spare cells). The placement check
  holds every tile to its kinds and ties.
- Pins. The floorplan puts every signal pin where release 1.2's routed
  layout has it, from a pin plan written from that layout's DEF
  (`flow/pin_plan.tcl`). Placed by connectivity, the new netlist had moved
  481 of the 493 pins (run H6a).
- Threshold voltages. Synthesis has the same plan in both grades. The repair
  after the tree and after routing chooses the threshold voltage, and at
  1200 MHz it moves more of the AES loops' cells to SLVT: 4.5% of the cells
  against 3.1% (limit 25%; `doc/speed_1200.rst`).
- Clock schedule, re-derived per grade. Input staging and the context memory
  are clocked 40 ps early in both grades; output staging is not scheduled in
  either, since its gates at the ends of the east column missed their intent
  (the specification's Clock tree and schedule). A memory's clock gate is
  sized up, and the tree stage tries more tree nets for a scheduled gate.
- ECO stage. Its shift-mode round repairs hold without seeing func timing;
  in the fast grade it leaves alone the cells and nets of func paths under
  80 ps of setup slack, since its buffers had taken func setup to -19.5 ps
  (run F14, review row G9).
- Hand-off. One SDC per mode and corner, each resolved as sign-off resolves
  it, which settles release 1.2's shift-mode setup miss in the hand-off check
  (`runs/handoff.rst`). The hold buffers at memory inputs are analysed in
  `runs/hold-2.0.rst`, and the scan chains are balanced again (2,047 and
  2,046 registers on core_clk, 85 on reg_clk).

| Figure | `ula`, 1066.67 MHz | `ula_1200`, 1200 MHz |
|---|---|---|
| standard-cell area routed, spares included | 11,426.3 um2 | 11,465.3 um2 |
| cells at synthesis, placed | 68,575, 75,289 | 68,524, 75,325 |
| SLVT share, hold buffers | 3.1%, 803 (0.59%) | 4.5%, 770 (0.55%) |
| setup at SS, hold at FF | +46.5 ps, +10.4 ps | +29.2 ps, +10.9 ps |
| power at the workload, IR drop (estimates) | 72.9 mW, 0.60% | 78.2 mW, 0.79% |
| throughput, small packets (bytes per 1,000 cycles) | 3,196, 2,766 | 3,198, 2,801 |

The fast grade costs 39.0 um2 (0.3%) of cells and 5.3 mW (7%) more at the
workload: 1.3 mW in the clock tree (9.6 against 8.4 mW), 0.9 mW in the
memories, and the rest in the logic, which switches 12.5% more often (power
figures of F17 and F18).

## Release 1.2

Release 1.2 is commit 17a8ee0. `git checkout 17a8ee0 && make signoff` on a
clean checkout rebuilds it: release 1.1's database, the patched copy and
the poll bit ECO, each signed off (F12 below).

Release 1.2 adds the RLC poll bit: for an acknowledged-mode bearer, bit 6 of
a subPDU descriptor's word 0 (`POLL`) becomes the P bit of the RLC header
(`doc/interface.rst`). Unacknowledged-mode bearers ignore it, and software
that writes 0 in the bit sees release 1.1's transport blocks exactly.

The change was made as an ECO on release 1.1's routed database, so that the
outline, the pins and every placed cell stay where they are
(`doc/eco_poll.rst`, reviewed as rows P1 to P6 of `doc/design_review.rst`):

- The frozen design (rtl/, the flow scripts, `signoff/ula.toml`) still
  rebuilds release 1.1's database. The RTL, model and testbench changes are
  patches in `eco/`, which `make eco-source` applies to a copy in
  `build/eco/src`, and the patched RTL is synthesized on its own as the
  reference for equivalence.
- `flow/eco_cones.py` compares that synthesis with the database by name and
  by simulated function: three new registers (`parse_poll` and the two queue
  entries' `poll`) and two changed next states (`w_data[22]` and
  `w_data[30]`), with 15 gates copied. `flow/eco_poll.tcl` places them with
  every old cell locked, puts the registers on the clock leaf and scan chain
  of their nearest walker register, and routes 55 nets again.
- `signoff/ula_poll.toml` holds the same limits, a `[frozen]` table (ports,
  placement, pins, pin order, outline and clock tree of release 1.1) and the
  ECO's own goals.

| Figure | Release 1.1 (F8) | Release 1.2 (F11) |
|---|---|---|
| cells added, moved, removed; nets routed again | | 18, 0, 0; 68 |
| standard-cell area, placed cells | 11,321 um2, 74,530 | 11,324 um2, 74,548 |
| setup at SS, hold at FF | +35.0 ps, +11.9 ps | +35.0 ps, +11.9 ps |
| touched endpoints, worst setup at SS and hold at FF | | +145.0 ps (`w_data[22]`), +49.1 ps (`queue[0]` poll) |
| scan chains | 2,046 to 2,047 on core_clk | chain 3 at 2,049, its output inverted |
| hand-off views | | outline and every pin equal; timing models within 0.9 ps |

F11 signed the ECO database off (SIGNOFF PASS, 30 passed, the three planted
faults of the poll bit caught). The release run started from a fresh clone
of commit b89cc93 with no build folder. `make signoff SIGNOFF_ARGS="-j 14
--release"` (F12, 92 min) built release 1.1's database, the patched copy,
its synthesis and the ECO, and gave SIGNOFF PASS with `--release` on both
configurations: `ula` 30 passed with all 22 planted faults caught, and
`ula_poll` 31 passed with `frozen`, the ECO's goals, `record` and its three
planted faults. The own checks passed on both databases. `make
handoff-compare` (H5) found the abstracts' outline and all 495 pins equal
to release 1.1's and no timing-model value moved by more than 0.9 ps (FF,
the minimum period of `core_clk`). `make handoff-check` passed every item
but shift-mode setup at SS and TT, which release 2.0 settles (`runs/handoff.rst`). Later commits change
only documents, run records, the comments and an unused name in
`flow/eco_cones.py` and `flow/compare_views.py`, and the header line of
`flow/report_excerpt.py`. Record: `runs/release-1.2.rst`,
`runs/eco-poll.rst`, `runs/handoff.rst`, with the report and path excerpts
`runs/release-1.2-report.json` and `runs/release-1.2-paths.txt`.

## Release 1.1

Release 1.1 is commit b34dbc3. It takes the standard-cell area 11.6% below
release 1.0 without a change of function, FIFO depth, rate or interface:

- Keystream commands name one of eight slots of a key store in place of the
  128-bit key, aligner commands overlay the fields of their three kinds, and
  placement records leave out the tag and first row, which the aligner
  counts (`doc/area_recovery.rst`, the specification's cell count).
- The scan chains are ordered along the clock tree's leaves after the tree is
  built, which took the hold buffers from 1,896 to 523.
- The outline was re-sized from the new netlist at 56% and 1.4:1.

| Figure | Release 1.0 (F6) | Release 1.1 (F9) |
|---|---|---|
| cells at synthesis, standard-cell area at synthesis | 76,631, 10,871 um2 | 68,738, 9,705 um2 (S4) |
| standard-cell area routed, placed cells | 12,805 um2, 84,228 | 11,321 um2, 74,530 |
| die | 164.646 x 229.77 um, 37,831 um2 | 159.516 x 222.48 um, 35,489 um2 |
| hold buffers | 1,896 (1.17%) | 523 (0.39%) |
| setup at SS, hold at FF | +34.8 ps, +10.0 ps | +35.0 ps, +11.9 ps |
| power (estimate) | 76.1 mW | 72.8 mW |
| throughput, small packets (bytes per 1,000 cycles) | 3,196, 2,766 | 3,196, 2,766 |

The release run started from a fresh clone of commit 10b7c96 with no build
folder; b34dbc3 differs from it only in the hand-off check
(`flow/handoff_check.tcl`). `make signoff` (F9: SIGNOFF PASS, 30 passed,
lock, goals and record included, own checks passed), then `signoff run
signoff/ula.toml --release` (F10: SIGNOFF PASS, 30 passed, all 21 planted
faults caught), then `make handoff` and `make handoff-check` (H3). H3's check
found the views' shift-mode hold 4.9 ps above sign-off's at SS, from the way
the timer reads the kit's clock gates under `scan_en`. The check of b34dbc3
reads them as sign-off does, and on H3's views it passed every item (H3b).
Record: `runs/release-1.1.rst`, with the report and path excerpts
`runs/release-1.1-report.json` and `runs/release-1.1-paths.txt`, and
`runs/area-1.1.rst`.

## Release 1.0

Release 1.0 is commit 7986d2e, and `make signoff` on a clean checkout of it
rebuilds 1.0: SIGNOFF PASS with 30 checks passed and every own check passing
(run F6, `runs/release-1.0.rst`), setup +34.8 ps, hold +10.0 ps, 12,805 um2 of
cells, 84,228 placed cells and a die of 164.646 x 229.77 um (37,831 um2).

Timing paths through the SRAM macros are estimates, because the macros have
a typical timing view only; power and IR drop are estimates for the same
reason.

Sign-off's timing is the flat timing, since the block is one level.

## Use

The test command, also run by continuous integration:

    make ci

It runs the testbench with coverage and mutants (`signoff run
signoff/ula.toml --only lock,design,bench,coverage,mutants`), the fast
grade's lock, design and bench at 0.8333 ns (`signoff run
signoff/ula_1200.toml --only lock,design,bench`), the order of error causes
on the RTL (`make check-error-order`), synthesis and the flow of
the 1066.67 MHz grade through detailed placement with its checks
(unconstrained endpoints, unmatched constraints, illegal macros, broken
supplies), equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed DEF and the placement check
(`flow/check_placement.tcl`). Every target takes `GRADE=1066` (the default,
configuration `ula`, folder `build/flow`) or `GRADE=1200` (configuration
`ula_1200`, folder `build/flow_1200`). Other targets:

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `place` | the stages to detailed placement, one database each in the grade's folder |
| `make cts`, `route`, `eco`, `gds`, `picture` | clock tree, routing, the ECO stage, the GDS and the layout picture |
| `make path-classes`, `path-classes-placed`, `hold-classes` | worst slack of each path class and port group on the routed or the placed database; hold buffers by class |
| `make own-checks` | the project's own checks on the grade's routed database (below) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode and corner of the grade's database in `build/handoff` (`build/handoff_1200`) |
| `make handoff-check`, `handoff-compare` | the views read as the chip would read them, against sign-off; release 1.2's views, built at its commit, beside the grade's |
| `make bench-source` | the testbench that sign-off runs: `tb/` as locked, with `tests/ula_tb.patch` applied in `build/bench` (the `ID` of the head's RTL and the runs that the locked copy lacks) |
| `make signoff` | every result of both grades from a clean checkout, then sign-off and the own checks on each database |
| `make hold-padding` | the hold buffers that the routed database could do without (estimate) |
| `make model-check` | the reference model against FIPS-197 and TS 33.401 vectors |

A stage reruns only when the content of its inputs changes. The tools that
the project needs are `signoff` (the sign-off command; only its SIGNOFF PASS
signs the design off), Verilator, OpenROAD and KLayout, and the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with their versions.

## RTL freeze

The RTL is frozen at commit 16ae43c. Later RTL changes need a reason from a
report, a review or a failing test. At the freeze the measured areas were
10,820 um2 of standard cells at synthesis (76,136 cells; 12,903 um2 routed, run F2) and
8,438 um2 of macros. With scan flops and taps, 56% utilization at 1.4:1 gives
a core of 162.486 x 227.61 um (36,983 um2) and a die of 164.646 x 229.77 um
(die_area_um2 37,831). The die's width and height are held by goals in
`signoff/ula.toml`, and the floorplan keeps the core for later netlists
(`flow/settings.tcl`, `frozen_core`). The outline has been re-sized once
since, after the FIFO area recovery below.

Changes after the freeze, each with its reason:

- The walker checks the reserved bits of a block descriptor and stops the
  ring when a block buffer or a fragment would run past the top of the
  40-bit address space (causes `KIND` and `LENGTH`). A design review of the
  landed work found both outcomes unspecified, and a fragment across the top
  could have produced a read burst that wraps to address 0. It added 26
  flops; synthesis gives 76,631 cells and 10,871 um2 (F6) against 76,136 and
  10,820 um2 at the freeze.
- The command FIFOs carry less (`doc/area_recovery.rst`, reviewed as
  `doc/design_review.rst` records). Keystream commands name one of eight
  slots of a key store instead of carrying the 128-bit key, aligner commands
  overlay the fields of their three kinds, and placement records leave out
  the tag and first row, which the aligner now counts. The reason is the cell
  count: the FIFOs held 6,664 flops and 23,478 of the 76,631 cells, mostly
  data that the consumer already held or that one command kind never uses,
  on a die that is cost-driven. Flops fall from 16,743 to 14,410, and
  synthesis gives 68,738 cells and 9,704.6 um2 (S4) against 76,631 and
  10,871.3 um2. Function, FIFO depths, rates and interfaces are unchanged,
  and every testbench run gives release 1.0's figures (3,196 and 2,766 bytes
  per 1,000 cycles).
- The outline was re-sized from that netlist by the same rule, 56% at 1.4:1:
  core 157.356 x 220.32 um, die 159.516 x 222.48 um (35,489 um2), against
  162.486 x 227.61 um and 164.646 x 229.77 um (37,831 um2). The die goals in
  `signoff/ula.toml` and `frozen_core` follow it.

## Own checks

These cover what `signoff` does not measure. Each prints a PASS or FAIL line
with its figure and was seen to fail on a broken input. `make signoff` runs
them on each grade's final database after its sign-off (`make own-checks
GRADE=1066` and `GRADE=1200`). The figures below are those of T18 and T21,
which the release run F27 rebuilt with the same DEFs.

| Target | Check | `ula` (T18) | `ula_1200` (T21) |
|---|---|---|---|
| scan shift through every chain on the routed netlist | `make check-scan-shift` | 8 chains (2,047 x 5 and 2,046 x 2 on core_clk, 85 on reg_clk) shift exactly their length | the same lengths, in another order of chains |
| no control output unknown after reset (four-state netlist simulation) | `make check-reset-x` | 8 control outputs known from cycle 6 of reset on | the same |
| insertion, unscheduled skew over every sink without an offset (memory clock pins included), offsets, port-register window | `make check-clock` | see the targets above | see the targets above |
| hold-buffer area, SLVT share, utilization, outline | `make check-area` | see the targets above | see the targets above |
| pin sides | `make check-pins` | 493 signal pins on their interface edges | the same |
| routing layers | `make check-layers` | highest signal layer M7 (2,525 nets on it) | highest signal layer M7 (2,268 nets on it) |
| floorplan, scan and spare targets at placement (CI) | `make check-placement` | utilization, keep-outs, pin sides, macro orientation, chains, 48 spare tiles complete and tied, none taken | the same |
| key store: every command's key and `BEARER`, slot sharing, users counts, no needless wait, with more rows than slots, commits and core resets with traffic through them | `make check-key-store` | 20,076 commands, 11,223 hits, 3,683 waits, 1,419 commits | the same (RTL) |
| the cause that a descriptor meeting several error conditions takes, and its `ERROR_SLOT`, through the block's ports | `make check-error-order` | 35 cases, each pair in the order of the interface specification (C1 at commit 4b8f219) | the same (RTL) |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, pipeline, sizes, clocks, floorplan, clock tree, power grid and test.
- [doc/interface.rst](doc/interface.rst): ports, registers, descriptor and context formats, errors and resets.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each.
- [doc/speed_1200.rst](doc/speed_1200.rst): the 1200 MHz grade's plan, budgets and trial.
- [doc/eco_ctx.rst](doc/eco_ctx.rst): the context commit refusal of release 2.1, in metal alone (its ECO runs at commit 5e2d89f).
- [doc/eco_poll.rst](doc/eco_poll.rst): the poll bit ECO of release 1.2.
- [doc/area_recovery.rst](doc/area_recovery.rst): the FIFO area recovery of release 1.1.
- [tb/README.rst](tb/README.rst): the testbench runs of the locked copy; `tests/ula_tb.patch` adds `ctx_reset`, `stop_open`, `enable_error`, `idle_close` and `bank_close`.
- [runs/README.rst](runs/README.rst): the table of runs and their records.

## Open items

`tb/pending` holds no item and `signoff/pending` does not exist: release 2.2
met every target in both grades (F24, F25, T18, T21; release run F27).

Mutants that survive the testbench (28 of 30 caught, and 20 of 20
control mutants, in `ula`, run M1 at commit 394a9fd's RTL, the same two as
release 2.0's F19), each with its reason:

- Output staging bank 1's enable stuck at 1 (`ula_writer.sv:195`) changes
  only `axi_wr_wdata` while `axi_wr_wvalid` is low, which the interface
  leaves undefined.
- A walker parse-state bit stuck at 0 where the parser tests for its dead
  state (`ula_walker.sv:446`) differs only in a state code the walker never
  enters. `make proof-walker` proves it equivalent to the RTL: a miter of
  the two walkers in SymbiYosys, with the memory wrappers cut out and their
  read data shared, proved by k-induction of depth 8 (16 s on release 2.2's RTL, commit 394a9fd). The
  equivalence checker gave no answer on it (see `tools/README.rst`).

A second draw of mutants (seed 2, made while the key store was written and
not part of sign-off's run) left one mutant alive in new logic: slot 6 of the
key store always read as free (`ula_key_store.sv`). The testbench has a run
with ten context rows in turn (`+test=padding+key_slots`), which fills the
store and fails with that mutant on seeds 1 to 3 (planted fault
`key_store_slot_refilled_bench`). The key store's own check catches it too
(`key_store_slot_refilled`).

A one-line mutant outside sign-off's draw passed every run of the
testbench: in `ula_aligner.sv`, line 325, `slot_last[bank] <= closing ||
write_bank == 1'(bank)` in place of `&&`. It differs only when a block
closes in the beat that opens the next output staging bank, which happens
when the block's subPDUs end exactly a multiple of 4 KB from its start and
padding follows: the padding's first beat is then the only beat of the new
bank, and the mutant hands the full bank to the writer as the block's last
as well. The mutant passed every earlier run, none of which has such a
block. The run `bank_close`, added by
`tests/ula_tb.patch` and joined to `+test=padding+key_slots+bank_close` in
both grades, lays out 4,096, 8,192 and 12,288 bytes of subPDUs with 1 to
300 bytes of padding, and beside them no padding and subPDUs ending a byte
before or after the bank; 11 blocks each checked alone, then all 11 back to
back. With the mutant a 4,097-byte block's byte 4,096 reads 0x00 where the
padding subheader's 0x3F belongs, the writer sends W beats past the
block's 257 burst beats (48, until the testbench's memory stops taking them)
and `IDLE` never returns, so the run fails (`timeout: BLOCKS_DONE 1 of 1,
STATUS 0x0`). It failed on seeds 1 to 50 in both grades, and the RTL passed
on the same 100 (run V7, `runs/bank-close.rst`). Planted fault
`close_slot_last` puts the mutant in, and sign-off's fault check saw the
joined run fail with it in both grades (F28). Sign-off runs `bank_close` at
seed 1 only.

Known weaknesses, found by unit benches, review, probes or reasoning, that no
target covers:

- Review row L5 is open: a data-read or write error response that arrives in
  the core_clk cycle in which a write of 0 to `CONTROL` clears `STOPPED` only
  marks its block failed, and sets neither `STOPPED` nor `IRQ_STATUS.ERROR`
  (run B4). The interface specification states it and tells software to
  clear `CONTROL` only once `IDLE` reads 1, as the replay does. The mend, its
  test `clear_error` and two planted faults are kept in `tests/cases/l5`; the
  test fails on release 2.2 (run V3). With the mend in, synthesis and layout
  moved so far that grade 1066's cell area came to 11,544.5 um2 against its
  11,524 um2 goal and both grades missed the clock schedule (run T22).
- The locked `tb/README.rst` does not describe the runs that
  `tests/ula_tb.patch` adds (`ctx_reset`, `stop_open`, `enable_error`,
  `idle_close`, `bank_close`); the patch's own code, `doc/design_review.rst`
  (rows G13, L1 to L3) and, for `bank_close`, the paragraph above do.
- `idle_close` steps the ring latency so that the close crosses the first
  `STATUS` read one core_clk cycle at a time, and fails when no read saw a
  close under way; the one-cycle window itself cannot be seen at the ports.
  `enable_error` times its release from the register port's sampling edge
  at the testbench's 4 ns reg_clk, and fails, not passes, if that changes.
  No round of `enable_error` has later descriptors already dispatched.
- The `ID` register reads 0x554C4103 in releases 2.1 and 2.2, so software
  cannot tell them apart by it.
- The tree stage hangs each scheduled memory gate on the tree net whose
  estimated arrival lands nearest its intent. After routing the gates land
  up to about 15 ps from the estimate, and a new netlist moves them: T19 and
  T22 missed the schedule, and the fast grade's input staging intent is
  -25 ps (T21), the slower grade's worst miss 14.2 ps (T18).
- With `ENABLE` 1, an empty ring and a write error on the last block, `IDLE`
  reads 1 in the cycle `STOPPED` rises, then 0 for two cycles while the
  walker drains, then 1 again; the counters are final throughout (run B4).

- The testbench sets the memory's read latency in core_clk cycles, so at
  1200 MHz its memory answers 11% sooner in nanoseconds. Held in
  nanoseconds, small packets fell to 2,547 bytes per 1,000 cycles in the
  fast grade, 3.6% more per second than the slower grade, while the workload
  kept 3,199. This was read on a scratch copy of the testbench with scaled
  latencies; no run of the project repeats it, and the locked testbench
  cannot (review row G2, `doc/speed_1200.rst`).
- The testbench's `COUNT` error case can draw a block that leaves too little
  room for its subPDU, which then meets `SPACE` as well. The walker takes
  `SPACE` first, as the interface specification now states (Errors), and the
  testbench expects `COUNT`, so such a draw fails: `errors,seed=355` at
  0.8333 ns on the RTL (one of 400 seeds; none of 400 at 0.9375 ns), and
  `errors,seed=13` at 0.8333 ns on the routed netlist and the flattened RTL
  that sign-off builds for mutants. The draw changes with the compiled model,
  so a later netlist can draw such a block in a run that passes today. The
  order of the causes is checked by `make check-error-order` (run C1); the
  fast grade runs `errors,seed=24` (review rows G10 and G11, run B1 on release 2.0's RTL, commit 9466ff3).
- Release 2.0 repeats a context commit that meets a core reset from
  cleared staging words and writes a row of zeros (review row G13, run B2).
  Releases 2.1 and 2.2 refuse it. In every release a commit acknowledged as
  the reset starts, or a read command, can be lost, and software repeats it.
- Releases 2.1 and 2.2 end the stale state at any staging write, as its requirement
  states, so a core reset that meets the staging writes leaves the words
  written before it at 0, and the commit after the remaining writes is
  carried out (review row K1, run B3 on the patches of commit 641bf73 and E3's netlist; release 2.0 does the same). The
  specification tells software to start each update again after any core
  reset. Ending the stale state only at a `CTX_DATA0` write or a read's load
  would catch a reset inside an ascending sequence, for one more spare
  inverter; it is not made. The testbench does not test software's order.
- Both context refusals set the same `CTX_REFUSED`; a status bit for the
  stale state is not made (review row K4).
- The ring registers take any value at any time. A `RING_NEXT` or
  `RING_POSTED` at or above `RING_SLOTS` makes the walker fetch past the end
  of the ring. The specification sets the limits for software, and the block
  does not check them (review row G15). Release 2.2 adds no function, so
  the check is not made; in metal alone it would take about 142 spares (run
  G15-1 at commit 985ed0d, an estimate).
- The ECO stage's shift round cannot see func timing. In the fast grade it
  leaves alone the cells and nets of func paths under 80 ps of setup slack,
  in the slower grade none; a path above the guard can still lose about
  30 ps at SS to each hold buffer that the round puts on it. The flow's
  report of the final database in func mode (`make eco`) shows it but fails
  on nothing; sign-off's `slack` is the check (review row G9).
- The hold repair pads ends that already meet its margin. On release 2.2's
  databases T18 and T21 (`make hold-padding`, runs H13 and H14) an estimate
  by zero delays finds 532 of 1,006 and 448 of 747 buffers not needed at the
  10 ps margin in both modes, most of them in the class of other ends, which
  holds paths from input ports without a minimum input delay (release 2.0:
  418 of 803 and 422 of 770, `runs/hold-2.0.rst`). Release 2.2 adds no other
  work, so the fixes are not applied; all hold buffers take 0.72% and 0.54%
  of the cell area against the 9% limit.
- The fast grade's cell area (11,521.3 um2) is 2.7 um2 below the slower
  grade's goal of 11,524 um2, which is that grade's area recovery; no area
  goal applies to the fast grade, whose bound is the shared outline.
- A gather read ID stays busy until the aligner releases its rows, so the
  reader's rate depends on the aligner draining input staging. No kept run
  measures the reader alone. The keystream (3.2 bytes a cycle) remains the
  limit of the workload.
- Ring dispatch takes about 9 cycles per one-slot descriptor at a 256-cycle
  round trip (run S3, `runs/sizing.rst`), which limits very small packets.
- The ring holding register is 32 words (2,048 flops, 6,936 cells over the
  plan's two beats, run S3). The interface holds `axi_rd_rready` high, so
  every ring beat in flight must have its words reserved, and eight four-beat
  fetches are in flight over the 256-cycle round trip.
- The key reaches the AES units' first round key through the key store's
  eight-way select, a path that release 1.0 did not have. The AES key
  schedule loop class is at +41.4 ps in the slower grade and
  +62.0 ps in the fast one by the router's timer (the specification's path
  classes, on T18 and T21).
- The power grid has M7 straps under the M9 straps, besides the M5/M6 straps
  and the M8/M9 mesh, because the grid generator would not join M6 to M8.
- CI proves the placed netlist against the RTL; the routed netlist is proved
  by sign-off's equiv and rtl checks, where 32 of 44,757 points rest on
  random cycles (F16, F19). CI's own constraint check reads the func SDC only; the
  early sign-off reads both modes. CI's grid check at global placement does
  not see a missing M1 or M2 rail (sign-off's grid check does).
- The hand-off Liberty leaves out exceptions with -through or -to, which
  bound only crossings inside the block and the reset inputs
  (`doc/integration.rst`).
- Timing through the SRAM macros, power and IR drop rest on typical-only macro
  views and the macro power that the specification states.
- The ECO scripts, which run at commit 5e2d89f, find changed logic by the
  values of nets on random patterns (4,096 by default, which missed three
  registers of release 2.1 in run PS1, and 65,536 for release 2.1), so only
  sign-off's `equiv` proves a patch; release 1.2's stage times only the func
  mode's touched endpoints, and release 2.1's spare plan is written by hand.
