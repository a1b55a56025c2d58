First clock tree and route
==========================

The flow at commit 030b9e9 from detailed placement through the clock tree,
routing and the ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Insertion at SS (ps)
     - Skew SS / FF (ps)
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Hold cells
     - Overflow
     - DRC
   * - clock tree
     - 212 to 236
     - 24 / 18
     - +33.1
     - +10.0
     - 780 (0.48%)
     -
     -
   * - global route
     -
     -
     - +17.8
     - +10.6
     - 1,345 (0.86%)
     - 0
     -
   * - routed, extracted
     - 202 to 228
     - 26 / 17
     - +28.5
     - +9.2
     - 1,345 (0.86%)
     - 0
     - 0
   * - ECO
     - 202 to 228
     - 26 / 17
     - +28.5
     - +10.9
     - 2,016 (1.25%)
     -
     - 0

The first detailed route stalled at 270 to 300 router violations, all at the
keystream FIFO's west edge. The regfile's M4 pins sit 76 nm from its wide M4
obstruction, where the rules ask for 72 nm, and the patch under each via
dropped from M5 onto a pin reached into that gap. Blocking the M4 gap made it
worse and that run was stopped. An M5 blockage over the pin column makes the
router enter the pins along M4 from the west, which left 3 violations, and
the ECO closed them.

A first sign-off subset then found the FIFO's clock gate driving 105 fF
against a 92 fF limit. The gate is now copied once for each regfile, and the
route converged to no violations in 18 s.

The staging banks' clock gates are scheduled 60 ps early; they reached -68
and -68 ps at SS, within 15 ps of intent. The AXI port registers lie within
11.0 ps of the mean arrival at SS and 5.7 ps at FF. SLVT cells are 2.2%.
