Register port after a reset
===========================

Run V4 measured when ``reg_ack`` rises for a request that meets a reset, on
the RTL of commit 7652495 at both grades' rated clocks (core_clk 0.9375 and
0.8333 ns, reg_clk 4 ns). A scratch bench, not kept, drove the whole block
through its ports with the memory and clock gate models of ``tb/``. Its host
raised ``reg_req`` just after a reg_clk edge for a read of ``ID`` or a write
of ``IRQ_ENABLE``, and every read returned 0x554C4103. Resets fell and rose at
random phases of both clocks, ``core_rst_n`` low for 4 to 12 core_clk cycles
and ``reg_rst_n`` for 4 to 8 reg_clk cycles. Each grade ran 3,000 trials of
each case below and 40 accesses with no reset.

Without a reset ``reg_ack`` rose 3 or 4 cycles after the sampling edge, as
the interface specification gave before. After a reset it came later.

.. list-table::
   :header-rows: 1

   * - Case
     - Grade 1066
     - Grade 1200
   * - core reset, request raised from 4 ns before to 24 ns after ``core_rst_n`` rises: latest ``reg_ack`` after the rise
     - 31.6 ns
     - 29.4 ns
   * - the same, cycles from the sampling edge for a sampling edge 0 to 4, 4 to 8 and 8 to 12 ns after the rise
     - 6 or 7, 5 or 6, 4 or 5
     - 6 or 7, 5 or 6, 4 or 5
   * - the same, latest sampling edge with more than 4 cycles
     - 11.6 ns after the rise
     - 9.4 ns after the rise
   * - core reset falling 0 to 16 ns after ``reg_req`` rose, request held high: latest ``reg_ack`` after the rise
     - 31.6 ns (941 acknowledged before the rise)
     - 29.5 ns (1,199 before the rise)
   * - register reset, request raised from 4 ns before to 24 ns after ``reg_rst_n`` rises: latest ``reg_ack`` after the rise
     - 28.0 ns
     - 28.0 ns
   * - the same, latest sampling edge with more than 4 cycles
     - 8.0 ns after the rise
     - 8.0 ns after the rise
   * - register reset falling 0 to 16 ns after ``reg_req`` rose, request held high: latest ``reg_ack`` after the rise
     - 28.0 ns
     - 28.0 ns
   * - both resets at independent times, request new or held: ``reg_ack`` against the later bound (32 ns after ``core_rst_n`` rises, 28 ns after ``reg_rst_n`` rises, 20 ns after the raise)
     - never later
     - never later

The bounds follow from the bridge's RTL. ``core_rst_n`` passes a two-flop
synchronizer, and the core side then stays in reset for its 16-cycle settle
count, so it takes a request no earlier than the 19th core_clk edge after the
rise. It raises its acknowledge two edges later, once the register bank has
answered, and the acknowledge needs three reg_clk edges to reach ``reg_ack``.
That gives at most 21 core_clk and 3 reg_clk cycles after the rise, 31.7 ns in
grade 1066 and 29.5 ns in grade 1200. A request whose sampling edge comes 16
core_clk cycles or more after the rise (15.0 and 13.3 ns) reaches the core
side after its reset, so it waits no longer than with no reset. On the reg
side, ``reg_rst_n`` passes a two-flop synchronizer, a request can be taken
from the third reg_clk edge after the rise, which lies at most 12 ns after it,
and ``reg_ack`` follows 3 or 4 cycles later, at most 7 cycles (28 ns) after
the rise. With the shortest reset of four cycles the core side has finished an
access under way by then. The specification states 16 ns and 12 ns as the
points from which the ordinary bound holds, and 32 ns and 28 ns as the longest
waits.

In the held cases a register reset that fell in the first two cycles of the
acknowledge let ``reg_ack`` rise and drop again, and the held request was
then carried out a second time (1,015 and 1,331 trials), as Register reset
alone in the interface specification states. Not measured: both grades at
other reg_clk rates, which the specification does not rate.
