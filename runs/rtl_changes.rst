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
   * - Every writer's cell prefetch leaves reset full, writer w holding cells
       2w and 2w + 1, which the free bitmap leaves out at reset
     - Bench run ``reset_start``: after a core reset, ingress 0 held TREADY
       low for one cycle on beat 2 of a gap-free packet that followed its
       flush beat
     - A reset value on the 64 prefetch cell flip-flops (8 cells in a
       synthesis of the allocator alone), latency still 27 cycles
   * - ``msf_cell_mgr_queue`` and ``msf_switch_queue`` become one module,
       ``msf_queue``
     - A scan for repeated code: the two files held the same FIFO
     - None, the synthesized netlist is unchanged

After them every bench run passes.

The first change leaves one weakness, found by reasoning and not by a test:
accepts take priority over dones in the switch controller, so a merge that
accepted a packet in every cycle for a long time would keep dones waiting.
No cells are lost, and the bench's traffic does not reach that rate.

Prefetches full at reset
------------------------

After a core reset every writer's two-entry prefetch was empty. The
allocator grants two cells per cycle, and its rotation starts at writer 1 in
the first cycle of grants, so writer 0 got its first cell only in the third.
When ingress 0's first packet followed its flush beat without a gap, beat 0
waited one cycle for that cell, the two-entry input register filled, and the
registered TREADY fell for beat 2, 6 cycles after ``rst_n`` rose. The
interface allows one beat per cycle from a gap-free packet and excuses only
the first two cycles after the reset pin rises (Hackberry-MSF interface,
sections Packets and Resets). Ingress 1's prefetch also ran empty at beat 1
of its first packet, which passed only because beat 1 needs no new cell.

.. code-block:: text

   [409 ns] ERROR reset start, round 0: ingress 0 held TREADY low inside a gap-free packet in cycle 183 (6 after rst_n rose, beat 2), first beat taken 3 cycles after rst_n rose
   [409 ns] reset_start: round 0, start delays 0 0 0 0: TREADY low inside packets for 1 0 0 0 cycles
   BENCH FAIL: reset start, round 0: ingress 0 held TREADY low inside a gap-free packet in cycle 183 (6 after rst_n rose, beat 2), first beat taken 3 cycles after rst_n rose (3 errors)

The prefetches of ``msf_cell_mgr_alloc`` now leave reset full, writer w
holding cells 2w and 2w + 1, and the free bitmap starts with cells 0 to 7
cleared. FREE_CELLS counts the cells in the prefetches, so it still reads 256
after reset and at idle. Admission already keeps 8 cells back for the
prefetches, so its headroom is unchanged. Once the first cells are taken the
prefetches refill as before, and normal traffic sees no change.

.. list-table:: Bench, seed 1, before and after the change
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``reset_start``
     - BENCH FAIL, ingress 0 stalled in rounds 0, 6 and 7
     - BENCH PASS, no stall in 12 rounds
   * - The 12 regular runs
     - BENCH PASS
     - BENCH PASS
   * - ``throughput_gbps``
     - 512
     - 512
   * - ``latency_cycles``
     - 27
     - 27

The rounds of ``reset_start`` also run at the end of bench run
``core_reset``, because the sign-off takes at most twelve runs. On the RTL
before the change that run fails in the same way (cycle 12062, beat 2).

The layout flow then ran again from synthesis to GDS at 8 threads. The
changed RTL gives 181,200 cells (40,827 um2) against 181,559, and the cell
tree stage inserted 36,052 hold buffers against 32,348, so the routed design
holds 242,574 cells. The sign-off command ran on this design with
``--only`` for the groups that the change can move:

.. list-table:: Checks on the changed design
   :header-rows: 1

   * - Check
     - Result
   * - Bench, coverage
     - 16 of 16 items, 512 Gb/s, 27 cycles; 99.8% of lines, 99.3% of
       branches
   * - Mutants
     - 28 of 30 (93%), 18 of 20 (90%), the same four survivors
   * - Equivalence of the placed netlist with the RTL (``make equiv``)
     - EQUIVALENT
   * - Slack, electrical, parasitics, corners
     - pass; ``func`` setup +38.7 ps at SS, hold +9.1 ps at FF (+28.3 SS,
       +16.3 TT); ``shift`` setup +334.5 ps (``rst_n`` to
       ``m3_axis_tvalid``), hold +9.1 ps
   * - Router
     - 0 violations, 77 overflowed M6 edges at the last global route,
       cleared by detailed routing

The whole sign-off of run "Whole sign-off" is of the design before this
change. On the changed design the RTL comparison, the gate-level runs, the
crossings, the decks, the layout group (power, drop, grid, routing) and the
timing group's constraint checks were not run.

One register queue
------------------

A scan of the tree for repeated code found that ``msf_cell_mgr_queue`` and
``msf_switch_queue`` were the same FIFO under two names. Both are now one
module, ``msf_queue``, which the cell manager's release queues and the
switch controller's queues instantiate with their own widths and depths.
Only module names changed, so the synthesized netlist is byte for byte the
one before, and the equivalence check of the scan-stitched, placed netlist
against the new RTL passes (``make equiv``):

.. code-block:: text

   equiv: reference from 26 RTL files
   equiv: checking msf_top.v against the RTL
   equiv: PASS

The layout of this RTL, with the outline fixed at the freeze, and the
sign-off groups that ran on it are in run record "Global route without
overflow".

Resets of two edges and APB accesses across a core reset
--------------------------------------------------------

A new check in bench run ``core_reset`` holds ``rst_n`` low at exactly two
clock edges while every ingress offers a beat and every egress is inside a
packet. On the RTL before the change it failed at once::

    BENCH FAIL: two-edge core reset, round 0: egress 0 sent a beat with TKEEP ffff TLAST 0 before its closing beat (191 errors)

with ``s0_axis_tready high at clk edge 1 after rst_n rose`` beside it. Each
port's gate was the pin and a registered copy of the synchronized reset,
which rises one edge after the synchronizer's second stage, so with a
two-edge pulse the port opened at the edge at which the synchronous reset
still acted. Each stream port now has its own synchronizer beside its
outputs, and the gate is the pin AND its second stage AND the registered
copy. The port also takes a beat or advances its output only with its own
synchronized reset released. The APB slave takes the same gate from its
synchronizer.

A second check writes 9 to RESYNC and drops ``rst_n`` 0 to 18 cycles after
PENABLE rises. Before the change, placements 8 to 18 failed::

    BENCH FAIL: APB access to 010 completed while rst_n is low (33 errors)
    RESYNC written across a core reset 8 cycles into the access phase (010) reads 00000004, expected 00000009

The registers' settled flag now enters ``pclk`` through a synchronizer, the
slave neither starts nor finishes an access without it, and ``rst_n`` closes
PREADY at once. The access is then carried out again about ten ``pclk``
cycles after ``rst_n`` rises (68 to 103 cycles of ``clk`` over the 19
placements and seeds 1 to 3).

The first trial layout of this change showed the crossing check ``rst_n``
reaching 6,021 registers: synthesis had rebuilt the synchronizer's test
bypass with the pin-AND-second-stage term of the new gate as a consensus
term. The two terms of the bypass are now kept apart.

Switch time-out of zero
-----------------------

A new check in bench run ``switching`` asks stream 40 to switch with
SWITCH_TIMEOUT at 0, 1 and 2. Before the change::

    BENCH FAIL: SWITCH_TIMEOUT 0, new flow's RAP 30 cycles later: RAP of flow 10 not sent within 100 cycles (3 errors)

The stream table runs on a gated clock whose enable comes from the previous
cycle's activity. In the cycle after a stream started to wait nothing had
clocked the table, so the one cycle in which the time base equalled a
deadline taken with a time-out of 0 passed unseen, and the equality held
again only when the 16-bit time base wrapped. The time base and deadlines now
have 17 bits, a wait ends once its deadline has passed, a time-out of 0 ends
it where it begins, and the time base and the table clock run from the cycle
in which a stream asks to wait. With SWITCH_TIMEOUT 1 and 2, A's RAP left 22
cycles after the request both before and after the change.

Acceptance order
----------------

A new check in bench run ``multicast`` repeats the traffic of section
"Multicast on one start bank" of the interface, holds egress 0, 1 and 3 not
ready for 100 cycles, and measures 6,000 cycles from 1,600 cycles after they
are ready again. Before the change, at slot phase 5::

    ERROR held round 2: egress 0 at 0.8883 of line over 6000 cycles after back-pressure, below the offered 68 in 72
    ERROR held round 2: EGRESS_DROP[0] counted 16 packets in the window

The schedulers now follow acceptance order and the read allocator lets the
port furthest behind go first (run record "Read-side cycle model", section
"Acceptance order and the port furthest behind").

A later check of the order itself (bench run ``core_reset``, twelve packets
of three streams of egress 3 accepted while the port was stopped) found it
losing step in light traffic. A packet that an idle port started at once was
offered by round-robin before its entry reached the order, and the entry
then started the stream's next packet early; a cycle that dropped an empty
stream's entry from the head also made a round-robin offer. Twelve packets
accepted as 51 51 55 60 60 60 55 51 55 55 60 51 left as 51 51 51 55 60 60 60
55 51 55 55 60. An entry that arrives while the order is empty is now the
head at once, and no round-robin offer is made in a cycle that drops the
head. After the change both
rounds carry 0.9447 to 0.9453 of line rate on every port with no
EGRESS_DROP, on seeds 1 to 3.

.. list-table:: Synthesis and floorplan before and after the four changes
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells after synthesis
     - 181,200
     - 185,953
   * - Registers
     - 50,169
     - 50,886
   * - Cells and macros with scan (um2)
     - 44,730
     - 45,438
   * - Floorplan utilization
     - 46.10%
     - 46.83%

Later changes
-------------

Three more changes, to the APB slave's view of a core reset, the read
priority of a packet's first beat and the release walker, each with the
bench check that first failed, are in run record "Second mends: short core
resets, first-beat priority, release queues".
