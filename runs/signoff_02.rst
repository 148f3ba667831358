Second sign-off, by groups
==========================

The whole sign-off could not run in one piece on this machine. Its first
attempt in this round, on the design of the first routed run with its 1.56
million fillers, was stopped by the kernel's out-of-memory killer when the
sign-off process itself held 42 GB (the machine has 47). The layout was then
rebuilt with these changes, and the sign-off run again one group at a time,
each with its own output folder and two cores:

- The layout steps read the FF libraries as a second corner, so hold is
  repaired where sign-off times it. The tree stage then found 23,549
  endpoints short of hold at FF, nearly all of them scan links, and inserted
  28,651 hold buffers.
- The rows are filled with decap cells and fillers ahead of detailed routing
  (334,000 fill instances in place of 1.56 million).
- A scripted ECO stage extracts the routed wires with the platform's rules,
  repairs setup and hold on them and routes the touched nets again. Sign-off
  and the GDS read its database.

Figures
-------

.. list-table:: Routed design before sign-off (run "ECO stage")
   :header-rows: 1

   * - Figure
     - Global route
     - ECO stage
   * - Cells (buffers)
     - 218,910 (41,442)
     - 221,909 (44,441)
   * - Setup WNS at SS, ``func``
     - +14.5 ps
     - +20.7 ps (own extraction)
   * - Hold WNS
     - +10.0 ps
     - +9.2 ps
   * - Router violations
     -
     - 0
   * - Rules report (padding, reserved tracks, clock trunk)
     -
     - 0, 0, 0

The ECO stage found 23 endpoints within its 5 ps hold margin, added 2,999
hold buffers and routed 5,523 nets again in about three minutes. The
coarse clock gates' enables met setup by 273 to 608 ps.

.. list-table:: Sign-off timing, worst slack (``--only timing``)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +29.2 ps
     - +21.9 ps
   * - ``func``
     - TT
     - +166.0 ps
     - +15.6 ps
   * - ``func``
     - FF
     - +227.0 ps
     - +9.0 ps
   * - ``shift``
     - SS
     - -3,984.7 ps
     - -68.4 ps
   * - ``shift``
     - TT
     - -3,858.3 ps
     - -54.0 ps
   * - ``shift``
     - FF
     - -3,790.1 ps
     - -43.1 ps

The lines of the report that failed::

    FAIL  electrical   12 of 13 items passed, 3606 s
            fail port_buffers: 33 ports meet logic with no buffer or pad between: m0_axis_tready, ...
    FAIL  slack        30 of 36 items passed, 3636 s
            fail setup/shift/SS: -3.9847 ns (at least 0), presetn to g_egress[3].u_egress.open_packet$_DFFE_PP_/D; 5 of 103495 endpoints miss
            fail hold/shift/SS: -0.068355 ns (at least 0), scan_in[1] to u_csr.u_flow_counters.counts[955]$_DFFE_PP_/SI; 16 of 103430 endpoints miss

Causes and fixes
----------------

The functional mode meets setup and hold at every corner. Three faults were
in the constraints and the flow, not in the design:

- The ports whose first or last cell is a reset gate or an output flop had
  no buffer of their own. The placement stage now runs ``buffer_ports`` on
  every input and output.
- The functional constraints cut every path from ``scan_in``, so no stage
  repaired the hold of the first flop of each chain. They now cut only setup,
  and hold keeps the zero budget of the shift mode.
- In ``shift``, ``presetn`` reaches the egress ports' open-packet records
  through their functional inputs, and the crossing bound of one core cycle
  applied with the port's 4.5 ns budget. That path now takes the shift
  period, with its reason in the shift constraints.

The four-state check of the routed netlist also found eight ``scan_out``
ports unknown after reset, because those chains end on flops without a
reset. The scan stitching now gates each scan output with ``scan_en``.

The layout group (``--only layout``) ran beside it. Placement, macros and
the grid passed, and the power check measured the workload's window. The
static drop, fed at the modelled bump points of the plan's floorplan section,
failed on both rails::

    PASS  placement    4 of 4 items passed, 242 s
    PASS  grid         7 of 7 items passed, 644 s
    PASS  macros       11 of 11 items passed, 3251 s
    PASS  power        4 of 4 items passed, 5091 s
    FAIL  ir           0 of 2 items passed, 6576 s
            fail drop/VDD: 5.0777 % (at most 3), 35.5 mV at u_merge.u_flow_ram.u_ram (78.776, 125.28)
            fail drop/VSS: 6.8713 % (at most 3), 48.1 mV at rebuffer2317 (169.263, 154.71)

The drop map of VSS, in tiles of 40 x 25 um, peaks over and just above the
bank row between x = 40 and 200 um (20 to 48 mV), where the cells that feed
the banks are densest and the M9 straps of one rail stood 20.48 um apart, so
that most current ran sideways along thin top metal to the bumps. The M8 and
M9 pitch was halved for the next run, and a bump now feeds every strap of its
rail under its pad. The routing check of this group did not finish before
the run was stopped in favour of the frozen design, and the decks (DRC and
LVS) and the logic group did not run on this design.

These fixes go into the next layout run with the RTL of the egress share and
the shared reads (run "Frozen RTL, routed").
