Whole sign-off
==============

The sign-off ran in one piece, in both modes and at every corner, on the
routed design of run "Idle gates, routed" with the power grid's fix (RTL of
commit 1630cee, repository at commit 21ce083). The command was::

    signoff run signoff/msf.toml -j 4 --record

It took 6 hours 20 minutes and ended with 27 checks passed, the size open
and five not applicable. Its figures are in ``runs/signoff.csv``.

Memory
------

Earlier whole runs were stopped by the kernel's out-of-memory killer when
the sign-off process itself held 42 to 44 GB of the machine's 47, and the
RTL comparison run alone had held 44 GB for 50 minutes without finishing.
For this run the machine was given 60 GB of swap on its local disk. The
sign-off process peaked at 44.3 GB resident during the RTL comparison, and
swap use peaked at 33.1 GB soon after, so the run needed close to 80 GB in
all. A whole run of this design needs a machine with that much memory, or
swap to make up the difference.

Results
-------

.. list-table:: Checks, with the seconds from the start at which each ended
   :header-rows: 1

   * - Group
     - Checks
     - Result
   * - Function
     - design, bench, coverage, mutants, gatesim
     - pass: 12 bench runs, lines 99.8% and branches 99.3%, mutants 28 of
       30 and 18 of 20, 24 gate-level items (synthesized and routed
       netlists, four starts each), by 10,422 s
   * - Logic
     - size, equiv, rtl, structure, crossings
     - size open (181,122 cells, ceiling 150,000); equivalence with the
       synthesized netlist proved for all 50,169 registers; the RTL
       comparison proved 50,105 registers and left 64 to 64 random runs of
       20,000 cycles with no difference, in 7,925 s; crossings 8 of 8
   * - Layout
     - placement, macros, grid, routing, power, ir
     - pass: power 125.2 mW in the workload at TT, drop 2.55% on VDD and
       2.41% on VSS, routing 0 violations and 0 open nets, by 22,820 s
   * - Decks
     - drc, lvs
     - pass: DRC clean in the 214 windows drawn, LVS 0 shorts and 0 opens
   * - Timing
     - slack, electrical, parasitics, corners, clocks, sdc, constrained,
       exceptions
     - pass, by 21,142 s

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +49.9
     - +21.7
   * - ``func``
     - TT
     - +174.0
     - +16.0
   * - ``func``
     - FF
     - +230.6
     - +8.9
   * - ``shift``
     - SS
     - +371.6 (``rst_n`` to ``m0_axis_tvalid``)
     - +21.7
   * - ``shift``
     - TT
     - +542.5
     - +16.0
   * - ``shift``
     - FF
     - +637.3
     - +8.9

The lines of the report that did not pass::

    OPEN  size         1 of 2 items passed, 56 s
            fail cells: 1.8112e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row msf:record: remove the row
            note: 19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL msf (not signed off): 27 passed; failed: record; open: size; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed only because the pending row for the missing record
still stood. With that row removed the verdict is SIGNOFF OPEN, the size
being the one miss. The run was not repeated to show that.

Notes that the report gives, and what they leave out: the SRAMs' timing and
power views are typical only, so the slack of paths through them, the power
and the drop are estimates; one set of RC rules serves every corner; the DRC
deck ran on 214 of the die's 1,066 windows and left 122,082 markers in 13
rules that stock blocks also break; ASAP7 has no LVS deck, so metal and vias
were traced to the cells' pins without device extraction; crossings were
searched in ``func`` only, and the ``rst_n`` path to the egress open-packet
flags is taken on its written reason.

After this run the RTL changed once more, for bench run ``core_reset``, and
the checks that ran on that design are listed in run record "Changes after
the RTL freeze".
