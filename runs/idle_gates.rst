Idle gates, routed
==================

The idle-power check of run "Frozen RTL, routed" read 14.95 mW of
standard-cell power with every port quiet, against 65.02 mW in the workload
(23%, limit 15%). Of the idle figure, 7.4 mW was in flip-flops and 6.1 mW in
clock buffers. A count of the clock pins in the synthesized netlist showed
the cause. The coarse gates covered only the ingress logic, the reorder
buffers, the cell and stream tables and the counters, and 4,914 flip-flops
had no gate at all, while 761 fine gates hung straight on the free-running
clock:

.. list-table:: Flip-flops with no clock gate, by unit, before the change
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Largest groups
   * - Egress ports
     - 2,362
     - output data (512), trackers (434), read offers (384)
   * - Control and counters
     - 587
     - readable stream maps (512)
   * - Packet buffer
     - 675
     - read data (512)
   * - Cell manager
     - 734
     - free bitmap (256), write stages (140)
   * - Switch controller, merge and the rest
     - 556
     -

Synthesis gates a register's enable only where the enable is timed and not
behind a reset term that the constraints treat as an exception, so wide
registers with a synchronous reset and an enable kept their multiplexers.

Fix
---

The RTL change after the freeze (run record "Changes after the RTL freeze")
gives each egress port a coarse gate over its control logic and output
register. Its enable is a flip-flop on the free clock that is set while the
port holds any packet, descriptor, read or beat, or sees an offer, and for
three cycles after, so that registers that copy others settle before the gate
closes. The port takes an offered packet only in a cycle whose edge the gate
passes. The configuration registers move behind the counter gate, which an
accepted APB access opens. The buffer's read data registers, the cell
tables' write stages and the free bitmap load only when they change.

After the change synthesis leaves 1,419 flip-flops ungated and 651 fine
gates on the free clock. Every bench run passes, and the latency rises from
26 to 27 cycles, because an offer to an idle port waits one cycle for its
gate.

Results
-------

The layout flow ran from synthesis to GDS at 8 threads in 7 minutes, with
the same scripts. Its own extraction after the ECO stage gave setup +31.5 ps
and hold +9.0 ps.

.. list-table:: Before and after, sign-off's power check (TT, activity of the bench's workload run)
   :header-rows: 1

   * - Figure
     - Frozen RTL, routed
     - Idle gates, routed
   * - Workload window, standard cells
     - 65.02 mW
     - 65.43 mW
   * - Idle window, standard cells
     - 14.95 mW
     - 8.10 mW
   * - Idle, in flip-flops
     - 7.4 mW
     - 2.94 mW
   * - Idle, in buffers and inverters
     - 6.1 mW
     - 4.09 mW
   * - Idle, in clock gates
     - 0.8 mW
     - 0.71 mW
   * - Idle against workload
     - 23.0%
     - 12.4%
   * - Flip-flops / cells after synthesis
     - 50,157 / 180,689
     - 50,169 / 181,559

The idle-power check reads::

    idle: idle window of 2000 ns: 66.972 mW in all, 58.870 mW in macros, 8.102 mW in standard cells

Sign-off
--------

A whole run (``signoff run signoff/msf.toml -j 4 --record``) was tried first.
Ten minutes into the comparison of the final netlist with the RTL, the
sign-off process itself grew from 10 GB to 44 GB and was stopped by the
kernel, with the machine's 47 GB used up. The design is over its size
ceiling (181,120 cells against 150,000), which is the likely reason. The
groups were then run one at a time, each with its own output folder, and
``runs/signoff.csv`` is still not recorded.

Each group passed but for the size, which is open, and the DRC deck:

.. list-table:: Sign-off by groups on the routed design
   :header-rows: 1

   * - Group (checks)
     - Result
   * - function (lock, design, bench, coverage, mutants), ``make test``
     - pass: 16 of 16 bench items, 99.8% of lines, 99.3% of branches,
       mutants 28 of 30 and 17 of 20, then 18 of 20 with the two new tests
   * - timing (electrical, parasitics, corners, slack, clocks, SDC,
       constrained, exceptions)
     - pass, 8 of 8 checks in 3.6 hours (the exception audit is most of
       it): ``func`` setup +37.7 ps at SS, hold +8.4 ps at FF (+26.5 SS,
       +16.0 TT); ``shift`` setup +865.9 ps, hold +8.4 ps
   * - layout (placement, grid, macros, power, IR, routing)
     - pass: IR drop VDD 2.54% (17.8 mV), VSS 2.37% (16.6 mV), workload power
       125.6 mW (60.2 mW in macros, from their stated estimates)
   * - logic (size, structure, equivalence, crossings)
     - size open (181,120 cells), structure and equivalence pass, crossings
       pass once listed (below)
   * - gatesim (the bench's twelve runs on the synthesized and the routed
       netlist, each from three random starts and from all ones)
     - pass, 24 of 24 items in 65 minutes, with the bench before its two new
       tests
   * - decks (DRC, LVS)
     - LVS pass (every item, once its stale pending row was removed). DRC:
       158 markers of rule V7.M7.EN.1 in the 214 of the die's 1,066 windows
       that the deck drew (below)

The crossing check had never run with entries. It found 76 crossings with
none listed. The APB request and acknowledge, their held data and the reset
synchronizers were listed with their schemes, and the check then passed (8
of 8). It also showed that the core reset pin reaches each egress port's
open-packet flag and sent count straight through the TVALID gate, which the
plan calls for so that no beat leaves while the pin is low. That path is
listed as "other" with its reason and is not verified: a pin edge close to a
clock edge can leave the flag at either value, so the closing beat after the
reset can be missing or empty. It is a weakness of the reset scheme, not
mended here.

The test command's mutant check (a new draw, since the RTL changed) left
these survivors, which need better tests:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
   * - ``msf_ingress_port.sv`` line 60, ``beat_valid`` held at 1 in the busy term
     - Keeps the ingress clock gate open. No port behaviour changes, so only
       the idle-power check sees it.
   * - ``msf_apb.sv`` line 46, the APB reset ignored by the slave's ready register
     - Seen only if presetn falls while PREADY is high
   * - ``msf_switch_stream.sv`` line 123, bit 6 of the queued count after a switch
     - Needs a held queue of 64 packets or more
   * - ``msf_ingress.sv`` line 183, a writer waits for a cell it does not need
     - Needs an empty prefetch in the middle of a packet
   * - ``msf_switch_stream.sv`` line 167, bit 4 of the held count
     - Needs 16 held packets or more

Two of these were given better tests in the bench: an APB reset in each of
the last six ``pclk`` cycles before a read completes, and a switch onto 17
held packets while another stream keeps the stream table clocked. The
second catches the held-count mutant from its first round. The APB reset
mutant could not be seen at the ports, because the ready register is a
one-cycle pulse whose request the reset clears, and PREADY is gated beside
the port. The queued-count mutant is out of reach, because the egress share
allows at most 49 held packets, fewer than 64. The ``!need_cell`` mutant makes a
writer wait for a cell while its prefetch is empty in the middle of a cell.
The bench never reaches that state, nor did short stress runs near a full
buffer, with back-pressure, four ports starting together, long packets and
resets, which are not kept. A search over every state of a small model of
the allocator (also not kept) found no way to empty a full prefetch: two
cells are granted each cycle, a writer takes a cell at most every other
cycle, and grants fall below two only with 32 cells or fewer free, which
admission never lets a new packet start into. Since the prefetches leave
reset full (run record "Changes after the RTL freeze"), the mutant is taken
as out of reach from the ports, by that reasoning and not by a proof.

Grid fix
--------

Every DRC marker sat on the bottom or top cut of a V7 column in the via
stacks from the M5 straps to the M8 straps. The kit's via rule from M7 to M8
gives M7 no enclosure, so each stack's M7 piece was exactly as long as its
cut column, while the deck wants 11 nm of M7 on two opposite sides of each
cut. The power grid script now lengthens each of the 3,696 M7 pieces by
11 nm at both ends. The rebuilt layout's own extraction after the ECO stage
gave setup +38.2 ps and hold +7.7 ps. On it the deck found no marker in any
judged rule, over the same 214 windows (the deck draws them, and a run with
another seed draws others), and LVS passed::

    drc          3 of 4 items passed, 2361 s
            fail pending/*: nothing fails under the pending row msf:drc: remove the row
            note: the deck ran on 214 of the die's 1066 windows; --seed draws others

The timing group's slack, electrical, parasitic and corner checks were run
again on the rebuilt layout and pass: ``func`` setup +49.9 ps at SS, hold
+8.9 ps at FF (+21.7 SS, +16.0 TT), ``shift`` setup +859.4 ps, hold
+8.9 ps. The layout group passes on it too (6 of 6 checks): IR drop VDD
2.55%, VSS 2.41%, workload power 125.18 mW in all. The constraint checks
and the idle window above ran on the layout before the fix, which differs
only in the M7 pieces and the routing around them.

Still open
----------

* The whole sign-off and ``runs/signoff.csv`` (memory, above). The RTL
  comparison did not finish on this design here: run alone on the rebuilt
  layout, its process held 44 GB after 50 minutes, with 3.7 GB of the
  machine left, and was stopped unfinished. With swap added it later
  passed in run "Whole sign-off".
* The size (181,120 cells against 150,000).
* The reset pin's path into the egress ports' open-packet flags (above).
* Found by a probe of the bench that did not land, because it fails: after
  a core reset with every ingress port idle, a packet whose beat 0 arrives
  0 to 3 cycles after ``rst_n`` rises sees TREADY low for one cycle after
  beat 0 on ingress 0, in 8 of 8 such rounds. The interface says that the
  ingress accepts one beat per cycle from a gap-free packet. The likely
  cause is that the prefetches fill in turn after the reset, writer 0 last.
  The bench's ``core_reset`` run now holds such rounds, and the RTL change
  that fills every prefetch at reset fixes it (run record "Changes after the
  RTL freeze").
* Global routing still ends with 98 overflowed M6 edges below the bank row
  (tightest at 233.7, 82.1 um), which detailed routing clears.
