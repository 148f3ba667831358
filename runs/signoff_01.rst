First whole sign-off, stopped
=============================

The whole sign-off was started on the first routed design and its first GDS,
on two cores, and stopped after about 40 minutes, when it held 35 GB and had
not reached timing. Its lines up to then::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 150 s
    OPEN  size         1 of 2 items passed, 171 s
            fail cells: 1.7069e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    OPEN  structure    5 of 6 items passed, 255 s
            fail unread_input: 19 unread inputs not listed under [[allow]] what = "unread_input": pwdata[16], ...
    FAIL  antenna      0 of 1 items passed, 297 s
            fail pending/*: nothing fails under the pending row msf:antenna: remove the row
            note: the kit has no antenna rules
    OPEN  lvs          1 of 3 items passed, 1342 s
            fail gds/cells: 192 cells differ between the GDS and the database: AO31x2_ASAP7_75t_SL is not drawn as in its library, ...

What followed:

- The 19 unread inputs are the reserved bits 16 to 30 of ``pwdata`` and bit
  0 of each ingress TKEEP, which the interface's TKEEP form makes constant.
  Both are listed under ``[[allow]]`` with their reasons.
- The antenna row was removed, since the kit has no antenna rules.
- The GDS had taken every standard cell from its LEF view, so the cells'
  geometry differed from the library's. The GDS step now takes each cell's
  drawn layout through its FOREIGN name, and every cell of the new GDS has
  its library cell's extent. LVS has not run again.
- The cell count stays open. It is the synthesized design, not padding, and
  ``NUM_FLOWS`` is already at its lowest setting.

Not reached: placement, macros, grid, routing, power, IR drop, DRC, timing at
every corner and mode, clocks, electrical rules, equivalence, crossings,
gate-level simulation and coverage. A whole run on this design needs more
than two cores and about an hour, so it should run alone on the machine.
