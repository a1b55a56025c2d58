Context commit refusal ECO
==========================

Release 2.1 refuses a ``CTX_COMMAND`` commit whose staging words a core reset
has cleared, and reads revision 3 in ``ID``. The change is made in metal alone
on both grades' release 2.0 routed databases (``build/flow/eco.odb`` and
``build/flow_1200/eco.odb``), from the spare cells that release 2.0 placed for
it. Every cell, filler and tap keeps its master, place and orientation. Its
scripts and make targets run at commit 5e2d89f, where the frozen design
(``rtl/``, ``model/``, ``tb/``, the flow and ``signoff/ula.toml`` and
``signoff/ula_1200.toml``) rebuilds release 2.0. Later RTL holds the change,
and each grade is laid out from it.

Function
--------

The register bank gains one register, ``ctx_stale``. The core reset sets it,
and a write of any ``CTX_DATAn`` or the load of a read command clears it. A
commit (``WRITE`` 1) that finds it set is refused in the register bank: no
command goes to the walker's context port, ``CTX_BUSY`` stays 0 and
``CTX_REFUSED`` is set until the next command. A commit that is pending in the
register port during the core reset is repeated after it and is refused there.
``ID`` bit 0 reads 1.

.. list-table::
   :header-rows: 1

   * - Register
     - Next state in release 2.1
   * - ``ctx_stale`` (new)
     - 1 in reset, else 0 after a staging write or a read's load, else held
   * - ``ctx_cmd_valid``
     - release 2.0's, and 0 for a commit from stale words
   * - ``ctx_busy``
     - release 2.0's, and 0 for a commit from stale words
   * - ``ctx_refused_flag``
     - release 2.0's, and 1 for a commit from stale words
   * - ``bus_rdata[0]``
     - release 2.0's, and 1 for a read of ``ID``

The RTL change is ``eco/ctx_rtl.patch``. The model needs no change, because
it models packets and not registers. ``eco/ctx_tb.patch`` sets the expected
``ID`` and adds the run ``ctx_reset`` (see Tests).

Logic that the change needs
---------------------------

The patched RTL is synthesized per grade (``make eco-synth``). The patch
search (``make ctx-search``, ``flow/eco_cones.py``) compares each synthesis
with that grade's routed database on 65,536 random patterns of every register
output, memory output and input port. In both grades it finds the one new
register and the four changed ones of the table above, and nothing else. Its
cone copy takes 33 library gates in each grade (AND2, AND3, OR3, OA332, AO221
and others), because it copies the synthesis of the new logic down to nets
that the database already has.

A refusal needs a commit to the command word with ``WRITE`` set while
``ctx_stale`` is 1, a condition that 4,096 patterns hit too rarely. The first
search with 4,096 patterns (the count that release 1.2 used) missed the three
context registers in grade 1066, so the search now takes 65,536.

The gates are then written again in the spare kinds as a plan,
``eco/ctx_spares.txt``, and ``flow/eco_spares.py`` binds the plan's inputs to
each grade's nets. An input is the next-state or output net of a named
register, or a net found by its function of register outputs. Of several equal
nets, the one whose wire stays on M4 or below is taken first, then the nearest.
Before anything is laid out, the script checks every changed and new next
state against the grade's synthesis of the patched RTL, on the same 65,536
patterns. No pattern differs in either grade. Sign-off's ``equiv`` check then
proves the result.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
   * - ``ctx_stale``
     - SDFHx1
   * - staging write (write strobe, word 0x10 to 0x17)
     - AO32x1 as a three-input AND, its B inputs left tied
   * - ``ctx_stale`` held, set by reset, cleared by a write or a load
     - NOR2x1, AO32x1
   * - commit from stale words (``bus_wdata[8]`` and ``ctx_stale``)
     - NOR2x1
   * - ``ctx_cmd_valid``, ``ctx_busy``, ``ctx_refused_flag``
     - OA22x2, INVx1 and AOI22x1, AO32x1
   * - ``bus_rdata[0]`` set by a read of word 0
     - INVx1, OAI22x1

Eleven spares in all: one flop and ten gates. The nets that the plan binds
differ between the grades, since their netlists differ, but each function
exists as a net in both. The old next-state gates of the four changed
registers keep driving the new gates, so none is left without a load.

Spare cells taken
-----------------

Each cell takes the free spare of its kind nearest the centre of the pins that
it joins. The scripts find spares by query (``spare_*`` with every input on a
tie net and no output connected), so a later change takes what is left. The
distance is from the spare to the centre of the pins of its cone (runs E3 and
E4 of ``runs/eco-ctx.rst``).

.. list-table::
   :header-rows: 1

   * - Function
     - Grade 1066
     - Grade 1200
   * - ``ctx_stale``
     - ``spare_6_1_1_SDFHx1``, 13.1 um
     - ``spare_6_1_1_SDFHx1``, 13.8 um
   * - staging write
     - ``spare_6_1_2_AO32x1``, 4.1 um
     - ``spare_5_1_2_AO32x1``, 12.0 um
   * - stale held
     - ``spare_6_1_7_NOR2x1``, 1.8 um
     - ``spare_5_1_7_NOR2x1``, 1.6 um
   * - stale next
     - ``spare_5_1_2_AO32x1``, 19.1 um
     - ``spare_6_1_2_AO32x1``, 20.8 um
   * - stale commit
     - ``spare_5_1_7_NOR2x1``, 9.7 um
     - ``spare_6_1_7_NOR2x1``, 17.0 um
   * - ``ctx_cmd_valid``
     - ``spare_5_1_3_OA22x2``, 15.1 um
     - ``spare_5_2_3_OA22x2``, 14.7 um
   * - ``ctx_busy``
     - ``spare_5_1_9_INVx1``, 14.5 um; ``spare_5_1_4_AOI22x1``, 10.3 um
     - ``spare_5_1_9_INVx1``, 13.4 um; ``spare_5_1_4_AOI22x1``, 13.8 um
   * - ``ctx_refused_flag``
     - ``spare_5_2_2_AO32x1``, 18.9 um
     - ``spare_5_2_2_AO32x1``, 20.9 um
   * - ``bus_rdata[0]``
     - ``spare_7_1_8_INVx1``, 6.1 um; ``spare_7_1_5_OAI22x1``, 9.7 um
     - ``spare_7_1_9_INVx1``, 4.5 um; ``spare_7_1_5_OAI22x1``, 5.2 um

The register bank lies between tiles 5_1 (about 44, 152 um), 6_1 (about 43,
180 um), 7_1 (about 45, 208 um) and 5_2 (about 69, 152 um). Left after the
change, in each grade: 95 of 96 SDFHx1, 45 of 48 AO32x1, 47 of 48 OA22x2,
AOI22x1 and OAI22x1, 48 of 48 NAND2x1 and BUFx2, 46 of 48 NOR2x1 and 94 of 96
INVx1. The placement check counts them by kind and tile.

Scan
----

``ctx_stale`` is stitched into a chain in metal. It joins a shortest core_clk
chain, so the chains stay balanced, after that chain's register nearest to it
whose output drives the next scan input directly and whose output net has no
wire above M4, since that net is routed again. It takes that register's scan
enable and drives the scan input that the register drove. Its clock pin stays
on the core_clk leaf that the tree builder gave the spare flop in release
2.0, so the clock tree is unchanged.

.. list-table::
   :header-rows: 1

   * - Grade
     - Chain
     - After
     - Link
     - Chains after the change
   * - 1066
     - 6, 2,046 to 2,047
     - ``u_key_store.slot_bearer[0][1]``
     - 51.2 um
     - seven of 2,047 and 85
   * - 1200
     - 1, 2,046 to 2,047
     - ``u_walker.fetch_line[32]``
     - 42.0 um
     - seven of 2,047 and 85

The chain's scan output turns from true to inverted, since the spare flop has
only an inverted output, so test patterns are made again for each grade. No
register is left off a chain, and scan coverage is unchanged. The stage
traces every chain from its scan input for the scan shift check.

Timing of the touched paths
---------------------------

Slack in ps from ``make ctx-report`` (``flow/eco_touched.tcl``) on release
2.0's database and extraction (before) and on the ECO's (after), setup at SS
and hold at FF, runs E3 and E4. The new register's scan input and the scan
input that it now drives are given after the change.

.. list-table::
   :header-rows: 1

   * - Grade 1066
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - ``ctx_cmd_valid``
     - 378.7 to 255.9
     - 90.4 to 99.5
     - 9,336.6 to 9,216.7
     - 90.4 to 68.3
   * - ``ctx_busy``
     - 346.5 to 181.7
     - 55.2 to 89.7
     - 9,316.0 to 9,154.2
     - 55.2 to 77.4
   * - ``ctx_refused_flag``
     - 448.5 to 232.4
     - 44.6 to 77.0
     - 9,418.2 to 9,205.1
     - 44.6 to 77.0
   * - ``bus_rdata[0]``
     - 236.9 to 165.1
     - 46.2 to 51.2
     - 9,224.7 to 9,151.9
     - 46.2 to 51.2
   * - ``ctx_stale``
     - 429.7
     - 90.2
     - 9,311.1
     - 90.2
   * - scan input of ``ctx_stale``, of the next register
     - 657.5, 633.1
     - 45.4, 61.0
     - 9,720.0, 9,695.6
     - 45.4, 61.0

.. list-table::
   :header-rows: 1

   * - Grade 1200
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - ``ctx_cmd_valid``
     - 393.8 to 278.3
     - 72.4 to 94.0
     - 9,501.7 to 9,386.2
     - 72.4 to 51.7
   * - ``ctx_busy``
     - 392.1 to 258.8
     - 52.2 to 88.7
     - 9,496.3 to 9,363.1
     - 52.2 to 88.7
   * - ``ctx_refused_flag``
     - 297.4 to 161.9
     - 55.0 to 85.7
     - 9,404.2 to 9,268.8
     - 55.0 to 85.7
   * - ``bus_rdata[0]``
     - 178.6 to 95.6
     - 38.3 to 55.1
     - 9,284.6 to 9,201.7
     - 38.3 to 55.1
   * - ``ctx_stale``
     - 377.5
     - 40.5
     - 9,486.2
     - 40.5
   * - scan input of ``ctx_stale``, of the next register
     - 577.2, 520.9
     - 41.2, 66.8
     - 9,743.9, 9,687.6
     - 41.2, 66.8

Every touched path keeps at least 95 ps of setup at SS and 40 ps of hold at
FF, above the flow's 10 ps hold margin, so no hold buffer is needed and no
spare buffer is taken. The scan link before the new register loses its old
load, and the next register's scan input gains hold. The worst paths of the
design are not touched. The flow's whole-design figures are release 2.0's in
each mode: func setup +40.3 ps (grade 1066) and +22.2 ps (grade 1200) at SS,
hold +11.0 ps at FF, and shift setup +4,483.4 and +4,457.3 ps.

Layers and masks
----------------

The stage connects the spares and routes again every net that lost a pin:
the four old next-state nets, four tie nets and the scan link. A net that only
gained a pin keeps its wire, and the router adds the branch. Global routing
keeps the change's nets to M2 to M4. Detailed routing is not given a top
layer, because the router then routes anew every net with wire above it (run
E3a: 9,888 nets and 106,657 violations). Of several nets that carry an input
that the plan needs, the one with no wire above M4 is taken first.

``flow/eco_layers.py`` compares the wiring of the start and the ECO database
net by net (runs E3 and E4):

.. list-table::
   :header-rows: 1

   * - Grade
     - Nets with changed wiring
     - Layers changed
     - Nets on M5
   * - 1066
     - 33
     - M1 to M5, V1 to V4
     - 4
   * - 1200
     - 30
     - M1 to M5, V1 to V4
     - 1

M5 and V4 change only on long nets that the change taps (address bit 5, the
write strobe and the context load) and on a neighbour, where the router joined
the new branch to existing M5 wire or laid a stretch of it again. M6 to M9
and V5 to V8, which hold the clock tree's trunks and the power grid, are
unchanged, and sign-off's ``frozen`` check holds them so. A respin of the
metal layers would make nine masks, M1 to M5 and V1 to V4. Keeping to M4 would
save two masks, but the inputs on those nets have no other net in either
grade.

Ring register limits (G15)
--------------------------

The fix that G15 names was written as a patch on top of this change and
searched against grade 1066's database (run G15-1 in ``runs/eco-ctx.rst``).
The patch refuses writes of ``RING_BASE_LO``, ``RING_BASE_HI`` and
``RING_SLOTS`` unless ``ENABLE`` is 0 and ``IDLE`` is 1, and writes of
``RING_NEXT`` and ``RING_POSTED`` not below ``RING_SLOTS``. The search finds
69 changed registers (every bit of the ring base, size and posted count, and
``ring_next_write``) and copies 113 gates for them. Estimated in spare kinds:

.. list-table::
   :header-rows: 1

   * - Part
     - Spares (estimate)
     - Fits in metal
   * - writes of the base and size refused while running
     - about 9 (NAND2, NOR2, INV, BUF), on the three load-enable roots, within 30 um
     - yes, two gate levels behind 283 to 436 ps of setup slack
   * - ``RING_NEXT`` and ``RING_POSTED`` below ``RING_SLOTS``
     - about 30 for the 16-bit compare, 22 of them AO32x1 (one a tile), nine or more levels deep
     - no: the AO32x1 left sit one a tile out to 100 um, and the compare's delay would exceed the 277 ps of setup slack at ``ring_posted`` in the fast grade

Copied as the search gives it, the fix would take about 142 spares, 100 of
them AO32x1 against 45 left. The base and size part would fit a later change
in metal alone; the compare belongs in the next full layout. These counts are
estimates from the search, not a mapped and checked plan.

Tests
-----

The testbench patch adds the run ``ctx_reset``. A core reset meets a commit's
register access at every reg_clk offset from 4 cycles before ``reg_req`` to
10 after it, in eight steps each, and every row read back afterwards must hold
its old contents or the committed ones. After a reset, a commit with no staging
write and no read must read ``CTX_BUSY`` 0 and ``CTX_REFUSED`` 1, and a
commit after a read, after eight staging writes and after one staging write
must be carried out. The design files of both ECO configurations run it as
``context+poll+ctx_reset``. Two planted faults, the refusal removed and
release 2.0's ``ID``, fail that run.

Review
------

The change was read against the interface specification by an engineer with
no part in it (run B3). Its findings are rows K1 to K7 of
:doc:`design_review`. The specification now states what software does after
a core reset that meets a staging write or a read, and after a refusal. The
rule that any staging write ends the stale state is kept as the requirement
states it (K1).
