Sign-off run 1: first whole run on the routed database
======================================================

The first whole ``signoff run signoff/ula.toml`` (``-j 4``) on the routed
and ECO-free database of the flow at commit 030b9e9 (``build/flow/final.def``
and ``final.gds``) took 45 minutes and ended in SIGNOFF FAIL: 18 checks
passed and 11 failed.

.. code-block:: text

   PASS  lock, size, placement, design, grid, lvs, parasitics, corners, coverage,
         bench, exceptions, constrained, clocks, sdc, routing, macros, mutants, goals
   FAIL  structure    unread inputs reg_addr[0], reg_addr[1]
   FAIL  crossings    no [[crossing]] listed; and u_keystream.u_fifo.u_macro_high on reg_clk
   FAIL  equiv, rtl   macro inputs u_keystream.u_fifo.u_macro_high/rclk, /wclk differ;
                      rtl: 96 registers of u_axi_read_port differ or have no partner
   FAIL  gatesim      12 of 24: every run on the final netlist, e.g. "block at 0xc000000000:
                      byte 17 is 0x33, expected 0x0b"
   ERROR power, ir    the workload fails on the final netlist (same message)
   FAIL  slack        hold/shift/SS -82.8 ps (38 endpoints), hold/shift/FF -68.4 ps (182),
                      output_hold/shift irq -19 to -30 ps; func mode met at every corner
   FAIL  electrical   slew at SS: rebuffer673/A 0.321 ns, rebuffer681/A 0.3206 ns (limit 0.32)
   FAIL  drc          V0.M1.AUX.3 at (109.92, 38.48) and (115.10, 6.07)
   ERROR record       runs/signoff.csv has no row yet

Figures: setup slack in func mode +38.5 ps at SS, +164 ps at TT, +226 ps at
FF; hold slack in func mode +26.2, +14.7 and +8.2 ps; mean core_clk latency
218 ps at SS; clock slew 33 ps; 83,258 placed cells, 12,749 um2 of cells,
die 37,856 um2, utilization 57.8%; throughput 3,196 bytes per 1,000 cycles.

Causes and fixes
----------------

- **A keystream FIFO half on reg_clk.** The clock-tree step copies the FIFO's
  clock gate once for each memory and hangs each copy on the leaf net whose
  arrival fits best. Its net picker took every buffered clock net, so one copy
  landed on a reg_clk leaf. The FIFO's upper half then wrote and read on
  reg_clk, which broke every gate-level run, the power run and equivalence.
  The project's own clock check found the same fault (2 of 16,642 sinks
  without core_clk). Fix: the picker keeps to nets of the gate's own clock.
- **Register names in the AXI read port.** Registers declared with a range
  ending at bit 4 (``[39:4]``) were named differently by synthesis and by the
  sign-off reader, so 96 registers had no partner. Fix: zero-based ranges.
- **Shift-mode hold.** In shift mode scan_clk drives both trees, and paths
  from reg_clk registers (42 ps of insertion) into core_clk registers (144 ps)
  miss hold. The flow repaired hold in func mode only. Fix: a hold repair
  pass with the shift constraints loaded.
- **V0.M1.AUX.3.** Both markers sit where the router's few M1 wires (2.8 mm
  of 665 mm) join cell pins over a V0 cut. Fix: signals route on M2 to M7,
  which the limit of M7 as the top layer allows.
- **Unread address bits.** ``reg_addr[1:0]`` are ignored by the interface
  specification; they are now listed under ``[[allow]]`` with that reason.
- **Crossings.** The register bridge's synchronizers, held fields and resets
  are now listed under ``[[crossing]]``.
- **wlast.** The project's four-state check showed ``axi_wr_wlast`` unknown
  after reset (not a sign-off item). The register is now reset and low on idle
  cycles.
