Second placement
================

The RTL after the first round of fixes (allocator, reset-pin paths, latency
cuts in the ingress, merge, switch controller and egress), with clock gating
in synthesis. Figures are at SS in ``func`` with 5% OCV, 30 ps of setup
uncertainty and ideal clocks, still without timing repair after placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - Cells after synthesis
     - 235,957
     - 177,990
   * - Registers
     - 50,838
     - 50,089
   * - Placed cells
     - 257,094
     - 193,617
   * - Setup WNS
     - -372.5 ps
     - -91.8 ps
   * - Setup TNS
     - -73,647 ps
     - -43,928 ps
   * - Hold WNS
     - +13.0 ps
     - -7.2 ps

Failing endpoints by unit::

    u_switch          1207   -91.8 ps   u_switch.op_flow -> u_switch.ref_count[*]/D
    u_buffer.u_alloc    67   -37.1 ps   rd_grant -> read_bank_cell
    m2_axis_tvalid       1   -80.3 ps   rst_n -> m2_axis_tvalid
    m3_axis_tvalid       1   -16.5 ps
    m0_axis_tvalid       1    -6.9 ps

The switch controller had just been changed to do each operation in one
read-modify-write stage, so that an accept per cycle sees every earlier
write. Its path from the operation register to the 256 reference counts now
crosses the spread-out table. The reset pin's paths to the egress TVALID
outputs cross the die from the north edge to the east edge within the 500 ps
left by the output budget.

Fixes that followed: the switch controller's operation is split into a read
stage and a write stage with a bypass, the reset pins' bound is two cycles of
their own clock (the logic behind the ports sees the reset two edges after
the pin falls), the allocator's match is registered by read bank, and setup
is repaired once after placement.
