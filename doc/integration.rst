Integration notes
=================

These notes are for the team that places ``ula`` in the modem. Port
behaviour and the register map are in :doc:`interface`.

Clocks and resets
-----------------

- ``core_clk`` comes from the modem clock controller at 1066.67 MHz and is
  balanced with the NoC neighbour. Its insertion delay inside the block is at
  most 350 ps at SS.
- ``reg_clk`` runs at 250 MHz and is asynchronous to ``core_clk``. No
  relation between the two clocks may be assumed.
- The AXI read and write partners (the NoC port and the uplink L1 buffer)
  must be reset by the same ``core_rst_n`` as the block, because a core reset
  discards every outstanding transaction on both sides.
- Each clock must run for at least four cycles while its reset is low.
- In shift mode the scan clock is driven on ``core_clk`` and ``reg_clk`` at up
  to 100 MHz with ``scan_en`` high.

AXI tie-offs
------------

The masters issue neither size, burst type nor write ID. Tie ARSIZE and
AWSIZE to 4 (16-byte beats), ARBURST and AWBURST to 1 (INCR) and AWID to 0,
and give ARCACHE, ARPROT, AWCACHE and AWPROT the system's values for
non-secure data. Transport-block buffers must be 64-byte aligned.

Timing at the edge
------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside budget, each way
   * - AXI read (``axi_rd_*``)
     - west, beside the NoC router
     - 375 ps
   * - AXI write (``axi_wr_*``)
     - east, toward the uplink L1 buffer
     - 470 ps
   * - Register port and ``irq``
     - north
     - 2.0 ns
   * - Scan
     - south
     - half of the scan clock period

Budgets count from the mean clock arrival at the block's port registers. The
AXI port registers are held within 30 ps of that mean at SS and FF.

Power
-----

The block's supply pins are the M8 and M9 mesh. Its own static drop is held
to 2% per rail, which the level above must add to its own share.

Software
--------

- Post descriptors by writing them to memory first and ``RING_POSTED`` second.
- Change a running bearer's context only after clearing ``ENABLE`` and
  reading ``IDLE``, because a commit to an enabled bearer is refused while the
  ring runs.
- After an error stop, replay from the failed block as described in
  :doc:`interface` (Errors).
- After a core reset alone, program the ring again. Context memory contents
  survive the reset.
