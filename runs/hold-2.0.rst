Hold buffers at memory inputs, release 2.0
==========================================

Release 1.2 left 68 hold buffers at memory inputs unexplained. The
databases of runs T11 and T12, then final, were read in the router's timer
with the flow's extraction, every memory input pin in func and shift mode,
with the worst ten hold paths at FF into each, the ``hold*`` cells on them,
the clock arrivals and the setup at SS. "Slack without buffers" below is the
FF hold slack less the delay of the ``hold*`` cells on the path. Shift mode
gives the same slacks on these pins. Sign-off was not run on these figures.

.. list-table:: Hold buffers at memory inputs (``make hold-classes``)
   :header-rows: 1

   * - Memory (path class)
     - 1066.67 MHz (T11)
     - 1200 MHz (T12)
     - Pins, launching registers
   * - output staging bank 1 (aligner into output staging)
     - 76, worst without buffers +8.9 ps
     - 181, worst without buffers -14.8 ps
     - ``wd_in``, from ``u_writer.fill_data``
   * - output staging bank 0
     - 40, +21.2 ps
     - 41, +14.3 ps
     - ``wd_in``, from ``u_writer.fill_data``
   * - keystream FIFO (keystream FIFO write)
     - 63 at the low half, -3.0 ps
     - 40, +10.8 ps
     - ``wdata_in``, ``waddr_in``, ``raddr_in``, from ``u_keystream.fifo_wdata`` and its address counters
   * - context memory (context write-back)
     - none
     - 152, +13.7 ps
     - ``wd_in``, from ``u_walker.w_row`` and ``u_reg_bank.ctx_data``
   * - input staging (R capture into input staging)
     - 43, +13.5 ps
     - 21, +16.9 ps
     - ``wd_in``, from ``u_gather_reader.write_data``
   * - descriptors (descriptor write)
     - 3, +4.0 ps
     - 8, +4.2 ps
     - ``wd_in`` and ``addr_in``
   * - total, share of standard-cell area
     - 225, 16.7 um2, 0.15%
     - 443, 33.6 um2, 0.29%
     -

Only data and address pins take buffers; the enables keep 60 to 160 ps of
hold. The check needs 58 ps at a memory input (the memory's 50 ps hold and
8 ps of uncertainty) and the repair aims at 68 ps, while the shortest write
path is one register's clock to output (37 to 45 ps) and one inverter (14 to
21 ps), 67 to 72 ps in all. Three things eat the rest:

- The offsets halve at FF, where the tree's delay does. Output staging's
  -35 and -32 ps at SS are -15 and -12 ps at FF in the slower grade, input
  staging's -39 ps about -19 ps, the context's -43 ps -23 ps.
- The hold check takes the launch clock early (x0.95) and the capture clock
  late (x1.05) over about 120 ps of insertion, and pessimism removal gives
  back only 6 to 12 ps, so a scheduled memory ends with an effective skew of
  about 0 and an unscheduled one of +20 to +23 ps. The unscheduled ones are
  the keystream FIFO's low half in the slower grade (+14.5 ps at SS, +1.9 ps
  at FF), the descriptors (about +6 ps) and, in the fast grade, output
  staging bank 1 (+10.7 ps at SS, +5.0 ps at FF).
- The repair pads ends that already meet the margin narrowly: the routing
  stage reported 39 (slower grade) and 3 (fast grade) endpoints under the
  margin and inserted 223 and 294 buffers, and one BUFx2 adds 27 to 33 ps,
  so buffered pins end at +28 to +60 ps. About 13 of the slower grade's 225
  and 114 of the fast grade's 443 are needed for the 10 ps margin, 4 and 40
  for zero.

Fixes, none applied in this release:

- Stop the padding: repair only ends that miss the margin, at the routing
  and ECO stages. This would remove about 210 and 330 buffers. Not tried.
- Give the keystream FIFO's low half and the fast grade's output staging
  bank 1 an early clock by a larger gate. For output staging bank 1 at
  1200 MHz an ``ICGx8DC`` would move its clock 37 ps earlier at SS and 16 ps
  at FF, leave 9 pins under +10 ps and none under zero, and take about 37 ps
  from the writes' 129 ps of setup (estimated on the existing parasitics, not
  built).
- A later launch from ``fill_data`` would only move the buffers to
  ``fill_data``'s own inputs, whose hold from the aligner is +24.3 and
  +28.7 ps.

The buffers at memory inputs take 0.15% and 0.29% of the standard-cell
area, and all hold buffers 0.54% and 0.65%, against the 9% limit, so they
were accepted for this release. The same reading found that the flow sized
some memory gates again after the tree: the fast grade's output staging
bank 1 gate was an ``ICGx2`` and the slower grade's FIFO low-half gate an
``ICGx3`` on the final databases, where the tree stage sets ``ICGx4``.

Both final databases were rebuilt after this reading: with the shift
round kept off the fast grade's func paths under 80 ps of setup (T14), then
with release 1.2's pins and, in the slower grade, without output staging's
offset (T17 and T16). Those have 803 and 770 hold buffers (66.8 and
63.5 um2, 0.59% and 0.55% of the cell area). The memory inputs were not read
again on them, so the table above is that of T11 and T12 only. In the
slower grade output staging is no longer clocked early, so its inputs can
be expected to take more of the buffers than the table shows; that was not
measured.
