Interface review
================

Run B2 read the interface specification's registers, context access, ring,
interrupt, errors and resets against the register bank, the register bridge,
the walker and the writer of release 2.0's RTL (commit 9466ff3). Each fault
was shown by a directed simulation of the whole block through its ports, a
scratch copy of ``tests/error_order_tb.sv`` with its own memory and
register-port models, or by the code where noted. The copy is not kept. The
findings are rows G13 to G17 of the review table. Each was fixed in the
specification, and the design is unchanged.

.. list-table::
   :header-rows: 1

   * - Case
     - Seen
     - Row
   * - ``CTX_COMMAND`` commit of row 5 with new staging words, a core reset of 8 reg_clk cycles starting 0, 1, 2 or 3 reg_clk cycles after ``reg_req`` rose
     - 0 and 1: acknowledged after the reset at 897.7 and 901.7 ns, row 5 reads all zeros. 2: acknowledged during the reset at 853.7 ns, row 5 keeps its old words. 3: row 5 reads the new words
     - G13
   * - kind-3 descriptor at slot 6 behind three blocks, write responses held 3,000 cycles
     - at the stop ``ERROR_BLOCK`` 0 and ``BLOCKS_DONE`` 0; once ``IDLE``: ``ERROR_BLOCK`` 2, ``BLOCKS_DONE`` 3, ``BLOCKS_FAILED`` 1
     - G14
   * - the same with a write error in block 1, ``CONTROL`` cleared before ``IDLE``
     - ``STATUS`` 0 after the clear, then 0x3 with ``ERROR_CAUSE`` 3 when block 1's response arrived; ``CONTROL`` then reads 0 after a write of 1
     - G14
   * - ``RING_SLOTS`` 8, ``RING_NEXT`` 10, ``RING_POSTED`` 12
     - ring fetch of slots 10 and 11 at 0x12340001A0, past the ring's end
     - G15
   * - 48 edges of ``irq`` after changes of ``IRQ_STATUS`` and ``IRQ_ENABLE``
     - 8.98 to 12.92 ns (reg_clk 4 ns, core_clk 0.9375 ns)
     - G16
   * - ``CONTROL`` after an error stop
     - reads 0x1 with ``STATUS`` 0x2
     - G17
   * - ``IRQ_STATUS`` clear against an event, ``CTX_COMMAND`` while busy and its read value, repeated reads after a core reset
     - by the code of the register bank
     - G17

Found sound in the same run: ``RING_NEXT`` writes are ignored while
``ENABLE`` is 1 or ``IDLE`` is 0; an orderly stop waits for the open block's
last subPDU to be posted; a commit to an enabled row while the ring runs is
refused and ``CTX_REFUSED`` holds until the next command; ``CTX_BUSY`` lasted
at most 4 core_clk cycles; ``ENABLE`` has no effect while ``STOPPED`` is 1,
and a write of 0 clears ``STOPPED`` and ``ERROR_CAUSE`` and keeps
``ERROR_SLOT``; ``irq`` is the OR of the enabled ``IRQ_STATUS`` bits;
``BLOCKS_DONE``, ``BLOCKS_FAILED`` and ``ERROR_BLOCK`` count as stated once
the ring has settled; reserved bits and unmapped addresses read 0; a register
request pending through a core reset is carried out after it.

Not covered: the register reset's phases against each access, which the
testbench's ``reg_reset`` run covers, and the fast grade's clock ratio.
