Gaylussite-ULA specification
============================

``ula`` is the uplink layer-2 gather assembler of a 5G handset modem. It
builds MAC transport blocks in memory from a ring of subPDU descriptors. For
each subPDU it gathers the IP packet's fragments over a 128-bit AXI4 read
master, ciphers the PDCP payload with 128-NEA2, inserts the MAC, RLC and PDCP
subheaders, packs the bytes into 16-byte beats, and writes the transport
block with its MAC padding over a 128-bit AXI4 write master. Software
programs it over a 32-bit request/acknowledge register port and learns of
each completed block from ``irq``. The block is implemented flat in ASAP7
in two speed grades from one RTL, on one die, pin plan and macro placement:
``ula`` with core_clk at 1066.67 MHz (0.9375 ns), the LPDDR5X-8533 rate
divided by eight, and ``ula_1200`` at 1200 MHz (0.8333 ns), the LPDDR5X-9600
rate divided by eight (:doc:`speed_1200`). Figures in this chapter are those
of the 1066.67 MHz grade unless a table gives both.

What is visible at the ports and registers is specified in
:doc:`interface`. This chapter describes the implementation: units, memories,
pipeline, clocks, floorplan, clock tree, power grid and test.

Data flow
---------

The descriptor walker fetches descriptors in order from the ring into its
descriptor buffer. Each R beat of a ring fetch brings two 64-bit words, and
the buffer takes one word a cycle, so the words wait in a 32-word holding
register and pass from it straight to the parser. A word is written into the
buffer only when a beat would overfill the holding register. A fetch is issued
only when the holding register can take one word for each beat in flight,
which lets eight four-beat fetches be outstanding over a 256-cycle round
trip. It parses each descriptor once, reads the bearer's
context, assigns the subPDU its ``COUNT`` and RLC sequence number, writes the
incremented context back and builds the subheader bytes. The RLC
header of an acknowledged-mode subPDU carries the descriptor's ``POLL`` bit,
which the walker keeps with the parsed descriptor until its headers are
built. Release 1.2 added it as an ECO on release 1.1's database
(:doc:`eco_poll`), and release 2.0 has it in the RTL. It then posts three
commands: fragment reads to the gather reader, counter blocks to the
keystream unit, and the subheader and lengths to the aligner. Each command
stream passes through a 16-entry register FIFO, so the units run decoupled.
A keystream command carries no key. It names one of the eight slots of a key
store, which holds the key and ``BEARER`` of a context row for as long as any
queued command uses them. A command of the same row shares the slot, and a
register-port context commit stops every slot from being shared again. An
aligner command carries the fields of its kind in one shared field.

The gather reader splits each fragment into bursts that never cross a
256-byte boundary, reserves input staging rows for each burst before its AR is
issued, and writes the returned beats into those rows at their memory byte
lanes. For each burst it pushes a placement record (beat count, first and
last valid lane, end of packet) to the aligner, because only the reader knows
where a fragment's bytes sit. Tags and rows are taken in order and the records
arrive in the same order, so the aligner counts the tag and first row of each
burst itself.

The keystream unit runs ahead of the data. Its AES round units produce the
128-NEA2 keystream blocks of each packet in order into the keystream FIFO.

The aligner follows the placement records. It reads each staging beat,
selects the bank, XORs the ciphered bytes with keystream that was rotated to
the beat's lanes a cycle earlier, and packs the subheader bytes and payload
bytes into 16-byte beats in output staging. At the end of each transport
block it writes the padding subheader into the residual when space remains,
fills the beat with zeros, writes it, and hands the bank to the writer with
the block's beat count. Every block starts with an empty residual.

The transport-block writer drains output staging in bursts of at most 16
beats, sends zero beats for the rest of the padding, and sets ``WSTRB`` on the
block's last beat when the block size is not a multiple of 16. A block is
complete when the B response of its last burst returns. Only then does the
completion count that drives ``irq`` advance.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
     - Memories
   * - Descriptor walker
     - ``ula_walker``
     - ring fetch, descriptor parse and checks, context read-modify-write with forwarding, subheader build, command dispatch, error stop
     - descriptor buffer 256x64, contexts 64x256
   * - Gather reader
     - ``ula_gather_reader``, ``ula_axi_read_port``
     - burst split, outstanding-read table with staging reservation, R capture, AR arbitration and register slices
     - input staging 2 x 256x128
   * - Keystream unit
     - ``ula_key_store``, ``ula_keystream``, ``ula_aes_unit``
     - key store of eight slots, counter-block dispatch, ``AES_UNITS`` round units, in-order FIFO write
     - keystream FIFO 2 x 128x64 two-port, side by side as 128 x 128 bits
   * - Aligner
     - ``ula_aligner``
     - beat sequencer, keystream rotate and mask, bank select and XOR, 32-to-16-byte packing network with residual register, padding
     - output staging, write side
   * - Transport-block writer
     - ``ula_writer``
     - burst scheduler, AW, W and B channels with register slices, padding beats, completion
     - output staging 2 x 256x128
   * - Registers
     - ``ula_reg_bridge``, ``ula_reg_bank``
     - reg_clk request/acknowledge bridge, configuration and status, context access window, interrupt
     - none

Every macro sits behind a wrapper (``ula_sram_256x128``, ``ula_sram_256x64``,
``ula_sram_64x256``, ``ula_regfile_128x128``) with its own clock gate. The
wrappers hold the macro enables off while ``scan_en`` is high.

Sizes
-----

The sizes follow from the keystream rate and the read round trip.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Keystream rate
     - 2 units x 16 bytes / 10 cycles
     - 3.2 bytes a cycle, 3.41 GB/s
   * - 160 KiB transport block
     - 163,840 bytes / 3.2 bytes a cycle
     - 51,200 cycles, 48 us
   * - Outstanding gather reads
     - 256-cycle round trip x 1 beat a cycle / 16 beats a burst
     - 16 bursts (IDs 0 to 15)
   * - Input staging
     - 16 bursts x 16 beats, twice for reads in flight and beats waiting
     - 512 rows of 16 bytes in two banks
   * - Command and placement FIFOs
     - one entry a burst or subPDU over the round trip
     - 16 entries each
   * - Ring fetches in flight
     - eight fetches of four beats over the round trip
     - eight (ID 16)
   * - Ring holding register
     - one 64-bit word reserved for each ring beat in flight
     - 32 words
   * - Keystream FIFO
     - 128 blocks, 640 cycles of keystream at 3.2 bytes a cycle
     - 2 KB
   * - Output staging
     - one 4 KB bank filled while the other drains
     - 2 x 256 beats

Headers and unciphered bytes pass the aligner at up to 16 bytes a cycle, so
the keystream is the only limit for a workload of ciphered packets. A
1,500-byte packet takes 94 keystream blocks (47 cycles of both units) and
adds 7 to 9 header bytes.

Cell count
~~~~~~~~~~

The requirements estimated about 50,000 placed cells and the first plan
about 60,000, of which two AES units were to take about 39,000 and other
flops about 6,000. The block as built is larger, and its planned size is the
measured one: 68,575 cells at synthesis and 75,289 placed in release 2.0's
1066.67 MHz grade (run F19; 68,738 and 74,530 in release 1.1). The registers make
the difference. The four 16-entry command FIFOs hold 3,448 flops, the key
store beside them 1,161, and the walker's 32-word ring holding register
2,048. Two AES units came to fewer cells than estimated. ``AES_UNITS`` stays
at 2, because one unit ciphers 1.6 bytes a cycle and misses the throughput
target. Sign-off's size check holds the synthesized netlist to at most 1.5
times a planned 100,000 cells.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - AES units (2)
     - 14,828
   * - Command FIFOs (fragment, keystream, aligner, placement)
     - 11,561
   * - Key store
     - 4,349
   * - Walker ring holding register, beyond two beats
     - 6,361
   * - Rest of the block
     - 31,695
   * - Total at synthesis, each unit kept whole
     - 68,794
   * - Flat synthesis
     - 68,738
   * - Placed and routed (clock tree, repair and hold buffers added)
     - 74,530

The parts come from a synthesis of release 1.1's RTL in which every unit
keeps its boundary (run S4 in ``runs/sizing.rst``). The holding register is
counted as the walker's growth from a 4-word to the 32-word register. The
flat and routed figures are those of run F8. Release 2.0 adds the poll bit
(three registers), the writer's up and down counts and 528 spare cells, and
gives 68,575 cells at flat synthesis and 75,289 placed at 1066.67 MHz,
and 68,524 and 75,325 at 1200 MHz (F19).

Release 1.0 carried each key in the keystream commands and every aligner
command kind's fields side by side, which took 6,664 flops in the FIFOs and
76,631 cells at synthesis. The fields below were removed from the FIFOs.
Flops are counted over the 16 entries, against the bits that synthesis kept
in release 1.0.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Field removed
     - Reason
     - Flops
   * - keystream commands
     - key (128 bits) and ``BEARER`` (5), replaced by a slot index (3)
     - the key store holds them per context row
     - 2,080
   * - aligner commands
     - block address bits 39:4 (36) and block size (20), overlaid on the subheader bytes
     - only OPEN uses them, and only SUBPDU uses the subheader bytes
     - 896
   * - aligner commands
     - failed (1), overlaid on the subheader bytes
     - only CLOSE uses it
     - 16
   * - placement records
     - tag (4) and first row (9)
     - the reader takes both in order, so the aligner counts them
     - 208
   * - placement records
     - beat count (5), replaced by the last beat index (4)
     - the aligner needs only the last index
     - 16
   * - placement records
     - fragment end (1)
     - never read
     - 0 (removed by synthesis in release 1.0 too)
   * - aligner commands
     - payload length (16)
     - never read
     - 0 (removed by synthesis in release 1.0 too)

The key store adds 1,161 flops. The keystream unit's key and ``BEARER``
registers (133 flops) became a 3-bit slot, and the aligner sequencer's copy
of the command shrank by 57 flops with the overlay. Registers at synthesis
fell from 16,743 to 14,410.

Utilization
~~~~~~~~~~~

Utilization is counted where the outline is sized: the cells of the netlist
with their scan flops, the tap cells and the macros, over the core area. At
56% and 1.4:1 the netlist after the FIFO area recovery gives a core of
157.356 x 220.32 um, and the die is 159.516 x 222.48 um (35,489 um2). The
floorplan derives that core from the netlist and keeps it in
``frozen_core``, so later netlists are reported against it. Release 1.0's
netlist had given 162.486 x 227.61 um. The figure after routing is reported
beside this one: 57.5% (run F8). It is denser, because repair, the clock
tree and the hold buffers come after sizing, and it falls short of no
target.

Pipeline and hazards
--------------------

The staging read is the tightest macro path. The aligner registers the
staging address, bank and byte masks in one cycle. The macro is read in the
next cycle, and the bank mux and the XOR follow the macro output into the
aligner's input register in the same cycle. The keystream they meet was
rotated to the beat's lanes and masked one cycle before. The packing network
takes the following cycle and the output beat register writes output staging
in the one after, so a staging read address reaches output staging four
cycles later, or five when the reader takes the bank.

The packing network's fill-level loop (residual count, rotate select fanned
to 128 bit lanes, byte mux back into the residual register) closes in one
cycle, because each beat's shift depends on the previous one. The incoming
chunk is compacted to lane 0 and counted in the stage before, so nothing else
sits in the loop. The AES round loop (state register, 16 table S-boxes,
ShiftRows, MixColumns, AddRoundKey) also closes in one cycle. Its round key
comes from a register, and the key schedule computes the next round key
beside the round with four S-boxes of its own.

Both input staging banks are single-port, with rows interleaved between them
(bank = row bit 0). When the reader writes a bank in the cycle the aligner
reads it, the reader wins and the aligner reads again in the next cycle.
Output staging is ping-pong: the aligner fills one bank while the writer
drains the other, so the two never meet on one bank.

Consecutive subPDUs of one bearer meet in the context read-modify-write. The
walker forwards the row it is writing to the next read of the same bearer.
Context access from the register port is served between two read-modify-writes
(:doc:`interface`, Bearer context).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - core_clk
     - port ``core_clk``
     - 0.9375 ns (``ula``), 0.8333 ns (``ula_1200``)
     - the five units, the memories and the register bank
   * - reg_clk
     - port ``reg_clk``
     - 4.0 ns
     - register port side of the bridge, ``irq``
   * - scan_clk
     - ports ``core_clk`` and ``reg_clk`` in shift mode
     - 10.0 ns
     - every scan flop

core_clk and reg_clk are asynchronous. The register bridge carries the
request level into the core domain by a two-flop synchronizer and holds the
address and write data stable until the core side has taken them. The
acknowledge comes back the same way, with the read data held. Hold registers
have no reset, and each side resets only its own handshake flop, so a reset
on one side never clears data the other side is sampling. ``irq`` is a
reg_clk register fed through a synchronizer from the interrupt level, never
from a pulse.

``core_rst_n`` and ``reg_rst_n`` are each synchronized into their own domain
and then used as synchronous resets. The scan clock enters on the functional
clock pins, so no clock mux sits in the core_clk path. Scan chains never mix
the two trees. Paths between the domains become single-clock paths in shift
mode and are hold-fixed there.

The ``func`` mode times core_clk and reg_clk with ``scan_en`` held low. The
``shift`` mode times scan_clk with ``scan_en`` held high. Clock gates take
``scan_en`` on their test enable.

Timing budgets
~~~~~~~~~~~~~~

All figures are at the SS corner (0.63 V, 100 C) with 5% OCV derates and
28 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Left inside the block
   * - AXI read port, in and out
     - 375 ps outside
     - 937.5 - 375 - 28 = 534 ps from the mean clock arrival
   * - AXI write port, in and out
     - 470 ps outside
     - 937.5 - 470 - 28 = 439 ps
   * - Register port and ``irq``
     - 2,000 ps outside
     - 4,000 - 2,000 - 28 = 1,972 ps on reg_clk
   * - Staging read to aligner input register
     - macro clock-to-output 218 ps, 10% derate for its typical-only view
     - about 640 ps for the bank mux, XOR and wire, before clock offsets

Every AXI and register-port output comes straight from a flop, and every
input enters a flop through a shallow cone. Port budgets count from the mean
clock arrival at the registers, and the AXI channel registers form one skew
group held within 30 ps of that mean at SS and FF, which keeps them inside the
47 ps (5% of the period) that sign-off allows.

Floorplan
---------

The outline is 1.4:1, taller than wide, so that data runs west to east across
the short side. Utilization is 56%.

.. list-table::
   :header-rows: 1

   * - Macros
     - Size (um)
     - Orientation
     - Place
   * - input staging 0 and 1
     - 16.72 x 84.0
     - pins east; bank 0 flipped so both read buses face the gap
     - west column, stacked, flush with the south and north core edges, a 16 um band to the west edge
   * - output staging 0 and 1
     - 16.72 x 84.0
     - pins west, read buses facing the gap
     - east column, the same, a 16 um band to the east edge
   * - keystream FIFO
     - 8.36 x 33.6 each
     - both R0, stacked with their pin edges in line (8.4 x 67.2), pins west
     - centre-west, at mid-height, facing the input staging gap
   * - contexts, descriptors
     - 33.25 x 46.8, 16.72 x 42.0
     - pins south-west
     - north edge, centre

The eight macros take 8,438 um2 (4 x 1,404.5 + 2 x 280.9 + 1,556.1 +
702.2). The AXI read registers and R capture sit in the west band, the write
channel registers in the east band. The bank mux, XOR and aligner input
register sit at the mouth of the input staging gap. The packing network gets
the open centre at mid-height, kept clear of macros and channels by a
placement region, because its wiring is what crowds first at 56%. The AES
units go south of centre in a region sized for at most 60% local density,
and the walker, contexts and registers go north. Signals route on M1 to M7
and cross the macros on M5 to M7.

Pins are placed by interface: ``axi_rd_*`` on the west edge beside the NoC
router, ``axi_wr_*`` on the east edge toward the uplink L1 buffer, the
register port, ``irq``, ``reg_clk`` and ``reg_rst_n`` on the north edge,
``core_clk`` and ``core_rst_n`` at the middle of the west edge, and the scan
ports on the south edge. The flow of releases 1.0 and 1.1 spread them along their edges
by connectivity, each chain's two scan pins on a stretch of the south edge
of its own. From release 2.0 the floorplan puts every signal pin where
release 1.2's routed layout has it, layer and shape included, from a pin
plan (``flow/pin_plan.tcl``, written by ``flow/pin_plan.py`` from release
1.2's routed DEF). Spread by connectivity, the new netlist had moved 481 of
the 493 signal pins (``make handoff-compare`` on the first layouts of
release 2.0, run H6a), and either grade is to drop into a floorplan made for
release 1.2.

Spare cells
~~~~~~~~~~~

Both grades carry spare cells for a later change in metal alone. Release
1.2's poll-bit change took three scan flops and fifteen gates (AO32, OA332,
OA222, OA22, OAI22, OR3 and inverters) within the 40 by 25 um that its cones
span, and it had to be placed in base layers because there were none. The
provision is sized from that change and from the area that the slower
grade's goal leaves.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - grid
     - 6 columns by 8 rows over the core, one tile at the middle of each cell (26.2 by 27.5 um pitch)
   * - tile
     - two ``SDFHx1`` scan flops, ``AO32x1``, ``OA22x2``, ``AOI22x1``, ``OAI22x1``, ``NAND2x1``, ``NOR2x1``, two ``INVx1``, ``BUFx2``, and a ``TIELOx1`` that ties every input, all RVT (1.66 um2)
   * - total
     - 48 tiles, 528 cells, 79.8 um2 (0.7% of the standard-cell area)
   * - reach
     - any point lies within 13.1 um in x and 13.8 um in y of a tile, so at least two tiles (four flops and eighteen gates) lie within 14 um of a 40 by 25 um region like that change's
   * - names
     - ``spare_ROW_COLUMN_INDEX_KIND`` (``get_cells spare_*``), the tie net ``spare_ROW_COLUMN_low``

A tile that falls on a memory or its halo moves along the row to the nearer
free side. The spares are placed after global placement
(``flow/spares.tcl``) and legalized with the rest. The gates and tie cells
are held with ``dont_touch``, so that repair neither sizes nor removes them.
The flops are left free, because the tree builder must connect their clock
pins: each spare flop takes core_clk and a leaf of the tree, so that a change
can use it without a new clock route. Their D, SI and SE are tied low, and
they stay off the scan chains. A cell larger than the tile's kinds (AO332,
OA332) is made from two spares. The spares count in the cell area, and the
slower grade's goal of 11,524 um2 includes them.

Clock tree and schedule
-----------------------

One core_clk tree is built from the west port with LVT or SLVT clock buffers
and gates and clock wires on M5 and above. It is balanced to 300 ps at SS, so
that scheduled offsets and repair stay inside the 350 ps insertion limit at
every sink. The clock gates of the staging banks, the keystream FIFO and AES
registers, and the context memory form the last stage and drive their
registers and macro clock pins directly, so they add no level to the tree.

The reg_clk tree is built from the north port with the same cells and is
then brought to the core_clk tree's mean insertion by a chain of buffers at
its root, stopped at the count that lands nearest that mean at SS. Shift mode
clocks both trees from one edge, so a short reg_clk tree would turn every
path between the two trees into a hold miss, each closed by buffers of its
own. With the trees matched, these paths need almost none (``runs/signoff-3.rst``).

Offsets are scheduled in each grade's settings file (``flow/grade_1066.tcl``,
``flow/grade_1200.tcl``) and reached by hanging each memory's clock gate on
the tree net whose arrival lands its loads nearest the intent. A memory's
gate is an ``ICGx4``, since its 25 fF clock pin took 92 ps through the
smaller gates. A gate hung one tree level above the leaves lands about 30 ps
early at the tree stage, and the routed database reads the same gates 32 to
43 ps early (run T7), so an intent is -40 ps where the tree offers such a
net, and the tree stage aims 10 ps later than the intent. In the faster
grade, input staging's nearest such nets land 18 to 21 ps early (run T19),
so its intent there is -25 ps. An offset is added only where a path or the
hold-buffer area gains from it. Skew inside a loop buys nothing, and the AES
and packing loops meet timing without it, so they carry none. Every offset
must come within 15 ps of its intent at SS. Unscheduled skew stays within
80 ps over every core_clk sink that the schedule leaves alone: the
registers and the clock pins of output staging, the keystream FIFO halves
and the descriptor memory. Hold buffers are kept under 9% of standard-cell area at FF, and SLVT
cells under 25% of all cells.

The schedule of each grade gives each offset against the mean arrival at the
core_clk registers, achieved at SS on the routed database (``make
check-clock``, runs T18 and T21). The reasons were first measured at the
release 1.0 outline, where the run without the offset is N1 for input
staging and R4 for the others (``runs/signoff-3.rst``: 111 hold buffers at
input staging's inputs, 382 at the context memory's and 131 at output
staging's, none with the offsets). Each grade keeps an offset only where the
writes into that memory keep their setup with it (path classes below).

.. list-table::
   :header-rows: 1

   * - Group (clock gate)
     - Reason
     - Intent
     - 1066.67 MHz (T18)
     - 1200 MHz (T21)
   * - input staging banks 0 and 1 (``u_gather_reader.g_bank[*].u_stage.u_clock_gate.u_icg``)
     - R capture into the banks takes the hold buffers without it; the read into the bank mux and XOR gains the time
     - -40 ps (1066.67 MHz), -25 ps (1200 MHz)
     - -29.0 and -33.7
     - -18.2 and -21.2
   * - context memory (``u_walker.u_context.u_clock_gate.u_icg``)
     - the context write-back takes the hold buffers without it; the context read gains the time
     - -40 ps
     - -25.8
     - -28.6
   * - output staging banks 0 and 1 (``u_writer.g_bank[*].u_stage.u_clock_gate.u_icg``)
     - aligner into output staging takes the hold buffers without it; the read to the write port would gain the time
     - none in either grade
     - not scheduled: with release 1.2's pins the gates, at the east column's ends, landed at -15.0 and -6.4 ps against -40 ps (T15)
     - not scheduled: the gates found no tree net one level above the leaves within reach and landed 10 to 24 ps from a -30 ps intent (runs T6, T8)
   * - reg_clk tree (six buffers at its root)
     - paths between the trees in shift mode: 401 hold buffers without (R3), 24 with
     - equal to the core_clk mean
     - stopped at the buffer count nearest the mean
     - the same

The offsets halve at FF because the tree's delay does. The memory path
classes, loops and port groups stand as follows in each grade, each at its
worst path (``make path-classes`` with sign-off's parasitics of runs F24 and
F25 on the databases of T18 and T21). That report is made by the router's
timer, whose figures differ from sign-off's by a few ps. The block's worst
setup path at 1066.67 MHz is not in a class: it runs from the gather reader's
``release_tag`` into its ``rows_used`` (+35.9 ps in sign-off). At 1200 MHz it
is ``axi_wr_wready`` into the writer's ``skid_count`` (+37.7 ps in sign-off),
one of the AXI write port inputs, whose worst the router's timer reads at
+32.9 ps.

.. list-table::
   :header-rows: 1

   * - Path class, loop or port group
     - 1066.67 MHz, setup at SS / hold at FF (ps)
     - 1200 MHz, setup at SS / hold at FF (ps)
     - Offset
   * - input staging read into the bank mux and XOR
     - +446.7 / +182.5
     - +336.0 / +187.6
     - input staging -40 (1066.67 MHz) and -25 (1200 MHz), which the read gains
   * - R capture into input staging
     - +254.7 / +25.4
     - +171.6 / +22.6
     - input staging -40 (1066.67 MHz) and -25 (1200 MHz), for hold at the memory inputs
   * - aligner into output staging
     - +214.5 / +24.5
     - +200.5 / +25.1
     - none in either grade: its gates missed their intent, and its inputs take hold buffers
   * - output staging read to the write port
     - +380.8 / +215.6
     - +259.8 / +201.8
     - none in either grade
   * - keystream FIFO read
     - +516.9 / +177.5
     - +408.1 / +164.7
     - none: no path or hold buffer gains
   * - keystream FIFO write
     - +241.7 / +24.4
     - +299.8 / +28.2
     - none: hold buffers at the lower half's inputs (``runs/hold-2.0.rst``)
   * - context read
     - +376.3 / +169.7
     - +289.3 / +155.3
     - context -40 in both grades, which the read gains
   * - context write-back
     - +109.3 / +22.7
     - +130.4 / +27.0
     - context -40 in both grades, for hold at the memory inputs
   * - descriptor read
     - +497.8 / +198.6
     - +422.1 / +188.6
     - none: no path or hold buffer gains
   * - descriptor write
     - +112.6 / +33.3
     - +119.0 / +26.9
     - none: few hold buffers at its inputs
   * - AES round loop
     - +40.7 / +95.2
     - +113.1 / +70.5
     - none: a loop
   * - AES key schedule loop
     - +41.4 / +27.8
     - +62.0 / +35.2
     - none: a loop
   * - aligner fill-level loop
     - +183.5 / +41.1
     - +139.9 / +39.4
     - none: a loop
   * - walker ring slot counter
     - +170.5 / +52.8
     - +149.3 / +49.6
     - none: a loop
   * - AXI read port inputs
     - +74.8 / +23.8
     - +50.8 / +28.6
     - none: a port group
   * - AXI read port outputs
     - +197.3 / +53.3
     - +132.8 / +41.4
     - none: a port group
   * - AXI write port inputs
     - +42.5 / +27.5
     - +32.9 / +22.0
     - none: a port group
   * - AXI write port outputs
     - +163.2 / +46.4
     - +109.9 / +34.8
     - none: a port group
   * - register port inputs
     - +1473.8 / +24.4
     - +1469.8 / +24.3
     - none: a port group
   * - register port outputs
     - +1786.8 / +51.9
     - +1717.5 / +52.3
     - none: a port group


Power grid
----------

M1 rails feed M5 and M6 straps, which rise through M7 straps to an M8 and M9
mesh that carries only supply and forms the block's pins. The M7 straps lie
under the M9 straps and are there because the grid generator does not join
M6 to M8 directly. The macros join the grid on their M4
pins through the M5 straps that cross them. The static drop is held to 2% per
rail with 5 mW for each 256x128, 3 mW for the 64x256 and the 256x64, and 2 mW
for each 128x64 macro.

Test
----

Full scan with synchronous resets: seven balanced core_clk chains on
``scan_in[6:0]`` and ``scan_out[6:0]`` and one reg_clk chain on
``scan_in[7]`` and ``scan_out[7]``. No chain ends on a synchronizer's first
stage. Macros are not scanned, and their enables are held off while
``scan_en`` is high.

The chains are stitched twice. After global placement they are stitched by
location, so that detailed placement and the tree see a scan path of the
right length. After the tree is built they are ordered again along its
leaves (``flow/scan_order.tcl``): each clock net's own registers come first,
then its branches from the latest mean arrival to the earliest, and the
registers of one leaf by nearest neighbour. A shift path then mostly stays
within one leaf or steps to a leaf clocked no later, so it gains hold slack
instead of needing buffers. The order is cut into equal chains, which go to
the scan ports from west to east. In run T17 the chains change leaf 365 times
where the stitch by location changed 7,034 times (in run F8 scan SI
endpoints took 16 hold buffers where release 1.0 took 1,409). Both grades
have seven core_clk chains, five of 2,047 registers and two of 2,046, and one
reg_clk chain of 85 (runs T18 and T21). The spare flops stay off the chains.
