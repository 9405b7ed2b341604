"""Match bank cases of the bench runs."""

import random

from lsa_model import CTRL, ModelError, Trace


def duplicate_transmits(s, base):
    """Every lane transmits one sequence number twice, two cycles apart and alone in the transmit merge, and receives it
    later. The second transmit reads its bucket before the first one's write lands, so it takes the bucket from the
    write in flight. It must see the first as an entry of its own lane and sequence number, retire it as a drop and
    take its place, so the latency is that of the second transmit.

    The buckets have not been written since the clear, so the macro still returns a cleared word for them, whose key
    is not the bucket's. Each lane tries two buckets, so that a sweeper read of the bucket between the two transmits
    cannot hide both. The transmits are faster than the specified rate, but each lane is alone in its merge, so neither
    is an overrun.
    """
    lanes = s.model.num_lanes
    s.write(CTRL, 1)
    s.wait_ready()
    trace = Trace(8 * lanes + 200)
    rng = random.Random(41)
    for attempt in range(2):
        for lane in range(lanes):
            step = 4 * (attempt * lanes + lane)
            seq = base + 5 + 65 * attempt
            trace.tx(step, lane, seq, rng.randrange(32))
            trace.tx(step + 2, lane, seq, rng.randrange(32))
            trace.rx(step + 80, lane, seq, rng.randrange(32), 40)
    s.play(trace)
    s.results("exact", 500)
    s.check_counters()


def receive_queue_full(s, base):
    """Each lane in turn receives eight markers alone in its bank, seven of them one a cycle and the eighth two cycles
    after the seventh. Every receive finds its entry and writes it back, so the bank issues three and then waits three
    cycles for the write-backs, and its receive queue fills. The eighth arrives while the queue is full, in the cycle
    in which the fourth receive retires, and must be taken into the slot that frees. As above, the lane is alone in its
    merge, so no marker is an overrun.
    """
    lanes = s.model.num_lanes
    period = 48
    trace = Trace(period * lanes + 200, timed=True)
    rng = random.Random(42)
    arrivals = [0, 1, 2, 3, 4, 5, 6, 9]
    for lane in range(lanes):
        start = period * lane
        for index, offset in enumerate(arrivals):
            seq = base + 8 * lane + index
            trace.tx(start + 4 * index, lane, seq, rng.randrange(32))
            trace.rx(start + 64 + offset, lane, seq, rng.randrange(32), 20)
    s.play(trace)
    s.results("exact", 500)
    record = s.model.timing[-1]
    taken = sorted({(lane, bank) for _, bank, direction, lane in record["full_takes"] if direction == "rx"})
    if [lane for lane, _ in taken] != list(range(lanes)):
        raise ModelError(f"receive queue full in the cycle of a retire on lanes {taken} only")
    banks = sorted({bank for _, bank in taken})
    s.say(f"model: a receive taken by a full queue in the cycle of a retire, on every lane, banks {banks}")
    s.check_counters()


def old_epoch_entries(s, base):
    """Entries made in the epoch before a jump and met by markers of the new one before the sweeper retires them, on
    every lane, first in entry 0 of their buckets and then in entry 1.

    * A receive whose entry is of the old epoch retires it as a drop with no latency and counts as an orphan.
    * A transmit into a full bucket whose entries are of the old and the new epoch retires the old one, although it
      was made earlier after its own jump than the new one after the later jump, so that its age is the smaller.

    The sweeper retires every entry of an old epoch at its next visit, and the port shows the same drops then, so the
    cases are seen only where the marker reaches the bucket first. The sweeper visits at most one bucket a cycle from
    a place that the bench does not know. Each lane therefore tries each case in two buckets 65 apart, the higher one
    first, and decides that one within 65 cycles of the jump and the lower one within 191, so that the sweeper cannot
    have reached both. The latencies of one sequence number leave 64 cycles or more after those of another of the
    same skew slot, so that their order is certain.
    """
    lanes = s.model.num_lanes
    jumps = [1000 + 1100 * index for index in range(4)]
    trace = Trace(jumps[-1] + 500)
    rng = random.Random(43)
    for cycle in jumps:
        trace.sync(cycle - 2)
    slots = [(lane, attempt) for attempt in (1, 0) for lane in range(lanes)]
    for entry, (made, met) in enumerate([(jumps[0], jumps[1]), (jumps[2], jumps[3])]):
        for index, (lane, attempt) in enumerate(slots):
            receive_seq = base + 512 * entry + 10 + 65 * attempt
            evict_seq = base + 512 * entry + 20 + 65 * attempt

            # the receive's entry, behind another one for entry 1
            if entry:
                trace.tx(made + 150 + index, lane, receive_seq + 128, rng.randrange(32))
            trace.tx(made + 200 + index, lane, receive_seq, rng.randrange(32))
            trace.rx(met + index, lane, receive_seq, rng.randrange(32), 60)

            # For entry 1, a first entry takes entry 0 and is received before the later jump, so that the new epoch's
            # entry goes to entry 0. The old entry is made at time base 2q + 1 after its jump, the new one at 2q and
            # the transmit that fills the bucket at 2q + 1 after the later jump.
            if entry:
                trace.tx(made + 2 * index, lane, evict_seq + 384, rng.randrange(32))
                trace.rx(made + 400 + index, lane, evict_seq + 384, rng.randrange(32), 60)
            trace.tx(made + 2 * index + 1, lane, evict_seq, rng.randrange(32))
            trace.tx(met + 2 * index, lane, evict_seq + 128, rng.randrange(32))
            trace.tx(met + 2 * index + 1, lane, evict_seq + 256, rng.randrange(32))
            trace.rx(met + 200 + index, lane, evict_seq + 128, rng.randrange(32), 60)
            trace.rx(met + 300 + index, lane, evict_seq + 256, rng.randrange(32), 60)
    s.play(trace)
    s.results("exact", 2000)
    s.check_counters()
