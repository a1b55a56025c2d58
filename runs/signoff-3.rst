Sign-off run 3: closure at the head of main
===========================================

Runs R3 to R5 and F3 to F4 took the block from run F2 to a sign-off of the
head of main, with the outline in the limits, the clock trees matched, the
descriptor outcomes specified and built, and the review findings settled.
Every flow run below is ``make eco`` (eight threads, so it repeats exactly)
and took about 10 minutes; a whole sign-off took 80 minutes with ``-j 4``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed
   * - R3
     - b9f001f
     - F2's design rebuilt to give the hold buffers by class before the changes; it equals R2 (+28.5 ps, 2,909 hold cells)
   * - R4
     - bc16831
     - reg_clk tree brought to core_clk's insertion (8c39cc7), walker address-space checks, outline held at its frozen size
   * - N1
     - bc16831
     - R4 with no clock offset at all, to weigh the input staging offset
   * - R5
     - 6e1e40f
     - contexts and output staging clocked 30 ps early as well
   * - F3
     - 9ed5194
     - ``make signoff SIGNOFF_ARGS="-j 4 --record"`` on R5's database: SIGNOFF PASS, 28 passed
   * - F4
     - 40062a7
     - ``make signoff SIGNOFF_ARGS="-j 4"`` from a fresh clone with no build folder

Shift-mode hold at the tree
---------------------------

F2 closed shift-mode hold path by path. Shift mode clocks both trees from
one edge, and the reg_clk registers sat about 140 ps ahead of the core_clk
registers (81 against 223 ps at SS), so every path between the trees needed
hold buffers. The path from ``u_reg_bridge.hold_addr[4]`` into
``u_reg_bank.ring_base[25]`` carried 11 of them.

``flow/cts.tcl`` now puts a chain of BUFx4 at the reg_clk root after the
tree is built and stops it at the count that lands the reg_clk register mean
nearest the core_clk mean at SS. In R5 six buffers took the reg_clk mean from
86.7 to 218.8 ps against 226.1 ps at the tree stage. Sign-off (F3) reads
219.3 against 223.7 ps at SS and 127.8 against 134.1 ps at FF. The same
crossing paths now carry no hold buffer; the worst of them, from
``u_reg_bridge.hold_addr[5]`` into ``u_reg_bank.bus_rdata[9]``, has 181.2 ps
of its 937.5 ps bound left.

A second cause showed in the same count. Most hold buffers at memory inputs
sat at the context memory and output staging, whose writes had over 110 ps
of setup to spare, while input staging, clocked 30 ps early, had none. Both
were clocked 30 ps early as well (R5).

Hold buffers at FF after the ECO stage, by the class of the endpoint that
they delay (``make hold-classes``, ``flow/hold_report.tcl``; count and area in
um2):

.. list-table::
   :header-rows: 1

   * - Class
     - R3 (before)
     - R4 (trees matched)
     - N1 (no offsets)
     - R5 (after)
   * - cross-tree
     - 401, 33.1
     - 25, 1.9
     - 15, 1.1
     - 24, 1.8
   * - scan SI
     - 1,460, 112.7
     - 1,281, 96.6
     - 1,212, 91.4
     - 1,409, 106.6
   * - macro inputs
     - 487, 37.6
     - 515, 40.1
     - 570, 42.9
     - 14, 1.0
   * - other
     - 561, 47.7
     - 440, 39.0
     - 479, 41.3
     - 449, 40.3
   * - total
     - 2,909, 231.1 (1.79%)
     - 2,261, 177.5 (1.38%)
     - 2,276, 176.7 (1.37%)
     - 1,896, 149.8 (1.17%)

Input staging took 111 of N1's macro-input buffers and none of R4's; the
context memory took 316 to 382 and output staging 131 to 136 until R5. The
scan SI class varies by about 200 cells between runs that do not touch the
chains, which is the size of the noise in these counts. R5 is kept: it has the
fewest hold buffers and every path meets timing with margin.

Path excerpts
-------------

``flow/report_excerpt.py`` now takes every path of sign-off's reports and
gives the worst path into each clock at SS setup and FF hold, in both modes,
named by its memory path class or loop (``signoff-3-paths.txt``). F2's
excerpt had taken the first path of the setup report, which was a
max-delay crossing. In F3:

.. code-block:: text

   func  SS setup core_clk    +34.8 ps  register to register, u_walker to u_walker (worst of the report)
   func  SS setup reg_clk   +1497.7 ps  input port reg_req
   func  FF hold  core_clk    +10.0 ps  AES key schedule loop (worst of the report)
   func  FF hold  reg_clk     +18.2 ps  register to register, u_reg_bridge to u_reg_bridge
   shift SS setup scan_clk  +4487.4 ps  input port reg_req (worst of the report)
   shift FF hold  scan_clk    +10.0 ps  AES key schedule loop (worst of the report)

The func SS worst path is the walker's ring slot counter
(``parse_slot_next[0]`` to ``parse_slot_next[6]``). Memory path classes and
loops at SS setup and FF hold are in the specification's clocking section.

Whole sign-off
--------------

F3, ``make signoff SIGNOFF_ARGS="-j 4 --record"`` in the working folder at
commit 9ed5194's design:

.. code-block:: text

   PASS  lock size design structure placement grid crossings lvs coverage
         electrical parasitics slack corners equiv power rtl ir routing macros
         bench exceptions constrained clocks sdc gatesim drc mutants goals
   N/A   frozen rebuilt antenna levels faults
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ula: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS scan shift: 8 chains, 16743 flops, latencies 2380 x 5, 2379 x 2 and 85
   PASS reset x: 8 control outputs known from cycle 6 of reset on
   PASS clock: late insertion 258.4 ps (limit 350), unscheduled skew 25.3 ps (limit 80),
        offsets -34.0, -32.3, -32.2, -28.8 and -36.9 ps for -30, worst miss 6.9 ps (limit 15),
        834 axi port registers within 9.8 ps of the mean at SS and 5.8 ps at FF (limit 30)
   PASS area: hold buffers 1.17% (limit 9%), SLVT 2.5% (limit 25%), utilization 58.0%,
        outline 1.3955 (core 1.4008)
   PASS pins, layers

F4 is the closing run: a fresh clone of 40062a7 with no build folder,
``make signoff SIGNOFF_ARGS="-j 4"``. It rebuilt every stage from synthesis
to the GDS in 12 minutes and gave the same database as R5, then ran the whole
sign-off in 85 minutes, the planted faults included:

.. code-block:: text

   PASS  faults       16 of 16 items passed, 631 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ula: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   own checks: all passed

Its figures line equals F3's (setup +34.8 ps, hold +10.0 ps, 12,805 um2 of
cells, 661,730 um of wire, 76.1 mW, 3,196 bytes per 1,000 cycles), so the
``record`` check passed on every figure. The
``lock`` check was not applicable there, because the clone stood outside the
project's parent folder, where the locked limits are kept; the same clone,
moved beside the project, passed it in the release run
(``release-1.0.rst``), and F3 passed it in the working folder.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - F2
     - F3
   * - setup slack func SS / TT / FF (ps)
     - +30.9 / +155 / +219
     - +34.8 / +162 / +222
   * - hold slack func and shift SS / TT / FF (ps)
     - +32.2 / +19.6 / +9.4
     - +29.0 / +18.4 / +10.0
   * - core_clk insertion, unscheduled skew (ps)
     - 256.1, 24.1
     - 258.4, 25.3
   * - reg_clk against core_clk register mean at SS (ps)
     - -142
     - -4.4
   * - scheduled offsets, worst miss (ps)
     - 2, 11.7
     - 5, 6.9
   * - hold buffers at FF
     - 2,909 cells, 1.79%
     - 1,896 cells, 1.17%
   * - cells at synthesis, placed cells, cell area (um2)
     - 76,136, 85,017, 12,903
     - 76,631, 84,228, 12,805
   * - utilization (routed)
     - 58.2%
     - 58.0%
   * - power at the workload (mW), IR drop
     - 77.4, 0.62%
     - 76.1, 0.59%
   * - coverage lines / branches
     - 99.1% / 98.6%
     - 99.1% / 98.7%
   * - mutants caught, all / control
     - 90% / 85%
     - 93.3% / 100%
   * - throughput, small packets (bytes per 1,000 cycles)
     - 3,196, 2,766
     - 3,196, 2,766

What was not checked: timing through the SRAM macros, power and IR drop rest
on typical-only macro views and the macro power that the specification
states; the macros are black boxes in DRC and LVS, and ASAP7 has no LVS deck
(sign-off traced the GDS's metal to the cells' pins). The equivalence proof
of the routed netlist against the RTL leaves 40 of 51,757 compare points
(``u_align_fifo`` bits) to 20,000 random cycles.
