Speed grade 1200 MHz
====================

The fast grade ``ula_1200`` runs core_clk at 1200 MHz (833.3 ps), the
LPDDR5X-9600 rate over eight. It is built from the same RTL as ``ula``
(1066.67 MHz) on the same die (159.516 x 222.48 um), pin plan, pin order and
macro places, so the two grades are drop-in replacements for each other. The
grades differ only in what ``flow/grade_1066.tcl`` and ``flow/grade_1200.tcl``
set, and each is built in its own folder (``build/flow`` and
``build/flow_1200``) and signed off by its own configuration
(``signoff/ula.toml`` and ``signoff/ula_1200.toml``).

Budgets
-------

reg_clk (250 MHz), scan_clk (100 MHz), the uncertainty, the OCV derates and
every port budget stay as they are in absolute time, since the neighbours'
delays do not shrink with this block's clock. The core side of each
core_clk port therefore loses the whole 104.2 ps of the shorter period.

.. list-table:: core_clk budgets at SS, less the 28 ps setup uncertainty, in ps
   :header-rows: 1

   * - Item
     - 1066.67 MHz
     - 1200 MHz
   * - register to register
     - 909.5
     - 805.3
   * - AXI read port, inside the block (375 ps outside)
     - 534.5
     - 430.3
   * - AXI write port, inside the block (470 ps outside)
     - 439.5
     - 335.3
   * - core_clk scan ports in func mode (half the period outside)
     - 440.75
     - 388.65

The throughput targets count bytes per 1,000 core_clk cycles, and every
unit works in cycles, so the fast grade keeps ten cycles a block in each AES
unit. An eleventh cycle a block would give 2,909 bytes per 1,000 cycles,
under the 3,072 that the specification asks for, so the round cannot be
slowed to fit. With the testbench at 0.8333 ns the workload gives 3,198 and
small packets 2,801 bytes per 1,000 cycles.

The testbench sets the memory's read latency in core_clk cycles, so at
0.8333 ns its memory is 11% faster in nanoseconds than at 0.9375 ns. The
command FIFOs, the placement records and the outstanding-read table are
sized for a read round trip of 256 cycles, which is 240 ns at 1066.67 MHz
and 213 ns at 1200 MHz. Traffic that the keystream limits does not depend on
the round trip: held in nanoseconds (cycles x 1.125, 18 to 225 cycles) the
workload gave 3,199 bytes per 1,000 cycles, so the fast grade moves 12.5%
more such data per second. Small packets are limited by the round trip, and
held in nanoseconds they fell to 2,547 bytes per 1,000 cycles, which is 3.6%
more per second than the slower grade gives (this reading was made on a
scratch copy of the testbench with its latencies scaled, and no run of the
project's own repeats it). The slower grade's 2,766 per 1,000 cycles is met
at 1200 MHz only where the round trip stays within the same number of
cycles, 213 ns for 256.

The register bridge runs at a ratio of 1200 : 250 in place of 1066.67 : 250.
Its synchronizers, hold registers and the 16-cycle settle count after a core
reset are counted in the clock that samples them, so the ratio does not enter.
An access takes the same number of reg_clk cycles in both grades (interface
specification, Register port), which is more core_clk cycles at 1200 MHz. The
sign-off configuration runs every testbench run at 0.8333 ns, so the bridge is
exercised at the fast grade's ratio, each reset alone and an access in the
first cycle after it included.

Figures that follow from the period
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1066.67 MHz
     - 1200 MHz
   * - 160 KiB transport block at 3.2 bytes a cycle
     - 48 us
     - 42.7 us
   * - keystream-limited rate
     - 3.41 GB/s
     - 3.84 GB/s
   * - port registers' window, 5% of the period
     - 47 ps
     - 41.7 ps
   * - read round trip the FIFOs are sized for (256 cycles)
     - 240 ns
     - 213 ns
   * - core-side bridge settle after a core reset (16 cycles)
     - 15.0 ns
     - 13.3 ns

Trial at 1200 MHz
-----------------

The RTL with the poll bit folded in was synthesized and placed at 833.3 ps
with the flow of the 1066.67 MHz grade unchanged: scan flops, clock gates,
5% OCV and the 28 ps and 8 ps uncertainties (run T1). Release 1.2's records
at 0.9375 ns gave the starting points, and subtracting 104.2 ps predicted
misses on both AES loops and on the ``axi_wr_awready`` input. The table gives
the worst path of each class of the specification's table and of each port
group, setup at SS and hold at FF in ps. The placed figures use placement
estimates and ideal clocks (``make path-classes-placed``, run T4, the same
RTL with the writer change below); the routed figures are the router's timer
on the routed database of T1 (``make path-classes``).

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 at 0.9375 ns, setup
     - Predicted at 0.8333 ns
     - Placed at 0.8333 ns, setup / hold
     - Routed at 0.8333 ns, setup / hold
   * - input staging read into the bank mux and XOR
     - +449.5
     - +345
     - +346.9 / +223.7
     - +351.4 / +186.6
   * - R capture into input staging
     - +175.1
     - +71
     - +246.0 / +4.9
     - +121.0 / +24.3
   * - aligner into output staging
     - +195.5
     - +91
     - +124.2 / +15.4
     - +106.9 / +27.1
   * - output staging read to the write port
     - +398.3
     - +294
     - +304.4 / +227.6
     - +300.4 / +197.5
   * - keystream FIFO read
     - +488.1
     - +384
     - +411.3 / +208.0
     - +413.9 / +163.9
   * - keystream FIFO write
     - +359.3
     - +255
     - +355.7 / +15.1
     - +251.2 / +28.0
   * - context read
     - +385.6
     - +281
     - +299.5 / +196.2
     - +280.6 / +159.6
   * - context write-back
     - +129.9
     - +26
     - +135.6 / +6.5
     - +82.8 / +22.4
   * - descriptor read
     - +507.4
     - +403
     - +432.5 / +213.4
     - +366.6 / +204.4
   * - descriptor write
     - +124.1
     - +20
     - +82.0 / +44.0
     - +80.1 / +29.9
   * - AES round loop
     - +55.4
     - -49
     - +8.5 / +94.1
     - +18.5 / +10.5
   * - AES key schedule loop
     - +47.0
     - -57
     - -29.5 / +45.6
     - +31.6 / +14.9
   * - aligner fill-level loop
     - +163.0
     - +59
     - +150.5 / +44.2
     - +176.5 / +20.6
   * - walker ring slot counter
     - +117.9
     - +14
     - +175.4 / +40.5
     - +88.4 / +29.4
   * - AXI read port inputs
     -
     -
     - +85.6 / +10.8
     - +42.9 / +17.7
   * - AXI read port outputs
     -
     -
     - +224.8 / +48.1
     - +130.6 / +48.8
   * - AXI write port inputs (``axi_wr_awready`` into the AW count at 0.9375 ns)
     - +35.0
     - -69
     - +30.0 / +16.6
     - +29.0 / +21.5
   * - AXI write port outputs
     -
     -
     - +148.0 / +45.8
     - +97.7 / +40.5
   * - register port inputs and outputs
     -
     -
     - +1577.1 / +14.6
     - +1438.4 / +16.1

Sign-off's own timing of T1 (``signoff run signoff/ula_1200.toml --only
slack``, 36 of 36 items passed) gave +32.5 ps of setup at SS (the walker's
ring fetch slot into ``posted_wrapped``), +34.5 ps on the key store into the
AES round key, +35.7 ps on the AES round loop and +36.1 ps on
``axi_wr_wready`` into the writer's skid count, and +10.1 ps of hold at FF.
Shift mode had +4.44 ns of setup and the same hold.

Misses, causes and fixes
------------------------

Only the AES key schedule loop misses at placement (-29.5 ps, T4), and after
the clock tree, before repair, the worst setup path was at -56.8 ps (T1).
Every other class and port group has slack at placement. The prediction from
release 1.2 was too pessimistic because release 1.2's paths had been
repaired only as far as 0.9375 ns asked. At 833.3 ps the repair after the
tree and after routing sizes the loops' cells up and moves the slowest of
them to a faster threshold voltage.

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
     - Cost
   * - AES key schedule loop (-29.5 ps placed)
     - the round key register, the four S-boxes of the next round key (full
       table depth), one XOR and the load mux close in one cycle
     - sizing and threshold voltage in the repair. No RTL change: a loop
       gains nothing from skew, and splitting the round would add a state
       and a key register in each unit in both grades, which the slower
       grade's area goal does not leave room for
     - in the keystream unit's named cells 1,215 SLVT, 4,084 LVT and 12,675
       RVT at 1200 MHz against 725, 3,389 and 14,117 at 1066.67 MHz (T16,
       T17); the block's SLVT share is 4.5% against 3.1%. The repair's pick
       varies between runs: T12, with the pins placed by connectivity, took
       4,313 SLVT cells in the keystream unit and 9.6% in the block
   * - AES round loop (+8.5 ps placed, predicted -49)
     - state register, 16 S-boxes, MixColumns, AddRoundKey and the load mux
       in one cycle
     - as above
     - as above
   * - ``axi_wr_awready`` into the writer's AW count (+35.0 ps at
       0.9375 ns in release 1.2, predicted -69)
     - the input arrives 470 ps into the cycle and went through the adder
       chain of ``aw_count + aw_step - b_take``
     - RTL restructure in both grades, for margin: the count plus one and
       minus one are formed from registers, and the port only selects
       (``rtl/ula_writer.sv``). Before the change the trial's sign-off had
       already put this path at +52.8 ps, once repair had sized it (T1). The
       write port's worst input path is now ``axi_wr_wready`` into the skid
       count (+30.0 ps placed, T4)
     - a six-bit incrementer and decrementer beside the count
   * - memory input hold (R capture, aligner into output staging, context
       write-back)
     - the memories' 50 ps hold at every input
     - the clock schedule below
     - hold buffers (Cost in each grade)

What the fast grade sets differently
------------------------------------

``flow/grade_1200.tcl`` differs from ``flow/grade_1066.tcl`` in the period
and the setup guard of the shift round. The clock schedule is the same in
both. The rest follows from the period:

- Synthesis maps for 833.3 ps, from the same threshold-voltage plan: RVT
  and LVT for every kind, SLVT only for the inverters, buffers, NAND/NOR, XOR
  and the AO22/AOI22 muxes. It gave 68,524 cells and 9,720.6 um2 against
  68,575 and 9,680.8 um2 at 1066.67 MHz (T16, T17), with 8,241 LVT cells
  against 5,393.
- The repair after the tree and after routing is free to choose any
  threshold voltage. It takes SLVT for 4.5% of the cells at 1200 MHz, most
  of them on the AES loops, and 3.1% at 1066.67 MHz (the specification
  allows 25%).
- The clock schedule clocks input staging and the context memory early
  (-40 ps) and leaves output staging unscheduled. The writes into input
  staging and the contexts keep 246 and 136 ps of setup at placement (T4),
  more than the early clock takes from them. The output staging gates, at
  the ends of the east column, found no tree net one level above the leaves
  within reach and landed 10 to 24 ps from their intent (T6, T8), so their
  inputs take hold buffers instead. With release 1.2's pins the slower
  grade's output staging gates missed their intent too (T15), and that
  grade now has the same schedule. No offset is put on a loop. The schedule
  and its achieved values are tabled in the specification (Clock tree and
  schedule).
- The ECO stage repairs func setup and hold in one round and shift-mode hold
  in a second, which cannot see func timing. At this period its hold buffers
  on the shared nets of ``axi_wr_awready`` took func setup from +22.0 to
  -19.5 ps (run F14), so the shift round leaves alone the cells and nets of
  every func path with under 80 ps of setup slack (``shift_setup_guard``; 0
  in the slower grade, whose func setup after the shift round was +44.7 ps
  in F13 and is +40.6 ps in the flow's report of T17).
- The port budgets are those of the limits file, in absolute time. The
  design file ``design_1200.json`` gives the period as 0.8333 ns, and
  sign-off runs every testbench run with ``+period_ns=0.8333``, the core_clk
  period of the grade's limits, so the runs keep the slower grade's names
  and the planted faults name the same items in both configurations. One
  run differs: ``errors,seed=24`` stands in place of ``errors,seed=2``,
  which at this period reaches no commit in the cycle of a stop, so that the
  planted faults of review finding S2 are caught (review row G10).

Cost in each grade
------------------

Both columns come from the database that sign-off reads (the flow's last
stage, after the shift-mode hold repair, in runs T17 and T16, which the
release run rebuilt) and from sign-off's power check in the release run
(F19).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1066.67 MHz (``ula``)
     - 1200 MHz (``ula_1200``)
   * - standard-cell area after routing, spares included
     - 11,426.3 um2
     - 11,465.3 um2
   * - placed cells
     - 75,289
     - 75,325
   * - SLVT share
     - 3.1%
     - 4.5%
   * - hold buffers
     - 803 cells, 66.8 um2, 0.59%
     - 770 cells, 63.5 um2, 0.55%
   * - power at the workload (estimate)
     - 72.9 mW (F18)
     - 78.2 mW (F17)
