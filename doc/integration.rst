Hackberry-MSF integration notes
===============================

Hackberry-MSF is delivered as one hard block, ``msf_top``, for the gateway's
top level. ``make views`` writes its views from the routed database of the
ECO stage into ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``msf_top.gds``
     - Layout, with the cells' drawn layouts merged in
   * - ``msf_top.lef``
     - Abstract: outline, pins, the M8 and M9 supply straps, blockages
   * - ``msf_top_slow.lib``, ``msf_top_fast.lib``
     - Timing models at SS and FF, each written in a session with only that
       corner's libraries loaded
   * - ``msf_top.v``
     - Routed netlist, fill and decap cells included
   * - ``eco.spef``
     - Parasitics extracted by the layout flow with the platform's rules
   * - ``func.sdc``, ``shift.sdc``
     - The block's constraints in each mode (ps and fF)
   * - ``msf_top_pins.txt``
     - Pin order: each pin with its direction, edge, centre and layer,
       edge by edge, north to south and west to east

Outline and pins
----------------

The die is 402.694 x 254.684 um. Ingress ports are on the west edge and
egress ports on the east edge, on M4, port 0 northmost. APB, clocks, resets,
``scan_en``, ``test_mode`` and the scan ports are on the north edge, on M5.
The south edge has no pins.

Over the block you can route on M6 and M7 only on the reserved tracks: one
track in four, counted from the first track of the layer's grid (M6
horizontal and M7 vertical, first track at 0.016 um, pitch 0.064 um, so every
fourth track from the first, 0.256 um apart). M1 to M5 and the other M6 and
M7 tracks are the block's.

Power
-----

VDD and VSS are M9 straps, 1.6 um wide on a 10.24 um pitch, running the
height of the core, with an M8 mesh below them. Feed them from the chip's
bumps or grid from above. The sign-off's drop analysis assumes a bump
checkerboard of 40 um pitch with 16 um pads (plan, section Floorplan), and
the block's own drop of at most 3% per rail is only its share. The chip's
drop from its bumps down comes on top, so budget the two together.

Timing
------

The models carry the clock insertion delay of the block, and the port
budgets of the specification count from the mean clock arrival at the port
registers. Balance the chip's clock to ``clk`` and ``pclk`` with the models'
latency. Note these limits of the models:

* The router's model writer leaves out exceptions with ``-through`` or
  ``-to``, so the crossings between ``clk`` and ``pclk`` and the hold cuts on
  them appear as ordinary paths, which is too tight, not too loose.
* The SRAM macros have a typical view only, with 10% extra derate, so every
  path through them is an estimate.
* ``rst_n`` and ``presetn`` are asynchronous. Each is synchronized inside,
  and its pin must reach the block's port gates within two cycles of its
  own clock (2 ns and 20 ns).

Test
----

In ``shift`` mode (``scan_en`` and ``test_mode`` at 1) both clocks run at
100 MHz. There are 16 scan chains: ``scan_in[14:0]`` and ``scan_out[14:0]``
shift on ``clk`` and chain 15 on ``pclk``. Chain lengths are written by the
layout flow to ``build/flow/place/scan_chains.txt``. Each ``scan_out`` is
held low while ``scan_en`` is 0. Keep ``scan_en`` and ``test_mode`` at 0 in
normal operation.
