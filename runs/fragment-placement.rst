Fragment placement of the throughput runs
=========================================

Run V5 counted where the testbench's ``workload`` and ``small`` runs place
their fragments at seed 1, the seed of the throughput rows. A scratch copy of
the patched testbench (``make bench-source``) printed each fragment's address,
length and placement kind as ``add_subpdu`` drew it, which draws no extra
random numbers, and ran with the RTL of commit 7652495 in Verilator 5.046, as
sign-off's bench does. It gave the rows' figures: 2,766 and 3,196 bytes per
1,000 cycles at 0.9375 ns, 2,801 and 3,198 at 0.8333 ns. The simulator's own
build of the same copy draws another sequence at seed 1 (``small`` gave
2,816), so it was not used for the count.

The testbench lays fragments out upward from 0xA0_0000_0000, each 0 to 48
bytes past the end of the one before. In ``small`` each fragment is then left
there (60%), moved up to byte lane 15 of its 16-byte line (15%), moved up to
the next 16-byte boundary (10%) or moved up to straddle the next 4 KB boundary
(15%). ``workload`` leaves every fragment where it falls. A burst covers one
256-byte block of memory, so a fragment that crosses a 256-byte boundary takes
two bursts.

.. list-table::
   :header-rows: 1

   * - Run, grade
     - Fragments
     - Lengths (bytes)
     - Left, lane 15, 16-byte, 4 KB
     - Crossing 256 bytes
     - Crossing 4 KB
     - Bursts
   * - ``small``, 1066
     - 372
     - 2 to 80
     - 207, 63, 44, 58
     - 97 (26%)
     - 58
     - 469
   * - ``small``, 1200
     - 378
     - 15 to 80
     - 231, 53, 40, 54
     - 93 (25%)
     - 54
     - 471
   * - ``workload``, 1066
     - 108
     - 1,500
     - 108, 0, 0, 0
     - 108
     - 40
     - 739
   * - ``workload``, 1200
     - 108
     - 1,500
     - 108, 0, 0, 0
     - 108
     - 40
     - 744

Of the fragments left where they fall in ``small``, 24 of 207 and 22 of 231
cross a 256-byte boundary. The draws differ between the grades, and in both
about a quarter of the small fragments take two bursts. The README's
throughput paragraph states this placement. Not run: other seeds, and
placements with more or fewer crossings.
