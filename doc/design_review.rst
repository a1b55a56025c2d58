Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
fixed in the plan or in the specification before the RTL was written. The
last column names the testbench run (``test=NAME``, see ``tb/README.rst``) or
the implementation run that covers the finding. For each serious finding
that a testbench run covers, and for the findings that an own check covers
where the failing case can be planted in the built layout, it also names the
planted fault (``[[fault]]`` in ``signoff/ula.toml``, patch or script in
``tests/cases/faults/``) that undoes the fix and that the run or check must
catch in sign-off's ``faults`` check. R11 has no planted fault, because its
case needs a new synthesis and placement. A run that has not been made
yet is marked as open; its state is kept in ``tb/pending``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 160 KiB block of 108 subPDUs of 1,507 bytes ends 4 bytes into a beat. Only full beats were written, so the last beat, its padding subheader and the completion never came.
     - serious
     - At block end the aligner writes the padding subheader into the residual when space remains, zero-fills and writes the beat, and hands over the beat count. The writer sends the remaining zero beats and sets ``WSTRB`` on the last one. Every block starts with an empty residual.
     - ``test=padding`` (tails of 0, 1, 2 and 16 bytes and a payload that is a multiple of 16), ``test=workload``; planted fault ``r1_close_without_padding``
   * - R2
     - Completion was counted when the walker finished dispatch, thousands of cycles before the last bytes were written, so software could reuse fragment buffers still being read.
     - serious
     - The writer counts a block complete on the B response of its last burst. ``irq`` is synchronized from a level.
     - the write memory model's check that no completion precedes a B response of the block, in every run; ``test=padding`` (a single completion raises ``irq``); planted fault ``r2_done_on_last_beat``
   * - R3
     - Fragments at 0x1003, 0x2FF8 and 0x4000 start at lanes 3, 8 and 0. From lengths alone the aligner took lanes 0 to 2 as payload.
     - serious
     - The gather reader pushes a placement record for each burst.
     - ``test=fragments``; planted fault ``r3_first_lane_zero``
   * - R4
     - With four-entry command FIFOs, 40-byte packets and a 200-cycle read round trip, five descriptors in flight gave 1.15 bytes a cycle.
     - moderate
     - Command FIFOs, placement records and the outstanding-read table hold 16 entries, sized for a 256-cycle round trip.
     - ``test=small`` prints its throughput beside the workload's
   * - R5
     - An 8-beat ring fetch into a one-port 64-bit buffer without reserved space could hold R while the aligner waited for fragment beats behind it.
     - moderate
     - Ring fetches of at most four beats, split at the ring end and at 256-byte boundaries, with buffer space reserved before AR. The plan's two-beat holding register was built as 32 words (2,048 flops), one word reserved for each ring beat in flight, so that eight four-beat fetches can be outstanding over a 256-cycle round trip. Two beats allowed one fetch in flight and 67 cycles a one-slot descriptor, against 9 with 32 words (``runs/sizing.rst``).
     - ``test=stop`` (full prefetch buffer under random latency, ring wrap inside a fetch)
   * - R6
     - A core reset with 6 of 16 W beats sent and reads outstanding left both sides half done, and old R beats were taken as new ones after the release.
     - serious
     - The AXI partners are reset by the same ``core_rst_n``, so no transaction survives on either side. Clearing ``ENABLE`` drains every outstanding transaction first.
     - ``test=core_reset``, ``test=stop``; planted fault ``r6_burst_status_kept``
   * - R7
     - A core reset just after the core raised its acknowledge cleared the read-data hold register before the reg side saw the acknowledge, so the read returned 0.
     - serious
     - Hold registers take no reset. Each side resets only its own handshake flop.
     - ``test=core_reset``, ``test=reg_reset`` (each reset at each handshake phase, and an access in the first cycle after it); planted fault ``r7_read_hold_reset``
   * - R8
     - A ring fetch returning DECERR was parsed as a 0xFFFF-byte fragment at address 0, and a write SLVERR was counted as a completion.
     - serious
     - Responses carry RRESP and BRESP. The walker checks every descriptor. An error stops the ring with its cause and slot in status registers and raises ``irq``. The open block completes as failed.
     - ``test=errors``; planted fault ``r8_ring_rresp_dropped``
   * - R9
     - A bearer at ``COUNT`` 0xFFFFFFFF wrote back 0, and the next packet repeated the first packet's counter blocks under the same key.
     - serious
     - ``COUNT`` 0xFFFFFFFF is never used. The walker stops at that descriptor with cause ``COUNT``.
     - ``test=count_wrap`` (``COUNT`` 0xFFFFFFFE, three descriptors, two back to back through the forwarding path); planted fault ``r9_count_not_stopped``
   * - R10
     - An RVT tree with gates above the leaves gave about 420 ps of insertion at SS, over the 350 ps limit.
     - serious
     - LVT or SLVT clock cells, clock wires on M5 and above, gates as the last stage, the tree balanced to 300 ps.
     - ``make check-clock``: insertion delay at every sink at SS on the routed database against 350 ps (``runs/``); planted fault ``r10_root_delay``
   * - R11
     - The AES round loop is about 1,050 to 1,100 ps at SS in RVT with scan, OCV and uncertainty.
     - serious
     - LVT for the AES units and the round key from a register. A two-stage round with two interleaved counter blocks is the fallback.
     - placed timing of the round loop at SS: +33.6 ps in LVT, so the two-stage round is not used (``runs/placement.rst``)
   * - R12
     - Two AES units alone come to about 39,000 cells and 4,400 um2, which made the first outline 64% full.
     - moderate
     - The estimate and outline were derived again and the AES region is sized for 60% local density.
     - cell count and area at first synthesis for ``AES_UNITS`` of 1 and 2 (``runs/sizing.rst``)
   * - R13
     - Side by side, the inner keystream regfile's 210 west-edge pins sat 0.1 um from the other's obstruction.
     - serious as drawn
     - The two regfiles are stacked, both R0, with their pin edges in line.
     - the placement check of macro orientation (``make check``); global route with no overflow, and detailed route with no violation after an M5 blockage over the pin column (``runs/route.rst``); planted fault ``r13_fifo_side_by_side``
   * - R14
     - Port registers at 250 ps and 330 ps against a 300 ps mean meet 80 ps of skew but lie 50 ps from the mean, beyond the 47 ps that sign-off allows.
     - moderate
     - The AXI channel registers form one skew group within 30 ps of the mean at SS and FF.
     - ``make check-clock``: clock arrival of every AXI port register against the mean at SS and FF; planted fault ``r14_capture_late``

Cases found on a second reading
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A register request pending across a core reset hung the port: the core side waited for the request to read idle, while the reg side held it until an acknowledge came.
     - serious
     - Only the reg side waits for idle after its reset. The core side answers a request still high after its reset, so an access may repeat. The core side's bridge reset is stretched to 16 core_clk cycles so that a stale request level has left its synchronizer.
     - ``test=core_reset`` (a core reset at each handshake phase and a request first made during the reset); planted fault ``s1_core_waits_for_idle``
   * - S2
     - A late write or read error stopped the ring "at that descriptor" when the walker had long passed the failed block, so a restart resent or skipped packets and RLC sequence numbers.
     - serious
     - Dispatch stops at the next descriptor boundary, every dispatched block completes, and ``ERROR_BLOCK`` and ``ERROR_SLOT`` give the failed block and the first undispatched descriptor. The interface specification gives the replay procedure.
     - ``test=errors``; planted faults ``s2_error_slot_dispatched``, ``s2_error_block_latest``, caught by the run with seed 2 only, whose draws stop the ring in the cycle that a descriptor commits
   * - S3
     - A 32-bit register write into a 256-bit context row while the ring ran could cipher a packet with half the old key, or roll ``COUNT`` back.
     - serious
     - Eight staging words are committed in one row write between two of the walker's read-modify-writes. A commit to an enabled bearer is refused unless the ring is idle, and the refusal is reported.
     - ``test=context``; planted fault ``s3_commit_not_refused``
   * - S4
     - A prefetch limited only by four beats fetched slots that still held the previous lap's descriptors, which were later parsed in place of the new ones.
     - serious
     - ``RING_POSTED`` bounds every ring fetch, and every descriptor starts and ends on a 16-byte slot.
     - ``test=stop`` (``RING_POSTED`` ending inside a descriptor and stale slots beyond it); planted fault ``s4_fetch_past_posted``

Findings on the implementation
------------------------------

A review of the routed block and its records, after the first sign-off,
found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Shift mode clocks both trees from one edge, and the reg_clk registers were clocked about 140 ps before the core_clk registers (81 against 223 ps at SS). Each path between the trees was closed by hold buffers of its own, 11 on one path from the bridge's address hold register into the ring base register.
     - moderate
     - A buffer chain at the reg_clk root brings that tree to the core_clk tree's mean insertion. The contexts and output staging are also clocked 30 ps early, which removed the hold buffers at their inputs.
     - hold buffers at FF by endpoint class before and after (``make hold-classes``, ``runs/signoff-3.rst``)
   * - C2
     - The timing excerpt of the first passing sign-off showed a reg_clk to core_clk max-delay path as the worst setup path of func mode, while the worst slack lay elsewhere.
     - minor
     - The excerpt gives the worst path of every clock in both modes at SS setup and FF hold, each named by its memory path class or loop.
     - ``runs/signoff-3-paths.txt``
   * - C3
     - The outcome of a block descriptor with reserved bits set was unspecified, and a fragment running past 2\ :sup:`40` was split into bursts of which the last wrapped to address 0.
     - serious
     - Reserved bits and a block buffer past the top give cause ``KIND``, a fragment past the top gives ``LENGTH``, and neither is dispatched. The model and the walker follow.
     - ``test=errors`` (reserved bits in each field, buffers ending exactly at 2\ :sup:`40` and one byte past it), and the no-wrap check of the memory models in every run; planted faults ``c3_block_reserved_bits``, ``c3_fragment_past_top``
   * - C4
     - A gather reader that took each fragment a cycle late passed every run, because no rate of AR issue was stated. A walker mutant (a parse-state bit stuck at 0) was called equivalent without a finished proof.
     - minor
     - The interface specification states that one-burst fragments of a subPDU are issued on consecutive cycles. The walker mutant is settled as the README states.
     - ``test=ar_rate+count_wrap`` (a cycle-exact assertion on the AR spacing), the mutant list in the README; planted fault ``c4_fragment_taken_late``
   * - C5
     - This table gave R5's fix as a two-beat holding register, while the walker has 32 words (2,048 flops).
     - minor
     - R5's row and the specification now give the 32 words and the reason for them.
     - ``runs/sizing.rst``
   * - C6
     - The pending list held the planned size and the utilization as misses, although the specification did not state the planned size, the measured size or how utilization is counted.
     - minor
     - The specification's sizes section gives the planned and measured sizes with their breakdown, and defines utilization where it sizes the outline.
     - sign-off's size check; ``make check-area`` (``runs/signoff-3.rst``)


Findings on the area recovery
-----------------------------

The change plan of the command FIFO area recovery (``doc/area_recovery.rst``)
was reviewed before its RTL against the requirements and the specification.
The cases worked were a context commit to a disabled row with commands of its
old key queued, a commit while a descriptor waits in the walker's dispatch
stage, a core reset with keystream commands queued and a block in flight,
error stops with causes ``KIND``, ``LENGTH`` and an ``RRESP`` error with
commands queued, ``COUNT`` wrap through the walker's bypass, and two bearers
alternating on every subPDU of the small-packet run. Only the two findings
below were shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The plan checked for a free key slot when a descriptor was checked but took the slot when its keystream command was posted, a cycle or more later. With seven slots busy and one free, a descriptor of a new row posts and fills the free slot in the cycle that the next descriptor of another new row is checked, sees the slot free and is dispatched with no slot left for it. A commit that clears every slot's sharing flag while a descriptor waits for FIFO space left it the same way.
     - moderate
     - The slot is found and taken when the keystream command is posted, and the command waits in the dispatch stage while no slot is free or matching, exactly as it waits for a full FIFO. The wait always ends, because each queued command frees its slot when the keystream unit finishes it.
     - ``make check-key-store`` (posts from up to 12 rows, full-store waits, commits during a wait, a core reset in mid-traffic); planted fault ``key_store_slot_refilled``. The testbench's ``key_slots`` run (ten rows in turn, commits during full-store waits) reaches both, with planted fault ``key_store_slot_refilled_bench``.
   * - A2
     - The plan's size table left out each FIFO's 14 control flops and counted the aligner command and the placement record at 153 and 28 bits, where synthesis kept 152 and 27. A trial synthesis of the parts put the saving at about 1,116 um2 against the 1,087 um2 that the goal asks, a margin near 30 um2, and showed the key's new path through the store's eight-way select taking about 30 ps.
     - minor
     - The plan states the corrected table, the margin and the fallback for the key path. The aligner sequencer's copy of the command was shrunk with the overlay (57 flops).
     - runs S4 (``runs/sizing.rst``: 9,704.6 um2 at synthesis) and F8 (cell area and the key path's slack, ``runs/area-1.1.rst``)

Findings on the poll bit ECO
----------------------------

The ECO plan (``doc/eco_poll.rst``) and its RTL patch were reviewed against
the interface specification and the specification before the sign-off runs.
The cases worked were ``POLL`` on an unacknowledged-mode bearer, on modes 1,
2 and 3 behind 2-byte and 3-byte MAC subheaders (P in bit 22 or 30 of the
header field), alternating on consecutive subPDUs of one bearer and on the
last subPDU of a block, on a descriptor that stops the ring and on its replay,
a core reset in mid-traffic, a scan shift through the chain that took the new
registers, and the walker's two-entry queue full while the next descriptor is
parsed. Each was found sound in the RTL and in a simulation of the ECO
database's netlist. The faults were in the plan and its configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The ECO's bench list was release 1.1's twelve runs, none of which sets ``POLL``, and the planted faults named a run that was not in it. A design that sets P for unacknowledged mode, or in bit 5, passed every listed run.
     - major
     - The ECO's bench runs ``+test=context+poll`` in place of ``+test=context``. A third planted fault takes P from the descriptor being parsed rather than from its queued record.
     - ``test=context+poll`` in ``signoff/ula_poll.toml``; planted faults ``poll_set_for_um``, ``poll_wrong_bit`` and ``poll_from_parse``
   * - P2
     - The ``ID`` register reads 0x554C4101 in both releases, so software can't tell from the block whether ``POLL`` is honoured. A driver that sets ``POLL`` on release 1.1 gets P = 0, no status report follows and the acknowledged-mode window stalls.
     - moderate
     - None in the block: the change must leave software that writes 0 in the bit exactly as on release 1.1, and a new ``ID`` value is a difference that such software sees. The interface specification and the integration notes tell software to take the release from the platform's description, and never to set ``POLL`` for release 1.1.
     - ``doc/interface.rst`` (subPDU descriptor), ``doc/integration.rst``
   * - P3
     - The plan said each chain that takes a new register grows by one. All three join chain 3, which grows from 2,046 to 2,049 registers and whose scan output turns inverted; the integration notes still gave release 1.0's chain lengths.
     - moderate
     - The plan gives the chain, the three places and the new polarity. The integration notes give the chain lengths and polarities of release 1.2. The ECO stage traces the chains and writes their lengths for the scan shift check.
     - ``make own-checks-poll`` (scan shift: 2,047, 2,047, 2,046, 2,049 inverted, 2,046, 2,047, 2,046 and 85)
   * - P4
     - The plan's figures came from a run of an earlier stage script, which wrote no chain lengths, so the scan shift check could not run on its database.
     - moderate
     - The figures are from run E2 of the current script, which writes the lengths.
     - run E2 (``runs/eco-poll.rst``)
   * - P5
     - The plan said the new registers take a scheduled offset of the walker's parse registers. That leaf is unscheduled.
     - minor
     - The plan says they take that leaf's arrival.
     - ``make own-checks-poll`` (check-clock)
   * - P6
     - The spare-cell provision put a group at about 1 um2 and every net within 12 um of one. The listed group takes 1.4 to 1.7 um2, a 25 um grid leaves up to 17.7 um, and this change's cones need five or six such groups where two or three lie.
     - minor
     - The provision is sized from this change's cones, remapped onto simple gates: one group of 17 gates and three flops every 20 um.
     - ``doc/eco_poll.rst`` (no spare cells)

Findings on the 1200 MHz grade
------------------------------

The plan of the fast grade (:doc:`speed_1200`) was reviewed against the
requirements and the specification before its sign-off runs. The cases
worked were the port budgets at 833.3 ps, the port registers' window of 5%
of the period (41.7 ps), insertion, skew and the scheduled offsets on the
grade's routed database, the register bridge at 1200 : 250 with each reset
alone and an access in the first cycle after it, shift mode at 100 MHz,
throughput with the memory's latency held in cycles and in nanoseconds, and
every figure of the plan against its run. The bridge, the reset cases, shift
mode, the window, insertion, skew and hold were found sound (the bench's
twelve runs pass at 0.8333 ns). The faults were in the clock schedule and the
plan's figures (G1 to G8). Rows G9 and G10 were found later, by the fast
grade's first full sign-off run (F14), row G11 by the search for G10's
cause (run B1), row G12 while its check was written (run C1), and rows G13
to G17 by a read of the interface specification against the register bank,
the bridge and the walker, each shown by simulation or by the code (run B2).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - On the fast grade's routed database the clock check failed: the second output staging bank's gate landed at -11.7 ps against its -30 ps intent, 18.3 ps off, and the other offsets up to 10.9 ps off. The 165 hold buffers at output staging's inputs, against 15 in the slower grade, are the cost. The grade's settings repeated the slower grade's reasons.
     - serious
     - A memory's clock gate is sized to ``ICGx4``, and the schedule tries more tree nets for a scheduled gate. The intents are -40 ps, the routed reading of a gate hung one tree level above the leaves. In the fast grade output staging is not scheduled, since its gates found no such net within reach, and its inputs take hold buffers instead (``runs/hold-2.0.rst``). Each grade's settings state the reasons with its own path classes, and the own checks run on both grades.
     - ``make own-checks GRADE=1200`` (check-clock: offsets within 7.7 ps of intent on the final database, run T16, and 13.7 ps in grade 1066, T17); the schedule table of each grade in the specification
   * - G2
     - The plan claimed 12.5% more data per second. The testbench sets the read latency in cycles, so at 0.8333 ns the memory is 11% faster in nanoseconds. With the latency held in nanoseconds (cycles x 1.125, 18 to 225 cycles) small packets fall from 2,801 to 2,547 bytes per 1,000 cycles, 3.6% more per second than the slower grade, while the workload stays at 3,199.
     - moderate
     - The plan states the read round trip in nanoseconds for each grade (256 cycles is 213 ns at 1200 MHz), limits the per-second gain to traffic that the keystream limits, and gives the small-packet figure with the latency held in nanoseconds. The locked testbench keeps its latencies in cycles.
     - :doc:`speed_1200` (Budgets); listed in the README as a limit of the fast grade
   * - G3
     - The cost table set the slower grade's figures from its ECO stage beside the fast grade's from its routing stage, so the fast grade's hold buffers read fewer where, at the same stage, they are more. The keystream unit's VT counts were taken from a database that the plan called a placement figure.
     - moderate
     - Every figure of both grades comes from the database that sign-off reads, at the same stage.
     - runs T17 and T16 (:doc:`speed_1200`, Cost in each grade)
   * - G4
     - The budget table left out the 28 ps setup uncertainty: the read port's inside budget is 430.3 ps at 1200 MHz, not 458.3.
     - minor
     - Every row subtracts the uncertainty.
     - :doc:`speed_1200` (Budgets)
   * - G5
     - The AES round loop read +18.5 ps in the router's timer and +35.7 ps in sign-off on the same path.
     - minor
     - The plan's routed figures are taken with sign-off's parasitics, and the two timers are compared on one path.
     - ``make path-classes`` with sign-off's parasitics of runs F18 and F17 on T17 and T16 (the specification's class table: the router's timer within 1.1 ps of sign-off on the fast grade's worst path)
   * - G6
     - The writer change was justified by a predicted -69 ps, while the trial's sign-off had that path at +52.8 ps.
     - minor
     - The change stays in both grades for margin on what was release 1.2's worst path, and the plan says so with the trial's figure.
     - run T1 (sign-off slack), :doc:`speed_1200`
   * - G7
     - Figures given in time for the slower grade (the 160 KiB block in 48 us, 3.41 GB/s, the port-register window of 47 ps) were not restated for 1200 MHz.
     - minor
     - The plan tables every figure that follows from the period.
     - :doc:`speed_1200` (Figures that follow from the period)
   * - G8
     - The fast grade's sign-off configuration has no cell-area goal, so growth past the slower grade's 11,524 um2 would go unnoticed.
     - minor
     - The goal is the slower grade's area recovery; the fast grade's bound is its outline, which must route without overflow, and its area stands beside the slower grade's in the README.
     - runs T16 and F19 (area reported); ``signoff/ula_1200.toml`` (outline goals)
   * - G9
     - The fast grade's first full sign-off (F14) failed setup in func at SS by 19.5 ps, from ``axi_wr_awready`` into the writer's AW registers (10 endpoints). The flow had read +22.0 ps after its func round, but its shift round, which sees only shift-mode timing, put two hold buffers on that input's shared nets for shift-mode hold margin and took 62 ps from the func paths. The flow's report of the final database in func mode was not read before sign-off.
     - serious
     - The func round lists the cells and nets on its paths under a setup guard per grade (80 ps at 1200 MHz, none at 1066.67 MHz, whose func setup after the shift round was +44.7 ps in F13), and the shift round's hold repair leaves them as they are (``flow/eco.tcl``). ``make eco`` reports the final database in both modes, and that report is read for every grade before sign-off.
     - runs T16 and T17 (the flow's func report of the final database: +22.2 and +40.6 ps), and sign-off's ``slack`` of runs F17 to F19
   * - G10
     - At 0.8333 ns no run of the locked testbench fails with the planted fault S2 (a descriptor committed in the cycle of the stop named as undispatched): ``errors,seed=2`` reaches no commit in the stop's cycle at that period. A first replacement, ``errors,seed=13``, passed on the RTL and on the synthesis netlist but failed on the routed netlist and on the RTL as sign-off reads it for mutants, at 83.5 us (``ERROR_CAUSE`` reads ``SPACE`` where the testbench expects ``COUNT``). Equivalence of the routed netlist with the RTL passes. The cause was found later (run B1): the two models draw different traffic from the same seed, and in the draw of these two the block of the ``COUNT`` case leaves 104 bytes where that case's subPDU needs 105, so the descriptor meets ``SPACE`` as well, which the walker takes first (row G11).
     - moderate
     - The fast grade's design file runs ``errors,seed=24`` in place of ``errors,seed=2`` (sign-off's design check allows twelve runs), which passes on the RTL, on the RTL as read for mutants and on both netlists from every start, and fails at 6.7 us with the fault planted and at 6.8 us with the other S2 fault (``ERROR_BLOCK`` following the latest failed block); ``signoff/ula_1200.toml`` names that run for both. Seed 13 is listed in the README as a weakness.
     - ``faults`` of ``ula_1200`` (s2_error_slot_dispatched, s2_error_block_latest); ``gatesim`` and ``mutants`` of runs F16 and F17
   * - G11
     - The specification did not say which cause a descriptor takes when it meets several conditions. The testbench's ``COUNT`` case fills a 500-byte block with up to two random subPDUs and then adds a 100-byte subPDU of a bearer whose ``COUNT`` is 0xFFFFFFFF; one of 400 seeds at 0.8333 ns and none of 400 at 0.9375 ns left too little room for it on the RTL (``errors,seed=355`` at 0.8333 ns: 89 bytes left, 105 needed), and the testbench then expects ``COUNT`` where the walker reports ``SPACE``. The draw also changes with the compiled model, which points to one random sequence shared by the testbench's processes in the simulator: ``errors,seed=13`` drew such a block in the flattened RTL and in the routed netlist, and passed when a port monitor was bound to the same flattened RTL (run B1).
     - moderate
     - The interface specification (Errors) gives the order of the causes for one descriptor, which the walker follows: the descriptor's own fields, then ``SEQUENCE`` for a block descriptor, then for a subPDU ``OFFSET``, ``SEQUENCE``, ``BEARER``, ``LENGTH`` of the MAC SDU, ``SPACE`` and ``COUNT``. The design is unchanged. The locked testbench keeps its expectation, so a seed that draws such a block fails; seeds 13 and 355 are listed in the README.
     - ``make check-error-order`` (``tests/error_order_tb.sv``: each pair of conditions on one descriptor, run C1); ``errors,seed=355`` on the RTL (run B1)
   * - G12
     - The replay steps after an error stop wrote ``RING_NEXT`` to the failed block's descriptor before clearing ``CONTROL``. With ``ENABLE`` still 1 that write is ignored, so software that followed them would resume after the stopping descriptor and never write the failed block again.
     - moderate
     - The steps clear ``CONTROL`` first (the interface specification, Errors). The design is unchanged.
     - the testbench's ``errors`` run, whose replays after ``DATA_READ`` and ``WRITE`` errors clear ``CONTROL`` first, and the ``stop`` run's check that a ``RING_NEXT`` write while enabled is ignored (run F19)
   * - G13
     - A ``CTX_COMMAND`` commit whose access meets a core reset is repeated after the reset, as the register port repeats every access under way, but the reset has cleared ``CTX_DATA0`` to ``CTX_DATA7``. With the reset 0 or 1 reg_clk cycles after ``reg_req`` rose, bearer row 5 read all zeros afterwards (disabled, key 0); at 2 cycles the commit was acknowledged during the reset and not carried out; at 3 it was carried out.
     - serious
     - Release 2.0: the interface specification (Core reset alone) and the integration notes state it, and software writes the staging words again and repeats the command after such a reset. Release 2.1 fixes it in metal alone (:doc:`eco_ctx`): a core reset marks the staging words stale, and a commit from stale words is refused, so a pending or repeated commit writes nothing more. A commit acknowledged as the reset starts may still be lost, and software repeats it as before. The head's RTL stays release 2.0's, and the fix is the patch in ``eco/``.
     - run B2 (a scratch simulation of the block through its ports, not kept); release 2.1: ``test=context+poll+ctx_reset`` in ``ula_ctx`` and ``ula_1200_ctx``, with the planted fault ``ctx_refusal_removed``
   * - G14
     - The replay steps read ``ERROR_BLOCK`` at the stop, but it is set only when the failed block completes: with slow write responses it read 0 at the stop and 2 once ``IDLE`` was 1. Clearing ``CONTROL`` before ``IDLE`` let a later write error of a block in flight stop the ring again (``ERROR_CAUSE`` 3), and ``ENABLE`` could then not be set.
     - serious
     - The replay waits for ``IDLE`` before reading ``ERROR_BLOCK`` and clearing ``CONTROL``. The specification states that an error after ``STOPPED`` has been cleared stops the ring again, also while ``ENABLE`` is 0, and when ``ERROR_BLOCK`` is set and re-armed. The design is unchanged.
     - run B2; the testbench's ``errors`` run replays only after the ring has settled
   * - G15
     - ``RING_NEXT`` and ``RING_POSTED`` take any value, and the ring's base and size take writes at any time. With ``RING_SLOTS`` 8, ``RING_NEXT`` 10 and ``RING_POSTED`` 12, the block fetched slots 10 and 11, past the end of the ring. The specification set no limit.
     - moderate
     - The specification and the integration notes state the limits for software. The design does not check them, and the README lists that.
     - run B2
   * - G16
     - The specification gave ``irq`` 3 to 4 reg_clk cycles plus one core_clk cycle after a change. Over 48 edges it followed in 8.98 to 12.92 ns, which is 2 to 3 reg_clk cycles plus one core_clk cycle, since the synchronizer's first stage samples within one cycle.
     - minor
     - The specification gives 2 to 3 reg_clk cycles.
     - run B2
   * - G17
     - Outcomes that software or a verifier needs were unstated: ``ENABLE`` stays 1 after an error stop, an event in the cycle of a clearing write to ``IRQ_STATUS`` leaves its bit set, a ``CTX_COMMAND`` write while ``CTX_BUSY`` is 1 is ignored, a read command's words replace staging words written meanwhile, ``CTX_COMMAND`` reads 0, and a read repeated after a core reset returns the value after the reset, not the same value. A note on a core reset stood under the register reset.
     - minor
     - Each is stated in the interface specification, and the note is moved to Core reset alone.
     - run B2 (the first by simulation, the others by reading the register bank)

Findings on the context commit refusal
--------------------------------------

Release 2.1's change (:doc:`eco_ctx`) was read against the interface
specification by an engineer with no part in it (run B3), with directed
simulations of the patched RTL and of grade 1066's ECO netlist through the
block's ports. The cases worked were a core reset at every phase of a commit,
of a read and of each staging write, the register-port reset alone and with
the core reset, power-up, scan shift followed by a core reset, a command
written while ``CTX_BUSY`` is 1, the walker's own refusal, and release 2.0's
documented ways of writing a zero row and of answering a refusal. The refusal
of a pending or repeated commit, the walker's refusal, the ignored command,
both resets alone, power-up, scan shift, the spare plan's functions and the
new ``ID`` were found as the specification states them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Any staging write ends the stale state, so a reset that meets the staging writes is not caught. A reset during the ``CTX_DATA3`` write (repeated after it), or between the ``CTX_DATA4`` and ``CTX_DATA5`` writes, then the remaining writes and a commit: every access was acknowledged, ``STATUS`` read 0x1, and the row became an enabled, ciphering bearer with 12 or 16 zero key bytes. Release 2.0 does the same.
     - serious
     - The change keeps the rule that its requirement states (any staging write ends the stale state). The interface specification (Core reset alone) and the integration notes tell software to start each context update again from its first staging write or read after any core reset. Ending the stale state only at a ``CTX_DATA0`` write or a read's load would catch a reset inside an ascending sequence, for one more spare inverter; it is listed in the README for a later change and not made.
     - run B3 (directed testbench, not kept); the specification's rule is not tested by the testbench, because software's order is outside the block
   * - K2
     - A read command that meets a core reset 1.75 to 4.0 reg_clk cycles after ``reg_req`` was acknowledged and not carried out (10 of 40 offsets). The staging words then read 0 like a zero row, and a one-word modify and commit destroyed the row.
     - moderate
     - The specification states that a read may be lost like a commit, and that software repeats a read command that a core reset met before it uses the words.
     - run B3
   * - K3
     - Release 2.0 software could write a zero row by a commit straight after a core reset. Release 2.1 refuses it (``STATUS`` 0x9) and the row keeps its old contents.
     - moderate
     - The specification and the integration notes state the change, and that software writes the staging words (zeros) first.
     - run B3; ``test=context+poll+ctx_reset`` checks the refusal after a reset
   * - K4
     - Both refusals set ``CTX_REFUSED``. Release 2.0's answer to a refusal (clear ``ENABLE``, wait for ``IDLE``, commit) was refused again every time while the words were stale.
     - moderate
     - The specification states that after a refusal software writes the staging words again, or reads the row, before it repeats the commit. A status bit for the stale state (about two spare gates) is not made.
     - run B3
   * - K5
     - A commit whose first pass wrote the row before the reset is repeated after it and refused, so ``CTX_REFUSED`` reads 1 although the row holds the committed words.
     - minor
     - The specification states that the row then holds its old contents or the committed ones.
     - run B3; ``test=ctx_reset`` accepts either contents and counts the case
   * - K6
     - The plan, the flow and the netlist disagreed on where the new register joins the scan chains, and the specification and integration notes still gave release 2.0's chains.
     - moderate
     - The stage joins the new register to a shortest core_clk chain, whose link stays on M1 to M4, so every core_clk chain holds 2,047 registers in both grades. The plan, the specification (Test) and the integration notes (Scan) give each grade's chain, length and polarity, and say that test patterns are made again.
     - ``make ctx-own-checks`` (scan shift through every chain of each ECO database, runs E3 and E4)
   * - K7
     - The context memory was written in the first core_clk cycles after ``scan_en`` fell, before the core reset took hold, in 1 of 12 gate-level passes. Release 2.0's netlist does the same.
     - minor
     - The specification states that context rows do not survive scan test and that a core reset follows it.
     - run B3 (gate-level testbench on the ECO netlist, not kept)

Findings on release 2.1's status and error stop
-----------------------------------------------

Simulation of release 2.1's RTL in both grades found three faults in
``STATUS`` and in the error stop (L1 to L3), and the clock check was found to
take the unscheduled skew over too small a population (L4). A read of the
repairs against the interface specification, with directed simulations
through the block's ports (run B4), worked every hand-over between the units
for a cycle in which no idle term shows an item, and every path by which an
error, ``ENABLE``, ``RING_NEXT`` or the error clear meet in one cycle. It
found L5, from the same cause as L2. Release 2.2 mends L1 to L4 and is laid
out again. L5 stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A block is open with no subPDU, and the next descriptor stops the ring (``BEARER``, ``SPACE``, ``SEQUENCE`` or ``KIND``). While the close went from the aligner's command FIFO into its sequencer, no idle term showed it for up to two cycles, because the aligner's and the sequencer's idle were registers of the state. About one stop in thirty, one ``STATUS`` read returned 0x3 before the closed block's padding was written, and ``ERROR_BLOCK`` still named the previous failed block, so a replay started at the wrong block.
     - serious
     - The aligner's and the sequencer's idle are taken from the current state, like every other term of ``IDLE``, so a command or record shows in the cycle it leaves its FIFO.
     - ``test=idle_close``; planted fault ``idle_registered``
   * - L2
     - ``ENABLE`` is cleared and the walker halts at the block boundary while the last B response (or R burst) of an earlier block is outstanding. ``CONTROL`` is written 1, and the response returns with an error in the cycle that the write reaches the register bank. ``STOPPED`` was set, but the walker had left its halt on the old ``STOPPED`` and dispatched and wrote every posted block, so ``RING_NEXT`` ran past ``ERROR_SLOT`` and a replay sent those blocks twice.
     - serious
     - The walker stays halted in a cycle with a data-read or write error. The interface specification states the outcome (Registers).
     - ``test=enable_error``; planted fault ``enable_meets_error``
   * - L3
     - A block descriptor is posted alone and dispatched, then ``ENABLE`` is cleared. While the orderly stop waited for the block's subPDUs, ``IDLE`` read 1, and a ``RING_NEXT`` write that the specification then allows was ignored.
     - moderate
     - An open block counts against the walker's idle, and the ``STATUS`` row says so.
     - ``test=stop_open``; planted fault ``idle_open_block``
   * - L4
     - The unscheduled skew was taken over register clock pins alone, so the five unscheduled memories (output staging, both keystream FIFO halves and the descriptor memory) were compared with nothing but the insertion limit.
     - moderate
     - The clock check takes every unscheduled core_clk sink, memory clock pins included: 32.3 ps over 14,423 registers and 7 memory clock pins at 1066.67 MHz (run T18) and 19.0 ps at 1200 MHz (run T21), against 80 ps.
     - ``make check-clock``; planted fault ``memory_clock_late``
   * - L5
     - ``STOPPED`` is 1 and an error response of a block in flight is still to come. ``CONTROL`` is written 0, and the response returns with an error in the cycle that the walker takes the clear. The halted walker's test read ``STOPPED`` before the clear, so the error was lost: ``STATUS`` read 0x1 and ``ERROR_CAUSE`` 0 while the block completed failed, and no ``IRQ_STATUS.ERROR`` was raised.
     - minor
     - Open. The interface specification states the case and tells software to clear ``CONTROL`` only once ``IDLE`` reads 1, as the replay already does (Errors). The mend (the error stops the ring again in that cycle, so ``STOPPED`` stays 1 with the new cause, and the register bank counts it as an ``IRQ_STATUS.ERROR`` event) moved synthesis and layout so far that the slower grade missed its area goal and both grades their clock schedule (run T22), so it was withdrawn and is kept for the next respin in ``tests/cases/l5``.
     - run B4; ``test=clear_error`` in ``tests/cases/l5``, which fails on release 2.2 (run V3) and is not run by sign-off
