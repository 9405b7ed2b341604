"""Reference model against hand-worked cases of the specification."""

import contextlib
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from lsa_model import (  # noqa: E402
    BIN_SHIFT, CTRL, FAIL, ID, LANE_ENABLE, LAT_BASE, LAT_LIMIT, REF_LANE, REORDER, SKEW_LOST, TIMEOUT, LsaModel,
    ModelError, Trace)


@contextlib.contextmanager
def refused():
    try:
        yield
    except ModelError:
        return
    raise AssertionError("the model accepted a trace whose outcome is open")


def latencies(results):
    return [(result.lane, result.seq, result.latency) for result in results if result.kind == 0]


def drops(results):
    return sorted((result.lane, result.seq) for result in results if result.kind == 1)


def test_latency_of_one_pair():
    model = LsaModel()
    trace = Trace(200)
    trace.tx(0, 3, 5, 4)
    trace.rx(100, 3, 5, 7, 127)
    # 128 * (32 * 100 + 7) + 127 - 128 * 4
    assert latencies(model.play(trace)) == [(3, 5, 410111)]
    assert model.fail == 0


def test_phase_wraps_and_limits():
    model = LsaModel()
    trace = Trace(400)
    phases = [120, 5, 69, 5, 70]
    for index, phase in enumerate(phases):
        trace.tx(64 * index, 0, index, 0)
        trace.rx(64 * index + 40, 0, index, 0, phase)
    result = [latency - 40 * 4096 for _, _, latency in latencies(model.play(trace))]
    # 120 to 5 wraps forward, 5 to 69 is exactly 64 and stays, 69 to 5 is exactly -64 and stays,
    # 5 to 70 wraps backward
    assert result == [120, 128 + 5, 128 + 69, 128 + 5, 70]


def test_first_receive_loads_phase_without_test():
    model = LsaModel()
    trace = Trace(200)
    trace.tx(0, 1, 9, 0)
    trace.rx(50, 1, 9, 0, 127)
    assert latencies(model.play(trace)) == [(1, 9, 50 * 4096 + 127)]


def test_full_bucket_drops_oldest():
    model = LsaModel()
    trace = Trace(400)
    for index, seq in enumerate((30, 158, 286)):
        trace.tx(16 * index, 5, seq, 0)
    trace.rx(100, 5, 158, 0, 0)
    trace.rx(200, 5, 286, 0, 0)
    trace.rx(300, 5, 30, 0, 0)
    results = model.play(trace)
    assert drops(results) == [(5, 30)]
    assert [seq for _, seq, _ in latencies(results)] == [158, 286]
    assert model.lanes[5].orphan == 1 and model.lanes[5].drop == 1
    assert model.fail == 1 << 5


def test_same_sequence_number_replaces_entry():
    model = LsaModel()
    trace = Trace(200)
    trace.tx(0, 2, 7, 0)
    trace.tx(32, 2, 7, 0)
    trace.rx(100, 2, 7, 0, 0)
    results = model.play(trace)
    assert drops(results) == [(2, 7)]
    assert latencies(results) == [(2, 7, 68 * 4096)]


def test_jump_takes_effect_two_cycles_after_sync():
    model = LsaModel()
    trace = Trace(600)
    trace.sync(200)
    trace.tx(201, 0, 1, 0)
    trace.rx(300, 0, 1, 0, 0)
    trace.tx(202, 1, 1, 0)
    trace.rx(300, 1, 1, 0, 0)
    results = model.play(trace)
    assert drops(results) == [(0, 1)]
    assert latencies(results) == [(1, 1, 98 * 4096)]
    assert model.lanes[0].orphan == 1


def test_phase_state_kept_across_jump():
    model = LsaModel()
    trace = Trace(3000)
    trace.tx(0, 3, 1, 0)
    trace.rx(40, 3, 1, 0, 126)
    trace.sync(100)
    trace.tx(2000, 3, 2, 0)
    trace.rx(2040, 3, 2, 0, 1)
    assert [latency for _, _, latency in latencies(model.play(trace))] == [40 * 4096 + 126, 40 * 4096 + 128 + 1]


def test_reorder_rule():
    model = LsaModel()
    trace = Trace(400)
    for index, seq in enumerate((100, 100, 99, 101, 101 + 0x8000, 101 + 0x8000 + 0x7FFF)):
        trace.rx(32 * index, 4, seq, 0, 0)
    model.play(trace)
    # repeat, older, newer, exactly half the range, and one short of it
    assert model.lanes[4].reorder == 3
    assert model.lanes[4].orphan == 6


def test_bins_and_clamps():
    model = LsaModel()
    model.write(LAT_BASE, 1000)
    model.write(BIN_SHIFT, (4 << 8) | 2)
    assert model.lat_bin(999) == 0
    assert model.lat_bin(1000) == 0
    assert model.lat_bin(1007) == 1
    assert model.lat_bin(1000 + 4 * 300) == 255
    assert model.skew_bin(-1 & 0xFFFFFFFF) == 31
    assert model.skew_bin(15) == 32
    assert model.skew_bin(16 * 31 + 15) == 63
    assert model.skew_bin(16 * 32) == 63
    assert model.skew_bin(-16 * 32 & 0xFFFFFFFF) == 0
    assert model.skew_bin(-16 * 33 & 0xFFFFFFFF) == 0


def test_skew_reference_last_and_slot_restart():
    model = LsaModel()
    model.write(BIN_SHIFT, (12 << 8) | 7)
    model.write(REF_LANE, 2)
    trace = Trace(800)
    # seq 8: lane 0 waits for the reference, which comes 10 cycles of loopback later
    trace.tx(0, 0, 8, 0)
    trace.rx(40, 0, 8, 0, 0)
    trace.tx(0, 2, 8, 0)
    trace.rx(50, 2, 8, 0, 0)
    # seq 9: the reference never comes; seq 17 restarts the slot with lane 1 waiting
    trace.tx(100, 1, 9, 0)
    trace.rx(140, 1, 9, 0, 0)
    trace.tx(300, 1, 17, 0)
    trace.rx(340, 1, 17, 0, 0)
    model.play(trace)
    assert model.skews == [(2, 8, 0), (0, 8, -10 * 4096)]
    assert model.skew_hist[0][32 - 10] == 1
    assert model.skew_hist[2][32] == 1
    assert sum(model.skew_hist[1]) == 0
    assert model.read(SKEW_LOST) == 1


def test_latency_limit_sets_fail_flag():
    model = LsaModel()
    model.write(LAT_LIMIT, 40 * 4096)
    trace = Trace(200)
    trace.tx(0, 6, 1, 0)
    trace.rx(40, 6, 1, 0, 0)
    trace.tx(0, 7, 1, 0)
    trace.rx(40, 7, 1, 0, 1)
    model.play(trace)
    assert model.read(FAIL) == 1 << 7
    model.write(FAIL, 1 << 7)
    assert model.read(FAIL) == 0


def test_ambiguous_order_is_refused():
    model = LsaModel()
    trace = Trace(300)
    trace.tx(0, 8, 20, 0)
    trace.tx(16, 8, 148, 0)
    trace.rx(100, 8, 20, 0, 0)
    trace.tx(100, 8, 276, 0)
    trace.rx(100, 3, 1, 0, 0)
    with refused():
        model.play(trace)


def full_bucket_across_jump(receive_seq, sync_between=True):
    """Two entries of lane 5 about 600 cycles apart, a receive of one in the cycle after a sync, and a transmit
    into the bucket three cycles later."""
    trace = Trace(2000)
    trace.sync(0)
    trace.tx(3, 5, 0x0B8B, 0)
    trace.tx(605, 5, 0x0C0B, 0)
    trace.rx(1041, 5, receive_seq, 0, 0)
    if sync_between:
        trace.sync(1040)
    trace.tx(1044, 5, 0x0C8B, 0)
    return trace


def test_receive_of_the_later_entry_across_a_jump_is_accepted():
    # The transmit after the jump drops the earlier entry in either order, so the receive gives its latency.
    model = LsaModel()
    results = model.play(full_bucket_across_jump(0x0C0B))
    assert [(lane, seq) for lane, seq, _ in latencies(results)] == [(5, 0x0C0B)]
    assert drops(results) == [(5, 0x0B8B)]
    assert model.lanes[5].orphan == 0


def test_receive_of_the_earlier_entry_across_a_jump_is_refused():
    # A transmit that reaches the bank first drops the receive's own entry.
    with refused():
        LsaModel().play(full_bucket_across_jump(0x0B8B))


def test_receive_of_the_later_entry_without_a_jump_is_refused():
    # With no jump, the earlier entry stays or goes by the order.
    with refused():
        LsaModel().play(full_bucket_across_jump(0x0C0B, sync_between=False))


def test_short_loopback_is_refused():
    model = LsaModel()
    trace = Trace(100)
    trace.tx(0, 0, 1, 0)
    trace.rx(20, 0, 1, 0, 0)
    with refused():
        model.play(trace)


def test_twelve_lanes():
    model = LsaModel()
    assert model.read(ID) == 0x4C53010C
    assert model.read(LANE_ENABLE) == 0xFFF
    model.write(LANE_ENABLE, 0xFFFFFFFF)
    assert model.read(LANE_ENABLE) == 0xFFF
    with refused():
        model.read(REORDER + 4 * 12)


def test_sixteen_lanes():
    model = LsaModel(16)
    assert model.read(ID) == 0x4C530110
    model.write(LANE_ENABLE, 0xFFFFFFFF)
    assert model.read(LANE_ENABLE) == 0xFFFF


def starved_drain(depth):
    """The held reference of gen_vectors' skew_hold run at 16 lanes, with the skew queue at this depth."""
    import gen_vectors
    import lsa_timing
    sized = lsa_timing.skew_queue_depth
    lsa_timing.skew_queue_depth = lambda lanes: depth
    try:
        gen_vectors.set_lanes(16)
        script = gen_vectors.Script("skew_hold")
        script.model.write(REF_LANE, 15)
        with contextlib.suppress(ModelError):
            gen_vectors.starved_drain(script, 0x400)
    finally:
        lsa_timing.skew_queue_depth = sized
        gen_vectors.set_lanes(12)
    return script.model.timing[-1]


def test_held_reference_waits_in_a_queue_sized_by_lanes():
    import lsa_timing
    assert lsa_timing.skew_queue_depth(12) == 4
    assert lsa_timing.skew_queue_depth(16) == 18
    record = starved_drain(18)
    assert record["holds"] and not record["discarded"] and not record["wrong"]
    assert record["deepest"] == 5


def test_held_reference_waits_while_a_full_queue_discards():
    record = starved_drain(4)
    assert record["holds"] and record["discarded"]
    # the reference waits for the drain, so lane 12 keeps its own reference and only the discards go uncounted
    assert not record["wrong"] and not record["missing"]
    assert record["lost"] == (len(record["discarded"]), len(record["discarded"]))


def latency_burst(room):
    """The latency histogram part of gen_vectors' skew_rate run at 12 lanes, with or without the merge's room test."""
    import gen_vectors
    import lsa_timing
    registered = lsa_timing.ReceivePath.next_lat_room
    if not room:
        lsa_timing.ReceivePath.next_lat_room = lambda self, cycle: [True] * 4
    try:
        script = gen_vectors.Script("skew_rate")
        gen_vectors.one_latency_histogram(script, 0x200, 16, 3)
    finally:
        lsa_timing.ReceivePath.next_lat_room = registered
    return script.model


def test_result_merge_holds_latencies_for_a_full_histogram():
    model = latency_burst(room=True)
    assert model.timing[-1]["lat_deepest"][0] == 6
    assert sum(map(sum, model.lat_hist)) == 3 * 16 * 3

    # granted one a cycle regardless, histogram 0's queue overruns
    with refused():
        latency_burst(room=False)


def test_reference_register_kept_across_timed_blocks():
    model = LsaModel()

    # lanes 1 to 9 still owe seq 8 when the reference of seq 16 arrives, so it takes register 1
    trace = Trace(300, timed=True)
    for lane in range(1, 10):
        trace.tx(52, lane, 8, 0)
        trace.rx(100, lane, 8, 0, 13)
    trace.tx(72, 0, 8, 0)
    trace.rx(112, 0, 8, 0, 13)
    for lane in (10, 11):
        trace.tx(65, lane, 16, 0)
        trace.rx(113, lane, 16, 0, 13)
    trace.tx(58, 0, 16, 0)
    trace.rx(118, 0, 16, 0, 13)
    model.play(trace)
    record = model.timing[-1]
    owing = [(seq, register, waiting) for _, seq, register, waiting in record["owing"]]
    assert owing == [(8, 0, 0x3FE), (16, 1, 0xC00)]
    assert model.skew_current[0] == 1

    # the next timed block starts from register 1, and a reference with nothing owed stays there
    trace = Trace(300, timed=True)
    for lane in range(1, 12):
        trace.tx(52, lane, 24, 0)
        trace.rx(100, lane, 24, 0, 13)
    trace.tx(64, 0, 24, 0)
    trace.rx(120, 0, 24, 0, 13)
    model.play(trace)
    record = model.timing[-1]
    assert [(seq, register) for _, seq, register, _ in record["owing"]] == [(24, 1)]
    assert not record["wrong"] and not record["missing"]

    # a clear empties the registers, and a block outside the cycle model leaves them unknown
    model.write(CTRL, 1)
    assert model.skew_current == [0] * 8
    model.play(Trace(10))
    assert model.skew_current is None


def test_ignored_markers_leave_no_lane_state():
    model = LsaModel()
    trace = Trace(200)
    trace.tx(0, 4, 1, 0)
    trace.rx(40, 4, 1, 0, 10)
    model.play(trace)
    model.write(LANE_ENABLE, 0xFFF & ~(1 << 4))
    trace = Trace(200)
    # a backward wrap and a sequence number half the range ahead, were they seen
    trace.rx(0, 4, 0x4001, 0, 100)
    trace.tx(20, 4, 2, 0)
    model.play(trace)
    model.running = False
    trace = Trace(200)
    trace.rx(0, 4, 0x4002, 0, 100)
    model.play(trace)
    model.running = True
    model.write(LANE_ENABLE, 0xFFF)
    trace = Trace(200)
    trace.tx(0, 4, 2, 0)
    trace.rx(40, 4, 2, 0, 12)
    assert latencies(model.play(trace)) == [(4, 2, 40 * 4096 + 12)]
    assert model.lanes[4].reorder == 0 and model.lanes[4].orphan == 0


def test_clear_empties_skew_table():
    model = LsaModel()
    model.write(REF_LANE, 2)
    trace = Trace(200)
    trace.tx(0, 0, 8, 0)
    trace.rx(40, 0, 8, 0, 0)
    trace.tx(0, 1, 9, 0)
    trace.rx(40, 1, 9, 0, 0)
    model.play(trace)
    model.write(CTRL, 1)
    trace = Trace(200)
    # the reference for seq 8 finds nobody waiting, and seq 17 restarts an empty slot
    trace.tx(0, 2, 8, 0)
    trace.rx(40, 2, 8, 0, 0)
    trace.tx(0, 3, 17, 0)
    trace.rx(40, 3, 17, 0, 0)
    model.play(trace)
    assert model.skews == [(2, 8, 0)]
    assert model.read(SKEW_LOST) == 0


def test_second_reference_latency_serves_later_lanes():
    model = LsaModel()
    model.write(REF_LANE, 2)
    trace = Trace(500)
    trace.tx(0, 2, 5, 0)
    trace.rx(100, 2, 5, 0, 0)
    trace.tx(50, 0, 5, 0)
    trace.rx(152, 0, 5, 0, 0)
    trace.tx(200, 2, 5, 0)
    trace.rx(297, 2, 5, 0, 0)
    trace.tx(300, 1, 5, 0)
    trace.rx(399, 1, 5, 0, 0)
    model.play(trace)
    assert model.skews == [(2, 5, 0), (0, 5, 2 * 4096), (2, 5, 0), (1, 5, 2 * 4096)]


def test_old_epoch_entry_goes_before_an_older_looking_one():
    model = LsaModel()
    trace = Trace(3000)
    trace.sync(100)
    trace.tx(112, 10, 50, 0)
    trace.sync(1200)
    trace.tx(1207, 10, 178, 0)
    trace.tx(1252, 10, 306, 0)
    trace.rx(1400, 10, 178, 0, 0)
    trace.rx(1500, 10, 306, 0, 0)
    results = model.play(trace)
    assert drops(results) == [(10, 50)]
    assert [seq for _, seq, _ in latencies(results)] == [178, 306]


def test_sync_where_the_count_wraps_is_no_jump():
    period = 1 << 27
    outcomes = []
    for early in (0, 1):
        model = LsaModel()
        trace = Trace(period + 600)
        trace.sync(100)
        # T is 0 from cycle 102 on and reaches 0 again by itself in cycle 102 + 2**27
        trace.sync(100 + period - early)
        trace.tx(95 + period, 0, 1, 3)
        trace.rx(170 + period, 0, 1, 5, 0)
        results = model.play(trace)
        outcomes.append((latencies(results), drops(results), model.epoch, model.lanes[0].orphan))
    assert outcomes[0] == ([(0, 1, 75 * 4096 + 2 * 128)], [], 1, 0)
    # one cycle earlier the sync is a jump, which retires the entry and leaves the receive an orphan
    assert outcomes[1] == ([], [(0, 1)], 2, 1)


def test_sweeper_age_is_taken_across_the_wrap():
    period = 1 << 27
    half = 1 << 26
    model = LsaModel()
    model.write(TIMEOUT, half - 1)
    trace = Trace(period + 5000)
    trace.sync(0)
    # the first entry reaches TIMEOUT 500 cycles after the wrap, the second is still young at its receive
    trace.tx(2 + half + 500, 6, 1, 0)
    trace.rx(2 + period + 2500, 6, 1, 0, 0)
    trace.tx(2 + half + 4000, 9, 2, 0)
    trace.rx(2 + period + 2000, 9, 2, 0, 0)
    results = model.play(trace)
    assert drops(results) == [(6, 1)]
    # a loopback that long is beyond the 32-bit latency, which keeps it mod 2**32
    assert latencies(results) == [(9, 2, (half - 2000) * 4096 % (1 << 32))]
    assert model.lanes[6].orphan == 1



def queue_burst(direction, offsets):
    """Lane 1 alone: transmits, then receives, the given direction's markers at these cycle offsets."""
    model = LsaModel()
    trace = Trace(300, timed=True)
    for index, offset in enumerate(offsets):
        transmit = offset if direction == "tx" else 4 * index
        receive = 100 + offset if direction == "rx" else 100 + 4 * index
        trace.tx(transmit, 1, 40 + index, index)
        trace.rx(receive, 1, 40 + index, index, 20)
    results = model.play(trace)
    return model, results


def test_full_queue_takes_an_event_in_the_cycle_of_a_retire():
    # three receives issue, their write-backs hold the port, and the eighth meets a full queue as the fourth retires
    model, results = queue_burst("rx", [0, 1, 2, 3, 4, 5, 6, 9])
    assert len(latencies(results)) == 8
    assert [(bank, direction, lane) for _, bank, direction, lane in model.timing[-1]["full_takes"]] == [(1, "rx", 1)]

    # a transmit keeps its slot one cycle longer, until its write
    model, results = queue_burst("tx", range(7))
    assert len(latencies(results)) == 7
    assert [direction for _, _, direction, _ in model.timing[-1]["full_takes"]] == ["tx", "tx", "tx"]


def test_full_queue_without_a_retire_is_refused():
    with refused():
        queue_burst("rx", range(8))
    with refused():
        queue_burst("tx", range(8))

if __name__ == "__main__":
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"ok      {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAILED  {name}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
