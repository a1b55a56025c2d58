Area recovery for release 1.1
=============================

The command FIFOs of release 1.0 held 6,664 flops, most of them data that
the consumer already held or that one command kind never used
(``doc/area_recovery.rst``). The change takes that data out, restitches the
scan chains along the clock tree's leaves, and re-sizes the outline from the
smaller netlist at 56% and 1.4:1. The goal was a standard-cell area at least
10% below release 1.0: at most 9,784 um2 at synthesis and 11,524 um2 in
sign-off's ``cell_area_um2``. Both were met at the first attempt.

Runs
----

- S4: synthesis with every unit kept whole, for the cell count by part
  (``runs/sizing.rst``), and the flat synthesis of the same RTL.
- R6: ``make eco`` at the re-sized outline, the first layout of the new RTL
  (flow reports). It gave setup +31.3 ps and hold +12.6 ps in the router's
  timer, no overflow after global routing and no DRC, so sign-off followed
  without a further layout run.
- F8: ``make signoff SIGNOFF_ARGS="-j 8 --record"`` started on commit
  b968cfb with R6's database, 49 minutes. SIGNOFF PASS with 29 checks passed
  (``record`` wrote ``runs/signoff.csv`` and was not compared), faults 19 of
  19, every own check passed. Excerpts: ``runs/signoff-4-report.json`` and
  ``runs/signoff-4-paths.txt``.

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       19 of 19 items passed, 343 s
   figures: ... synth_cells=68738 die_area_um2=35489 core_area_um2=34669 cell_area_um2=11321
     wire_length_um=5.8374e+05 power_mw=72.788 setup_slack_ns=0.035042 hold_slack_ns=0.011941 ...
   SIGNOFF PASS ula: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Release 1.0's figures are those of run F6 (``runs/release-1.0.rst``) and, for
the cells by part, run S3.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Runs
   * - cells at synthesis by part: AES units, command FIFOs, key store, ring holding register beyond two beats, rest
     - 14,851, 23,478, none, 6,936, 32,124
     - 14,828, 11,561, 4,349, 6,361, 31,695
     - S3, S4
   * - cells at synthesis, units kept whole; flat
     - 77,389; 76,631
     - 68,794; 68,738
     - S3, F6; S4, F8
   * - registers at synthesis
     - 16,743
     - 14,410
     - F6, F8
   * - standard-cell area at synthesis (um2)
     - 10,871.3
     - 9,704.6 (goal 9,784)
     - F6, F8
   * - standard-cell area routed, ``cell_area_um2`` (um2)
     - 12,805
     - 11,321 (goal 11,524)
     - F6, F8
   * - placed cells
     - 84,228
     - 74,530
     - F6, F8
   * - die (um), area (um2), height over width
     - 164.646 x 229.77, 37,831, 1.3955
     - 159.516 x 222.48, 35,489, 1.3947
     - F6, F8
   * - core (um), area (um2)
     - 162.486 x 227.61, 36,983
     - 157.356 x 220.32, 34,669
     - F6, F8
   * - utilization at sizing; routed
     - 56.1% of the core sized at RTL freeze; 58.0%
     - 56.0%; 57.5%
     - F6, F8
   * - hold buffers at FF: cross-tree, scan SI, macro inputs, other
     - 24, 1,409, 14, 449
     - 14, 16, 68, 425
     - F6, F8 (``make hold-classes``)
   * - hold buffers: cells, area, share of cell area
     - 1,896, 149.8 um2, 1.17%
     - 523, 44.4 um2, 0.39%
     - F6, F8
   * - power (estimate)
     - 76.1 mW
     - 72.8 mW
     - F6, F8
   * - setup at SS: func, shift
     - +34.8 ps, +4,487 ps
     - +35.0 ps, +4,505 ps
     - F6, F8
   * - hold at FF, func and shift
     - +10.0 ps
     - +11.9 ps
     - F6, F8
   * - core_clk insertion, unscheduled skew
     - 258.4 ps, 25.3 ps
     - 251.8 ps, 26.2 ps
     - F6, F8 (``make check-clock``)
   * - scheduled offsets, worst miss against intent
     - five at -30 ps, 6.9 ps
     - five at -30 ps, 5.3 ps
     - F6, F8
   * - throughput, ``test=workload`` (bytes per 1,000 cycles)
     - 3,196
     - 3,196
     - F6, F8
   * - small packets, ``test=small`` (bytes per 1,000 cycles)
     - 2,766
     - 2,766
     - F6, F8

The throughput figures are cycle counts and are equal, because the FIFOs
keep their depths and the key store never made dispatch wait in these runs.

Notes
-----

The scan restitch took the hold buffers on scan SI endpoints from 1,409 to
16. Most of release 1.0's were added by the func-mode hold repair at the
tree, route and ECO stages, which sees the SI pins even with ``scan_en``
held at 0. Ordering each chain along the tree's leaves, latest branch first,
leaves few shift paths that step to an earlier leaf (``flow/scan_order.tcl``,
407 leaf changes against 7,224 when stitched by location).

Hold buffers at macro inputs rose from 14 to 68, 34 of them at input staging
bank 0 and 30 at the lower keystream FIFO half. The cause was not analysed
further, since the total is 0.39% of the cell area.

The worst setup path in F8 is no longer the walker's ring slot counter
(+117.9 ps in ``make path-classes`` with F8's parasitics) but an input port
path from ``axi_wr_awready`` into the writer's AW count at +35.0 ps. The
slot counter was therefore not restructured. The key's new path from the
key store through the first round key is inside the AES key schedule class,
whose worst path is at +47.0 ps.

Not run here: the release run from a fresh clone, the hand-off views and
their check (``runs/release-1.1.rst``).
