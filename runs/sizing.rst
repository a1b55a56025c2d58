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

Cells by unit (S3)
------------------

To give the specification its cell count by unit, the RTL of commit bc16831
(with the walker's address-space checks) was synthesized with every unit
kept whole (``make synth FLOW=... KEEP_MODULES="ula_walker ula_gather_reader
ula_axi_read_port ula_keystream ula_aes_unit ula_aligner ula_writer ula_fifo
ula_reg_bank ula_reg_bridge"``), and a second time with the walker's
``HOLD_WORDS`` set to 4 (the plan's two beats) in a copy of the RTL. Cells
were counted by instance name prefix:

.. code-block:: text

   23478 u_frag_fifo, u_ks_fifo, u_align_fifo, u_place_fifo (6,664 flops)
   17693 u_walker (2,048 flops in hold_word); 10,757 with HOLD_WORDS = 4
   14851 u_keystream.g_unit[0..1] (the AES units)
    8195 u_aligner
    3790 u_keystream, less the AES units
    3486 u_writer
    2542 u_gather_reader
    1907 u_reg_bank
    1041 u_axi_read_port
     380 u_reg_bridge
      26 top and reset synchronizers
   77389 total, 10,894.8 um2 (70,693 cells with HOLD_WORDS = 4)

The flat netlist of the same RTL has 76,631 cells, 1% fewer, because
synthesis then optimizes across the unit boundaries. The 32-word holding
register costs 6,936 cells over the plan's two beats.

The specification's cell count now states the measured size as the plan, so
the earlier pending rows for the placed size and the planned size were
removed.

Cells by unit after the FIFO area recovery (S4)
-----------------------------------------------

The change of ``doc/area_recovery.rst`` was synthesized the same way as S3,
with ``ula_key_store`` added to the kept modules, and again with
``HOLD_WORDS`` set to 4 in a copy of the RTL:

.. code-block:: text

   17172 u_walker; 10,811 with HOLD_WORDS = 4
   14828 u_keystream.g_unit[0..1] (the AES units)
   11561 u_frag_fifo, u_ks_fifo, u_align_fifo, u_place_fifo (3,448 flops)
    7983 u_aligner
    4349 u_key_store (1,161 flops)
    3536 u_keystream, less the AES units
    3435 u_writer
    2540 u_gather_reader
    1938 u_reg_bank
    1036 u_axi_read_port
     380 u_reg_bridge
      36 top and reset synchronizers
   68794 total, 9,695.8 um2 (62,506 cells with HOLD_WORDS = 4)

The flat netlist has 68,738 cells and 9,704.6 um2 of standard cells, against
76,631 and 10,871.3 um2 for release 1.0. Its flops by FIFO:

.. list-table::
   :header-rows: 1

   * - FIFO
     - Release 1.0 flops
     - Flops
   * - keystream commands (47 bits)
     - 2,846
     - 766
   * - key store (eight slots of 145 bits)
     - none
     - 1,161
   * - aligner commands (95 bits)
     - 2,446
     - 1,534
   * - placement records (13 bits)
     - 446
     - 222
   * - fragment commands (57 bits)
     - 926
     - 926

The placement record also lost its fragment end flag, which the aligner never
read, and carries the index of its last beat in 4 bits in place of the beat
count in 5. The keystream unit lost its key and ``BEARER`` registers (133
flops), and the aligner's command register and burst skid shrank by 57 and
28 flops. In all, the flops fell from 16,743 to 14,410.
