First routed design
===================

The committed RTL of the second review's fixes taken from synthesis through
routing in one run of ``make route``, then filled and streamed to GDS. Figures
are at SS in ``func`` with 5% OCV and 30 ps of setup uncertainty, from
global-route parasitics (the sign-off's own extraction is not in these
figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Detailed route
   * - Cells (buffers)
     - 188,740 (14,879)
     -
     - 195,895 (18,457)
   * - Setup WNS
     - +33.1 ps
     -
     - +23.2 ps
   * - Setup TNS
     - 0
     - 0
     - 0
   * - Hold WNS
     - +10.6 ps
     -
     - +11.6 ps
   * - SLVT share
     - 3.5%
     -
     - 5.65%
   * - Router violations
     -
     -
     - 0
   * - Wire length
     -
     -
     - 1.82 m, M2 to M7, nothing on M1, M8 or M9

Detailed routing took 50 s on six threads and ended with no violation. The
rules report on the routed database::

    rule padding: 0 violations in 98559 padded neighbour pairs
    rule reserved_tracks: 0 violations (0 signal, 0 supply shapes) on M6 M7
    rule clock_trunk: 0 violations on 19 routed trunk nets of 19

Its first run counted 121,212 padding violations, all between padded cells
and the fillers that the flow places into free sites after routing. Fillers
carry only the rails, so the report now leaves them out.

The first fill step stopped with DPL-0050, because rows that hold SLVT cells
need SLVT fillers too. Both flavours are now listed.

Not checked here: timing at the fast corner and in ``shift``, extracted
parasitics, antennas, IR drop, DRC and LVS, which the sign-off runs.
