First placement at full size
============================

The flow at commit 7ef0a92 through detailed placement: floorplan from the
measured area at 56% and 1.4:1, power grid, scan swap, global placement,
scan stitching and detailed placement, with ideal clocks.

.. code-block:: text

   die 164.75 x 229.77 um, core 162.59 x 227.61 um (height/width 1.40)
   81,345 cells + 6,717 taps + 8 macros, utilization 57.1% placed
   scan chains 7 x 2,376 on core_clk, 85 on reg_clk
   setup at SS, func: worst slack +30.70 ps, TNS 0

   u_ks_fifo.pop_data[0]                          30.70 (MET)
   u_walker.posted_wrapped[16]                    31.40 (MET)
   u_keystream.g_unit[1].u_aes.state[48]          33.60 (MET)
   u_writer.aw_count[5]                           38.36 (MET)

The placed WNS at SS is inside the 47 ps (5% of the period) asked of the
trial netlist, with scan flops, clock gates, 5% derates and 28 ps of
uncertainty. The AES round loop meets with +33.6 ps in LVT with the round key
from a register, so the two-stage round is not needed.

A previous placement of the same netlist missed by 13.3 ps on one walker path
(``u_walker.queue_head`` to ``w_close_pending``), because placement ends
without timing repair; the clock-tree stage repairs such paths.

A trial global route after placement used 17.9% of the routing resources
with no overflow. The hottest spot was the keystream FIFO's pin edge (121%),
and 1% of the die was above 100%.
