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

After them every bench run passes except ``switching``, which still finds 8
to 16 cells missing at an idle check after its egress-share aborts (listed
in ``signoff/pending``).

The first change leaves one weakness, found by reasoning and not by a test:
accepts take priority over dones in the switch controller, so a merge that
accepted a packet in every cycle for a long time would keep dones waiting.
No cells are lost, and the bench's traffic does not reach that rate.
