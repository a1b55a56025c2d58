Interface
=========

This chapter gives what is seen at the ports and registers of ``ula``. A
testbench can be written from it alone. All numbers are decimal unless
written as hexadecimal (0x prefix). Byte ``i`` of any 128-bit beat, key or
counter block is carried on bits ``[8i+7:8i]``, so a beat read from address
``A`` holds byte ``A+i`` on lane ``i``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1066.67 MHz (0.9375 ns), or 1200 MHz (0.8333 ns) in the faster grade. Scan clock in shift mode.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asynchronous.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 250 MHz, asynchronous to ``core_clk``. Scan clock in shift mode.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low, asynchronous.
   * - ``axi_rd_arid``
     - out
     - 5
     - core_clk
     - Read ID. IDs 0 to 15 are gather reads, ID 16 is a ring fetch.
   * - ``axi_rd_araddr``
     - out
     - 40
     - core_clk
     - Read address, always a multiple of 16.
   * - ``axi_rd_arlen``
     - out
     - 8
     - core_clk
     - Beats minus one, 0 to 15.
   * - ``axi_rd_arvalid``, ``axi_rd_arready``
     - out, in
     - 1
     - core_clk
     - AR handshake.
   * - ``axi_rd_rid``
     - in
     - 5
     - core_clk
     - Read data ID.
   * - ``axi_rd_rdata``
     - in
     - 128
     - core_clk
     - Read data.
   * - ``axi_rd_rresp``
     - in
     - 2
     - core_clk
     - Read response (OKAY 0, SLVERR 2, DECERR 3; EXOKAY 1 is taken as an error).
   * - ``axi_rd_rlast``
     - in
     - 1
     - core_clk
     - Last beat of a burst.
   * - ``axi_rd_rvalid``, ``axi_rd_rready``
     - in, out
     - 1
     - core_clk
     - R handshake.
   * - ``axi_wr_awaddr``
     - out
     - 40
     - core_clk
     - Write address, always a multiple of 16.
   * - ``axi_wr_awlen``
     - out
     - 8
     - core_clk
     - Beats minus one, 0 to 15.
   * - ``axi_wr_awvalid``, ``axi_wr_awready``
     - out, in
     - 1
     - core_clk
     - AW handshake.
   * - ``axi_wr_wdata``
     - out
     - 128
     - core_clk
     - Write data.
   * - ``axi_wr_wstrb``
     - out
     - 16
     - core_clk
     - Byte strobes. All ones except on the last beat of a transport block whose size is not a multiple of 16.
   * - ``axi_wr_wlast``
     - out
     - 1
     - core_clk
     - Last beat of a burst.
   * - ``axi_wr_wvalid``, ``axi_wr_wready``
     - out, in
     - 1
     - core_clk
     - W handshake.
   * - ``axi_wr_bresp``
     - in
     - 2
     - core_clk
     - Write response, as ``axi_rd_rresp``.
   * - ``axi_wr_bvalid``, ``axi_wr_bready``
     - in, out
     - 1
     - core_clk
     - B handshake.
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Register request level.
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 10
     - reg_clk
     - Byte address. Bits 1 and 0 are ignored.
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Acknowledge level.
   * - ``irq``
     - out
     - 1
     - reg_clk
     - Interrupt, active high level.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan
     - Scan chain inputs and outputs. Chains 0 to 6 are clocked by ``core_clk``, chain 7 by ``reg_clk``.

Every AXI and register-port output is driven straight from a flip-flop.
The R and B channel inputs are taken into a register slice before they are
used, and the ready inputs ``axi_rd_arready``, ``axi_wr_awready`` and
``axi_wr_wready`` are used in the cycle they are sampled. Neither AXI master
issues ARSIZE, ARBURST, AWSIZE or AWBURST, and no write ID is issued: the
system ties them to 16-byte beats (size 4), incrementing bursts (INCR) and
ID 0. Bursts never cross a 256-byte address boundary, so they never cross a
4 KB boundary.

AXI read master
~~~~~~~~~~~~~~~

At most 16 gather bursts (one per ID 0 to 15) and eight ring fetches (all
with ID 16) are outstanding. R beats of different IDs may arrive interleaved in any order;
beats of one ID arrive in order, as AXI requires. ``axi_rd_rready`` is high
whenever the core domain is out of reset, because staging space is reserved
before each AR is issued.

Gather bursts are issued at up to one AR a cycle. A fragment takes one burst
for each 256-byte block that it touches, in address order. The ARs of
consecutive bursts of one subPDU are issued on consecutive cycles when the
subPDU has been dispatched, the next read ID is free, input staging has 16
free rows, no ring fetch is waiting and ``axi_rd_arready`` is high. IDs are
taken in turn from 0 to 15, and after a core reset the first gather burst
takes ID 0. An ID is free again once the aligner has read the rows of its
burst.

The block is sized for a read round trip of up to 256 core_clk cycles from AR
handshake to the last R beat. A longer round trip loses throughput but not
data.

AXI write master
~~~~~~~~~~~~~~~~

Write bursts of a transport block are issued in address order. W beats follow
the order of their AW handshakes, and W data may lead its AW. B responses
return in order because one ID is used.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request/acknowledge handshake on reg_clk.

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` valid, and holds them until ``reg_ack`` is high.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid from the
   same edge and stays valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again in the
   cycle after it samples ``reg_ack`` low.

A write takes effect in the core domain before ``reg_ack`` rises. The host
must not change the request fields while ``reg_req`` is high.

The table gives when ``reg_ack`` rises at the rated clocks (reg_clk 250 MHz,
core_clk 1066.67 MHz or 1200 MHz), for every register and for back-to-back
accesses. The sampling edge is the first reg_clk edge that samples
``reg_req`` high, one cycle after the edge at which a reg_clk host raises it.
A request that meets both resets gets ``reg_ack`` by the later of their two
bounds.

.. list-table::
   :header-rows: 1

   * - Request
     - ``reg_ack`` rises
   * - sampled 16 ns or more after ``core_rst_n`` rises and 12 ns (3 reg_clk
       cycles) or more after ``reg_rst_n`` rises
     - 3 or 4 reg_clk cycles after the sampling edge (at most 16 ns after it,
       20 ns after the edge at which ``reg_req`` was raised)
   * - sampled less than 16 ns after ``core_rst_n`` rises, or held high
       across a core reset
     - at most 32 ns after ``core_rst_n`` rises
   * - sampled less than 12 ns after ``reg_rst_n`` rises, or held high across
       a register reset
     - at most 28 ns (7 reg_clk cycles) after ``reg_rst_n`` rises
   * - raised after the host has lowered an earlier request before its
       ``reg_ack`` (for example a request held high across a register reset
       and lowered after it)
     - at most 28 ns (7 reg_clk cycles) after the earlier request's bound
       above, whichever applies: 48 ns after the edge at which the earlier
       request was raised, 56 ns (14 reg_clk cycles) after ``reg_rst_n``
       rises, 60 ns after ``core_rst_n`` rises

Registers
---------

Every register is 32 bits wide and lives in the core domain. Reserved bits
read as 0 and ignore writes. An address with no register reads 0 and ignores
writes. No read has a side effect, so a read that is repeated after a core
reset (see Resets) is harmless. It returns the value after the reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x554C4103
     - Block identifier (bits 31:8, 0x554C41) and revision (bits 7:0, 3 from
       release 2.1). Release 2.0 reads 0x554C4102, and releases 1.0 to 1.2
       read 0x554C4101.
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``ENABLE``: fetch and process descriptors.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x1
     - Bit 0 ``IDLE``: no transport block open, and nothing fetched, queued or outstanding. Bit 1 ``STOPPED``: stopped by an error. Bit 2 ``CTX_BUSY``. Bit 3 ``CTX_REFUSED``.
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Bit 0 ``DONE``: a transport block completed. Bit 1 ``ERROR``: the ring stopped on an error. Write 1 to clear. An event in the cycle of a write that clears its bit leaves the bit set.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bits 1:0 enable the bits of ``IRQ_STATUS`` onto ``irq``.
   * - 0x014
     - ``RING_BASE_LO``
     - RW
     - 0
     - Bits 31:4 are address bits 31:4 of the ring. Bits 3:0 read 0.
   * - 0x018
     - ``RING_BASE_HI``
     - RW
     - 0
     - Bits 7:0 are address bits 39:32 of the ring.
   * - 0x01C
     - ``RING_SLOTS``
     - RW
     - 0
     - Bits 15:0, the ring size in 16-byte slots (1 to 65535).
   * - 0x020
     - ``RING_POSTED``
     - RW
     - 0
     - Bits 15:0, the slot after the last posted descriptor.
   * - 0x024
     - ``RING_NEXT``
     - RW
     - 0
     - Bits 15:0, the slot of the next descriptor to be dispatched. Written only while ``ENABLE`` is 0 and ``IDLE`` is 1. Other writes are ignored.
   * - 0x028
     - ``BLOCKS_DONE``
     - RO
     - 0
     - Transport blocks completed, failed ones included. Wraps at 2\ :sup:`32`.
   * - 0x02C
     - ``BLOCKS_FAILED``
     - RO
     - 0
     - Transport blocks completed with failed status.
   * - 0x030
     - ``ERROR_CAUSE``
     - RO
     - 0
     - Bits 3:0, the cause of the error that stopped the ring (table below).
   * - 0x034
     - ``ERROR_SLOT``
     - RO
     - 0
     - Bits 15:0, the slot of the descriptor at which dispatch stopped, the first one not dispatched. It is set at each error stop and held until the next one. A write of 0 to ``CONTROL`` leaves it unchanged.
   * - 0x038
     - ``ERROR_BLOCK``
     - RO
     - 0
     - The ``BLOCKS_DONE`` value that the first failed block received at its completion, minus one (its block number). The first failed block is the first to complete with failed status after a reset or after the last write of 0 to ``CONTROL``. The value is set at that completion and held until the next such completion.
   * - 0x040 to 0x05C
     - ``CTX_DATA0`` to ``CTX_DATA7``
     - RW
     - 0
     - Context staging words. ``CTX_DATAn`` is bits ``[32n+31:32n]`` of a context row.
   * - 0x060
     - ``CTX_COMMAND``
     - WO
     -
     - Bits 5:0 bearer index, bit 8 ``WRITE``. A write starts a context read (``WRITE`` 0) or commit (``WRITE`` 1). A write while ``CTX_BUSY`` is 1 is ignored, and the words of a read replace any staging word written before the read completes. A commit from stale staging words is refused (see Core reset alone). Reads return 0.

``RING_POSTED``, ``RING_NEXT`` and ``RING_SLOTS`` count 16-byte slots from the
ring base. Slot ``n`` is at byte address ``RING_BASE + 16n``. The slot after
``RING_SLOTS - 1`` is 0. ``RING_NEXT`` and ``RING_POSTED`` must be written with
values below ``RING_SLOTS``. Other values are taken as written, and the walker
then fetches past the end of the ring. ``RING_BASE_LO``, ``RING_BASE_HI`` and
``RING_SLOTS`` take a write at any time and are used from the next fetch, so
software writes them only while ``ENABLE`` is 0 and ``IDLE`` is 1.

Clearing ``ENABLE`` while the ring runs is an orderly stop. Dispatch goes on
until the transport block that is open has dispatched its last subPDU, then
stops before the next block descriptor. Every read and write already issued
completes, and ``IDLE`` then reads 1. If the open block's remaining
descriptors are not posted, the stop waits for them. Setting ``ENABLE`` again
resumes at ``RING_NEXT``.

An error stop does not clear ``ENABLE``, and setting ``ENABLE`` while
``STOPPED`` is 1 has no effect. An ``ENABLE`` write that takes effect in the
same core_clk cycle as a data-read or write error does not start the ring
either. The walker stays halted and ``STOPPED`` is set, ``RING_NEXT`` equals
``ERROR_SLOT``, and nothing from ``RING_NEXT`` on is read or written.
``STOPPED`` and ``ERROR_CAUSE`` are cleared by writing 0 to ``CONTROL`` and
are then held at 0 until an error. A data-read or write error sets
``STOPPED`` when dispatch reaches the next descriptor boundary (see Errors).
If ``CONTROL`` is written 0 between the error and that boundary, ``STOPPED``
is set after the write.

Interrupt
~~~~~~~~~

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its bit in
``IRQ_ENABLE``. The level is carried to reg_clk by a two-flop synchronizer and
a register, so ``irq`` follows a change of ``IRQ_STATUS`` or ``IRQ_ENABLE``
in 2 to 3 reg_clk cycles plus one core_clk cycle. One completion is enough to raise it.

Descriptor ring
---------------

The ring is a contiguous array of 16-byte slots. A descriptor starts on a slot
and fills one or more whole slots. Its first 64-bit word gives its kind in
bits 1:0. A slot holds two words: the word at the slot's address is word 0.

The walker fetches slots from ``RING_NEXT`` up to, and never beyond,
``RING_POSTED``. A ring fetch is at most four slots (four beats) and never
crosses the end of the ring or a 256-byte boundary. Software posts
descriptors by writing them to memory and then writing ``RING_POSTED``. A
slot can be read as soon as its ``RING_POSTED`` write takes effect, before
``reg_ack`` rises, so its descriptor must be in memory before that write is
made. Software may reuse a slot once ``RING_NEXT`` has passed it and the
block that holds it has completed. A ring with ``RING_POSTED`` equal to
``RING_NEXT`` is empty, so at most ``RING_SLOTS - 1`` slots are posted at
once. A descriptor that would run past ``RING_POSTED`` waits for the rest of
it to be posted.

The descriptors of one transport block, its block descriptor included, must
therefore fit in ``RING_SLOTS - 1`` slots. The block does not check this, and
a larger block, or a descriptor longer than the ring holds, waits for ever.

Block descriptor (kind 1, one slot)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Opens a transport block.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 1:0
     - Kind, 1.
   * - 0
     - 27:8
     - Block size in bytes, 1 to 1,048,575.
   * - 1
     - 39:0
     - Block buffer address, a multiple of 64.

Other bits are reserved and must be 0. A block descriptor with a reserved bit
set, or whose buffer would run past the top of the 40-bit address space
(address plus size above 2\ :sup:`40`), stops the ring with cause ``KIND``.

SubPDU descriptor (kind 0, one to four slots)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One MAC subPDU carrying one IP packet, gathered from 1 to 7 fragments. Word 0
is the header and words 1 to N are the fragments. The descriptor fills
``ceil((N + 1) / 2)`` slots, so a single fragment fits in one slot. An unused
word in the last slot is ignored.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 1:0
     - Kind, 0.
   * - 0
     - 2
     - ``LAST``: the last subPDU of the open transport block.
   * - 0
     - 5:3
     - ``N``, the fragment count, 1 to 7.
   * - 0
     - 6
     - ``POLL``: the RLC poll bit P of an acknowledged-mode bearer. Ignored in unacknowledged mode.
   * - 0
     - 13:8
     - Bearer, the context row 0 to 63.
   * - 0
     - 31:16
     - Cipher offset: packet bytes before it are sent in clear.
   * - 1 to N
     - 39:0
     - Fragment address, any byte address.
   * - 1 to N
     - 55:40
     - Fragment length in bytes, 1 to 65535.

Other bits are ignored. The packet is the fragments' bytes in order. Its
length is the sum of the fragment lengths. Releases 1.0 and 1.1 ignore
``POLL`` and always send P = 0, so software that writes 0 in bit 6 sees the
same transport blocks from every release. Revision 2 of the ``ID`` register
(release 2.0) always honours ``POLL``. Releases 1.1 and 1.2 both read
revision 1, so on those software takes the release from the platform's
description.

A fragment whose bytes would run past the top of the 40-bit address space
(address plus length above 2\ :sup:`40`) stops the ring with cause
``LENGTH``. The subPDU is not dispatched, so none of its reads is issued, and
no read burst ever wraps to address 0.

Bearer context
--------------

The context memory holds 64 rows of 256 bits, one for each bearer. It is not
reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - Key. Byte ``i`` of the 128-NEA2 key is bits ``[8i+7:8i]``.
   * - 159:128
     - ``COUNT``, the PDCP COUNT of the next packet.
   * - 177:160
     - RLC sequence number of the next PDU.
   * - 182:178
     - 128-NEA2 ``BEARER``, 0 to 31.
   * - 188:183
     - MAC logical channel ID, 1 to 32. It is sent as written and not checked.
   * - 190:189
     - RLC mode: 0 unacknowledged (complete SDUs only), 1 acknowledged with 12-bit SN, 2 acknowledged with 18-bit SN. Mode 3 is reserved and acts as mode 2.
   * - 191
     - PDCP SN size: 0 for 12 bits, 1 for 18 bits.
   * - 192
     - Ciphering on.
   * - 193
     - Bearer enabled.
   * - 255:194
     - Reserved, written back unchanged.

For each subPDU the walker reads its bearer's row, uses ``COUNT`` and the RLC
sequence number, and writes back ``COUNT + 1`` and the sequence number plus
one, modulo 2\ :sup:`12` or 2\ :sup:`18` (unchanged in unacknowledged mode).
In mode 1 the header carries sequence number bits 11:0, and the write-back
clears bits 17:12. Consecutive subPDUs of one bearer see each other's updates.

Context access from the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software reads and writes a context row only as a whole, through the eight
staging words.

- A read command copies the whole row into ``CTX_DATA0`` to ``CTX_DATA7`` in
  one memory read, so the words are one consistent snapshot.
- A commit writes all eight words to the row in one memory write.
- Both are placed between two of the walker's read-modify-writes, never
  inside one, so a packet sees either the old row or the new one, never a
  mixture. ``CTX_BUSY`` is 1 from the command until the row access is done
  (at most 8 core_clk cycles).
- A commit to a row whose enabled bit is set is refused while ``IDLE`` is 0,
  which includes the whole time that a transport block is open. Nothing is
  written and ``CTX_REFUSED`` is set until the next command. To
  change a running bearer, clear ``ENABLE``, wait for ``IDLE``, then commit.
  A row that is disabled may be committed at any time.
- A commit is also refused while the staging words are stale, that is from a
  core reset until software writes any ``CTX_DATAn`` or a read command loads
  the words. Nothing is written, ``CTX_BUSY`` stays 0 and ``CTX_REFUSED`` is
  set until the next command. Release 2.0 has no such refusal, and there a
  commit straight after a core reset wrote a row of zeros. To write a zero
  row after a reset, software writes the staging words (zeros) first.
- Both refusals set the same ``CTX_REFUSED``. After a refusal, software writes
  the eight staging words again, or reads the row, before it repeats the
  commit. Clearing ``ENABLE`` and waiting for ``IDLE`` alone does not end a
  refusal of stale words.

Transport block format
----------------------

A transport block is written at its buffer address as a run of MAC subPDUs in
descriptor order, followed by MAC padding. Each subPDU is laid out as below;
multi-byte fields are sent most significant byte first.

.. list-table::
   :header-rows: 1

   * - Part
     - Bytes
     - Content
   * - MAC subheader
     - 2 or 3
     - R = 0, F, LCID, then L, the length of the MAC SDU, which is the RLC header, PDCP header and packet. L takes 8 bits with F = 0 whenever it is at most 255, and 16 bits with F = 1 otherwise. The ``SPACE`` check counts the subheader in this form.
   * - RLC header
     - 1, 2 or 3
     - Unacknowledged mode, complete SDU: one byte 0x00 (SI = 00). Acknowledged mode: D/C = 1, P = ``POLL`` of the descriptor, SI = 00, then the 12-bit SN (2 bytes) or two reserved bits and the 18-bit SN (3 bytes).
   * - PDCP header
     - 2 or 3
     - D/C = 1, reserved bits 0, then the low 12 bits (2 bytes) or 18 bits (3 bytes) of ``COUNT``.
   * - Packet
     - length
     - Bytes before the cipher offset in clear, the rest ciphered when the bearer's ciphering is on.

These follow the NR MAC (3GPP TS 38.321, clause 6.1.2), RLC (TS 38.322,
clause 6.2.2) and PDCP (TS 38.323, clause 6.2.2) data formats for the cases
listed. RLC segmentation is not supported. The transmitter's poll triggers
(TS 38.322, clause 5.3.3) are kept by software, which asks for a poll by
setting ``POLL`` in the subPDU's descriptor.

After the last subPDU, if ``S`` bytes of the block remain, the block is padded:
``S = 0`` needs nothing, otherwise one padding subheader byte 0x3F (LCID 63)
is followed by ``S - 1`` zero bytes. Every byte of the block is written
exactly once, and nothing beyond it.

Ciphering
~~~~~~~~~

The ciphered bytes of a packet are XORed with the 128-NEA2 keystream of
3GPP TS 33.401, Annex B.1.3: AES-128 in counter mode under the bearer's key,
with the counter block ``T1`` made of ``COUNT`` (bytes 0 to 3, most
significant first), ``BEARER`` and the direction bit in byte 4 (``BEARER`` in
bits 7:3, direction 0 for uplink in bit 2), zero bytes 5 to 7, and a 64-bit
block counter in bytes 8 to 15 that starts at 0 for each packet and counts up
by one for each 16 bytes. Keystream byte 0 is XORed with the packet byte at
the cipher offset.

Errors
------

An error stops the ring. Dispatch stops before the descriptor named in
``ERROR_SLOT``; every descriptor before it has been dispatched and runs to
its end. The transport block that is open when dispatch stops is closed at
once with padding and completed as failed. ``ERROR_CAUSE`` takes the first
cause, ``STOPPED`` and ``IRQ_STATUS.ERROR`` are set. While ``STOPPED`` is 1, a
later error only marks its own block failed. An error after ``STOPPED`` has
been cleared stops the ring again with its own cause, also while ``ENABLE``
is 0. An error that arrives in the core_clk cycle in which a write of 0 to
``CONTROL`` clears ``STOPPED`` only marks its block failed, so software
clears ``CONTROL`` only once ``IDLE`` reads 1, when no error is left to come.

.. list-table::
   :header-rows: 1

   * - Cause
     - Name
     - Condition
   * - 1
     - ``RING_READ``
     - A ring fetch returned an error response. Dispatch stops at the descriptor that holds the first slot of that fetch not yet dispatched, which can start in an earlier slot. An error response that arrives after dispatch has stopped (at the boundary of an orderly stop, or at an error stop) is ignored, and those slots are fetched again when ``ENABLE`` is set.
   * - 2
     - ``DATA_READ``
     - A gather read returned an error response. The block that holds those bytes is failed; its bytes are written as read.
   * - 3
     - ``WRITE``
     - A write response was an error. That block is failed.
   * - 4
     - ``KIND``
     - A descriptor's kind is 2 or 3, or a block descriptor has size 0, an address that is not a multiple of 64, a reserved bit set, or a buffer that runs past the top of the address space.
   * - 5
     - ``FRAGMENTS``
     - A subPDU's fragment count is 0.
   * - 6
     - ``LENGTH``
     - A fragment length is 0, a fragment runs past the top of the address space, or the MAC SDU is longer than 65535 bytes.
   * - 7
     - ``OFFSET``
     - The cipher offset is not below the packet length, whether ciphering is on or not.
   * - 8
     - ``SPACE``
     - The subPDU does not fit in the block's remaining space.
   * - 9
     - ``BEARER``
     - The bearer is not enabled.
   * - 10
     - ``COUNT``
     - The bearer's ``COUNT`` is 0xFFFFFFFF. That value is never used, so no counter block repeats under one key.
   * - 11
     - ``SEQUENCE``
     - A subPDU arrives with no open block, or a block descriptor arrives while one is open.

A descriptor that meets several conditions stops the ring with one cause, the
first in this order:

#. The descriptor's own fields: ``KIND``, ``FRAGMENTS``, or ``LENGTH`` for a
   fragment of length 0 or past the top of the address space. At most one of
   these can apply to one descriptor.
#. For a block descriptor, ``SEQUENCE`` while a block is open.
#. For a subPDU, in turn: ``OFFSET``, ``SEQUENCE`` with no open block,
   ``BEARER``, ``LENGTH`` for a MAC SDU over 65,535 bytes, ``SPACE`` and
   ``COUNT``.

For example, a subPDU of a bearer whose ``COUNT`` is 0xFFFFFFFF that does not
fit in the block's remaining space stops the ring with ``SPACE``, and one of a
disabled bearer with a cipher offset beyond its packet stops it with
``OFFSET``.

For cause 2 or 3 dispatch stops at the next descriptor boundary, which can lie
several descriptors past the failed block: all dispatched descriptors finish
and their blocks complete (each failed block counted in ``BLOCKS_FAILED``).
Descriptors of blocks after the failed one have already consumed ``COUNT``
values and RLC sequence numbers. To replay, software waits until ``IDLE``
reads 1, reads the ``ERROR_BLOCK`` number, clears ``CONTROL``, takes from its
own records the ``COUNT`` and sequence number that the failed block's first
subPDU of each bearer was given, commits them to the contexts, writes
``RING_NEXT`` to the failed block's descriptor and sets ``ENABLE``.
``IDLE`` reads 1 only once every dispatched block has completed and been
counted, so ``BLOCKS_DONE``, ``BLOCKS_FAILED`` and ``ERROR_BLOCK`` then
include the failed block, and no read or write is left whose error would set
``STOPPED`` again after ``CONTROL`` is cleared. ``CONTROL`` is cleared before
``RING_NEXT`` is written, because a write to ``RING_NEXT`` while ``ENABLE``
is 1 is ignored. Blocks are completed in order, so the block numbers of
completions identify the descriptors.

Completion
----------

A transport block is complete when the B response of its last write burst has
returned. ``BLOCKS_DONE`` then counts up, ``BLOCKS_FAILED`` too if the block
failed, and ``IRQ_STATUS.DONE`` is set, all two core_clk cycles after the B
handshake. Fragment buffers of a block may be reused by software once that
block is complete.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are each synchronized into their own domain
and used as synchronous resets. Each clock must run during its reset for at
least four cycles.

Core reset alone
~~~~~~~~~~~~~~~~

Within three core_clk cycles of ``core_rst_n`` falling, every AXI valid and
ready output is low, and they stay low until three cycles after it rises. The
AXI partners must be reset by the same ``core_rst_n``, so no transaction
survives on either side and no response from before the reset may arrive after
it. Every register returns to its reset value. Context memory contents
survive. A register request pending or first made during the core reset gets
no acknowledge until the reset ends. It is then carried out within the bound
given under Register port, and an access that was under way when the reset
came is carried out again (writes are repeated with the same data). An
acknowledge already under way when the reset starts can still rise in its
first three reg_clk cycles. A write that it acknowledges may then be undone by
the reset, and a context command that it acknowledges may not be carried out.
Software must then program the ring again.

The reset clears ``CTX_DATA0`` to ``CTX_DATA7`` and marks them stale. A
``CTX_COMMAND`` commit that is pending during the reset, or repeated after
it, is therefore refused and writes nothing more: ``CTX_BUSY`` stays 0 and
``CTX_REFUSED`` reads 1. The row then holds its old contents or the committed
ones, since the first pass of the access may have written it before the
reset. A commit acknowledged as the reset starts may not be carried out at
all, and a read command may be lost the same way, leaving the staging words
at 0. In release 2.0 a repeated commit wrote the cleared words, a row of
zeros that disables the bearer.

Any staging write ends the stale state, so the refusal does not cover a
reset that meets the staging writes themselves. A reset between two of the
eight writes, or during one that is repeated after it, leaves the words
written before it at 0, and a commit after the remaining writes is carried
out with them. After any core reset, software therefore starts each context
update again from the first staging write (or from the read of the row), and
repeats a read command that the reset met before it uses the words.

Scan shift changes every register, the stale flag included, and the context
memory can be written in the first core_clk cycles after ``scan_en`` falls.
Context rows do not survive scan test, and a core reset follows it.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

Within three reg_clk cycles of ``reg_rst_n`` falling, ``reg_ack`` and ``irq``
are low, and they stay low, with no request taken, until the reset ends.
The core domain runs on. An access under way completes in the core
domain, and its acknowledge is dropped. After the reset the port takes a new
request only once the core side reads idle. A request held high across the
reset is then carried out, and ``reg_ack`` rises within the bound given under
Register port. A request that the host drops before its acknowledge, as it
may when it is reset itself, gets no acknowledge, and it delays the host's
next request (see Register port).
