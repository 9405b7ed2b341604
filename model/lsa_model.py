"""Reference model of the loopback latency and skew analyzer."""

from collections import Counter
from dataclasses import dataclass, field

from lsa_timing import Event, ReceivePath, TimingError

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
TBASE_BITS = 27

# The sweeper reaches every bucket within this many cycles of an entry expiring.
# Receives and counter reads closer than this to an expiry have no single answer.
SWEEP_MARGIN = 1500

# Merge and bank delays can swap two events of one bucket or one skew slot that
# are closer than these, so the model refuses to guess their order.
ORDER_MARGIN = 64
RACE_MARGIN = 32

NUM_LANES = 12
ID_VALUE = 0x4C530100

# register addresses
ID = 0x0000
STATUS = 0x0004
CTRL = 0x0008
REF_LANE = 0x000C
TIMEOUT = 0x0010
LAT_BASE = 0x0014
BIN_SHIFT = 0x0018
LAT_LIMIT = 0x001C
LANE_ENABLE = 0x0020
FAIL = 0x0024
SKEW_LOST = 0x0028
DROP = 0x0100
ORPHAN = 0x0140
REORDER = 0x0180
OVERRUN = 0x01C0
LAT_HIST = 0x4000
SKEW_HIST = 0x8000

CONFIG_RESET = {
    REF_LANE: 0,
    TIMEOUT: 0x00004000,
    LAT_BASE: 0,
    BIN_SHIFT: 0x00000407,
    LAT_LIMIT: 0xFFFFFFFF,
    LANE_ENABLE: (1 << NUM_LANES) - 1,
}

CONFIG_MASK = {
    REF_LANE: 0x0000000F,
    TIMEOUT: 0x07FFFFFF,
    LAT_BASE: 0xFFFFFFFF,
    BIN_SHIFT: 0x00001F1F,
    LAT_LIMIT: 0xFFFFFFFF,
    LANE_ENABLE: 0x0000FFFF,
}


class ModelError(Exception):
    """A trace whose outcome the specification leaves open."""


def lat_hist_addr(lane, bin_index):
    return LAT_HIST + 1024 * lane + 4 * bin_index


def skew_hist_addr(lane, bin_index):
    return SKEW_HIST + 256 * lane + 4 * bin_index


def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


@dataclass
class Marker:
    cycle: int
    direction: str  # "tx" or "rx"
    lane: int
    seq: int
    offset: int
    phase: int = 0
    lost: bool = False  # lost to an overrun, decided by the trace's author


@dataclass
class Entry:
    lane: int
    seq: int
    epoch: int
    cycle: int
    tx_ts: int
    block: int


@dataclass
class Result:
    kind: int
    lane: int
    seq: int
    latency: int
    rx_cycle: int = -1  # receive cycle for results that keep receive order
    block: int = 0
    out_cycle: int = -1  # cycle at the result port, in blocks whose timing the model follows


@dataclass
class LaneState:
    seen_rx: bool = False
    phase_last: int = 0
    wraps: int = 0
    seq_last: int = 0
    drop: int = 0
    orphan: int = 0
    reorder: int = 0
    overrun: int = 0


@dataclass
class SkewSlot:
    valid: bool = False
    seq: int = 0
    epoch: int = 0
    ref_latency: int = None
    waiting: dict = field(default_factory=dict)
    last_cycle: int = -(10 ** 9)


class Trace:
    """Marker events of one play block, cycles counted from the block's start."""

    def __init__(self, length, timed=False):
        self.length = length
        self.markers = []
        self.syncs = []
        self.timed = timed

    def tx(self, cycle, lane, seq, offset):
        self.markers.append(Marker(cycle, "tx", lane, seq & MASK16, offset & 31))

    def rx(self, cycle, lane, seq, offset, phase, lost=False):
        self.markers.append(Marker(cycle, "rx", lane, seq & MASK16, offset & 31, phase & 127, lost))

    def sync(self, cycle):
        self.syncs.append(cycle)

    def check(self):
        last = {}
        for marker in sorted(self.markers, key=lambda item: item.cycle):
            if not 0 <= marker.cycle < self.length:
                raise ModelError(f"marker outside its block at cycle {marker.cycle}")
            key = (marker.direction, marker.lane)
            if key in last and marker.cycle == last[key]:
                raise ModelError(f"two {marker.direction} markers of lane {marker.lane} in cycle {marker.cycle}")
            last[key] = marker.cycle
        for cycle in self.syncs:
            if not 0 <= cycle < self.length:
                raise ModelError(f"sync outside its block at cycle {cycle}")


class LsaModel:
    """Ports and registers of the analyzer, driven block by block."""

    def __init__(self, num_lanes=NUM_LANES):
        self.num_lanes = num_lanes
        self.block = 0
        self.clock = 0
        self.order_margin = ORDER_MARGIN
        self.deferred = None
        self.timing = []
        self.reset()

    # whole clk-domain reset
    def reset(self):
        self.config = dict(CONFIG_RESET)
        self.config[LANE_ENABLE] = (1 << self.num_lanes) - 1
        self.lanes = [LaneState() for _ in range(self.num_lanes)]
        self.fail = 0
        self.skew_lost = 0
        self.epoch = 0
        self.epoch_start = self.clock
        self.tbase_placed = False
        self.jumps = []
        self.skews = []
        self.running = True
        self.clear_memories()
        self.block += 1

        # merge pointers after reset: no lane above the last grant, and every bank
        self.path_state = {"rx_last": self.num_lanes - 1, "tx_last": self.num_lanes - 1, "result_last": -1}

    def clear_memories(self):
        self.table = {}
        self.lat_hist = [[0] * 256 for _ in range(self.num_lanes)]
        self.skew_hist = [[0] * 64 for _ in range(self.num_lanes)]
        self.skew_slots = [SkewSlot() for _ in range(8)]
        self.skew_current = [0] * 8

    def clear_counts(self):
        for lane in self.lanes:
            lane.drop = lane.orphan = lane.reorder = lane.overrun = 0
        self.skew_lost = 0

    # register writes
    def write(self, address, data):
        if address in CONFIG_MASK:
            self.config[address] = data & CONFIG_MASK[address]
            if address == LANE_ENABLE:
                self.config[address] &= (1 << self.num_lanes) - 1
        elif address == FAIL:
            self.fail &= ~data & ((1 << self.num_lanes) - 1)
        elif address == CTRL:
            if data & 2:
                self.clear_counts()
            if data & 1:
                self.clear_memories()

    def read(self, address):
        if address == ID:
            return ID_VALUE | self.num_lanes
        if address in self.config:
            return self.config[address]
        if address == CTRL:
            return 0
        if address == FAIL:
            return self.fail
        if address == SKEW_LOST:
            return self.skew_lost
        for base, name in ((DROP, "drop"), (ORPHAN, "orphan"), (REORDER, "reorder"), (OVERRUN, "overrun")):
            if base <= address < base + 4 * self.num_lanes:
                return getattr(self.lanes[(address - base) // 4], name)
        if LAT_HIST <= address < LAT_HIST + 1024 * self.num_lanes:
            offset = address - LAT_HIST
            return self.lat_hist[offset // 1024][(offset % 1024) // 4]
        if SKEW_HIST <= address < SKEW_HIST + 256 * self.num_lanes:
            offset = address - SKEW_HIST
            return self.skew_hist[offset // 256][(offset % 256) // 4]
        raise ModelError(f"no register at {address:#06x}")

    @property
    def timeout(self):
        return self.config[TIMEOUT]

    # counters and flags
    def count(self, lane, name):
        state = self.lanes[lane]
        setattr(state, name, min(MASK16, getattr(state, name) + 1))
        if name != "reorder":
            self.fail |= 1 << lane

    def time_base(self, cycle):
        return (cycle - self.epoch_start) % (1 << TBASE_BITS)

    def lat_bin(self, latency):
        base = self.config[LAT_BASE]
        shift = self.config[BIN_SHIFT] & 31
        if latency < base:
            return 0
        return min(255, ((latency - base) & MASK32) >> shift)

    def skew_bin(self, skew):
        shift = (self.config[BIN_SHIFT] >> 8) & 31
        return 32 + max(-32, min(31, to_signed32(skew) >> shift))

    # sweeper view of an entry
    def expiry(self, entry, cycle):
        """Return 'live', 'gone' or 'open' for an entry seen at a cycle."""
        if entry.block != self.block:
            age_floor = cycle - entry.cycle
            if age_floor > self.timeout + SWEEP_MARGIN:
                return "gone"
            return "open"
        age = cycle - entry.cycle
        if age <= self.timeout:
            return "live"
        if age > self.timeout + SWEEP_MARGIN:
            return "gone"
        return "open"

    def flush(self):
        """Retire every entry, as the sweeper does with TIMEOUT at zero."""
        results = [self.drop(entry) for entries in self.table.values() for entry in entries]
        self.table = {}
        return results

    def drop(self, entry):
        self.count(entry.lane, "drop")
        return Result(1, entry.lane, entry.seq, 0, block=self.block)

    # one play block
    def play(self, trace):
        trace.check()
        self.block += 1
        # The cycles between blocks are not counted, so the time base is placed again only by a jump.
        self.tbase_placed = False
        results = []
        events = sorted(trace.markers, key=lambda item: (item.cycle, item.direction != "rx", item.lane))
        syncs = sorted(trace.syncs)
        hits = {}
        if trace.timed:
            self.check_timed(trace)
            self.deferred = []
        self.trace_bucket = {"rx": {}, "tx": {}}
        self.trace_jumps = [self.clock + sync + 2 for sync in syncs]
        self.trace_cycles = []
        for marker in events:
            cycle = self.clock + marker.cycle
            self.trace_cycles.append((cycle, marker.lane))
            bucket = self.bucket_of(marker.lane, marker.seq)
            self.trace_bucket[marker.direction].setdefault(bucket, []).append((cycle, marker.seq))
        for marker in events:
            cycle = self.clock + marker.cycle
            while syncs and self.clock + syncs[0] + 2 <= cycle:
                results += self.jump(self.clock + syncs.pop(0) + 2)
            # ignored markers leave no trace, phase and sequence state included
            if not self.running or not (self.config[LANE_ENABLE] >> marker.lane) & 1:
                continue
            epoch = self.epoch
            tbase = self.time_base(cycle)
            if marker.direction == "rx":
                timestamp = self.receive_stamp(marker, tbase)
                if marker.lost:
                    self.count(marker.lane, "overrun")
                    continue
                received = self.receive(marker, cycle, epoch, timestamp)
                results += received
                hits[id(marker)] = next((result for result in received if result.kind == 0), None)
            else:
                if marker.lost:
                    self.count(marker.lane, "overrun")
                    continue
                timestamp = (32 * tbase + marker.offset) & MASK32
                results += self.transmit(marker, cycle, epoch, timestamp)
        for sync in syncs:
            results += self.jump(self.clock + sync + 2)
        if trace.timed:
            self.time_block(trace, hits)
        else:
            # Blocks that the cycle model does not follow leave the merge pointers and reference registers unknown.
            self.path_state = {}
            self.skew_current = None
        self.clock += trace.length
        return results

    def check_timed(self, trace):
        if trace.syncs or any(marker.lost for marker in trace.markers):
            raise ModelError("a timed block has neither syncs nor lost markers")
        if not self.running or self.config[LANE_ENABLE] != (1 << self.num_lanes) - 1:
            raise ModelError("a timed block needs every lane enabled")
        if any(self.table.values()):
            raise ModelError("a timed block starts with every bank empty, so that the sweeper retires nothing")

    def time_block(self, trace, hits):
        """Follow the block cycle by cycle up to the skew unit, then give the skews in arrival order."""
        events = []
        for marker in trace.markers:
            event = Event(marker.cycle, marker.direction, marker.lane, marker.seq)
            result = hits.get(id(marker))
            if result is not None:
                event.hit, event.latency, event.result = True, result.latency, result
            events.append(event)
        path = ReceivePath(self.num_lanes, self.config[REF_LANE], self.path_state)
        path.skew.load(self.skew_slots, self.skew_current)
        try:
            path.run(events)
        except TimingError as error:
            raise ModelError(str(error)) from error
        self.path_state = path.state()
        self.skew_current = list(path.skew.ref_current)

        # skews as the interface defines them, in the order in which latencies reach the skew unit
        # A latency that found the skew unit's queue full gives no skew and counts in SKEW_LOST.
        arrival = {id(event.result): event.arrival for event in events if event.hit}
        discarded = {id(event.result) for event in events if event.discarded}
        for event in events:
            if event.hit:
                event.result.out_cycle = self.clock + event.arrival + 1
        deferred, self.deferred = self.deferred, None
        first = len(self.skews)
        lost = self.skew_lost
        for lane, seq, epoch, latency, result in sorted(deferred, key=lambda item: arrival[id(item[4])]):
            if id(result) in discarded:
                self.skew_lost = min(MASK16, self.skew_lost + 1)
                continue
            self.skew(lane, seq, epoch, latency, self.clock + arrival[id(result)], exact=True)
        expected = Counter(self.skews[first:])
        produced = Counter((lane, seq, to_signed32(value)) for _, lane, seq, value in path.skew.skews)
        self.timing.append({
            "block": self.block,
            "events": events,
            "holds": path.skew.holds,
            "held_cycles": path.skew.held_cycles,
            "skews": path.skew.skews,
            "refs": path.skew.references,
            "owing": path.skew.owing,
            "discarded": path.skew.discarded,
            "deepest": path.skew.deepest,
            "hist_deepest": path.hist_deepest,
            "lat_deepest": path.lat_deepest,
            "written": path.written,
            "wrong": sorted((produced - expected).elements()),
            "missing": sorted((expected - produced).elements()),
            "lost": (self.skew_lost - lost, path.skew.lost),
            "full_takes": path.full_takes,
        })

    def jump(self, cycle):
        """Start a new epoch; the sweeper retires every older entry soon after.

        A sync that loads zero where the count reaches zero anyway is no jump. The model can only
        tell where a jump earlier in the same block has placed the time base; any other sync is
        taken as a jump, which holds while runs stay far shorter than 2**27 cycles.
        """
        if self.tbase_placed and self.time_base(cycle) == 0:
            return []
        if self.jumps and cycle - self.jumps[-1] < 1024:
            raise ModelError(f"time-base jumps closer than 1,024 cycles at {cycle}")
        self.jumps.append(cycle)
        self.epoch += 1
        self.epoch_start = cycle
        self.tbase_placed = True
        results = []
        for bucket, entries in self.table.items():
            results += [self.drop(entry) for entry in entries]
            self.table[bucket] = []
        return results

    def receive_stamp(self, marker, tbase):
        lane = self.lanes[marker.lane]
        if lane.seen_rx:
            step = marker.phase - lane.phase_last
            if step < -64:
                lane.wraps += 1
            elif step > 64:
                lane.wraps -= 1
            if (marker.seq - lane.seq_last) & MASK16 == 0 or (marker.seq - lane.seq_last) & MASK16 >= 0x8000:
                self.count(marker.lane, "reorder")
        lane.seen_rx = True
        lane.phase_last = marker.phase
        lane.seq_last = marker.seq
        wraps = lane.wraps % (1 << 25)
        return (128 * (32 * tbase + marker.offset) + marker.phase + 128 * wraps) & MASK32

    def bucket_of(self, lane, seq):
        return (lane, seq & 127)

    def receive(self, marker, cycle, epoch, timestamp):
        bucket = self.bucket_of(marker.lane, marker.seq)
        entries = self.table.setdefault(bucket, [])
        results = []
        if len(entries) == 2:
            # A transmit after a jump drops the entry with the earlier marker, and so does the jump in the model, so
            # the receive of the later one gives its latency whichever of the two reaches the bank first.
            own = [entry for entry in entries if entry.seq == marker.seq]
            later = bool(own) and min(entries, key=lambda item: item.cycle) is not own[0]
            self.check_order(marker.lane, marker.seq, bucket, cycle, "tx", later)
        for entry in list(entries):
            if entry.seq != marker.seq:
                continue
            state = self.expiry(entry, cycle)
            if state == "open":
                raise ModelError(f"receive lane {marker.lane} seq {marker.seq} at cycle {cycle} meets its sweep")
            if cycle - entry.cycle < 32:
                raise ModelError(f"loopback under 32 cycles on lane {marker.lane} seq {marker.seq} at cycle {cycle}")
            entries.remove(entry)
            if state == "gone":
                results.append(self.drop(entry))
                break
            latency = (timestamp - 128 * entry.tx_ts) & MASK32
            results.append(Result(0, marker.lane, marker.seq, latency, cycle, self.block))
            self.bin_latency(marker.lane, marker.seq, epoch, latency, cycle, results[-1])
            return results
        self.count(marker.lane, "orphan")
        return results

    def transmit(self, marker, cycle, epoch, timestamp):
        bucket = self.bucket_of(marker.lane, marker.seq)
        entries = self.table.setdefault(bucket, [])
        results = []
        new = Entry(marker.lane, marker.seq, epoch, cycle, timestamp, self.block)
        for entry in list(entries):
            if entry.seq == marker.seq:
                entries.remove(entry)
                results.append(self.drop(entry))
        if len(entries) == 2:
            self.check_order(marker.lane, marker.seq, bucket, cycle, "rx")
            entries.sort(key=lambda item: (item.epoch == epoch, item.cycle))
            results.append(self.drop(entries.pop(0)))
        entries.append(new)
        return results

    def check_order(self, lane, seq, bucket, cycle, direction, later=False):
        """A full bucket met by a receive and a transmit close together depends on their order.

        The bank takes the receive first only when both reach it together, which needs the same
        cycle and no other marker in either merge for the 16 cycles before. With later, a receive
        of the later entry does not depend on the order of a transmit after a jump that follows it.
        """
        for other_cycle, other_seq in self.trace_bucket[direction].get(bucket, []):
            if abs(other_cycle - cycle) >= RACE_MARGIN or other_seq == seq:
                continue
            if later and any(cycle < jump <= other_cycle for jump in self.trace_jumps):
                continue
            crowd = [other for other in self.trace_cycles
                     if cycle - 16 <= other[0] <= cycle and other != (cycle, lane)]
            if other_cycle != cycle or crowd:
                raise ModelError(
                    f"full bucket of lane {lane} at cycle {cycle} meets a marker at {other_cycle}, order open")

    # latency and skew binning
    def bin_latency(self, lane, seq, epoch, latency, cycle, result):
        if latency > self.config[LAT_LIMIT]:
            self.fail |= 1 << lane
        bin_index = self.lat_bin(latency)
        self.lat_hist[lane][bin_index] = min(MASK32, self.lat_hist[lane][bin_index] + 1)
        if self.deferred is not None:
            self.deferred.append((lane, seq, epoch, latency, result))
        else:
            self.skew(lane, seq, epoch, latency, cycle)

    def skew(self, lane, seq, epoch, latency, cycle, exact=False):
        slot = self.skew_slots[seq % 8]
        reference = self.config[REF_LANE]
        if not slot.valid or slot.seq != seq or slot.epoch != epoch:
            if slot.valid and not exact and cycle - slot.last_cycle < self.order_margin:
                raise ModelError(f"skew slot {seq % 8} restarted at cycle {cycle} while busy, order open")
            if slot.valid and slot.waiting:
                self.skew_lost = min(MASK16, self.skew_lost + 1)
            slot.valid, slot.seq, slot.epoch = True, seq, epoch
            slot.ref_latency = None
            slot.waiting = {}
        slot.last_cycle = cycle
        if lane == reference:
            slot.ref_latency = latency
            self.bin_skew(lane, seq, 0)
            for other, other_latency in sorted(slot.waiting.items()):
                self.bin_skew(other, seq, other_latency - latency)
            slot.waiting = {}
        elif slot.ref_latency is not None:
            self.bin_skew(lane, seq, latency - slot.ref_latency)
        else:
            slot.waiting[lane] = latency

    def bin_skew(self, lane, seq, skew):
        self.skews.append((lane, seq, to_signed32(skew)))
        bin_index = self.skew_bin(skew & MASK32)
        self.skew_hist[lane][bin_index] = min(MASK32, self.skew_hist[lane][bin_index] + 1)

    # register images
    def counter_image(self):
        image = {SKEW_LOST: self.skew_lost, FAIL: self.fail}
        for lane, state in enumerate(self.lanes):
            image[DROP + 4 * lane] = state.drop
            image[ORPHAN + 4 * lane] = state.orphan
            image[REORDER + 4 * lane] = state.reorder
            image[OVERRUN + 4 * lane] = state.overrun
        return image

    def config_image(self):
        image = {ID: ID_VALUE | self.num_lanes, CTRL: 0}
        image.update(self.config)
        return image
