Mutant survivors
================

The sign-off's mutant check on the RTL of commit a89db0a (run record
"Changes after the RTL freeze") caught 28 of 30 mutants over all modules and
18 of 20 in control logic. These four survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
   * - 12
     - all
     - ``msf_ingress_port.sv`` line 60, ``beat_valid`` held at 1 in the
       port's busy term, which keeps ingress 2's clock gate open
   * - 22
     - all
     - ``msf_apb.sv`` line 46, the APB slave's ready register ignores its
       reset
   * - 90
     - control
     - ``msf_switch_stream.sv`` line 123, bit 6 of the queued count loaded at
       a switch held at 0 (stream 32)
   * - 92
     - control
     - ``msf_ingress.sv`` line 183, ``!need_cell`` held at 0, so writer 3
       waits for a prefetched cell even inside a cell

Under the interface's rules none of them reaches a port. Mutant 12 changes
only power, mutant 22 is proved and mutant 90 shown to change nothing below,
and mutant 92 needs a state that no run has reached and that is argued, not
proved, to be out of reach. Because the sign-off bench may not look inside
the design, the checks that see internal state run apart from it, as
internal probes (Hackberry-MSF testbench, section Internal probes), with
``tb/probes/run.py``. Each new check below was seen to fail on a bad input.

Ingress clock gate (12)
-----------------------

Each ingress has a coarse clock gate whose enable is registered from the
port's busy term, the logic's busy term and the synchronized reset. The
mutant holds the port's busy term high, so the gate never closes. The logic
behind it then loads its data registers (``wr_data``, ``wr_cell`` and the
descriptor stage) in idle cycles, but every one of them is read only under
its valid bit, and the buffer masks the write data with ``wr_valid``. Only
the idle-power check could see it.

The probe closes that gap in simulation. A port is quiet from the first cycle
with no TVALID, no open packet, and ``rst_n`` and the reset pin both high.
The gate enable must be low from the 32nd quiet cycle on. In all twelve runs
the gates closed at most 11 cycles into a quiet spell (4 in most runs), and
the check held in between 1,437 and 78,015 quiet cycles a run on ingress 0.

With the mutant applied by hand to a copy of the RTL, all twelve runs fail at
their first idle spell::

    [118 ns] %Error: msf_probes.sv:92: Assertion failed in msf_tb.dut.g_ingress[0].u_ingress.u_probe:
      probe: msf_tb.dut.g_ingress[0].u_ingress.u_probe: clock gate open after 32 quiet cycles

A proof that the mutant changes no output of ``msf_ingress`` was tried as a
miter of the unit and its mutant, with the clock gate cell modelled as a
latch and an AND gate. With resets of any length, the base case found a real
difference after 21 minutes: a synchronized reset of one cycle reaches the
mutant's gated logic but not the design's, because the design opens its gate
one cycle after the reset. The RTL comment says so, and the interface
requires reset pulses of two cycles (Hackberry-MSF interface, section
Resets). The induction step had failed at 24 steps on unreachable states.
With the two-cycle rule assumed, PDR had not finished after 17 minutes, so
the miter was not kept.

APB ready (22)
--------------

The mutant lets the ready register take ``finish`` during a reset instead of
0. ``finish`` needs a request, which the same reset clears, so ready can
differ only in the cycle after the first reset edge. In that cycle PREADY is
closed by the slave's own registered copy of the reset, and the next start
is blocked by the acknowledge that the core still holds high.

``model/formal/run.sh`` proves this on the RTL with a miter of the slave and
its mutant behind the reset synchronizer. PREADY, PRDATA, PSLVERR and the
request must be equal in every cycle, and the held address, data and
direction whenever the request is high, for any APB master and any
acknowledge from the core.

.. list-table::
   :header-rows: 1

   * - Proof
     - Assumption
     - Result
   * - ``apb_ready``
     - every presetn pulse lasts two ``pclk`` cycles or more
     - passes by k-induction at 12 steps, 1 s
   * - ``apb_ready_reached``
     - the same
     - the two ready registers do differ (cover reached)
   * - ``apb_ready_short_pulse``
     - pulses of one cycle allowed
     - fails at step 6 on the request, as expected

The counterexample of the last proof needs a presetn pulse of one cycle,
which the interface forbids, and an acknowledge that falls while the request
is still high, which only a core reset causes. No bench step can therefore
catch the mutant. The bench's existing step with presetn falling while
PREADY is high (run ``apb_reset``) checks that PREADY is low during the
reset and that the next read and write complete. With the mutant applied by
hand, runs ``apb``, ``core_reset``, ``apb_reset`` and ``resets`` all pass,
which agrees with the proof.

Held count at a switch (90)
---------------------------

At a switch the stream's queued count is loaded from its held count, and the
mutant clears bit 6 of that load. The mutant changes nothing unless a stream
switches onto 64 held packets or more. The held count is bounded as follows:

#. A packet is held only by an accept with ``match_pending``, which the port's
   share allows. That accept adds the packet's cells, at least one, to the
   port's cell count ``port_cells``.
#. ``port_cells`` falls only by a done or a drop on that port. A held packet is
   neither sent nor dropped while it is held. The action that drops it also
   clears the held count.
#. The share refuses any accept that would take ``port_cells`` past 48. So a
   stream holds at most 48 packets.
#. A switch needs the old flow's RAP at the head of the stream's queue. That
   packet is counted in ``port_cells`` too, so at a switch the held count is
   at most 47.

A packet that takes a request past HOLD_LIMIT or the 188-cell total is also
counted, but the request aborts and no switch follows. Since 47 is below 64,
bit 6 of the loaded value is 0 in the design and in the mutant, and no port
or register can show the mutant.

The bench now checks the bound in every run. The model counts the packets
that each switch plays, those of the new flow accepted up to the old flow's
RAP, and fails the run above 47. A new step in run ``switching`` reaches the
bound: stream 33 holds 47 one-cell packets and switches at a lone one-cell
RAP, which fills the port's share exactly, and all 47 are played. The run
prints::

    [92145 ns] switching: at most 47 held packets played at a switch

With the model's limit lowered to 46 in a copy of the checkout, the run fails
with ``stream 33: switched onto 47 held packets, more than the 46 that its
port's share allows``.

The probes check the held count inside, at most 48 at any time and 47 at a
switch. In run ``switching`` 129 switches were seen, with at most 47 packets
held at a switch and at any time. With ``+probe_held_at_switch=46`` the
probe fails at 59,909 ns, at the switch of stream 33.

Writer prefetch (92)
--------------------

The mutant makes a writer wait for a prefetched cell on every beat, even on
a beat that stays inside the current cell. It changes a port only if the
writer's two-entry prefetch is empty while the writer is inside a packet.
The probes check exactly that condition: a beat in WRITE that may be written
(``cell_start`` or ``slot_match``) and needs no new cell must find
``alloc_valid`` high. Over the twelve runs it was checked in 1,399 to 19,626
cycles a run on ingress 0, and the prefetch was never empty on any writer.
That includes run ``errors``, which fills the buffer from all four ingress
ports with every egress port stopped.
With a copy of the RTL in which the allocator refills a prefetch only once it
is empty, the probe fails at 902 ns in run ``workload`` and at 422 ns in run
``patterns``.

Why the state is out of reach was argued, not proved. A packet starts only
while the headroom covers four whole packets and the eight prefetch cells,
so the free bitmap always holds at least the cells that the open packets may
still take. A writer takes a cell at most every eighth beat inside a packet,
and the allocator grants two cells a cycle in rotation. A writer can take two
cells two cycles apart only across a packet boundary, where the new packet's
admission guaranteed 48 or more free cells, spread over at least three groups
of 16, so grants continue. No machine proof was finished: the invariant links
the 256-bit free bitmap, the headroom, the four reservations and the
prefetches, and a model of it at full size was not written.

Done wait in the switch controller
----------------------------------

The operation stage takes one operation a cycle: an accept first, then a
take, then a done while the release queue has room, then a drop. Under legal
traffic, packets of 256 bytes or more, each ingress port starts at most one
packet every 16 cycles, and each egress port takes and finishes at most one
every 16 cycles. At most half the cycles therefore carry accepts and takes,
and the done queues are served round-robin in the rest, so dones cannot
starve. Bursts are bounded by the merge's pipeline, the egress port's four
packet slots and the release path, and these were not worked into a numeric
bound.

The probes time every done from its arrival at the switch controller to its
selection, and fail a run above 32 cycles while no packet under 256 bytes has
passed any port for 200 ns. The new phase of run ``patterns`` drives the
heaviest legal accept rate: 256-byte packets on all four ports in lockstep,
each to its own egress port, at 128 Gb/s on every port. The longest wait of
that run, 15 cycles at 19,552 ns, came from a later phase, in which every
17-beat packet is read by a stream on each of the four egress ports. Such
multicast adds takes and dones without adding accepts. Waits of 9 cycles
already occur in the 257-byte phase at 459 ns. With ``+probe_done_wait=10``
the probe fails at 19,552 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Dones timed under legal traffic
     - Longest wait (cycles)
     - Longest wait with short packets
   * - ``patterns`` (heaviest legal rate)
     - 5,770
     - 15
     - 15
   * - ``latency``
     - 487
     - 9
     - 9
   * - ``merge``
     - 235 of 612
     - 5
     - 130 (64-byte packets)
   * - ``switching``
     - 549 of 1,285
     - 3
     - 49 (100-byte packets)
   * - other eight runs
     - 68 to 520 each
     - 7 or less
     - 7 or less

The limit of 32 cycles is about twice the largest wait measured, not a derived
bound. With packets under 256 bytes the wait grows (130 cycles in run
``merge``), as the run record "Changes after the RTL freeze" expects, and the
egress ports then hold their dones back through the room flag, which costs
throughput but loses nothing.

Sign-off
--------

The sign-off's function group ran on the bench of commit 5b80f8f
(``signoff run signoff/msf.toml --only design,bench,coverage,mutants -j 2``),
with the same draw of mutants as before::

    PASS  bench        16 of 16 items passed, 2417 s
    PASS  coverage     3 of 3 items passed, 2424 s
    PASS  mutants      2 of 2 items passed, 4796 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - Simulation time of all runs
     - 7.9 s
     - 7.8 s
   * - Lines covered
     - 99.8%
     - 99.80% (1,958 of 1,962)
   * - Branches covered
     - 99.3%
     - 99.31% (716 of 721)
   * - Mutants caught, all modules
     - 28 of 30
     - 28 of 30 (93.3%)
   * - Mutants caught, control logic
     - 18 of 20
     - 18 of 20 (90%)

The figures before are those of run "Changes after the RTL freeze", except
the simulation time, which is from a bench run on commit 61a942c. The same
four mutants survive, because none of them changes a port under the
interface's rules (for mutant 92 by argument only). The probe runs
(``tb/probes/run.py``) pass in all twelve runs.

Draw on the merged queue module
-------------------------------

The two queue modules then became one (run record "Changes after the RTL
freeze", section One register queue). The draw comes from each expression's
text, so one mutant moved. The sign-off's coverage and mutant checks on that
RTL (``--only coverage,mutants -j 3``, the design of run record "Global route
without overflow")::

    PASS  coverage     3 of 3 items passed, 1860 s
    PASS  mutants      2 of 2 items passed, 2810 s

Lines 99.79%, branches 99.30%, mutants 27 of 30 (90%) over all modules and
18 of 20 (90%) in control logic. Survivors 12, 90 and 92 are those above, and
survivor 21 is mutant 22 above under a new number. The new one, 29, holds bit
4 of the beat mask that ``g_egress[0]`` marks as requested when a bank read
is granted (``msf_egress.sv`` line 292). A tracker then leaves beat 4 of
every cell unmarked and is offered it again, so the beat is read twice. The
second read writes the same data into the same reorder entry, and the bank
reads to spare hid the loss of one read in eight in every run.

A probe in ``msf_egress`` now requires that a beat granted to a tracker is
marked requested in the next cycle of the port's control clock, allowing for
the move of the trackers when the oldest retires. It checked 532 to 28,278
grants a port in each run and passed all twelve runs. With the mutant applied
by hand to every egress port in a copy of the RTL (``& 8'b1110_1111`` on the
granted mask), every run fails within 911 ns::

    [430 ns] %Error: msf_probes.sv:254: Assertion failed in msf_tb.dut.g_egress[0].u_egress.u_probe: probe: msf_tb.dut.g_egress[0].u_egress.u_probe: beat 4 granted to tracker 0 is not marked requested

Not run or still open
---------------------

* No bench test at the ports catches mutant 29. A test in which the banks
  have no read to spare would show the double read as a lower rate, and
  was not written.

* Mutants 12, 22, 90 and 92 (and 29 of the later draw) stay survivors of
  the sign-off's count, because its bench may not look inside the design.
  The probes and proofs above run apart from it and are not part of ``make
  test``.
* No machine proof for mutant 92 and none of a numeric bound on the done
  wait.
* The miter of the ingress gate mutant did not finish.
* The probes and the proofs now run with ``make probes`` and ``make
  formal``, and CI runs both.
* The probes report each run's longest done wait, so that of the 256-byte
  phase alone is not known beyond being 15 cycles or less. Run ``patterns``
  with seeds 2 to 5 also passed the probes, each with a longest wait of 15
  cycles; other runs were tried with seed 1 only.
* No Murphi model was written, and Rumur is not installed on this machine.
