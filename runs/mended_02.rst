Second mends: short core resets, first-beat priority, release queues
====================================================================

Three defects were mended in the RTL, each first shown by a bench check that
failed on the RTL of run record "Layout of the mended RTL", and the design
was laid out once more from synthesis in the freeze's die and core. The flow
ran at 8 threads on the RTL, constraints and scripts of commit ae4fdac.

Defects and mends
-----------------

**APB write lost after a short core reset.** Bench run ``core_reset`` drops
``rst_n`` for 2, 3, 5, 8, 12 and 20 cycles under an APB write of 9 to
RESYNC, at 16 places along the access phase. On the old RTL 42 of the 96
writes read 4 although PREADY came 5.5 to 21.5 ns after the pin fell, six
of them completing before the core was out of reset. The slave learned of a
core reset only through the settled flag and its synchronizer, and finished
on an acknowledge that the reset had undone once the pin was high again.
The registers now raise a busy flag at every core reset and hold it until
the slave's synchronized copy has come back, so the slave sees pulses of
any legal length. PREADY is gated by the pin, the core reset synchronizer's
second stage and the flag until the copy arrives. All 72 writes whose
PREADY came after the fall are now carried out again and read 9, and the
longest completion is 104 ``clk`` cycles after the pin rises.

**First beat held behind readers on one start bank.** The new third phase
of bench run ``latency`` runs the one-start-bank multicast pattern on
egress 0, 1 and 2 and puts 256-byte packets for the idle egress 3 on the
same bank. Once egress 0 to 2 had been held not ready and were catching up,
such a packet left up to 41 cycles after it entered (seeds 1 to 12, 2 to 9
of 108 packets over 30). A reader's start priority ended with its first
grant, which the allocator could give to a later beat, and the augmenting
move could take the first beat's bank from it. The priority now holds while
the output waits for a packet's first beat that is neither held nor in
flight, and the move never takes that reader's bank. The case now leaves
within 25 cycles on seeds 1 to 12; the contended latency stays at 26.

**Cells lost after runs of SHORT packets.** A measurement added to bench run
``errors`` for the ingress waits after SHORT packets also reads FREE_CELLS,
which read 230 to 233 instead of 256 after runs of 10 to 12 one-beat SHORT
packets on all four ports (seeds 1 to 5). A probe in a copy of the bench,
not kept, counted the pushes into full writer release queues, which had no
back-pressure: 24, the cells lost with seed 1. The walker took two cycles
for a one-cell chain, against one release in five cycles from each of four
writers. It now loads the next chain in the cycle that frees the last cell
of the one before, and each writer holds its release while its queue is
full. With the room flag alone the waits after SHORT packets on four ports
grew to 21 cycles; with both changes they stay at 12, and FREE_CELLS reads
256.

The read-side cycle model follows the new priority rule and lock, and its
default run still sustains every pattern at 4 cells with the same figures.

Layout
------

.. list-table:: Layout of run record "Layout of the mended RTL" and this run
   :header-rows: 1

   * - Figure
     - Before
     - This run
   * - Cells after synthesis, registers
     - 186,133, 50,886
     - 186,408, 50,894
   * - Floorplan utilization, cells and macros with scan
     - 46.84% (45,452 um2)
     - 46.88% (45,489 um2)
   * - Setup WNS / hold WNS at placement (ideal clocks)
     - +49.2 / -8.0 ps
     - +50.2 / -10.9 ps
   * - Setup WNS / hold WNS after the clock tree
     - +0.9 / +9.9 ps
     - +4.6 / +10.0 ps
   * - Overflow of the first routes
     - 18,691 tracks on 10,724 edges
     - 20,142 tracks on 11,422 edges
   * - Extra global routing iterations, overflow at the end
     - 4, 0
     - 4, 0
   * - Router violations, first pass and end
     - 24,332, 0
     - 24,369, 0
   * - Detailed route wire length, vias
     - 1,955,774 um, 2,624,999
     - 1,942,532 um, 2,601,508
   * - Setup WNS / hold WNS after the ECO stage (own extraction)
     - +20.1 / +9.1 ps
     - +25.0 / +9.2 ps
   * - Cells after the ECO stage (buffers)
     - 241,535 (48,654)
     - 240,866 (47,709)
   * - SLVT share
     - 6.56%
     - 7.66%

The tightest spot of global routing was at (212.0, 166.4) um, above the bank
row, at 117% of what the detailed router can fill, with 2.1% of the die
above 100%. The worst setup path after the ECO stage ends at a scheduler's
untracked count (``u_switch.g_sched[0].u_sched.untracked[13]``, +25.0 ps),
and the bounded path from ``rst_n`` and the new ``clk`` gates into
``pready`` meets by 292.5 ps. The rules report on the routed database after
the ECO stage::

    padding: 116861 placed cells of 182 padded masters
    rule padding: 0 violations in 173542 padded neighbour pairs
    rule reserved_tracks: 0 violations (0 signal, 0 supply shapes) on M6 M7
    clock_trunk: clk judged on 101 routed nets of 101, through 15 coarse clock gates
    clock_trunk: pclk judged on 14 routed nets of 14, through 0 coarse clock gates
    rule clock_trunk: 0 violations on 115 routed trunk nets of 115

Crossings
---------

The sign-off's crossing check, run on this layout, first listed two items:
``u_core_reset.stage2`` into ``pready`` was unlisted, and the busy flag's
synchronizer entry failed because the flag also reaches ``pready``, which is
no flip-flop. Both gates are now one entry of scheme ``other`` with its
reason, ahead of the synchronizer entries, and the check passed 10 of 10
items. The tool takes an ``other`` entry on its reason alone and does not
verify it; the bench's ``core_reset`` run covers it.

Sign-off
--------

Four whole sign-off runs of this layout have been started with ``make
signoff RECORD=1``, each from an empty build folder, and none has ended, so
there is no verdict and ``runs/signoff.csv`` still holds the figures of run
"Whole sign-off". The first (THREADS=6, on commit 4df7c00's views, beside
local CI on a clean clone at commit 3061d7c, which passed 7 of 7 steps)
and the second (THREADS=10, commit 2fc4d83) were stopped after 2 h 13 min
by the end of the session and after about 1 h 9 min by a restart of the
machine, when 23 and 8 checks had passed. The third (THREADS=10, commit
2fc4d83) and the fourth (THREADS=4, commit c2f462f) each rebuilt the layout
from the committed files, in 14 min, with views byte-identical to the
committed ones, and ran with the project's own checks beside them.

The third run had passed the checks below by 7 h 10 min, with frozen and
antenna not applicable; ir, routing, the constraint audit (clocks, sdc,
constrained, exceptions, levels), goals, faults and record had not ended.
The audit's single-threaded timing session for ``func`` at SS took 2 h 50
min, and the one for ``shift`` at SS started only after it, at about 7 h.
Memory at ``-j 10`` reached 47 GB with 31 GB of swap::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  size         2 of 2 items passed, 112 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  structure    7 of 7 items passed, 311 s
    PASS  grid         7 of 7 items passed, 689 s
    PASS  equiv        6 of 6 items passed, 1291 s
    PASS  crossings    10 of 10 items passed, 1513 s
    PASS  lvs          7 of 7 items passed, 1778 s
    PASS  bench        16 of 16 items passed, 3149 s
    PASS  coverage     3 of 3 items passed, 5777 s
    PASS  placement    4 of 4 items passed, 6766 s
    PASS  gatesim      24 of 24 items passed, 9888 s
    PASS  drc          3 of 3 items passed, 10976 s
    PASS  mutants      2 of 2 items passed, 11305 s
    PASS  electrical   13 of 13 items passed, 12813 s
    PASS  parasitics   3 of 3 items passed, 12821 s
    PASS  corners      11 of 11 items passed, 12872 s
    PASS  slack        36 of 36 items passed, 12883 s
    PASS  rtl          7 of 7 items passed, 13116 s
    PASS  power        4 of 4 items passed, 14324 s
    PASS  macros       11 of 11 items passed, 24152 s

The fourth run, at ``-j 4``, began its sign-off at 15:20. Its checking
process alone held up to 43 GB, so the machine used up to 23 GB of swap
from about 3 h on. When this record was written, at 5 h 15 min, it had
passed these checks, with frozen and antenna not applicable, and the timing
group (electrical, parasitics, corners, slack) had not yet ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 8 s
    PASS  size         2 of 2 items passed, 128 s
    PASS  design       14 of 14 items passed, 133 s
    PASS  structure    7 of 7 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 2243 s
    PASS  placement    4 of 4 items passed, 8032 s
    PASS  bench        16 of 16 items passed, 10530 s
    PASS  coverage     3 of 3 items passed, 11451 s
    PASS  crossings    10 of 10 items passed, 12473 s
    PASS  lvs          7 of 7 items passed, 15203 s
    PASS  rtl          7 of 7 items passed, 16079 s
    PASS  gatesim      24 of 24 items passed, 17728 s
    PASS  grid         7 of 7 items passed, 17943 s

Its own checks gave the same figures as the third run's: 16 of 16 chains
shift 64 bits through, 30 of 30 control outputs known after reset, SLVT
share 7.66% and outline 46.88%.

The first run also passed ir (2 of 2 items, 7,838 s). Every check that
ended in more than one of the runs gave the same result, and the worst
slacks below and the own checks' figures are those of the first and the
third run.

A whole run does not fit in the machine's session, at the end of which
every run stops. In the third run the timing group ended at 3 h 35 min; the
constraint audit then ran one single-threaded session a mode at SS, one
after the other: ``func`` from about 4 h to 6 h 42 min, and ``shift`` from
6 h 52 min. With ``shift`` as long as ``func``, the audit alone ends at
about 9 h 40 min, with routing, ir, goals, faults and record still to come,
against a session of 8 h. The audit runs on one thread, so more threads do
not shorten it, and in the fourth run, at ``-j 4``, the timing group had not
ended at 5 h 15 min. In the run of record "Whole sign-off" (repository at
commit 21ce083, 6 h 20 min in all) the same four audit checks had ended by
21,142 s. The layout, the RTL and the constraints of this record are
therefore not signed off, and no check has failed on them.

The RTL comparison rests 62 of 154,506 compare points on 20,000 random
cycles, DRC ran on 214 of the die's 1,066 windows, and the mutant check
caught 28 of 30 and 18 of 20 in control logic (survivors 13, 22, 90 and 92,
as in run record "Mutant survivors").

.. list-table:: Worst slack of the final layout (ps), from the sign-off's extraction
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +35.4 (``u_buffer.u_alloc.rd_grant[6]``)
     - +18.1 (``u_apb.addr[7]``)
   * - ``func``
     - TT
     - +160.7
     - +13.4
   * - ``func``
     - FF
     - +217.1
     - +7.8
   * - ``shift``
     - SS
     - +319.9 (``pready``)
     - +18.1
   * - ``shift``
     - TT
     - +485.2
     - +13.4
   * - ``shift``
     - FF
     - +576.8
     - +7.8

Static drop is VDD 2.56% and VSS 2.44% (limit 3%). The own checks beside
the run passed: every one of 16 chains shifts 64 bits through, all 30
control outputs are known after reset in the four-state simulation, the
SLVT share is 7.66%, the outline holds 46.88% in the freeze's core, and the idle
standard-cell power is 9.29 mW against 65.95 mW in the workload, 14.1%
(limit 15%; 13.4% on the layout before). ``make model-check`` agreed with
the new models within 1.12 ps at SS and 0.72 ps at FF.

Weaknesses
----------

* The writer's wait for room in its release queue was not seen to act in
  any bench run, so the bench does not show that it works, and the
  interface's bound of four cycles for a release is not proved when long
  dropped packets on other ports keep the walker busy.
* The PREADY gate from ``u_core_reset.stage2`` and the busy flag is judged
  by the crossing check on its written reason only.
