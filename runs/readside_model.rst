Read-side cycle model
=====================

The reorder depth of the egress ports and the policy of the read allocator
were set with a cycle model of the buffer's read side, ``model/readside.py``.
It runs in about four minutes on four processes and prints each run as it
finishes, then the tables below::

    python3 model/readside.py

Result
------

With the allocator described below, a reorder buffer of 4 cells (32 beat
entries, 4,096 bits) per egress port sustains one beat per cycle on every
port for every required pattern. At 3 cells the random multicast pattern
loses 0.2% on its three oversubscribed ports (0.998, steady over 60,000
cycles). The plan's allocator, a plain greedy match in rotating reader order,
does not reach line rate at any depth: two ingress ports alternating two flows
onto two egress ports run at 0.981 with 4 cells, and random lengths at 0.993
to 0.997.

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
* The egress ports are always ready.

Left out: the merge and its flow table (a packet is offered to the egress
ports 10 cycles after its first beat is written), switch requests, streams
with pending switches, TVALID gaps at the ingress, and every reset. Patterns
whose egress ports are oversubscribed run with an unbounded cell pool, so that
one port's backlog does not drop packets that other ports would have sent.
The others use the 256-cell pool with admission.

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
   upwards. Each takes, among its requested banks that an earlier
   port has not taken, the one whose beat comes first in the port's output
   order. Two beats of one port never share a position, so no tie arises.
3. One augmenting move follows. The first port in the same order that got no
   bank, and that requests a bank held by a port which also requests a bank
   that is still free, takes the held bank, and the holder moves to the free
   bank. The held bank and the free bank are each chosen lowest j first.
4. The grant of each port (one-hot over the eight banks) is registered, and
   so are the match, the enables and the cells by read bank j. The enables
   and cells are mapped to their banks after the register, from a one-hot
   copy of the slot counter, which keeps that multiplexer off the match path.

Step 2 is four short priority stages, and step 3 is a 16-way priority pick.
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

Fixed patterns are measured over 20,000 cycles after 3,000, and the sweeps
over 2,000 cycles after 6,000, because a pattern that loads every read bank
in every cycle can never make up a beat lost while it settles. A port
sustains its target when its rate is within 0.002 of it. The target is 1.0,
or the offered rate where that is lower (even, and the light ports of the
random patterns).

Two patterns cannot run at line rate on every port, whatever the depth. In
even_multi every beat is read twice, and the even banks hold 9 of every 68
beats against 8 on the odd banks, so four ports at 1.0 would need 0.53 reads
per cycle from an even bank against the 0.5 that its four read slots in eight
cycles give. Their mean is bounded by 17/18 (0.944), which the model reaches
(busy 0.944 to 0.945), though the augmenting move shares it unevenly (0.937
to 0.949 at 3 cells). In rand_full every port is oversubscribed, so the four
read banks must be read in every cycle. It reaches 0.996 to 0.997 at 4
cells. Neither counts towards the chosen depth.

Rates with the chosen allocator
-------------------------------

Rate of egress ports 0 to 3 in beats per cycle, and busy, the share of the
four read slots per cycle that were used.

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
     - 0.810 0.809 0.809 0.809
     - 0.932 0.947 0.937 0.948
     - 0.937 0.947 0.944 0.949
     - 0.945 0.947 0.946 0.941
     - mean 0.944
   * - rand_uni
     - 0.938 0.752 0.270 0.945
     - 0.994 0.752 0.271 0.992
     - 1.000 0.752 0.270 1.000
     - 1.000 0.752 0.270 1.000
     - 1.000 0.753 0.270 1.000
   * - rand_multi
     - 0.915 0.917 0.489 0.925
     - 0.984 0.984 0.489 0.985
     - 0.998 0.998 0.489 0.998
     - 1.000 1.000 0.489 1.000
     - 1.000 1.000 0.490 1.000
   * - rand_full
     - 0.884 0.884 0.883 0.883
     - 0.971 0.975 0.974 0.971
     - 0.994 0.993 0.993 0.992
     - 0.997 0.997 0.997 0.996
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

With one cell the pairs patterns fill the pool, and admission then starves
ports 2 and 3. No ingress stalled for want of a prefetched cell in any run.
With this allocator no 256-cell run from two cells up dropped a packet, while
the greedy one dropped 41 to 703 packets in pairs.

The plan's greedy allocator, lowest port rate against its target:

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
it the model gives the rates of the tables above.

Sizes for the RTL
-----------------

Up to 7 tracked cells were used at 4 cells on the required patterns, and 8,
the model's limit, on even_multi. Positions behind the head stay below 32. The reorder buffer of 4 cells adds 16,384 data
flip-flops over the four ports, against 8,192 for 2 cells and 12,288 for 3.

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

Not checked
-----------

The model has not been compared with the RTL cycle by cycle. Its descriptor
port serves the egress ports in fixed turns and answers in the next cycle,
while the cell manager as built picks the requesting ports round-robin and
answers two cycles after the pick. Latency was not measured. The random
patterns use one fixed seed each, and the sweeps start all ports in the same
cycle only.
