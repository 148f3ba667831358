Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below was
shown with a failing case, fixed in the plan, and is covered by the test or
run named in the last column. Bench runs are named by their ``+test=`` value.
Rows R1 to R12 come from that first review. Rows R13 to R22 come from a
second review of the changes that the design work made to the plan (per-packet
reference counts, the augmenting allocator, the merge rule, the reset gating,
the admission holdback, the size and the latency budget), given only the
requirements, the plan and the interface document. Rows R23 to R27 come from a
further reading of the plan against the requirements, each case then tested
on the design as it stood. Rows R28 to R31 come from points that runs and
tests of the finished design left open, and rows R32 to R35 from defects
seen at the ports of the laid-out design, each first shown by a bench check
that failed. Rows R36 to R41 come from a review of the plan and interface as
changed for R32 to R35, given only the requirements, the plan and the
interface document. Row R42 comes from a bench check written to measure the
ingress waits after SHORT packets, which failed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A fixed read slot visits each bank once in eight cycles, so 17-beat
       packets that all start on even banks cap an egress port at 94%, and
       back-to-back 257-byte packets ran at 68% to 81% with a two-cell window.
     - serious
     - Writers on four adjacent banks, the other four matched to readers one
       cycle ahead, reorder entries freed beat by beat, the scheduler two
       packets ahead, depth set by the read-side cycle model. The model
       showed that the greedy match still lost slots (0.981 with two flows
       onto two ports), so the allocator adds one augmenting move, and the
       depth is four cells.
     - Run record "Read-side cycle model", bench run
       ``patterns``
   * - R2
     - A 257-byte packet's one-beat last cell is followed at once by the next
       packet's first cell, and a one-cell-per-cycle allocator holds TREADY
       low for 1 to 3 cycles a packet with four ports in lockstep.
     - serious
     - Two-entry prefetch per writer, and two grants per cycle (the lowest
       and highest free bits).
     - Bench run ``patterns`` (257- and 300-byte lockstep, TREADY never
       drops)
   * - R3
     - With four ports posting merge requests together, the last decision
       came at cycle 14 to 15 and the first beat out at 28, 2 cycles from the
       budget.
     - serious
     - Flow ID posted at beat 0, reads ahead of write-backs with a
       forwarding buffer, latency counted in the contended case.
     - Bench run ``latency`` (all four ports start together, every slot
       phase)
   * - R4
     - A 1,500-byte packet's last beat carries 12 bytes, so a byte count
       gives 510.6 Gb/s, under 512.
     - minor
     - The figure counts 128 bits for each transferred beat, and the byte
       rate is printed beside it.
     - Bench run ``workload``
   * - R5
     - Once every stream has read flow F's last packet, its first cell is
       freed and reused. F's next packet then writes a link into the reused
       cell, sends F's packet to another flow's stream and leaks cells.
     - serious
     - A link is written only while some stream still holds the last packet,
       checked in the read-modify-write slot of its decrements, else the new
       packet goes straight to the streams' heads. A packet that no stream
       reads is dropped at acceptance.
     - Bench run ``multicast`` (sparse and dense flows, a flow with no
       stream, FREE_CELLS back to 256)
   * - R6
     - A sender restart from 1,000 to 40,000 makes 26,536 packets late, about
       6 s of black output.
     - serious
     - Consecutive late packets are counted, and at the programmed RESYNC
       count the entry restarts from the packet. Checked in the message
       model.
     - Protocol model ``merge_messages``, bench run ``merge`` (+39,000 and
       +26,000)
   * - R7
     - A core reset in mid-packet: the classifier resumes with the tail,
       which is parsed as a header, and the egress drops TVALID without
       TLAST, so the traffic manager joins two packets.
     - serious
     - After a core reset each ingress discards beats through the first
       TLAST, and an egress left open closes the packet with a TLAST beat of
       TKEEP zero.
     - Bench run ``core_reset``
   * - R8
     - A synchronous reset lets ports transfer for two or three cycles after
       the pin falls, and at power-up from random flip-flops.
     - serious
     - The reset pins gate TREADY, TVALID and PREADY at once, and the
       synchronizers release two edges after the pin rises.
     - Bench run ``reset_phase`` (pins falling at every slot phase, and
       from the start of simulation)
   * - R9
     - A switch request to the stream's own flow holds A's packets in the
       second queue, takes them at the boundary, and then frees them under
       the reader.
     - serious
     - A request for the current flow cancels any pending request and
       completes at once, and one for the flow already pending is ignored.
     - Bench run ``switching`` (X to A, then X to B twice, with FREE_CELLS
       at idle)
   * - R10
     - The free-running crossbar switches stale data through about 1,000
       long multiplexed wires when the ports are quiet, about 10 mW against
       a workload of about 31 mW.
     - serious
     - Every registered one-hot select is ANDed with its port's valid, so an
       idle multiplexer outputs constant zero.
     - Idle-power script after the workload run. The frozen RTL read 23%,
       because 4,914 flip-flops had no clock gate. With coarse gates over
       each egress port's control logic and the configuration registers, it
       reads 8.10 mW against 65.43 mW (12.4%), within the limit of 15% (run
       record "Idle gates, routed")
   * - R11
     - ``rst_n`` reaches a synchronizer's D pin with no constraint, and the
       reset bypass has no timing in ``shift``.
     - serious
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``
       in ``func``, and the 4.5 ns input delay in ``shift``.
     - ``check_setup`` in each mode, in the early sign-off run in CI
   * - R12
     - The plan's own flip-flops take 10,000 um2, so its 274 x 172 um outline
       would sit at 49% to 53%.
     - minor
     - The estimate was raised to 13,500 um2 and 296 x 185 um, and the first
       synthesis sets the outline.
     - First synthesis count (runs/) and the floorplan check in CI
   * - R13
     - A flow's last-packet pointer still names a cell after that packet is
       freed. Reused as the first cell of another flow's queued packet, it
       passes the link check, and the next packet of the first flow is linked
       into the other flow's chain.
     - serious
     - The pointer has a valid bit, cleared in the read-modify-write slot
       where the packet's count reaches zero. The design already did this,
       and the plan now says so.
     - Bench run ``multicast``. The exact reuse sequence is not forced by a
       test of the bench.
   * - R14
     - One release walker waits at a cell that is still being written. A
       switch or abort that drops a packet in mid-write, with its sender
       paused, stops every release and the buffer runs dry in about 500
       cycles.
     - serious
     - The walker parks such a release in one of four slots and goes on
       with the others until the cell is complete.
     - No bench run pauses a sender after its packet was dropped. The cell
       manager's own unit test did, outside the repository, and failed on
       the walker before the change.
   * - R15
     - The augmenting move is tried only for the first reader left without a
       bank, so a slot that a second move would recover is lost.
     - minor
     - None. The read-side cycle model sustains every required pattern at
       four cells with one move, and a maximum matching gave the same rates
       within 0.003.
     - Run record "Read-side cycle model"
   * - R16
     - The raw reset pin gates TVALID at once while the open-packet record is
       a flip-flop. With the pin falling inside the setup window of the TLAST
       beat, the receiver and the record can resolve differently, and no
       closing beat follows.
     - serious
     - None in the design. The review of R8 requires the pin to close the
       ports at once, and the record follows the gated handshake, so the two
       agree except when the asynchronous pin falls inside that window. The
       interface states the closing rule for the gated handshake.
     - Bench run ``core_reset`` (pin falling around a TLAST beat)
   * - R17
     - The open-packet record is cleared when both resets are low together,
       with no overlap or running clock given.
     - minor
     - The interface asks for both resets low together for four cycles of a
       running ``clk``.
     - Bench runs start with both resets low together for 20 cycles
   * - R18
     - The admission holdback of 8 cells was written nowhere, so a bench
       written from the interface expects a packet to be admitted with 15
       cells free.
     - serious
     - The plan and the interface give the rule. The cell manager decides a
       cycle ahead, so it admits only while 56 cells are unreserved (room
       for all four ports at once and the 8 cells kept back), whichever
       ports start.
     - Bench run ``errors`` (settled buffer at 56 and 55 unreserved cells)
   * - R19
     - Neither ``NUM_FLOWS`` nor the corrected size was in the plan, and 32
       flows saves only about 3% against 64.
     - minor
     - The plan gives the size table and the causes. ``NUM_FLOWS`` stays at
       32, the setting nearest the planned size.
     - Run record "Size and NUM_FLOWS"
   * - R20
     - The latency table gave no bound, and accepts could wait behind
       reference-count decrements, for up to 31 cycles.
     - minor
     - The plan gives the worst-case sum (27 cycles), and accepts take
       priority over decrements.
     - Bench run ``latency`` (other egress ports busy)
   * - R21
     - The latency promise did not say where the other ports' packets go. To
       the same egress port, the packet waits about 290 cycles.
     - minor
     - The interface limits the promise to packets for other egress ports.
     - Bench run ``latency``
   * - R22
     - HOLD_LIMIT bounds each request alone, so four pending switches can
       hold 237 cells, every packet is then refused at admission, and the
       slice stays stuck until software cancels.
     - serious
     - The held cells of all streams together are limited to 188, and a
       held packet that would pass the total aborts its request.
     - Bench run ``switching`` (four holds past the total)
   * - R23
     - Two streams play flow A, one has sent A's last packet P and is empty
       while a stopped port still holds P. A's next packet Q is only linked
       behind P, so the empty stream never gets Q as its head. The same holds
       for an empty held queue of a switch pending to A.
     - serious
     - None needed. Every stream with an empty queue, held queues included,
       takes Q as its head in the slot that also writes the link. The bench
       showed the rule holding.
     - Bench runs ``multicast`` (drained stream beside a stopped one, with
       and without another flow queued ahead) and ``switching`` (an empty
       held queue while a stopped stream holds the flow's last packet)
   * - R24
     - A's last packet is sent and its first cell freed and granted to
       flow C. The check on A's last packet reads C's count, and A's next
       packet is linked into C's chain.
     - serious
     - None needed. The valid bit of R13 is cleared when the count of A's
       last packet reaches zero, so Q goes to A's heads. The bench now forces
       the reuse of the freed cell.
     - Bench run ``multicast`` (six rounds meant to reuse the cell). The
       bench sees only the ports, so the reuse was confirmed by a probe
       outside the repository, in four of the six rounds.
   * - R25
     - Port 0 pauses after beat 0 of packet 100 while port 1 delivers the
       other copy. Port 0 decides later from an entry read before port 1's
       decision and accepts 100 again, or stalls every port's merge.
     - serious
     - None needed. A read whose sequence number has not arrived by the
       decision stage decides nothing and is read again later, so it never
       uses an old entry or holds up other ports. The plan now says so.
     - Bench run ``merge`` (pauses of 1 and 1,000 cycles: one copy accepted,
       other ports' latency 24 cycles)
   * - R26
     - A 17-beat packet that all four egress ports send, repeated every 72
       cycles, always starts on one bank. That bank owes 48 reads in 72
       cycles where 36 can be made, and every port falls to about 71%.
     - serious
     - A bank read serves every port that asks for the same cell, and a port
       without a grant can join a read under way. The read-side model and
       the RTL then carry the offered 94% at every phase. After one to three
       egress ports are held not ready for 100 or 200 cycles, the ports
       stayed out of step (see R35).
     - Run record "Read-side cycle model" (sections "Multicast that
       overloads one bank" and "Recovery after back-pressure"), bench run
       ``patterns`` (all eight slot phases), interface section "Multicast on
       one start bank"
   * - R27
     - One stopped or overloaded egress port fills the shared buffer, and
       admission then drops packets for every other port.
     - serious
     - Each egress port may queue at most 48 cells, counted per stream in
       ordinary and held queues. A packet that would pass it is left out for
       that port and counted, and a stream with packets queued skips its
       flow until its queue is empty. Four full ports leave the 56 cells
       that admission needs.
     - Bench run ``share`` (stopped and overloaded ports, a switch aborted
       by a full port)
   * - R28
     - Accepts go ahead of takes and dones in the switch controller's
       operation stage, so a merge that accepts a packet in most cycles
       could keep an egress port's done waiting, and with it the port's
       share and the release of its cells.
     - minor
     - No change. With packets of 256 bytes or more each ingress port
       starts and each egress port takes and finishes at most one packet in
       16 cycles, so at most half the cycles carry accepts and takes and the
       dones are served round-robin in the rest. The longest wait measured
       at the heaviest legal rate is 15 cycles. With packets shorter than
       177 bytes on several ports a done can wait for as long as such
       packets keep arriving, the port holds its dones back through the
       room flag, and a long burst of them can be dropped at admission.
       The interface states when the share and the cells are released.
     - Internal probes on every bench run (a done waiting more than 32
       cycles fails), the 256-byte lockstep phase of bench run
       ``patterns``, run record "Mutant survivors"
   * - R29
     - Four mutants survived the bench: the ingress busy term held at 1
       (keeps a clock gate open), the APB ready register without its reset,
       bit 6 of a held queue's count at a switch, and an ingress writer that
       waits for a cell it does not need. After the queue modules were
       merged, the draw added a fifth: an egress tracker that leaves beat 4
       of a granted read unmarked and reads it twice.
     - minor
     - No design change. The first is caught by an internal probe that
       requires every ingress gate to close in a quiet port. The second is
       proved to change no APB output while every presetn pulse lasts two
       cycles, as the interface requires. The third cannot be reached,
       since a switch plays at most 47 held packets, which the bench now
       checks in every run. For the fourth, an internal probe shows the
       prefetch never empty inside a cell in every run, and the argument
       that it cannot be is written down, not proved. The fifth is caught by
       an internal probe that requires every granted beat to be marked; no
       test at the ports catches it yet.
     - Run record "Mutant survivors", ``make probes``, ``make formal``,
       bench run ``switching`` (47 held packets)
   * - R30
     - ``msf_cell_mgr_queue`` and ``msf_switch_queue`` were the same FIFO
       under two names.
     - minor
     - One module, ``msf_queue``, instantiated in both units. The
       synthesized netlist is unchanged.
     - ``make equiv`` of the placed netlist against the RTL, run record
       "Changes after the RTL freeze", section One register queue
   * - R31
     - A synchronized core reset that lasts one cycle is missed by an
       ingress port's gated logic, because its clock gate opens a cycle
       after the reset arrives.
     - minor
     - No change, because the interface requires every reset pulse to last
       at least two cycles (section Resets).
       Written down as a weakness.
     - Found by the unfinished proof of run record "Mutant survivors",
       section Ingress clock gate
   * - R32
     - A reset pin low at exactly two clock edges released TREADY, TVALID
       and PREADY one edge before the synchronous reset behind them ended:
       an ingress took a beat that the reset then threw away (and, if it
       was a TLAST, discarded the next packet), and an egress sent one more
       beat of a cut packet before its closing beat.
     - serious
     - A reset synchronizer beside every stream port, and a gate of the pin,
       its second stage and the registered copy of the core's reset. The
       APB slave takes the same gate from its synchronizer.
     - Bench runs ``core_reset`` (six two-edge rounds with every port busy)
       and ``apb_reset`` (six two-edge ``presetn`` rounds), and the check in
       every run that no handshake happens at the two edges after a reset
       pin rises
   * - R33
     - An APB write completed with PREADY while ``rst_n`` was low, and the
       core reset then undid it (11 of 19 placements of the reset in the
       access phase).
     - serious
     - The slave neither starts nor finishes an access while the core is
       in reset or settling, which it learns through the registers' busy
       flag (R39), and ``rst_n`` closes PREADY at once. A write whose
       completing edge comes within 5 ns of ``rst_n`` falling can still be
       lost, which the interface states.
     - Bench run ``core_reset`` (a RESYNC write with ``rst_n`` falling 0 to
       18 cycles into the access phase)
   * - R34
     - With SWITCH_TIMEOUT 0 a stream waited about 65,536 cycles instead of
       playing the old flow's RAP at once, because the gated table clock
       skipped the one cycle in which the deadline equalled the time base.
     - serious
     - A 17-bit time base, a wait that ends once the deadline has passed, a
       time-out of 0 decided where the wait begins, and a table clock that
       runs from the cycle in which a stream asks to wait.
     - Bench run ``switching`` (SWITCH_TIMEOUT 0, 1 and 2 with the new
       flow's RAP 30 and 300 cycles later)
   * - R35
     - Multicast on one start bank after egress back-pressure (R26): the
       ports read each packet at different times, the full ports left out
       different packets, and a port fell to 0.89 of line rate with
       EGRESS_DROP counting.
     - serious
     - Each egress scheduler takes its packets in acceptance order through
       an order of 16 entries, with untracked packets counted per stream,
       and the read allocator lets a port with five or more entries in its
       order go first, the one with the most first.
     - Bench run ``multicast`` (egress 0, 1 and 3 held for 100 cycles at
       slot phases 2 and 5), run record "Read-side cycle model", section
       "Acceptance order and the port furthest behind" (every start bank,
       one to three ports held)
   * - R36
     - Untracked streams went first whenever they had packets. On a port kept
       full by two line-rate streams of 256-byte packets, the order stays
       full and four or five packets stay untracked, so the order's head
       never moves and a third stream's packet named there waits as long as
       the overload lasts.
     - serious
     - Untracked streams take every other offer while the order has work
       too.
     - Bench run ``share`` (a packet every 403 cycles on a third stream of
       a port kept at twice its line rate must leave within 1,000 cycles;
       the case fails on the old rule only while the first such packet gets
       a place in the order, 200 to 270 cycles into the overload), and runs
       ``multicast`` and ``switching``
   * - R37
     - The plan said that a stream not ready at the head loses its entry,
       and the interface that the port then serves round-robin, which
       together leave the packet with no offer owed.
     - minor
     - The RTL already counts that packet as untracked for its stream; the
       plan and the interface now say so.
     - Bench run ``switching`` (waits of up to SWITCH_TIMEOUT with packets
       queued behind the RAP)
   * - R38
     - A reader behind always went first. Three egress ports behind on
       different multicast packets that start on one bank need 0.53 reads of
       it a cycle against 0.5, so a packet into the idle fourth port that
       starts on that bank could wait past the 30-cycle latency limit.
     - serious
     - A reader whose output waits for the first beat of a packet goes
       first until that beat is granted, and the allocator's augmenting
       move never takes its bank. Its first beat then waits at most one
       read window of its bank.
     - Bench run ``latency`` (three egress ports held and then behind on one
       start bank beside 16-beat packets into the idle fourth port)
   * - R39
     - A core reset pulse that ends before the completing ``pclk`` edge is
       seen by the slave only through a synchronizer, about 23 ns late, so
       an access can complete up to 25 ns after ``rst_n`` falls and lose its
       write, outside the 5 ns the interface gave.
     - serious
     - The registers raise a busy flag at every core reset and hold it until
       the slave's synchronized copy has come back. The slave neither starts
       nor finishes an access while its copy is up, and ``rst_n``, the core's
       reset synchronizer and the flag close PREADY until the copy arrives,
       so only the 5 ns window is left.
     - Bench run ``core_reset`` (RESYNC writes cut by pulses of 2 to 20
       cycles placed along the access phase)
   * - R40
     - A reset pulse of two cycles whose edges fall in the flip-flops' setup
       windows can be seen at one edge only, and a port then opens while the
       synchronous reset still acts.
     - minor
     - The interface now asks for a pin low at two or more rising edges
       with setup and hold met, which a pulse of three cycles always is.
     - Bench run ``core_reset`` (two-edge pulses placed 0.1 to 0.9 cycles
       after an edge)
   * - R41
     - The interface said that the outputs are gated only by the reset pins,
       and described the untracked rule differently from the plan.
     - minor
     - Both documents corrected.
     - Reading of the plan and the interface
   * - R42
     - Runs of 10 to 12 one-beat SHORT packets on all four ingress ports
       left 23 to 26 cells never freed. Each writer releases a dropped
       packet at most once in five cycles, but the release walker took two
       cycles for a one-cell chain, and the writers' release queues had no
       back-pressure, so a push into a full queue was lost.
     - serious
     - The walker loads the next chain in the cycle that frees the last
       cell of the one before, and a writer holds its release while its
       queue is full.
     - Bench run ``errors`` (FREE_CELLS reads 256 after runs of 1 to 12
       SHORT packets on one port and on all four)
