Release 1.0
===========

The release run was made on commit 7986d2e from a fresh clone
beside the project with no build folder, in this order:

1. ``make signoff SIGNOFF_ARGS="-j 4"`` (run F6): every stage from synthesis
   to the GDS, then the whole sign-off and the own checks. 93 min.
2. ``signoff run signoff/ula.toml --release -j 4`` (run F7) on the same
   clone. 89 min.
3. ``make handoff`` and ``make handoff-check`` (run H2).

.. code-block:: text

   F6  PASS  lock         2 of 2 items passed, 0 s
       PASS  faults       18 of 18 items passed, 644 s
               note: 2 faults are planted only at a release
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS ula: 30 passed; not applicable: frozen, antenna, rebuilt, levels
       own checks: all passed (scan shift, reset x, clock, area, pins, layers)

   F7  PASS  lock         2 of 2 items passed, 0 s
       PASS  faults       20 of 20 items passed, 620 s
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS ula: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   F6 and F7 figures: bench_throughput_bytes_per_kcycle=3196 synth_cells=76631
       die_area_um2=37831 cell_area_um2=12805 power_mw=76.097
       setup_slack_ns=0.034801 hold_slack_ns=0.009981 die_aspect=1.3955

   own checks (F6):
   PASS clock: late insertion 258.4 ps (limit 350), unscheduled skew 25.3 ps (limit 80),
        offsets -34.0 -32.3 -32.2 -28.8 -36.9 for -30, worst miss 6.9 ps (limit 15),
        834 axi port registers within 9.8 ps of the mean at SS and 5.8 ps at FF (limit 30)
   PASS area: hold buffers 1,896 cells, 1.17% (limit 9%), SLVT 2.5% (limit 25%),
        utilization 58.0%, outline 1.3955, core 1.4008

``release-1.0-report.json`` (verdict, figures and each check's result) and
``release-1.0-paths.txt`` (the worst setup path at SS and hold path at FF of
each clock in both modes, each named by its path class or loop) are excerpts
of F7's report, made by ``flow/report_excerpt.py``. Their paths equal F3's
(``signoff-3-paths.txt``). ``layout.png`` is the picture of F6's database.

The ``record`` check compared every figure with ``signoff.csv`` (run F3), and
all were equal. The planted faults and what caught them in F7:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``r1_close_without_padding``, ``r2_done_on_last_beat``
     - ``test=padding``
   * - ``r3_first_lane_zero``
     - ``test=fragments``
   * - ``r6_burst_status_kept``, ``r7_read_hold_reset``, ``s1_core_waits_for_idle``
     - ``test=core_reset``
   * - ``r8_ring_rresp_dropped``, ``c3_block_reserved_bits``, ``c3_fragment_past_top``
     - ``test=errors``
   * - ``s2_error_slot_dispatched``, ``s2_error_block_latest``
     - ``test=errors`` with seed 2
   * - ``r9_count_not_stopped``, ``c4_fragment_taken_late``
     - ``test=ar_rate+count_wrap``
   * - ``s3_commit_not_refused``
     - ``test=context``
   * - ``s4_fetch_past_posted``
     - ``test=stop``
   * - ``r10_root_delay`` (release only)
     - ``make check-clock``: ``miss clock: insertion``
   * - ``r14_capture_late`` (release only)
     - ``make check-clock``: ``miss clock: axi port registers``
   * - ``r13_fifo_side_by_side``
     - ``make check-placement``: ``FAIL keystream fifo R0, stacked``
   * - ``model_aes_vector``, ``model_eea2_vector``
     - ``make model-check``

The R9 fault is caught by the run's time-out: with the stop undone the walker
never reports cause ``COUNT``, and the run waits for that stop. R10's fault
puts six slow buffers at the core_clk root of the routed database and gives
403 ps of insertion. R14's clocks the 137 R capture registers through one more
buffer each, 47.6 ps after the register mean at SS with 58 ps of skew, as in
the review's case. R13's moves the upper keystream regfile beside the lower
one in the placed DEF. The own-check faults were tried first in run Q1
(``signoff run --only faults`` on F3's database, 20 of 20 caught).

Hand-off files written by ``make handoff`` in ``build/handoff/``:

.. code-block:: text

   ula.gds  ula.lef  ula.v  ula_func.sdc  ula_shift.sdc
   ula_SS.lib  ula_TT.lib  ula_FF.lib  ula_SS.spef  ula_TT.spef  ula_FF.spef

``make handoff`` took 4 min 12 s. ``make handoff-check`` passed every item in
18 min (``handoff.rst``):

.. code-block:: text

   PASS hand-off timing func SS: setup 34.8 ps (sign-off 34.8, +0.0), hold 29.0 ps (sign-off 29.0, -0.0)
   PASS hand-off timing func TT: setup 161.6 ps (sign-off 162.2, -0.6), hold 18.4 ps (sign-off 18.4, -0.0)
   PASS hand-off timing func FF: setup 222.4 ps (sign-off 222.5, -0.1), hold 10.0 ps (sign-off 10.0, -0.0)
   PASS hand-off timing shift SS: setup 4487.4 ps (sign-off 4487.4, -0.0), hold 29.0 ps (sign-off 29.0, -0.0)
   PASS hand-off timing shift TT: setup 4649.3 ps (sign-off 4649.3, +0.0), hold 19.1 ps (sign-off 18.4, +0.7)
   PASS hand-off timing shift FF: setup 4716.6 ps (sign-off 4716.7, -0.1), hold 10.4 ps (sign-off 10.0, +0.4)
   PASS hand-off model SS: 972 port figures, model at most 0.2 ps optimistic and 15.8 ps pessimistic, 2 under set_max_delay
   PASS hand-off model TT: 972 port figures, model at most 0.1 ps optimistic and 10.8 ps pessimistic, 2 under set_max_delay
   PASS hand-off model FF: 972 port figures, model at most 0.1 ps optimistic and 7.9 ps pessimistic, 2 under set_max_delay
   PASS hand-off abstract pins: 493 signal pins (E M4 201, N M5 80, S M5 17, W M4 195), names, directions, edges, layers and shapes as in the DEF
   PASS hand-off abstract obstructions: obstruction rectangles M1 23 M2 303 M3 4288 M4 2416 M5 4249 M6 3302 M7 1435, every shape of the layout on M1 to M7 under an obstruction or a pin
   PASS hand-off abstract supply: VDD M8 21 M9 15, VSS M8 21 M9 15, the same stripes as the DEF's mesh and supply pins

The path-class and hold-buffer reports on F6's database (``make
path-classes`` with sign-off's parasitics, ``make hold-classes``) gave the
figures that the specification's clocking tables hold.

Nothing is open: ``signoff/pending`` is empty and ``--release`` passed.

An earlier release run (F4 and F5, on commits 40062a7 and 8b5436e) also gave
SIGNOFF PASS with the same figures, but its ``make signoff`` ran in a clone
outside the project's parent folder, where the ``lock`` check was not
applicable, and the clone was brought to a later commit before ``--release``.
The run above replaces it. Release 1.0 is commit 7986d2e, which also adds
the planted faults of R9, R10, R13 and R14.
