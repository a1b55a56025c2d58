Release 1.1
===========

Release 1.1 is commit b34dbc3, the FIFO area recovery of ``area-1.1.rst``.
Its release run was made on commit 10b7c96, which differs from b34dbc3 only
in the hand-off check (``flow/handoff_check.tcl``), from a fresh clone beside
the project with no build folder, in this order:

1. ``make signoff SIGNOFF_ARGS="-j 8"`` (run F9): every stage from synthesis
   to the GDS, then the whole sign-off and the own checks. 49 min.
2. ``signoff run signoff/ula.toml --release -j 8`` (run F10) on the same
   clone. 51 min.
3. ``make handoff`` and ``make handoff-check`` (run H3).

.. code-block:: text

   F9  PASS  lock         3 of 3 items passed, 0 s
       PASS  goals        9 of 9 items passed, 0 s
       PASS  faults       19 of 19 items passed, 334 s
               note: 2 faults are planted only at a release
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS ula: 30 passed; not applicable: frozen, antenna, rebuilt, levels
       own checks: all passed (scan shift, reset x, clock, area, pins, layers, key store)

   F10 PASS  lock         3 of 3 items passed, 0 s
       PASS  goals        9 of 9 items passed, 0 s
       PASS  faults       21 of 21 items passed, 417 s
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS ula: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   F9 and F10 figures: bench_throughput_bytes_per_kcycle=3196
       bench_small_bytes_per_kcycle=2766 synth_cells=68738 die_area_um2=35489
       cell_area_um2=11321 power_mw=72.788 setup_slack_ns=0.035042
       hold_slack_ns=0.011941 die_aspect=1.3947

   own checks (F9):
   PASS clock: late insertion 251.8 ps (limit 350), unscheduled skew 26.2 ps (limit 80),
        offsets -35.3 -32.7 -32.9 -32.2 -33.3 for -30, worst miss 5.3 ps (limit 15),
        834 axi port registers within 11.1 ps of the mean at SS and 6.4 ps at FF (limit 30)
   PASS area: hold buffers 523 cells, 0.39% (limit 9%), SLVT 2.5% (limit 25%),
        utilization 57.5%, outline 1.3947, core 1.4001
   PASS key store: 20040 commands, 10900 hits, 4223 waits, 1564 commits

``release-1.1-report.json`` (verdict, figures and each check's result) and
``release-1.1-paths.txt`` (the worst setup path at SS and hold path at FF of
each clock in both modes, each named by its path class or loop) are excerpts
of F10's report, made by ``flow/report_excerpt.py``. Their paths equal F8's
(``signoff-4-paths.txt``). ``layout.png`` is the picture of F8's database,
which F9 rebuilt with the same figures.

The ``record`` check compared every figure with ``signoff.csv`` (run F8), and
all were equal. F10 caught all 21 planted faults: those of release 1.0
(``release-1.0.rst``) and ``key_store_slot_refilled``, which makes slot 6 of
the key store always read as free and is caught by ``make check-key-store``.

Hand-off files written by ``make handoff`` in ``build/handoff/`` in 3 min
19 s (run H3):

.. code-block:: text

   ula.gds  ula.lef  ula.v  ula_func.sdc  ula_shift.sdc
   ula_SS.lib  ula_TT.lib  ula_FF.lib  ula_SS.spef  ula_TT.spef  ula_FF.spef

H3's ``make handoff-check`` (17 min) passed every item but shift-mode hold
at SS and TT, where the views read 32.9 and 20.1 ps against sign-off's 28.0
and 16.5 ps. The cause was the way the timer reads the kit's clock gates
with ``scan_en`` held at 1 (``handoff.rst``). The check of commit b34dbc3
reads them as sign-off does, and on H3's views and F10's reports it passed
every item in 18 min (H3b):

.. code-block:: text

   PASS hand-off timing func SS: setup 35.2 ps (sign-off 35.0, +0.2), hold 28.0 ps (sign-off 28.0, -0.0)
   PASS hand-off timing func TT: setup 157.2 ps (sign-off 157.4, -0.2), hold 16.5 ps (sign-off 16.5, +0.0)
   PASS hand-off timing func FF: setup 220.9 ps (sign-off 221.0, -0.1), hold 11.9 ps (sign-off 11.9, +0.0)
   PASS hand-off timing shift SS: setup 4505.2 ps (sign-off 4505.1, +0.1), hold 28.0 ps (sign-off 28.0, -0.0)
   PASS hand-off timing shift TT: setup 4654.1 ps (sign-off 4654.4, -0.3), hold 16.5 ps (sign-off 16.5, +0.0)
   PASS hand-off timing shift FF: setup 4733.9 ps (sign-off 4733.1, +0.8), hold 11.9 ps (sign-off 11.9, +0.0)
   PASS hand-off ports SS: flat slack at every port in build/handoff_check/ports_SS.tsv
   PASS hand-off model SS: 972 port figures, model at most 0.1 ps optimistic and 17.0 ps pessimistic, 2 under set_max_delay
   PASS hand-off ports TT: flat slack at every port in build/handoff_check/ports_TT.tsv
   PASS hand-off model TT: 972 port figures, model at most 0.1 ps optimistic and 11.7 ps pessimistic, 2 under set_max_delay
   PASS hand-off ports FF: flat slack at every port in build/handoff_check/ports_FF.tsv
   PASS hand-off model FF: 972 port figures, model at most 0.1 ps optimistic and 8.6 ps pessimistic, 2 under set_max_delay
   PASS hand-off abstract pins: 493 signal pins (E M4 201, N M5 80, S M5 17, W M4 195), names, directions, edges, layers and shapes as in the DEF
   PASS hand-off abstract obstructions: obstruction rectangles M1 23 M2 318 M3 3568 M4 3415 M5 3623 M6 3843 M7 1206, every shape of the layout on M1 to M7 under an obstruction or a pin
   PASS hand-off abstract supply: VDD M8 20 M9 14, VSS M8 21 M9 15, the same stripes as the DEF's mesh and supply pins

The path-class and hold-buffer reports on F8's database, which F9 rebuilt
with the same figures, gave the specification's clocking tables.

Nothing is open: ``tb/pending`` is empty and ``--release`` passed.
