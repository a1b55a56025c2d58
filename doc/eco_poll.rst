RLC poll bit ECO
================

Release 1.2 sets the RLC poll bit P of an acknowledged-mode subPDU from bit 6
of its descriptor's word 0 (``POLL``), as the interface specification gives
it. The change is made as an ECO on release 1.1's routed database, so that the
outline, the pins, the hand-off abstract and every placed cell stay as they
are. Its scripts and make targets run at commit 5e2d89f. Later RTL holds the
change, and each grade is laid out from it. The ECO is the patches in ``eco/``, the
patch search ``flow/eco_cones.py`` and the stage ``flow/eco_poll.tcl``, with
the sign-off configuration ``signoff/ula_poll.toml``.

RTL change
----------

The walker parses word 0 of a subPDU descriptor in its head state and keeps
the fields until the descriptor's last fragment word pushes the parsed record
into the two-entry queue. ``POLL`` follows the same path as ``LAST``:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Loaded
   * - ``parse_poll``
     - 1
     - with the other head fields, from word 0 bit 6, when the head word is taken
   * - ``queue[0].poll``, ``queue[1].poll``
     - 1 each
     - with the rest of the record, when the record is pushed into that entry

The field is the record's top bit (bit 128), so the bit indices of the other
record fields, and the names of their registers, do not change. The check
stage reads the queue head's ``poll`` while it builds the headers. For mode 1
(AM, 12-bit SN) and modes 2 and 3 (AM, 18-bit SN) bit 6 of the RLC header's
first byte is ``head.poll``; for mode 0 the RLC header stays 0x00. The RLC
header's first byte lies at byte 2 of the packed subheaders behind a 2-byte
MAC subheader and at byte 3 behind a 3-byte one, so P lands in bit 22 or
bit 30 of the 72-bit header field that the aligner command carries. No other
register, command field or unit changes. The aligner copies the header bytes
as data, so it needs no change.

A block descriptor's bit 6 is one of its reserved bits, which stop the ring
with cause ``KIND``. The ``poll`` that a block record carries is read in the
check stage but dropped by the command stage's select, which takes the block
fields for a block record.

Netlist change
--------------

The patched RTL is synthesized on its own (``make eco-synth``), and the
netlist is the reference for equivalence. It differs from release 1.1's in
thousands of gates, because synthesis restructures freely, so it is not laid
out. Instead ``flow/eco_cones.py`` compares it with the routed database:

- Registers match by name. A register of the new netlist that the database
  lacks is new. A register whose next-state function differs between the two
  is changed.
- Functions are compared by simulating both netlists on the same random
  values of every register output, memory output and input port (4,096
  patterns).
- For each new or changed register, the fan-in cone of its next state is
  copied from the new netlist and stops at any net whose values the database
  already has, choosing the matching net whose driver is nearest.

A match only chooses what to copy. Sign-off's equivalence check then proves
the patched database against the new netlist, register by register.

On release 1.1's database (run E2 of the stage) the search finds the
three new registers and two changed ones, ``w_data[22]`` and ``w_data[30]``
of the walker's command stage, and copies 15 gates:

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - 3 scan flops (SDFHx1)
     - ``parse_poll``, ``queue[0].poll``, ``queue[1].poll``
   * - AO32, INV
     - the load-or-hold select of ``parse_poll``, with the walker's existing head-capture enable
   * - OAI22; AO32, INV
     - the load-or-hold selects of the two queue entries, with the existing push enables
   * - OA22, OR3, OA222, OA332, INV
     - the head's ``poll``, qualified by the RLC mode, into the next state of ``w_data[22]``
   * - OA332, AO32, AO332, INV, INV
     - the same into the next state of ``w_data[30]``

The two gates that drove the old next states of ``w_data[22]`` and
``w_data[30]`` are left in place without a load. Removing them would move no
other cell, but they are kept so that no cell of the frozen database is
removed.

Placement, clock and scan
-------------------------

Every cell of the database is locked while the new cells are legalized. Each
new cell starts at the centre of the cells that it connects to and is
legalized into the nearest free sites, after the fill cells are taken out. In
E2 the registers sit at about (95, 131) um beside the walker's parse
registers, and the gates between there and ``w_data`` at (124, 140) um.

Each new register joins the clock leaf, the scan enable and the scan chain of
the nearest scan register of the walker, and is stitched into the chain right
after it. Only a register whose output drives exactly one scan input directly
is taken, so no chain end moves and no new register ends a chain. In E2 all
three hang on the leaf net that clocks ``parse_left`` and ``parse_frags``, an
unscheduled leaf, and all three join chain 3, after ``parse_left[2]``,
``parse_frags[2]`` and ``parse_frags[1]``. Chain 3 grows from 2,046 to 2,049
registers and its scan output turns from true to inverted, since the scan
flops have only an inverted output. The chains then hold 2,046 to 2,049
registers. The stage traces every chain from its scan input and writes the
lengths for the scan shift check.

Routing and repair
------------------

The nets of new pins and of the rewired next states are routed again by
incremental global routing and detailed routing, and the fill is placed
again. The touched endpoints are timed before routing, and repair runs only if
one of them misses: setup at the slow corner, or hold at the fast one below
the flow's 10 ps margin. Repair may add buffers and resize new cells only,
because every cell of the database is marked don't-touch while it runs.

Timing of the touched paths
---------------------------

From the ECO stage's own reports at the base's parasitics (before) and at the
ECO's extraction (after), E2:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - ``w_data[22]``
     - 277.6 ps
     - 145.0 ps
     - 33.9 ps
     - 53.9 ps
   * - ``w_data[30]``
     - 265.3 ps
     - 158.1 ps
     - 38.6 ps
     - 69.8 ps
   * - ``parse_poll``
     - new
     - 185.2 ps
     - new
     - 71.2 ps
   * - ``queue[0].poll``
     - new
     - 206.5 ps
     - new
     - 49.1 ps
   * - ``queue[1].poll``
     - new
     - 193.7 ps
     - new
     - 69.8 ps

The worst path of the design (+35.0 ps at SS in sign-off, the
``axi_wr_awready`` input into the writer) is not touched.

Frozen items
------------

``signoff/ula_poll.toml`` starts from release 1.1's routed database and keeps
its ports, placement, pins, pin order, outline and clock tree. The fill cells
(``FILLER_*``) give way to the new cells and are placed again, and the three
new registers are new sinks of the clock tree, so both are excepted. The
ECO's own goals are no cell moved or removed, at most 22 cells added (18 in
the plan, with four for hold or slew buffers that a later extraction could ask
for) and at most 82 nets routed again. The stage routes 55 nets again, and
sign-off counts 68 whose wires differ from the start, since the router also
moves some neighbours. The margin is again 14.

No spare cells
--------------

Release 1.1 holds no spare cells, so the change can't be made in metal
alone: three flops and fifteen gates are placed in base layers. A
metal-only change would need spares placed at release time with their inputs
tied. Remapped onto simple gates, this change needs three flops and about 38
gates, 11 of them inverters, within the 40 by 25 um that its cones span. A
group of three scan flops, four inverters, three NAND2, three NOR2, two AOI22,
two OAI22 and a buffer takes about 2.3 um2. One group every 20 um in both
directions (about 90 groups, 210 um2 or 1.8% of the cell area) puts a group
within 14 um straight of any point, and gives this change the four groups
that lie where its cones sit, with some gates to spare. Cells with more inputs
(AO32, OA332) would come from several spares each.

Tests
-----

The model patch (``eco/poll_model.patch``) gives the RLC header's first byte
P from bit 6 of the descriptor for modes 1 to 3. The testbench patch
(``eco/poll_tb.patch``) lets the descriptor builder set ``POLL`` at a given
share, 0 by default, so that every existing run builds the same words and
draws the same random numbers as before. It adds the run ``test=poll``,
which the ECO's configuration runs as ``+test=context+poll`` among the
twelve runs:

- one block for each RLC form (UM, AM with 12-bit SN, AM with 18-bit SN,
  mode 3), with ``POLL`` alternating on consecutive subPDUs of the bearer,
  behind 2-byte and 3-byte MAC subheaders, and set on the last subPDU of the
  block;
- random blocks on every bearer with ``POLL`` set at random on half the
  subPDUs;
- a subPDU with ``POLL`` set that stops the ring (a disabled bearer, a
  zero-length fragment), and the replay of its block;
- a core reset in mid-traffic, and the same descriptors posted again;
- slow reads under many short subPDUs, so that the walker's two-entry queue
  is full while the next descriptor is parsed.

The run counts each case with ``POLL`` set and fails if any count is 0. It
fails on release 1.1's RTL and on the three planted faults of the ECO's
configuration.

Review cases
------------

The plan was reviewed against the interface specification and the
specification. The faults found, and the cases worked through it, are in the
design review table (rows P1 to P6) with the test or run that covers each.
