Release 2.2
===========

Release 2.2 lays both grades out again from the RTL, which holds release
2.1's context commit refusal and the repairs of ``STATUS`` and of the error
stop, with release 2.0's die, pins, pin order and macro places
(``README.md``, Release 2.2; review rows L1 to L4 of
``doc/design_review.rst``). Its release run (F27) was made in a fresh clone
of commit 394a9fd beside the project with no build folder, in this order:

1. ``make gds GRADE=1066`` and ``make gds GRADE=1200``: every stage from
   synthesis to each grade's GDS (558 s). Both DEFs equal those of T18
   and T21 in the project's folder (SHA-256 483c8c6e... and 0bc3d2a9...).
2. ``make signoff SIGNOFF_ARGS="-j 14 --release"``: every stage up to date,
   then ``signoff run --release`` and the own checks on each grade's
   database (41 min).
3. ``make handoff-compare`` and ``make handoff-check`` for each grade (runs
   H15 and H16): the views of the grade's database, release 1.2's views
   built at commit 17a8ee0 in a worktree, and the check of the views
   against the run's sign-off timing.

An earlier try of the same steps (F26) ran in a clone that lay elsewhere on
the machine. It built the same DEFs and gave SIGNOFF PASS in
both configurations with the same figures (38 min), but its ``lock`` check found no
locked limits beside the clone and read not applicable, so F27 repeated it
beside the project.

``make signoff`` gave, on the clone:

.. code-block:: text

   F27, signoff/ula.toml --release (grade 1066, T18's database)
       PASS  lock         3 of 3 items passed, 0 s
       PASS  bench        16 of 16 items passed, 65 s
       PASS  equiv        6 of 6 items passed, 225 s
       PASS  mutants      2 of 2 items passed, 277 s
       PASS  slack        36 of 36 items passed, 416 s
       PASS  clocks       13 of 13 items passed, 853 s
       PASS  goals        9 of 9 items passed, 0 s
       PASS  faults       31 of 31 items passed, 224 s
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS ula: 30 passed; not applicable: frozen, antenna, rebuilt, levels
       PASS scan shift: 8 chains, 14412 flops, latencies 2047~ 2047~ 2047~ 2047~ 2047~ 2046 2046 85~ (~ inverted) equal to the chain lengths
       PASS clock: ... late insertion 249.9 ps ... nominal unscheduled skew 32.3 ps over 14423 registers and 7 memory clock pins (limit 80),
            offsets achieved/intent -29.0/-40 -33.7/-40 -25.8/-40 worst miss 14.2 ps (limit 15) ...
       own checks: all passed

   F27, signoff/ula_1200.toml --release (grade 1200, T21's database)
       PASS  lock         3 of 3 items passed, 0 s
       PASS  mutants      2 of 2 items passed, 348 s
       PASS  clocks       13 of 13 items passed, 1096 s
       PASS  goals        8 of 8 items passed, 0 s
       PASS  faults       31 of 31 items passed, 242 s
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS ula_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
       PASS scan shift: 8 chains, 14412 flops, latencies 2046 2047~ 2047~ 2047~ 2047~ 2047~ 2046 85~ (~ inverted) equal to the chain lengths
       PASS clock: ... late insertion 253.5 ps ... nominal unscheduled skew 19.0 ps over 14423 registers and 7 memory clock pins (limit 80),
            offsets achieved/intent -18.2/-25 -21.2/-25 -28.6/-40 worst miss 11.4 ps (limit 15) ...
       own checks: all passed
       signoff: every grade passed

Each configuration passed 30 checks, ``lock`` and ``record`` among
them, so the release's figures equal those of F24 and F25, which
``signoff.csv`` holds. ``faults`` caught all 31 planted faults in each:
release 2.1's 25 and ``memory_clock_late``, ``idle_registered``,
``enable_meets_error``, ``idle_open_block``, ``ctx_stale_ignored`` and
``id_release_2_0``. ``mutants`` left the same two survivors as release
2.0's F19 (``README.md``, Open items).

Figures against release 2.1 (F23), from F24, F25 and F27's own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ula`` 2.1
     - ``ula`` 2.2
     - ``ula_1200`` 2.1
     - ``ula_1200`` 2.2
   * - setup at SS, TT, FF (func)
     - +46.2, +184.4, +240.4 ps
     - +35.9, +158.3, +223.0 ps
     - +29.0, +124.6, +166.5 ps
     - +37.7, +125.6, +166.0 ps
   * - hold at FF, both modes
     - +10.4 ps
     - +12.6 ps
     - +10.9 ps
     - +10.2 ps
   * - shift setup at SS
     - +4.48 ns
     - +4.47 ns
     - +4.46 ns
     - +4.46 ns
   * - unscheduled skew
     - 37.2 ps, registers alone
     - 32.3 ps over 14,423 registers and 7 memory clock pins (registers alone 24.5 ps)
     - 38.6 ps, registers alone
     - 19.0 ps over the same sinks (registers alone 19.0 ps)
   * - scheduled offsets, worst miss
     - 13.7 ps
     - 14.2 ps (-29.0, -33.7 and -25.8 ps against -40)
     - 7.7 ps
     - 11.4 ps (-18.2 and -21.2 ps against -25, -28.6 ps against -40)
   * - standard-cell area
     - 11,426.3 um2
     - 11,477.8 um2
     - 11,465.3 um2
     - 11,521.3 um2
   * - cells at synthesis, placed
     - 68,575, 75,289
     - 69,059, 75,988
     - 68,524, 75,325
     - 69,325, 76,013
   * - hold buffers, SLVT share
     - 803, 3.1%
     - 1,006 (0.72%), 2.3%
     - 770, 4.5%
     - 747 (0.54%), 10.1%
   * - power at the workload, IR drop (estimates)
     - 72.9 mW, 0.60%
     - 73.1 mW, 0.60%
     - 78.2 mW, 0.79%
     - 78.8 mW, 0.85%
   * - throughput, small packets (bytes per 1,000 cycles)
     - 3,196, 2,766
     - 3,196, 2,766
     - 3,198, 2,801
     - 3,198, 2,801
   * - spare cells free
     - 517
     - 528
     - 517
     - 528

Layout runs
-----------

T18 built grade 1066 from the repaired RTL (commit e463ed0) with release
2.1's schedule and met every own check, the schedule with a worst miss of
14.2 ps against 15.

T19 built grade 1200 from the same commit with input staging's intent at
-40 ps and missed the schedule: the gates' loads came 18.2 and 21.2 ps
early (worst miss 21.8 ps). The new netlist moved the placement, and the
tree nets one level above the leaves within reach of the two gates now lie
later than release 2.0's. The tree stage had chosen the nets nearest the
intent, so no net within reach serves -40 ps.

T20 widened the tree stage's search for those gates as a trial. The
earlier nets within the wider window are trunks: hung there, the gates
loaded the trunk, the unscheduled skew went from 19 to 65 ps and the
context gate to -67.8 ps. The trial was withdrawn and not committed.

T21 (commit 17c4d29) sets input staging's intent to -25 ps in grade 1200.
The offset serves the hold of the R capture into the banks, which keeps
+22.6 ps at FF, and the read into the bank mux keeps +336.0 ps of setup at
SS (path classes with F25's parasitics), so the smaller offset costs no
path. The schedule is met with an 11.4 ps worst miss.

T22 (commit 0d50b91) carried the mend of review row L5. Synthesis grew by
1,843 cells and 130.1 um2 (70,902 cells, 9,821.9 um2), grade 1066's routed
cell area came to 11,544.5 um2 against its 11,524 um2 goal, and the schedule
missed its intent by 18.8 ps (grade 1066) and 21.1 ps (grade 1200). The
mend was withdrawn (commit 666506b) and is kept with its test in
``tests/cases/l5``; row L5 stays open.

Hand-off
--------

In both grades the abstract's outline (159.516 x 222.48 um) and all 495
pins, 1,553 pin shapes, equal release 1.2's, and every timing arc is in both
releases (1,964 tables at each corner). The tables move with the new
layout: at most 234.6 ps in grade 1066 (``axi_wr_wdata[80]``, cell fall at
SS) and 311.6 ps in grade 1200 (``scan_out[3]``, rise transition at SS).
``make handoff-check`` passed every item in both grades: flat timing within
0.0 ps of F27's sign-off in both modes at every corner, every port's timing
model at most 0.2 ps optimistic (13.7 and 15.3 ps pessimistic at SS), and
the abstract's pins, obstructions and supply as in the DEF.

.. code-block:: text

   H15, make handoff-compare and handoff-check GRADE=1066 on the clone
   PASS views: same outline and pins, every arc in both releases
   PASS hand-off timing func SS: setup 35.9 ps (sign-off 35.9, -0.0), hold 32.4 ps (sign-off 32.4, +0.0)
   PASS hand-off timing shift FF: setup 4719.7 ps (sign-off 4719.7, -0.0), hold 12.6 ps (sign-off 12.6, -0.0)
   PASS hand-off model SS: 972 port figures, model at most 0.2 ps optimistic and 13.7 ps pessimistic, 2 under set_max_delay
   hand-off checks: all passed

   H16, make handoff-compare and handoff-check GRADE=1200 on the clone
   PASS views: same outline and pins, every arc in both releases
   PASS hand-off timing func SS: setup 37.7 ps (sign-off 37.7, +0.0), hold 24.5 ps (sign-off 24.5, -0.0)
   PASS hand-off timing func FF: setup 166.0 ps (sign-off 166.0, +0.0), hold 10.2 ps (sign-off 10.2, +0.0)
   PASS hand-off model SS: 972 port figures, model at most 0.2 ps optimistic and 15.3 ps pessimistic, 2 under set_max_delay
   hand-off checks: all passed

Excerpts
--------

``release-2.2-report.json`` and ``release-2.2-paths.txt`` hold the verdict,
figures, check states and worst paths of F27's ``ula`` report, and
``release-2.2-1200-report.json`` and ``release-2.2-1200-paths.txt`` those of
``ula_1200``, made by ``flow/report_excerpt.py`` from the clone's
``build/signoff/ula`` and ``build/signoff/ula_1200``. The layout pictures
are ``layout.png`` (T18) and ``layout-1200.png`` (T21).

Not checked
-----------

- Review row L5 stays open: an error response in the cycle that the walker
  takes the clear of ``STOPPED`` is lost (run B4). Its test ``clear_error``
  fails on release 2.2 (run V3) and is not among the runs that sign-off's
  testbench makes.
- ``IDLE`` reads 1 in the cycle that ``STOPPED`` rises after a write error
  on the last block of an empty ring, then 0 for two cycles (run B4). No
  test holds it.
- The locked testbench's README does not describe the four runs that
  ``tests/ula_tb.patch`` adds.
- The hold buffers that the estimate of H13 and H14 finds unneeded were not
  taken out.
- The ECO scripts of releases 1.2 and 2.1 were not run on this release;
  they run at commit 5e2d89f, where they build and sign off releases 2.0
  and 2.1.
- The own checks' figures are those of the release run's databases, whose
  DEFs equal T18's and T21's. The hand-off views were made on the clone
  only (H15, H16) and are not committed.
