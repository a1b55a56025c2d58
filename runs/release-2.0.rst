Release 2.0
===========

Release 2.0 is one RTL in two speed grades, ``ula`` at 1066.67 MHz and
``ula_1200`` at 1200 MHz, with release 1.2's die, pins and macro places
(``README.md``, Release 2.0). Its release run (F19) was made in a fresh
clone beside the project with no build folder, in this order:

1. ``git clone`` of commit 6633e37, then ``make gds GRADE=1066`` and ``make
   gds GRADE=1200``: every stage from synthesis to each grade's GDS. Both
   DEFs equal those of T17 and T16 in the project's folder (same MD5).
2. ``git pull`` to commit 9466ff3, which adds only the sign-off records of
   runs F17 and F18 (``signoff.csv``), since a release compares its figures
   with the record and sign-off refuses ``--record`` with ``--release``
   (F15).
3. ``make signoff SIGNOFF_ARGS="-j 14 --release"``: every stage up to date,
   then ``signoff run --release`` and the own checks on each grade's
   database. 97 min.
4. ``make handoff``, ``make handoff-check`` and ``make handoff-compare`` for
   each grade (run H6, ``handoff.rst``), with ``RELEASE_1_2_TREE`` set to a
   worktree of release 1.2's commit 17a8ee0 in which ``make handoff`` had
   built release 1.2's views from a clean folder.

``make signoff`` gave, on the clone:

.. code-block:: text

   F19, signoff/ula.toml --release (grade 1066, T17's database)
       PASS  lock         3 of 3 items passed, 0 s
       PASS  bench        16 of 16 items passed, 117 s
       PASS  mutants      2 of 2 items passed, 362 s
       PASS  gatesim      24 of 24 items passed, 733 s
       PASS  slack        36 of 36 items passed, 972 s
       PASS  clocks       13 of 13 items passed, 2096 s
       PASS  goals        9 of 9 items passed, 0 s
       PASS  faults       25 of 25 items passed, 498 s
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS ula: 30 passed; not applicable: frozen, antenna, rebuilt, levels
       own checks: all passed (scan shift 2047~ 2047~ 2047~ 2047~ 2047~ 2047~ 2046 85~)

   F19, signoff/ula_1200.toml --release (grade 1200, T16's database)
       PASS  lock         3 of 3 items passed, 0 s
       PASS  bench        16 of 16 items passed, 132 s
       PASS  mutants      2 of 2 items passed, 458 s
       PASS  gatesim      24 of 24 items passed, 858 s
       PASS  slack        36 of 36 items passed, 1126 s
       PASS  clocks       13 of 13 items passed, 2627 s
       PASS  goals        8 of 8 items passed, 0 s
       PASS  faults       25 of 25 items passed, 514 s
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS ula_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
       own checks: all passed (scan shift 2047~ 2046 2047~ 2047~ 2047~ 2047~ 2047~ 85~)
       signoff: every grade passed

   F19 figures, ula: bench_throughput_bytes_per_kcycle=3196 bench_small_bytes_per_kcycle=2766
       synth_cells=68575 die_area_um2=35489 cell_area_um2=11426 power_mw=72.918
       setup_slack_ns=0.046477 hold_slack_ns=0.010404 die_aspect=1.3947
   F19 figures, ula_1200: bench_throughput_bytes_per_kcycle=3198 bench_small_bytes_per_kcycle=2801
       synth_cells=68524 die_area_um2=35489 cell_area_um2=11465 power_mw=78.220
       setup_slack_ns=0.029235 hold_slack_ns=0.010940 die_aspect=1.3947

Every other check of both configurations passed too (30 in each; the four
not applicable are the same in both). The ``record`` checks compared every
figure with ``signoff.csv`` (F18 and F17), and the figures equal those
records. The ``faults`` checks caught every planted fault, the two that are
planted only at a release included. The mutant survivors are the two of
release 1.2, in both configurations (README, Open items).

``release-2.0-report.json`` and ``release-2.0-paths.txt`` are excerpts of
F19's ``ula`` report, and ``release-2.0-1200-report.json`` and
``release-2.0-1200-paths.txt`` of its ``ula_1200`` report, made by
``flow/report_excerpt.py``. The worst setup path of ``ula`` runs from the
register bank's ring slot count into the walker's ``posted_wrapped``
(+46.5 ps), and that of ``ula_1200`` from the input ``axi_wr_bvalid`` into the
writer's ``b_resp`` (+29.2 ps); the worst hold paths (+10.4 and +10.9 ps) lie
inside the keystream unit, in the fast grade on the AES key schedule loop.

Layout pictures: ``layout.png`` (``ula``, T17) and ``layout-1200.png``
(``ula_1200``, T16), made by ``make picture`` from the same DEFs as the
clone's.

Hand-off (H6, ``handoff.rst``), on the clone: each grade's abstract equals
release 1.2's (outline, and all 493 signal pins with their layers and
shapes), every timing arc of release 1.2's models is in each grade's, and
``make handoff-check`` passed every item for both grades, flat timing of the
views within 0.0 ps of sign-off in both modes at SS, TT and FF.

Release run at commit 34daef6 (F20)
-----------------------------------

The commits after 9466ff3 add the error-order check (``make
check-error-order``, in CI and the own checks) and strengthen the key store's
check, and change documents and records; the RTL, the flow and the sign-off
configurations are release 2.0's. The release run was repeated on them in a
fresh clone of commit 34daef6 beside the project with no build folder:
``make gds GRADE=1066`` and ``make gds GRADE=1200`` side by side (10 min),
then ``make signoff SIGNOFF_ARGS="-j 14 --release"`` (79 min).

.. code-block:: text

   F20, signoff/ula.toml --release
       PASS  faults       25 of 25 items passed, 409 s
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS ula: 30 passed; not applicable: frozen, antenna, rebuilt, levels
       PASS key store: 20076 commands, 11223 hits, 3683 waits, 1419 commits
       PASS error_order: 35 cases
       own checks: all passed
   F20, signoff/ula_1200.toml --release
       PASS  faults       25 of 25 items passed, 506 s
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS ula_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
       PASS key store: 20076 commands, 11223 hits, 3683 waits, 1419 commits
       PASS error_order: 35 cases
       own checks: all passed
       signoff: every grade passed

Both DEFs equal F19's (same MD5 without their header lines), and every
figure of both reports equals F19's except the RTL simulation's run time.
The hand-off views were not built again, since they follow from the same
databases (H6).
