Hackberry-MSF design plan
=========================

Hackberry-MSF is one slice of a media gateway's switching fabric, closed flat
on ASAP7 at 1.0 GHz. This document is its specification: the data path, the
rules of each unit, the clocks and resets, the floorplan and the budgets.
What is seen at the ports and registers is in the interface document
(Hackberry-MSF interface).

Data path
---------

A packet enters on one of four ingress ports, is parsed, and is written at
one beat per cycle into cells of the shared buffer while the seamless merge
decides whether it is a new packet of its flow. An accepted packet is linked
behind its flow's previous packet and counted into every output stream that
is bound to the flow. Each egress port serves its 16 streams in acceptance
order and reads the packet's cells back out of the buffer into a reorder buffer, from
which the beats leave in order at one beat per cycle. One stored copy serves
every stream of the flow, so a cell carries a reference count.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingress x4
     - ``msf_ingress``
     - Input register, header parser, admission, cell writer
   * - Seamless merge
     - ``msf_merge``
     - Flow-table pipeline for ST 2022-7 duplicate removal
   * - Packet buffer
     - ``msf_buffer``
     - Eight bank wrappers, slot counter, write and read crossbars, read
       allocator
   * - Cell manager
     - ``msf_cell_mgr``
     - Free bitmap, prefetches, admission, cell descriptors, release walker
   * - Switch controller
     - ``msf_switch``
     - Packet reference counts and links, flow tails, 64 output streams,
       schedulers, switch requests
   * - Egress x4
     - ``msf_egress``
     - Reader, reorder buffer, output register
   * - Control
     - ``msf_apb``, ``msf_csr``
     - APB slave on ``pclk``, registers and counters on ``clk``
   * - Wrappers
     - ``msf_sync``, ``msf_reset_sync``, ``msf_clock_gate``,
       ``msf_bank_ram``, ``msf_flow_ram``
     - Synchronizers, clock gates and SRAMs

Cells and the crossbar
----------------------

The buffer holds 256 cells of 128 bytes. A cell is eight beats of 16 bytes,
and beat k of a cell is stored in bank (s + k) mod 8 at the cell's index,
where s is the cell's start bank. Each of the eight banks is a 256 x 128
single-port SRAM (``fakeram_256x128``), so one bank row holds one beat of
every cell.

A free-running 3-bit slot counter t gives writer w the bank (t + w) mod 8 in
every cycle. The four writers therefore hold four adjacent banks and walk
them in ascending order, one a cycle, and a gap-free packet is written at one
beat per cycle whatever bank its first beat lands on. After a gap in TVALID
inside a cell the writer waits until its slot comes round to the next beat's
bank, which costs at most seven cycles.

The other four banks, (t + 4) to (t + 7), are read. One cycle ahead, the read
allocator matches the four readers to those banks from the beats that each
still needs, oldest beat first, with a priority between readers that rotates
every cycle, except that a reader whose scheduler holds five or more packets
in its order goes first, the one with the most first (above ten they count
as equal). That reader has fallen behind, and going first lets it catch up
and read its multicast packets together with the others again. A reader
whose output waits for the first beat of a packet (output register empty
after a last beat, and that beat neither in the reorder buffer nor in
flight) goes before that until the beat is granted, so that readers behind
cannot hold up the first beat of a packet past the latency limit. A greedy
match alone loses read slots when a reader's only requested bank goes to a
reader that could have taken another one, so one augmenting move follows:
the first reader left without a bank takes a bank from a reader that also
wants a bank still free, and that reader moves to the free bank. A first
reader that waits for a first beat is never moved, so its first beat waits
at most for one read window of its bank. It registers the match as one-hot selects, and each select is
ANDed with its reader's valid before it is registered, so that an idle read
multiplexer outputs constant zero. The bank is read in the next cycle, and the
8:1 read multiplexer takes the data into the reader's reorder register in the
cycle after. The reorder depth was set by the read-side cycle model
(run record "Read-side cycle model").

A beat that several readers need is read once for all of them. A cell has
exactly one beat in each bank, so the cell index names the beat of a read
bank. In the greedy match a bank that an earlier reader took stays open to a
later reader that asks it for the same cell, and both are granted it. The
augmenting move only takes a bank from a reader that reads it alone. Each
reader has its own 8:1 read multiplexer, so any number of readers can select
one bank in the same cycle. A reader without a grant can also join a read in
the cycle in which the bank is read, when the cell is one of its four oldest
tracked cells and it still needs that beat. Its select is registered beside
the grants, so the data arrives as for a grant. It joins only a beat that lies
inside its window less one entry and that it does not offer to the allocator
in that cycle, so that no beat is ever read twice for one reader.

Without the shared read, multicast can load one bank beyond its read slots.
If each ingress repeats a 17-beat packet to all four egress ports and 55 beats
that no stream reads, every packet starts on the same bank and puts three
beats there. Four readers then need 48 reads of that bank in every 72 cycles,
where only 36 can be made, and each port falls from its offered 94% to 71%.

Ingress
-------

Every input is registered at the port. The parser takes the flow ID from
TUSER on beat 0, checks the IPv4 header and reads its total length on beat 0,
checks the RTP header and reads the sequence number on beat 1, and decides
the random-access point on beat 2, as the interface document's Packets
section gives. The flow ID goes to the merge with beat 0, so that arbitration
and the flow-table read overlap beats 1 and 2, and the sequence number and
random-access flag follow after beat 2.

A packet is admitted at beat 0 only if 12 cells (1,536 bytes, the largest
packet) can be reserved for it beside the open reservations of the other
ports, so an admitted packet is never cut short by a full buffer. The cell
manager decides a cycle ahead, before it knows which ports start, so it
admits only while all four ports could start at once: 48 unreserved cells,
plus the 8 kept for the prefetches. Each cell
that the packet takes uses one cell of its reservation, and the rest is
returned when the packet ends. A packet that is dropped after beat 0 has its
written cells released at once and its remaining beats discarded. After a
core reset each ingress discards beats up to and including the first TLAST.

Seamless merge
--------------

The merge keeps one 64-bit entry per flow in a 128 x 64 single-port SRAM
(``fakeram7_128x64``): the expected sequence number, the 32-packet window,
the count of consecutive late packets and the random-access flag of the
newest accepted packet. Each entry has a valid bit in flip-flops, cleared by
the core reset, because SRAM contents are never assumed after power-up. The
decision rules are in the interface document, section Seamless merge. The
pipeline that applies them, its read priority, its write-back buffer and its
forwarding were model-checked before the RTL was written (Hackberry-MSF
protocol models).

A port's request is read as soon as its flow ID is known, so that the read
overlaps beats 1 and 2. A read whose sequence number and random-access flag
have not arrived by the decision stage decides nothing: the entry read is
discarded and the request is read again once they are there. A port that
pauses inside its header therefore never decides from an entry older than a
decision that another port made meanwhile, and it never holds up the other
ports' requests.

Cell manager
------------

A 256-bit free bitmap grants up to two cells per cycle, its lowest and
highest free bits, into a two-entry prefetch per writer. The prefetches leave
reset already full, writer w holding cells 2w and 2w + 1, and the bitmap
starts with the other 248 cells free. Filling them from the bitmap at two
cells a cycle would leave the last writer served without a cell when its
first packet after a core reset arrives.
Admission keeps 8 cells back (two for each writer's prefetch) beyond the
12-cell reservations, so that the cells in the bitmap always cover what the
open packets still need, and an admitted packet never waits for a cell that
sits in another writer's prefetch. Two
entries are needed because a one-beat last cell and the next packet's first
cell can be taken in consecutive cycles. Each cell has a descriptor (next
cell of its packet, start bank, index of its last beat, byte count of that
beat, first and last flags) and a complete flag that the writer sets when it
writes the descriptor. The egress ports share one descriptor read port in
turn. The release walker frees a packet by following its cells' links from
the first cell to the last. A release from the switch controller can reach a
packet whose writer has not finished it (after a switch, an abort or a stream
map write). When the walker meets a cell that is still being written, it
sets that release aside and goes on with the others, and comes back to it
later, so one paused sender never stops the return of cells to the bitmap.
Writer releases go first, and each writer's queue holds back its next release
while it is full.

Switch controller
-----------------

The switch controller keeps, for each packet and indexed by its first cell, a
reference count, the link to the next packet of its flow, its random-access
flag and its length in cells. It keeps the last packet of each flow and the
state of the 64 output streams: binding, queue head and count, and a pending
switch with its second queue.

When the merge accepts a packet of flow F, its reference count is set to the
number of streams that will read it: the enabled streams bound to F, and the
streams with a switch pending to F that are already holding or for which this
packet starts a random-access point. A count of zero drops the packet. The
packet is linked behind F's last packet only while some stream still holds
that packet, which is checked in the same read-modify-write slot as the last
packet's decrements. The flow's last-packet pointer has a valid bit that is
cleared in the slot where that packet's count reaches zero, so a cell that
has been freed and reused by another flow is never taken for F's tail. Every
stream of F with an empty queue takes the new packet as its head. A link is
therefore never written into a cell that has been freed and reused.

Each egress port counts the cells queued for its streams, and a packet that
would take a port past 48 cells is left out for all of that port's streams,
as the interface document's Egress share section gives. The packet table
keeps each packet's length in cells, so that a read-out or a drop takes the
same amount off its port as the acceptance added. The four shares and the
admission margin together come to 248 of the 256 cells, so a port that has
stopped can never hold cells that admission needs for the others.

Each egress port has a scheduler over its 16 streams that offers the next
packet one packet ahead. It keeps an order of 16 entries, the stream of every
packet accepted for the port, and offers the stream named first, so that all
ports take the packets that they share in the same order. A packet that finds
the order full, a second stream of the port taking the same packet, the held
packets that a switch moves onto a stream, and the packet of a stream that
is not ready when its entry reaches the head are counted per stream as
untracked (four bits, held at 15 until the stream's queue is empty). Streams
with untracked packets take every other offer while the order has work too,
so neither can wait for ever. An entry that arrives while the order is empty
is the head at once. With the order empty the scheduler falls back to
round-robin, whose pointer moves only with the offers that the order did not
make. Taking it moves the stream's head along the
link. When the egress port has read all beats of a packet out of the banks,
one reference is dropped, and at zero the packet's cells are released. A
switch, a held-cell abort or a stream map write drops the queued packets by
walking their links and dropping one reference of each.

The operation stage applies one accept, take, done or drop a cycle, and
accepts go first. A packet read by one stream needs three operations, so with
all four ingress ports busy the stage keeps up only with packets of 12 beats
(177 bytes) or more. With shorter packets the takes and dones wait. The take
and done queues therefore have back-pressure. A scheduler offers a packet
only while its port's take queue has room, and an egress port holds a
finished packet's done until its done queue has room and takes no new packet
meanwhile.
The egress ports then pause between packets, and no reference is lost.

Egress
------

The reader takes a packet from the scheduler, reads its cells' descriptors,
and asks the read allocator for the beats of every complete cell in its
window. Beats enter the reorder buffer in any order and leave it in order,
and each entry is freed as its beat leaves. TUSER carries the stream index,
TKEEP the last beat's byte count, and every output leaves a flip-flop. A flag
with no reset records a packet left open, and after a core reset the egress
closes it with one beat whose TLAST is high and TKEEP is zero.

Control
-------

The APB slave on ``pclk`` passes each access to the ``clk`` domain by a
four-phase request and acknowledge, each through a two-stage synchronizer,
with the address and data held stable meanwhile. PREADY stays low until the
access is done. The registers raise a busy flag during a core reset and for
32 cycles after it, and keep it up until the slave's copy of it, taken through
a third synchronizer into ``pclk``, has come back through a fourth, so that a
reset pulse shorter than a ``pclk`` period still reaches the slave. The slave
neither starts nor finishes an access while its copy is up, so an access that
a core reset cuts is carried out again afterwards. The slave starts an access
whenever PSEL is high and it has none open, in the access phase too.
``rst_n``, the core's reset synchronizer and the busy flag also gate PREADY
directly, because the copy arrives two ``pclk`` edges late. The registers
and counters are listed in the interface document.

Clocks, resets and test
-----------------------

All core logic runs on ``clk`` (1.0 GHz). The ``pclk`` domain (100 MHz,
asynchronous) holds only the APB slave. Every crossing goes through
``msf_sync`` or is data held stable under a synchronized handshake.

Each reset passes through ``msf_reset_sync``, two flip-flops on its clock,
and the logic uses the result as a synchronous reset, because ASAP7's scan
flip-flops have no asynchronous reset. Every stream port has a synchronizer
of its own beside its outputs, and its TREADY or TVALID is gated by the raw
pin, that synchronizer's second stage and a registered copy of the core's
synchronized reset. No port therefore transfers from the edge at which its
reset pin falls until the synchronous reset behind it has ended, also after
a pulse of only two edges. The APB slave's PREADY is gated the same way by
``presetn``. In ``test_mode`` the synchronizers are bypassed.

Full scan uses mux-D scan flip-flops in 16 chains, stitched by placement after
the first global placement: fifteen chains of ``clk`` registers and one of
``pclk`` registers, so that no chain crosses a domain. Clock gates sit behind
``msf_clock_gate``, whose test enable is ``scan_en``. Coarse gates near the
root of the clock tree serve each ingress, each egress port's reorder buffer,
each egress port's control logic and output register, the cell tables, the
stream tables, and the counters with the configuration registers. Each enable
comes straight from a flip-flop on the ungated clock. Synthesis adds the fine
gates below them.

An egress port's control gate is open while the port holds a packet, a
descriptor, a read or a beat, and for three cycles after, so that registers
that copy others settle before it closes. A packet offered to an idle port
opens it in the next cycle, and the port takes the packet only in a cycle
whose clock edge the gate passes, which costs one cycle of latency from idle.
The configuration registers are written only in the cycle after an access is
accepted, and the counter gate opens for it. The packet buffer's read data
registers load only when their port reads a bank.


Floorplan
---------

The core is a rectangle of 1.6:1 that the standard cells (with scan
flip-flops) and the macros of the frozen RTL fill to 46%. Its size was
derived once, at the RTL freeze (below), and the floorplan gives the die and
the core as fixed figures from then on. The eight banks stand upright
in one row across the middle of the core, as four mirrored pairs (``MY`` and
``R0``) whose pin edges face a shared channel, because every pin of
``fakeram_256x128`` is on its left edge. The write multiplexers and the first
read-multiplexer level sit in those channels. The flow table stands west of
the row, beside the merge pipeline. Ingress ports are on the west edge and
egress ports on the east edge, port 0 northmost, and APB, clocks, resets,
test and scan enter at the north edge. No macro is rotated by 90 degrees.

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has rails
on M1 and M2, vertical M5 straps that also cross the banks' M4 supply pins,
and an M8 and M9 mesh. Via stacks join the M5 straps to M8, and each stack's
M7 piece is one cut wide and reaches 11 nm past its end cuts, because the
kit's rule deck asks that much M7 enclosure of V7 where its via rule gives
none. A script writes the manufacturability rules from the
installed kit into one rules file that the flow applies: clock trunks on M6
and M7, one site of padding on each side of every cell with five or more
signal pins, and one track in four on M6 and M7 kept free for chip routing.
A signal pin is any pin that is not a supply pin, so the clock pin counts and
every scan flip-flop is padded. The trunk of a clock is found by walking its
tree from the port: every net down to each coarse clock gate, each gate's
output net, and the nets of the first buffer level below it.
The floorplan check in CI holds the placed design to these targets.

The M8 and M9 straps are 1.6 um wide on a 10.24 um pitch, and the chip feeds
them from above, not along their whole length. The slice sits under the
chip's flip-chip bump array, taken here as a 40 um pitch in both directions
with VDD and VSS alternating as a checkerboard, the first bump 20 um inside
the die's south-west corner. Each rail therefore has a bump every 80 um along
a row and every 40 um between rows, about 30 over the slice. A bump's pad is
16 um across and touches the M9 straps of its rail that lie under it, or the
nearest one where none does. Each such strap gets three feed points, at the
bump's height and 6 um either side. With straps every 20.48 um the drop
reached 5.1% on VDD and 6.9% on VSS (run record "Second sign-off, by
groups"), so the pitch was halved.
``scripts/feed_points.py`` writes these points from the routed DEF into the
sign-off configuration, so they follow the outline. The drop limit of 3% per
rail is the slice's own share. The chip's drop from its bumps down is not
part of it.

Budgets
-------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Uncertainty (hold, setup)
   * - ``clk``
     - ``func``
     - 1.0 ns
     - 10 ps, 30 ps
   * - ``pclk``
     - ``func``
     - 10 ns
     - 10 ps, 30 ps
   * - both
     - ``shift``
     - 10 ns
     - 10 ps, 30 ps

Port budgets count from the mean clock arrival at the port registers:
ingress 400 ps in and out, egress 500 ps, APB 4.5 ns, every port 4.5 ns in
``shift``. Timing is signed off with 5% OCV at SS and FF, and the two SRAM
masters carry a further 10% because they have only a typical view. Every
figure that rests on those views is an estimate.

The reset pins are asynchronous. In ``func`` each keeps a bound of two cycles
of its own clock from the pin (2 ns for ``rst_n``, 20 ns for ``presetn``),
which covers its gates into TREADY, TVALID and PREADY, and its hold is not
timed. In ``shift`` they get the 4.5 ns input delay of every port.

.. list-table:: Latency, first beat in to first beat out
   :header-rows: 1

   * - Step
     - Cycles after beat 0 is taken
   * - Merge request from the port register
     - 1
   * - Decision and hand-off to the switch controller, uncontended
     - 4
   * - Each port served ahead of it in the merge
     - +1
   * - Accept to the packet offered to the egress port
     - +3
   * - First cell complete (beats 0 to 7 written, descriptor written)
     - 10
   * - Descriptor read, match and bank read, rotation, output register
     - about 7, plus waits for the descriptor port and the bank

With every wait at its bound, the sum is 27 cycles: the packet is served
fourth in the merge and offered at cycle 11, the shared descriptor port
answers by 16, the needs are registered at 17, the bank and the rotating
priority can hold the first beat for 7 more cycles (24), and the bank read,
the reorder register and the output register take 3. Accepts take priority
over reference-count decrements in the switch controller, so they never wait
behind them. The bench's latency run measures 26 cycles in the contended case
(all four ports start a packet in the same cycle, at every slot phase)
against the limit of 30. The wait for the bank holds whatever the depth of
the other readers, because a reader that waits for a first beat goes first
among them and keeps its bank, and readers that wait together take the first
place in turn within the bank's four read cycles. With three egress ports
behind on multicast packets that start on the same bank, the run measures 25
cycles.

.. list-table:: Size at the first synthesis
   :header-rows: 1

   * - NUM_FLOWS
     - Cells
     - Registers
   * - 32
     - 164,249
     - 47,658
   * - 64
     - 174,764
     - 50,029
   * - 96
     - 186,831
     - 52,408

``NUM_FLOWS`` is 32, its lowest setting. The first estimate of about 50,000
instances was corrected at trial synthesis to about 180,000 cells, because
every setting gave 164,000 to 187,000 cells (about 48,000 to 52,000
registers), and the limits' cell ceiling is twice the corrected size. The
registers come from tables that the plan keeps in flip-flops: four reorder
buffers of four cells (16,384 data bits), 256 cell descriptors with four
write ports, the packet table, 64 output streams and 232 counters of 32 bits.
ASAP7's scan flip-flops have only an inverted output, so about half of the
registers also need an inverter. Nothing is padded or cut to reach a size
(run record "Size and NUM_FLOWS").

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 5ca4b0f, with the egress share and the shared
bank reads. Its synthesis gives the figures below, and they set the outline
for good. At 46% utilization and 1.6:1, 44,651 um2 of cells and macros need
a core of 97,067 um2, 394.1 x 246.3 um. Whole sites (0.054 um) and rows
(0.27 um) bring that to 7,297 sites by 912 rows, 394.04 x 246.24 um. The core
starts 4.05 um (75 sites, 15 rows) from the die's lower left corner, and the
die leaves about 4 um beyond the core on the other two sides.

.. list-table:: Frozen RTL and outline
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 181,032, of which 50,137 registers
   * - Cell and macro area after synthesis
     - 40,750 um2 (macros 11,352 um2)
   * - Cells and macros with scan flip-flops
     - 44,651 um2
   * - Core
     - 394.04 x 246.24 um (1.600:1), from (4.05, 4.05) um, 46.02% utilization
   * - Die
     - 402.09 x 254.31 um (1.581:1), 102,256 um2

After the freeze, a change to the RTL needs a reason from a report, a review
or a failing test, and each one is written in the runs folder (run record
"Changes after the RTL freeze"). These changes were made:

.. list-table:: Changes since the RTL freeze
   :header-rows: 1

   * - Change
     - Reason
   * - An egress port holds a finished packet's done until the switch
       controller's done queue has room
     - Bench run ``merge``: done pulses were lost with 64-byte packets on all
       four ports
   * - A packet's first cell counts among its 12 reserved cells
     - Bench run ``errors``: a packet was dropped against the admission rule
   * - Coarse clock gates over each egress port, the configuration registers
       behind the counter gate, and registers that load only on a change
     - Idle-power report: 23% of the workload's power at idle, limit 15%
   * - Every writer's cell prefetch leaves reset full
     - Bench run ``reset_start``: TREADY fell inside a gap-free packet after
       a core reset
   * - One register queue module for the cell manager and the switch
       controller
     - The same FIFO stood in two files under two names
   * - A reset synchronizer beside every stream port, whose second stage
       gates TREADY and TVALID with the pin
     - Bench run ``core_reset``: a reset pin low at exactly two edges let
       ports transfer one edge before the synchronous reset ended
   * - The registers' settled flag synchronized into ``pclk``, and PREADY
       gated by it and by ``rst_n``
     - Bench run ``core_reset``: an APB write completed during a core reset,
       which then undid it
   * - Switch waits end once the deadline has passed, and at once for a
       SWITCH_TIMEOUT of 0
     - Bench run ``switching``: with SWITCH_TIMEOUT 0 a stream waited about
       65,536 cycles
   * - Each egress scheduler follows acceptance order, and the read
       allocator lets the port furthest behind go first
     - Bench run ``multicast``: after egress back-pressure, multicast
       packets on one start bank were left out at 0.89 of line rate
   * - The registers' busy flag, held until the APB slave's copy returns, in
       place of the settled flag, and PREADY gated by it and by the core's
       reset synchronizer
     - Bench run ``core_reset``: writes completed after core reset pulses of
       2 to 20 cycles and were lost
   * - A reader that waits for a packet's first beat keeps the first place
       until the beat is granted, and the allocator never moves it
     - Bench run ``latency``: a packet into an idle egress port waited up to
       41 cycles beside ports behind on its start bank
   * - The release walker loads the next writer chain in the cycle that
       frees the last cell of the one before, and a writer holds its release
       while its queue is full
     - Bench run ``errors``: cells were never freed after runs of one-beat
       SHORT packets on all four ports

The layout flow changed five times after the freeze without touching the
RTL: the M7 via pieces of the power grid were lengthened for the rule deck,
the die and core were fixed at the freeze's figures, and the global router no
longer counts the reserved tracks twice (run record "Global route without
overflow"). The padding and trunk rules were then applied in full (run record
"Padded scan flops and the whole clock trunk"), and the ECO stage repairs
hold from the reset pins as the ``shift`` mode times it (run record "Layout
of the mended RTL"). The floorplan keeps the freeze's die and core, and the
outline check reports the utilization that the current netlist gives inside
them (46.88% with 45,489 um2 after the changes, floorplan of run record
"Second mends: short core resets, first-beat priority, release queues").

Unit interfaces
---------------

The units meet only at the signals of ``msf_top``, and the names below are
theirs. Every unit runs on ``clk`` with the synchronized core reset
``rst_core_n`` as its synchronous reset, except ``msf_apb`` on ``pclk``.
A pulse is high for exactly one cycle. Unless a row says otherwise, an
output comes from a flip-flop, and an input may be used in the cycle in which
it is high. Types and codes are in ``msf_pkg``.

Writers and the buffer
~~~~~~~~~~~~~~~~~~~~~~

``slot`` is the free-running 3-bit slot counter t of ``msf_buffer``, reset to
0. In a cycle in which ``wr_valid[w]`` is high, the buffer writes
``wr_data[w]`` into bank (t + w) mod 8 at address ``wr_cell[w]``. The ingress
computes the bank itself from ``slot``, so beat k of a cell whose first beat
went to bank s must be presented exactly when (t + w) mod 8 equals
(s + k) mod 8. ``wr_valid``, ``wr_cell`` and ``wr_data`` come from the
writer's flip-flops, and the buffer places only the 4:1 write multiplexer
between them and the banks.

Cell allocation and admission
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``alloc_cell[w]`` is the head of writer w's two-entry prefetch and is valid
while ``alloc_valid[w]`` is high. ``alloc_take[w]`` pops it in that cycle. The
next entry is visible in the following cycle, so a writer can take a cell in
two consecutive cycles (review finding R2). The allocator refills the
prefetches with up to two cells per cycle, the lowest and the highest free
bits of the free bitmap.

``admit_ok[w]`` high means that writer w may start a packet in this cycle.
The cell manager raises it only when 12 cells can be reserved for every writer
that starts in the same cycle, beside the reservations that are still open.
``pkt_start[w]`` pulses when the writer accepts beat 0 of an admitted packet
and opens a reservation of 12 cells. Each ``alloc_take[w]`` inside the packet
uses one cell of it, the first cell too, which is taken with beat 0 a cycle
before ``pkt_start[w]``. ``pkt_end[w]`` pulses when the packet is finished
(written, cut or dropped) and returns the unused rest. A writer never takes a
13th cell for one packet.

Descriptors and releases from the writers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``desc_we[w]`` writes ``desc_data[w]`` (a ``cell_desc_t``) for cell
``desc_cell[w]`` and sets its complete flag. The flag is cleared when the cell
leaves a prefetch. A writer writes a descriptor once, in the cycle after the
cell's last beat was written, with ``next_cell`` set to the cell it has
already taken for the next beat (don't care when ``last`` is set).

``rel_valid[w]`` frees the chain of cells that starts at ``rel_cell[w]``. The
cell manager walks ``next_cell`` from there and frees each cell up to and
including the first with ``last`` set. A writer releases a packet only after
the descriptor of its last written cell is written with ``last`` set, and
never more often than once in five cycles. The cell manager queues these
releases four deep for each writer and returns ``rel_room[w]``, a registered
copy of the queue's room, and a writer holds its release while it is low.
The walker frees one cell a cycle and loads the next writer chain in the
cycle that frees the last cell of the one before, so four writers releasing
one-cell packets as fast as they can do not fill their queues.

Merge requests
~~~~~~~~~~~~~~

``mreq_valid[w]`` pulses in the cycle after beat 0 of every admitted packet
is taken, straight from the port register, carrying the
flow ID from TUSER (``mreq_flow``), the packet's first cell (``mreq_cell``)
and its length in cells (``mreq_cells``, from the IPv4 total length, rounded
up and limited to 12). ``minfo_valid[w]`` pulses once for the same packet,
while beat 2 is in the port register (or earlier at a TLAST that makes the
packet short), with the RTP sequence number (valid from beat 1 on), the random-access flag, and ``minfo_cancel`` set when the
packet is malformed or short. The merge answers with ``mresp_valid[w]`` and a
code from ``msf_pkg`` once for every request. A writer has at most one request
open. It holds TREADY low at beat 0 of the next packet until the answer has
come.

On ``RESP_ACCEPT`` the packet is already linked into its streams and readers
may start on its complete cells. On any other code the writer stops writing,
writes the descriptor of the current cell with ``last`` set, releases the
packet's chain, and discards the remaining beats up to TLAST.
``RESP_CANCEL`` answers a cancelled request. The merge does not count it,
because the ingress has counted the packet as malformed or short.

Accepted packets
~~~~~~~~~~~~~~~~

The merge hands each accepted packet to the switch controller with
``acc_valid`` and ``acc_ready`` (a transfer when both are high, and
``acc_valid`` leaves the decision register through a multiplexer), carrying the
ingress port, flow, first cell, length in cells and random-access flag. The
switch controller answers every transfer in order with ``accr_valid``. With
``accr_drop`` high no stream reads the packet, no reference is held, and the
merge answers the writer with ``RESP_NO_STREAM``. Otherwise the reference
count is set, the packet is linked, and the merge answers ``RESP_ACCEPT``.

``merge_ev_valid`` pulses once for every decided packet that was not
cancelled, with its port, flow and final code, for the counters.

Packets to the egress ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each egress port p the switch controller offers the next packet that the
port's scheduler chose: ``pkt_valid[p]``, its first cell ``pkt_cell[p]`` and
its stream index within the port ``pkt_stream[p]``. ``pkt_take[p]`` takes it
in that cycle, and the controller then removes it from the stream's queue and
offers the next. ``pkt_done_valid[p]`` pulses once for every taken packet,
with its first cell, when all its beats have been read out of the banks. It
drops one reference of the packet. The port may raise it only in a cycle
after one in which ``pkt_done_room[p]`` was high. The switch controller
raises ``pkt_done_room[p]`` from a flip-flop while the port's done queue has
at least three free entries, which covers the two dones that may already be
on their way. A finished packet keeps its slot in the egress port until its
done is posted, so a port whose dones wait takes no new packet once its
slots are full. ``sent_valid[p]`` pulses with the TLAST
beat of every packet that leaves the port, with its stream index, for the
counters. The closing beat after a core reset is not counted.

Descriptor reads
~~~~~~~~~~~~~~~~

Egress port p asks for the descriptor of ``dreq_cell[p]`` by holding
``dreq_valid[p]`` high until ``dresp_valid[p]`` pulses. To save a cycle on
the first cell of a packet, ``dreq_valid`` and ``dreq_cell`` may follow
``pkt_valid`` and ``pkt_cell`` through logic rather than come from a
flip-flop. The answer carries the
descriptor and its complete flag. The four ports share one read port in
turn, so an answer comes within five cycles. A port that gets an incomplete
descriptor asks again later.

Reads from the buffer
~~~~~~~~~~~~~~~~~~~~~

Each egress port describes its oldest needed beats to the allocator for the
four banks that the allocator matches in its next cycle, where read bank j is
bank (t + 5 + j) mod 8 and t is that cycle's slot. It computes them a cycle
ahead from ``slot``, in read-bank order. ``rd_need[j]`` is high when the port
needs a beat from read bank j, ``rd_need_cell[j]`` is the cell of its oldest
such beat, and ``rd_need_older[j][k]`` (for j not equal to k) is high when
that beat comes before the one of read bank k in the port's output order. The
allocator grants at most one bank to each port for the next cycle
(``rd_grant``, one-hot over the eight banks). Ports whose oldest beats of a
read bank are in the same cell can be granted that bank together. The beat's
data arrives on ``rd_data`` with ``rd_data_valid`` two cycles after the grant.

``rd_read[j]`` and ``rd_read_cell[j]`` come from flip-flops and show the reads
of the current cycle, where read bank j is bank (t + 4 + j) mod 8 and t is the
current slot. A port that sees no grant in this cycle may raise ``rd_join[j]``,
through logic, for a beat of that cell that it still needs, and the buffer
then selects that bank for the port as for a grant. The data arrives two
cycles after the join.

Packet releases from the switch controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a packet's reference count reaches zero, or a switch or a stream map
write drops packets that were queued, the switch controller passes each
packet's first cell to the cell manager with ``sw_rel_valid`` and
``sw_rel_ready``. The cell manager walks the chain as for a writer's release.
A release that reaches a cell that is not yet complete is set aside in one
of four parking slots, and the walker goes on with other releases until the
cell is complete.

Control registers
~~~~~~~~~~~~~~~~~

``msf_csr`` drives the configuration: ``resync_count``, ``switch_timeout``,
``hold_limit``, one-cycle write strobes for a stream map entry
(``cfg_map_we`` with stream, enable and flow) and for a switch request
(``cfg_switch_we`` with stream and flow). Status is read by setting
``stat_stream``; ``stat_data`` holds that stream's status word (the layout of
the SWITCH register on read) from the next cycle on. ``free_cells`` is the
number of cells in the free bitmap and the prefetches.

The event inputs (``ev_*``, ``merge_ev_*``, ``sent_*``) are pulses, and each
adds one to its counter. An event in the same cycle as a read of that counter
is not seen by the read.

APB crossing
~~~~~~~~~~~~

``msf_apb`` raises ``apb_req`` with ``apb_addr``, ``apb_wdata`` and
``apb_write`` held stable. ``msf_csr`` synchronizes the request, performs the
access once, and raises ``csr_ack`` with ``csr_rdata`` and ``csr_error`` held
stable. ``msf_apb`` synchronizes the acknowledge, ends the APB transfer, and
drops the request. ``msf_csr`` then drops the acknowledge, and the slave waits
for the synchronized acknowledge to fall before it raises the next request.
