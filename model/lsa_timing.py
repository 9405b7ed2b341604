"""Cycle model of the receive path and the skew unit."""

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
SLOTS = 8
BANKS = 8
RESULT_DEPTH = 4
HIST_DEPTH = 8

# Cycles from a marker at the pins to its request in the merge, and from the grant to the event at
# the bank, as the bench counts them (an input sampled at edge n is in cycle n).
PIN_TO_REQUEST = 2
GRANT_TO_BANK = 1


class TimingError(Exception):
    """A block whose cycle timing the model cannot tell."""


def lowest(mask):
    """Index of the lowest set bit, or None."""
    if mask == 0:
        return None
    return (mask & -mask).bit_length() - 1


@dataclass
class Event:
    """One marker as the cycle model sees it."""
    cycle: int
    direction: str
    lane: int
    seq: int
    hit: bool = False
    latency: int = 0
    epoch: int = 0
    grant: int = None
    issue: int = None
    arrival: int = None
    result: object = None
    discarded: bool = False


class Merge:
    """Round-robin merge of the lane holding registers."""

    def __init__(self, lanes, last=None):
        self.lanes = lanes
        self.last = last

    def grant(self, requests, cycle):
        if requests == 0:
            return None
        if self.last is None:
            if requests & (requests - 1):
                raise TimingError(f"merge pointer unknown with several requests in cycle {cycle}")
            granted = lowest(requests)
        else:
            upper = requests & ~((2 << self.last) - 1)
            granted = lowest(upper) if upper else lowest(requests)
        self.last = granted
        return granted


class ResultMerge:
    """Round-robin pick over the bank result heads."""

    def __init__(self, last=None):
        self.last = last

    def grant(self, valid, cycle):
        if valid == 0:
            return None
        if self.last is None:
            if valid & (valid - 1):
                raise TimingError(f"result merge pointer unknown with several banks in cycle {cycle}")
            granted = lowest(valid)
        elif self.last < 0:
            granted = lowest(valid)
        else:
            upper = valid & ~((2 << self.last) - 1) & 0xFF
            granted = lowest(upper) if upper else lowest(valid)
        self.last = granted
        return granted


@dataclass
class Bank:
    rx_queue: list = field(default_factory=list)
    tx_queue: list = field(default_factory=list)
    ops: list = field(default_factory=list)  # (issue cycle, event)
    results: list = field(default_factory=list)  # events whose result waits in the result queue
    count: int = 0  # result queue occupancy
    written: list = field(default_factory=list)  # transmits decided in the last cycle, whose slots free in this one


def skew_queue_depth(lanes):
    """Entries of the skew unit's input queue, as lsa_skew.sv sizes it."""
    return lanes + 2 if lanes > 12 else 4


class SkewUnit:
    """The skew table, its queue and its drain, cycle by cycle as the RTL has them."""

    def __init__(self, lanes, ref_lane):
        self.lanes = lanes
        self.ref_lane = ref_lane
        self.depth = skew_queue_depth(lanes)
        self.deepest = 0
        self.queue = []
        self.tag = [None] * SLOTS
        self.ref_valid = [False] * SLOTS
        self.ref_current = [0] * SLOTS
        self.ref_latency = [[None, None] for _ in range(SLOTS)]
        self.owed_ref = [0] * SLOTS
        self.waiting = [0] * SLOTS
        self.pending = [0] * SLOTS
        self.wait_latency = [[None] * lanes for _ in range(SLOTS)]
        self.pending_seq = [[None] * lanes for _ in range(SLOTS)]
        self.drain_slot = None
        self.drain_valid = False
        self.drain_lane = None
        self.skews = []
        self.held_cycles = 0
        self.holds = []
        self.discarded = []
        self.lost = 0
        self.hold_start = None
        self.references = []
        self.ref_seen = None
        self.owing = []

    def load(self, slots, current=None):
        """Take the slot contents that an earlier block left, with nothing pending.

        current gives each slot's current reference register, where an earlier timed block left it known.
        """
        if current is not None:
            self.ref_current = list(current)
        for index, slot in enumerate(slots):
            if not slot.valid:
                continue
            self.tag[index] = (slot.seq, slot.epoch)
            self.ref_valid[index] = slot.ref_latency is not None
            self.ref_latency[index][self.ref_current[index]] = slot.ref_latency
            for lane, latency in slot.waiting.items():
                self.waiting[index] |= 1 << lane
                self.wait_latency[index][lane] = latency

    def busy(self):
        return bool(self.queue) or any(self.pending)

    def hist_room(self, cycle, hist_count):
        """Room of each skew histogram for one more update, beside the updates in the three output stages."""
        room = []
        for index in range(2):
            on_way = sum(1 for item in self.skews[-3:] if cycle - 3 <= item[0] < cycle and item[1] % 2 == index)
            room.append(hist_count[index] + on_way < HIST_DEPTH)
        return room

    def step(self, cycle, arrival, hist_count):
        """One clk cycle; arrival is the latency that the result merge passes in this cycle, or None.

        hist_count holds the update queue counts of the two skew histograms in this cycle.
        """
        room = self.hist_room(cycle, hist_count)
        head = self.queue[0] if self.queue else None
        if head is not None:
            slot = head.seq % SLOTS
            head_lanes = 1 << head.lane
            slot_match = self.tag[slot] == (head.seq, head.epoch)
            head_is_ref = head.lane == self.ref_lane
            slot_pending = self.pending[slot]
            slot_owed = self.owed_ref[slot]
            head_pending = not head_is_ref and bool(slot_pending & head_lanes)
            busy = [bool(slot_pending & ~slot_owed), bool(slot_pending & slot_owed)]
            current = self.ref_current[slot]
            ref_write = 1 - current if busy[current] else current
            ref_conflict = head_is_ref and busy[0] and busy[1]
        else:
            slot = None
            head_lanes = 0
            slot_match = head_is_ref = head_pending = ref_conflict = False
            ref_write = 0
        full = len(self.queue) == self.depth
        would_emit = head_is_ref or (slot_match and self.ref_valid[slot]) or head_pending
        take = head is not None and not ref_conflict and not (would_emit and not room[head.lane & 1])
        discard = arrival is not None and full and not take
        take_at_once = take and (head_is_ref or (slot_match and self.ref_valid[slot]))
        take_store = take and not take_at_once
        take_flush = take_store and head_pending
        take_emit = take_at_once or take_flush
        take_lost = take and not slot_match and self.waiting[slot] != 0

        # record what each reference finds, and the holds
        if head is not None and head_is_ref and self.ref_seen != id(head):
            self.ref_seen = id(head)
            self.references.append((cycle, head.seq, slot_pending & ~slot_owed, slot_pending & slot_owed))
        if ref_conflict:
            self.held_cycles += 1
            if self.hold_start is None:
                self.hold_start = cycle
        if self.hold_start is not None and not ref_conflict:
            self.holds.append((self.hold_start, cycle, head.seq if head else None))
            self.hold_start = None

        # pick the next lane to drain
        drain_row = self.pending[self.drain_slot] if self.drain_slot is not None else 0
        first_pending = next((index for index in range(SLOTS) if self.pending[index]), None)
        rest = drain_row
        if self.drain_valid:
            rest &= ~(1 << self.drain_lane)
        if head_pending and slot == self.drain_slot:
            rest &= ~head_lanes
        candidates = 0
        for lane in range(self.lanes):
            if rest >> lane & 1:
                if self.drain_valid and not ref_conflict and (self.drain_lane & 1) == (lane & 1):
                    continue
                candidates |= 1 << lane
        next_lane = lowest(candidates)
        drain_go = self.drain_valid and not take_emit and not head_pending and room[self.drain_lane & 1]

        # emit a skew: the head's own, the head's pending entry, or the lane in hand
        emit = None
        if take_emit:
            if take_at_once:
                latency = head.latency
                if head_is_ref:
                    reference = head.latency
                else:
                    reference = self.ref_latency[slot][self.ref_current[slot]]
            else:
                latency = self.wait_latency[slot][head.lane]
                reference = self.ref_latency[slot][self.owed_ref[slot] >> head.lane & 1]
            seq = head.seq if take_at_once else self.pending_seq[slot][head.lane]
            emit = (head.lane, seq, latency, reference)
        elif drain_go:
            lane = self.drain_lane
            index = self.owed_ref[self.drain_slot] >> lane & 1
            emit = (lane, self.pending_seq[self.drain_slot][lane], self.wait_latency[self.drain_slot][lane],
                    self.ref_latency[self.drain_slot][index])
        if emit is not None:
            lane, seq, latency, reference = emit
            self.skews.append((cycle, lane, seq, (latency - reference) & MASK32))

        # update the table
        if take:
            waiting = self.waiting[slot]
            if take_lost:
                self.lost += 1
            if head_is_ref and slot_match:
                self.owed_ref[slot] = (self.owed_ref[slot] & ~waiting) | (waiting if ref_write else 0)
                self.owing.append((cycle, head.seq, ref_write, waiting))
                self.pending[slot] |= waiting
                for lane in range(self.lanes):
                    if waiting >> lane & 1:
                        self.pending_seq[slot][lane] = head.seq
            if take_flush:
                self.pending[slot] &= ~head_lanes
            self.ref_valid[slot] = take_at_once
            if head_is_ref:
                self.ref_current[slot] = ref_write
                self.ref_latency[slot][ref_write] = head.latency
                self.waiting[slot] = 0
            elif take_store:
                self.waiting[slot] = (waiting if slot_match else 0) | head_lanes
                self.wait_latency[slot][head.lane] = head.latency
            self.tag[slot] = (head.seq, head.epoch)
        if drain_go:
            self.pending[self.drain_slot] &= ~(1 << self.drain_lane)

        # move the drain
        if ref_conflict and slot != self.drain_slot:
            self.drain_slot = slot
            self.drain_valid = False
        elif rest == 0:
            self.drain_slot = first_pending
            self.drain_valid = False
        else:
            self.drain_valid = candidates != 0
        self.drain_lane = next_lane

        # move the queue, dropping a latency that finds it full
        if take:
            self.queue.pop(0)
        if discard:
            arrival.discarded = True
            self.discarded.append((cycle, arrival.lane, arrival.seq))
            self.lost += 1
        elif arrival is not None:
            self.queue.append(arrival)
            self.deepest = max(self.deepest, len(self.queue))


class ReceivePath:
    """Merges, match banks, result merge and skew unit for one play block.

    The banks' contents come from the reference model, which tells each receive whether it hits. The
    sweeper is left out: it reads only in free port cycles and writes back only what has expired, and
    the block must leave it nothing to retire.
    """

    def __init__(self, lanes, ref_lane, state):
        self.lanes = lanes
        self.rx_merge = Merge(lanes, state.get("rx_last"))
        self.tx_merge = Merge(lanes, state.get("tx_last"))
        self.result_merge = ResultMerge(state.get("result_last"))
        self.skew = SkewUnit(lanes, ref_lane)
        self.banks = [Bank() for _ in range(BANKS)]
        self.hist_queue = [[], []]
        self.hist_writes = [set(), set()]
        self.hist_deepest = [0, 0]
        self.written = []
        self.lat_queue = [[], [], [], []]
        self.lat_writes = [set(), set(), set(), set()]
        self.lat_room = [True] * 4
        self.lat_grants = []
        self.lat_deepest = [0] * 4
        self.full_takes = []

    def state(self):
        return {"rx_last": self.rx_merge.last, "tx_last": self.tx_merge.last,
                "result_last": self.result_merge.last}

    def run(self, events):
        holding = {"rx": {}, "tx": {}}
        waiting = {"rx": sorted((e for e in events if e.direction == "rx"), key=lambda e: e.cycle),
                   "tx": sorted((e for e in events if e.direction == "tx"), key=lambda e: e.cycle)}
        to_bank = {}
        arrivals = {}
        cycle = min(e.cycle for e in events)
        end = max(e.cycle for e in events) + 200
        while cycle < end or self.busy(holding, to_bank, arrivals):
            if cycle > end + 5000:
                raise TimingError("receive path never drains")

            # markers reach the holding registers two cycles after the pins
            for direction in ("rx", "tx"):
                queue = waiting[direction]
                while queue and queue[0].cycle + PIN_TO_REQUEST == cycle:
                    event = queue.pop(0)
                    if event.lane in holding[direction]:
                        raise TimingError(f"overrun on {direction} lane {event.lane} in cycle {cycle}")
                    holding[direction][event.lane] = event

            # merges
            for direction, merge in (("rx", self.rx_merge), ("tx", self.tx_merge)):
                requests = sum(1 << lane for lane in holding[direction])
                granted = merge.grant(requests, cycle)
                if granted is not None:
                    event = holding[direction].pop(granted)
                    event.grant = cycle
                    to_bank.setdefault(cycle + GRANT_TO_BANK, []).append(event)

            room = self.next_lat_room(cycle)
            self.step_banks(cycle, to_bank.pop(cycle, []), arrivals)
            self.skew.step(cycle, arrivals.pop(cycle, None), [len(queue) for queue in self.hist_queue])
            self.step_histograms(cycle)
            self.lat_room = room
            cycle += 1

    def busy(self, holding, to_bank, arrivals):
        banks = any(bank.rx_queue or bank.tx_queue or bank.ops or bank.count for bank in self.banks)
        histograms = any(self.hist_queue) or any(self.lat_queue)
        return bool(holding["rx"] or holding["tx"] or to_bank or arrivals or banks or histograms or self.skew.busy())

    def step_banks(self, cycle, incoming, arrivals):
        for event in incoming:
            bank = self.banks[event.lane % BANKS]
            queue = bank.rx_queue if event.direction == "rx" else bank.tx_queue
            queue.append(event)
            in_bank = len(queue) + sum(1 for _, other in bank.ops if other.direction == event.direction)

            # A receive frees its slot at its decision and a transmit one cycle later, after its write. A full queue
            # takes an event in the cycle in which a slot frees.
            if event.direction == "rx":
                freeing = any(issued + 3 == cycle for issued, other in bank.ops if other.direction == "rx")
            else:
                in_bank += len(bank.written)
                freeing = bool(bank.written)
            if in_bank > 5 or (in_bank == 5 and not freeing):
                raise TimingError(f"bank {event.lane % BANKS} {event.direction} queue full in cycle {cycle}")
            if in_bank == 5:
                self.full_takes.append((cycle, event.lane % BANKS, event.direction, event.lane))

        # one bank head a cycle goes on to the skew unit, if its latency histogram has room
        counts = [bank.count for bank in self.banks]
        valid = sum(1 << index for index, count in enumerate(counts) if count and self.lat_room[index % 4])
        granted = self.result_merge.grant(valid, cycle)
        if granted is not None:
            event = self.banks[granted].results.pop(0)
            event.arrival = cycle + 1
            arrivals[cycle + 1] = event
            self.lat_grants.append((cycle, event.lane % 4))

        for index, bank in enumerate(self.banks):
            # the op issued three cycles ago decides, writes back and queues its result
            decided = [event for issued, event in bank.ops if issued + 3 == cycle]
            writes = any(event.direction == "tx" or event.hit for event in decided)
            in_flight = sum(1 for issued, _ in bank.ops if cycle - 3 <= issued < cycle)
            room = counts[index] + in_flight < RESULT_DEPTH

            # issue into a free port, receive before transmit
            if not writes and room:
                queue = bank.rx_queue if bank.rx_queue else bank.tx_queue
                if queue:
                    event = queue.pop(0)
                    event.issue = cycle
                    bank.ops.append((cycle, event))

            for event in decided:
                bank.ops.remove((event.issue, event))
                if event.direction == "rx" and event.hit:
                    bank.results.append(event)
            bank.count = len(bank.results)
            bank.written = [event for event in decided if event.direction == "tx"]

    def next_lat_room(self, cycle):
        """Room of each latency histogram in the next cycle, as the result merge registers it.

        A grant in cycle g reaches the histogram's queue in cycle g + 3. The room counts the queue, the
        grants of the three cycles before, and two more: one for this cycle's grant and one for the next.
        """
        room = []
        for index in range(4):
            on_way = sum(1 for granted, hist in self.lat_grants[-4:] if cycle - 3 <= granted < cycle and hist == index)
            room.append(len(self.lat_queue[index]) + on_way + 2 <= HIST_DEPTH)
        return room

    def step_histograms(self, cycle):
        # An update reaches its histogram three cycles after the skew unit emits it or the result merge grants
        # it. A histogram reads in any cycle in which its port does not write, and writes two cycles after a read.
        for index in range(2):
            queue = self.hist_queue[index]
            pop = bool(queue) and cycle not in self.hist_writes[index]
            if pop:
                item = queue.pop(0)
                self.hist_writes[index].add(cycle + 2)
                self.written.append((cycle + 2, item))
            for item in self.skew.skews[-4:]:
                if item[0] + 3 == cycle and item[1] % 2 == index:
                    if len(queue) == HIST_DEPTH:
                        raise TimingError(f"skew histogram {index} queue overflow in cycle {cycle}")
                    queue.append(item)
            self.hist_deepest[index] = max(self.hist_deepest[index], len(queue))

        for index in range(4):
            queue = self.lat_queue[index]
            if queue and cycle not in self.lat_writes[index]:
                queue.pop(0)
                self.lat_writes[index].add(cycle + 2)
            for granted, hist in self.lat_grants[-4:]:
                if granted + 3 == cycle and hist == index:
                    if len(queue) == HIST_DEPTH:
                        raise TimingError(f"latency histogram {index} queue overflow in cycle {cycle}")
                    queue.append(granted)
            self.lat_deepest[index] = max(self.lat_deepest[index], len(queue))

