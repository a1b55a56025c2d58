Own checks seen to fail
=======================

Every check that the project writes was run once on a deliberately broken
input and failed. The broken inputs were made in scratch folders and are not
kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Result
   * - ``make model-check``
     - one ciphertext digit of 128-EEA2 test set 3 changed
     - 3 FAIL lines for set 3, ``MODEL FAIL``, exit 1
   * - global-placement constraint check (``flow/checks.tcl``)
     - ``reg_req`` misspelled ``reg_reqq`` in the func SDC
     - ``FLOW CHECK FAIL constraints: get_ports reg_reqq ... matches nothing``
   * - global-placement endpoint check
     - one keystream register clocked from ``reg_req`` in the netlist
     - ``FLOW CHECK FAIL endpoints: ... is unconstrained in func mode``
   * - global-placement macro check
     - the descriptor memory moved 2 um north; a FIFO half moved onto the other
     - ``... leaves the core``; ``... overlaps u_keystream.u_fifo.u_macro_high``
   * - global-placement supply check
     - one flop's VDD disconnected; the VSS straps on M5 removed
     - ``... /VDD is not on its supply net``; ``the VSS grid is not whole``
   * - equivalence (``make equiv``)
     - the ``irq`` output buffer changed to an inverter
     - NOT-EQUIVALENT at output ``irq``, exit 1
   * - placement check (``make check``)
     - input staging bank 0 turned from S to N in the placed DEF
     - exit 1 with that macro's orientation line failing
   * - ``make check-scan-shift``
     - chain 3's 100th flop fed from the 89th
     - chain 3 shows 2,366 shifts, 2,376 expected
   * - ``make check-reset-x``
     - ``core_rst_n`` disconnected from its input buffer
     - 7 of 8 control outputs unknown
   * - ``make check-clock``
     - staging bank 0's gate moved onto the root net; a missing SPEF
     - offset -156.0 against -60, miss 96 ps; could not run, exit 2
   * - ``make check-area``
     - die widened by 5 um
     - ratio 1.3535, 3.32% off
   * - ``make check-pins``
     - ``axi_wr_wvalid`` moved to the west edge
     - FAIL
   * - ``make check-layers``
     - an M8 stub added to ``axi_rd_arvalid``
     - 1 net above M7
   * - ``make check-key-store``
     - slot 6 always reads as free (planted fault ``key_store_slot_refilled``); separately, a command waiting at a commit no longer marks its slot unshared
     - ``FAIL key store: command 30 took slot 6, held by command 26 of another key``; ``FAIL key store: command 90 took slot 4, held by command 85 of another key``
   * - ``make check-error-order``
     - a copy of the RTL whose walker tests ``COUNT`` ahead of ``SPACE``
     - ``FAIL error_order: 2 of 35 cases failed (cases 0 3)``, with ``case 0: stopped with COUNT (10) at slot 2, expected SPACE (8) at slot 2`` and the same at slot 23 for case 3

One gap was seen. The global-placement grid check, which runs in the grid
checker's floorplan mode, does not notice missing M1 or M2 rails. Sign-off's
grid check reads the finished grid.

Reset faults of the key store
-----------------------------

The key store's unit testbench used to hold its inputs low through each
mid-traffic reset, and the rows kept their keys across it. Six faults that
misbehave only across a reset, each given a known start value so that the
first cycle does not show them, were tried on copies of the RTL. A users
count left uncleared was caught already, since every slot was held at every
reset. The others passed: reset losing to a take, release or fill in the
same cycle (users count, sharing flag, a post's wait at a commit), and the
sharing flag or the wait flag not cleared at all. The sharing flag was set at
two of the four resets, but with unchanged keys a stale share returned the
right key, and no post was waiting at a commit when a reset came.

The testbench now keeps the walker's post and the unit's last block up
through a four-cycle reset, fills a slot or commits in its last cycle, gives
every row a new key after it, and posts eight rows twice with the unit
releasing nothing: the first eight must take the eight slots at once and the
second eight must share them. Every fault copy fails on seeds 1 to 60 and the
RTL passes them.

.. list-table::
   :header-rows: 1

   * - Fault
     - Before
     - After
   * - users count not cleared by reset
     - FAIL ``slot 0 counts 1 users, 0 commands hold it``
     - the same
   * - users count cleared after a take or release in the same cycle
     - PASS
     - FAIL ``slot 0 counts 1 users, 0 commands hold it``
   * - sharing flag not cleared by reset, or cleared after a commit or fill
     - PASS (10,896 hits against 10,900)
     - FAIL ``command 5003 read key 0000017d...7a26 bearer 30 from slot 0, posted with key 0000017e...567c bearer 28``
   * - a post's wait at a commit not cleared by reset, or cleared after a take or commit
     - PASS
     - FAIL ``row 6 waited in the burst after reset 2, 8 slots held``
   * - planted fault ``key_store_slot_refilled``
     - FAIL ``command 30 took slot 6, held by command 26 of another key``
     - the same

The RTL: ``PASS key store: 20076 commands, 11223 hits, 3683 waits, 1419
commits`` (0.3 s). The slot's key, bearer and row have no reset, and need
none because the sharing flag and the users count guard them, so leaving
them uncleared is no fault.
