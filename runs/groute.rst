Global route without overflow
=============================

Every routed run from "Frozen RTL, routed" on ended global routing with 62 to
104 overflowed gcell edges, all on M6, which the detailed router then cleared.
This run finds the cause and removes it. The RTL is that of the prefetches
full at reset with the register queues merged (commit b78b115), whose
synthesized netlist is the one before, and the floorplan keeps the freeze's
die and core.

Cause
-----

The congestion report of the global router put all 69 overflowed edges of
the first try (this floorplan, the stock route script) on horizontal M6
edges at the pin edges of the banks, where the pair channels meet the banks
(x = 116, 131, 168, 182, 219 and 234 um), in the lower and upper fifths of
the bank row. Over the banks only M5 to M7 are free, so every horizontal
wire that leaves a channel crosses the bank edge on M6. The gcell edges
there, 0.57 um high, cross eight or nine M6 tracks, and the report gave them
a capacity of only 3 to 5.

The route script took the reserved tracks, one in four on M6 and M7, out of
the global router's capacity with a layer adjustment of 25%. But the
floorplan already places a blockage on each reserved track, and the global
router counts those as lost tracks by themselves. The adjustment then took a
further 25% of what was left, so the router saw 52% of the M6 and M7 tracks
where 75% are free. The routing resources that the router printed, in three
runs of the same database, show this:

.. list-table:: M6 tracks counted by the global router
   :header-rows: 1

   * - Case
     - M6 resource
     - Share of all tracks
   * - No blockages, no adjustment (probe only)
     - 2,784,160
     - 100%
   * - Blockages on the reserved tracks
     - 2,088,896
     - 75.0%
   * - Blockages and the 25% adjustment (runs so far)
     - 1,461,868
     - 52.5%

M7 gave the same shares (2,781,382, 2,082,287 and 1,454,392). Every edge left
overflowed had free tracks for the detailed router, which is why detailed
routing always ended clean.

Fix
---

``flow/route.tcl`` no longer sets a layer adjustment on M6 and M7. The
blockages keep signal and clock wires off the reserved tracks in both
routers, so the rule of one free track in four is unchanged, and the rules
report still counts every wire on a reserved track.

Result
------

The layout flow ran from the floorplan to GDS at 8 threads (``make gds``).

.. list-table:: Global routing and detailed routing, before and after
   :header-rows: 1

   * - Figure
     - Before (run "Prefetches full at reset, routed")
     - After
   * - Overflowed edges at the end of global routing
     - 77 on M6
     - 0
   * - Overflow of the first routes
     - 28,506 tracks on 14,733 edges
     - 9,116 tracks on 7,457 edges
   * - Extra iterations to remove congestion
     - 7
     - 4
   * - M6 demand at the end of global routing, of the tracks counted
     - 28.3% of 1,464,661
     - 20.1% of 2,088,896
   * - Global route wire length
     - 2,389,485 um
     - 2,374,058 um
   * - Detailed route wire length
     - 1,899,322 um
     - 1,889,890 um
   * - Vias after detailed routing
     - 2,588,045
     - 2,552,047
   * - Violations at the first detailed routing pass, at the end
     - 23,483, 0
     - 23,827, 0
   * - Cells in the routed design after the ECO stage
     - 242,574
     - 235,771
   * - Sign-off setup slack, ``func``, SS / TT / FF
     - +38.7 / +165.6 / +227.1 ps
     - +24.1 / +169.2 / +222.9 ps
   * - Sign-off hold slack, ``func``, FF / SS / TT
     - +9.1 / +28.3 / +16.3 ps
     - +8.9 / +20.3 / +11.9 ps
   * - Static drop, VDD / VSS
     - 2.55% / 2.41% (run "Idle gates, routed")
     - 2.58% / 2.42%

The incremental global routes after the repairs in the route stage and in
the ECO stage print no congestion figures, so only the first global route is
judged here. The sign-off command then ran on the routed design with
``--only`` for the timing group's slack, electrical, parasitics and corners
checks, the layout group (placement, grid, macros, power, drop, routing), the
decks, the size and the goals. Setup at SS is 14.6 ps below the run before, whose
placement and tree were built in a core 0.32 um wider, and still passes. The
worst path runs from the read-side request of egress port 0
(``g_egress[0].u_egress.rd_need_cell[9]``) through 36 cells of the bank
allocator to ``u_buffer.u_alloc.read_bank_cell[25]``, 1.3247 ns against a
required 1.3488 ns. The drop is within
its limit of 3% per rail, since the grid is unchanged.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 214 s
   PASS  grid         7 of 7 items passed, 329 s
   PASS  macros       11 of 11 items passed, 345 s
   PASS  power        4 of 4 items passed, 3187 s
   PASS  ir           2 of 2 items passed, 3945 s
   PASS  routing      6 of 6 items passed, 5200 s
   figures: synth_cells=1.8119e+05 die_area_um2=1.0226e+05 core_area_um2=97028 cell_area_um2=38048 wire_length_um=1.8934e+06 power_mw=124.44
   PASS  electrical   13 of 13 items passed, 2650 s
   PASS  parasitics   3 of 3 items passed, 2660 s
   PASS  slack        36 of 36 items passed, 2668 s
   PASS  corners      11 of 11 items passed, 2668 s
   PASS  lvs          7 of 7 items passed, 543 s
   PASS  drc          3 of 3 items passed, 3923 s
         note: the deck ran on 214 of the die's 1066 windows; --seed draws others

The other groups ran on the same design, each with ``--only`` and an output
folder of its own. The RTL comparison ran with two others beside it and held
about 40 GB, with up to 8 GB in swap:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 306 s
   PASS  crossings    8 of 8 items passed, 321 s
         note: listed with a reason, and not verified: other/rst_n
   PASS  gatesim      24 of 24 items passed, 3537 s
   PASS  rtl          7 of 7 items passed, 4654 s
         note: not a full proof: 62 of 152331 compare points rest on 20000 random cycles (u_switch.hold_add[10], u_switch.hold_add[11], u_switch.hold_add[12] and 59 more)
   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  sdc          21 of 21 items passed, 12594 s
   PASS  exceptions   3 of 3 items passed, 12595 s
   PASS  clocks       16 of 16 items passed, 12595 s
   PASS  constrained  19 of 19 items passed, 12596 s
   PASS  coverage     3 of 3 items passed, 1860 s
   PASS  mutants      2 of 2 items passed, 2810 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 52 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run

The own checks passed on this layout: scan shift through all 16 chains,
30 of 30 control outputs known after reset, SLVT share 5.17%, outline
46.10%, rules report 0, 0 and 0. ``make idle-power`` measured 8.02 mW of
standard-cell power in the idle window against 64.23 mW in the workload
window, 12.5% (limit 15%), in 55 minutes at two threads. The bench, coverage
and mutant figures of this RTL and bench are in run record "Mutant
survivors".

In the layout group's run the goals check could not judge the bench's
throughput and latency, since the bench was not part of it, and the size
check failed only on the size row that was still on the open list. With the
row removed, a run of the bench, size, placement and goals passed every goal:

.. code-block:: text

   PASS  size         2 of 2 items passed, 57 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  bench        16 of 16 items passed, 866 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... bench_throughput_gbps=512 ... bench_latency_cycles=27 synth_cells=1.8119e+05 die_area_um2=1.0226e+05 ...
