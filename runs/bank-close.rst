Output staging bank at a block's close
======================================

The testbench run ``bank_close`` (``tests/ula_tb.patch``) and the planted
fault ``close_slot_last`` (``tests/cases/faults/close_slot_last.patch``),
runs V7 and F28 of ``runs/README.rst``.

What the run covers
-------------------

The aligner fills a 4 KB output staging bank (256 beats) and hands it to the
writer; a block that needs more goes on in the other bank. A block closes
with a beat of padding when its subPDUs leave room before the transport
block's end. When the subPDUs end exactly on a 4 KB multiple of the block
and padding follows, that padding beat is the only beat of a new bank, and
the close and the bank switch fall in one cycle. The full bank's hand-off
slot must then read not-last and the one-beat bank's slot last.

``bank_close`` lays out 11 blocks of subPDUs on three bearers (one
unciphered, two ciphered): 4,096 bytes with 1, 16, 40, 0 and 300 bytes of
padding, 8,192 with 3 and 0, 12,288 with 17, and as neighbours 4,095 with 1,
4,097 with 15 and 4,080 with 16. Each block runs and is checked byte for byte
alone, then all 11 again back to back. It is joined to the run
``padding+key_slots`` in both grades' design files.

V7: the run against the RTL and the mutant
------------------------------------------

Verilator, built as sign-off builds the bench, the RTL of 88d8e1a, seeds 1
to 50 at 0.9375 and at 0.8333 ns.

.. code-block:: text

   RTL:     100 of 100 passed   (bank_close: 22 blocks in 43,889 cycles at seed 1, grade 1066)
   mutant:  100 of 100 failed   timeout: BLOCKS_DONE 1 of 1, STATUS 0x0 after 60000 cycles
   mutant, more errors allowed (seed 1, grade 1066):
            STATUS 0x0: not idle at the end of a run
            block at 0xc000000000: byte 4096 is 0x00, expected 0x3f
            block at 0xc000000000: 1 of 4097 bytes wrong
   probe at the write ports (mutant, seed 1): 305 W beats against 17 bursts of 257 beats in all

The mutant passed ``padding+key_slots``; ``padding+key_slots+bank_close``
passed on the RTL and failed with the mutant in both grades. A scratch copy
of the run with a 258-byte block, which no subPDU can fill, failed with
``bench: no draw of subPDUs fills 258 bytes``.

F28: sign-off with the run and the fault
----------------------------------------

Commit 4c6965e in the project's folder with an empty build folder:
``make gds GRADE=1066`` and ``GRADE=1200`` (both ``eco.def`` equal T18's and
T21's, SHA-256 483c8c6e... and 0bc3d2a9...), then ``make signoff
SIGNOFF_ARGS="-j 14 --release"`` (36 min).

.. code-block:: text

   signoff/ula.toml --release
       PASS  bench        16 of 16 items passed, 67 s
       PASS  coverage     3 of 3 items passed, 111 s
       PASS  mutants      2 of 2 items passed, 329 s
       PASS  faults       32 of 32 items passed, 206 s
       PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ula: 30 passed; not applicable: frozen, antenna, rebuilt, levels
       close_slot_last: caught by bench:run/test=padding+key_slots+bank_close:
         timeout: BLOCKS_DONE 1 of 1, STATUS 0x0 after 60000 cycles

   signoff/ula_1200.toml --release
       PASS  bench        16 of 16 items passed, 56 s
       PASS  faults       32 of 32 items passed, 210 s
       PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ula_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff: every grade passed

Setup, hold, area, power and IR drop equal F27's: +35.9 and +37.7 ps, +12.6
and +10.2 ps, 11,477.8 and 11,521.3 um2, 73.1 and 78.8 mW, 0.60 and 0.85%.
Sign-off's own mutant draw caught 28 of 30, the two survivors listed in
``README.md``; line coverage 99.4%, branch coverage 99.2%. The own checks
passed on both databases.
