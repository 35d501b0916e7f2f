import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import holme_model as m  # noqa: E402


def with_errors(data, errors):
    flit = bytearray(data)
    for index, value in errors:
        flit[index] ^= value
    return bytes(flit)


def run_receiver(flits, receiver=None, gap_after=None):
    receiver = receiver or m.Receiver()
    for k, flit in enumerate(flits):
        receiver.send(flit)
        if gap_after is not None and k == gap_after:
            receiver.idle(3)
    receiver.finish()
    return receiver


def record_fields(receiver):
    return [m.unpack_flit_record(record) for record in receiver.flit_records]


# CRC, LFSR and flit format

def test_crc_check_value():
    assert m.crc64(b"123456789") == 0x62EC59E3F1A4F00A


def test_lfsr_step_follows_polynomial():
    assert m.lfsr_step(1 << 30) == (1, 1)
    assert m.lfsr_step(1 << 27) == ((1 << 28) | 1, 1)
    assert m.lfsr_step(1) == (2, 0)
    assert m.lfsr_step((1 << 30) | (1 << 27)) == (1 << 28, 0)


def test_advance_matrices_match_stepping():
    beat = m.advance_matrix(256)
    flit = m.advance_matrix(2048)
    rng = random.Random(3)
    for _ in range(20):
        state = rng.randrange(1, 1 << 31)
        assert m.apply_matrix(beat, state) == m.lfsr_advance(state, 256)
        assert m.apply_matrix(flit, state) == m.lfsr_advance(state, 2048)


def test_flit_header_payload_and_seed_chain():
    flits = m.flit_stream(4, seed=0x2345678, first_number=0xFFFFFE)
    assert [f.number for f in flits] == [0xFFFFFE, 0xFFFFFF, 0, 1]
    for f, following in zip(flits, flits[1:]):
        assert following.seed == m.lfsr_advance(f.seed, 2048)

    f = flits[1]
    assert f.data[0] == m.TYPE_PAYLOAD
    assert f.data[1:4] == bytes([0xFF, 0xFF, 0xFF])
    assert int.from_bytes(f.data[4:8], "little") == f.seed
    assert f.data[7] & 0x80 == 0

    bits, _ = m.lfsr_bits(f.seed, 2048)
    for i in (8, 9, 100, 241):
        assert f.data[i] == sum(bits[8 * i + t] << t for t in range(8))


def test_seed_zero_is_replaced_and_idle_rule():
    assert m.flit_stream(1, seed=0)[0].seed == 1
    flits = m.flit_stream(9, idle_mask=0x03)
    assert [f.payload for f in flits] == [False, True, True, True, False, True, True, True, False]
    idle = m.flit_stream(2, payload_enable=False)
    assert all(not f.payload for f in idle)
    assert idle[1].data[8:242] == bytes(234)
    assert idle[1].data[0] == m.TYPE_IDLE


def test_generated_flits_are_codewords_with_passing_crc():
    for seed in (1, 0x7FFFFFFF, 0x1234567):
        for payload_enable in (True, False):
            for f in m.flit_stream(8, seed=seed, payload_enable=payload_enable):
                assert m.syndromes(f.data) == [(0, 0)] * 3
                assert m.crc_ok(f.data)


def test_crc_fails_on_a_flipped_bit():
    f = m.flit_stream(1)[0]
    assert not m.crc_ok(with_errors(f.data, [(50, 0x10)]))
    assert not m.crc_ok(with_errors(f.data, [(245, 0x01)]))


# FEC

def test_every_single_byte_error_is_located_and_corrected():
    f = m.flit_stream(1, seed=99)[0]
    for i in range(256):
        for value in (0x01, 0x5A, 0xFF):
            received = with_errors(f.data, [(i, value)])
            result = m.decode(received)
            assert result.apply(received) == f.data
            assert result.corrected_flags == 1 << (i % 3)
            assert result.uncorrectable_flags == 0
            assert [p for p in range(256) if result.mask[p]] == [i]


def test_locator_positions_per_interleave():
    assert m.locate(0, 0, 0) == (m.NO_ERROR, None, 0)
    assert m.locate(1, 5, 0)[0] == m.UNCORRECTABLE
    assert m.locate(2, 0, 5)[0] == m.UNCORRECTABLE
    s0 = 0x33
    assert m.locate(0, s0, m.gf_mul(s0, m.gf_pow_alpha(85))) == (m.CORRECTABLE, 255, s0)
    assert m.locate(1, s0, m.gf_mul(s0, m.gf_pow_alpha(85)))[0] == m.UNCORRECTABLE
    assert m.locate(2, s0, m.gf_mul(s0, m.gf_pow_alpha(84))) == (m.CORRECTABLE, 254, s0)


def test_two_errors_in_one_interleave_are_miscorrected_or_flagged():
    f = m.flit_stream(1, seed=7)[0]
    rng = random.Random(11)
    outcomes = {"flagged": 0, "miscorrected": 0}
    for _ in range(600):
        k = rng.randrange(3)
        first, second = rng.sample(m.interleave_bytes(k), 2)
        errors = [(first, rng.randrange(1, 256)), (second, rng.randrange(1, 256))]
        received = with_errors(f.data, errors)
        result = m.decode(received)
        corrected = result.apply(received)
        assert corrected != f.data
        classes = {m.classify(received[i], corrected[i], f.data[i]) for i in range(256)}
        if result.uncorrectable_flags & (1 << k):
            assert result.corrected_flags & (1 << k) == 0
            assert classes == {m.CLEAN, m.UNCORRECTED}
            outcomes["flagged"] += 1
        else:
            assert m.MISCORRECTED in classes
            outcomes["miscorrected"] += 1
    assert outcomes["flagged"] > 0 and outcomes["miscorrected"] > 0


def test_equal_values_in_one_interleave_leave_one_syndrome_zero():
    f = m.flit_stream(1)[0]
    received = with_errors(f.data, [(3, 0x44), (9, 0x44)])
    s0, s1 = m.syndromes(received)[0]
    assert s0 == 0 and s1 != 0
    assert m.decode(received).uncorrectable_flags == 1


# Classes

def test_four_classes():
    assert m.classify(0x10, 0x10, 0x10) == m.CLEAN
    assert m.classify(0x11, 0x10, 0x10) == m.CORRECTED
    assert m.classify(0x11, 0x12, 0x10) == m.MISCORRECTED
    assert m.classify(0x10, 0x12, 0x10) == m.MISCORRECTED
    assert m.classify(0x11, 0x11, 0x10) == m.UNCORRECTED


def test_receiver_counts_each_class():
    flits = m.flit_stream(6, seed=5)
    data = [f.data for f in flits]
    data[3] = with_errors(data[3], [(40, 0x08)])
    # bytes 1 and 4 (interleave 1): the locator lands on a third byte or flags the interleave
    data[4] = with_errors(data[4], [(100, 0x21), (103, 0x30)])
    receiver = run_receiver(data)
    fields = record_fields(receiver)

    assert fields[3]["corrected"] == 1 and fields[3]["errored"] == 1
    assert fields[3]["corrected_flags"] == 1 << (40 % 3)
    assert fields[3]["crc_ok"] == 1

    expected_classes = [0, 0, 0, 0]
    result = m.decode(data[4])
    corrected = result.apply(data[4])
    for i in range(256):
        expected_classes[m.classify(data[4][i], corrected[i], flits[4].data[i])] += 1
    assert fields[4]["corrected"] == expected_classes[1]
    assert fields[4]["miscorrected"] == expected_classes[2]
    assert fields[4]["uncorrected"] == expected_classes[3]
    assert fields[4]["errored"] == sum(expected_classes[1:]) >= 2
    assert fields[4]["crc_ok"] == 0
    assert receiver.counters["crc_errors"] == 1

    assert receiver.class_lane[m.CORRECTED][40 % 4] >= 1
    total = sum(sum(row) for row in receiver.class_lane[1:])
    assert total == sum(f["errored"] for f in fields)
    assert total == sum(sum(row) for row in receiver.class_interleave[1:])


# Receiver pipeline and lock

def test_cor_beats_leave_14_cycles_after_rx_corrected():
    flits = m.flit_stream(5)
    sent = [with_errors(f.data, [(i, 0x40) for i in (10, 33, 251)]) for f in flits]
    receiver = run_receiver(sent)
    assert len(receiver.cor) == 40
    for k, f in enumerate(flits):
        for b in range(8):
            beat = receiver.cor[8 * k + b]
            assert beat.cycle == 8 * k + b + m.LATENCY
            assert beat.start == (b == 0)
            assert beat.data == f.data[32 * b:32 * b + 32]
    assert receiver.cor[0].flags == (1 << 10)
    assert receiver.cor[1].flags == (1 << 1)
    assert receiver.cor[7].flags == (1 << (251 - 224))


def test_lock_after_reset_takes_exactly_two_flits_at_line_rate():
    receiver = run_receiver(m.flit_stream(10, seed=0x55AA55))
    fields = record_fields(receiver)
    assert [f["locked"] for f in fields] == [0, 0] + [1] * 8
    assert all(f["errored"] == 0 and f["crc_ok"] == 1 for f in fields)
    assert receiver.counters["flits_unlocked"] == 2
    assert receiver.counters["flits_checked"] == 8
    assert receiver.flits[2].expected_number == 2


def test_lock_holds_with_gaps_between_flits():
    receiver = m.Receiver()
    for f in m.flit_stream(10, seed=77):
        receiver.send(f)
        receiver.idle(20)
    receiver.finish()
    fields = record_fields(receiver)
    assert [f["locked"] for f in fields] == [0] + [1] * 9
    assert receiver.flits[1].expected_number == 1
    assert all(f["errored"] == 0 for f in fields)
    assert receiver.counters["lock_losses"] == 0


def test_lock_is_skipped_after_two_short_flits():
    flits = m.flit_stream(8)
    receiver = m.Receiver()
    receiver.send(flits[0])
    for k in (1, 2):
        receiver.clock(True, True, flits[k].beats()[0])
    for k in range(3, 8):
        receiver.send(flits[k])
    receiver.finish()
    fields = record_fields(receiver)
    assert [f["framing"] for f in fields] == [0, 1, 1, 0, 0, 0, 0, 0]
    # flits 1 to 3 start before flit 0 finishes, so flit 3 locks and flit 5 is the first locked
    assert [f["locked"] for f in fields] == [0, 0, 0, 0, 0, 1, 1, 1]
    assert all(f["errored"] == 0 for f in fields)


def test_lock_with_mixed_idle_and_payload_flits():
    receiver = run_receiver(m.flit_stream(12, idle_mask=0x03), m.Receiver(idle_mask=0x03))
    fields = record_fields(receiver)
    assert [f["payload"] for f in fields[:5]] == [0, 1, 1, 1, 0]
    assert all(f["locked"] == 1 and f["errored"] == 0 for f in fields[2:])


def check_relock_after_lost_flit(receiver, fields, least_errored):
    # flit lost between positions 4 and 5, and position 6 has begun its compare before the drop
    assert [f["lock_lost"] for f in fields] == [0] * 5 + [1] + [0] * 6
    assert [f["locked"] for f in fields] == [0, 0, 1, 1, 1, 1, 1, 0, 1, 1, 1, 1]
    assert fields[5]["errored"] >= least_errored and fields[6]["errored"] >= least_errored
    assert all(f["errored"] == 0 for k, f in enumerate(fields) if k not in (5, 6))
    assert receiver.counters["lock_losses"] == 1
    assert receiver.counters["flits_unlocked"] == 3


def test_dropped_payload_flit_drops_lock():
    flits = m.flit_stream(13, seed=0x4321)
    del flits[5]
    receiver = run_receiver(flits)
    check_relock_after_lost_flit(receiver, record_fields(receiver), 200)


def test_lost_idle_flit_drops_lock():
    flits = m.flit_stream(13, seed=0x4321, payload_enable=False)
    del flits[5]
    receiver = run_receiver(flits, m.Receiver(payload_enable=False))
    fields = record_fields(receiver)
    assert all(f["payload"] == 0 for f in fields)
    check_relock_after_lost_flit(receiver, fields, 8)


def test_drop_lock_command_relocks():
    flits = m.flit_stream(10)
    receiver = m.Receiver()
    for k, f in enumerate(flits):
        if k == 5:
            receiver.drop_lock()
        receiver.send(f)
    receiver.finish()
    fields = record_fields(receiver)
    # flit 3 finishes after the command and relocks, too late for flit 4
    assert [f["locked"] for f in fields] == [0, 0, 1, 1, 0, 1, 1, 1, 1, 1]
    assert receiver.counters["lock_losses"] == 0


def test_ignored_flits_leave_nothing():
    flits = m.flit_stream(4)
    receiver = m.Receiver()
    receiver.send(flits[0], accept=False)
    receiver.send(flits[1], accept=False)
    receiver.send(flits[2])
    receiver.send(flits[3])
    receiver.finish()
    assert receiver.counters["flits_ignored"] == 2
    assert receiver.counters["stray_beats"] == 0
    assert [f.number for f in receiver.flits] == [2, 3]
    assert receiver.cor[0].cycle == 16 + m.LATENCY


# Framing

def test_gap_inside_a_flit_is_a_framing_error():
    flits = m.flit_stream(8)
    sent = [with_errors(f.data, [(70, 0x02)]) for f in flits]
    receiver = m.Receiver()
    for k in range(4):
        receiver.send(sent[k])
    beats = m.split_beats(sent[4])
    for b, beat in enumerate(beats):
        if b == 3:
            receiver.clock()
        receiver.clock(True, b == 0, beat)
    for k in range(5, 8):
        receiver.send(sent[k])
    receiver.finish()

    fields = record_fields(receiver)
    assert [f["framing"] for f in fields] == [0, 0, 0, 0, 1, 0, 0, 0]
    assert fields[4]["errored"] == 0 and fields[4]["corrected_flags"] == 0
    assert all(f["locked"] and f["errored"] == 1 for k, f in enumerate(fields) if k >= 2 and k != 4)
    assert receiver.counters["framing_errors"] == 1
    assert receiver.counters["flits_checked"] == 5

    framing_beats = [beat for beat in receiver.cor if 32 + m.LATENCY <= beat.cycle <= 40 + m.LATENCY]
    assert [beat.cycle for beat in framing_beats] == [46, 47, 48, 50, 51, 52, 53, 54]
    assert all(beat.flags == 0 for beat in framing_beats)
    assert b"".join(beat.data for beat in framing_beats) == sent[4]
    assert receiver.cor[10].data[70 - 64] == flits[1].data[70]
    assert all(r >> 40 != 4 for r in receiver.byte_records)


def test_early_start_is_a_framing_error():
    flits = m.flit_stream(8)
    receiver = m.Receiver()
    for k in range(4):
        receiver.send(flits[k])
    for b, beat in enumerate(m.split_beats(flits[4].data)[:5]):
        receiver.clock(True, b == 0, beat)
    for k in range(5, 8):
        receiver.send(flits[k])
    receiver.finish()

    fields = record_fields(receiver)
    assert [f["framing"] for f in fields] == [0, 0, 0, 0, 1, 0, 0, 0]
    assert [f["locked"] for f in fields] == [0, 0, 1, 1, 1, 1, 1, 1]
    assert all(f["errored"] == 0 for f in fields)
    assert receiver.counters["framing_errors"] == 1
    assert receiver.counters["lock_losses"] == 0
    assert len(receiver.cor) == 7 * 8 + 5


def test_stray_beats_are_counted_not_output():
    flits = m.flit_stream(2)
    receiver = m.Receiver()
    receiver.clock(True, False, bytes(32))
    receiver.clock(True, False, bytes(32))
    receiver.send(flits[0])
    receiver.clock(True, False, bytes(32))
    receiver.send(flits[1])
    receiver.finish()
    assert receiver.counters["stray_beats"] == 3
    assert receiver.counters["framing_errors"] == 0
    assert len(receiver.cor) == 16
    assert receiver.cor[0].cycle == 2 + m.LATENCY
    assert receiver.cor[8].cycle == 11 + m.LATENCY


# Records

def test_byte_record_format():
    record = m.byte_record(0xABCDEF, 135, m.MISCORRECTED, 0x11, 0x22, 0x33)
    assert record == 0xABCDEF_87_8E_112233
    fields = m.unpack_byte_record(record)
    assert (fields["interleave"], fields["lane"], fields["present"], fields["zero"]) == (0, 3, 1, 0)


def test_flit_record_format():
    result = m.FlitResult(start=0, number=0x51234, payload=True, locked=True, crc_ok=True,
                          corrected_flags=0b101, uncorrectable_flags=0b010, class_counts=[0, 3, 1, 1])
    bits = ("0001001000110100" + format(5, "09b") + format(3, "09b") + format(1, "09b") + format(1, "09b")
            + "010" + "101" + "1" + "0" + "1" + "1" + "0" + "0")
    assert len(bits) == 64
    assert m.flit_record(result) == int(bits, 2)


def test_records_per_beat_limit_and_overflow():
    for records_per_beat in (1, 2, 4):
        flits = m.flit_stream(5)
        sent = [f.data for f in flits]
        # five uncorrected bytes in beat 1 of flit 3, two in beat 6
        sent[3] = with_errors(sent[3], [(i, 0x01) for i in (33, 36, 39, 42, 45, 200, 203)])
        receiver = run_receiver(sent, m.Receiver(records_per_beat=records_per_beat))
        expected_records = min(5, records_per_beat) + min(2, records_per_beat)
        assert len(receiver.byte_records) == expected_records
        assert receiver.counters["records_overflow"] == 7 - expected_records
        assert sum(receiver.class_interleave[m.UNCORRECTED]) == 7
        fields = [m.unpack_byte_record(r) for r in receiver.byte_records]
        assert [f["index"] for f in fields][:min(5, records_per_beat)] == [33, 36, 39, 42, 45][:records_per_beat]
        assert all(f["number"] == 3 and f["class"] == m.UNCORRECTED for f in fields)
        assert all(f["expected"] == flits[3].data[f["index"]] and f["raw"] == f["expected"] ^ 1 for f in fields)
        assert receiver.log_records() == receiver.byte_records


def test_lone_record_is_a_half_word():
    flits = m.flit_stream(4)
    sent = [f.data for f in flits]
    sent[2] = with_errors(sent[2], [(5, 0x80)])
    receiver = run_receiver(sent)
    assert receiver.log_pointer == 1
    word = receiver.log[0]
    assert (word >> 64) == 0
    assert m.unpack_byte_record(word & m.MASK64)["class"] == m.CORRECTED


def test_records_made_while_frozen_are_dropped():
    flits = m.flit_stream(5)
    sent = [with_errors(f.data, [(1, 0x01), (2, 0x01)]) for f in flits]
    receiver = m.Receiver()
    receiver.log_freeze = True
    run_receiver(sent, receiver)
    assert receiver.counters["records_dropped"] == 6
    assert receiver.log_pointer == 0


# Top rules

def test_history_entry_and_histogram_rules():
    clean_locked = m.FlitResult(start=0, number=0x7FFF, locked=True, crc_ok=True, payload=True)
    assert m.history_entry(5, 1, clean_locked.record()) is None
    assert m.histogram_bin(clean_locked.record()) == 0

    errored = m.FlitResult(start=0, number=0x7FFF, locked=True, crc_ok=True, payload=True,
                           corrected_flags=7, class_counts=[0, 3, 0, 0])
    entry = m.history_entry(0x89ABCDEF, 2, errored.record())
    bits = format(0x89ABCDEF, "032b") + "10" + format(0x3FFF, "014b") + format(3, "09b") + "1" + "0" + "1" + "000" + "1"
    assert entry == int(bits, 2)
    assert m.histogram_bin(errored.record()) == 3

    many = m.FlitResult(start=0, locked=True, crc_ok=True, class_counts=[0, 0, 0, 200])
    assert m.histogram_bin(many.record()) == 127

    unlocked_bad_crc = m.FlitResult(start=0, locked=False, crc_ok=False)
    assert m.history_entry(0, 0, unlocked_bad_crc.record()) is not None
    assert m.histogram_bin(unlocked_bad_crc.record()) is None

    unlocked_good = m.FlitResult(start=0, locked=False, crc_ok=True)
    assert m.history_entry(0, 0, unlocked_good.record()) is None

    framing = m.FlitResult(start=0, locked=True, framing=True)
    assert m.history_entry(0, 3, framing.record()) is not None
    assert m.histogram_bin(framing.record()) is None

    uncorrectable = m.FlitResult(start=0, locked=False, crc_ok=True, uncorrectable_flags=4)
    assert m.history_entry(0, 0, uncorrectable.record()) is not None

    assert m.histogram_location(0, 5) == (0, 5)
    assert m.histogram_location(1, 5) == (0, 133)
    assert m.histogram_location(3, 127) == (1, 255)


def test_framing_flit_before_lock_counts_as_unlocked():
    flits = m.flit_stream(6)
    receiver = m.Receiver()
    for b, beat in enumerate(m.split_beats(flits[0].data)):
        if b == 6:
            receiver.clock()
        receiver.clock(True, b == 0, beat)
    for k in range(1, 6):
        receiver.send(flits[k])
    receiver.finish()
    fields = record_fields(receiver)
    assert [f["framing"] for f in fields] == [1, 0, 0, 0, 0, 0]
    assert [f["locked"] for f in fields] == [0, 0, 0, 1, 1, 1]
    assert receiver.counters["flits_unlocked"] == 3
    assert receiver.counters["flits_checked"] == 3
    assert receiver.counters["framing_errors"] == 1
