First placement of the full RTL
===============================

The first run of the whole RTL through synthesis, floorplan, scan swap and
stitching, and timing-driven placement, with no timing repair after
placement. Figures are at SS in ``func``, with 5% OCV, 30 ps of setup
uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 235,957 (50,838 registers), no clock gating
   * - Core
     - 410.56 x 256.50 um, 46.03% with scan flip-flops, aspect 1.601
   * - Placed cells
     - 257,094
   * - Setup WNS, TNS
     - -372.5 ps, -73,647 ps
   * - Hold WNS
     - +13.0 ps

The worst paths::

    u_buffer.slot -> read allocator -> u_buffer.read_cell[*], read_enable[*]   -372 ps
    rst_n -> port gate -> u_egress.m_tdata[*]/D (bound 1,000 ps)             1,247 ps
    m0_axis_tvalid output (budget 500 ps)                                      -236 ps

Synthesis had flagged the allocator at -507 ps and then relaxed the whole
clock, which also inflated the cell count.

Fixes that followed:

- The slot counter keeps a one-hot copy, and the egress ports hand the
  allocator their needs already in read-bank order with pairwise age bits
  computed a cycle ahead. The allocator alone then meets 850 ps.
- The raw reset pin reaches only the TREADY, TVALID and PREADY outputs and
  the egress's open-packet record. The data paths advance on the registered
  handshake, since the logic is reset two edges later anyway.
- Synthesis gates register enables with clock gates, which removed the hold
  multiplexers of the tables and counters.

Not checked in this run: the clock tree, routing, hold after the tree, and
the shift mode's timing.
