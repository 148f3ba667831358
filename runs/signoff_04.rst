Closing sign-off
================

This is the sign-off of the final design in one run, in both modes and at
every corner, with the project's own checks beside it. It started from a
new checkout of commit 6e3ebfc with an empty build folder, so make rebuilt
synthesis, the layout stages, the ECO stage, the GDS and the hand-off views
before the sign-off began. The command was::

    make signoff RECORD=1

which runs ``signoff run signoff/msf.toml -j 4 --record``.

The first attempt also gave ``RELEASE=1``. After the rebuild, the sign-off
refused the pair at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The run was started again with ``RECORD=1`` alone on the build that had just
been made, so only the views were written again. The Makefile now refuses
the pair before it builds anything, and the release is a run of its own.

Outcome
-------

The rebuild took 11 minutes (synthesis, floorplan, placement, clock tree,
routing, ECO stage, GDS and views), and global routing ended with no
overflowed edge after its fourth extra pass. The sign-off itself started at
13:16. At 20:28, 7 h 12 min later, it had passed the 23 checks listed below, with
antenna and frozen not applicable, and it was still in the constraint audit
of ``func`` at SS, a single thread that had run for 1 h 55 min. The macro,
routing and drop checks, the goals and the record were still to come, so
there is no verdict, and ``runs/signoff.csv`` was not written. The session's
time ran out before the run could end, and a run that is going at the end
of a session is lost. The next whole run must start at the beginning of a
session with more than the 7 h 30 min used here in hand, or be started in
two parts whose second part runs only the checks that were left.

The report lines of the checks that ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  size         2 of 2 items passed, 126 s
    PASS  structure    7 of 7 items passed, 295 s
    PASS  placement    4 of 4 items passed, 5389 s
    PASS  grid         7 of 7 items passed, 5456 s
    PASS  equiv        6 of 6 items passed, 5463 s
    PASS  bench        16 of 16 items passed, 7942 s
    PASS  coverage     3 of 3 items passed, 8044 s
    PASS  gatesim      24 of 24 items passed, 10054 s
    PASS  rtl          7 of 7 items passed, 11037 s
            note: not a full proof: 62 of 152331 compare points rest on 20000 random cycles
    PASS  crossings    8 of 8 items passed, 11736 s
    PASS  power        4 of 4 items passed, 13097 s
    PASS  drc          3 of 3 items passed, 14378 s
    PASS  mutants      2 of 2 items passed, 14442 s
    PASS  electrical   13 of 13 items passed, 18193 s
    PASS  parasitics   3 of 3 items passed, 18201 s
    PASS  slack        36 of 36 items passed, 18225 s
    PASS  corners      11 of 11 items passed, 18228 s
    PASS  lvs          7 of 7 items passed, 18739 s

Results
-------

.. list-table:: Checks, with the seconds from the start of the sign-off at which each ended
   :header-rows: 1

   * - Group
     - Checks
     - Result
   * - Project
     - lock, rebuilt, design, size, structure
     - pass: the limits equal the locked ones, the four committed views
       equal the rebuilt ones, 14 design items, the size within its
       ceiling of 360,000 cells (synthesis reported 181,200 with the nine
       macros), structure 7 of 7, all by 295 s
   * - Function
     - bench, coverage, gatesim, mutants
     - pass: 16 of 16 bench items (12 runs, 512 Gb/s, 27 cycles) by
       7,942 s, coverage 3 of 3 by 8,044 s, 24 gate-level items by
       10,054 s, mutants 27 of 30 and 18 of 20 by 14,442 s (survivors 12,
       21, 29, 90 and 92, as in run record "Mutant survivors")
   * - Logic
     - equiv, rtl, crossings
     - pass: equivalence 6 of 6 by 5,463 s, the RTL comparison 7 of 7 by
       11,037 s, crossings 8 of 8 by 11,736 s
   * - Layout
     - placement, grid, power, macros, routing, ir
     - placement 4 of 4 by 5,389 s, grid 7 of 7 by 5,456 s, power 4 of 4 by
       13,097 s, all pass; macros, routing and ir had not run
   * - Decks
     - drc, lvs
     - pass: DRC 3 of 3 by 14,378 s, clean in the 214 windows drawn, LVS 7
       of 7 by 18,739 s
   * - Timing
     - electrical, parasitics, slack, corners, clocks, sdc, constrained,
       exceptions
     - electrical 13 of 13, parasitics 3 of 3, slack 36 of 36 and corners
       11 of 11, all by 18,228 s, pass; clocks, sdc,
       constrained and exceptions were in the audit

Timing
------

.. list-table:: Worst slack by mode and corner (ps), from the sign-off's extraction with 5% OCV
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +24.1
     - +20.2
   * - ``func``
     - TT
     - +169.2
     - +11.9
   * - ``func``
     - FF
     - +222.9
     - +8.9
   * - ``shift``
     - SS
     - +447.3
     - +20.2
   * - ``shift``
     - TT
     - +581.5
     - +11.9
   * - ``shift``
     - FF
     - +659.3
     - +8.9

.. list-table:: Worst paths in ``func``
   :header-rows: 1

   * - Check
     - Corner
     - Slack (ps)
     - Start and end
   * - Setup
     - SS
     - +24.1
     - ``g_egress[0].u_egress.rd_need_cell[9]`` to
       ``u_buffer.u_alloc.read_bank_cell[25]``, the egress port's read
       request into the bank allocator (arrival 1.3247 ns, required
       1.3488 ns)
   * - Setup
     - FF
     - +222.9
     - input ``m0_axis_tready`` to
       ``g_egress[0].u_egress.tracker_offset[48]``
   * - Hold
     - SS
     - +20.2
     - ``u_switch.share_add[0]`` to ``u_switch.hold_add[28]``
   * - Hold
     - FF
     - +8.9
     - ``u_switch.link[122][5]`` to the scan input of
       ``u_switch.link_rai[125]``, a scan link (arrival 0.2503 ns,
       required 0.2414 ns)

In ``shift`` the worst setup path at every corner is the reset bypass from
``rst_n`` to ``m3_axis_tvalid`` (+447.3 ps at SS, +659.3 ps at FF), and the
worst hold paths are those of ``func``, since both modes share the clock
tree and the scan links.

Own checks
----------

The own checks ran beside the sign-off, from ``make signoff``, on the same
build. Every one passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``make scan-shift``)
     - 16 of 16 chains shift 64 bits through the routed netlist, 0 wrong, 0
       unknown (13 chains of 3,340 flops, 2 of 3,339 and 71 on ``pclk``)
   * - Four-state (``make four-state``)
     - 30 of 30 control outputs known after reset, on the synthesized and
       the routed netlist
   * - SLVT share (``make slvt-share``)
     - 5.17%, 12,185 of 235,771 cells, at most 28%
   * - Outline (``make outline``)
     - 46.10% in the floorplan, core aspect 1.600, die aspect 1.581, and the
       routed die and core equal the floorplan's
   * - Idle power (``make idle-power``)
     - 8.017 mW of standard cells in the idle window against 64.233 mW in
       the workload window, 12.5%, at most 15%

Two more ran on the same build after the own checks, by hand: ``make
rules-report RULES_STAGE=eco`` gave padding 0 (in 105,476 padded neighbour
pairs), reserved tracks 0 on M6 and M7, and clock trunk 0 on 6 of 6 routed
trunk nets, and ``make model-check`` held the timing models within 0.65 ps
of the block at SS and FF, against its 2 ps bound.

Memory and time
---------------

The machine has 47 GB of memory and was given 60 GB of swap on its local
disk. The sign-off process was read at 44.7 GB resident at 14:10, during
the RTL comparison, when the machine used 46 GB of memory and 13 GB of swap.
Memory and swap were read with ``free`` by hand about every 30 minutes, and
every 30 seconds from 18:26 on, and swap stayed between 19 and 23 GB from
14:40. The highest reading was 68.8 GB in all, at 19:02, while the model
check ran beside the audit. The own checks took 61 minutes for the idle
power's two windows and a few minutes for the rest.

.. list-table:: Time
   :header-rows: 1

   * - Step
     - Time
   * - Rebuild from the RTL to GDS and views
     - 11 min at 8 threads
   * - Sign-off, to the last check that ended (lvs)
     - 18,739 s (5 h 12 min) at ``-j 4``
   * - Constraint audit of ``func`` at SS, when the record was written
     - 1 h 55 min and still running

What was not run or not judged
------------------------------

* Antenna rules: the kit has none, so the antenna check had nothing to
  judge.
* The DRC deck ran on 214 of the die's 1,066 windows, and markers in 13
  rules that stock blocks also break were not judged.
* LVS traced metal and vias to the cells' pins, since ASAP7 has no device
  extraction deck.
* The RTL comparison left 62 of 152,331 compare points (bits of
  ``u_switch.hold_add`` among them) to 20,000 random cycles, so it is not a
  full proof. Equivalence and the RTL comparison held ``scan_en`` at 0 and
  did not compare the scan outputs, which the scan shift check covers.
* Crossings were searched in ``func`` only. The ``rst_n`` path into the
  egress open-packet flags is listed with its reason and was not verified
  by the check.
* The SRAMs' timing and power views are typical only, so the slack of paths
  through them, the power and the drop are estimates. One set of RC rules
  serves every corner.
* Power activity comes from a zero-delay run, so glitch power is left out.
* Frozen, levels and faults have nothing to judge in this configuration
  (one level, no ECO freeze, no faults of the project's own).
* The release run (``--release``) did not run. It is a whole run of its own
  after this record.
