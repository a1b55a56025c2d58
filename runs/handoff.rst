Hand-off views, first reading
=============================

``make handoff`` writes the views of the routed database ``build/flow/eco.odb``
for chip integration: the GDS, a LEF abstract, Liberty timing models with their
SPEF at SS, TT and FF, the netlist, and one SDC for each mode. This record
covers the first time these views were read as the chip would read them, and
compares them with the sign-off run of the same database, which ended
``SIGNOFF PASS``.

Constraints
-----------

The committed SDCs source sign-off's port procedures and take their port budgets from
``at_mean_arrival``, which gives ``-clock CLK -reference_pin PIN`` for the
register clock pin nearest the mean clock arrival. An integrator does not have
them, so ``flow/handoff_sdc.tcl`` resolves the calls in a router session on
the routed database, with the SS, TT and FF corners on the hand-off SPEF, and
writes the constraint text with the ``source`` line of those procedures removed and each
call replaced by its result. The script then compares the reference pins with
those in the timer's own constraints (``write_sdc``), and it fails if
``at_mean_arrival`` or ``/opt/signoff`` is left in its output. The rest of the
text is kept as written, ``set_driving_cell`` included.

.. list-table:: Reference pins of the hand-off SDCs (release runs H1 and H2)
   :header-rows: 1

   * - Clock
     - Reference pin
     - From the mean at SS, TT, FF
   * - ``core_clk``
     - ``u_ks_fifo.body[11][152]$_DFFE_PP_/CLK``
     - +0.11, +0.05, -0.11 ps
   * - ``reg_clk``
     - ``u_reg_bridge.reg_rdata[3]$_DFFE_PP_/CLK``
     - -0.01, 0.00, +0.01 ps
   * - ``scan_clk``
     - ``u_ks_fifo.body[2][104]$_DFFE_PP_/CLK``
     - +0.11, +0.04, -0.11 ps

Sign-off reads the committed SDC in one session for each corner, so it picks a
pin for each corner. The hand-off SDC holds one pin for all three corners.

Note that the SDCs leave the clocks ideal, as the committed ones do. Sign-off
propagates every clock itself, and an integrator must do the same.

Parasitics
----------

The hand-off SPEF is extracted from the routed DEF by OpenROAD
(``flow/handoff_spef.tcl``) with the platform's extraction rules and the
platform's via resistances, which the technology LEF lacks, as sign-off
extracts. One extraction serves the three corners, since the kit has one set
of rules. The first reading used the router's own extraction
(``flow/views.tcl``), and its flat timing missed sign-off's by up to 5.8 ps of
setup at func SS (29.0 against 34.8 ps) and 5.0 ps at shift SS, with the
reference pins resolved at the slow and fast corners only. On the worst func
path at SS (``u_walker.parse_slot_next[0]`` to ``parse_slot_next[6]``) that
extraction gave a data arrival 4.6 ps later and a capture clock 1.2 ps
earlier. With sign-off's SPEF in its place the gap fell under 1.1 ps, and
resolving the pins at all three corners took the rest. The timing models are
now written from the OpenROAD SPEF.

What was read
-------------

The views were built with the Makefile's rules into a scratch folder while the
sign-off run was using ``build``. Every database of the flow was given to make
as an old file (``-o``), so that ``make -n`` showed only hand-off commands::

    make handoff-check HANDOFF=/var/cache/ula-h5/handoff HANDOFF_CHECK=/var/cache/ula-h5/check \
      THREADS=4 STAMPS=/var/cache/ula-h5/stamps LOGS=/var/cache/ula-h5/logs \
      VIEW_SDC=/var/cache/ula-h5/views.sdc \
      $(for f in build/flow/*.odb build/flow/synth.v build/flow/eco.gds; do echo -o $f; done)

``make handoff-check`` runs ``flow/handoff_check.tcl`` in OpenSTA (``sta``), a
fresh session for each mode and corner with nothing of the flow's data: the
kit's Liberty files of the corner as the flow's settings name them, with the
memories' Liberty, then ``ula.v``, ``ula_CORNER.spef`` and ``ula_MODE.sdc``
from the hand-off folder. Every clock is propagated and recovery, removal and
clock gating checks are on, as in sign-off. Sign-off's figures are the least
slack in ``build/signoff/ula/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``.
The two must agree within 1 ps.

Flat timing against sign-off
----------------------------

.. list-table:: Hand-off views against sign-off (H1 against F5, and H2 against F7, with equal figures), slack in ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
     - Result
   * - func
     - SS
     - 34.8
     - 34.8
     - 29.0
     - 29.0
     - PASS
   * - func
     - TT
     - 161.6
     - 162.2
     - 18.4
     - 18.4
     - PASS (setup -0.6)
   * - func
     - FF
     - 222.4
     - 222.5
     - 10.0
     - 10.0
     - PASS
   * - shift
     - SS
     - 4487.4
     - 4487.4
     - 29.0
     - 29.0
     - PASS
   * - shift
     - TT
     - 4649.3
     - 4649.3
     - 19.1
     - 18.4
     - PASS (hold +0.7)
   * - shift
     - FF
     - 4716.6
     - 4716.7
     - 10.4
     - 10.0
     - PASS (hold +0.4)

The shift hold gap comes from the Liberty: sign-off reads a copy of the kit's
sequential libraries in which the clock gates' ``(ENA) + (!ENA * SE)``
conditions are blank, and the check reads the kit's own. With that copy a
session gave shift hold at TT of 18.372 ps, exactly sign-off's figure.

Liberty model against flat timing
---------------------------------

The model of each corner was read in a session of its own, as the one cell
of a top with the same ports, and compared port by port with flat timing of
the netlist and SPEF. Both sessions took the func hand-off SDC less its
driving cells (as the models were made) and less the reference pins, since the
model has no register to refer to, so every budget counts from the clock port.
The flat figures at the inputs are then negative for hold by about the clock
insertion delay. They compare the two views, not the block. With the same
constraints on both, model minus flat slack is the flat arc less the model's
arc: a negative figure is a pessimistic model. Clocks are propagated at the
top. With ideal clocks OpenSTA takes the model's clock tree path
(``min_clock_tree_path`` and ``max_clock_tree_path``) off every check, which
moved the model's figures by 170 to 230 ps at SS.

.. list-table:: Model minus flat slack over all ports, in ps
   :header-rows: 1

   * - Corner
     - Input setup (193 ports)
     - Input hold (193)
     - Clock to output, max (293)
     - Clock to output, min (293)
   * - SS
     - -4.2 to +0.1
     - -15.8 to +0.2
     - -0.8 to +0.2
     - -0.8 to 0.0
   * - TT
     - -7.6 to +0.1
     - -10.8 to 0.0
     - -0.7 to 0.0
     - -0.3 to +0.1
   * - FF
     - -6.6 to +0.1
     - -7.9 to 0.0
     - -0.5 to 0.0
     - -0.3 to +0.1

The model is nowhere more than 0.2 ps optimistic. Its pessimism is largest for
hold at ``axi_rd_rdata`` and ``axi_rd_rid`` (up to 15.8 ps at SS) and for setup
at ``axi_rd_arready`` (4.2 to 7.6 ps). The router's timer, which wrote the
model, takes a faster min arc through some AO cells than OpenSTA does: on
``axi_rd_rdata[26]`` it gives ``_061818_`` (AO32x1) 28.3 ps where OpenSTA gives
43.1 ps, and the whole path 15.5 ps faster.

The model leaves out the following:

- The four clock-to-clock exceptions with ``-to``, which the router leaves out
  of every model it writes, as its log of each view warns:
  ``set_max_delay -ignore_clock_latency 937.5`` and
  ``set_false_path -hold`` from ``reg_clk`` to ``core_clk`` and from
  ``core_clk`` to ``reg_clk``. They bound the register-to-register crossings
  inside the block. The model relates every port to its own interface clock
  only (the AXI ports and scan chains 0 to 6 to ``core_clk``, the register
  port, ``irq`` and scan chain 7 to ``reg_clk``), so no port arc depends on
  them.
- The reset bounds ``set_max_delay -ignore_clock_latency`` from ``core_rst_n``
  and ``reg_rst_n``. The model's arcs hold the clock insertion, which the top
  can't ignore, so under the same bound the model gives 192.1 and 199.5 ps more
  slack than flat timing at SS (143.9 and 147.6 at TT, 117.4 and 117.3 at FF).
  The chip must budget these inputs from the flat figures.
- Shift mode, since the models are made from the func constraints only.

Abstract against the layout
---------------------------

``flow/handoff_abstract.py`` (in KLayout) compares ``ula.lef`` with
``build/flow/eco.def``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Pins
     - PASS: 493 signal pins with the same names, directions, layers and
       shapes as the DEF; west M4 195, east M4 201, north M5 80, south M5 17
   * - Obstructions
     - PASS: rectangles on every layer from M1 to M7 (M1 23, M2 303, M3 4288,
       M4 2416, M5 4249, M6 3302, M7 1435), and every shape of the layout on
       those layers, the cells' own included, lies under an obstruction or a pin
   * - Supply
     - PASS: ``VDD`` (USE POWER) and ``VSS`` (USE GROUND) have shapes on M8 and
       M9 only, 21 and 15 stripes each, the same as the DEF's mesh and its
       supply pins

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Result
   * - ``flow/handoff_sdc.tcl``
     - the procedures sourced as ``source "/opt/signoff/sdc.tcl"``
     - ``/opt/signoff is left in the constraints``, exit 1, no output
   * - ``flow/handoff_sdc.tcl``
     - ``[at_mean_arrival [lindex core_clk 0]]``
     - the timer holds a pin that was not resolved, exit 1
   * - hand-off timing
     - the partial sign-off report of an older database
     - FAIL, setup -23.2 ps at func SS
   * - hand-off timing
     - no sign-off report
     - FAIL, the check could not run, exit 2
   * - hand-off model
     - the FF model named as the SS model
     - FAIL, up to 337.8 ps optimistic
   * - hand-off abstract
     - one pin moved to M5, the M7 obstructions removed, one VDD stripe removed
     - FAIL in all three checks

Open items
----------

- Up to release 1.0 the check read the kit's Liberty as it stands, and shift
  hold differed from sign-off by up to 0.7 ps. That difference had the cause
  found in release 1.1's run below and is gone with its fix.
- The Liberty models leave out the exceptions listed above; the reset inputs
  must be budgeted from flat figures.

Release run
-----------

In the first release run (H1, on 8b5436e) ``make handoff`` built every view in
3 min 54 s and ``make handoff-check`` passed every item, with the figures in
the tables above. The release run of 7986d2e (H2, ``release-1.0.rst``) built
them in 4 min 12 s from F7's clone, and its check passed every item with the
same figures against F7's reports: the same reference pins, flat timing
within 0.7 ps of sign-off in both modes at SS, TT and FF, the models at most
0.2 ps optimistic at the ports, and the abstract's pins, obstructions and
supply mesh as in the DEF. The model figures of input setup and clock to
output were taken in the first reading on the router's SPEF and were not
compared again item by item.

Release 1.1
-----------

The release run of 10b7c96 (H3, ``release-1.1.rst``) built the views in
3 min 19 s from F10's clone. Its check passed every item but two:

.. code-block:: text

   FAIL hand-off timing shift SS: setup 4505.2 ps (sign-off 4505.1, +0.1), hold 32.9 ps (sign-off 28.0, +4.9)
   FAIL hand-off timing shift TT: setup 4654.1 ps (sign-off 4654.4, -0.3), hold 20.1 ps (sign-off 16.5, +3.6)

Sign-off's worst shift hold path at SS runs from the AES state register
``u_keystream.g_unit[1].u_aes.state[32]`` into the scan input of
``state[48]``, which follows it on its chain since the chains are ordered
along the clock tree. The views' timer found no path there, and it showed
only a falling-edge arrival of scan_clk at those registers. The kit's clock
gates carry the condition ``(ENA) + (!ENA * SE)`` on their clock arc, and
with ``scan_en`` held at 1 the timer drops the rising arc through the gate.
Sign-off reads a copy of the sequential libraries without that condition. In
a session with the condition removed, the views gave the same path at
27.96 ps, equal to sign-off. In release 1.0 the same cause gave the 0.7 ps
differences, because the scan inputs of the AES registers were then buffered
and no such path was the worst.

``flow/handoff_check.tcl`` now reads the sequential libraries from a copy in
its check folder with that condition removed, and fails if a library holds no
such condition. ``doc/integration.rst`` tells the integrator to read them the
same way. H3b is ``make handoff-check`` of commit b34dbc3 on H3's views and
F10's reports:

.. code-block:: text

   PASS hand-off timing func SS: setup 35.2 ps (sign-off 35.0, +0.2), hold 28.0 ps (sign-off 28.0, -0.0)
   PASS hand-off timing func TT: setup 157.2 ps (sign-off 157.4, -0.2), hold 16.5 ps (sign-off 16.5, +0.0)
   PASS hand-off timing func FF: setup 220.9 ps (sign-off 221.0, -0.1), hold 11.9 ps (sign-off 11.9, +0.0)
   PASS hand-off timing shift SS: setup 4505.2 ps (sign-off 4505.1, +0.1), hold 28.0 ps (sign-off 28.0, -0.0)
   PASS hand-off timing shift TT: setup 4654.1 ps (sign-off 4654.4, -0.3), hold 16.5 ps (sign-off 16.5, +0.0)
   PASS hand-off timing shift FF: setup 4733.9 ps (sign-off 4733.1, +0.8), hold 11.9 ps (sign-off 11.9, +0.0)
   PASS hand-off ports SS: flat slack at every port in build/handoff_check/ports_SS.tsv
   PASS hand-off model SS: 972 port figures, model at most 0.1 ps optimistic and 17.0 ps pessimistic, 2 under set_max_delay
   PASS hand-off ports TT: flat slack at every port in build/handoff_check/ports_TT.tsv
   PASS hand-off model TT: 972 port figures, model at most 0.1 ps optimistic and 11.7 ps pessimistic, 2 under set_max_delay
   PASS hand-off ports FF: flat slack at every port in build/handoff_check/ports_FF.tsv
   PASS hand-off model FF: 972 port figures, model at most 0.1 ps optimistic and 8.6 ps pessimistic, 2 under set_max_delay
   PASS hand-off abstract pins: 493 signal pins (E M4 201, N M5 80, S M5 17, W M4 195), names, directions, edges, layers and shapes as in the DEF
   PASS hand-off abstract obstructions: obstruction rectangles M1 23 M2 318 M3 3568 M4 3415 M5 3623 M6 3843 M7 1206, every shape of the layout on M1 to M7 under an obstruction or a pin
   PASS hand-off abstract supply: VDD M8 20 M9 14, VSS M8 21 M9 15, the same stripes as the DEF's mesh and supply pins

The reference pins of the hand-off SDCs in H3 are
``u_walker.hold_word[20][28]$_DFFE_PP_/CLK`` for core_clk (-0.06, +0.06 and
-0.04 ps from the mean at SS, TT and FF), ``u_reg_bridge.reg_rdata[11]$_DFFE_PP_/CLK``
for reg_clk (+0.00, -0.01, +0.00 ps) and ``u_walker.hold_word[31][28]$_DFFE_PP_/CLK``
for scan_clk (-0.06, +0.07, +0.00 ps).

Release 1.2
-----------

``make handoff`` now writes the views of the ECO database
``build/eco/poll.odb``; ``make handoff-compare`` also writes release 1.1's
views into ``build/handoff_base`` and compares the two with
``flow/compare_views.py``. H4 is both on commit a95aaff's build in the
project's own folder, against F11's sign-off reports:

.. code-block:: text

   abstract outline 159.516 x 222.48 um against 159.516 x 222.48 um
   abstract pins 495 against 495
   pin shapes compared 1553, pins that differ 0
   SS: 1964 tables against 1964, 0 unmatched, largest change +0.6 ps on scan_in[5] from core_clk (setup_rising, rise_constraint)
   TT: 1964 tables against 1964, 0 unmatched, largest change +0.4 ps on scan_in[5] from core_clk (setup_rising, fall_constraint)
   FF: 1964 tables against 1964, 0 unmatched, largest change +0.9 ps on core_clk from core_clk (minimum_period, fall_constraint)
   PASS views: same outline and pins, every arc in both releases

The comparison was seen to fail on a copy of the views with one pin shape of
``axi_wr_awready`` moved by 0.1 um and that pin renamed in the TT model
(``miss abstract: pin axi_wr_awready differs``, eight arcs in one release
only, ``FAIL views differ``).

``make handoff-check`` on the same views:

.. code-block:: text

   PASS hand-off timing func SS: setup 35.2 ps (sign-off 35.0, +0.2), hold 28.0 ps (sign-off 28.0, -0.0)
   PASS hand-off timing func TT: setup 157.2 ps (sign-off 157.6, -0.4), hold 16.5 ps (sign-off 16.5, +0.0)
   PASS hand-off timing func FF: setup 220.9 ps (sign-off 220.7, +0.2), hold 11.9 ps (sign-off 11.9, +0.0)
   FAIL hand-off timing shift SS: setup 4505.4 ps (sign-off 4504.2, +1.2), hold 28.0 ps (sign-off 28.0, -0.0)
   FAIL hand-off timing shift TT: setup 4654.2 ps (sign-off 4652.4, +1.8), hold 16.5 ps (sign-off 16.5, +0.0)
   PASS hand-off timing shift FF: setup 4734.1 ps (sign-off 4733.7, +0.4), hold 11.9 ps (sign-off 11.9, +0.0)
   PASS hand-off ports SS: flat slack at every port in build/handoff_check/ports_SS.tsv
   PASS hand-off model SS: 972 port figures, model at most 0.1 ps optimistic and 17.0 ps pessimistic, 2 under set_max_delay
   PASS hand-off ports TT: flat slack at every port in build/handoff_check/ports_TT.tsv
   PASS hand-off model TT: 972 port figures, model at most 0.1 ps optimistic and 11.7 ps pessimistic, 2 under set_max_delay
   PASS hand-off ports FF: flat slack at every port in build/handoff_check/ports_FF.tsv
   PASS hand-off model FF: 972 port figures, model at most 0.1 ps optimistic and 8.6 ps pessimistic, 2 under set_max_delay
   PASS hand-off abstract pins: 493 signal pins (E M4 201, N M5 80, S M5 17, W M4 195), names, directions, edges, layers and shapes as in the DEF
   PASS hand-off abstract obstructions: obstruction rectangles M1 23 M2 319 M3 3563 M4 3394 M5 3616 M6 3827 M7 1202, every shape of the layout on M1 to M7 under an obstruction or a pin
   PASS hand-off abstract supply: VDD M8 20 M9 14, VSS M8 21 M9 15, the same stripes as the DEF's mesh and supply pins

The views reproduce sign-off within 0.4 ps in func mode at every corner and
in shift-mode hold, and the models are at most 0.1 ps optimistic. Shift-mode
setup at SS and TT is 1.2 and 1.8 ps above sign-off's, over the check's
1 ps, so ``make handoff-check`` fails. Both figures are the scan ports'
half-period budget, 4.5 ns of slack at 100 MHz. The cause is the budgets'
reference register. Sign-off resolves ``at_mean_arrival`` in one session
a corner and took an AES state register at SS and an AES round-key register
at TT. The hand-off constraints take the register nearest the mean at all
three corners at once (``u_aligner.input_data[24]``, within 0.08 ps of the
mean at each), so the worst scan-port path differs. Release 1.1's views
matched sign-off's shift setup within 0.3 ps (H3b); which registers its
sign-off sessions picked was not recorded. Reading the
clock gates without their scan-enable condition in the constraint session
(commit a95aaff) did not change the pick. The miss is listed in the README.

Release 2.0 (runs H6a and H6)
-----------------------------

Release 2.0 has a set of views for each grade: ``make handoff`` writes those
of ``ula`` into ``build/handoff`` and ``make handoff GRADE=1200`` those of
``ula_1200`` into ``build/handoff_1200``. The constraints are one file per
mode and corner (``ula_func_SS.sdc`` and so on), each resolved by
``flow/handoff_sdc.tcl`` in a session of one corner on the routed DEF with
that corner's libraries and parasitics, as sign-off resolves them.

H6a. The first views of the fast grade (T14's database) had release 1.2's
outline, but ``make handoff-compare`` found 481 of the 493 signal pins
elsewhere: the floorplan had placed them by connectivity, and the new
netlist moved them. The floorplan now takes every pin from a pin plan
written from release 1.2's routed DEF (``flow/pin_plan.tcl``). The same
comparison counted 330 of release 1.2's 1,964 timing tables at SS as
unmatched, all of them arcs present in both releases with tables of another
size (another layout's slews and loads give other indices); it now counts
them apart and fails only on an arc that one release lacks.

H6 was made on the release run's clone (F19), with release 1.2's views
built by ``make handoff`` in a worktree of commit 17a8ee0 from a clean
folder (``RELEASE_1_2_TREE``).

.. code-block:: text

   make handoff-compare (ula)
   abstract outline 159.516 x 222.48 um against 159.516 x 222.48 um
   abstract pins 495 against 495
   pin shapes compared 1553, pins that differ 0
   SS: 1964 tables against 1964, 0 unmatched, 312 of another size, largest change -366.4 ps on scan_out[5] from core_clk (rising_edge, rise_transition)
   TT: 1964 tables against 1964, 0 unmatched, 265 of another size, largest change +95.1 ps on scan_out[0] from core_clk (rising_edge, rise_transition)
   FF: 1964 tables against 1964, 0 unmatched, 326 of another size, largest change -103.3 ps on scan_out[5] from core_clk (rising_edge, fall_transition)
   PASS views: same outline and pins, every arc in both releases

   make handoff-compare GRADE=1200 (ula_1200)
   abstract outline 159.516 x 222.48 um against 159.516 x 222.48 um
   abstract pins 495 against 495
   pin shapes compared 1553, pins that differ 0
   SS: 1964 tables against 1964, 0 unmatched, 395 of another size, largest change +240.0 ps on axi_wr_wdata[16] from core_clk (rising_edge, cell_fall)
   TT: 1964 tables against 1964, 0 unmatched, 379 of another size, largest change -148.6 ps on scan_out[4] from core_clk (rising_edge, rise_transition)
   FF: 1964 tables against 1964, 0 unmatched, 403 of another size, largest change +95.7 ps on scan_out[6] from core_clk (rising_edge, rise_transition)
   PASS views: same outline and pins, every arc in both releases


   make handoff-check (ula)
   PASS hand-off timing func SS: setup 46.5 ps (sign-off 46.5, -0.0), hold 25.4 ps (sign-off 25.4, -0.0)
   PASS hand-off timing func TT: setup 184.5 ps (sign-off 184.5, -0.0), hold 17.1 ps (sign-off 17.1, +0.0)
   PASS hand-off timing func FF: setup 240.7 ps (sign-off 240.7, -0.0), hold 10.4 ps (sign-off 10.4, +0.0)
   PASS hand-off timing shift SS: setup 4484.9 ps (sign-off 4484.9, +0.0), hold 25.4 ps (sign-off 25.4, -0.0)
   PASS hand-off timing shift TT: setup 4643.7 ps (sign-off 4643.7, -0.0), hold 17.1 ps (sign-off 17.1, +0.0)
   PASS hand-off timing shift FF: setup 4729.2 ps (sign-off 4729.2, -0.0), hold 10.4 ps (sign-off 10.4, +0.0)
   PASS hand-off ports SS: flat slack at every port in build/handoff_check/ports_SS.tsv
   PASS hand-off model SS: 972 port figures, model at most 0.2 ps optimistic and 10.3 ps pessimistic, 2 under set_max_delay
   PASS hand-off ports TT: flat slack at every port in build/handoff_check/ports_TT.tsv
   PASS hand-off model TT: 972 port figures, model at most 0.1 ps optimistic and 9.7 ps pessimistic, 2 under set_max_delay
   PASS hand-off ports FF: flat slack at every port in build/handoff_check/ports_FF.tsv
   PASS hand-off model FF: 972 port figures, model at most 0.1 ps optimistic and 7.1 ps pessimistic, 2 under set_max_delay
   PASS hand-off abstract pins: 493 signal pins (E M4 201, N M5 80, S M5 17, W M4 195), names, directions, edges, layers and shapes as in the DEF
   PASS hand-off abstract obstructions: obstruction rectangles M1 23 M2 307 M3 3877 M4 3167 M5 3633 M6 3640 M7 1037, every shape of the layout on M1 to M7 under an obstruction or a pin
   PASS hand-off abstract supply: VDD M8 20 M9 14, VSS M8 21 M9 15, the same stripes as the DEF's mesh and supply pins
   hand-off checks: all passed

   make handoff-check GRADE=1200 (ula_1200)
   PASS hand-off timing func SS: setup 29.2 ps (sign-off 29.2, +0.0), hold 28.2 ps (sign-off 28.2, -0.0)
   PASS hand-off timing func TT: setup 124.6 ps (sign-off 124.6, +0.0), hold 18.0 ps (sign-off 18.0, -0.0)
   PASS hand-off timing func FF: setup 166.8 ps (sign-off 166.8, -0.0), hold 10.9 ps (sign-off 10.9, +0.0)
   PASS hand-off timing shift SS: setup 4464.2 ps (sign-off 4464.2, -0.0), hold 28.2 ps (sign-off 28.2, -0.0)
   PASS hand-off timing shift TT: setup 4625.9 ps (sign-off 4625.9, -0.0), hold 18.0 ps (sign-off 18.0, -0.0)
   PASS hand-off timing shift FF: setup 4714.1 ps (sign-off 4714.1, -0.0), hold 10.9 ps (sign-off 10.9, +0.0)
   PASS hand-off ports SS: flat slack at every port in build/handoff_check_1200/ports_SS.tsv
   PASS hand-off model SS: 972 port figures, model at most 0.2 ps optimistic and 16.4 ps pessimistic, 2 under set_max_delay
   PASS hand-off ports TT: flat slack at every port in build/handoff_check_1200/ports_TT.tsv
   PASS hand-off model TT: 972 port figures, model at most 0.3 ps optimistic and 11.3 ps pessimistic, 2 under set_max_delay
   PASS hand-off ports FF: flat slack at every port in build/handoff_check_1200/ports_FF.tsv
   PASS hand-off model FF: 972 port figures, model at most 0.1 ps optimistic and 8.4 ps pessimistic, 2 under set_max_delay
   PASS hand-off abstract pins: 493 signal pins (E M4 201, N M5 80, S M5 17, W M4 195), names, directions, edges, layers and shapes as in the DEF
   PASS hand-off abstract obstructions: obstruction rectangles M1 23 M2 337 M3 3694 M4 2992 M5 3735 M6 3646 M7 1272, every shape of the layout on M1 to M7 under an obstruction or a pin
   PASS hand-off abstract supply: VDD M8 20 M9 14, VSS M8 21 M9 15, the same stripes as the DEF's mesh and supply pins
   hand-off checks: all passed

In both grades the views reproduce sign-off's worst setup and hold in both
modes at SS, TT and FF within 0.0 ps, so release 1.2's shift-mode setup miss
at SS and TT (1.2 and 1.8 ps, H5) is settled: the constraints of one mode
at one corner name the reference register that sign-off picks in its
session of that corner. The models are at most 0.3 ps optimistic at any
port. The largest model changes against release 1.2 are at the scan outputs
and the AXI outputs; their cause was not read.
