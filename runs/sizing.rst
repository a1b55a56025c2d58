Sizing: first synthesis with one and two AES units
==================================================

Synthesis of the whole RTL at commit 7ef0a92, SS libraries, func
constraints, registers kept, scan twins only:

.. list-table::
   :header-rows: 1

   * - ``AES_UNITS``
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT share
     - Keystream rate
   * - 1
     - 68,700
     - 16,454
     - 10,015
     - 1.3%
     - 1.6 bytes a cycle
   * - 2
     - 76,046
     - 16,717
     - 10,846
     - 1.7%
     - 3.2 bytes a cycle

One AES unit is about 7,300 cells and 830 um2, less than the plan's 19,500
cells a unit. The block as a whole is larger than the plan's 60,000 placed
cells because of its registers: 16,700 against about 6,000 planned. The
registers by unit, from the synthesized netlist:

.. code-block:: text

   4453 u_walker          (2,048 in the 32-word ring holding register)
   2846 u_ks_fifo         16 commands of 177 bits, each with its key
   2446 u_align_fifo      16 commands of 153 bits, with the subheader bytes
   1876 u_aligner
   1264 u_keystream
    926 u_frag_fifo
    908 u_writer
    610 u_gather_reader
    489 u_reg_bank
    446 u_place_fifo
    323 u_axi_read_port
    125 u_reg_bridge

The command FIFOs keep the plan's 16 entries, sized for the 256-cycle read
round trip. The walker's holding register lets eight ring fetches be in
flight, which took small-packet dispatch from 67 to 9 cycles a descriptor at
a 256-cycle round trip.

Decision
--------

One unit would come nearer the 50,000 placed cells of the requirements
(about 74,000 placed against 81,000), but it ciphers 1.6 bytes a cycle and
cannot meet the throughput goal of 3,072 bytes per 1,000 cycles.
``AES_UNITS`` stays at 2. Placed cells stand at about 81,000, which the
outline absorbs at 56%; the requirements' 50,000 is listed as missed in
``signoff/pending``.
