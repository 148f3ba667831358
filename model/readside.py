#!/usr/bin/env python3
# Read-side cycle model

import argparse
import collections
import multiprocessing
import random
import sys
import time

BANKS = 8
PORTS = 4
BEATS_PER_CELL = 8
CELLS_PER_PACKET = 12
POOL_CELLS = 256

# Cycles from a packet's first beat write to its offer at the egress ports
ACCEPT_DELAY = 10

# Cycles from the last reference to the cells' return to the free bitmap
RELEASE_DELAY = 4

# Packets an egress port holds, the one being read and two ahead
PACKET_SLOTS = 3

# Cells with a known descriptor that an egress port can track
TRACKERS = 8

# Oldest tracked cells whose beats a port may take from another port's read
JOIN_TRACKERS = 4

# Beats past the reorder window for which a descriptor may be read ahead
LOOKAHEAD = 8

# How far behind an egress port is, for policies *_deepest: entries in its order, queued cells or queued
# cells of multicast packets, and the values from which a port counts as behind and above which ports
# count as equal
DEPTH_METRIC = ["order"]
DEPTH_CAP = [10]

DEPTH_FLOOR = [5]

# Whether a reader with no beat on its way out goes ahead of the one furthest behind
STARTING_FIRST = [True]

# Offers between two forced round-robin offers, for --escape
TOKEN_ESCAPE = [1 << 30]

# Stream tokens that an egress port keeps in acceptance order
TOKEN_DEPTH = [16]

# Cells that may be queued for one egress port's streams
EGRESS_SHARE = 48

DEPTHS = (1, 2, 3, 4)
POLICIES = ("augment", "share_join")

# Cycles from the needs that the egress ports register to the registered grant
ALLOCATOR_CYCLES = 1


class Cell:
    __slots__ = ("index", "start", "beats", "ready", "next", "last")

    def __init__(self, index):
        self.index = index
        self.start = 0
        self.beats = 0
        self.ready = None
        self.next = None
        self.last = False


class Packet:
    __slots__ = ("flow", "destinations", "beats", "length", "cells", "first", "references", "accepted")

    def __init__(self, flow, destinations, beats):
        self.flow = flow
        self.destinations = destinations
        self.beats = beats
        self.length = -(-beats // BEATS_PER_CELL)
        self.cells = []
        self.first = None
        self.references = len(destinations)


class Tracker:
    """A cell whose descriptor the egress port has read, with its beats' positions."""

    __slots__ = ("cell", "start", "beats", "base", "requested", "slot", "known")

    def __init__(self, cell, base, slot, known):
        self.known = known
        self.cell = cell.index
        self.start = cell.start
        self.beats = cell.beats
        self.base = base
        self.requested = 0
        self.slot = slot


class PacketSlot:
    __slots__ = ("packet", "beats", "arrived", "last_known")

    def __init__(self, packet):
        self.packet = packet
        self.beats = 0
        self.arrived = 0
        self.last_known = False


class CellManager:
    def __init__(self, pool):
        self.unbounded = pool is None
        self.free = collections.deque(range(pool or 0))
        self.issued = pool or 0
        self.prefetch = [collections.deque() for _ in range(PORTS)]
        self.reserved = [0] * PORTS
        self.pending_release = []
        self.refill_pointer = 0

    def take_free(self):
        if self.free:
            return self.free.popleft()
        if self.unbounded:
            self.issued += 1
            return self.issued - 1
        return None

    def available(self):
        if self.unbounded:
            return 1 << 30
        held = sum(len(entries) for entries in self.prefetch)
        return len(self.free) + held - sum(self.reserved)

    def refill(self, cycle):
        # Grant up to two cells a cycle into the prefetches
        granted = 0
        for offset in range(PORTS):
            writer = (self.refill_pointer + offset) % PORTS
            while len(self.prefetch[writer]) < 2 and granted < 2:
                index = self.take_free()
                if index is None:
                    return
                self.prefetch[writer].append((index, cycle + 1))
                granted += 1
        self.refill_pointer = (self.refill_pointer + 1) % PORTS

    def release(self, cycle, packet):
        when = cycle + RELEASE_DELAY + len(packet.cells)
        self.pending_release.append((when, [cell.index for cell in packet.cells]))

    def return_cells(self, cycle):
        keep = []
        for when, indices in self.pending_release:
            if when <= cycle:
                self.free.extend(indices)
            else:
                keep.append((when, indices))
        self.pending_release = keep


class Writer:
    def __init__(self, port, traffic):
        self.port = port
        self.traffic = traffic
        self.packet = None
        self.beat = 0
        self.gap = 0
        self.decided = False
        self.admitted = False
        self.cell = None
        self.previous = None
        self.stall_cycles = 0
        self.dropped = 0

    def waits_for_start(self):
        """The next beat out is a packet's first, and it is neither held nor in flight."""
        return (self.head in self.packet_starts and self.head not in self.valid_from
                and all(position != self.head for _, position, _ in self.in_flight))

    def step(self, cycle, model):
        manager = model.manager

        # Start the next packet after its gap
        if self.packet is None:
            self.gap, beats, flow = next(self.traffic)
            self.packet = Packet(flow, model.flow_map[flow], beats)
            self.beat = 0
            self.decided = False
        if self.gap > 0:
            self.gap -= 1
            return
        packet = self.packet

        # Admit at beat 0 against a reservation of 12 cells
        if not self.decided:
            self.decided = True
            self.admitted = manager.available() >= CELLS_PER_PACKET
            if self.admitted:
                manager.reserved[self.port] = CELLS_PER_PACKET
            elif model.measuring:
                self.dropped += 1

        # Take a cell at each cell boundary
        if self.admitted and self.beat % BEATS_PER_CELL == 0:
            prefetch = manager.prefetch[self.port]
            if not prefetch or prefetch[0][1] > cycle:
                if model.measuring:
                    self.stall_cycles += 1
                return
            index, _ = prefetch.popleft()
            manager.reserved[self.port] -= 1
            cell = Cell(index)
            cell.start = (cycle + self.port) % BANKS
            packet.cells.append(cell)
            if self.previous is not None:
                self.previous.next = cell
                self.previous.ready = cycle + 1
                self.previous = None
            if self.beat == 0:
                packet.first = cell
                packet.accepted = cycle
                model.accepts.append((cycle + ACCEPT_DELAY, packet))
            self.cell = cell

        # Write the beat into bank (t + w) mod 8
        if self.admitted:
            cell = self.cell
            cell.beats += 1
            if model.measuring:
                for port in packet.destinations:
                    model.offered[port] += 1
            if self.beat == packet.beats - 1:
                cell.last = True
                cell.ready = cycle + 2
                manager.reserved[self.port] = 0
                # Release a packet that no stream reads once it is written
                if packet.references == 0:
                    manager.release(cycle, packet)
            elif cell.beats == BEATS_PER_CELL:
                self.previous = cell

        self.beat += 1
        if self.beat == packet.beats:
            self.packet = None


class Egress:
    def __init__(self, port, depth, order="streams", held=PACKET_SLOTS):
        self.port = port
        self.order = order
        self.held = held
        self.entries = BEATS_PER_CELL * depth
        self.streams = {}
        self.stream_pointer = 0
        self.tokens = collections.deque()
        self.token_run = 0
        self.skipping = set()
        self.take = True
        self.slots = []
        self.frontier = None
        self.request = None
        self.response = None
        self.trackers = []
        self.head = 0
        self.tail = 0
        self.valid_from = {}
        self.in_flight = collections.deque()
        self.packet_starts = set()
        self.need = [None] * BANKS
        self.grant = None
        self.sent = 0
        self.most_trackers = 0
        self.stops = []
        self.joined = False

    def offer(self, cycle):
        flows = sorted(flow for flow, queue in self.streams.items() if queue and queue[0][0] <= cycle)
        if not flows:
            return None

        # Round robin over the streams with a packet ready, or the packet accepted first
        if self.order == "accepted":
            choice = min(flows, key=lambda flow: self.streams[flow][0][1].accepted)
        elif self.order == "tokens":
            # Drop a stale entry at the head of the order, then follow the head, else round robin
            # With --escape, every so many offers take the round robin while the order holds entries.
            if self.tokens and not self.streams.get(self.tokens[0]):
                self.tokens.popleft()
            self.token_run = self.token_run + 1 if self.tokens else 0
            if self.tokens and self.tokens[0] in flows and self.token_run % TOKEN_ESCAPE[0] != 0:
                choice = self.tokens.popleft()
            else:
                choice = next((flow for flow in flows if flow >= self.stream_pointer), flows[0])
                self.stream_pointer = choice + 1
        else:
            choice = next((flow for flow in flows if flow >= self.stream_pointer), flows[0])
            self.stream_pointer = choice + 1
        packet = self.streams[choice].popleft()[1]

        # An empty stream takes its flow again
        if not self.streams[choice]:
            self.skipping.discard(choice)
        return packet

    def compute_need(self):
        # Oldest unrequested beat of each bank inside the reorder window
        need = [None] * BANKS
        limit = self.head + self.entries
        found = 0
        for tracker in self.trackers:
            if tracker.base >= limit:
                break
            for beat in range(tracker.beats):
                if tracker.requested >> beat & 1:
                    continue
                position = tracker.base + beat
                if position >= limit:
                    break
                bank = (tracker.start + beat) % BANKS
                if need[bank] is None:
                    need[bank] = (position, tracker, beat)
                    found += 1
            if found == BANKS:
                break
        return need

    def join(self, cycle, reading):
        # Oldest cell first, then read-bank order
        # The beat offered to the allocator is left out, because the allocator may grant it in this cycle.
        # The window is one beat short, and a cell must have been known when the offers now at the allocator
        # were made, so the beat was offered then or has an older beat on its bank, and no later offer names it.
        limit = self.head + self.entries - 1
        for tracker in self.trackers[:JOIN_TRACKERS]:
            if tracker.known > cycle - 2:
                break
            for bank, cell in reading:
                beat = (bank - tracker.start) % BANKS
                position = tracker.base + beat
                if cell != tracker.cell or beat >= tracker.beats or position >= limit:
                    continue
                if tracker.requested >> beat & 1:
                    continue
                offered = self.need[bank]
                if offered is not None and offered[1] is tracker and offered[2] == beat:
                    continue
                tracker.requested |= 1 << beat
                self.in_flight.append((cycle + 2, position, tracker.slot))
                self.joined = True
                return

    def waits_for_start(self):
        """The next beat out is a packet's first, and it is neither held nor in flight."""
        return (self.head in self.packet_starts and self.head not in self.valid_from
                and all(position != self.head for _, position, _ in self.in_flight))

    def step(self, cycle, model):
        # Mark the beat granted for this cycle
        if self.grant is not None:
            position, tracker, beat = self.grant
            assert not tracker.requested >> beat & 1, "beat read twice"
            tracker.requested |= 1 << beat
            self.in_flight.append((cycle + 2, position, tracker.slot))

        # Register the needs from this cycle's state
        next_need = self.compute_need()

        # Join a read of another port's grant in this cycle
        self.joined = False
        if self.grant is None and model.late_join:
            self.join(cycle, model.reading)

        # Write arriving data into the reorder buffer
        while self.in_flight and self.in_flight[0][0] == cycle:
            _, position, slot = self.in_flight.popleft()
            self.valid_from[position] = cycle + 1
            slot.arrived += 1

        # Move the head beat into the output register unless the port is held not ready
        stopped = any(start <= cycle < start + length for start, length in self.stops)
        if not stopped and self.valid_from.get(self.head, cycle + 1) <= cycle:
            del self.valid_from[self.head]
            self.packet_starts.discard(self.head)
            self.head += 1
            if model.measuring:
                self.sent += 1

        # Take a descriptor answer
        if self.response is not None and self.response[0] == cycle:
            _, cell, complete = self.response
            self.response = None
            if complete:
                slot = self.frontier[0]
                if slot.beats == 0:
                    self.packet_starts.add(self.tail)
                self.trackers.append(Tracker(cell, self.tail, slot, cycle))
                self.tail += cell.beats
                slot.beats += cell.beats
                if cell.last:
                    slot.last_known = True
                    later = self.slots.index(slot) + 1
                    if later < len(self.slots):
                        following = self.slots[later]
                        self.frontier = (following, following.packet.first)
                    else:
                        self.frontier = None
                else:
                    self.frontier = (slot, cell.next)

        # Ask for the next descriptor while the window is short of cells
        if self.request is None and self.response is None and self.frontier is not None:
            if len(self.trackers) < TRACKERS and self.tail - self.head < self.entries + LOOKAHEAD:
                self.request = self.frontier[1]

        # Take a packet from the scheduler
        if self.take:
            packet = self.offer(cycle)
            if packet is not None:
                slot = PacketSlot(packet)
                self.slots.append(slot)
                if self.frontier is None and all(other.last_known for other in self.slots[:-1]):
                    self.frontier = (slot, packet.first)

        # Report packets whose beats have all left the banks
        for slot in [slot for slot in self.slots if slot.last_known and slot.arrived == slot.beats]:
            self.slots.remove(slot)
            model.done(cycle, slot.packet, self.port)

        # Retire the oldest cell once all its beats are requested
        if self.trackers:
            oldest = self.trackers[0]
            if oldest.requested == (1 << oldest.beats) - 1:
                self.trackers.pop(0)

        self.take = len(self.slots) < self.held
        self.most_trackers = max(self.most_trackers, len(self.trackers))
        return next_need


def greedy(order, banks, requests):
    grants = {}
    taken = set()
    for reader in order:
        choices = [bank for bank in banks if bank in requests[reader] and bank not in taken]
        if choices:
            bank = min(choices, key=lambda bank: requests[reader][bank][0])
            grants[reader] = bank
            taken.add(bank)
    return grants


def augment(order, banks, requests, grants):
    # Move one matched reader to a free bank so that an unmatched reader gets its bank
    taken = set(grants.values())
    holders = {bank: reader for reader, bank in grants.items()}
    for reader in order:
        if reader in grants:
            continue
        for bank in banks:
            if bank not in requests[reader]:
                continue
            holder = holders[bank]
            free = [other for other in banks if other in requests[holder] and other not in taken]
            if free:
                grants[holder] = free[0]
                grants[reader] = bank
                return grants
    return grants


def shared_greedy(order, banks, requests, prefer):
    # A bank already taken for the same beat is open to a later reader, which then shares its read
    grants = {}
    reading = {}
    for reader in order:
        wanted = requests[reader]
        joinable = [bank for bank in banks if bank in wanted and reading.get(bank) == wanted[bank][1].cell]
        free = [bank for bank in banks if bank in wanted and bank not in reading]
        choices = joinable if prefer and joinable else joinable + free
        if choices:
            bank = min(choices, key=lambda bank: wanted[bank][0])
            grants[reader] = bank
            reading.setdefault(bank, wanted[bank][1].cell)
    return grants


def shared_augment(order, banks, requests, grants, locked=None):
    # Only a reader that holds its bank alone can move to a free bank, and never the locked reader
    taken = set(grants.values())
    holders = collections.defaultdict(list)
    for reader, bank in grants.items():
        holders[bank].append(reader)
    for reader in order:
        if reader in grants:
            continue
        for bank in banks:
            if bank not in requests[reader] or len(holders[bank]) != 1:
                continue
            holder = holders[bank][0]
            if holder == locked:
                continue
            free = [other for other in banks if other in requests[holder] and other not in taken]
            if free:
                grants[holder] = free[0]
                grants[reader] = bank
                return grants
    return grants


def maximum(order, banks, requests):
    # Largest matching, then each reader's rank of preference in priority order
    best = None

    def search(index, taken, chosen, score):
        nonlocal best
        if index == len(order):
            key = (len(chosen), score)
            if best is None or key > best[0]:
                best = (key, dict(chosen))
            return
        reader = order[index]
        ranked = sorted(requests[reader], key=lambda bank: requests[reader][bank][0])
        for rank, bank in enumerate(ranked):
            if bank not in taken:
                chosen[reader] = bank
                search(index + 1, taken | {bank}, chosen, score - rank * 5 ** (PORTS - index))
                del chosen[reader]
        search(index + 1, taken, chosen, score - 4 * 5 ** (PORTS - index))

    search(0, frozenset(), {}, 0)
    return best[1]


class Model:
    def __init__(self, depth, pattern, policy, stages=ALLOCATOR_CYCLES, order="streams", held=PACKET_SLOTS):
        self.policy = policy
        self.stages = stages
        self.need_delay = [collections.deque() for _ in range(PORTS)]
        self.manager = CellManager(pattern.pool)
        self.flow_map = pattern.flow_map
        self.writers = [Writer(port, pattern.traffic(port)) for port in range(PORTS)]
        self.egress = [Egress(port, depth, order, held) for port in range(PORTS)]
        for port, start, length in pattern.stops:
            self.egress[port].stops.append((start, length))
        self.accepts = []
        self.offered = [0] * PORTS
        self.measuring = False
        self.granted_banks = [collections.deque([None] * stages, maxlen=stages) for _ in range(PORTS)]
        self.reads = 0
        self.deliveries = 0
        self.share = pattern.share
        self.late_join = policy.endswith("_join") or "_join_" in policy
        self.reading = []
        self.queued = [0] * PORTS
        self.most_queued = 0
        self.egress_drops = 0
        self.queued_multicast = [0] * PORTS

    def done(self, cycle, packet, port):
        self.queued[port] -= packet.length
        if len(packet.destinations) > 1:
            self.queued_multicast[port] -= packet.length
        packet.references -= 1
        if packet.references == 0:
            self.manager.release(cycle, packet)

    def hand_off(self, when, packet):
        # Leave a packet out for a port whose share it would overrun, or whose stream skips the flow
        skipped = []
        taken = False
        for port in packet.destinations:
            egress = self.egress[port]
            queue = egress.streams.setdefault(packet.flow, collections.deque())
            if packet.flow in egress.skipping:
                full = True
            elif self.share is not None and self.queued[port] + packet.length > self.share:
                full = True
                if queue:
                    skipped.append(egress)
            else:
                full = False
            if full:
                packet.references -= 1
                if self.measuring:
                    self.egress_drops += 1
                continue
            self.queued[port] += packet.length
            if len(packet.destinations) > 1:
                self.queued_multicast[port] += packet.length
            self.most_queued = max(self.most_queued, self.queued[port])
            queue.append((when, packet))
            if egress.order == "tokens" and len(egress.tokens) < TOKEN_DEPTH[0]:
                egress.tokens.append(packet.flow)
            taken = True

        # Skip the flow on a full port's stream with packets queued until it is empty
        # The flow's packets form one chain for all its streams, so such a stream cannot take a later packet
        # once another port has taken the one that it left out.
        if taken:
            for egress in skipped:
                egress.skipping.add(packet.flow)

    @staticmethod
    def read_banks(cycle):
        slot = (cycle + 1) % BANKS
        return [(slot + 4 + offset) % BANKS for offset in range(4)]

    def allocate(self, cycle):
        # Requests for the four banks read in the next cycle
        # Needs reach a later allocator stage a cycle old, and banks granted since they were made are left out.
        banks = self.read_banks(cycle)
        requests = {}
        for reader in range(PORTS):
            history = self.need_delay[reader]
            history.append(self.egress[reader].need)
            need = history.popleft() if len(history) >= self.stages else [None] * BANKS
            requests[reader] = {bank: need[bank] for bank in banks
                                if need[bank] is not None and bank not in self.granted_banks[reader]}

        # Match readers to banks with a rotating priority
        order = [(cycle + step) % PORTS for step in range(PORTS)]
        locked = None

        # Start the order at the port whose oldest packet was accepted first
        # Or at the port that is furthest behind, from DEPTH_FLOOR up to DEPTH_CAP
        if self.policy.endswith("_deepest"):
            if DEPTH_METRIC[0] == "order":
                metric = [len(egress.tokens) for egress in self.egress]
            elif DEPTH_METRIC[0] == "multicast":
                metric = self.queued_multicast
            else:
                metric = self.queued
            keys = [min(queued, DEPTH_CAP[0]) if queued >= DEPTH_FLOOR[0] else 0 for queued in metric]
            first = max(range(PORTS), key=lambda reader: (keys[reader], -order.index(reader)))
            # A reader whose next beat out is a packet's first, not yet granted, goes first
            starting = [reader for reader in order if requests[reader] and self.egress[reader].waits_for_start()]
            if starting and STARTING_FIRST[0]:
                first = starting[0]
                locked = first
            order = [(first + step) % PORTS for step in range(PORTS)]
        if self.policy.endswith("_oldest"):
            ages = [min((slot.packet.accepted for slot in egress.slots), default=1 << 40) for egress in self.egress]
            first = min(range(PORTS), key=lambda reader: (ages[reader], order.index(reader)))
            order = [(first + step) % PORTS for step in range(PORTS)]

        if self.policy == "maximum":
            grants = maximum(order, banks, requests)
        elif self.policy.startswith("share"):
            grants = shared_greedy(order, banks, requests, self.policy.startswith("share_prefer"))
            grants = shared_augment(order, banks, requests, grants, locked)
        else:
            grants = greedy(order, banks, requests)
            if self.policy == "augment":
                grants = augment(order, banks, requests, grants)
        return [(grants[reader], requests[reader][grants[reader]]) if reader in grants else None
                for reader in range(PORTS)]

    def step(self, cycle):
        # Hand accepted packets to the egress queues
        if self.accepts and self.accepts[0][0] <= cycle:
            keep = []
            for when, packet in self.accepts:
                if when <= cycle:
                    self.hand_off(when, packet)
                else:
                    keep.append((when, packet))
            self.accepts = keep

        grants = self.allocate(cycle)

        # Serve the descriptor port in turn
        turn = self.egress[cycle % PORTS]
        if turn.request is not None and turn.response is None:
            cell = turn.request
            complete = cell.ready is not None and cell.ready <= cycle
            turn.response = (cycle + 1, cell, complete)
            turn.request = None

        needs = [egress.step(cycle, self) for egress in self.egress]

        for writer in self.writers:
            writer.step(cycle, self)
        self.manager.refill(cycle)
        self.manager.return_cells(cycle)

        # Register grants and needs
        for port, egress in enumerate(self.egress):
            egress.need = needs[port]
            if grants[port] is None:
                egress.grant = None
                self.granted_banks[port].append(None)
            else:
                egress.grant = grants[port][1]
                self.granted_banks[port].append(grants[port][0])
                if self.measuring:
                    self.deliveries += 1
        reading = {grant[0]: grant[1][1].cell for grant in grants if grant is not None}
        self.reading = [(bank, reading[bank]) for bank in self.read_banks(cycle) if bank in reading]
        if self.measuring:
            self.reads += len(self.reading)
            self.deliveries += sum(egress.joined for egress in self.egress)

    def run(self, warmup, window):
        for cycle in range(warmup):
            self.step(cycle)
        self.measuring = True
        for cycle in range(warmup, warmup + window):
            self.step(cycle)
        return {
            "rates": [egress.sent / window for egress in self.egress],
            "offered": [count / window for count in self.offered],
            "stalls": sum(writer.stall_cycles for writer in self.writers),
            "drops": sum(writer.dropped for writer in self.writers) + self.egress_drops,
            "queued": self.most_queued,
            "shared": 1 - self.reads / self.deliveries if self.deliveries else 0.0,
            "trackers": max(egress.most_trackers for egress in self.egress),
            "busy": self.reads / (4 * window),
        }


class Pattern:
    def __init__(self, flow_map, traffic, pool, bound=1.0, required=True, nominal=None, share=None):
        self.flow_map = flow_map
        self.nominal = nominal
        self.traffic = traffic
        self.pool = pool
        self.bound = bound
        self.required = required
        self.share = share
        self.stops = []


def fixed_traffic(beats, gap, flows, first_gap=None):
    def traffic(port):
        count = 0
        while True:
            lead = first_gap(port) if first_gap and count == 0 else (gap if count else 0)
            yield (lead, beats, flows[port][count % len(flows[port])])
            count += 1
    return traffic


def one_to_one(beats):
    flow_map = {port: (port,) for port in range(PORTS)}
    flows = {port: [port] for port in range(PORTS)}
    return Pattern(flow_map, fixed_traffic(beats, 0, flows), POOL_CELLS, nominal=[1.0] * PORTS)


def pairs(beats):
    # Ingress 2p and 2p+1 each alternate a flow to egress 2p and one to 2p+1
    flow_map = {}
    flows = {}
    for port in range(PORTS):
        first = port // 2 * 2
        flow_map[2 * port] = (first,)
        flow_map[2 * port + 1] = (first + 1,)
        flows[port] = [2 * port, 2 * port + 1]
    return Pattern(flow_map, fixed_traffic(beats, 0, flows), POOL_CELLS, nominal=[1.0] * PORTS)


def even_start(destinations, pool, bound=1.0, required=True):
    # Port w starts at cycle w, and a one-cycle gap after every 17-beat packet keeps the start banks even
    flow_map = {port: destinations(port) for port in range(PORTS)}
    flows = {port: [port] for port in range(PORTS)}
    nominal = [17 / 18 * sum(port in flow_map[flow] for flow in flow_map) for port in range(PORTS)]
    return Pattern(flow_map, fixed_traffic(17, 1, flows, first_gap=lambda port: port), pool, bound,
                   required=required, nominal=nominal)


def random_lengths(seed, fanouts, required=True):
    generator = random.Random(seed)
    flow_map = {}
    for flow in range(16):
        size = generator.choice(fanouts)
        flow_map[flow] = tuple(sorted(generator.sample(range(PORTS), size)))

    def traffic(port):
        local = random.Random(seed * 10 + port)
        while True:
            size = local.randint(256, 1500)
            yield (0, (size + 15) // 16, port * 4 + local.randrange(4))
    return Pattern(flow_map, traffic, None, required=required)


def bank_load(multicast_beats, filler, destinations, variant):
    # Each ingress repeats one multicast packet and filler that no stream reads, a multiple of 8 beats in all.
    # Every multicast packet then starts on the same bank, and staggered writers take turns through the period.
    start_bank, staggered = variant[:2]
    period = multicast_beats + sum(filler)
    assert period % BANKS == 0
    flow_map = {}
    for port in range(PORTS):
        flow_map[port] = destinations(port)
        flow_map[PORTS + port] = ()

    # Pause every ingress for a whole number of bank rotations before one period
    pause_period, pause = variant[3] if len(variant) > 3 else (None, 0)

    def traffic(port):
        offset = port * period // PORTS // BANKS * BANKS if staggered else 0
        yield (BANKS + (start_bank - port) % BANKS + offset, multicast_beats, port)
        for beats in filler:
            yield (0, beats, PORTS + port)
        count = 1
        while True:
            yield (pause if count == pause_period else 0, multicast_beats, port)
            for beats in filler:
                yield (0, beats, PORTS + port)
            count += 1

    nominal = [multicast_beats / period * sum(port in flow_map[flow] for flow in range(PORTS))
               for port in range(PORTS)]
    pattern = Pattern(flow_map, traffic, POOL_CELLS, nominal=nominal, share=EGRESS_SHARE)
    if len(variant) > 2:
        pattern.stops = variant[2]
        pattern.required = False
    return pattern


def every_port(port):
    return tuple(range(PORTS))


def port_pair(port):
    return (port // 2 * 2, port // 2 * 2 + 1)


def other_ports(port):
    return tuple(other for other in range(PORTS) if other != port)


PATTERNS = {
    "p257": ("257-byte packets back to back, port i to egress i",
             lambda: one_to_one(17)),
    "pairs": ("257-byte packets, two ingress ports alternating two flows onto two egress ports",
              lambda: pairs(17)),
    "even": ("17-beat packets on even start banks, 1:1",
             lambda: even_start(lambda port: (port,), POOL_CELLS)),
    "even_fanin": ("17-beat packets on even start banks, ports 0 and 1 onto egress 0, 2 and 3 onto egress 1",
                   lambda: even_start(lambda port: (port // 2,), None)),
    "even_multi": ("17-beat packets on even start banks, each to egress w and w+1",
                   lambda: even_start(lambda port: (port, (port + 1) % PORTS), None, bound=17 / 18, required=False)),
    "rand_uni": ("random lengths 256 to 1,500 bytes, random unicast map",
                 lambda: random_lengths(1, (1,))),
    "rand_multi": ("random lengths, random multicast map with one port below line rate",
                   lambda: random_lengths(67, (1, 1, 1, 2))),
    "rand_full": ("random lengths, random multicast map with all four ports above line rate",
                  lambda: random_lengths(2, (1, 1, 2, 2, 3), required=False)),
}

LENGTHS = tuple(range(16, 95))
START_BANKS = tuple((bank, staggered) for staggered in (False, True) for bank in range(BANKS))

# Egress ports held not ready for a while at cycle 1,000, one after another
STOPS = tuple((bank, False, tuple((port, 1000 + port * length // 2, length) for port in range(ports)))
              for ports in (1, 2, 3) for length in (100, 200) for bank in range(BANKS))

# The same, with every ingress idle for a while before period 84 (about cycle 6,050)
PAUSES = tuple(stop + ((84, pause),) for pause in (200, 400, 600) for stop in STOPS)

# Name, traffic, pattern for one variant, variants, and whether the short sweep window is used
SWEEPS = {
    "sweep_1to1": ("every length from 16 to 94 beats, 1:1", one_to_one, LENGTHS, True),
    "sweep_pairs": ("every length from 16 to 94 beats, pairs", pairs, LENGTHS, True),
    "mc_all": ("17-beat packet to all four ports and 55 beats that no stream reads, every 72 cycles",
               lambda variant: bank_load(17, (55,), every_port, variant), START_BANKS, False),
    "mc_all_dup": ("as mc_all, the 55 beats as two 17-beat duplicates and a 21-beat packet",
                   lambda variant: bank_load(17, (17, 17, 21), every_port, variant), START_BANKS, False),
    "mc_pairs": ("17-beat packet to ports 2p and 2p+1 and 23 beats that no stream reads, every 40 cycles",
                 lambda variant: bank_load(17, (23,), port_pair, variant), START_BANKS, False),
    "mc_three": ("17-beat packet to the three other ports and 39 beats that no stream reads, every 56 cycles",
                 lambda variant: bank_load(17, (39,), other_ports, variant), START_BANKS, False),
    "mc_long": ("25-beat packet to all four ports and 79 beats that no stream reads, every 104 cycles",
                lambda variant: bank_load(25, (79,), every_port, variant), START_BANKS, False),
    "mc_all_stop": ("mc_all with one to three egress ports stopped for 100 or 200 cycles",
                    lambda variant: bank_load(17, (55,), every_port, variant), STOPS, False),
    "mc_all_pause": ("mc_all_stop with every ingress idle for 200, 400 or 600 cycles at about cycle 6,050",
                     lambda variant: bank_load(17, (55,), every_port, variant), PAUSES, False),
}

# Patterns that test recovery after back-pressure, which no depth is required to sustain
RECOVERY = ("mc_all_stop", "mc_all_pause")


def variant_name(variant):
    if not isinstance(variant, tuple):
        return f"{variant} beats"
    if len(variant) > 3:
        return f"bank {variant[0]}, {len(variant[2])} ports stopped {variant[2][0][2]} cycles, idle {variant[3][1]}"
    if len(variant) > 2:
        return f"bank {variant[0]}, {len(variant[2])} ports stopped {variant[2][0][2]} cycles"
    return f"bank {variant[0]}{' staggered' if variant[1] else ''}"


def target(offered, bound):
    return min(1.0, offered, bound)


def run_job(job):
    policy, name, depth, variant, warmup, window, stages, order, held = job
    start = time.time()
    if name in PATTERNS:
        pattern = PATTERNS[name][1]()
    else:
        pattern = SWEEPS[name][1](variant)
    result = Model(depth, pattern, policy, stages, order, held).run(warmup, window)
    offered = pattern.nominal or result["offered"]
    result["targets"] = [target(load, pattern.bound) for load in offered]
    result["required"] = pattern.required
    result["variant"] = variant
    result["lossless"] = pattern.share is not None
    result["seconds"] = time.time() - start
    return job, result


def sustained(result, tolerance):
    if result["lossless"] and result["drops"]:
        return False
    return all(rate >= goal - tolerance for rate, goal in zip(result["rates"], result["targets"]))


def main():
    parser = argparse.ArgumentParser(description="Read-side cycle model of the packet buffer and egress ports")
    parser.add_argument("--policies", default=",".join(POLICIES),
                        help="rotate, augment, maximum, share, share_prefer or share_join,"
                             " share_join_oldest starts the order at the port with the oldest packet,"
                             " share_join_deepest at the port furthest behind (--depth-metric)")
    parser.add_argument("--depths", default=",".join(str(depth) for depth in DEPTHS))
    parser.add_argument("--patterns", default=",".join(list(PATTERNS) + [name for name in SWEEPS if name not in RECOVERY]),
                        help="the recovery patterns run only when named, mc_all_pause with --warmup 8000")
    parser.add_argument("--warmup", type=int, default=3000)
    parser.add_argument("--window", type=int, default=20000)
    parser.add_argument("--sweep-warmup", type=int, default=6000)
    parser.add_argument("--sweep-window", type=int, default=2000)
    parser.add_argument("--sweep-policies", default=",".join(POLICIES))
    parser.add_argument("--tolerance", type=float, default=0.002)
    parser.add_argument("--each", action="store_true", help="print every variant of a sweep, not only the worst")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--stages", type=int, default=ALLOCATOR_CYCLES, help="allocator cycles, 1 or 2")
    parser.add_argument("--egress-order", choices=("streams", "accepted", "tokens"), default="streams",
                        help="egress scheduler: round robin over the streams, the packet accepted first, or the"
                             " stream named first in an order of --token-depth entries")
    parser.add_argument("--token-depth", type=int, default=TOKEN_DEPTH[0])
    parser.add_argument("--escape", type=int, default=TOKEN_ESCAPE[0])
    parser.add_argument("--depth-metric", choices=("order", "cells", "multicast"), default=DEPTH_METRIC[0])
    parser.add_argument("--depth-floor", type=int, default=DEPTH_FLOOR[0])
    parser.add_argument("--depth-cap", type=int, default=DEPTH_CAP[0])
    parser.add_argument("--no-starting-first", action="store_true")
    parser.add_argument("--packets-held", type=int, default=PACKET_SLOTS, help="packets an egress port holds")
    arguments = parser.parse_args()
    TOKEN_DEPTH[0] = arguments.token_depth
    DEPTH_CAP[0] = arguments.depth_cap
    TOKEN_ESCAPE[0] = arguments.escape
    DEPTH_FLOOR[0] = arguments.depth_floor
    DEPTH_METRIC[0] = arguments.depth_metric
    STARTING_FIRST[0] = not arguments.no_starting_first
    policies = arguments.policies.split(",")
    depths = [int(value) for value in arguments.depths.split(",")]
    names = arguments.patterns.split(",")

    jobs = []
    for policy in policies:
        for name in names:
            for depth in depths:
                if name in PATTERNS:
                    jobs.append((policy, name, depth, None, arguments.warmup, arguments.window, arguments.stages,
                                 arguments.egress_order, arguments.packets_held))
                elif policy in arguments.sweep_policies.split(","):
                    _, _, variants, short = SWEEPS[name]
                    warmup = arguments.sweep_warmup if short else arguments.warmup
                    window = arguments.sweep_window if short else arguments.window
                    for variant in variants:
                        jobs.append((policy, name, depth, variant, warmup, window, arguments.stages,
                                     arguments.egress_order, arguments.packets_held))
    remaining = collections.Counter(job[:3] for job in jobs)
    results = {}
    print(f"running {len(jobs)} runs on {arguments.jobs} processes", flush=True)
    with multiprocessing.Pool(arguments.jobs) as pool:
        for job, result in pool.imap(run_job, jobs):
            policy, name, depth = job[:3]
            key = (policy, name, depth)
            # Rank a lossy run below every lossless one
            margin = min(rate - goal for rate, goal in zip(result["rates"], result["targets"]))
            margin -= 1 if result["lossless"] and result["drops"] else 0
            if key not in results or margin < results[key][0]:
                results[key] = (margin, result)
            remaining[key] -= 1
            if arguments.each and job[3] is not None:
                print(f"{policy:8s} {name:12s} D={depth} {variant_name(job[3])}: rates"
                      f" {' '.join(f'{rate:.3f}' for rate in result['rates'])} drops {result['drops']}"
                      f" shared {result['shared']:.3f}", flush=True)
            if remaining[key] == 0:
                result = results[key][1]
                state = "ok" if sustained(result, arguments.tolerance) else "short"
                extra = f" worst at {variant_name(result['variant'])}" if result["variant"] is not None else ""
                queued = f" queued {result['queued']}" if result["lossless"] else ""
                print(f"{policy:8s} {name:12s} D={depth} rates {' '.join(f'{rate:.3f}' for rate in result['rates'])}"
                      f" targets {' '.join(f'{goal:.3f}' for goal in result['targets'])} {state}{extra}"
                      f" busy {result['busy']:.3f} shared {result['shared']:.3f} stalls {result['stalls']}"
                      f" drops {result['drops']}{queued} trackers {result['trackers']}", flush=True)
    results = {key: value[1] for key, value in results.items()}

    # Lowest port rate against its target, by pattern and depth
    failed = False
    for policy in policies:
        print(f"\npolicy {policy}: lowest port rate (target) by reorder depth in cells,"
              f" * short of target, + short of target on a pattern at the banks' read capacity")
        print(f"{'pattern':12s} " + " ".join(f"{'D=' + str(depth):>15s}" for depth in depths))
        passing = set(depths)
        for name in names:
            if (policy, name, depths[0]) not in results:
                continue
            cells = []
            for depth in depths:
                result = results[(policy, name, depth)]
                index = min(range(PORTS), key=lambda port: result["rates"][port] - result["targets"][port])
                mark = "" if sustained(result, arguments.tolerance) else " *"
                if not result["required"]:
                    mark = mark.replace("*", "+")
                cells.append(f"{result['rates'][index]:.3f} ({result['targets'][index]:.3f}){mark}")
                if mark and result["required"]:
                    passing.discard(depth)
            print(f"{name:12s} " + " ".join(f"{cell:>15s}" for cell in cells))
        if passing:
            print(f"policy {policy}: smallest depth that sustains every pattern is {min(passing)} cells")
        else:
            print(f"policy {policy}: no depth sustains every pattern")
            failed = failed or policy == policies[-1]
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
