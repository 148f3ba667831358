Layout of the mended RTL
========================

The four defects of run record "Changes after the RTL freeze" (sections
Resets of two edges and APB accesses across a core reset, Switch time-out of
zero, Acceptance order) were mended in the RTL and the constraints, and the
design was laid out once more from synthesis, in the freeze's die and core
and with the corrected rules of run record "Padded scan flops and the whole
clock trunk". The flow ran at 8 threads on the RTL of commit 3383f94 and
the constraints of commit d72c92a, with the placement of commit ebeea55 and
the ECO stage of commit c1d5caa.

Trial layouts came before it. The first carried a per-cell multicast flag
and six-bit untracked counts and reached 47.04% at the floorplan, above the
outline check's 46% +-1. The second, with the order's depth in place of the
flag, reached 46.83% and was routed, and its sign-off groups passed, but a
review of the plan then changed the scheduler's alternation and the
allocator's first port (design review rows R36 and R38), and a check of the
order changed the scheduler once more. Two layouts after that tried a -max
input delay on the reset pins, which the sign-off's constraint check asks
for once an input delay is given (its early run failed on the -min alone).
Against the mean clock arrival that delay made ``rst_n`` arrive about 445 ps
late at SS, and ``rst_n`` to ``pready``, which has 500 ps inside the block,
missed by 84 ps after the ECO stage::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: pready (output port clocked by pclk)
                            0.0  445.3 ^ input external delay
                                 583.9   data arrival time
                                 500.0   data required time
                                 -83.9   slack (VIOLATED)

The reset pins went back to asynchronous inputs with only their bounds and a
hold false path, and the same path met by 299.8 ps.

With no input delay on ``rst_n``, the layout flow never repaired hold from
it, while the sign-off's ``shift`` mode, which times the pin against the
clock, found a miss of 22.4 ps at SS into
``g_ingress[0].u_ingress.u_port.u_port_reset.stage1``. The ECO stage now
times the reset pins for hold as ``shift`` does, once the ``func`` repairs
are done, and repairs them with a 5 ps margin. That stage reported::

    eco: hold from the reset pins, as in shift, -17.5 ps before repair

A whole sign-off of that layout (commit a6fc87f, ``make signoff RECORD=1
THREADS=6``) passed 20 checks in 2 h 3 min, the RTL comparison, gate-level
simulation, DRC and mutants among them, with frozen and antenna not
applicable, and failed one item::

    FAIL  electrical   12 of 13 items passed, 7116 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

Timing repair at placement had moved the AND gate that forms ``pready``
onto the ``presetn`` port net, ahead of the port's buffer, to shorten the
bounded path from the reset pins to ``pready``. The run was stopped there,
in the constraint audit. Placement now marks every port's own net, clocks
aside, as not to be touched once the ports are buffered, and the design was
laid out again from placement. In the new layout every one of the 1,339
signal port nets joins its port to buffers alone.

The sign-off's timing group on that layout passed slack, corners and
parasitics, but its electrical check found one net over its limits, the
test term of ``g_ingress[0].u_ingress.u_port.u_port_reset``, which drives
ten loads::

    fail slew/func/SS: 10 pins over; worst _247839_/A2 0.8576 ns (at most 0.32)
    fail capacitance/shift/FF: 1 pins over; worst _247741_/Y 95.96 fF (at most 92.16)

Slew and capacitance had been repaired only at placement, on estimated
wires. The ECO stage now repairs them on the routed wires first, with 10%
margins, and it put two buffers on that net (``Found 1 slew violations``,
``Found 1 capacitance violations``, ``Inserted 2 buffers in 1 nets``). The
figures below are of that final layout.

Result
------

.. list-table:: Layout of run "Padded scan flops and the whole clock trunk" and this run
   :header-rows: 1

   * - Figure
     - Before
     - This run
   * - Cells after synthesis, registers
     - 181,200, 50,169
     - 186,133, 50,886
   * - Floorplan utilization, cells and macros with scan
     - 46.10% (44,730 um2)
     - 46.84% (45,452 um2)
   * - Setup WNS / hold WNS at placement (ideal clocks)
     - +42.4 / -12.1 ps
     - +49.2 / -8.0 ps
   * - Setup WNS / hold WNS after the clock tree
     - +6.7 / +10.0 ps
     - +0.9 / +9.9 ps
   * - Overflow of the first routes
     - 21,692 tracks on 13,010 edges
     - 18,691 tracks on 10,724 edges
   * - Extra global routing iterations, overflow at the end
     - 4, 0
     - 4, 0
   * - Router violations, first pass and end
     - 24,013, 0
     - 24,332, 0
   * - Detailed route wire length, vias
     - 1,923,577 um, 2,594,507
     - 1,955,774 um, 2,624,999
   * - Setup WNS / hold WNS after the ECO stage (own extraction)
     - +12.4 / +9.1 ps
     - +20.1 / +9.1 ps
   * - Cells after the ECO stage (buffers)
     - 239,439 (52,132)
     - 241,535 (48,654)
   * - SLVT share
     - 3.82%
     - 6.56%

The tightest spot of global routing was at (222.3, 165.3) um, above the bank
row, at 117% of what the detailed router can fill, with 1.9% of the die above
100%. The worst setup path after the ECO stage runs from a stream's packet
count to a scheduler's untracked count
(``u_switch.g_stream[30].u_stream.count[1]`` to
``u_switch.g_sched[1].u_sched.untracked[47]``, +20.1 ps). In the layout
before, with the same RTL, the worst ran from the egress ports' needs into
the read allocator at +3.6 ps, so the two differ in placement alone.

The rules report on the routed database after the ECO stage::

    padding: 117252 placed cells of 182 padded masters
    rule padding: 0 violations in 174018 padded neighbour pairs
    rule reserved_tracks: 0 violations (0 signal, 0 supply shapes) on M6 M7
    clock_trunk: clk judged on 104 routed nets of 104, through 15 coarse clock gates
    clock_trunk: pclk judged on 7 routed nets of 7, through 0 coarse clock gates
    rule clock_trunk: 0 violations on 111 routed trunk nets of 111

Mutants
-------

On the mended RTL the sign-off's mutant check caught 27 of 30 and 17 of 20
in control logic. Two survivors were new, both in the scheduler of egress 3,
and the bench gained a check for each:

* Mutant 15 holds bit 0 of the round-robin start (``pointer + 1``) at 0. In
  the mutated netlist only the compare nine streams after an even pointer
  changes, so a stream nine above the last one served is skipped when the
  eight between have nothing waiting. The counted-streams phase of bench run
  ``multicast`` now runs a second time on streams 50 and 59, and the port
  then stalls with packets of stream 59 unsent.
* Mutant 108 loses the reset of the order's head pointer. Every earlier
  order phase wrote exactly 16 entries, so the head came back to its reset
  value by itself. Bench run ``core_reset`` now has three rounds, each after
  a core reset at idle, that fill the stopped port's order with 16, 13 and 16
  one-cell packets of three streams, and no rotation of those interleavings
  keeps acceptance order.

Both checks pass on the unchanged RTL with seeds 1 to 3, and the mutant
check then caught 28 of 30 and 18 of 20. The survivors are 13, 21, 90 and 92,
as in run record "Mutant survivors". All twelve bench runs together simulate
360 us.

Sign-off by groups
------------------

The sign-off ran on the final layout (commit 3d5081a) in groups with
``--only``, each with its own ``--out``, side by side at one to three
threads. The function checks ran in the CI run of commit 551b711, which
holds the same RTL and the bench with the two new checks. There was no whole
run of the final layout, so there is no verdict.

.. list-table:: Sign-off checks on the final layout
   :header-rows: 1

   * - Checks
     - Result
   * - lock, rebuilt, size, structure, placement, grid, equiv, macros,
       crossings, lvs, routing, drc
     - pass, 12 checks; DRC clean in the 214 of 1,066 windows that the deck
       drew
   * - slack, corners, parasitics, electrical
     - pass, 4 checks in 1,940 s at three threads
   * - power, ir
     - pass; drop VDD 2.56% and VSS 2.39% (limit 3%), both at the flow
       table's SRAM
   * - design, bench, coverage, mutants
     - pass in CI at commit 551b711; lines 99.80%, branches 99.47%, mutants
       28 of 30 and 18 of 20
   * - gatesim
     - pass, 24 of 24 items in 1,383 s at 12 threads, run last
   * - clocks, sdc, constrained, exceptions, levels, rtl
     - not run on the final layout. They were started once the other groups
       had ended, and stopped for the end of the session. On the layout of
       commit a6fc87f, rtl passed (above), and the audit was stopped
       unfinished

.. list-table:: Worst slack of the final layout (ps), from the sign-off's extraction
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +29.0
     - +25.2
   * - ``func``
     - TT
     - +147.2
     - +15.8
   * - ``func``
     - FF
     - +207.3
     - +9.0
   * - ``shift``
     - SS
     - +198.8
     - +25.2
   * - ``shift``
     - TT
     - +406.8
     - +15.8
   * - ``shift``
     - FF
     - +525.9
     - +9.0

The worst ``func`` setup path at SS runs from
``g_egress[3].u_egress.rd_need_cell[25]`` into
``u_buffer.u_alloc.read_bank_cell[6]``, and the worst hold at FF is a scan
link inside ``g_egress[3].u_egress``. ``make idle-power`` on the final
layout gave 8.93 mW at idle against 66.57 mW in the workload (13.4%, limit
15%).

Own checks on this layout: ``make scan-shift`` (16 of 16 chains, 3,387 or
3,388 flops on ``clk`` and 73 on ``pclk``), ``make four-state`` (30 of 30
control outputs known), ``make slvt-share`` (6.56%), ``make outline``
(46.84% at the floorplan, 51.88% routed), ``make rules-report`` (above) and
``make model-check`` (within 1.18 ps at SS and 0.34 ps at FF).
