First clock tree
================

The clock tree on the third placement's RTL and flow (the ``ci-flow``
placement at +49.8 ps), built after the eleven coarse clock gates of the RTL
and the flip-flops that drive their enables were moved beside the clock root.
The tree is buffered with BUFx4 to BUFx12, with clock wires estimated on M5.
Setup and hold were repaired once behind the tree. Figures are at SS in
``func`` with 5% OCV, 30 ps of setup uncertainty, propagated clocks and
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
   * - Cells (buffers)
     - 182,864
     - 188,740 (14,879)
   * - Setup WNS
     - +49.8 ps
     - +33.1 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS
     - -8.9 ps (ideal clocks)
     - +10.6 ps
   * - Cell area
     - 44,561 um2
     - 45,327 um2 (49%)

The worst setup paths end in the egress ports' age bits and the read
allocator, at 33 to 36 ps of slack. The largest skew is at the coarse gate
of the switch controller's tables: its enable flip-flop sits beside the gate
but was clustered into the main tree, so it is clocked at 454 ps against the
gate's 191 ps::

     454.15 source latency u_switch.table_enable$_DFF_P_/CLK ^
    -190.65 target latency u_switch.u_table_gate.u_icg/CLK ^
     278.81 setup skew

The path still meets, but the enable flip-flops should hang on the root
segment of the tree beside their gates, as the plan asks, which is left for
the next clock tree run. The trunk layers and the shift mode were not
checked here.
