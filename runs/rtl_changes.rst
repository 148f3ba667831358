Changes after the RTL freeze
============================

The RTL was frozen at commit 5ca4b0f. Each change since has a failing test
or a report behind it, listed here with what it cost. The layout of run
"Frozen RTL, routed" is of the frozen RTL, before these changes.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Cost
   * - An egress port holds a finished packet's done until the switch
       controller's done queue has room, and takes no new packet meanwhile
     - Bench run ``merge``: 64-byte packets on all four ports overflowed the
       done queues, 35 done pulses were lost on each port, FREE_CELLS read
       113 at idle and packets went missing. The operation stage keeps up
       only with packets of 12 beats (177 bytes) or more.
     - 20 flip-flops, a done one cycle later, latency still 26 cycles
   * - A packet's first cell counts among its 12 reserved cells
     - Bench run ``errors``: an open one-cell packet held 13 cells, so a
       packet at 56 unreserved cells was dropped against the interface's
       admission rule
     - None
   * - Each egress port's control logic and output register sit behind a
       coarse clock gate of their own; the configuration registers move
       behind the counter gate; the buffer's read data registers, the cell
       tables' write stages and the free bitmap load only when they change
     - Idle-power report of run "Frozen RTL, routed": 14.95 mW against
       65.02 mW (23%, limit 15%), of which 7.4 mW in flip-flops on the
       free-running clock. Synthesis left 4,914 flip-flops with no gate at
       all (2,362 of them in the egress ports, 512 read data registers, 512
       configuration bits) and 761 fine gates on that clock. After the change
       1,419 and 651 remain.
     - Four clock gates and 12 flip-flops; the first packet into an idle
       egress port is taken a cycle later, latency 27 cycles

After them every bench run passes.

The first change leaves one weakness, found by reasoning and not by a test:
accepts take priority over dones in the switch controller, so a merge that
accepted a packet in every cycle for a long time would keep dones waiting.
No cells are lost, and the bench's traffic does not reach that rate.
