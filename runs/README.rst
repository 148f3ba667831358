Runs
====

Each run that decided something has a record beside this file. Figures are
at SS in ``func`` with 5% OCV and 30 ps of setup uncertainty. Placement runs
use ideal clocks, so hold is indicative only. Overflow and router DRC apply
from global routing on.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - Read-side cycle model
     - model
     -
     -
     -
     -
     -
     -
   * - First placement
     - placement
     - -372.5
     - -73,647
     - +13.0
     - n/a
     - n/a
     - 257,094 cells
   * - Second placement
     - placement
     - -91.8
     - -43,928
     - -7.2
     - n/a
     - n/a
     - 46,158 (193,617 cells)
   * - Third placement
     - placement
     - +60.3
     - 0
     - -8.7
     - n/a
     - n/a
     - 44,561 (183,254 cells)
   * - First clock tree
     - clock tree
     - +33.1
     - 0
     - +10.6
     - n/a
     - n/a
     - 45,327 (188,740 cells)
   * - First routed design
     - detailed route, GDS
     - +23.2
     - 0
     - +11.6
     - 0
     - 0 (router)
     - 46,009 (195,895 cells)
   * - Second sign-off, by groups (first routed RTL, FF hold, decap fill,
       ECO stage)
     - ECO stage, sign-off timing
     - +29.2 (sign-off, SS); ``shift`` -3,984.7
     - 0 in ``func``
     - +9.0 (sign-off, FF); ``shift`` -68.4
     - 90 edges (global route), cleared
     - 0 (router)
     - 48,082 (221,909 cells)
   * - Frozen RTL, routed
     - ECO stage, GDS
     - +20.6 (own extraction)
     - 0
     - +7.4
     - 62 edges on M6 (global route), cleared
     - 0 (router)
     - 50,181 (240,840 cells)
   * - Frozen RTL with the two later changes, routed
     - ECO stage, GDS, sign-off timing and layout groups
     - +24.8 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 104 edges on M6 (global route), cleared
     - 0 (router)
     - 49,956 (237,207 cells)
   * - Idle gates, routed (egress control gates, configuration registers
       behind the counter gate)
     - ECO stage, GDS, sign-off by groups
     - +37.7 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 98 edges on M6 (global route), cleared
     - 0 (router); deck: 158 V7 enclosure markers in 214 of 1,066 windows
     - 50,240 (237,753 cells)
   * - Whole sign-off (idle gates with the grid fix)
     - whole sign-off, both modes, every corner
     - +49.9 (sign-off, SS)
     - 0
     - +8.9 (sign-off, FF)
     - 84 edges on M6 (global route), cleared
     - 0 (router); deck clean in 214 of 1,066 windows
     - 50,242 (239,269 cells)
   * - Prefetches full at reset, routed (run record "Changes after the RTL
       freeze")
     - ECO stage, GDS, sign-off bench, mutants and slack checks
     - +38.7 (sign-off, SS)
     - 0
     - +9.1 (sign-off, FF)
     - 77 edges on M6 (global route), cleared
     - 0 (router)
     - 50,573 (242,574 cells)
   * - Global route without overflow
     - ECO stage, GDS, sign-off timing, layout group and decks
     - +24.1 (sign-off, SS)
     - 0
     - +8.9 (sign-off, FF)
     - 0
     - 0 (router)
     - 49,975 (235,771 cells)
   * - Mutant survivors (held count, APB ready proof, internal probes)
     - bench, coverage and mutants on the RTL
     -
     -
     -
     -
     -
     -
   * - Closing sign-off (the final design, whole run from a new checkout)
     - whole sign-off, both modes, every corner, own checks; 23 checks
       passed, stopped in the constraint audit at the session's end
     - +24.1 (sign-off, SS)
     - 0
     - +8.9 (sign-off, FF)
     - 0
     - 0 (router); deck clean in 214 of 1,066 windows
     - 49,975 (235,771 cells)
   * - Padded scan flops and the whole clock trunk (closing design)
     - ECO stage, GDS, sign-off slack and electrical checks
     - +18.8 (sign-off, SS)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0 (router)
     - 50,269 (239,439 cells)
   * - Layout of the mended RTL (commit 3d5081a)
     - ECO stage, GDS, sign-off in groups (23 checks passed, audit and rtl
       not run)
     - +29.0 (sign-off, SS)
     - 0
     - +9.0 (sign-off, FF)
     - 0
     - 0 (router); deck clean in 214 of 1,066 windows
     - 48,654 (241,535 cells)
   * - Second mends: short core resets, first-beat priority, release queues
       (final layout)
     - ECO stage, GDS, four whole sign-off runs (23 checks passed, none
       failed; routing, audit, goals, faults and record not ended)
     - +35.4 (sign-off, SS)
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - 0 (router)
     - 50,695 (240,866 cells)
