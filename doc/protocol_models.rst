Hackberry-MSF protocol models
=============================

The seamless merge keeps one 64-bit entry per flow and decides for every
packet whether it is new, a duplicate from the other path, or late. Its rule
and the flow-table pipeline that applies it were checked in Murphi before the
RTL was written. Two models are used: one of the messages on the two paths of
one flow, and one of the pipeline, cycle by cycle, exactly as ``msf_merge``
builds it. The rule itself is given in the interface document (Hackberry-MSF
interface, section Seamless merge), and the pipeline in the design plan
(Hackberry-MSF design plan, section Seamless merge). This document records
what the models contain, what they prove, and the rules that they forced.

Running the models
------------------

``make model`` runs ``model/murphi/run.sh``. The script translates each model
configuration with Rumur, compiles the verifier with ``-O2 -mcx16`` and runs
it. It needs ``rumur`` and a C compiler, and it fails when either is missing
or when any configuration reports an error. Set ``MODEL_BUILD`` to choose the
work folder (``build/model`` by default) and ``MODEL_THREADS`` for the
verifier threads (4 by default). A full run takes about seven minutes on four
threads and less than 400 MB of memory.

.. list-table:: Results on four threads
   :header-rows: 1

   * - Configuration
     - States
     - Rules fired
     - Time
   * - ``messages_r1`` (R = 1)
     - 1,804,426
     - 5,752,676
     - 11 s
   * - ``messages_r2`` (R = 2)
     - 2,831,856
     - 8,731,565
     - 16 s
   * - ``messages_r3`` (R = 3)
     - 3,636,327
     - 11,191,728
     - 21 s
   * - ``pipeline_2port``
     - 1,449,088
     - 8,448,524
     - 58 s
   * - ``pipeline_3port``
     - 8,410,738
     - 22,257,157
     - 291 s

Every configuration ends with "No error found". The verifier also checks for
deadlock, that is a state from which no rule changes the state.

Message model
-------------

``merge_messages.m`` holds one sender, two paths and the merge's entry for
one flow. The sender numbers its packets in order and may restart at any
other number. Each packet goes on either path, both or neither. A path keeps
its packets in order but may hold any of them for a while. The skew is
bounded: every packet reaches the merge, or is lost, before the sender is a
full window further on. The merge applies the rule to each arriving packet in
one step and records which packets it has passed on.

All numbers are kept relative to the sender's next number, which removes the
rotation symmetry of the number space and cuts the state space by a factor
of 32. Fields that have no meaning in a state (empty path slots, the
restart record between restarts, the entry before its first packet) are
undefined.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Sequence numbers
     - 65,536
     - 32
   * - Window
     - 32
     - 4
   * - Resync count R
     - 0 to 15
     - 1, 2 and 3
   * - Skew between the paths
     - below the window
     - below the window (4 packets)
   * - Packets lost on both paths in a row
     - any
     - at most 3

A first version with 16 numbers was too small: the window, the skew and the
losses together reached half the number space, so a continuous numbering
already looked like a jump. With 32 numbers they stay well apart, which is
also the case in the design (32 of 65,536).

The model checks these properties:

- A packet sent after the merge has settled on the current numbering is
  passed on at most once. When one of its copies reaches the merge and it
  has not been passed on yet, it is passed on. Such a packet is never late.
- After a restart, the first packet of the new numbering is accepted at once
  when it lies less than half the number space ahead of the expected number.
- After a backward restart, once no packet of the old numbering is left on
  either path, at most R - 1 late arrivals in a row pass before a packet of
  the new numbering is accepted, and at most 4 + R - 1 distinct new packets
  are dropped in all.
- A valid entry is always fully defined, and no state deadlocks.

The merge has settled on a numbering when its entry was last set from a
packet of that numbering (by an accept ahead of the expected number, the
first packet, or a resync), and no packet of an older numbering remains on
either path.

The model leaves out several flows (their entries are independent), the
access-unit flag, the pipeline timing, the switch controller's answer, a
second restart before the first has settled, skew of a window or more, and
longer runs of losses on both paths.

Pipeline model
--------------

``merge_pipeline.m`` models ``msf_merge`` cycle by cycle. Each ingress port
posts a request with its flow, then sends the sequence number and the cancel
flag, at the earliest two cycles later (one cycle later when the packet is
cancelled), and waits for the answer before it posts again. The model holds
the round-robin arbiter (R), the single-port SRAM with its one-cycle read
(M), the forwarding multiplexer on the SRAM output and its register (M), the
decision stage (D), the result register (W), the write-back buffer, the
valid bits in flip-flops and the SRAM contents. The arbiter grants a request
in the cycle in which the ingress posts it, so an uncontended request is
decided two cycles after the grant and leaves W in the third.

The rule itself is abstracted. A decision either writes a new entry or
leaves the entry alone (a duplicate), chosen freely, and an entry is a
version number that each write advances. The checks then compare versions. A
stale value can lag by at most two writes (one in W and one in the buffer,
which holds one entry per flow), so versions modulo 4 detect every stale
read. A reference map is updated at each decision.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Design
     - ``pipeline_2port``
     - ``pipeline_3port``
   * - Ingress ports
     - 4
     - 2
     - 3
   * - Flows
     - 32 to 96
     - 3
     - 3
   * - Write-back buffer entries
     - 4
     - 2
     - 2
   * - Info timing
     - two cycles or later
     - any, with cancels
     - exactly two cycles, no cancels
   * - Decisions
     - write or duplicate
     - write or duplicate
     - always write

Two ports never fill a two-entry buffer, so the three-port configuration is
needed to reach the full-buffer stall. It drops the free info timing, the
cancels and the duplicates to finish in under three minutes.

The model checks these properties:

- Data and ownership: every decision sees exactly the entry that applying all
  earlier decisions in order gives, valid bit included.
- The newest value of each flow across W, the buffer and the SRAM equals the
  reference map in every state.
- The buffer never overflows and never holds two entries of one flow, and a
  port never has two requests in the pipeline.
- Progress (two-port configuration): a request whose info has arrived is
  answered within 11 cycles. No state deadlocks.

The model leaves out the decision rule (covered by the message model), flows
at or above ``NUM_FLOWS`` (answered without a read), the hand-off to the
switch controller and the ordering of answers and events, the core reset,
the spare bits of the entry, and the fourth port. It also leaves out the
sequence number, which the merge registers in M, one cycle before the info
must be there. The ingress shows the number from beat 1 on, and a request
whose info has arrived by D had beat 1 in its port register by M, so the
registered number is always the packet's own.

Rules that the models fixed
---------------------------

Each rule below was needed to make a model pass, or was a choice that the
model had to make explicit. They belong in the specification.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - A duplicate leaves the entry unchanged, including the late count. Only
       an accepted packet clears the late count.
     - Counterexample 1. With duplicates clearing it, a backward jump that
       one path sees inside the window is never resynchronized.
   * - A backward jump is followed after R late arrivals only when it lands
       more than 32 numbers behind the expected number. A jump that lands
       inside the window is taken as duplicates until the new numbers pass
       the expected number, so up to 32 + R - 1 packets are lost.
     - Counterexample 2.
   * - Around a sender restart, packets sent before the merge has settled on
       the new numbering can be passed on twice or dropped. After it has
       settled, every packet is passed on exactly once.
     - Counterexamples 3 and 4. Sequence numbers alone cannot tell an old
       packet on the slow path from a jump.
   * - The skew between the paths must stay below the 32-packet window. A
       run of losses on both paths long enough to carry the numbering half
       way round is taken as a jump.
     - Assumptions of the message model (counterexample 5).
   * - A forward jump is measured from the expected number, not from the
       sender's last number, so packets lost on both paths just before the
       jump count into it.
     - Definition used by the check.
   * - An entry restarts when its late count plus one is at least R, so
       lowering R takes effect on entries that already passed it. The late
       count saturates at 15, and R = 0 turns restarts off.
     - A choice, covered by the bench.
   * - The access-unit flag is set by the packet that sets the expected
       number (first, ahead or resync), not by an older packet inside the
       window.
     - The flag belongs to the newest accepted packet.
   * - The merge output can be out of sequence order by up to the skew,
       because an older packet inside the window is passed on after a newer
       one.
     - No reorder buffer is planned.
   * - The arbiter skips a flow that was read in the previous cycle.
     - Counterexample 6.
   * - The buffer never drains the flow whose read data is in M.
     - Counterexample 7. The lookup now sits in M beside the SRAM output, where
       the drained entry is still in the buffer, but the rule is kept.
   * - A full buffer takes the cycle for a drain and no read is granted.
     - Counterexample 8.
   * - The buffer holds one entry per flow, and a new result replaces the
       older one.
     - Keeps the stale lag at two writes and the lookup to one match.
   * - A request whose info has not arrived when it reaches D leaves the
       pipeline without effect and is read again once the info is there.
     - A gap in TVALID can delay the info, and waiting in D would block
       every port.
   * - A cancelled request is answered at D if it is in the pipeline, and at
       once otherwise. It never changes the entry.
     - A choice, so that a cancel never waits for a read.

Counterexamples and bench tests
-------------------------------

Each counterexample is listed with the design's numbers, so that the
testbench can replay it. Packets are written as (port, sequence number). Port
0 and port 1 carry the two paths of one flow, and each packet is sent only
after the previous one was answered, so that the order is fixed.

.. list-table::
   :header-rows: 1

   * - #
     - Counterexample found
     - Bench test and expected answers
   * - 1
     - Backward restart with skew. The fast path lands inside the window and
       its duplicates cleared the late count between the slow path's late
       packets, so the entry never restarted.
     - R = 2. Accept 5000 to 5039. Then (1, 5000) LATE, (0, 5009) DUPLICATE,
       (1, 5001) ACCEPT (resync), (0, 5010) ACCEPT, (1, 5002) ACCEPT,
       (1, 5009) ACCEPT, (1, 5010) DUPLICATE, (0, 5011) ACCEPT.
   * - 2
     - A backward restart by fewer numbers than the window was dropped as
       duplicates for more than R packets.
     - R = 4. Accept 100 to 139. Then 120 to 139 are DUPLICATE and 140 is
       ACCEPT.
   * - 3
     - Restart by half the number space with an old packet arriving after
       the first new one. Each numbering looks ahead of the other, so the new
       packet is accepted twice.
     - Empty entry, R = 2. (0, 1000) ACCEPT, (1, 33768) ACCEPT, (1, 1000)
       ACCEPT.
   * - 4
     - A new packet accepted inside the window under the old numbering,
       then a resync that forgot it. Its copy was accepted again.
     - R = 2. Accept 5000 to 5039 except 5009. Then (0, 5009) ACCEPT,
       (1, 5000) LATE, (1, 5001) ACCEPT, (0, 5010) ACCEPT, (1, 5002) ACCEPT,
       (1, 5009) ACCEPT.
   * - 5
     - With 16 numbers, losses on both paths carried a continuous numbering
       half way round and it looked late.
     - R = 4. (0, 10) ACCEPT, (0, 32778) ACCEPT. On a second flow, (0, 10)
       ACCEPT, (0, 32779) LATE.
   * - 6
     - Two ports read one flow in consecutive cycles. The second read was
       forwarded while the first decision was still being made and saw a
       stale valid bit.
     - Copies of one packet posted by three ports in the same cycle: one
       ACCEPT and two DUPLICATE. Then four ports posting packets of one flow
       in consecutive cycles, checked against a reference.
   * - 7
     - A write-back drained in the cycle after a read of its own flow. The
       read had the old SRAM data, and the buffer no longer held the new
       entry when the read was forwarded one cycle after the SRAM output
       was registered.
     - The consecutive-cycle test of row 6 with two flows, so that drains
       fall between the reads.
   * - 8
     - Three ports with requests as fast as the answers allow overflowed the
       buffer, because reads always won.
     - Late packets on eight flows from all four ports with no gaps (every
       late packet writes its entry). With the design's four entries and the
       ingress timing the buffer does not fill, so the test also runs on a
       build with two entries.

The design review's restart case (R6) is a bench test of its own: R = 4,
(0, 1000) ACCEPT, (1, 1000) DUPLICATE, then the sender restarts at 40001
(39,000 ahead, which is 26,536 behind): (0, 40001) LATE, (1, 40001) LATE,
(0, 40002) LATE, (1, 40002) ACCEPT, (0, 40003) ACCEPT, (1, 40003) DUPLICATE.
A jump of 26,000 ahead, to 468, is then accepted at once.
