Register port: a request after a withdrawn one
==============================================

Run V6 measured when ``reg_ack`` rises for a request that the host raises
after it has lowered an earlier one before its ``reg_ack``, on the RTL of
commit 1831a90 (the bridge unchanged since release 2.2) at both grades' rated
clocks (core_clk 0.9375 and 0.8333 ns, reg_clk 4 ns). A scratch bench, not
kept, drove the whole block through its ports with the memory and clock gate
models of ``tb/`` in the simulator, as run V4 did. Its host read ``ID`` or
wrote ``IRQ_ENABLE`` and raised each request just after a reg_clk edge. Once
it had lowered a request, it sampled ``reg_ack`` low at the next edge and
raised a new request just after it. Each grade ran three seeds of 500 trials
of each case, 1,500 a case. Every read returned 0x554C4103.

Cases. E1, E2 and so on are the reg_clk edges after ``reg_rst_n`` rises.

- Register reset alone. The host completes an access and holds ``reg_req``
  high with ``reg_ack`` high. ``reg_rst_n`` is low for 4 to 9 reg_clk cycles
  at a random phase. The host lowers ``reg_req`` just after one of E1 to E8.
- Core reset nested. As above, with ``core_rst_n`` low for 4 to 10 core_clk
  cycles at a random place inside the register reset, so that it rises 0 to
  about 30 ns before ``reg_rst_n``.
- Core reset at an independent time. As the first case, with ``core_rst_n``
  low for 4 to 12 core_clk cycles, falling 0 to 72 ns after ``reg_rst_n``
  falls, so that it can meet the withdrawn access or the new one.
- No reset. The host raises a request and lowers it just after the first to
  fourth edge after its sampling edge, as a host that is reset itself may.

A request was withdrawn where the bridge took it and the host lowered it
before its answer. Otherwise the earlier request was lowered before the
bridge took it (E1 or E2) or after its ``reg_ack`` rose.

.. list-table::
   :header-rows: 1

   * - Case
     - Grade 1066
     - Grade 1200
   * - register reset alone: trials with a withdrawn request
     - 707
     - 618
   * - the same, latest new ``reg_ack`` after ``reg_rst_n`` rises
     - 56.0 ns
     - 52.0 ns
   * - the same, reg_clk cycles from the new request's sampling edge
     - 5 to 9
     - 5 to 8
   * - the same, cycles for the earlier request lowered after E3, E4, E5, E6
     - 8 or 9, 7 or 8, 6 or 7, 5 or 6
     - 7 or 8, 6 or 7, 5 or 6, 5
   * - core reset nested: trials with a withdrawn request
     - 706
     - 598
   * - the same, latest new ``reg_ack`` after ``reg_rst_n`` rises
     - 58.8 ns
     - 56.2 ns
   * - the same, where the core reset's bound is the later (175 and 56 trials): latest after ``core_rst_n`` rises
     - 59.4 ns
     - 57.0 ns
   * - core reset at an independent time: trials with a withdrawn request
     - 812
     - 721
   * - the same, where the core reset's bound is the later (665 and 566 trials): latest after ``core_rst_n`` rises
     - 59.5 ns
     - 56.8 ns
   * - no reset: trials with a withdrawn request
     - 1,007
     - 809
   * - the same, latest new ``reg_ack`` after the edge at which the withdrawn request was raised
     - 48.0 ns
     - 44.0 ns
   * - all 6,000 trials: new ``reg_ack`` against the later applicable bound (20 ns after its raise edge, 48 ns after the withdrawn request's, 56 ns after ``reg_rst_n`` rises, 21 core_clk cycles and 40 ns after ``core_rst_n`` rises)
     - never later
     - never later

The bound follows from the bridge's RTL. A withdrawn access still runs in the
core domain. The reg side marks it done at the edge at which ``reg_ack`` would
have risen and then takes no request until the core side's state reads idle
through its two-flop synchronizer. The core side's synchronizer passes the
request's fall at the second core_clk edge after that edge, and the core side
returns to idle two edges later, within 4 core_clk cycles (3.8 and 3.3 ns), so
the reg side's synchronizer reads idle at the second reg_clk edge after that
edge and a new request is taken at the third. Its ``reg_ack`` rises 3 or 4
cycles later, at most 7 reg_clk cycles (28 ns) after the edge at which the
withdrawn request would have been acknowledged. The rows of the interface
specification bound that edge at 20 ns after the withdrawn request was raised,
28 ns after ``reg_rst_n`` rises, and 21 core_clk and 3 reg_clk cycles after
``core_rst_n`` rises (31.7 and 29.5 ns), which gives 48 ns, 56 ns and 59.7 and
57.5 ns. The specification states 60 ns for the core reset in both grades.
After a register reset alone, a request held high is taken at E3, its answer
comes 3 or 4 cycles later, and the new request's ``reg_ack`` comes at E12 to
E14. The fast grade's core side answered at E6 in most trials, hence its 52.0
ns.

Not measured: other reg_clk rates, which the specification does not rate, and
netlists. The synchronizers of the RTL take a changed level at the first edge
after it.
