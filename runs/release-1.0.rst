Release 1.0
===========

The release run was made on commit 8b5436e (tag ``v1.0``) from a fresh clone
with no build folder, in this order:

1. ``make signoff SIGNOFF_ARGS="-j 4"`` on a fresh clone of 40062a7 (run F4):
   every stage from synthesis to the GDS, then the whole sign-off and the own
   checks. The clone stood outside the project's parent folder, so its
   ``lock`` check was not applicable.
2. The clone was moved beside the project and brought to 8b5436e, which
   changes no input of any flow stage (only hand-off scripts, documents and
   records), then ``signoff run signoff/ula.toml --release -j 4`` (run F5).
3. ``make handoff`` and ``make handoff-check`` (run H1).

.. code-block:: text

   F4  PASS  faults       16 of 16 items passed, 631 s
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS ula: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
       own checks: all passed (scan shift, reset x, clock, area, pins, layers)

   F5  PASS  lock         2 of 2 items passed, 0 s
       PASS  faults       16 of 16 items passed, 643 s
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS ula: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   F4 and F5 figures: bench_throughput_bytes_per_kcycle=3196 synth_cells=76631
       die_area_um2=37831 cell_area_um2=12805 power_mw=76.097
       setup_slack_ns=0.034801 hold_slack_ns=0.009981 die_aspect=1.3955

   own checks (F4):
   PASS clock: late insertion 258.4 ps (limit 350), unscheduled skew 25.3 ps (limit 80),
        offsets -34.0 -32.3 -32.2 -28.8 -36.9 for -30, worst miss 6.9 ps (limit 15),
        834 axi port registers within 9.8 ps of the mean at SS and 5.8 ps at FF (limit 30)
   PASS area: hold buffers 1,896 cells, 1.17% (limit 9%), SLVT 2.5% (limit 25%),
        utilization 58.0%, outline 1.3955, core 1.4008

Hand-off files written by ``make handoff`` in ``build/handoff/`` (3 min 54 s):

.. code-block:: text

   ula.gds  ula.lef  ula.v  ula_func.sdc  ula_shift.sdc
   ula_SS.lib  ula_TT.lib  ula_FF.lib  ula_SS.spef  ula_TT.spef  ula_FF.spef

``make handoff-check`` passed every item: flat timing of the views within
0.7 ps of F5 in both modes at SS, TT and FF, the timing models at most 0.2 ps
optimistic at the ports, and the LEF's pins, obstructions and supply mesh as
in the DEF (``handoff.rst``).

Nothing is open: ``signoff/pending`` is empty and ``--release`` passed.
