Integration notes
=================

These notes are for the team that places ``ula`` in the modem. Port
behaviour and the register map are in :doc:`interface`.

Release 2.2
-----------

Release 2.2 lays both grades out again from the RTL, which holds release
2.1's context commit refusal and three repairs of ``STATUS`` and of the error
stop. The die, the pins and their order and the macro places are release
2.0's, so the abstract's outline and pins are unchanged. The placement, the
clock tree, the scan order and the routing are new, and so is every view:

- ``IDLE`` reads 0 while a transport block is open, also while an orderly
  stop waits for the rest of an open block, so software that waits for
  ``IDLE`` before it writes ``RING_NEXT`` waits until the stop is complete.
  A commit to an enabled context row is refused for as long as a block is
  open.
- After an error stop, ``IDLE`` reads 1 only once the block that the stop
  closed has completed and is counted in ``BLOCKS_DONE`` and
  ``ERROR_BLOCK``. In release 2.1 it could read 1 for one cycle before.
- An ``ENABLE`` write that takes effect in the cycle of a data-read or write
  error leaves the ring stopped. In release 2.1 dispatch then ran on past
  ``ERROR_SLOT``, and a replay sent the later blocks again.
- The ``ID`` register reads 0x554C4103, as in release 2.1.
- The new register of release 2.1 (``ctx_stale``) is an ordinary register of
  the register bank, and all 528 spare cells are free again.
- The scan chains are stitched again, with the lengths in Scan below. Test
  patterns are made again for each grade.
- The fast grade clocks input staging 25 ps early, against 40 ps in the
  slower grade (the specification, Clock tree and schedule).

Release 2.1
-----------

Release 2.1 changed both grades in metal alone (:doc:`eco_ctx`). Every cell,
filler and tap of release 2.0 kept its master and place, so the die, pins,
pin order, macros and clock tree were release 2.0's, and only M1 to M5 and V1
to V4 differed:

- A ``CTX_COMMAND`` commit from staging words that a core reset has cleared
  is refused: nothing is written, ``CTX_BUSY`` stays 0 and ``CTX_REFUSED``
  reads 1. Release 2.0 wrote a row of zeros instead. The words become valid
  again at any staging write or at a read command's load.
- Software that wrote a zero row by a commit straight after a core reset must
  now write the staging words first. After a refusal, software writes the
  staging words again, or reads the row, before it repeats the commit.
- After any core reset, software starts each context update again from its
  first staging write or read (see the interface specification, Core reset
  alone).
- The ``ID`` register reads 0x554C4103 (revision 3).
- Each grade's scan chain of 2,046 registers gained the new register and
  held 2,047, with an inverted scan output.
- Each grade's timing models were made again from its ECO database. They
  differed from release 2.0's only where the change's wires load the
  register port's paths.

Release 2.0
-----------

Release 2.0 comes in two speed grades from one RTL: ``ula`` at 1066.67 MHz
and ``ula_1200`` at 1200 MHz (:doc:`speed_1200`). Both have the same die
(159.516 x 222.48 um), pin plan, pin order and macro places as release 1.2,
so either grade drops into a floorplan made for release 1.2:

- The abstract of each grade has release 1.2's outline and pins, with every
  shape (``make handoff-compare``, run H6).
- Each grade has its own timing models (``ula_SS.lib``, ``ula_TT.lib``,
  ``ula_FF.lib`` in ``build/handoff`` and ``build/handoff_1200``) and its own
  constraints, one file per mode and corner.
- The port budgets are the same in absolute time in both grades (375 ps at
  the AXI read port, 470 ps at the write port, 2.0 ns at the register port).
  At 1200 MHz the block's side of each core_clk budget is 104.2 ps shorter.
- The FIFOs and the outstanding-read table are sized for a read round trip of
  256 core_clk cycles: 240 ns in the slower grade, 213 ns in the fast one.
  Small packets keep their rate per 1,000 cycles in the fast grade only where
  the NoC and memory answer within 213 ns.
- The ``ID`` register reads 0x554C4102 (revision 2), so software can tell
  release 2.0 from 1.x, and release 2.0 always honours ``POLL``.
- The scan chains are balanced again (table in Scan). The chain of 2,046
  registers is chain 6 in ``ula`` and chain 1 in ``ula_1200``, so each grade
  takes its own test patterns.
- Each grade carries 528 spare cells in 48 tiles (``spare_*``, see the
  specification's Spare cells) for a later change in metal.
- Power at the workload is 72.9 mW in the slower grade and 78.2 mW
  in the fast one (estimates: typical-only memory views).

Release 1.2
-----------

Release 1.2 sets the RLC poll bit P of acknowledged-mode subPDUs from bit 6
of the descriptor (``POLL``, see :doc:`interface`). It was made as an ECO on
release 1.1's routed database (:doc:`eco_poll`), so the outline, the pins
and every placed cell of release 1.1 stay where they were, and a floorplan
and top-level routing made for release 1.1 stay valid:

- The abstract's outline and all 495 pins, with every shape, equal release
  1.1's (``flow/compare_views.py`` on both releases' views, run H4).
- The timing models have the same arcs. No value moved by more than 0.9 ps
  (FF, the minimum period of ``core_clk``), and no port arc by more than
  0.6 ps (SS, setup of ``scan_in[5]``).
- Scan chain 3 grew from 2,046 to 2,049 registers, and its scan output is now
  inverted (table below).
- Software that writes 0 in bit 6 sees release 1.1's transport blocks. The
  ``ID`` register reads the same in both releases, so the driver takes the
  release from the platform's description.

Hand-off views
--------------

``make handoff`` writes the views of the 1066.67 MHz grade's database
(``build/flow/eco.odb``) into ``build/handoff/``, and ``make handoff
GRADE=1200`` those of the fast grade into ``build/handoff_1200/``. ``make
handoff-check`` then reads them as the chip would and compares them with
sign-off, and ``make handoff-compare`` compares them with release 1.2's
views, built at its commit (record ``runs/handoff.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Use
   * - layout
     - ``ula.gds``
     - the routed DEF merged with the cells' layouts by KLayout (``flow/def_to_gds.py``); the memories are abstracts without layout
     - the chip's GDS merge, with the kit's memory layouts
   * - abstract
     - ``ula.lef``
     - the routed database (``flow/abstract.tcl``): signal pins on M4 (west, east) and M5 (north, south), obstructions over M1 to M7, supply pins on the M8 and M9 mesh
     - placement and routing of the chip; route over the block on M8 and M9 only
   * - netlist
     - ``ula.v``
     - the routed database, with the tree, repair and scan cells
     - flat timing, netlist simulation with the kit's cell models and the memory models in ``tb/macros``
   * - parasitics
     - ``ula_SS.spef``, ``ula_TT.spef``, ``ula_FF.spef``
     - OpenROAD's extraction of the routed DEF with the platform's rules and via resistances (``flow/handoff_spef.tcl``), as sign-off extracts; one set of rules serves every corner
     - flat timing with the netlist
   * - timing models
     - ``ula_SS.lib``, ``ula_TT.lib``, ``ula_FF.lib``
     - one session a corner on the netlist and parasitics, with the func constraints less their driving cells (``flow/views.tcl``)
     - timing of the chip with the block as one cell, clocks propagated
   * - constraints
     - ``ula_func_SS.sdc``, ``ula_func_TT.sdc``, ``ula_func_FF.sdc``, and the same for ``shift``
     - the committed constraints with the grade's period written in and each port budget's reference pin resolved on the routed layout, in a session of one corner each, as sign-off resolves them (``flow/handoff_sdc.tcl``)
     - flat timing of the block alone, or as the block's budgets at the top

Read a corner's constraints after the netlist and that corner's parasitics,
and propagate every clock: the budgets count from the clock arrival at a
named register, which sits within 0.01 ps of the mean arrival at that
corner. The register differs between corners, as sign-off's does, because
the clock reconvergence pessimism that a port path gets back depends on the
clock path it shares with the reference register.

Read the kit's sequential libraries with the condition ``(ENA) + (!ENA *
SE)`` removed from the clock arcs of the clock gates (``ICG*`` cells), as
sign-off and ``flow/handoff_check.tcl`` do. With the condition in place and
``scan_en`` held at 1, OpenSTA drops the rising clock arc through each gate,
so in shift mode the registers behind a gate, the AES units' among them, are
clocked from the falling edge of scan_clk. Their scan paths are then timed
against the wrong edge, and the worst shift hold slack reads 4.9 ps high at
SS.

The timing models leave out the clock-to-clock exceptions (``-to``) that
bound the crossings inside the block, which no port arc depends on. They also
leave out the ``-ignore_clock_latency`` bounds on ``core_rst_n`` and
``reg_rst_n``: the model's arcs hold the clock insertion, so budget the reset
inputs from flat timing. Shift mode is not modelled; time it flat. The models
are at most 0.2 ps optimistic and up to 16 ps pessimistic at the ports
against flat timing. Every figure through the memories rests on their
typical-only timing views and is an estimate.

Clocks and resets
-----------------

- ``core_clk`` comes from the modem clock controller at 1066.67 MHz and is
  balanced with the NoC neighbour. Its insertion delay inside the block is at
  most 350 ps at SS. The table below gives it at the registers (nominal, from
  the flow's extraction of the release database, ``flow/reports.tcl``), and
  the latest derated arrival from ``make check-clock``.
- ``reg_clk`` runs at 250 MHz and is asynchronous to ``core_clk``. No
  relation between the two clocks may be assumed.
- The AXI read and write partners (the NoC port and the uplink L1 buffer)
  must be reset by the same ``core_rst_n`` as the block, because a core reset
  discards every outstanding transaction on both sides.
- Each clock must run for at least four cycles while its reset is low.
- In shift mode the scan clock is driven on ``core_clk`` and ``reg_clk`` at up
  to 100 MHz with ``scan_en`` high.

.. list-table::
   :header-rows: 1

   * - Clock at the registers
     - SS mean
     - SS range
     - FF mean
     - FF range
   * - ``core_clk`` (14,328 registers)
     - 212.5 ps
     - 204.7 to 231.0 ps (251.8 ps late, derated)
     - 128.7 ps
     - 122.2 to 139.3 ps
   * - ``reg_clk`` (85 registers)
     - 217.0 ps
     - 216.6 to 217.4 ps
     - 126.8 ps
     - 126.2 to 127.2 ps

The input staging, context and output staging memories are clocked about
30 ps ahead of the mean at SS and 15 ps at FF (the clock offset schedule in
:doc:`specification`). The memory clock pins are no register sinks and are
left out of the table.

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
AXI port registers are held within 30 ps of that mean at SS and FF; in the
release database the 834 AXI port registers lie within 11.1 ps of it at SS and
6.4 ps at FF. Every AXI and register-port output comes straight from a flop
and every input enters a flop through a shallow cone, so the registers at the
ports are the channel register slices: ``u_axi_read_port`` (AR and R),
``u_writer`` (AW, W and B), and ``u_reg_bridge`` on reg_clk (register port and
``irq``).

Scan
----

Eight chains, each on a scan input and the scan output of the same index,
shifted by the scan clock on ``core_clk`` and ``reg_clk`` at up to 100 MHz
with ``scan_en`` high. The chains of ``SDFHx1`` flops invert at each stage
(the cell has only QN), so a chain's output is the input inverted when its
length is odd.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock pin
     - Length (flops) in ``ula``
     - Length (flops) in ``ula_1200``
     - Scan output
   * - 0 to 4 in ``ula``; 1 to 5 in ``ula_1200``
     - ``core_clk``
     - 2,047
     - 2,047
     - inverted
   * - 5 and 6 in ``ula``; 0 and 6 in ``ula_1200``
     - ``core_clk``
     - 2,046
     - 2,046
     - true
   * - 7
     - ``reg_clk``
     - 85
     - 85
     - inverted

The lengths are those of release 2.2's databases (runs T18 and T21, ``make
check-scan-shift``). The order is cut along each grade's own clock tree, so
the chains differ between the grades and test patterns are made for each
grade. Release 2.1's chains held 2,047 registers each on core_clk.

The memories are not scanned, and their enables are held off while
``scan_en`` is high.

Power
-----

The block's supply pins (``VDD``, ``VSS``) are its M8 and M9 mesh: straps
1.6 um wide at a 10.8 um pitch on both layers, 15 pin shapes a net on M9.
Below them lie M7 straps under the M9 straps, M5 and M6 straps (0.12 and
0.288 um at 5.4 um) and the M1 rails; the memories join the grid on their M4
pins through the M5 straps that cross them. The static drop is 0.59% (4.1 mV)
in the release run, with the supplies ideal at the M9 pin shapes. The level
above must add its own drop to this share of the 2% per rail.

The drop and the power (76.1 mW at the workload, 38.4 mW of it the memories)
take the memories' power as the specification states it: 5 mW for each
256x128, 3 mW for the 64x256 and the 256x64, and 2 mW for each 128x64.
These figures, and all timing through the memories, are estimates, because
the memories have a typical-only timing and power view.

Software
--------

- Post descriptors by writing them to memory first and ``RING_POSTED`` second.
- Change a running bearer's context only after clearing ``ENABLE`` and
  reading ``IDLE``, because a commit to an enabled bearer is refused while the
  ring runs.
- After an error stop, replay from the failed block as described in
  :doc:`interface` (Errors).
- After a core reset alone, program the ring again. Context memory contents
  survive the reset, but a context command that met the reset is carried out
  from cleared staging words or not at all: write the staging words again and
  repeat the command (:doc:`interface`, Core reset alone).
- After an error stop, wait for ``IDLE`` before reading ``ERROR_BLOCK`` and
  clearing ``CONTROL``.
- Write ``RING_NEXT`` and ``RING_POSTED`` with values below ``RING_SLOTS``,
  and the ring's base and size only while ``ENABLE`` is 0 and ``IDLE`` is 1.
  The block does not check them.
- Set ``POLL`` in a subPDU's descriptor when the RLC transmitter's poll
  conditions ask for a poll (TS 38.322, clause 5.3.3), and only on release 1.2
  or later. Leave it 0 otherwise, including on unacknowledged-mode bearers.
