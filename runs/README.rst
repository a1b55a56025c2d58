Runs
====

Every run that decided something, in order. Timing is at SS in func mode
for setup and at FF for hold, in ps; "flow" figures come from the flow's own
reports, "sign-off" figures from ``signoff run``. The layout picture
``layout.png`` is made by ``make picture`` (``flow/picture.tcl``) and reduced
to 480 pixels wide with ImageMagick's ``convert -resize 480x -colors 64``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1, ``AES_UNITS`` = 1
     - 7ef0a92
     - synthesis
     -
     -
     -
     -
     -
     - 10,015
     - ``sizing.rst``
   * - S2, ``AES_UNITS`` = 2
     - 7ef0a92
     - synthesis
     -
     -
     -
     -
     -
     - 10,846
     - ``sizing.rst``
   * - P1
     - 7ef0a92
     - detailed placement, ideal clocks (flow)
     - +30.7
     - 0
     -
     - 0 (trial route)
     -
     - 10,846 before repair
     - ``placement.rst``
   * - R1
     - 030b9e9
     - routed and ECO (flow)
     - +28.5
     - 0
     - +10.9
     - 0
     - 0 (router)
     - 12,799
     - ``route.rst``
   * - F1
     - 030b9e9
     - whole sign-off on R1's routed database
     - +38.5
     - 0
     - +8.2 (func), -68.4 (shift)
     - 0
     - 2 (V0.M1.AUX.3)
     - 12,749
     - ``signoff-1.rst``
   * - R2
     - c91b373
     - routed, ECO rounds in both modes (flow)
     - +28.5
     - 0
     - +10.5
     - 0
     - 0 (router)
     - 12,903
     - ``signoff-2.rst``
   * - F2
     - c91b373
     - whole sign-off on R2's database: SIGNOFF PASS
     - +30.9
     - 0
     - +9.4 (both modes)
     - 0
     - 0
     - 12,903
     - ``signoff-2.rst``
   * - R3
     - b9f001f
     - F2's design rebuilt, routed and ECO (flow); hold buffers by class
     - +28.5
     - 0
     - +10.5
     - 0
     - 0 (router)
     - 12,903
     - ``signoff-3.rst``
   * - R4
     - bc16831
     - routed and ECO (flow): reg_clk tree matched, walker checks
     - +46.1
     - 0
     - +11.1
     - 0
     - 0 (router)
     - 12,854
     - ``signoff-3.rst``
   * - N1
     - bc16831
     - R4 with no clock offset (flow)
     - +36.7
     - 0
     - +10.4
     - 0
     - 0 (router)
     - 12,872
     - ``signoff-3.rst``
   * - R5
     - 6e1e40f
     - routed and ECO (flow): contexts and output staging 30 ps early
     - +28.2
     - 0
     - +10.8
     - 0
     - 0 (router)
     - 12,805
     - ``signoff-3.rst``
   * - F3
     - 9ed5194
     - whole sign-off with ``--record`` on R5's database: SIGNOFF PASS
     - +34.8
     - 0
     - +10.0 (both modes)
     - 0
     - 0
     - 12,805
     - ``signoff-3.rst``
   * - F4
     - 40062a7
     - ``make signoff`` from a fresh clone with no build folder: SIGNOFF PASS, ``record`` passed
     - +34.8
     - 0
     - +10.0 (both modes)
     - 0
     - 0
     - 12,805
     - ``signoff-3.rst``
   * - F5
     - 8b5436e
     - ``signoff run --release`` on F4's clone: SIGNOFF PASS, 30 passed
     - +34.8
     - 0
     - +10.0 (both modes)
     - 0
     - 0
     - 12,805
     - ``release-1.0.rst``
   * - H1
     - 8b5436e
     - ``make handoff``, ``make handoff-check``: all passed
     - +34.8 (views)
     - 0
     - +10.0 (views)
     -
     -
     -
     - ``handoff.rst``
   * - Q1
     - 7986d2e
     - ``signoff run --only faults`` on F3's database with the faults of R9, R10, R13 and R14 added, those of R10 and R14 allowed outside a release for this run: 20 of 20 caught, 830 s
     -
     -
     -
     -
     -
     -
     - ``release-1.0.rst``
   * - F6
     - 7986d2e
     - release run, ``make signoff`` from a fresh clone with no build folder: SIGNOFF PASS, 30 passed, ``lock`` and ``record`` passed, own checks passed
     - +34.8
     - 0
     - +10.0 (both modes)
     - 0
     - 0
     - 12,805
     - ``release-1.0.rst``
   * - F7
     - 7986d2e
     - release run, ``signoff run --release`` on F6's clone: SIGNOFF PASS, 30 passed, 20 of 20 planted faults caught
     - +34.8
     - 0
     - +10.0 (both modes)
     - 0
     - 0
     - 12,805
     - ``release-1.0.rst``
   * - H2
     - 7986d2e
     - release run, ``make handoff``, ``make handoff-check``: all passed
     - +34.8 (views)
     - 0
     - +10.0 (views)
     -
     -
     -
     - ``release-1.0.rst``, ``handoff.rst``
   * - S4
     - d75ab7c
     - synthesis after the FIFO area recovery, units kept whole and flat
     -
     -
     -
     -
     -
     - 9,704.6 (flat)
     - ``sizing.rst``, ``area-1.1.rst``
   * - R6
     - b968cfb
     - routed and ECO at the re-sized outline, scan chains ordered along the tree (flow)
     - +31.3
     - 0
     - +12.6
     - 0
     - 0 (router)
     - 11,321.3
     - ``area-1.1.rst``
   * - F8
     - b968cfb
     - whole sign-off with ``--record`` on R6's database: SIGNOFF PASS, 29 passed
     - +35.0
     - 0
     - +11.9 (both modes)
     - 0
     - 0
     - 11,321
     - ``area-1.1.rst``
   * - F9
     - 10b7c96
     - release run, ``make signoff`` from a fresh clone with no build folder: SIGNOFF PASS, 30 passed, ``lock`` and ``record`` passed
     - +35.0
     - 0
     - +11.9 (both modes)
     - 0
     - 0
     - 11,321
     - ``release-1.1.rst``
   * - F10
     - 10b7c96
     - release run, ``signoff run --release`` on F9's clone: SIGNOFF PASS, 30 passed, 21 of 21 planted faults caught
     - +35.0
     - 0
     - +11.9 (both modes)
     - 0
     - 0
     - 11,321
     - ``release-1.1.rst``
   * - H3
     - 10b7c96
     - release run, ``make handoff``, ``make handoff-check``: shift hold of the views 4.9 ps (SS) and 3.6 ps (TT) above sign-off, the rest passed
     - +35.2 (views)
     - 0
     - +28.0 func, +32.9 shift at SS (views)
     -
     -
     -
     - ``release-1.1.rst``, ``handoff.rst``
   * - H3b
     - b34dbc3
     - ``make handoff-check`` on H3's views, clock gates read as sign-off reads them
     - +35.2 (views)
     - 0
     - +11.9 (views, both modes)
     -
     -
     -
     - ``release-1.1.rst``, ``handoff.rst``
   * - E1
     - 1ebe4c4
     - poll bit ECO stage, first run: 18 cells of the patch and two hold buffers on untouched paths, two new registers chained after aligner registers
     - +31.3 (flow)
     - 0
     - +12.6 (flow)
     -
     - 0
     - 11,324
     - ``eco-poll.rst``
   * - E2
     - 9058ec3
     - poll bit ECO stage: repair only for touched endpoints, registers chained after walker registers; 18 cells added, none moved or removed, 55 nets routed again
     - +31.3 (flow)
     - 0
     - +12.6 (flow)
     -
     - 0
     - 11,324
     - ``eco-poll.rst``
   * - F11
     - 9058ec3
     - ``signoff run signoff/ula_poll.toml --record -j 12`` on E2's database: SIGNOFF PASS, 30 passed, frozen and the ECO's goals met, 3 of 3 planted faults caught
     - +35.0
     - 0
     - +11.9 (both modes)
     - 0
     - 0
     - 11,324
     - ``eco-poll.rst``
   * - H4
     - a95aaff
     - ``make handoff-compare`` and ``make handoff-check`` on E2's database: outline and pins equal to release 1.1's, models within 0.9 ps; shift setup at SS and TT 1.2 and 1.8 ps above sign-off's (check fails there), every other item passed
     - +35.2 (views)
     - 0
     - +11.9 (views, both modes)
     -
     -
     -
     - ``handoff.rst``
   * - F12a
     - a95aaff
     - release run, ``make signoff SIGNOFF_ARGS="-j 12 --release"`` from a fresh clone: ``ula`` failed ``faults`` (20 of 22: r1 and r2 named the run ``test=padding``, which is now ``test=padding+key_slots``); make built no ECO, since its variables were read after the rule, so every ``ula_poll`` check failed for missing files. Fixed in fcada2c and b89cc93
     - +35.0
     - 0
     - +11.9
     - 0
     - 0
     - 11,321
     - ``release-1.2.rst``
   * - F12
     - b89cc93
     - release run, ``make signoff SIGNOFF_ARGS="-j 14 --release"`` from a fresh clone with no build folder, 92 min: SIGNOFF PASS for ``ula`` (30 passed, 22 of 22 faults) and ``ula_poll`` (31 passed, record included), own checks passed on both databases
     - +35.0
     - 0
     - +11.9 (both modes)
     - 0
     - 0
     - 11,324 (``ula_poll``), 11,321 (``ula``)
     - ``release-1.2.rst``
   * - H5
     - b89cc93
     - release run, ``make handoff-compare`` and ``make handoff-check`` on F12's clone: views equal to release 1.1's in outline and pins, models within 0.9 ps; shift setup at SS and TT 1.2 and 1.8 ps above sign-off's, every other item passed
     - +35.2 (views)
     - 0
     - +11.9 (views, both modes)
     -
     -
     -
     - ``release-1.2.rst``, ``handoff.rst``
   * - T1
     - 7c1d9f9 and a spare stage of 35 tiles
     - grade 1200 trial: synthesis, placement and the flow of the slower grade at 833.3 ps to GDS; sign-off ``--only slack`` passed 36 of 36 items, power 78.2 mW (T4)
     - +32.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 11,399.2
     - ``doc/speed_1200.rst``
   * - T2
     - 7c1d9f9 and the same stage
     - grade 1066 with the poll bit in the RTL and spares: flow setup +2.1 ps, the walker's slot counter behind three hold buffers; 1,203 hold buffers, 491 at memory inputs, because the clock schedule missed its offsets by up to 26 ps
     - +2.1 (flow)
     - 0
     - +10.4 (flow)
     - 0
     - 0
     - 11,421.2
     - this table
   * - T3
     - 04e7411
     - grade 1066 with the writer change and the schedule trying more tree nets: offsets within 6.5 ps, own checks passed, 564 hold buffers
     - +24.8 (flow)
     - 0
     - +11.1 (flow)
     - 0
     - 0
     - 11,360.1
     - this table
   * - T4
     - 04e7411
     - grade 1200, the same: output staging bank 1 landed at -1.2 ps against -30 (the review's finding G1); placed path classes for the plan
     - +20.7 (flow)
     - 0
     - +10.5 (flow)
     - 0
     - 0
     - 11,440.8
     - ``doc/speed_1200.rst``
   * - T5, T6
     - working tree before 5f15504
     - both grades with 48 spare tiles and a wider search of tree nets: grade 1066's clock check passed (14.9 ps worst offset miss), grade 1200's failed (20.3 ps)
     - +17.6, +19.4 (flow)
     - 0
     - +12.6, +12.4 (flow)
     - 0
     - 0
     - 11,416.0, 11,459.7
     - this table
   * - T7, T8
     - 5f15504 with -30 ps intents
     - memory gates sized to ICGx4: grade 1066 passed the clock check (12.8 ps), grade 1200 failed (23.9 ps, output staging at -6.1 and -19.5 ps, input staging 13 to 18 ps early)
     - +31.2, +16.1 (flow)
     - 0
     - +12.1, +10.1 (flow)
     - 0
     - 0
     - 11,430.6, 11,503.9
     - this table
   * - T9, T10
     - 5f15504 with the tree stage aiming 10 ps later
     - its tree stage left grade 1066's input staging gates at -0.2 and -2.6 ps against a -20 ps aim, so the aim went back to -30 ps with the intent at -40 (T11, T12); its databases were not used
     -
     -
     -
     -
     -
     -
     - this table
   * - T11, T12
     - a4af152
     - final databases of both grades: intents of -40 ps (the routed reading of a gate hung one level above the leaves), output staging unscheduled at 1200 MHz; clock checks passed (7.7 and 3.5 ps worst miss), global route without overflow, no DRC
     - +31.2, +22.0 (flow)
     - 0
     - +12.1, +10.2 (flow)
     - 0
     - 0
     - 11,442.7, 11,532.3
     - ``release-2.0.rst``
   * - F13
     - a4af152
     - ``make signoff SIGNOFF_ARGS="-j 14 --record"``, grade 1066 (T11's database): SIGNOFF FAIL only in ``faults`` (21 of 23: s3 named the run ``test=context``, and r13's copy of the project lacked the placed DEF), every other check passed, own checks passed; figures recorded in ``signoff.csv``. Setup at TT +174.1, at FF +237.4; power 73.4 mW; IR drop 1.01%. Grade 1200 was not reached
     - +44.7 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 0
     - 0
     - 11,442.7
     - this table
   * - F14
     - 2900bdc
     - ``signoff run signoff/ula_1200.toml --record -j 14`` on T12's database, stopped after 28 minutes with three checks failed: ``slack`` (func setup at SS -19.5 ps, ``axi_wr_awready`` into the writer's AW registers, 10 endpoints, after the shift round's hold buffers; review finding G9), and ``mutants`` and ``gatesim`` on the added run ``errors,seed=13`` (G10). Every other check that ran passed, power and IR drop included; nothing was recorded
     - -19.5 (sign-off)
     - 0
     - +10.2 (flow)
     - 0
     - 0
     - 11,532.3
     - this table
   * - T13, T14
     - 36ee50f
     - both grades rebuilt from synthesis with the setup guard of the shift round: grade 1066's database equal to T11's (the same DEF, guard 0); grade 1200's shift round left 5,338 cells and nets of func paths under 80 ps alone and inserted 108 hold buffers elsewhere, and the flow's func report of the final database reads +21.0 ps; the router's timer read T12's final database at -19.5 ps in func, as sign-off did
     - +31.2, +21.0 (flow)
     - 0
     - +12.1, +10.2 (flow)
     - 0
     - 0
     - 11,442.7, 11,533.7
     - this table
   * - F15
     - 36ee50f
     - first release attempt from a fresh clone, ``make signoff SIGNOFF_ARGS="-j 14 --release --record"``: it built grade 1066 (T13's database) and passed its own checks, but sign-off refused to run (SIGNOFF ERROR: a release compares its figures with the record, which a run of its own must write). Stopped while building grade 1200; the records were then written by F17 and F18, and the release run was made again (F19)
     -
     -
     -
     -
     -
     -
     - this table
   * - F16
     - dfe0d4d
     - ``signoff run signoff/ula_1200.toml --record -j 14`` on T14's database, started twice: the first start failed ``design`` (13 runs, at most 12) and was stopped; the second passed every check that it reached, ``slack``, ``gatesim``, ``mutants``, ``power``, ``drc`` and ``routing`` included, and was stopped after ``routing`` when ``make handoff-compare`` showed that T14's pins were not release 1.2's (H6a); nothing was recorded
     - +22.4 (sign-off, ``--only slack``)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 11,533.7
     - this table
   * - H6a
     - dfe0d4d
     - ``make handoff GRADE=1200`` and ``make handoff-compare GRADE=1200`` on T14: outline equal to release 1.2's, 481 of the 493 signal pins elsewhere, since the floorplan placed them by connectivity; the pin plan followed (6574e43)
     -
     -
     -
     -
     -
     -
     - this table
   * - T15, T16
     - 6574e43
     - both grades with release 1.2's pins from the pin plan: the abstracts equal release 1.2's; grade 1066's clock check failed (output staging at -15.0 and -6.4 ps, the context at -27.4 ps against -40, worst miss 33.6 ps), grade 1200's passed (7.7 ps) with its own checks; final global route without overflow and no DRC marker in both
     - +19.9, +22.2 (flow)
     - 0
     - +13.3, +11.0 (flow)
     - 0
     - 0
     - 11,423.4, 11,465.3
     - this table
   * - T17
     - 6633e37
     - grade 1066 with output staging unscheduled, as in grade 1200: clock check passed (13.7 ps worst miss, the context at -26.3 ps), own checks passed, final global route without overflow, no DRC marker. T17 and T16 are release 2.0's databases; the release run rebuilt both with the same DEFs
     - +40.6 (flow)
     - 0
     - +11.0 (flow)
     - 0
     - 0
     - 11,426.3
     - ``release-2.0.rst``
   * - F17
     - 6633e37
     - ``signoff run signoff/ula_1200.toml --record --only design,bench,size,placement,routing,parasitics,slack,exceptions,sdc,constrained,power,ir`` on T16: 12 passed, 16 figures written; then ``--record --only placement,goals`` added the die aspect (its goals check failed for want of the bench's figures in that run, and wrote 4 figures). Power 78.2 mW, IR drop 0.79%
     - +29.2 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0
     - 11,465.3
     - ``signoff.csv``
   * - F18
     - 6633e37
     - ``signoff run signoff/ula.toml --record --only`` the same checks on T17: 12 passed, 16 figures written. Setup at TT +184.5, at FF +240.7; power 72.9 mW, IR drop 0.60%
     - +46.5 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - 11,426.3
     - ``signoff.csv``
   * - F19
     - 9466ff3 (built at 6633e37)
     - release run in a fresh clone beside the project with no build folder: ``make gds`` for both grades (the same DEFs as T17 and T16), ``git pull`` of the records, then ``make signoff SIGNOFF_ARGS="-j 14 --release"`` (97 min): SIGNOFF PASS on ``ula`` and on ``ula_1200``, 30 checks passed in each, 25 of 25 planted faults caught in each, ``record`` 19 of 19; own checks passed on both databases
     - +46.5, +29.2 (sign-off)
     - 0
     - +10.4, +10.9 (sign-off)
     - 0
     - 0
     - 11,426.3, 11,465.3
     - ``release-2.0.rst``
   * - H6
     - 9466ff3
     - ``make handoff``, ``make handoff-check`` and ``make handoff-compare`` for both grades on F19's clone: abstracts equal to release 1.2's (0 of 493 signal pins differ), every timing arc in both releases; every hand-off check item passed, flat timing within 0.0 ps of sign-off in both modes at SS, TT and FF
     -
     -
     -
     -
     -
     -
     - ``handoff.rst``
   * - B1
     - 9466ff3
     - ``+test=errors`` of the testbench at 0.8333 ns on the models that sign-off built for ``ula_1200``: seed 13 fails at 83,493 ns on the routed netlist and the flattened RTL and passes on the RTL, the synthesis netlist and the flattened RTL with a port monitor bound to it; its ``COUNT`` case drew a block with 104 bytes of room for a 105-byte subPDU, which the walker stops with ``SPACE``. On the RTL, seeds 1 to 400 fail once at 0.8333 ns (seed 355, 89 bytes of room) and never at 0.9375 ns
     -
     -
     -
     -
     -
     -
     - ``error-order.rst``
   * - C1
     - 4b8f219 (release 2.0's RTL)
     - ``make check-error-order``, a testbench written from the interface specification: 35 descriptors meeting one to four error conditions each, every cause and ``ERROR_SLOT`` as the specification orders them; it fails 2 cases on a copy of the RTL that tests ``COUNT`` ahead of ``SPACE``. Writing it found the replay steps' order fault (review row G12)
     -
     -
     -
     -
     -
     -
     - ``error-order.rst``
   * - F20
     - 34daef6
     - release run repeated at the head of main, in a fresh clone beside the project with no build folder: ``make gds`` for both grades (the same DEFs as F19), then ``make signoff SIGNOFF_ARGS="-j 14 --release"`` (79 min): SIGNOFF PASS on ``ula`` and on ``ula_1200``, 30 checks passed in each, 25 of 25 planted faults caught, ``record`` 19 of 19, every figure equal to F19's; own checks passed on both databases, the error-order and the strengthened key store checks included
     - +46.5, +29.2 (sign-off)
     - 0
     - +10.4, +10.9 (sign-off)
     - 0
     - 0
     - 11,426.3, 11,465.3
     - ``release-2.0.rst``
   * - B2
     - 9466ff3 (RTL)
     - the interface specification read against the register bank, the bridge and the walker, with directed simulations of the block through its ports: a context commit that meets a core reset writes zeros or is lost, ``ERROR_BLOCK`` is set only when the failed block completes and clearing ``CONTROL`` early lets a block in flight stop the ring again, ring registers are unchecked, ``irq`` follows in 2 to 3 reg_clk cycles; the specification was fixed (review rows G13 to G17)
     -
     -
     -
     -
     -
     -
     - ``interface-review.rst``
   * - PS1
     - 5fb7fd9 (before it)
     - patch search of release 2.1's change with 4,096 patterns: at grade 1066 it found the new register and ``bus_rdata[0]`` and missed the three context registers, whose change needs about two of the patterns; at grade 1200 it found all five. The search now takes 65,536 (``eco-ctx.rst``)
     -
     -
     -
     -
     -
     -
     - ``eco-ctx.rst``
   * - E3a, E3b, E3c, E4a
     - 5fb7fd9 to 585d56b (before each)
     - trials of the ECO stage: the detailed router given M4 as top layer routed 9,888 nets anew with 106,657 violations and was stopped (E3a); nets that gain a pin keep their wire, but a reset net with M6 wire was re-laid (E3b); stitching after the nearest register bank flop unbalanced the chains to 2,046 and 2,048 (E3c); the shortest chain's nearest link at grade 1200 had M7 wire (E4a)
     -
     -
     -
     -
     -
     -
     - ``eco-ctx.rst``
   * - E3, E4
     - 985ed0d (the DEFs of 585d56b)
     - ``make ctx ctx-gds ctx-report ctx-own-checks`` for grades 1066 and 1200 on release 2.0's databases: 11 spares taken each, no cell added, moved, removed or resized, 29 nets routed again, no router violation; wiring changed on 33 and 30 nets, on M1 to M5 and V1 to V4; the new register in the chain of 2,046, all core_clk chains 2,047; own checks and placement check passed; flow func setup +40.3 and +22.2 ps, hold +11.0 ps, as in release 2.0
     - +40.3, +22.2 (flow)
     - 0
     - +11.0 (flow)
     -
     - 0
     - 11,426.3, 11,465.3
     - ``eco-ctx.rst``
   * - G15-1
     - 985ed0d (scratch patch)
     - the fix of review row G15 as a patch on release 2.1's copy, synthesized at grade 1066 and searched against its database: 69 changed registers and 113 gates copied, about 142 spares (100 AO32x1 against 45 left); by hand about 9 spares for the base and size refusal and 30 for the slot compare, which would not close at 0.8333 ns (estimates)
     -
     -
     -
     -
     -
     -
     - ``eco-ctx.rst``
   * - B3
     - 641bf73 (patches), E3's netlist
     - the change read against the interface specification with directed simulations: a reset that meets the staging writes or a read is not caught (as in release 2.0), both refusals share ``CTX_REFUSED``, a commit straight after a reset is now refused, scan and the specification's chain tables were stale; fixes in the specification (review rows K1 to K7)
     -
     -
     -
     -
     -
     -
     - ``eco-ctx.rst``
   * - F21
     - 585d56b (configuration and patches), E3's database
     - ``signoff run signoff/ula_ctx.toml --record -j 10`` (44 min): SIGNOFF PASS, 30 checks passed, ``frozen`` 14 of 14 (no cell added, removed, moved or resized, M6 to M9 and V5 to V8 unchanged, 33 nets with new wires), goals 13 of 13, faults 2 of 2; 17 figures written to ``signoff.csv``
     - +46.2 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - 11,426.3
     - ``release-2.1.rst``
   * - F22
     - 585d56b (configuration and patches), E4's database
     - ``signoff run signoff/ula_1200_ctx.toml --record -j 10`` (41 min): SIGNOFF PASS, 30 checks passed, ``frozen`` 14 of 14 (30 nets with new wires), goals 12 of 12, faults 2 of 2; 17 figures written to ``signoff.csv``
     - +29.0 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0
     - 11,465.3
     - ``release-2.1.rst``
   * - H11, H12
     - 6673233, E3's and E4's databases
     - ``make ctx-handoff-check`` and ``ctx-handoff-compare`` in both grades: every hand-off check passed, flat timing within 0.0 ps of F21 and F22; outline and pins equal release 2.0's views built at 9466ff3, every arc in both, 37 and 247 tables at SS change by 0.05 to 1.75 ps, on the register port, a few scan ports and the clocks' minimum period
     -
     -
     -
     -
     -
     -
     - ``eco-ctx.rst``
   * - F23
     - 985ed0d built, 6673233 signed off
     - release run of release 2.1 in a fresh clone beside the project with no build folder: ``make gds`` and ``make ctx ctx-gds`` for both grades (29 min; the four DEFs equal T17's, T16's, E3's and E4's), ``git pull`` of the records of F21 and F22, then ``make signoff SIGNOFF_ARGS="-j 14 --release"`` (153 min): SIGNOFF PASS on ``ula`` and ``ula_1200`` (30 checks, 25 of 25 faults, record 19 of 19, figures equal to F19's) and on ``ula_ctx`` and ``ula_1200_ctx`` (31 checks, frozen, faults 2 of 2, record 19 of 19, figures equal to F21's and F22's); own checks passed on all four databases and the placement check on both ECO databases; then ``make ctx-handoff-check`` for both grades on the clone
     - +46.5, +46.2, +29.2, +29.0 (sign-off)
     - 0
     - +10.4, +10.4, +10.9, +10.9 (sign-off)
     - 0
     - 0
     - 11,426.3, 11,465.3
     - ``release-2.1.rst``
   * - H9, H10
     - ce4ad84 (the DEFs of T17 and T16)
     - ``flow/hold_padding.tcl`` on release 2.0's final databases, shift mode then func mode: the fast grade's worst setup path passes three hold buffers of 112.2 ps at SS, one of which could go; by a zero-delay estimate 418 of 803 and 422 of 770 buffers could go together at the 10 ps margin in both modes, most on paths from input ports
     -
     -
     -
     -
     -
     -
     - ``hold-2.0.rst``
   * - T18
     - e463ed0
     - ``make gds`` and ``make own-checks``, grade 1066, release 2.2's database: every own check passed; insertion 249.9 ps, unscheduled skew 32.3 ps over 14,423 registers and 7 memory clock pins (registers alone 24.5 ps), offsets -29.0, -33.7 and -25.8 ps against -40 (worst miss 14.2 ps), port registers 9.2 ps (SS) and 5.9 ps (FF), 1,006 hold buffers (83.0 um2, 0.72%), SLVT 2.3%, utilization 58.0%, 2,525 nets on M7, scan chains 2,047 x 5 and 2,046 x 2 and 85; 69,059 cells at synthesis, 75,988 placed; no spare taken (``make check-placement``)
     - +15.6 (flow)
     - 0
     - +12.8 (flow)
     - 0
     - 0
     - 11,477.8
     - ``release-2.2.rst``
   * - T19
     - e463ed0
     - ``make gds`` and ``make check-clock``, grade 1200 with input staging's intent at -40 ps: schedule FAIL, the gates' loads 18.2 and 21.2 ps early (worst miss 21.8 ps against 15), since the nets one level above the leaves within reach of the two gates lie later with the new placement
     -
     -
     -
     -
     -
     -
     - ``release-2.2.rst``
   * - T20
     - e463ed0 with a wider search window for the scheduled gates (a trial, not kept)
     - ``make gds`` and ``make check-clock``, grade 1200: the gates reached trunk nets; unscheduled skew 65 ps against 19 ps, the context gate -67.8 ps against -40 (schedule FAIL); withdrawn
     -
     -
     -
     -
     -
     -
     - ``release-2.2.rst``
   * - T21
     - 17c4d29
     - ``make gds`` and ``make own-checks``, grade 1200 with input staging's intent at -25 ps: every own check passed; insertion 253.5 ps, unscheduled skew 19.0 ps over the same sinks (registers alone 19.0 ps), offsets -18.2 and -21.2 ps against -25 and -28.6 ps against -40 (worst miss 11.4 ps), port registers 5.8 ps (SS) and 6.2 ps (FF), 747 hold buffers (62.0 um2, 0.54%), SLVT 10.1%, utilization 58.1%, 2,268 nets on M7, scan chains 2,046, 2,047 x 5, 2,046 and 85; 69,325 cells at synthesis, 76,013 placed; no spare taken
     - +32.5 (flow)
     - 0
     - +10.5 (flow)
     - 0
     - 0
     - 11,521.3
     - ``release-2.2.rst``
   * - V1
     - 2e6e959 (testbench patch), RTL of f4080ad and of e463ed0
     - the patched testbench's runs ``stop_open``, ``enable_error`` and ``idle_close`` at 0.9375 and 0.8333 ns: on release 2.1's RTL (f4080ad) each fails (``STATUS`` 0x1 500 cycles after ``ENABLE`` was cleared; ``RING_NEXT`` 27 against ``ERROR_SLOT`` 9; ``STATUS`` 0x3 with the closed block's write still to come), on e463ed0 each passes in both grades; the planted faults ``idle_registered``, ``enable_meets_error`` and ``idle_open_block`` each fail their run
     -
     -
     -
     -
     -
     -
     - commit 2e6e959
   * - V2
     - 4336d21 (a scratch bench, not kept)
     - the register port's longest access, from the RTL's bridge and a scratch bench through the ports at both grades' rated clocks, single and back to back: ``reg_ack`` rises 3 or 4 reg_clk cycles after the edge that samples ``reg_req`` (at most 16 ns), 5 cycles (20 ns) counted from the host's edge that raises ``reg_req``
     -
     -
     -
     -
     -
     -
     - ``doc/interface.rst``, Register port
   * - B4
     - e463ed0
     - review of release 2.2's RTL on the hand-overs between the walker, the register bank, the aligner and the writer, with directed benches through the ports: an error response in the cycle that the walker takes the clear of ``STOPPED`` is lost (row L5, open); with ``ENABLE`` 1, an empty ring and a write error on the last block, ``IDLE`` reads 1 in the cycle ``STOPPED`` rises, 0 for two cycles, then 1 again, the counters final throughout; no other hand-over found at fault
     -
     -
     -
     -
     -
     -
     - ``doc/design_review.rst``, row L5
   * - T22
     - 0d50b91 (the mend of row L5, withdrawn in 666506b)
     - synthesis 70,902 cells and 9,821.9 um2 against 69,059 and 9,691.8; ``make gds`` in both grades: grade 1066's routed cell area 11,544.5 um2 against its 11,524 um2 goal, and the schedule missed its intent by 18.8 ps (grade 1066) and 21.1 ps (grade 1200) against 15; withdrawn
     -
     -
     -
     -
     -
     - 11,544.5 (grade 1066)
     - commit 666506b
   * - V3
     - fe9b819 (``tests/cases/l5``), RTL of 666506b
     - the test ``clear_error`` (``tests/cases/l5/bench.patch``) in both grades: on release 2.2's RTL it fails (``STATUS`` 0x1 and ``ERROR_CAUSE`` 0 where 0x3 and cause 3 are expected); with ``tests/cases/l5/rtl.patch`` it passes in 16 rounds per grade, and each of its two planted faults fails it
     -
     -
     -
     -
     -
     -
     - ``tests/cases/l5/README.rst``
   * - M1
     - 394a9fd
     - ``signoff run signoff/ula.toml --only lock,design,bench,coverage,mutants -j 4`` (CI's sign-off run): PASS; 28 of 30 mutants and 20 of 20 control mutants caught, the same two survivors as release 2.0's F19; line coverage 99.4%, branch coverage 99.2%; ``make proof-walker`` PASS (16 s)
     -
     -
     -
     -
     -
     -
     - ``README.md``, Open items
   * - H13, H14
     - 394a9fd (the databases of T18 and T21)
     - ``make hold-padding`` in both grades: by a zero-delay estimate 532 of 1,006 and 448 of 747 hold buffers could go together at the 10 ps margin in both modes, most in the class of other ends (paths from input ports)
     -
     -
     -
     -
     -
     -
     - ``README.md``, Open items
   * - F24
     - 2e6e959 (configuration), T18's database
     - ``signoff run signoff/ula.toml --record --only design,bench,size,placement,routing,parasitics,slack,exceptions,sdc,constrained,power,ir,goals`` (794 s): 13 passed; setup +35.9, +158.3 and +223.0 ps at SS, TT and FF, hold +12.6 ps at FF, shift setup +4.47 ns, 73.1 mW, IR drop 0.60% (4.19 mV), goals 9 of 9; figures written to ``signoff.csv``
     - +35.9 (sign-off)
     - 0
     - +12.6 (sign-off)
     - 0
     - 0
     - 11,477.8
     - ``release-2.2.rst``
   * - F25
     - 2e6e959 (configuration), T21's database
     - ``signoff run signoff/ula_1200.toml --record`` with the same checks: 13 passed; setup +37.7, +125.6 and +166.0 ps at SS, TT and FF, hold +10.2 ps at FF, shift setup +4.46 ns, 78.8 mW, IR drop 0.85% (5.9 mV); figures written to ``signoff.csv``
     - +37.7 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - 11,521.3
     - ``release-2.2.rst``
   * - F26
     - 394a9fd
     - the release run's steps in a clone that lay elsewhere on the machine: ``make gds`` in both grades (506 s; DEFs equal T18's and T21's), ``make signoff SIGNOFF_ARGS="-j 14 --release"`` (38 min): SIGNOFF PASS on ``ula`` and ``ula_1200``, 29 passed each, 31 of 31 faults, record 19 of 19, own checks passed; ``lock`` found no locked limits beside the clone and read not applicable, so F27 repeated the run
     - +35.9, +37.7 (sign-off)
     - 0
     - +12.6, +10.2 (sign-off)
     - 0
     - 0
     - 11,477.8, 11,521.3
     - ``release-2.2.rst``
   * - F27
     - 394a9fd
     - release run of release 2.2 in a fresh clone beside the project with no build folder: ``make gds`` for both grades (558 s; both DEFs equal T18's and T21's), then ``make signoff SIGNOFF_ARGS="-j 14 --release"`` (41 min): SIGNOFF PASS on ``ula`` and ``ula_1200``, 30 checks passed each (lock, goals and record among them), 31 of 31 planted faults each, figures equal to F24's and F25's; own checks passed on both databases
     - +35.9, +37.7 (sign-off)
     - 0
     - +12.6, +10.2 (sign-off)
     - 0
     - 0
     - 11,477.8, 11,521.3
     - ``release-2.2.rst``
   * - H15, H16
     - 394a9fd, F27's clone
     - ``make handoff-compare`` and ``make handoff-check`` for each grade on the release run's clone, release 1.2's views built at 17a8ee0 in a worktree: in both grades the abstract's outline and all 495 pins equal release 1.2's and every arc is in both (1,964 tables a corner; largest change 234.6 ps in grade 1066 and 311.6 ps in grade 1200, on output arcs), and every hand-off check passed: flat timing within 0.0 ps of F27 in both modes at every corner, the timing models at most 0.2 ps optimistic
     -
     -
     -
     -
     -
     -
     - ``release-2.2.rst``
   * - V4
     - 7652495 (a scratch bench, not kept)
     - the register port against each reset at both grades' rated clocks, 3,000 trials a case: after a core reset ``reg_ack`` at most 31.6 ns (grade 1066) and 29.5 ns (grade 1200) after ``core_rst_n`` rises, 6 or 7 reg_clk cycles from a sampling edge 0 to 4 ns after the rise, and 3 or 4 cycles from any sampling edge later than 11.6 and 9.4 ns; after a register reset at most 28.0 ns after ``reg_rst_n`` rises, 3 or 4 cycles from any sampling edge later than 8.0 ns; with both resets never later than the later bound
     -
     -
     -
     -
     -
     -
     - ``register-port.rst``
   * - V5
     - 7652495 (a scratch copy of the testbench, not kept)
     - where ``small`` and ``workload`` place their fragments at seed 1, in Verilator, which gave the rows' 2,766, 3,196, 2,801 and 3,198: in ``small`` 97 of 372 fragments (grade 1066) and 93 of 378 (grade 1200) cross a 256-byte boundary, 58 and 54 of them a 4 KB boundary; ``workload``'s 108 fragments take 739 and 744 bursts, 40 crossing 4 KB
     -
     -
     -
     -
     -
     -
     - ``fragment-placement.rst``
   * - V6
     - 1831a90 (a scratch bench, not kept)
     - the register port for a request raised after the host lowered an earlier one before its ``reg_ack``, at both grades' rated clocks, 1,500 trials a case: after a request held across a register reset and lowered after it, the new ``reg_ack`` at most 56.0 ns (grade 1066) and 52.0 ns (grade 1200) after ``reg_rst_n`` rises, 5 to 9 reg_clk cycles from its sampling edge; with a core reset as well, where its bound is the later, at most 59.5 and 57.0 ns after ``core_rst_n`` rises; with no reset, at most 48.0 and 44.0 ns after the edge that raised the earlier request; never later than the bound
     -
     -
     -
     -
     -
     -
     - ``withdrawn-request.rst``
   * - V7
     - 88d8e1a (RTL), 4c6965e (testbench patch)
     - the run ``bank_close`` in Verilator as sign-off builds it, at 0.9375 and 0.8333 ns, seeds 1 to 50 each: the RTL passed all 100; with the one-line mutant of ``ula_aligner.sv`` line 325 (``closing || write_bank`` for ``&&``, planted fault ``close_slot_last``) all 100 failed at the first block, 4,097 bytes (``timeout: BLOCKS_DONE 1 of 1, STATUS 0x0``; with more errors allowed, byte 4,096 read 0x00 where 0x3F was expected, and a probe at the ports counted 305 W beats against 257 burst beats); the mutant passed ``padding+key_slots``, and ``padding+key_slots+bank_close`` passed on the RTL and failed with the mutant in both grades
     -
     -
     -
     -
     -
     -
     - ``bank-close.rst``
   * - F28
     - 4c6965e
     - ``make gds`` in both grades from an empty build folder in the project's folder (both DEFs equal T18's and T21's), then ``make signoff SIGNOFF_ARGS="-j 14 --release"`` (36 min), with the run ``bank_close`` and the planted fault ``close_slot_last``: SIGNOFF PASS on ``ula`` and ``ula_1200``, 30 checks passed each (lock and record among them), 32 of 32 planted faults each, figures equal to F27's; own checks passed on both databases
     - +35.9, +37.7 (sign-off)
     - 0
     - +12.6, +10.2 (sign-off)
     - 0
     - 0
     - 11,477.8, 11,521.3
     - ``bank-close.rst``
