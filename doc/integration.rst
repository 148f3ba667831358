Hackberry-MSF integration notes
===============================

Hackberry-MSF is delivered to the gateway's top level as one hard block,
``msf_top``, implemented flat on ASAP7 at 1.0 GHz with nine SRAM macros.
``make views`` writes its views from the routed database of the ECO stage
into ``build/flow/views``. The abstract, the two timing models and the pin
order are also committed under ``views/``, and sign-off holds the committed
copies equal to the built ones. Unless another run is named, every figure
below comes from the layout of run record "Global route without overflow",
through ``make views``, ``make model-check``, ``make outline`` and ``make
rules-report RULES_STAGE=eco``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Committed
   * - ``msf_top.gds``
     - Layout, with the cells' drawn layouts merged in
     - no
   * - ``msf_top.lef``
     - Abstract: outline, pins, supply straps and obstructions
     - yes
   * - ``msf_top_slow.lib``, ``msf_top_fast.lib``
     - Timing models at SS and FF in the ``func`` mode
     - yes
   * - ``msf_top_pins.txt``
     - Pin order: every signal pin with its edge, order along the edge,
       direction, layer and centre
     - yes
   * - ``msf_top.v``
     - Routed netlist, fill and decap cells included
     - no
   * - ``eco.spef``
     - Parasitics extracted by the layout flow with the platform's rules
     - no
   * - ``func.sdc``, ``shift.sdc``
     - The block's constraints in each mode (ps and fF)
     - no

After a new layout, run ``make views`` and then ``make views-update`` to copy
the four committed views over the old ones.

Outline and pins
----------------

``make outline`` reads the die and the core from the final DEF
(``build/flow/eco/msf_top.def``). The DEF holds ``DIEAREA ( 0 0 ) ( 402090
254310 )`` at 1,000 units per um, a die of 402.09 x 254.31 um, and 912 rows of
7,297 sites that give a core of 394.04 x 246.24 um. The origin is the die's
south-west corner. The floorplan keeps this die and core from the RTL freeze
(design plan, section RTL freeze), and a later layout will not move the
block's edges.

Ingress ports are on the west edge, egress ports on the east edge, and the
rest on the north edge. The south edge has no pins. Every pin is 0.2 um long,
reaches the die edge, and lies on a track of its layer.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order, from the first along the edge
     - Spacing
   * - West
     - M4
     - 616
     - ingress ports 0 to 3, north to south
     - 0.384 or 0.432 um
   * - East
     - M4
     - 604
     - egress ports 0 to 3, north to south
     - 0.384 or 0.432 um
   * - North
     - M5
     - 119
     - west to east: ``scan_in`` and ``scan_out`` of chains 0 to 7,
       ``rst_n``, ``clk``, ``scan_en``, ``test_mode``, ``presetn``,
       ``pclk``, the APB pins, then chain 15 and chains 8 to 14
     - 3.264 or 3.312 um

Within a stream port the pins run north to south as TDATA bit 0 to 127,
TKEEP bit 0 to 15, TLAST, TUSER from bit 0, TVALID and TREADY. Each port takes
a quarter of the edge, and port N of the ingress and port N of the egress
stand at the same heights:

.. list-table:: Heights of the stream ports (pin centres, um)
   :header-rows: 1

   * - Port
     - West, ingress
     - East, egress
   * - 0
     - 248.268 to 188.028
     - 248.268 to 188.028
   * - 1
     - 187.644 to 127.356
     - 187.644 to 127.356
   * - 2
     - 126.972 to 66.732
     - 126.972 to 66.732
   * - 3
     - 66.300 to 6.060
     - 66.300 to 6.060

The classifier abuts the west edge. Place its output pins of port N facing
the block's pins of ingress port N, in the same order, so that each connection
is a short straight M4 wire through the abutment. The ingress budget leaves
400 ps to the classifier's side, which such wires do not approach. The
traffic manager sits across a channel on the east edge. Route each egress port
straight across the channel on M4, in the block's order, with repeaters where
the channel needs them. The egress budget of 500 ps covers the channel and the
traffic manager's input register. Take the exact centres from
``views/msf_top_pins.txt`` rather than from this table, since they follow the
die.

Routing over the block
----------------------

You can route over the block only on its reserved tracks on M6 and M7. The
rules file that the flow writes (``build/flow/rules/msf_rules.tcl``) gives
them:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - First track
     - Track pitch
     - Reserved
   * - M6
     - horizontal
     - 0.016 um from the die's south edge
     - 0.064 um
     - every fourth track from the first, 0.256 um apart (994 tracks)
   * - M7
     - vertical
     - 0.016 um from the die's west edge
     - 0.064 um
     - every fourth track from the first, 0.256 um apart (1,571 tracks)

The abstract obstructs every layer from M1 to M9 over the whole die but for
these tracks. On M6 and M7 each obstruction strip ends 0.048 um from the
centre of a reserved track, where the block's own wires on the neighbouring
tracks end, so a minimum-width wire on the track keeps the layer's normal
spacing. The rules report counts no block shape on any reserved track.

Power
-----

VDD and VSS enter the block only from above, on its M9 straps, which are the
supply pins of the abstract. The straps are 1.6 um wide on a 10.24 um pitch
for each rail and run the height of the core, over an M8 mesh of the same
pitch. There is no ring and no supply pin on an edge.

The static drop inside the block is signed off at 3% per rail, which is the
block's own share of the chip's budget. It was measured at 2.58% on VDD and
2.42% on VSS (sign-off IR check, run "Global route without overflow"), at the
workload's power, with the feed points below. The drops of the chip and of the
block add, so the chip's own drop from its bumps down to the block's M9 straps
must fit within what its total budget leaves after 3%.

The analysis feeds the straps under a flip-chip bump array of 40 um pitch in
both directions, VDD and VSS alternating as a checkerboard, the first bump
20 um inside the die's south-west corner, and pads 16 um across. Each pad feeds
the M9 straps of its rail that lie under it (the nearest one where none does)
at the bump's height and 6 um to either side. If the chip's bumps over the
block lie elsewhere, the drop must be measured again with those points
(``scripts/feed_points.py`` writes them into ``signoff/feed_points.toml``).

Clocks
------

The block has two clocks, ``clk`` (1.0 ns) and ``pclk`` (10 ns),
asynchronous to each other. Both trees are built inside the block and routed
from their north pins. The port budgets of the specification count from the
mean clock arrival at the block's registers, which is this much after the
edge at the pin:

.. list-table:: Clock arrival inside the block (ps)
   :header-rows: 1

   * - Clock
     - Mean, SS
     - Mean, FF
     - Model latency, SS
     - Model latency, FF
   * - ``clk``
     - 379.80
     - 233.40
     - 350.02 to 411.97
     - 214.67 to 250.38
   * - ``pclk``
     - 135.81
     - 86.69
     - 129.28 to 139.44
     - 83.42 to 89.40

The mean is midway between early and late arrival, with the block's 5%
derates. The model's latency is the earliest and latest arrival at a register
without derates, and it stands in each model as the clock pin's minimum and
maximum clock tree arcs.

Balance the chip's tree so that ``msf_top/clk`` gets its edge earlier than
the classifier's and the traffic manager's registers by the mean arrival, and
``msf_top/pclk`` earlier than the APB master's registers by its own. The port
budgets then hold as the block was signed off. A tree builder that does not
read the model's tree arcs must be given the mean arrival as the insertion
delay of each clock pin. A top timed with propagated clocks adds the tree
arcs by itself. The model's setup figures are negative and its hold figures
large, because they count from the clock pin, and they fall back to the
registers' own figures once the chip's tree arrives early by the block's
latency.

Timing models
-------------

Each model is written in a session with only that corner's libraries loaded,
from the routed database with its extracted wires and from the ``func``
constraints without their driving cells. It holds, for every port, the setup
and hold checks and the clock-to-output delays against its clock, with early
values in the timing groups that carry an ``sdf_cond`` and late values in the
others. The check arcs already hold the block's 5% derates and leave out the
clock uncertainty, which your constraints add. The clock-to-output and clock
tree arcs are written without derates, so apply your own to them as to your
cells. A table's load axis is the total load on the pin, so its first point
is the block's own net (the pin's capacitance) and your load adds to it.

``make model-check`` times the routed block again, one corner a session, with
every port at zero delay against its clock, and prints the worst port of each
interface beside the model's figure for the same case. It fails where the two
differ by more than 2 ps. Setup, hold and latency come from the same paths in
both and agree to the 0.01 ps that the model is written in. A clock-to-output
delay is read from the model's load table, which is linear between points a
few femtofarads apart where the driver's delay is not, and this put the model
up to 1.12 ps from the block, at TVALID at SS, and under 0.8 ps elsewhere. A model of the wrong
corner fails on every figure. The SS model of an earlier layout (run record
"Global route without overflow") checked against the FF block (``scripts/model_check.py`` given the SS model and the FF figures)
differs by 2.91 ps in its nearest figure, the egress setup of TREADY, and by
up to 290 ps. The bad case (``make model-check-bad``) raises one hold arc by
25 ps.

.. list-table:: Worst port of each interface, from the models (ps)
   :header-rows: 1

   * - Interface
     - Figure
     - SS
     - FF
   * - Ingress (``sN_axis_*``)
     - setup
     - -54.65 (``s1_axis_tvalid``)
     - -55.62 (``s1_axis_tvalid``)
   * -
     - hold
     - 324.04 (``s3_axis_tdata[72]``)
     - 197.31 (``s3_axis_tdata[72]``)
   * -
     - clock to TREADY, late and early
     - 660.18, 552.26
     - 369.99, 322.44
   * - Egress (``mN_axis_*``)
     - setup of TREADY
     - -9.17 (``m3_axis_tready``)
     - -4.58 (``m1_axis_tready``)
   * -
     - hold of TREADY
     - 312.74 (``m1_axis_tready``)
     - 193.49 (``m1_axis_tready``)
   * -
     - clock to output, late and early
     - 706.78, 486.44
     - 406.96, 289.16
   * - APB
     - setup
     - 234.10 (``psel``)
     - 112.04 (``psel``)
   * -
     - hold
     - 99.91 (``pwrite``)
     - 62.29 (``paddr[7]``)
   * -
     - clock to output, late and early
     - 466.22, 229.64
     - 265.61, 134.94

The block's own timing agreed with every figure within 1.12 ps at SS and
0.72 ps at FF (``make model-check`` on the layout of run record "Second
mends: short core resets, first-beat priority, release queues"). Delays to outputs are at the constraints' loads (10 fF on the
egress data, 4 fF elsewhere) and zero clock transition.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer drops every exception given with ``-through`` or ``-to``.
The crossings between ``clk`` and ``pclk`` lie inside the block and show in
no arc, but the reset pins keep only their ``-from`` exceptions, so each
model treats them as ordinary synchronous inputs:

* ``rst_n`` has a setup arc to ``clk`` in place of its 2 ns bound, and
  ``presetn`` has setup arcs to ``pclk`` and to ``clk``, the latter being its
  crossing into the core's reset synchronizer. Neither has a hold arc. In
  your constraints, bound each reset pin from its source as the block does
  (``set_max_delay -ignore_clock_latency`` of 2 ns for ``rst_n`` and 20 ns for
  ``presetn``, with ``set_false_path -hold``), which replaces these arcs. A
  one-cycle check of ``presetn`` against ``clk`` must not be left in place,
  because the two clocks are asynchronous.
* ``rst_n`` also has combinational arcs to every ``sN_axis_tready``,
  ``mN_axis_tvalid`` and to ``pready``, and ``presetn`` to ``pready``,
  through the gates that close the handshakes. These run from your reset
  source through the block into the classifier, the traffic manager and the
  APB master. The same reset bounds cover them, except ``rst_n`` to
  ``pready``, which the block bounds at 5 ns including the APB output budget
  of 4.5 ns (interface document, section Resets).

The SRAMs have a typical view only. Every port is registered at the block's
edge (interface document, section Ports), so no arc of the models runs
through an SRAM, and the models carry none of that view. The block's internal
slack does rest on it, with the 10% derate, and is therefore an estimate:
setup +24.1 ps at SS and hold +8.9 ps at FF in ``func`` (sign-off slack
check, run "Global route without overflow"). The models are written for the
``func`` mode only. Time the chip's scan shift with the budgets of the
``shift`` constraints, 4.5 ns on every port at 100 MHz.

Resets
------

Each reset is asynchronous at its pin and synchronized inside, two edges of
its own clock. A reset pin closes its port handshakes within 2 ns
(``rst_n`` to TREADY and TVALID), 5 ns (``rst_n`` to PREADY, with its output
budget) or 20 ns (``presetn``) of its fall. A pin must be low at two or more
rising edges of its clock with setup and hold met, which a pulse of three
cycles always is, and ``clk`` must run while ``rst_n`` is low. The
interface document (section Resets) gives the full behaviour.

.. list-table:: A reset alone, in mid-traffic
   :header-rows: 1

   * - Port
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Ingress
     - TREADY is low while the pin is low and for two cycles after it
       rises. The
       buffer, queues and merge entries are emptied. After every core
       reset, power-up included, each port discards beats up to and
       including the first TLAST, so the classifier may resume a packet in
       its middle or drop it.
     - No effect
   * - Egress
     - TVALID falls at once, also in the middle of a packet. When the port is
       ready again, a port that was in a packet sends one beat with TLAST high
       and TKEEP zero. The traffic manager must accept TVALID falling under a
       reset and must discard a beat whose TKEEP is zero.
     - No effect
   * - APB
     - An access in progress waits with PREADY low until the core is out of
       reset and has settled, then is carried out again and completes, about
       ten ``pclk`` cycles after the pin rises, after a pulse of any legal
       length. An access that completes within 5 ns after the pin falls can
       have its write undone. Registers on ``clk`` and the counters are
       cleared.
     - PREADY is low while the pin is low, and the slave returns to idle.
       An access in progress gets no PREADY, so assert ``presetn`` together
       with the APB master's own reset. The registers keep their values.

When both reset pins are low together for four cycles of a running ``clk``,
as at power-up, the record of an open egress packet is cleared too, and no
TKEEP-zero beat follows.

Scan and test
-------------

Full scan has 16 chains of mux-D flip-flops, each between ``scan_in[N]`` and
``scan_out[N]`` on the north edge:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 14
     - ``clk``
     - 3,387 or 3,388
   * - 15
     - ``pclk``
     - 73

In the ``shift`` mode, set ``scan_en`` and ``test_mode`` to 1 and run both
clocks at 100 MHz. ``test_mode`` bypasses the reset synchronizers, so the
reset pins act directly, and ``scan_en`` is also the test enable of every
clock gate. Each ``scan_out`` is held low while ``scan_en`` is 0. Keep both
pins at 0 in normal operation. The layout flow writes the order of every chain
into ``build/flow/place/scan_chains.txt``. On this layout ``make scan-shift``
shifted 64 bits through every chain of the final netlist and found the
lengths above.

Idle power
----------

With every port quiet and both clocks running, the standard cells draw
9.29 mW against 65.95 mW in the sustained workload, which is 14.1% (limit
15%). ``make idle-power`` measures both with sign-off's power check on the
final netlist and its parasitics, at TT, with the activity of the testbench's
workload run: the workload over 4,000 cycles of back-to-back packets on all
four ports, and the idle case over the 2,000 quiet cycles that follow once
the buffer has drained. The macros (58.87 mW in the idle window) are not
counted. These figures are from the layout of run record "Second mends:
short core resets, first-beat priority, release queues".

Manufacturability rules
-----------------------

The flow writes the rules from the installed kit into
``build/flow/rules/msf_rules.tcl`` (``flow/rules/write_rules.py``) and applies
that one file: one site of padding on each side of every cell with five or
more pins other than supply pins, the reserved tracks above, and clock
trunks on M6 and M7 from each clock port down to the coarse clock gates and
the first buffer level below them. ``make rules-report RULES_STAGE=eco``
counts the violations of each rule on the routed database into
``build/flow/eco/rules.rpt``. The layout of run record "Second mends: short
core resets, first-beat priority, release queues" gives::

    padding: 116861 placed cells of 182 padded masters
    rule padding: 0 violations in 173542 padded neighbour pairs
    rule reserved_tracks: 0 violations (0 signal, 0 supply shapes) on M6 M7
    clock_trunk: clk judged on 101 routed nets of 101, through 15 coarse clock gates
    clock_trunk: pclk judged on 14 routed nets of 14, through 0 coarse clock gates
    rule clock_trunk: 0 violations on 115 routed trunk nets of 115

Estimates
---------

The SRAMs have a typical view only. The figures that rest on it are
estimates: the block's internal setup and hold slack (with the 10% derate),
the power of the macros, and the static drop, whose bank and flow-table
currents are the specification's estimates. The idle-power ratio counts
standard cells alone.
