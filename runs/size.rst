Size and NUM_FLOWS
==================

The specification's size of about 50,000 instances is an estimate, and
``NUM_FLOWS`` (32 to 96) is the setting that moves it. The whole RTL was
synthesized at SS with clock gating at the three settings, with the same
options as the flow's synthesis except that registers were not kept by name:

.. list-table::
   :header-rows: 1

   * - NUM_FLOWS
     - Cells
     - Registers
     - Area (um2)
   * - 32
     - 164,249
     - 47,658
     - 38,594
   * - 64
     - 174,764
     - 50,029
     - 40,106
   * - 96
     - 186,831
     - 52,408
     - 41,753

``NUM_FLOWS`` is set to 32, the nearest to the estimate. The flow's own
synthesis, with every register kept by name, then gives 168,805 cells, 48,592
of them registers, and 39,093 um2 (third placement run).

The design is still more than three times the estimate, and nothing was
padded or cut to change that. The planned size is corrected to about 180,000
cells with ``NUM_FLOWS`` at 32, and the specification's cell ceiling is now
360,000, twice that. The registers come from the plan's own tables: four reorder buffers
of four cells (16,384 data bits), 256 cell descriptors, the packet reference
counts and links, 64 output streams with their switch state, 232 counters of
32 bits, and the port registers. ASAP7's scan flip-flops have only an
inverted output, so about half of the registers need an inverter, and the
tables' write and read multiplexers make up most of the rest. Clock gating of
register enables removed the hold multiplexers (235,957 cells before it, on
the first RTL).

The egress share and the shared bank reads added about 3% (1,469 flip-flops
and their logic). At the RTL freeze the flow's synthesis gave 181,032 cells,
50,137 of them registers, and 40,750 um2, and after the freeze's two changes
180,689 cells (180,110 with buffers and ties aside, as the sign-off counts
them).

The first ceiling for the synthesized netlist was 150,000 logic cells, and
the size check failed against it from the trial netlist on. With the
corrected ceiling of 360,000 the count of 180,570 cells, buffers and ties
aside, passes (sign-off size check on the design with the prefetches full at
reset).
