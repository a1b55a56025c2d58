Sign-off run 2: SIGNOFF PASS
============================

``make signoff SIGNOFF_ARGS="-j 4 --record"`` at commit c91b373 rebuilt
nothing that had not changed, ran the whole sign-off on ``build/flow/eco.def``
and ``eco.gds`` (the ECO stage's output) in 48 minutes, and then the own
checks. The changes since run 1 are in ``signoff-1.rst``.

.. code-block:: text

   PASS  lock size structure design crossings lvs placement grid electrical
         parasitics equiv slack corners coverage bench power macros exceptions
         constrained clocks sdc ir rtl gatesim routing drc mutants goals
   N/A   frozen antenna rebuilt levels faults record
   SIGNOFF PASS ula: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS scan shift: 8 chains, 16717 flops, latencies 2376 x 7 and 85 (inverted)
   PASS reset x: 8 control outputs known from cycle 6 of reset on
   PASS clock: late insertion 256.1 ps (limit 350), unscheduled skew 24.1 ps (limit 80),
        offsets -29.7/-30 and -41.7/-30, worst miss 11.7 ps (limit 15),
        834 axi port registers within 6.9 ps of the mean at SS and 5.5 ps at FF (limit 30)
   PASS area: hold buffers 1.79% (limit 9%), SLVT 1.2% (limit 25%), utilization 58.2%,
        outline 1.3955 (core 1.4008)
   PASS pins, layers

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - setup slack func SS / TT / FF (ps)
     - +38.5 / +164 / +226
     - +30.9 / +155 / +219
   * - hold slack func SS / TT / FF (ps)
     - +26.2 / +14.7 / +8.2
     - +32.2 / +19.6 / +9.4
   * - hold slack shift SS / TT / FF (ps)
     - -82.8 / -71.6 / -68.4
     - +32.2 / +19.6 / +9.4
   * - slew misses at SS
     - 2
     - 0
   * - DRC markers beyond stock blocks
     - 2 (V0.M1.AUX.3)
     - 0
   * - gate-level runs passing
     - 12 of 24
     - 24 of 24
   * - placed cells, cell area (um2)
     - 83,258, 12,749
     - 85,017, 12,903
   * - utilization
     - 57.8%
     - 58.2%
   * - power at the workload (mW), IR drop
     - not run
     - 77.4 (38.4 of it macros), 0.62%
   * - coverage lines / branches, mutants caught
     - passed
     - 99.1% / 98.6%, 90% of all and 85% of control

Three mutants of the all-modules draw survived inside the bars, and three of
the control draw. Later testbench changes catch the register bridge that
drops busy early (11), a read that writes ``RING_POSTED`` (92) and a late
ring-fetch error that stops at the wrong slot (93); a bench and mutants run
afterwards caught 28 of 30 and 19 of 20. The three left are explained in the
README's open items.

What was not checked: the DRC deck ran on 79 of the die's 391 windows;
timing through the SRAM macros, power and IR drop rest on typical-only macro
views; the macros are black boxes in DRC and LVS.
