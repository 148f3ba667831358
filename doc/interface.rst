Hackberry-MSF interface
=======================

Hackberry-MSF is one slice of a media gateway's switching fabric. It takes
RTP/UDP/IPv4 packets of 256 to 1,500 bytes on four 100GbE AXI4-Stream ingress
ports, drops the redundant copies of each ST 2022-7 flow, stores the packets
in a shared buffer of 256 cells of 128 bytes, and sends them to up to 16
output streams on each of four egress ports. Software sets the streams up and
moves them between flows over APB3. This document gives what is seen at the
ports and registers, which is what a testbench checks.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``sN_axis_tdata``
     - in
     - 128
     - clk
     - Ingress N data, byte 0 in bits 7:0
   * - ``sN_axis_tkeep``
     - in
     - 16
     - clk
     - Ingress N byte enables
   * - ``sN_axis_tlast``
     - in
     - 1
     - clk
     - Last beat of a packet
   * - ``sN_axis_tuser``
     - in
     - 7
     - clk
     - Flow ID, read on beat 0
   * - ``sN_axis_tvalid``
     - in
     - 1
     - clk
     - Beat valid
   * - ``sN_axis_tready``
     - out
     - 1
     - clk
     - Beat accepted
   * - ``mN_axis_tdata``
     - out
     - 128
     - clk
     - Egress N data
   * - ``mN_axis_tkeep``
     - out
     - 16
     - clk
     - Egress N byte enables
   * - ``mN_axis_tlast``
     - out
     - 1
     - clk
     - Last beat of a packet
   * - ``mN_axis_tuser``
     - out
     - 4
     - clk
     - Output stream within the port
   * - ``mN_axis_tvalid``
     - out
     - 1
     - clk
     - Beat valid
   * - ``mN_axis_tready``
     - in
     - 1
     - clk
     - Beat accepted
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     -
     - pclk
     - APB3 request
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     -
     - pclk
     - APB3 response
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode, 0 in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - Scan chains

N is 0 to 3. Every egress output and every ``tready`` comes from a
flip-flop, gated only by the reset pins and by flip-flops of the reset
synchronizers.

Packets
-------

A beat transfers when TVALID and TREADY are both high. A packet is the beats
up to and including the one with TLAST. Every beat but the last carries 16
bytes, and the last carries the bytes that its TKEEP marks, from byte 0 up
(TKEEP of the form 2^n - 1). The stream holds the IPv4 packet from its
header on, so byte offsets below count from the IPv4 header.

.. list-table:: Fields read by the ingress
   :header-rows: 1

   * - Field
     - Bytes
     - Beat
     - Use
   * - Flow ID
     - TUSER
     - 0
     - Selects the flow, 0 to ``NUM_FLOWS`` - 1
   * - IPv4 version and header length
     - 0
     - 0
     - Must be 0x45 (no options)
   * - IPv4 total length
     - 2 and 3
     - 0
     - Sizes the packet in cells (rounded up, at most 12). It is not
       checked against the bytes received.
   * - IPv4 protocol
     - 9
     - 0
     - Must be 17 (UDP)
   * - RTP version, extension, CSRC count
     - 28
     - 1
     - Version (bits 7:6) must be 2
   * - RTP sequence number
     - 30 and 31
     - 1
     - Big-endian, byte 30 is the high byte
   * - TS adaptation field control
     - 43
     - 2
     - Bits 5:4, an adaptation field is present when bit 5 is set
   * - Adaptation field length
     - 44
     - 2
     - Must be non-zero for the flags byte to exist
   * - random_access_indicator
     - 45
     - 2
     - Bit 6

A packet starts a random-access point (RAP) when its RTP header has no CSRC
and no extension (byte 28, bits 4:0 zero), byte 40 is the TS sync byte 0x47,
the adaptation field is present with a non-zero length, and the
random_access_indicator is set. A packet with CSRCs or an extension is
forwarded as not starting a RAP.

An ingress drops a packet and counts it when:

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
   * - Too few cells free when beat 0 arrives: a packet is admitted only while
       FREE_CELLS, less the cells still reserved for open packets, is at least
       56 (12 for each of the four ports, so that all can start together, and
       8 kept for the prefetches)
     - ADMIT_DROP
   * - Byte 0 is not 0x45, byte 9 is not 17, or the RTP version is not 2
     - MALFORMED
   * - TLAST on beat 0, 1 or 2 (the packet has 48 bytes or fewer)
     - SHORT
   * - Flow ID at or above ``NUM_FLOWS``
     - BAD_FLOW
   * - A duplicate, or a late packet (see below)
     - DUPLICATE or LATE
   * - No enabled stream reads its flow, and no pending switch holds it
     - NO_STREAM
   * - Every stream that reads it is on a full egress port (see Egress share)
     - EGRESS_FULL

A packet longer than 12 cells (1,536 bytes) is cut after its 96th beat, sent
on with TLAST on that beat, and counted as OVERSIZE when it is accepted. The
ingress discards the rest up to TLAST. A packet whose total length disagrees
with the bytes received is sent as received (cut after beat 96), and the
egress share counts it by the field.

Every port counts in RX each packet whose beat 0 it accepts, but not the beats
that it discards after a core reset. Each packet ends up in exactly one of
ACCEPTED, ADMIT_DROP, MALFORMED, SHORT, BAD_FLOW, DUPLICATE, LATE, NO_STREAM
and EGRESS_FULL. An OVERSIZE packet is also counted as ACCEPTED. A dropped
packet is counted only by its drop counter and is never sent.

The ingress accepts one beat per cycle from a gap-free packet. A gap in TVALID
inside a packet can cost up to seven cycles of TREADY low, inside that packet
or on the first beats of the next, because each writer owns one bank per
cycle. The ingress also holds TREADY low on beat 2 of a packet (beats 0 and 1
wait in the port register) until it has the merge's answer for the port's
previous packet and, if that packet was dropped, has released its cells. The
merge decides packets of one flow two cycles apart, so when four ports start
packets of one flow in the same cycle the last answer reaches its port 13
cycles after beat 0. The hold can therefore follow an accepted packet of up to
13 beats (208 bytes), and lasts up to 10 cycles after a packet of four beats.
After a dropped packet the release adds up to four cycles, so a hold can
follow a dropped packet of up to 17 beats, for up to 11 cycles after one of
four beats. After a packet of up to three beats, beats 0 and 1 of the next
packet can wait as well, for up to 12 cycles in all on beats 0 to 2 (4 on
each after one-beat packets), as measured in bench run ``errors``. Accepts
also wait while the switch controller walks a stream's
queue for a switch, an abort or a STREAM_MAP write, so a hold can then follow
a longer packet.

Seamless merge
--------------

The two copies of an ST 2022-7 flow can arrive on any ports with any skew.
For each flow the merge keeps the expected sequence number E (one past the
newest accepted), a window of the 32 numbers below E with a bit for each
accepted one, and a count L of consecutive late packets. The entries are
empty after a core reset. For a packet with sequence number S:

1. On an empty entry the packet is accepted, and E becomes S + 1.
2. If S - E, modulo 2^16 and read as signed, is zero or positive, the packet
   is accepted, the window moves up, and E becomes S + 1.
3. Otherwise, if S is one of the 32 numbers below E, the packet is a
   duplicate when its bit is set (dropped) and accepted when it is not.
4. Otherwise the packet is late and dropped, and L counts up. When L would
   reach the programmed RESYNC count, the packet is accepted and the entry
   restarts from it (E = S + 1, window holding only S).

An accepted packet clears L. A duplicate leaves the entry as it was, L
included, because the duplicates of a fast path would otherwise keep clearing
the count that the slow path's late packets build up after a restart. A
sender that restarts its numbers more than 32 below E is therefore followed
again after RESYNC packets, and a jump forward of less than 32,768 from E is
followed at once. A restart that lands within 32 below E is taken for
duplicates until the sender passes E. A RESYNC count of 0 turns
resynchronization off, and lowering it also acts on entries whose count has
already passed the new value.

The skew between the two paths must stay below the 32-packet window. The
merge output of a flow follows acceptance order, which can differ from
sequence order by up to that skew. Around a restart, before the entry has
settled on the new numbering, a packet from the slow path can be taken for a
new one or for a duplicate, because sequence numbers alone cannot tell an old
packet from a jump. After that every packet is accepted once. Requests from the four ports are decided one at a time in round-robin
order, and each decision sees every earlier one. When copies of one packet
arrive on two ports in the same cycle, one is accepted and the other counted
as a duplicate, and which port wins is free.

Output streams
--------------

The 64 output streams are numbered s = 16 x N + u, where N is the egress port
and u the value of TUSER on that port. A stream is enabled and bound to one
flow by its STREAM_MAP register. Every accepted packet of a flow is sent once
on every enabled stream bound to it, in acceptance order, and on no other.
One stored copy serves them all. Each egress port sends its streams' packets
a whole packet at a time, at up to one beat per cycle, and takes them in
about the order in which they were accepted (see Order between streams).
When
packets shorter than 177 bytes arrive on several ingress ports at once, the
switch controller can fall behind, and an egress port then pauses between
packets (TVALID low) until it catches up. No packet is cut because of this,
but the cells of sent packets return late (see Egress share), and a long
burst of such packets can be dropped at admission (ADMIT_DROP).

Egress share
------------

Each egress port may have at most 48 cells queued for its streams. A packet
counts its length in cells (from the IPv4 total length, at most 12) once for
each stream of the port that holds it, in the ordinary and the held queues,
from its acceptance until the switch controller applies the port's done for
it, after the port has read its last beat out of the buffer, or until the
stream drops it. The done waits behind accepts and the starts of other
packets. With packets of 256 bytes or more it is applied a few cycles after
the last beat (at most 15 cycles were measured with such packets on every
port, run record "Mutant survivors", section Done wait in the switch
controller). With packets shorter than 177 bytes on several ports, a done can
wait for as long as such packets keep arriving. When an accepted packet would
take a port past 48 cells, it is left out for every stream of that port, and
the port's EGRESS_DROP counter counts it once for the port, however many of
its streams miss it. The other ports still take it. A stream that would have
held the packet for a pending switch ends the request with the result ABORTED,
and its held packets are dropped. A packet that no stream takes because every
port that reads it is full is counted as EGRESS_FULL by its ingress.

A flow's packets are linked in one chain for all its streams, so a stream
cannot skip one packet and take the next. When a port leaves out a packet
that a stream on another port takes, each stream of the full port that still
has packets of the flow queued takes none of the flow's packets until its
queue is empty, and its port counts every packet that it so misses in
EGRESS_DROP. A stream with an empty queue only misses the packet that was
left out. Held queues count against the share too, so a pending switch can
never hold more than 48 cells, whatever HOLD_LIMIT says.

The share keeps one stopped or overloaded port from filling the buffer. Four
full ports hold 192 cells, which leaves the 56 that admission needs and 8
more, so the other ports keep running at their offered rate while one, two or
three ports are stopped. EGRESS_CELLS reads a port's queued cells.

A STREAM_MAP write takes effect in one cycle of ``clk``. Packets accepted
before it follow the old binding and packets after it the new one. The
packets that the stream has queued but not started are dropped, so the stream
starts clean on the new binding, and a pending switch is cancelled. A packet
counts as started once the egress port has taken it from the stream's queue,
and it is then sent whole. The port holds up to three taken packets that it
has not yet read out of the buffer, besides the packets whose beats already
wait in its 32-beat reorder buffer and output register. With the port
stopped, up to six packets of 256 bytes (twelve of the shortest, 64 bytes)
can therefore still leave on the old binding after the write.

Order between streams
---------------------

Each egress port keeps the stream numbers of up to 16 packets accepted for
it in acceptance order, and starts the packet of the stream named first. A
packet gets no place in the order when it arrives while the order is full,
when another stream of the same port also takes it, or when a switch moves
it onto its stream, and a stream whose place comes up while it is not ready
(a pending switch decision, a disabled stream) loses the place for its
packet. Such packets are counted for their stream, and streams with packets
so counted take every other packet that the port starts while the order has
work too, round-robin among them, one for each packet counted. A stream with
15 or more so counted is served in this way until its queue is empty. With
the order empty the port serves its streams round-robin. The packets of one
stream always leave in acceptance order. Between streams the order is
therefore close to acceptance order but not fixed, so a receiver must not
rely on it.

Multicast on one start bank
---------------------------

A cell is striped over the eight banks, and each bank can be read in four
cycles of every eight. A beat that several egress ports need in the same
cycle is read once for all of them. A packet starts on the bank that its
ingress port writes in the cycle of beat 0. When an ingress port repeats a
gap-free sequence of packets whose length is a multiple of 8 beats, each of
its flows therefore starts every packet on the same bank, and the ingress
ports can line up so that all multicast packets start on one bank. The
egress ports then carry their offered rate only while they read each
multicast packet at about the same time. Because every port takes its packets
in acceptance order, ports that keep up read the same packet together. A port
with five or more packets waiting in its order (see Order between streams)
has fallen behind, and the read side serves the port with the most first
(ports with more than ten count as equal), so that it catches up and reads
in step with the others again.

In the measured case every ingress port repeats a 17-beat packet that one
stream on each egress port takes and 55 beats that no stream takes, and all
the 17-beat packets start on one bank. Each egress port is offered 0.944 of
its line rate.

.. list-table::
   :header-rows: 1

   * - Egress ports
     - Lowest egress rate
     - Packets left out
   * - Always ready
     - 0.944 (120.9 Gb/s)
     - None
   * - One to three held not ready for 100 or 200 cycles, then ready again
     - 0.944 (120.9 Gb/s)
     - None once the ports are ready again

Bench run ``patterns`` checks the first row at all eight slot phases, and run
``multicast`` the second with egress ports 0, 1 and 3 held for 100 cycles at
slot phases 2 and 5. The rates are taken over windows that start 1,600
cycles after the last port is ready again. The read-side cycle model covers
every start bank with one, two and three ports held for 100 and 200 cycles
(run record "Read-side cycle model", section "Acceptance order and the port
furthest behind").

Switching
---------

Writing flow B to SWITCH[s] asks stream s to move from its current flow A to
B. The move happens only at a packet boundary where A's next packet and B's
next packet both start a RAP. Until then the stream keeps playing A. From the
first RAP packet of B that is accepted after the request, the stream holds
B's packets in a second queue.

When the stream's next packet from A starts a RAP:

- If B has a held packet, the stream switches. A's packets still queued for
  the stream are dropped, the held packets become the stream's queue, and the
  result becomes SWITCHED. No packet of A is sent after the first packet of B.
- If B has nothing held, the stream waits up to SWITCH_TIMEOUT cycles for B's
  first RAP. If it comes in time, the stream switches as above. Otherwise the
  stream plays A's packet and the request stays pending for A's next RAP.
  With SWITCH_TIMEOUT at 0 the stream does not wait and plays A's packet at
  once.

If the held packets of B come to more than HOLD_LIMIT cells, the request ends
with the result ABORTED, the held packets are dropped, and the stream stays on
A. The held cells of all streams together are also limited, to 188 cells (the
256 cells, less the 8 kept for the prefetches, less 12 for each of the four
ports and 12 more), so that holding can never starve admission. A packet held
by several streams counts once for each of them. A held packet that would pass
this total aborts every request that holds it, in the same way. A request for
the stream's current flow cancels any pending request at once, and sets the
result to CANCELLED whether or not a request is pending. A request for the
flow already pending is ignored. A request for another flow replaces a pending
one, whose held packets are dropped, and the result is left as it was. A
request to a disabled stream is ignored. HOLD_LIMIT is checked as each packet
is held, and a wait keeps the SWITCH_TIMEOUT that was in force when it began.

Resets
------

Each reset is synchronized inside the block and released two edges of its
clock after its pin rises. A reset pin must be low at two or more rising
edges of its clock with their setup and hold times met, which a pulse of
three cycles always is. The reset pins close the port handshakes at once:
while ``rst_n`` is low every ``sN_axis_tready`` and ``mN_axis_tvalid`` is low,
and while ``presetn`` is low ``pready`` is low.

A core reset alone empties the buffer, the queues and the merge entries,
clears the counters and the registers on ``clk`` (all but the APB slave), and
keeps every TREADY and TVALID low until two cycles after the pin rises. After
every core reset, power-up included, each ingress discards beats up to and
including the first TLAST, because the classifier may resume in the middle of
a packet. An egress that was in the middle of a packet when the reset came
sends one beat with TLAST high and TKEEP zero as soon as its port is ready
again, so that the receiver never joins two packets. A receiver must discard a
beat whose TKEEP is zero. The record of an open packet is kept through a core
reset alone and cleared when both resets are low together for at least four
cycles of a running ``clk``, as at power-up, so no such beat follows a full
reset. ``clk`` must run while ``rst_n`` is low.

An APB access in progress waits, with PREADY low, until the core is out of
reset, and then completes. The registers take no access for 32 cycles of
``clk`` after the core reset ends. They raise a busy flag at every core reset
and keep it up until the slave's synchronized copy of it has come back, so
the slave sees every core reset, however short. It neither starts nor
finishes an access while its copy is up, and ``rst_n``, the core's reset
synchronizer and the flag keep PREADY low until the copy has arrived. An
access that the core reset cut is therefore carried out again and its write
holds. Such an access completes about ten ``pclk`` cycles after ``rst_n``
rises (at most 104 cycles of ``clk`` in bench run ``core_reset``). Only an
access whose completing ``pclk`` edge comes less than 5 ns after ``rst_n``
falls (the 4.5 ns output budget and 500 ps inside the block) can still
complete, and the core reset then undoes its write.

An APB reset alone returns the slave to idle and leaves traffic running. The
registers keep their values.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read as 0. An
access to an address not listed, a write to a read-only register, or an
access to a per-flow register of a flow at or above ``NUM_FLOWS`` ends with
PSLVERR high, writes nothing and reads 0. Every counter is 32 bits, counts up
and wraps, and is cleared only by a core reset. A read returns the counter as
it was in the cycle in which the read is performed, without an event of that
cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D534601
     - Block identifier
   * - 0x004
     - PARAMS
     - RO
     -
     - [7:0] ``NUM_FLOWS``, [15:8] streams (64), [24:16] cells (256)
   * - 0x008
     - FREE_CELLS
     - RO
     - 256
     - [8:0] cells that are free or waiting in a writer's prefetch. A
       packet's cells return when the done of its last reader is applied
       (see Egress share). An egress port reads up to three packets ahead of
       the beats it sends, so with a port stopped the count can read up to
       those packets' cells high
   * - 0x010
     - RESYNC
     - RW
     - 4
     - [3:0] consecutive late packets that restart a flow's entry (0: never)
   * - 0x014
     - SWITCH_TIMEOUT
     - RW
     - 4096
     - [15:0] cycles a stream waits for the new flow's first RAP
   * - 0x018
     - HOLD_LIMIT
     - RW
     - 64
     - [8:0] largest number of cells held for a pending switch
   * - 0x020 + 4N
     - EGRESS_DROP[N]
     - RO
     - 0
     - Packets left out of egress port N's streams because the port was full
   * - 0x030 + 4N
     - EGRESS_CELLS[N]
     - RO
     - 0
     - [8:0] cells queued for egress port N's streams, as the egress share
       counts them
   * - 0x100 + 4s
     - STREAM_MAP[s]
     - RW
     - 0
     - [31] enable, [6:0] flow. Reads the value last written. The flow
       that the stream plays after a switch is SWITCH[22:16]. A flow at or
       above ``NUM_FLOWS`` can be written, and no packet matches it
   * - 0x200 + 4s
     - SWITCH[s]
     - RW
     - 0
     - Write: [6:0] target flow. Read: [6:0] pending flow (the last
       requested flow while [8] is 0), [8] pending,
       [9] holding, [11:10] last result (0 none, 1 SWITCHED, 2 ABORTED,
       3 CANCELLED), [22:16] current flow, [31] enabled. A request to a
       flow at or above ``NUM_FLOWS`` stays pending
   * - 0x300 + 4s
     - SENT[s]
     - RO
     - 0
     - Packets sent on stream s
   * - 0x400 + 0x40N + 4c
     - PORT_COUNT[N][c]
     - RO
     - 0
     - Counter c of ingress N, in the order RX, ACCEPTED, DUPLICATE, LATE,
       BAD_FLOW, NO_STREAM, MALFORMED, SHORT, OVERSIZE, ADMIT_DROP, EGRESS_FULL
       (c = 0 to 10)
   * - 0x800 + 4f
     - FLOW_ACCEPTED[f]
     - RO
     - 0
     - Packets of flow f counted as ACCEPTED
   * - 0xA00 + 4f
     - FLOW_DUPLICATE[f]
     - RO
     - 0
     - Duplicates of flow f dropped

An APB transfer completes with PREADY high after about four ``pclk``
cycles of its access phase, because the request and its answer each cross a
two-stage synchronizer. Register writes take effect in one ``clk`` cycle, in APB order.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two ports with packets of one flow in the same cycle
     - Decided one after the other, each seeing the first. Which goes first is free.
   * - STREAM_MAP write while the stream's flow delivers packets
     - A packet accepted before the write's cycle is queued for the old binding and dropped by the write, unless the egress port has already taken it from the queue (see Egress share). Which packets fall before the write is free.
   * - SWITCH write at a packet boundary of the stream
     - The request applies from the next RAP decision. A RAP packet of B accepted before the write is not held.
   * - Two SWITCH writes to one stream
     - The second replaces the first, or is ignored if it names the same flow.
   * - A packet accepted for a full egress port while the port's done for a packet that it has finished reading is still waiting
     - The check may or may not see the cells of the packet that was read. Which it sees is free until the done is applied.
   * - Counter read while it counts
     - The value before the events of the read's cycle.
   * - Packets of two streams of one egress port
     - Each stream's packets leave in acceptance order. Between streams the port follows acceptance order over the last 16 packets accepted for it (see Order between streams), and the order is otherwise free.
   * - APB access while ``rst_n`` falls
     - Carried out again once the core has settled, unless its completing ``pclk`` edge comes less than 5 ns after ``rst_n`` falls. Such an access completes, and a write is undone by the reset.
   * - Packets of a flow with no enabled stream
     - Dropped and counted as NO_STREAM. The flow's merge entry is still updated.

Latency
-------

The first beat of a packet of a flow with no switch pending leaves an idle
egress port at most 30 cycles after it entered the ingress port, even when
the other three ingress ports start packets for other egress ports in the
same cycle, and those egress ports are busy or behind on packets that start
on the same bank.
