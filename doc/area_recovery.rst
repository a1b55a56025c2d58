Area recovery in the command FIFOs
==================================

The four 16-entry command FIFOs of release 1.0 hold 6,664 flops and 23,478
of the 76,631 cells at synthesis. Most of those flops carry data that the
consumer already holds or that one command kind never uses. This change
takes that data out of the FIFOs. Function, FIFO depths, rates, the ports
and the registers stay as in release 1.0, and every outcome stated in
:doc:`interface` is unchanged. The goal is a standard-cell area at least 10%
below release 1.0: at most 9,784 um2 at synthesis (10,871 um2) and at most
11,524 um2 after routing (12,805 um2).

Keystream commands
------------------

In release 1.0 each keystream command carries the 128-bit key of its bearer,
which costs 2,048 flops over 16 entries. Keys change only with the bearer
row, so the commands now carry a 3-bit index into an eight-slot key store
between the walker and the keystream unit.

.. list-table::
   :header-rows: 1

   * - Slot field
     - Bits
     - Use
   * - key
     - 128
     - the key as read with the context row
   * - bearer
     - 5
     - the 128-NEA2 ``BEARER`` of the row
   * - row
     - 6
     - the context row that filled the slot
   * - match
     - 1
     - the slot may be shared by a later command of the same row
   * - users
     - 5
     - commands that hold the slot, 0 to 17 (16 queued, counting the FIFO's
       head register, and one in the keystream unit)

A keystream command keeps ``COUNT`` (32 bits), the block count (12 bits) and
the slot (3 bits), 47 bits in place of 177.

When the walker posts a keystream command, the store looks for a slot whose
``match`` is set and whose row is the descriptor's row. On a hit the command
takes that slot. Otherwise the lowest slot with no users is filled with the
key and ``BEARER`` of the context row that the walker read for this
descriptor, so the key is exactly the one release 1.0 would have carried.
When every slot is in use and none matches, the keystream command waits in
the walker's dispatch stage, exactly as it waits for a full FIFO, while the
descriptor's fragment and aligner commands may already be posted. The slot
is taken when the command is posted, not when the descriptor is checked, so
two descriptors checked in successive cycles never count on one free slot.
The wait always ends, because each queued command frees its slot when the
keystream unit finishes it, and that never depends on the waiting
descriptor.

A slot's users count rises when a command takes it and falls when the
keystream unit has issued the command's last counter block. The AES units
take the key at the issue of a block and then run from their own round-key
registers, so the keystream unit reads the key and ``BEARER`` from the slot
of the command in progress and its own 128-bit key register goes. Eight
slots cover every context row that the longest queue holds in the bench's
traffic (six bearers in the small-packet run). More rows in flight only make
dispatch wait.

A register-port context commit is the only event that changes a key, and it
succeeds while the block is busy only on a row that is disabled in memory,
which no queued keystream command can use. At a commit every slot still
loses ``match``, so no command posted after it shares a
slot filled before it. A descriptor that sits in the walker's dispatch stage
during a commit was read before it, so its command fills a fresh slot with
``match`` clear. Commands already queued keep the key they were posted with,
as in release 1.0. The store is reset with the core domain, together with the
FIFOs.

Aligner commands
----------------

An aligner command is one of three kinds, and each kind uses its own fields.
The fields now overlay one 72-bit field.

.. list-table::
   :header-rows: 1

   * - Kind
     - Fields in the shared bits
     - Other fields
   * - SUBPDU
     - subheader bytes [71:0]
     - subheader length (4), cipher offset (16), cipher (1)
   * - OPEN
     - block address [39:6] in [33:0], block size in [53:34]
     - none
   * - CLOSE
     - failed in [0]
     - none

The payload length is removed, because the aligner follows the placement
records and never reads it. Block addresses are 64-byte aligned, so address
bits 5:0 are not carried. The command is 95 bits with its 2-bit kind, against
172 in release 1.0 (153 after synthesis removed the bits it found constant or
unread).

Placement records
-----------------

The gather reader assigns read tags and staging rows in order: each burst
takes the next tag and the rows that follow the previous burst's. The
aligner takes the records in the same order, so it keeps its own tag and row
counters, reset with the core domain, and the record drops its tag (4 bits)
and first row (9 bits). A record keeps the beat count, the first and last
lanes, and the fragment and packet end flags, 15 bits in place of 28.

Fragment commands
-----------------

Fragment commands keep all 57 bits. The gather reader needs the full
address, the length and the last-fragment flag of every fragment.

Expected size
-------------

.. list-table::
   :header-rows: 1

   * - FIFO
     - Release 1.0 flops
     - Planned flops
   * - keystream commands, with the key store
     - 2,846
     - 766 + 1,160
   * - aligner commands
     - 2,446
     - 1,534
   * - placement records
     - 446
     - 254, and 13 for the aligner's tag and row counters
   * - fragment commands
     - 926
     - 926

Each FIFO figure includes its 14 control flops. After synthesis in release
1.0 an aligner command holds 152 bits and a placement record 27, because the
fragment end flag is never read. The plan removes about 2,000 flops with
their write and read multiplexers, and the keystream unit's 128-bit key
register, which is near 1,100 um2 at synthesis. A trial synthesis of the
parts put the saving at about 1,116 um2 against the 1,087 um2 that the goal
asks, so the margin is small. The aligner sequencer's copy of the command
can shrink with the overlay (57 flops) if more is needed. The key now
reaches the first round key through the store's eight-way select, which took
about 30 ps from that path in the trial synthesis. If the path misses, the
key register returns, loaded from the store when the command is accepted, and
the saving falls by about 60 um2. The figures measured after synthesis
replace these in the specification's cell count.

Cases
-----

Each case below must give the release 1.0 outcome.

- A register-port commit to a disabled row while commands posted with the
  row's old key are queued. A row with queued commands was enabled when it
  was read, and a commit to an enabled row is refused while the block is
  busy, so the row cannot have been disabled in between. Were it so, the
  queued commands would keep their slot and the old key, and the first
  command after the row is enabled again fills a new slot with the new key,
  because the commit cleared ``match``.
- A core reset with keystream commands queued and a block in flight. The
  store, the FIFOs and the counters are reset together, and no slot is held
  after the reset.
- An error stop (cause ``KIND``, ``LENGTH`` or an ``RRESP`` error) with
  commands queued. Release 1.0 lets the queued commands run out, and each
  releases its slot when the keystream unit finishes it.
- ``COUNT`` wrap. The walker stops the ring before it posts the command, so
  the store is not touched.
- Two bearers alternating on every subPDU. Two slots are in use and every
  command hits one of them, so dispatch never waits on the store.
