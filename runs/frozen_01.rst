Frozen RTL, routed
==================

The frozen RTL (commit 5ca4b0f: the egress share and the shared bank reads)
was taken from synthesis to GDS with ``make gds`` on eight threads, with the
flow fixes of run "Second sign-off, by groups" and the M8 and M9 straps at
10.24 um. Floorplan to ECO took about ten minutes and synthesis about ten.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (buffers)
     - Setup WNS
     - Hold WNS
     - Area (um2)
   * - Synthesis
     - 181,032 (50,137 registers)
     - about -20 ps (synthesis estimate)
     -
     - 40,750
   * - Placement (ideal clocks)
     - 197,314 (9,819)
     - +49.7 ps
     - -7.0 ps
     - 46,479
   * - Clock tree
     - 232,653 (45,341)
     - +10.4 ps
     - +10.0 ps
     - 49,534
   * - Global and detailed route
     - 237,868 (50,556)
     - +25.5 ps
     - +10.0 ps
     - 49,961
   * - ECO stage
     - 240,840 (53,528)
     - +20.6 ps
     - +7.4 ps
     - 50,181

Setup and hold up to the route stage are at SS and FF with global-route
parasitics. The ECO stage extracts the routed wires with the platform's rules:
it read +20.6 ps of setup and +1.1 ps of hold before its edits, found two
endpoints short of hold and 2,972 within its 5 ps margin, added hold buffers
and routed 5,573 nets again. The detailed router ended with no violation in
both runs, and the routed wire is 1.88 m.

Global routing ended with 62 overflowed edges, all on M6, the tightest at the
lower edge of the fifth bank (233.7, 82.1 um), where the via stacks of the
denser M8 straps meet the reserved tracks. The detailed router cleared them,
so the run went on, but the overflow should be taken out at its cause before
the next floorplan change.

The project's own checks on the routed netlist and DEF::

    scan: 16 of 16 chains shift through, 0 failures
    four-state: pass: 30 of 30 control outputs read, 0 unknown
    slvt: pass: SLVT share 4.77% of cells, at most 28%
    outline: pass: floorplan utilization 46.02%, target 46% +-1
    outline: pass: core aspect 1.600, target 1.6 +-0.05
    rule padding: 0 violations in 106421 padded neighbour pairs
    rule reserved_tracks: 0 violations (0 signal, 0 supply shapes) on M6 M7
    rule clock_trunk: 0 violations on 13 routed trunk nets of 13

The first scan shift run failed chain 11, because the check's link trace did
not pass a CKINVDC cell that repair had put on a link and so expected the
wrong polarity. The trace now passes clock inverters, and every chain shifts.

After the freeze
----------------

The two changes of run "Changes after the RTL freeze" were taken through the
same flow (synthesis 180,689 cells, 50,157 registers, met by 3 ps in the
synthesis estimate). This is the routed design that the sign-off reads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (buffers)
     - Setup WNS
     - Hold WNS
     - Area (um2)
   * - Placement (ideal clocks)
     - 196,199 (9,628)
     - +70.2 ps
     - -12.6 ps
     - 46,474
   * - Clock tree
     - 227,325 (40,863)
     - +0.5 ps
     - +2.2 ps
     - 49,159
   * - Global and detailed route
     - 233,079 (46,604)
     - +11.7 ps
     - +10.0 ps
     - 49,640
   * - ECO stage
     - 237,207 (50,732)
     - +15.5 ps
     - +5.5 ps
     - 49,956

The ECO stage read +15.6 ps of setup and -4.9 ps of hold on the extracted
wires, found 171 endpoints short of hold, inserted 4,128 hold buffers and
routed 7,115 nets again, with no router violation. Global routing again ended
with overflow on M6 (104 edges, 0.8% of the die above capacity, the tightest
above the bank row at 144, 168 um), which the detailed router cleared. The
coarse clock gates' enables met setup by 289 to 657 ps. The own checks passed
on it: every scan chain shifts (3,339 or 3,340 flops, 71 on ``pclk``), no
control output is unknown after reset, the SLVT share is 3.19%, and the rules
report counts 0 for each rule.

Sign-off by groups
------------------

The sign-off ran one group at a time, each with its own output folder, on
two or three cores. The timing group read the routed design after the
freeze's two changes; the layout group and the idle window read the frozen
RTL's routed design, whose grid and floorplan are the same::

    PASS  electrical   13 of 13 items passed, 4895 s
    PASS  parasitics   3 of 3 items passed, 4911 s
    PASS  slack        36 of 36 items passed, 4928 s
    PASS  corners      11 of 11 items passed, 4928 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 240 s
    PASS  grid         7 of 7 items passed, 700 s
    PASS  macros       11 of 11 items passed, 748 s
    PASS  power        4 of 4 items passed, 5599 s
    PASS  ir           2 of 2 items passed, 7159 s
    PASS  routing      6 of 6 items passed, 9497 s

.. list-table:: Worst slack from the sign-off's extraction
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``func``
     - +24.8 ps
     - +18.5 ps
     - +159.8 ps
     - +11.3 ps
     - +222.2 ps
     - +6.9 ps
   * - ``shift``
     - +489.7 ps
     - +18.5 ps
     - +613.0 ps
     - +11.3 ps
     - +681.9 ps
     - +6.9 ps

The static drop, fed at the bump points of the plan's floorplan section, is
2.53% on VDD (17.7 mV) and 2.37% on VSS (16.6 mV), against 5.08% and 6.87%
with straps twice as far apart (run "Second sign-off, by groups").

Power over the workload's window is 65.0 mW in the standard cells beside the
macros' estimates. Over the idle window that the workload run ends with (all
ports quiet for 2,000 cycles, clocks running) it is 14.95 mW, which is 23% of
the workload's, against the limit of 15%. The idle power is 7.4 mW in flip-flops
that stay clocked, 6.1 mW in clock and other buffers and 0.8 mW in clock gates.
Every unit contributes (0.2 to 0.9 mW each), so the coarse gates leave too
many registers on the free-running clock. This is the next RTL change, with
this report as its reason.

Its idle-power check reads::

    idle: workload window of 4000 ns: 125.342 mW in all, 60.324 mW in macros, 65.018 mW in standard cells
    idle: idle window of 2000 ns: 73.824 mW in all, 58.870 mW in macros, 14.954 mW in standard cells
    idle: FAIL: idle standard-cell power 23.0% of the workload's, at most 15%

Not run on this design, for lack of memory beside the other groups: the
clocks, SDC, constraint and exception
checks of the timing group (still running when this was written), the decks
(DRC, LVS), the logic group (equivalence, RTL match, structure, crossings)
and the netlist simulations. The whole run, and so ``runs/signoff.csv``, does
not fit in this machine's 47 GB at this size.

The early sign-off of CI then failed its exception check: the functional
constraints still cut setup to the scan outputs, which the scan_en gate now
holds low, so the exception matched no path. It was removed after this
layout was made. The functional sign-off holds scan_en at 0, so the figures
above do not depend on it.
