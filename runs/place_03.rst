Third placement
===============

The RTL after the switch controller's operation was split into a read stage
and a write stage, the reset pins were bounded by two cycles of their clock,
``NUM_FLOWS`` was set to 32, and setup repair was added after placement.
Figures are at SS in ``func`` with 5% OCV, 30 ps of setup uncertainty and
ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second placement
     - Third placement
   * - Cells after synthesis
     - 177,990
     - 168,805
   * - Placed cells (buffers)
     - 193,617 (8,692)
     - 183,254 (7,995)
   * - Registers
     - 50,089
     - 48,592
   * - Setup WNS
     - -91.8 ps
     - +60.3 ps
   * - Setup TNS
     - -43,928 ps
     - 0
   * - Hold WNS (ideal clocks)
     - -7.2 ps
     - -8.7 ps
   * - SLVT share
     - 6.35%
     - 3.34%
   * - Cell area
     - 46,158 um2
     - 44,561 um2
   * - Utilization
     - 48%
     - 48%

Placed timing now meets the period at SS with margin, before the clock tree.
Synthesis still reported the path from the core reset synchronizer's last
stage to the egress TVALID outputs as its latest (43 ps over by its
estimate), since that register fans out to all eight stream ports across the
die. Each port now keeps a local registered copy of the synchronized reset,
so that path is one register and a gate at the port.

Not yet run on this database: the clock tree, routing, hold after the tree,
and timing in ``shift``.
