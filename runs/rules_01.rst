Padded scan flops and the whole clock trunk
===========================================

Two manufacturability rules were applied too narrowly. The padding rule
counted only LEF pins of ``USE SIGNAL``, so the scan flops (CLK, D, SE, SI
and QN, with CLK of ``USE CLOCK``) had four signal pins and went unpadded.
Every flop becomes an SDFH at the scan swap, so 50,169 cells lacked their
padding. The clock trunk was taken as the nets up to two cells below each
clock port, which after the tree is built reaches only the upper tree
buffers. The outputs of the 15 coarse clock gates and the buffer level below
them were neither held to M6 and M7 nor counted. In both cases the rules
report measured against the same narrowed lists, so it counted zero.

This run lays out the closing design (commit cc9e39e) with the corrected
rules. It starts from that build's synthesized netlist and keeps the
freeze's die and core.

Fix
---

``flow/rules/write_rules.py`` now counts every pin that is not ``USE POWER``
or ``USE GROUND``. The padded list grows from 164 to 182 of 424 masters
(SDFHx1 to x4, SDFLx1 to x4 and DFFASRHQNx1, each in LVT and SLVT).

``flow/clock_trunk.tcl`` walks each clock's tree from its port through
buffers and inverters. It finds the coarse gates as the cell of the clock
gate wrapper (an ICG named ``u_icg``) and takes every tree net from the port
to each gate, each gate's output net and the nets of the buffers on that
output. ``pclk`` has no coarse gate, so its trunk ends one buffer level below
its root net. The routing and ECO stages hold these nets to M6 and M7, and
the rules report judges them and prints the count for each clock.

Judged with the corrected rules, the closing layout fails both rules:

.. code-block:: text

   rule padding: 19940 violations in 159554 padded neighbour pairs   (placed design)
   rule clock_trunk: 537 violations on 98 routed trunk nets of 98     (routed design)

Result
------

The flow ran from the floorplan through the ECO stage and GDS at 8 threads.

.. list-table:: Closing layout and this run
   :header-rows: 1

   * - Figure
     - Closing layout
     - This run
   * - Padded cells (placed)
     - 64,364
     - 114,541
   * - Placement utilization, cells and macros / with padding
     - 48.0% / 49.9%
     - 48.0% / 51.5%
   * - Global placement utilization of the movable area, padding included
     - 44.4%
     - 46.2%
   * - Setup WNS / hold WNS at placement (ideal clocks)
     - +54.4 / -11.2 ps
     - +42.4 / -12.1 ps
   * - Setup WNS / hold WNS after the clock tree
     - +9.7 / +10.0 ps
     - +6.7 / +10.0 ps
   * - Overflow of the first routes
     - 9,116 tracks on 7,457 edges
     - 21,692 tracks on 13,010 edges
   * - Extra global routing iterations, overflow at the end
     - 4, 0
     - 4, 0
   * - Global route wire length
     - 2,374,058 um
     - 2,416,720 um
   * - Detailed route wire length, vias
     - 1,889,890 um, 2,552,047
     - 1,923,577 um, 2,594,507
   * - Router violations, first pass and end
     - 23,827, 0
     - 24,013, 0
   * - Setup WNS / hold WNS after the ECO stage (own extraction)
     - +17.2 / +9.2 ps
     - +12.4 / +9.1 ps
   * - Cells after the ECO stage (buffers)
     - 235,771 (49,006)
     - 239,439 (52,132)
   * - Sign-off setup slack, ``func``, SS / TT / FF
     - +24.1 / +169.2 / +222.9 ps
     - +18.8 / +150.4 / +216.1 ps
   * - Sign-off hold slack, ``func``, FF / SS / TT
     - +8.9 / +20.3 / +11.9 ps
     - +6.2 / +24.8 / +16.0 ps
   * - Clock trunk nets judged, ``clk`` / ``pclk``
     - 6 in all
     - 95 / 8

The closing layout's padded utilization counts the padding of its own 164
masters. The overflow of the first routes, before the
router's own repair, is more than twice that of the closing layout, but the
global router printed 3,255 tracks on 3,182 edges after its repair, then 58,
26 and 8 in the first three extra iterations, and 0 after the fourth. The
tightest spot was at (228.0, 84.4) um, in the channel between banks 4 and 5
at the lower edge of the bank row, at 117% of what the detailed router can
fill, and 2.9% of the die was above 100%. The detailed router cleared every
violation in eight passes.

The trunk holds 7,544 um of wire on M6 and M7 and 179 um on M2 to M5, all of
it in pieces of 0.5 um or less into pins. The rules report on the routed
database after the ECO stage:

.. code-block:: text

   padding: 114552 placed cells of 182 padded masters
   rule padding: 0 violations in 170242 padded neighbour pairs
   rule reserved_tracks: 0 violations (0 signal, 0 supply shapes) on M6 M7
   clock_trunk: clk judged on 95 routed nets of 95, through 15 coarse clock gates
   clock_trunk: pclk judged on 8 routed nets of 8, through 0 coarse clock gates
   rule clock_trunk: 0 violations on 103 routed trunk nets of 103

Sign-off's slack and electrical checks passed (36 of 36 and 13 of 13 items).
The worst setup path runs from ``m1_axis_tready`` through the egress ready
logic to ``g_egress[1].u_egress.m_tdata[52]``, 1.3185 ns against a required
1.3373 ns. Four hold buffers at its end, put in for hold at FF, take about
90 ps of it. Setup at SS is 5.3 ps below the closing layout and hold at FF
2.7 ps below, and both pass. In ``shift`` setup met by 472.9 ps at SS and
hold by 6.2 ps at FF.

The routing and ECO stages were run again once the ECO stage also held the
trunk, which gave the same stage reports, router counts and trunk wires. The
sign-off figures above are from that layout.

The stages took 5 s (floorplan), 87 s (placement), 85 s (clock tree), 60 s
(routing), 39 s (ECO stage) and 25 s (GDS), and the rules report 8 s. The
sign-off's slack and electrical checks took 28 minutes at four threads.

Not run on this layout: the rest of the sign-off (layout group, drop, DRC,
LVS, the bench and the gate-level simulations) and the own checks, idle power
among them.
