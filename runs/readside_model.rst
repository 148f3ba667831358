Read-side cycle model
=====================

The reorder depth of the egress ports and the policy of the read allocator
were set with a cycle model of the buffer's read side, ``model/readside.py``.
It runs the augmenting allocator and the allocator with shared reads at every
depth, prints each run as it finishes, and then prints the tables below. It
takes about 13 minutes on two processes::

    python3 model/readside.py --jobs 2

Result
------

With the allocator described below, a reorder buffer of 4 cells (32 beat
entries, 4,096 bits) per egress port sustains one beat per cycle on every
port for every required pattern, and every multicast pattern that loads one
bank runs at its offered rate with no packet lost. A bank read is delivered
to every port that needs that beat. At 3 cells the random multicast pattern
loses 0.2% on its three oversubscribed ports (0.998, steady over 60,000
cycles). The plan's allocator, a plain greedy match in rotating reader order,
does not reach line rate at any depth: two ingress ports alternating two flows
onto two egress ports run at 0.981 with 4 cells, and random lengths at 0.993
to 0.997. After egress ports have been held not ready, the one-bank
multicast pattern stays below its offered rate in most cases (0.816 at worst
on the RTL) until the traffic pauses, because the ports then take their
packets in different orders.

Multicast that overloads one bank
---------------------------------

Each ingress repeats 72 gap-free beats: one 17-beat packet that all four
egress ports send, and 55 beats that no stream reads (duplicates, or a flow
with no stream), which are written into the buffer and released. Because 72
is a multiple of 8, every 17-beat packet of a port starts on the same bank,
and the ports can be lined up so that all four start on one bank b. Each
packet then has three beats in b and two in every other bank. Every egress
port is offered 4 x 17 = 68 beats in 72 cycles (0.944). If every reader
reads its own copy, bank b must give 4 packets x 3 beats x 4 readers = 48
reads in 72 cycles, but it is a read bank in only 36 of them. The augmenting
allocator therefore holds every port at 36 / 48 of its offered rate (0.708).
The queues then grow to the 48-cell egress share and packets are dropped.
The read load of a bank stays within its write load only while every written
beat is read once.

The fix lets one bank read serve every port that needs that beat. A cell has
exactly one beat in each bank, so a port's oldest needed beat of a read bank
is named by its cell. The allocator compares the cells that the ports ask for
on each read bank, and a bank that an earlier port took stays open to a later
port that asks it for the same cell. Both get the grant, and each selects the
bank with its own 8:1 read multiplexer. This alone makes the four copies of a
packet share their reads while the ports keep up with the writers, because
they then ask for the beats of a cell in the cycle in which it completes. It
is not enough where the ports read one packet at different points of their
order (mc_three, one phase of sixteen), or after a port has been held not
ready. A port without a grant may therefore also join a read of the current
cycle for a beat of one of its four oldest cells. The allocator shows the
four cells being read, and the port's select is registered beside the grants.

Model figures at 4 cells, lowest port rate against its target, worst phase
of the sixteen (eight start banks, with the four ports' packets started
together or staggered through the period). Drops are counted over the
window, at admission and at the egress share:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Augmenting allocator
     - Shared in the allocator only
     - Shared, with the late join
     - Target
   * - mc_all
     - 0.708, 1,112 dropped
     - 0.944
     - 0.944
     - 0.944
   * - mc_all_dup
     - 0.708, 1,112 dropped
     - 0.944
     - 0.944
     - 0.944
   * - mc_pairs
     - 0.708, 667 dropped
     - 0.850
     - 0.850
     - 0.850
   * - mc_three
     - 0.708, 952 dropped
     - 0.708, 951 dropped
     - 0.910
     - 0.911
   * - mc_long
     - 0.710, 577 dropped
     - 0.961
     - 0.961
     - 0.962

The figures come from the default run, and the middle column from::

    python3 model/readside.py --policies share --sweep-policies share --depths 4 \
        --patterns mc_all,mc_all_dup,mc_pairs,mc_three,mc_long --jobs 2

The same pattern was run on the RTL in a copy of the testbench with one more
run, which is not part of the repository: every ingress sends 90 periods of a
257-byte packet to one stream on each egress port and an 880-byte packet of a
flow that no stream reads, at all 16 phases, and the rates are taken over
4,320 cycles after 1,080:

.. list-table::
   :header-rows: 1

   * - RTL
     - Egress rate, every port and phase
     - Packets dropped at admission
     - Reads of the hot bank in 72 cycles
     - Beats it delivers in 72 cycles
   * - Before
     - 90.7 Gb/s (0.709)
     - 33 to 178 in each run
     - 36
     - 36
   * - After
     - 120.9 Gb/s (0.944)
     - 0
     - 20 to 30
     - 48

Before the change the scoreboard also failed on the packets that admission
dropped. After it, every run ended with ``BENCH PASS``, with TREADY never low,
and at three of the phases the ports made 180 to 345 late joins in the
window.

Other ways were tried in the model. The first two remain as choices of
``--policies``:

* Sharing only in the allocator (``share``): mc_three at bank 6 staggered
  stays at 0.708, because its ports read one packet at different points of
  their orders and never ask for the same beat as their oldest.
* Preferring a bank that another port reads for the same beat over an older
  beat (``share_prefer``): mc_all and mc_three fall to 0.718 and 0.707,
  because the ports then leave their oldest beats behind and drift apart.
* Comparing the cells a cycle ahead, which would take the compare off the
  match path: a beat can then be shared only from the second cycle in which
  both ports ask for it, and mc_all falls to 0.716.
* Joining only the bank of the first port in the order: mc_all 0.789.

Recovery after back-pressure
----------------------------

On mc_all the four egress ports read each multicast packet at the same time,
so one read of the start bank b serves all four, and b gives 12 of its 36
reads in 72 cycles. Under ``mc_all_stop`` one, two or three egress ports are
held not ready for 100 or 200 cycles, one after another from cycle 1,000, and
the rates are taken over 20,000 cycles from cycle 3,000. Most of these cases
do not return to the offered 0.944, and the full ports keep leaving packets
out to the end of the window.

The cause is the order in which the ports take their queued packets. Each
egress port serves its streams round-robin. A port that keeps up takes the
four multicast packets of a period about as they arrive, which is the same
order on every port. A port with packets queued on all four streams takes
them in round-robin order from its pointer, and a port that is only a few
beats behind finds a different set of streams eligible when it has room.
Once two ports take the packets of a period in different orders they read
different packets at the same time, and b then owes up to 48 reads in 72
cycles. On the RTL (probe below, one port stopped for 100 cycles, phase 2)
every port sent the streams of each period in the order 3, 1, 2, 0 before
the stop. From cycle 8,000 on, egress 0 sent them as 1 2 3 0 1 2 3 1 2 3 and
egress 2 as 0 1 2 3 0 1 2 3, although egress 2 was never stopped.

The ports then stay apart. The slower ports fill their 48-cell egress
share, and a packet left out on a full port also stops that port's stream
from taking the flow until its queue is empty. Each port therefore misses
different packets and reads a different sequence. A port reading alone at
line rate needs 12.7 reads of b per period, so three groups of ports already
need more than the 36 reads that b has, and ports that fell behind at
different times cannot catch up. The model follows the skip rule from this
run on. Adding it moved the lowest port rates at bank 0 from 0.811 to 0.946 to
0.842 to 0.891, which shows how much the outcome depends on which packets
each port misses.

The egress share keeps the loss away from admission. On the RTL no packet
was dropped at admission in any of the 48 runs below, where the copy of the
testbench used before the share dropped packets at admission in four of six
cases. The share does not bring the ports back in step.

Lowest port rate over the eight start banks (slot phases on the RTL), and the
number of them in which every port recovers, that is, comes within 0.002 of
0.944 and drops no packet in the window:

.. list-table::
   :header-rows: 1

   * - Ports stopped
     - Model, round robin
     - Model, acceptance order
     - Model, acceptance order and oldest port first
     - RTL
   * - 1 for 100 cycles
     - 0.708, 5 of 8
     - 0.944, 8 of 8
     - 0.944, 8 of 8
     - 0.816, 6 of 8
   * - 1 for 200 cycles
     - 0.870, 5 of 8
     - 0.892, 7 of 8
     - 0.945, 8 of 8
     - 0.846, 6 of 8
   * - 2 for 100 cycles
     - 0.856, 1 of 8
     - 0.936, 4 of 8
     - 0.944, 8 of 8
     - 0.855, 0 of 8
   * - 2 for 200 cycles
     - 0.796, 1 of 8
     - 0.883, 3 of 8
     - 0.945, 8 of 8
     - 0.870, 2 of 8
   * - 3 for 100 cycles
     - 0.802, 0 of 8
     - 0.911, 6 of 8
     - 0.944, 8 of 8
     - 0.825, 0 of 8
   * - 3 for 200 cycles
     - 0.812, 0 of 8
     - 0.915, 6 of 8
     - 0.945, 8 of 8
     - 0.866, 0 of 8

The model columns come from::

    python3 model/readside.py --policies share_join --sweep-policies share_join --depths 4 \
        --patterns mc_all_stop --each --jobs 2
    python3 model/readside.py --policies share_join --sweep-policies share_join --depths 4 \
        --patterns mc_all_stop --each --jobs 2 --egress-order accepted
    python3 model/readside.py --policies share_join_oldest --sweep-policies share_join_oldest --depths 4 \
        --patterns mc_all_stop --each --jobs 2 --egress-order accepted

No change of the read side was found that puts the ports back in step,
because the read side reads packets in the order that the scheduler gives
them. Holding four or six packets per egress port instead of three
(``--packets-held``) recovers 16 and 24 of the 48 cases, with a lowest port
of 0.810 and 0.822. With the round-robin order, sharing in the allocator
only (``share``) recovers 12 cases (lowest 0.707), and starting the
allocator's order at the port with the oldest packet (``share_join_oldest``)
recovers 17 (lowest 0.813). Taking each port's packets in acceptance order
(``--egress-order accepted``) recovers 36 of the 48 cases and keeps every
required pattern at its target at 4 cells. With the oldest port first in the
allocator as well, all 48 recover, but rand_multi and sweep_pairs fall to
0.997 against 1.000. The required patterns were run with::

    python3 model/readside.py --policies share_join,share_join_oldest \
        --sweep-policies share_join,share_join_oldest --depths 4 --egress-order accepted --jobs 2

The acceptance order is a change of the scheduler in the switch controller
and of the round-robin rule of the interface document, and the oldest-port
order needs an acceptance number with every packet from the switch
controller. The RTL was therefore left as it was, with the bound stated in
the interface document, until the change described in section "Acceptance
order and the port furthest behind".

The ports fall back in step once every port has emptied its queue. In
``mc_all_pause`` every ingress is idle for 200, 400 or 600 cycles before
period 84 (about cycle 6,050) of mc_all_stop, and the rates are taken over
15,000 cycles from cycle 8,000::

    python3 model/readside.py --policies share_join --sweep-policies share_join --depths 4 \
        --patterns mc_all_pause --warmup 8000 --window 15000 --each --jobs 2

.. list-table::
   :header-rows: 1

   * - Idle gap
     - Model, cases that recover
     - RTL, cases that recover
   * - None
     - 12 of 48
     - 14 of 48
   * - 200 cycles
     - 35 of 48, lowest 0.723
     - 46 of 48, lowest 0.865
   * - 400 cycles
     - 48 of 48
     - 48 of 48
   * - 600 cycles
     - 48 of 48
     - not run

The RTL figures come from a copy of the testbench with one more run, which is
not part of the repository. Every ingress repeats a 272-byte packet of a
flow that one stream on each egress port reads, followed by 288, 288 and 304
bytes of flows that no stream reads, and ingress w starts w cycles ahead of
ingress 0, as in bench run ``patterns``. The run is made at each of the eight
slot phases, holds the sinks not ready as mc_all_stop does, and takes the
rates and the increments of EGRESS_DROP and ADMIT_DROP over 20,000 cycles
from cycle 3,000, or over 15,000 cycles from cycle 8,000 with the idle gap.
The lowest case, one port stopped for 100 cycles at phase 2, printed::

    probe: egress 0 carried 16738 beats in 20000 cycles, 0.837 a cycle, EGRESS_DROP +124, ingress 0 ADMIT_DROP +0
    probe: egress 1 carried 16322 beats in 20000 cycles, 0.816 a cycle, EGRESS_DROP +151, ingress 1 ADMIT_DROP +0
    probe: egress 2 carried 18877 beats in 20000 cycles, 0.944 a cycle, EGRESS_DROP +0, ingress 2 ADMIT_DROP +0
    probe: egress 3 carried 18882 beats in 20000 cycles, 0.944 a cycle, EGRESS_DROP +0, ingress 3 ADMIT_DROP +0

and with the 400-cycle gap egress 1 carried 14,168 beats in 15,000 cycles
(0.945). In the runs without a gap, EGRESS_DROP rose by 0 to 345 in the
window and ADMIT_DROP by 0.

The scoreboard of that copy failed in 32 of the 48 runs without a gap, and in
22 of the 48 with a 400-cycle gap (every error there before the gap), each
time on packets that it reported missing from a stream. The copy also logged
the switch controller's own decision for every multicast packet, and all 102
reported packets had been left out by the block, 96 on a full share and 6
behind the skip rule. The reference model counts a packet against the share
until its stream sends it or a later packet, but the block takes the cells
off only when the packet's done has passed the switch controller's operation
stage, which serves accepts and takes first. In the traced case the done
reached the count 12 cycles after the packet's last beat had left the port,
and the block saw 48 cells where the reference model's bound was 45. The
reference model does not follow the skip rule either. These failures are
not in the read side and stay open, so the recovery was measured by rates
and counters only, not by the scoreboard.

Before the egress share, a copy of the testbench measured 0.863,
0.944, 0.878, 0.856, 0.834 and 0.693 for the six cases at one phase, with
packets dropped at admission in the last four.

Acceptance order and the port furthest behind
---------------------------------------------

The bench's multicast run (egress 0, 1 and 3 held not ready for 100 cycles at
slot phases 2 and 5, then 6,000 cycles measured from 1,600 cycles after the
ports are ready again) showed the defect on the RTL before the change::

    multicast: held round 2: egress 0 rate 0.8883 of line (5330 beats in 6000 cycles), EGRESS_DROP +16, 16 packets missing
    multicast: held round 2: egress 3 rate 0.8880 of line (5328 beats in 6000 cycles), EGRESS_DROP +21, 21 packets missing

The model's ``accepted`` order above needs an acceptance number with every
packet, which is a field beside each of the 256 links in the switch
controller and a compare tree over 16 streams in each scheduler. The RTL
instead keeps, for each egress port, an order of the streams of the packets
accepted for it (``--egress-order tokens``, 16 entries by default). The
scheduler offers the stream named at the head and drops an entry whose stream
has nothing queued. The model does not model the untracked counts of the
RTL, because none of these patterns fills the order or binds two streams of
one port to a flow. The allocator's order starts at the port that is furthest
behind (policy ``share_join_deepest``). In the RTL that is the port whose
order holds the most entries, from five entries up and with ten or more
counted as equal (``--depth-metric order --depth-floor 5 --depth-cap 10``,
the defaults).

.. list-table:: Back-pressure cases that recover (within 0.002 of 0.944 and no packet left out)
   :header-rows: 1

   * - Scheduler and allocator order
     - mc_all_stop (48 cases)
     - Lowest port
   * - Order of 16, port furthest behind first (the RTL)
     - 48
     - 0.944
   * - Order of 16, rotating allocator order
     - 34
     - 0.883
   * - Order of 8, port furthest behind first
     - 37
     - 0.895
   * - Order of 16, port furthest behind first, a round-robin offer after
       every 16 offers while the order holds entries (``--escape 16``)
     - 26
     - 0.799

The last row shows how fragile the common order is: an occasional
round-robin offer, which would be the simplest way to keep every stream
served, puts the ports out of step again. The RTL therefore keeps a stream
served through its untracked count and not by such offers.

With the RTL's rules, mc_all_pause recovers in all 144 cases, and every
required pattern keeps its target at a depth of 4 cells (rand_full, which no
depth sustains, reads 0.992, and even_multi 0.942 against 0.944, both below
the banks' read capacity as before). The runs were::

    python3 model/readside.py --policies share_join_deepest --sweep-policies share_join_deepest --depths 4 \
        --egress-order tokens --jobs 3
    python3 model/readside.py --policies share_join_deepest --sweep-policies share_join_deepest --depths 4 \
        --egress-order tokens --patterns mc_all_stop --each --jobs 3
    python3 model/readside.py --policies share_join_deepest --sweep-policies share_join_deepest --depths 4 \
        --egress-order tokens --patterns mc_all_pause --warmup 8000 --window 15000 --each --jobs 3

and the other rows with ``--policies share_join``, ``--token-depth 8`` and
``--escape 16``. Two measures of how far a port is behind were tried on the
RTL before the order's depth. All queued cells, from 16 up, cost bench run
``workload`` 1 Gb/s (510.9 against 512), because a port that carries 1,500-byte
unicast packets at line rate often holds 16 cells. Queued cells of multicast
packets, from 16 up to 32, kept every bench run but needed a flag beside each
cell and took the floorplan to 47.04%, over the outline check's 47%. The
order's depth costs no storage, and the floorplan is at 46.83% with it.

What was modelled
-----------------

The model follows the rotating crossbar cycle by cycle:

* A free-running slot counter t. Writer w writes bank (t + w) mod 8, and beat
  k of a cell lies in bank (s + k) mod 8, where s is the bank of its first
  beat. Gap-free ingress traffic on all four ports.
* The cell manager grants up to two cells per cycle into a two-entry prefetch
  per writer, and admits a packet only when 12 cells can be reserved. A
  writer writes a cell's descriptor, with its complete flag, in the cycle
  after the cell's last beat, and the flag is seen by a descriptor read one
  cycle later.
* Each egress port holds up to three packets (the one being read and two
  ahead), taken from a round-robin scheduler over its streams. It reads
  descriptors over one port that the four egress ports share in turn, one
  cycle each, with the answer in the next cycle, and asks again for a cell
  that is not yet complete. It tracks up to 8 cells whose descriptors it has
  read, and reads a descriptor only while fewer than D x 8 + 8 beats are
  assigned ahead of its output head.
* Each beat of a tracked cell gets the next position of the port's output
  order. A beat can be requested when its position lies within D x 8 of the
  output head, and an entry is freed when its beat moves into the output
  register.
* Each port registers, for every bank, its oldest beat that it still needs
  and that beat's position in the output order. The allocator reads these
  registers, so a port's need for the bank that it was granted in the
  previous cycle is stale and is ignored for one cycle.
* A grant is registered. The bank is read in the next cycle, the data is
  registered after the 8:1 read multiplexer one cycle later, and written into
  the reorder buffer in the cycle after that. A packet is reported done, and
  its reference dropped, when all its beats have arrived.
* A bank read can be delivered to several ports in the same cycle, as the
  allocator and the late join below decide. Packets that no stream reads are
  written in full and released after their last beat. That holds their cells
  a little longer than the RTL, which stops writing at the merge's answer.
* The multicast patterns count each port's queued cells as the egress share
  does, and leave a packet out for a port that it would take past 48 cells.
  If another port takes that packet, the full port's stream skips the flow
  until its queue is empty, as the switch controller does.
* Each egress port takes its packets round-robin over its streams, as the
  switch controller offers them, unless ``--egress-order accepted`` is given.
* The egress ports are always ready, except in mc_all_stop and mc_all_pause.

Left out: the merge and its flow table (a packet is offered to the egress
ports 10 cycles after its first beat is written), switch requests, streams
with pending switches, TVALID gaps at the ingress, and every reset. Patterns
whose egress ports are oversubscribed run with an unbounded cell pool, so that
one port's backlog does not drop packets that other ports would have sent.
The others use the 256-cell pool with admission, and only the multicast
patterns have the egress share. The model offers a descriptor to the
allocator in the cycle after its answer, where the RTL offers it at once, so
its late join waits one cycle longer for a new cell than the RTL's.

Read allocator
--------------

Every cycle the allocator matches the four egress ports to the four banks
that are read in the next cycle, (t + 5) to (t + 8) mod 8, where t is the
current slot. The banks are taken in that order, j = 0 to 3, so j = 0 is the
bank whose read phase ends first. Its inputs come from flip-flops: for each
port and read bank the need bit, for each port the order of its needed beats
across the four read banks (six bits), the match of the previous cycle, and
the slot counter, whose low two bits name the first port of the rotating
order.

1. A port's request for a bank is ignored if that bank was granted to it in
   the previous cycle. Read bank j + 1 of the previous cycle is read bank j
   of this one, so this is a shift of the registered match.
2. The ports are visited in order from the port named by the slot counter
   upwards. Each takes, among its requested banks that no earlier port has
   taken, or that earlier ports have taken for the same cell, the one whose
   beat comes first in the port's output order. Two beats of one port never
   share a position, so no tie arises.
3. One augmenting move follows. The first port in the same order that got no
   bank, and that requests a bank held by a single port which also requests a
   bank that is still free, takes the held bank, and the holder moves to the
   free bank. The held bank and the free bank are each chosen lowest j first.
4. The grant of each port (one-hot over the eight banks) is registered, and
   so are the match, the enables and the cells by read bank j. The enables
   and cells are mapped to their banks after the register, from a one-hot
   copy of the slot counter, which keeps that multiplexer off the match path.
   The registered enables and cells are also shown to the egress ports.
5. In the next cycle, while the banks are read, a port that has no grant
   compares the four cells being read with its four oldest tracked cells. It
   joins the read of the first beat that it still needs, oldest cell first and
   then in read-bank order, and its select is registered with the grants. It
   leaves out the beat that it offers to the allocator for the same bank in
   that cycle, and a beat in the last entry of its window. The offer then in
   the allocator names that beat or an older one of the bank, and so does the
   next, so no beat is read twice for one port.

Step 2 is four short priority stages, with a compare of the cells of each
pair of ports on each read bank, and step 3 is a 16-way priority pick.
The rotation is cheapest as four copies of steps 2 and 3 with fixed orders,
selected by the slot counter at the end. An exhaustive maximum matching
(``--policies maximum``) gives the same rates as steps 2 and 3 on the pairs and random patterns,
within 0.003 at 2 cells and 0.002 at 3 and 4.

Patterns
--------

.. list-table::
   :header-rows: 1

   * - Name
     - Traffic
     - Pool
   * - p257
     - 257-byte packets (17 beats) back to back on all four ports, port i to
       egress i, all ports starting together
     - 256
   * - pairs
     - 17-beat packets. Ingress 0 and 1 each alternate a flow to egress 0 and
       a flow to egress 1, in step, and ingress 2 and 3 do the same onto
       egress 2 and 3
     - 256
   * - even
     - 17-beat packets with one idle cycle after each, so every packet starts
       on an even bank, port i to egress i (offered 17/18)
     - 256
   * - even_fanin
     - As even, ingress 0 and 1 onto egress 0, ingress 2 and 3 onto egress 1
     - unbounded
   * - even_multi
     - As even, each packet to egress w and w + 1
     - unbounded
   * - rand_uni
     - Lengths uniform from 256 to 1,500 bytes, 16 flows, each to one random
       egress port
     - unbounded
   * - rand_multi
     - As rand_uni, a quarter of the flows to two ports, one port below line
       rate
     - unbounded
   * - rand_full
     - As rand_uni, flows to one, two or three ports, every port above line
       rate
     - unbounded
   * - sweep_1to1, sweep_pairs
     - p257 and pairs at every length from 16 to 94 beats (256 to 1,500
       bytes), the worst length shown
     - 256
   * - mc_all
     - Each ingress repeats a 17-beat packet to all four egress ports and a
       55-beat packet that no stream reads (72 cycles, offered 0.944)
     - 256, share
   * - mc_all_dup
     - As mc_all, the 55 beats as two 17-beat duplicates and a 21-beat packet
     - 256, share
   * - mc_pairs
     - A 17-beat packet to egress 2p and 2p + 1 and 23 beats that no stream
       reads (40 cycles, offered 0.850)
     - 256, share
   * - mc_three
     - A 17-beat packet to the three other egress ports and 39 beats that no
       stream reads (56 cycles, offered 0.911)
     - 256, share
   * - mc_long
     - A 25-beat packet (four beats in the start bank) to all four egress
       ports and 79 beats that no stream reads (104 cycles, offered 0.962)
     - 256, share
   * - mc_all_stop
     - mc_all at each start bank, with one, two or three egress ports held
       not ready for 100 or 200 cycles from cycle 1,000, one after another
     - 256, share
   * - mc_all_pause
     - mc_all_stop with every ingress idle for 200, 400 or 600 cycles before
       period 84
     - 256, share

Fixed patterns are measured over 20,000 cycles after 3,000, and the sweeps
over 2,000 cycles after 6,000, because a pattern that loads every read bank
in every cycle can never make up a beat lost while it settles. The multicast
patterns are swept over sixteen phases: the start bank 0 to 7, with the four
ingress ports' multicast packets started within eight cycles of each other or
staggered by 16 cycles each. They are measured over 20,000 cycles after
3,000. A port sustains its target when its rate is within 0.002 of it. The
target is 1.0, or the offered rate where that is lower (even, the light ports
of the random patterns and the multicast patterns). On a pattern marked
share, a port that drops a packet misses its target whatever its rate.

Two patterns of the default run do not count towards the chosen depth. In
even_multi every beat is read twice, and the even banks hold 9 of every 68
beats against 8 on the odd banks, so four ports at 1.0 would need 0.53 reads per cycle from an
even bank against the 0.5 that its four read slots in eight cycles give,
unless the two copies of a beat share a read. Without shared reads the mean
is bounded by 17/18 (0.944). With them the two ports that read a packet share
enough reads at 4 cells to run at 1.0, and at 2 and 3 cells they still meet
the old bound only on average. In rand_full every port is oversubscribed, so
the four read banks must be read in every cycle. It reaches 0.996 to 0.997 at
4 cells. mc_all_stop and mc_all_pause do not count either. They run only
when named and are discussed above.

Rates with the chosen allocator
-------------------------------

Rate of egress ports 0 to 3 in beats per cycle, with shared reads. For the
multicast patterns the phase with the lowest port is shown.

.. list-table::
   :header-rows: 1

   * - Pattern
     - D = 1
     - D = 2
     - D = 3
     - D = 4
     - Target
   * - p257
     - 1.000 all
     - 1.000 all
     - 1.000 all
     - 1.000 all
     - 1.000
   * - pairs
     - 0.966 0.958 0.060 0.058
     - 1.000 0.999 1.000 0.999
     - 1.000 all
     - 1.000 all
     - 1.000
   * - even
     - 0.944 all
     - 0.944 all
     - 0.944 all
     - 0.944 all
     - 0.944
   * - even_fanin
     - 1.000 1.000
     - 1.000 1.000
     - 1.000 1.000
     - 1.000 1.000
     - 1.000 on ports 0 and 1
   * - even_multi
     - 0.809 all
     - 0.919 0.947 0.933 0.949
     - 0.939 0.950 0.943 0.950
     - 1.000 all
     - mean 0.944
   * - rand_uni
     - 0.938 0.752 0.270 0.945
     - 0.994 0.752 0.271 0.992
     - 1.000 0.752 0.270 1.000
     - 1.000 0.752 0.270 1.000
     - 1.000 0.753 0.270 1.000
   * - rand_multi
     - 0.911 0.913 0.489 0.920
     - 0.984 0.984 0.489 0.985
     - 0.998 0.998 0.489 0.998
     - 1.000 1.000 0.489 1.000
     - 1.000 1.000 0.490 1.000
   * - rand_full
     - 0.881 0.884 0.881 0.880
     - 0.974 0.973 0.973 0.973
     - 0.992 0.990 0.992 0.991
     - 0.996 0.997 0.997 0.996
     - 1.000
   * - sweep_1to1
     - 1.000 all
     - 1.000 all
     - 1.000 all
     - 1.000 all
     - 1.000
   * - sweep_pairs
     - 1.000 1.000 0.000 0.000 (19 beats)
     - 0.963 0.947 0.956 0.947 (23 beats)
     - 1.000 all
     - 1.000 all
     - 1.000
   * - mc_all, mc_all_dup
     - 0.911 0.911 0.910 0.911, 128 dropped
     - 0.944 all
     - 0.944 all
     - 0.944 all
     - 0.944
   * - mc_pairs
     - 0.708 all, 665 dropped
     - 0.850 all
     - 0.850 all
     - 0.850 all
     - 0.850
   * - mc_three
     - 0.708 0.708 0.710 0.709, 948 dropped
     - 0.782 0.735 0.682 0.723, 815 dropped
     - 0.911 0.910 0.911 0.911
     - 0.911 0.910 0.911 0.911
     - 0.911
   * - mc_long
     - 0.937 all, 48 dropped
     - 0.961 0.962 0.961 0.962
     - 0.961 0.962 0.961 0.962
     - 0.961 0.962 0.961 0.962
     - 0.962

With one cell the pairs patterns fill the pool, and admission then starves
ports 2 and 3. No ingress stalled for want of a prefetched cell in any run.
With this allocator no 256-cell run from two cells up dropped a packet, while
the greedy one dropped 41 to 703 packets in pairs.

The plan's greedy allocator, lowest port rate against its target, which the
default run leaves out::

    python3 model/readside.py --policies rotate --patterns pairs,rand_uni,rand_multi,rand_full

.. list-table::
   :header-rows: 1

   * - Pattern
     - D = 1
     - D = 2
     - D = 3
     - D = 4
   * - pairs
     - 0.124
     - 0.711
     - 0.974
     - 0.981
   * - rand_uni
     - 0.939
     - 0.987
     - 0.996
     - 0.997
   * - rand_multi
     - 0.913
     - 0.975
     - 0.990
     - 0.993
   * - rand_full
     - 0.889
     - 0.958
     - 0.980
     - 0.985

Its lost slots were almost all of one kind: a port lost the only bank that
it requested to a port that could have taken another one, and a read bank
went unused in that cycle.

Allocator in two cycles
-----------------------

The match is the longest path of the block, so the model was run with a
second allocator cycle (``--stages 2``) to see whether the age comparisons
could be registered ahead of the match. The needs then reach the match a
cycle old, and a port's requests for the banks granted to it in the last two
cycles are ignored. The table gives the lowest port rate against its target
(in parentheses) for the augmenting allocator::

    python3 model/readside.py --policies augment --depths 3,4 --stages 2

.. list-table::
   :header-rows: 1

   * - Pattern
     - One cycle, D = 4
     - Two cycles, D = 3
     - Two cycles, D = 4
   * - pairs
     - 1.000 (1.000)
     - 0.989 (1.000)
     - 1.000 (1.000)
   * - rand_uni
     - 0.752 (0.753)
     - 0.997 (1.000)
     - 0.999 (1.000)
   * - rand_multi
     - 0.489 (0.490)
     - 0.994 (1.000)
     - 0.998 (1.000), short
   * - sweep_pairs
     - 1.000 (1.000)
     - 0.968 (1.000) at 21 beats
     - 0.989 (1.000) at 21 beats

With two cycles no depth up to 4 cells sustains every required pattern, so
the allocator stays in one cycle. The default of ``--stages`` is 1, and with
it the model gives the rates of the tables above. These runs were made
without shared reads, and the late join does not model a second cycle.

Sizes for the RTL
-----------------

Up to 7 tracked cells were used at 4 cells on every pattern with shared
reads, against 8, the model's limit, on even_multi without them. Positions
behind the head stay below 32. The reorder buffer of 4 cells adds 16,384 data
flip-flops over the four ports, against 8,192 for 2 cells and 12,288 for 3.
The late join looks only at the four oldest tracked cells, which halves its
compare logic. With all eight the model gave the same rates at 4 cells on
every required and multicast pattern, and figures on mc_all_stop that move
either way.

Timing of the allocator
-----------------------

The first RTL took the needs by bank with a 5-bit age each and did everything
in the allocator's cycle: it rotated the needs into read-bank order with an
8:1 multiplexer, compared the ages (six comparisons a port), ran steps 2 and
3, and mapped the read banks back to banks for the grants, the bank enables
and the addresses. Synthesized alone at SS with 200 ps on the unit's inputs,
that path from ``rd_need_age`` to the bank enables was the longest of the
buffer, and after placement of the whole block it was the worst path of the
design at -372 ps.

Everything that does not depend on this cycle's grants is now done by the
egress port in the cycle before, where it follows the need search:

* The port keeps a one-hot copy of the bank of read bank 0, loaded from
  ``slot``, and rotates its needs and cells into read-bank order.
* It orders its four needed beats by tracker index and beat within the cell,
  which follow the output order because the trackers are kept oldest first.
  This needs no ages, and six 6-bit comparisons replace the allocator's.
* The window check of the need search adds the beat to a per-tracker offset
  from the head, kept in flip-flops, instead of subtracting the head.
* The allocator registers its match by read bank as well as by bank. The
  stale rule is then a shift of that register, and the bank enables and
  addresses are mapped from the registered match in front of the banks.

The match itself (steps 1 to 4) is unchanged, so the model's tables above
stand for the new RTL. The read-side unit testbench printed exactly the same
per-port rates, waiting counts and packet counts before and after the
change.

Worst paths by the synthesis estimate at SS, LVT cells, with the unit alone,
200 ps of input and output delay and 30 ps of uncertainty. The clock was set
to 850 ps, so that a unit that meets it has every path at or under 850 ps
(with a 1,000 ps clock the tool trades the slack for area and the figures say
little).

.. list-table::
   :header-rows: 1

   * - Unit, 850 ps clock
     - Before
     - After
   * - ``msf_buffer``, worst path
     - -93 ps, ``port_slot`` and ``rd_need_age`` to ``read_enable``
     - +6 ps, ``rd_need`` to ``rd_grant``
   * - ``msf_buffer``, cells
     - 11,850
     - 9,650
   * - ``msf_egress``, need interface
     - +21 ps, ``head_position`` to ``rd_need_age``
     - +20 ps, ``granted_offer_tracker`` to the registered order bits
   * - ``msf_egress``, worst path
     - -50 ps, ``tail_position`` to ``dreq_valid``
     - -47 ps, ``tail_position`` to ``dreq_valid``

With a 1,000 ps clock both units meet, the buffer by 6 ps and the egress
port with its need paths at 922 ps of 955 ps. The report lines of the new
buffer at 850 ps::

    the clock of 850 ps is met with 6 ps to spare
    Path from rd_need[5] to u_alloc.rd_grant[8]: arrives at 793.759, is needed at 799.320, slack 5.560

The descriptor request of the egress port (``dreq_valid``, ``dreq_cell``)
misses an 850 ps clock by 47 ps, as before the change. It is a path to the
cell manager, not to the allocator, and meets the 1,000 ps clock with its
200 ps output delay.

Timing of the shared read
-------------------------

The shared read adds to the allocator a compare of the cells of every pair
of ports on every read bank (24 compares of 8 bits), a term for each earlier
port in each greedy stage, and a check that a holder reads its bank alone.
The egress port adds the late join. It reads ``rd_need`` through a copy of
its own (``offered_need``), because the first synthesis had the join's load
on the ``rd_need`` flip-flops, where the allocator's path starts, and lost
30 ps there. The joined beat's place in the reorder buffer is looked up one
cycle later from registered tracker and beat numbers, beside the granted
beats in flight, so only the tracker's request bit is set in the join's own
cycle.

Synthesis of the whole block with the flow's script at SS, before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells
     - 171,339
     - 174,821
   * - Registers
     - 48,652
     - 48,688
   * - Area (um2)
     - 39,434
     - 39,830
   * - Layout estimate, 1,000 ps clock
     - met, 7 ps spare
     - met, 6 ps spare

The 36 added flip-flops are in the egress ports, nine each: the copy of the
three offers that the join can meet, and the joined flag, tracker (2 bits)
and beat (3 bits). The allocator and the buffer add none.

The tool trades spare time for area at 1,000 ps, so the block was also
synthesized at 900 ps and timed with OpenSTA, ideal clocks and no wires.
Slack of the worst path into each group of flip-flops:

.. list-table::
   :header-rows: 1

   * - Endpoints, 900 ps clock
     - Before (ps)
     - After (ps)
   * - Allocator, ``rd_grant``
     - 113.5
     - 81.5
   * - Allocator, ``matched``
     - 141.4
     - 116.2
   * - Allocator, ``read_bank_cell``
     - 111.3
     - 84.1
   * - Allocator, ``read_bank_enable``
     - 121.9
     - 89.3
   * - Buffer, ``read_select`` (the join)
     - 470.3 (from the reset)
     - 139.1 (``tracker_start`` through the join)
   * - Egress, ``read_older``
     - 109.2
     - 100.4
   * - Egress, ``rd_need_cell``
     - 184.6
     - 132.2
   * - Egress, ``tracker_requested``
     - 251.2
     - 141.9

Paths that did not change moved by up to 40 ps between syntheses that
changed other logic, so single figures carry that much noise. The allocator
alone (LVT cells, 50 ps input delay) misses a 700 ps clock by 175 ps against
140 before, and a 750 ps clock by 126 ps against 80, with 2,614 cells against
1,973. The allocator's paths are therefore about 25 to 45 ps longer. The
placed block had them at 33 to 36 ps of slack after the clock tree (run
record "First clock tree"), so the routed block may now miss at the
allocator by a few picoseconds. The egress need paths lose 10 to 50 ps in
these runs, partly from the join's load on the tracker flip-flops. The join
path from the egress trackers to ``read_select`` crosses from the egress
strip to the bank row and back in one cycle, which this estimate cannot see.

Not checked
-----------

The block with shared reads has not been placed, routed or timed with
parasitics, so its closure at 1.0 GHz is not shown. Bench run ``patterns``
runs mc_all at all eight slot phases, but no bench run holds egress ports not
ready under it, so the recovery cases ran on the RTL only in the copy
described above, and only with start times that are not staggered. The model has not been compared with the RTL cycle
by cycle, and the untracked counts of the egress schedulers are not modelled. Its descriptor port serves the egress ports in fixed turns and answers in the next cycle,
while the cell manager as built picks the requesting ports round-robin and
answers two cycles after the pick. Latency was not measured. The random
patterns use one fixed seed each, and the sweeps start all ports in the same
cycle only.
