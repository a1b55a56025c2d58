Error order
===========

Runs B1 and C1 settle why the testbench's ``errors,seed=13`` fails at
0.8333 ns on the routed netlist and on the flattened RTL but not on the RTL
(review rows G10 and G11). The RTL, model and testbench are release 2.0's
(commit 9466ff3). Neither run changes the design.

B1: the failing draw
--------------------

The simulations were repeated with the testbench models that sign-off had
built for ``ula_1200``: the RTL, the synthesis netlist, the routed netlist
and the flattened RTL of the mutant run, each at ``+test=errors +seed=13
+period_ns=0.8333``.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
   * - RTL, random start states 1, 2, 3 and 7
     - pass, 147,205 cycles
   * - synthesis netlist
     - pass
   * - routed netlist
     - fail at 83,493 ns
   * - flattened RTL (mutant run, no mutant active)
     - fail at 83,493 ns
   * - flattened RTL with a port monitor bound to it
     - pass, every port sample equal to the RTL's

The failure is ``register 0x030 reads 0x00000008, expected 0x0000000a``:
``ERROR_CAUSE`` reads ``SPACE`` in the testbench's ``COUNT`` case. A
monitor that only samples the ports made the flattened RTL pass, so the
difference is in the traffic that the testbench draws, not in the design.
A copy of the testbench that prints the ``COUNT`` case's block showed it:

.. code-block:: text

   flattened RTL, seed 13   block 500 bytes, used 396, room 104, the COUNT subPDU needs 105
   RTL, seed 13             block 500 bytes, used 198, room 302, the COUNT subPDU needs 105
   RTL, seed 355            block 500 bytes, used 411, room 89,  the COUNT subPDU needs 105

The case fills a 500-byte block with up to two subPDUs of 40 to 200 bytes
and adds a 100-byte subPDU of bearer 59, whose ``COUNT`` is 0xFFFFFFFF. When
the two take more than 395 bytes, that descriptor meets ``SPACE`` and
``COUNT`` together, and the walker reports ``SPACE``. The same case on the
RTL alone was found by seeds: ``+test=errors`` with seeds 1 to 400 failed
once at 0.8333 ns (seed 355, the same message at 83,889 ns) and never at
0.9375 ns. Equal stimulus gives equal results in every model, as sign-off's
equivalence checks show.

The testbench's other descriptor-error cases were read for the same
overlap. In each of them either no second condition can arise or the
expected cause comes first in the walker's order (a disabled bearer's
subPDU, for example, is stopped with ``BEARER`` whatever room is left), so
only the ``COUNT`` case depends on the draw.

The specification did not say which cause such a descriptor takes. The
interface specification (Errors) now gives the order that the walker
follows, and ``tests/error_order_tb.sv`` checks it (C1). The locked
testbench keeps its expectation, so the README lists seeds 13 and 355 as
draws that fail.

C1: the order of the causes
---------------------------

``tests/error_order_tb.sv`` was written from the interface specification
alone. It drives the block's ports with its own memory and register-port
models and builds 35 descriptors, each of which meets one to four
conditions, behind a good block or with no open block. For each it checks
``ERROR_CAUSE`` and ``ERROR_SLOT`` at the stop and again once ``IDLE`` reads
1, ``STOPPED``, ``IRQ_STATUS.ERROR`` and ``irq``, the open block completing
as failed, and that no fragment of the stopping descriptor is read. A good
subPDU follows every faulty descriptor, so a slot off by one shows.

``make check-error-order`` on release 2.0's RTL (0.8 s):

.. code-block:: text

   case  0 SPACE + COUNT                                           expect SPACE     slot  2, read SPACE     slot  2, blocks 1/1: ok
   case  4 exact fit + COUNT                                       expect COUNT     slot 30, read COUNT     slot 30, blocks 1/1: ok
   case 11 OFFSET + BEARER + SPACE + COUNT                         expect OFFSET    slot 31, read OFFSET    slot 31, blocks 1/1: ok
   case 29 block at 32 bytes past 64 while open (KIND + SEQUENCE)  expect KIND      slot 13, read KIND      slot 13, blocks 1/1: ok
   PASS error_order: 35 cases

On a copy of the RTL whose walker tests ``COUNT`` ahead of ``SPACE`` it
fails cases 0 and 3 (``FAIL error_order: 2 of 35 cases failed``), which is
the copy on which the testbench's seed 355 would pass. The check runs in CI
and with the own checks.

Writing the check from the document found one more fault in it. Its replay
steps wrote ``RING_NEXT`` before clearing ``CONTROL``, but the register table
ignores that write while ``ENABLE`` is 1. The steps now clear ``CONTROL``
first, in the order that the testbench's error runs use.

Not covered: the check runs at 0.9375 ns only, on the RTL only, and with
one register-port phase. Causes 1 to 3 (``RING_READ``, ``DATA_READ``,
``WRITE``) come from responses rather than from a descriptor's fields and
are not paired here.
