import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import holme_model as model  # noqa: E402


def with_errors(data, errors):
    flit = bytearray(data)
    for index, value in errors:
        flit[index] ^= value
    return bytes(flit)


def run_receiver(flits, receiver=None, gap_after=None):
    receiver = receiver or model.Receiver()
    for k, flit in enumerate(flits):
        receiver.send(flit)
        if gap_after is not None and k == gap_after:
            receiver.idle(3)
    receiver.finish()
    return receiver


def record_fields(receiver):
    return [model.unpack_flit_record(record) for record in receiver.flit_records]


# CRC, LFSR and flit format

def test_crc_check_value():
    assert model.crc64(b"123456789") == 0x62EC59E3F1A4F00A


def test_lfsr_step_follows_polynomial():
    assert model.lfsr_step(1 << 30) == (1, 1)
    assert model.lfsr_step(1 << 27) == ((1 << 28) | 1, 1)
    assert model.lfsr_step(1) == (2, 0)
    assert model.lfsr_step((1 << 30) | (1 << 27)) == (1 << 28, 0)


def test_advance_matrices_match_stepping():
    beat = model.advance_matrix(256)
    flit = model.advance_matrix(2048)
    rng = random.Random(3)
    for _ in range(20):
        state = rng.randrange(1, 1 << 31)
        assert model.apply_matrix(beat, state) == model.lfsr_advance(state, 256)
        assert model.apply_matrix(flit, state) == model.lfsr_advance(state, 2048)


def test_flit_header_payload_and_seed_chain():
    flits = model.flit_stream(4, seed=0x2345678, first_number=0xFFFFFE)
    assert [flit.number for flit in flits] == [0xFFFFFE, 0xFFFFFF, 0, 1]
    for flit, following in zip(flits, flits[1:]):
        assert following.seed == model.lfsr_advance(flit.seed, 2048)

    flit = flits[1]
    assert flit.data[0] == model.TYPE_PAYLOAD
    assert flit.data[1:4] == bytes([0xFF, 0xFF, 0xFF])
    assert int.from_bytes(flit.data[4:8], "little") == flit.seed
    assert flit.data[7] & 0x80 == 0

    bits, _ = model.lfsr_bits(flit.seed, 2048)
    for i in (8, 9, 100, 241):
        assert flit.data[i] == sum(bits[8 * i + t] << t for t in range(8))


def test_seed_zero_is_replaced_and_idle_rule():
    assert model.flit_stream(1, seed=0)[0].seed == 1
    flits = model.flit_stream(9, idle_mask=0x03)
    assert [flit.payload for flit in flits] == [False, True, True, True, False, True, True, True, False]
    idle = model.flit_stream(2, payload_enable=False)
    assert all(not flit.payload for flit in idle)
    assert idle[1].data[8:242] == bytes(234)
    assert idle[1].data[0] == model.TYPE_IDLE


def test_generated_flits_are_codewords_with_passing_crc():
    for seed in (1, 0x7FFFFFFF, 0x1234567):
        for payload_enable in (True, False):
            for flit in model.flit_stream(8, seed=seed, payload_enable=payload_enable):
                assert model.syndromes(flit.data) == [(0, 0)] * 3
                assert model.crc_ok(flit.data)


def test_crc_fails_on_a_flipped_bit():
    flit = model.flit_stream(1)[0]
    assert not model.crc_ok(with_errors(flit.data, [(50, 0x10)]))
    assert not model.crc_ok(with_errors(flit.data, [(245, 0x01)]))


# FEC

def test_every_single_byte_error_is_located_and_corrected():
    flit = model.flit_stream(1, seed=99)[0]
    for i in range(256):
        for value in (0x01, 0x5A, 0xFF):
            received = with_errors(flit.data, [(i, value)])
            result = model.decode(received)
            assert result.apply(received) == flit.data
            assert result.corrected_flags == 1 << (i % 3)
            assert result.uncorrectable_flags == 0
            assert [p for p in range(256) if result.mask[p]] == [i]


def test_locator_positions_per_interleave():
    assert model.locate(0, 0, 0) == (model.NO_ERROR, None, 0)
    assert model.locate(1, 5, 0)[0] == model.UNCORRECTABLE
    assert model.locate(2, 0, 5)[0] == model.UNCORRECTABLE
    s0 = 0x33
    assert model.locate(0, s0, model.gf_mul(s0, model.gf_pow_alpha(85))) == (model.CORRECTABLE, 255, s0)
    assert model.locate(1, s0, model.gf_mul(s0, model.gf_pow_alpha(85)))[0] == model.UNCORRECTABLE
    assert model.locate(2, s0, model.gf_mul(s0, model.gf_pow_alpha(84))) == (model.CORRECTABLE, 254, s0)


def test_two_errors_in_one_interleave_are_miscorrected_or_flagged():
    flit = model.flit_stream(1, seed=7)[0]
    rng = random.Random(11)
    outcomes = {"flagged": 0, "miscorrected": 0}
    for _ in range(600):
        k = rng.randrange(3)
        first, second = rng.sample(model.interleave_bytes(k), 2)
        errors = [(first, rng.randrange(1, 256)), (second, rng.randrange(1, 256))]
        received = with_errors(flit.data, errors)
        result = model.decode(received)
        corrected = result.apply(received)
        assert corrected != flit.data
        classes = {model.classify(received[i], corrected[i], flit.data[i]) for i in range(256)}
        if result.uncorrectable_flags & (1 << k):
            assert result.corrected_flags & (1 << k) == 0
            assert classes == {model.CLEAN, model.UNCORRECTED}
            outcomes["flagged"] += 1
        else:
            assert model.MISCORRECTED in classes
            outcomes["miscorrected"] += 1
    assert outcomes["flagged"] > 0 and outcomes["miscorrected"] > 0


def test_equal_values_in_one_interleave_leave_one_syndrome_zero():
    flit = model.flit_stream(1)[0]
    received = with_errors(flit.data, [(3, 0x44), (9, 0x44)])
    s0, s1 = model.syndromes(received)[0]
    assert s0 == 0 and s1 != 0
    assert model.decode(received).uncorrectable_flags == 1


# Classes

def test_four_classes():
    assert model.classify(0x10, 0x10, 0x10) == model.CLEAN
    assert model.classify(0x11, 0x10, 0x10) == model.CORRECTED
    assert model.classify(0x11, 0x12, 0x10) == model.MISCORRECTED
    assert model.classify(0x10, 0x12, 0x10) == model.MISCORRECTED
    assert model.classify(0x11, 0x11, 0x10) == model.UNCORRECTED


def test_receiver_counts_each_class():
    flits = model.flit_stream(6, seed=5)
    data = [flit.data for flit in flits]
    data[3] = with_errors(data[3], [(40, 0x08)])
    # bytes 1 and 4 (interleave 1): the locator lands on a third byte or flags the interleave
    data[4] = with_errors(data[4], [(100, 0x21), (103, 0x30)])
    receiver = run_receiver(data)
    fields = record_fields(receiver)

    assert fields[3]["corrected"] == 1 and fields[3]["errored"] == 1
    assert fields[3]["corrected_flags"] == 1 << (40 % 3)
    assert fields[3]["crc_ok"] == 1

    expected_classes = [0, 0, 0, 0]
    result = model.decode(data[4])
    corrected = result.apply(data[4])
    for i in range(256):
        expected_classes[model.classify(data[4][i], corrected[i], flits[4].data[i])] += 1
    assert fields[4]["corrected"] == expected_classes[1]
    assert fields[4]["miscorrected"] == expected_classes[2]
    assert fields[4]["uncorrected"] == expected_classes[3]
    assert fields[4]["errored"] == sum(expected_classes[1:]) >= 2
    assert fields[4]["crc_ok"] == 0
    assert receiver.counters["crc_errors"] == 1

    assert receiver.class_lane[model.CORRECTED][40 % 4] >= 1
    total = sum(sum(row) for row in receiver.class_lane[1:])
    assert total == sum(field["errored"] for field in fields)
    assert total == sum(sum(row) for row in receiver.class_interleave[1:])


# Receiver pipeline and lock

def test_cor_beats_leave_14_cycles_after_rx_corrected():
    flits = model.flit_stream(5)
    sent = [with_errors(flit.data, [(i, 0x40) for i in (10, 33, 251)]) for flit in flits]
    receiver = run_receiver(sent)
    assert len(receiver.cor) == 40
    for k, flit in enumerate(flits):
        for b in range(8):
            beat = receiver.cor[8 * k + b]
            assert beat.cycle == 8 * k + b + model.LATENCY
            assert beat.start == (b == 0)
            assert beat.data == flit.data[32 * b:32 * b + 32]
    assert receiver.cor[0].flags == (1 << 10)
    assert receiver.cor[1].flags == (1 << 1)
    assert receiver.cor[7].flags == (1 << (251 - 224))


def test_lock_after_reset_takes_exactly_two_flits_at_line_rate():
    receiver = run_receiver(model.flit_stream(10, seed=0x55AA55))
    fields = record_fields(receiver)
    assert [field["locked"] for field in fields] == [0, 0] + [1] * 8
    assert all(field["errored"] == 0 and field["crc_ok"] == 1 for field in fields)
    assert receiver.counters["flits_unlocked"] == 2
    assert receiver.counters["flits_checked"] == 8
    assert receiver.flits[2].expected_number == 2


def test_lock_holds_with_gaps_between_flits():
    receiver = model.Receiver()
    for flit in model.flit_stream(10, seed=77):
        receiver.send(flit)
        receiver.idle(20)
    receiver.finish()
    fields = record_fields(receiver)
    assert [field["locked"] for field in fields] == [0] + [1] * 9
    assert receiver.flits[1].expected_number == 1
    assert all(field["errored"] == 0 for field in fields)
    assert receiver.counters["lock_losses"] == 0


def test_lock_is_skipped_after_two_short_flits():
    flits = model.flit_stream(8)
    receiver = model.Receiver()
    receiver.send(flits[0])
    for k in (1, 2):
        receiver.clock(True, True, flits[k].beats()[0])
    for k in range(3, 8):
        receiver.send(flits[k])
    receiver.finish()
    fields = record_fields(receiver)
    assert [field["framing"] for field in fields] == [0, 1, 1, 0, 0, 0, 0, 0]
    # flits 1 to 3 start before flit 0 finishes, so flit 3 locks and flit 5 is the first locked
    assert [field["locked"] for field in fields] == [0, 0, 0, 0, 0, 1, 1, 1]
    assert all(field["errored"] == 0 for field in fields)


def test_lock_with_mixed_idle_and_payload_flits():
    receiver = run_receiver(model.flit_stream(12, idle_mask=0x03), model.Receiver(idle_mask=0x03))
    fields = record_fields(receiver)
    assert [field["payload"] for field in fields[:5]] == [0, 1, 1, 1, 0]
    assert all(field["locked"] == 1 and field["errored"] == 0 for field in fields[2:])


def check_relock_after_lost_flit(receiver, fields, least_errored):
    # flit lost between positions 4 and 5, and position 6 has begun its compare before the drop
    assert [field["lock_lost"] for field in fields] == [0] * 5 + [1] + [0] * 6
    assert [field["locked"] for field in fields] == [0, 0, 1, 1, 1, 1, 1, 0, 1, 1, 1, 1]
    assert fields[5]["errored"] >= least_errored and fields[6]["errored"] >= least_errored
    assert all(field["errored"] == 0 for k, field in enumerate(fields) if k not in (5, 6))
    assert receiver.counters["lock_losses"] == 1
    assert receiver.counters["flits_unlocked"] == 3


def test_dropped_payload_flit_drops_lock():
    flits = model.flit_stream(13, seed=0x4321)
    del flits[5]
    receiver = run_receiver(flits)
    check_relock_after_lost_flit(receiver, record_fields(receiver), 200)


def test_lost_idle_flit_drops_lock():
    flits = model.flit_stream(13, seed=0x4321, payload_enable=False)
    del flits[5]
    receiver = run_receiver(flits, model.Receiver(payload_enable=False))
    fields = record_fields(receiver)
    assert all(field["payload"] == 0 for field in fields)
    check_relock_after_lost_flit(receiver, fields, 8)


def test_drop_lock_command_relocks():
    flits = model.flit_stream(10)
    receiver = model.Receiver()
    for k, flit in enumerate(flits):
        if k == 5:
            receiver.drop_lock()
        receiver.send(flit)
    receiver.finish()
    fields = record_fields(receiver)
    # flit 3 finishes after the command and relocks, too late for flit 4
    assert [field["locked"] for field in fields] == [0, 0, 1, 1, 0, 1, 1, 1, 1, 1]
    assert receiver.counters["lock_losses"] == 0


def test_checking_resumes_unlocked_after_check_enable_was_0():
    flits = model.flit_stream(120, seed=0x3C3C)
    receiver = model.Receiver()
    for flit in flits[:10]:
        receiver.send(flit)
    receiver.idle(30)
    receiver.check_enable = False
    for flit in flits[10:100]:
        receiver.send(flit)
    receiver.idle(30)
    receiver.check_enable = True
    for flit in flits[100:]:
        receiver.send(flit)
    receiver.finish()

    fields = record_fields(receiver)
    assert [flit.number for flit in receiver.flits] == list(range(10)) + list(range(100, 120))
    assert [field["locked"] for field in fields] == [0, 0] + [1] * 8 + [0, 0] + [1] * 18
    assert all(field["errored"] == 0 and field["lock_lost"] == 0 for field in fields)
    assert receiver.flits[12].expected_number == 102
    assert receiver.counters["flits_ignored"] == 90
    assert receiver.counters["flits_unlocked"] == 4
    assert receiver.counters["lock_losses"] == 0
    assert sum(sum(row) for row in receiver.class_lane) == 0


def test_ignored_flits_leave_nothing():
    flits = model.flit_stream(4)
    receiver = model.Receiver()
    receiver.send(flits[0], accept=False)
    receiver.send(flits[1], accept=False)
    receiver.send(flits[2])
    receiver.send(flits[3])
    receiver.finish()
    assert receiver.counters["flits_ignored"] == 2
    assert receiver.counters["stray_beats"] == 0
    assert [flit.number for flit in receiver.flits] == [2, 3]
    assert receiver.cor[0].cycle == 16 + model.LATENCY


# Framing

def test_gap_inside_a_flit_is_a_framing_error():
    flits = model.flit_stream(8)
    sent = [with_errors(flit.data, [(70, 0x02)]) for flit in flits]
    receiver = model.Receiver()
    for k in range(4):
        receiver.send(sent[k])
    beats = model.split_beats(sent[4])
    for b, beat in enumerate(beats):
        if b == 3:
            receiver.clock()
        receiver.clock(True, b == 0, beat)
    for k in range(5, 8):
        receiver.send(sent[k])
    receiver.finish()

    fields = record_fields(receiver)
    assert [field["framing"] for field in fields] == [0, 0, 0, 0, 1, 0, 0, 0]
    assert fields[4]["errored"] == 0 and fields[4]["corrected_flags"] == 0
    assert all(field["locked"] and field["errored"] == 1 for k, field in enumerate(fields) if k >= 2 and k != 4)
    assert receiver.counters["framing_errors"] == 1
    assert receiver.counters["flits_checked"] == 5

    framing_beats = [beat for beat in receiver.cor if 32 + model.LATENCY <= beat.cycle <= 40 + model.LATENCY]
    assert [beat.cycle for beat in framing_beats] == [46, 47, 48, 50, 51, 52, 53, 54]
    assert all(beat.flags == 0 for beat in framing_beats)
    assert b"".join(beat.data for beat in framing_beats) == sent[4]
    assert receiver.cor[10].data[70 - 64] == flits[1].data[70]
    assert all(record >> 40 != 4 for record in receiver.byte_records)


def test_early_start_is_a_framing_error():
    flits = model.flit_stream(8)
    receiver = model.Receiver()
    for k in range(4):
        receiver.send(flits[k])
    for b, beat in enumerate(model.split_beats(flits[4].data)[:5]):
        receiver.clock(True, b == 0, beat)
    for k in range(5, 8):
        receiver.send(flits[k])
    receiver.finish()

    fields = record_fields(receiver)
    assert [field["framing"] for field in fields] == [0, 0, 0, 0, 1, 0, 0, 0]
    assert [field["locked"] for field in fields] == [0, 0, 1, 1, 1, 1, 1, 1]
    assert all(field["errored"] == 0 for field in fields)
    assert receiver.counters["framing_errors"] == 1
    assert receiver.counters["lock_losses"] == 0
    assert len(receiver.cor) == 7 * 8 + 5


def test_stray_beats_are_counted_not_output():
    flits = model.flit_stream(2)
    receiver = model.Receiver()
    receiver.clock(True, False, bytes(32))
    receiver.clock(True, False, bytes(32))
    receiver.send(flits[0])
    receiver.clock(True, False, bytes(32))
    receiver.send(flits[1])
    receiver.finish()
    assert receiver.counters["stray_beats"] == 3
    assert receiver.counters["framing_errors"] == 0
    assert len(receiver.cor) == 16
    assert receiver.cor[0].cycle == 2 + model.LATENCY
    assert receiver.cor[8].cycle == 11 + model.LATENCY


# Records

def test_byte_record_format():
    record = model.byte_record(0xABCDEF, 135, model.MISCORRECTED, 0x11, 0x22, 0x33)
    assert record == 0xABCDEF_87_8E_112233
    fields = model.unpack_byte_record(record)
    assert (fields["interleave"], fields["lane"], fields["present"], fields["zero"]) == (0, 3, 1, 0)


def test_flit_record_format():
    result = model.FlitResult(start=0, number=0x51234, payload=True, locked=True, crc_ok=True,
                          corrected_flags=0b101, uncorrectable_flags=0b010, class_counts=[0, 3, 1, 1])
    bits = ("0001001000110100" + format(5, "09b") + format(3, "09b") + format(1, "09b") + format(1, "09b")
            + "010" + "101" + "1" + "0" + "1" + "1" + "0" + "0")
    assert len(bits) == 64
    assert model.flit_record(result) == int(bits, 2)


def test_records_per_beat_limit_and_overflow():
    for records_per_beat in (1, 2, 4):
        flits = model.flit_stream(5)
        sent = [flit.data for flit in flits]
        # five uncorrected bytes in beat 1 of flit 3, two in beat 6
        sent[3] = with_errors(sent[3], [(i, 0x01) for i in (33, 36, 39, 42, 45, 200, 203)])
        receiver = run_receiver(sent, model.Receiver(records_per_beat=records_per_beat))
        expected_records = min(5, records_per_beat) + min(2, records_per_beat)
        assert len(receiver.byte_records) == expected_records
        assert receiver.counters["records_overflow"] == 7 - expected_records
        assert sum(receiver.class_interleave[model.UNCORRECTED]) == 7
        fields = [model.unpack_byte_record(record) for record in receiver.byte_records]
        assert [field["index"] for field in fields][:min(5, records_per_beat)] == [33, 36, 39, 42, 45][:records_per_beat]
        assert all(field["number"] == 3 and field["class"] == model.UNCORRECTED for field in fields)
        for field in fields:
            assert field["expected"] == flits[3].data[field["index"]]
            assert field["raw"] == field["expected"] ^ 1
        assert receiver.log_records() == receiver.byte_records


def test_lone_record_waits_until_the_freeze():
    flits = model.flit_stream(4)
    sent = [flit.data for flit in flits]
    sent[2] = with_errors(sent[2], [(5, 0x80)])
    receiver = run_receiver(sent)
    assert receiver.log_pointer == 0
    assert len(receiver.byte_records) == 1

    receiver.log_freeze = True
    receiver.idle(2)
    assert receiver.log_pointer == 1
    word = receiver.log[0]
    assert (word >> 64) == 0
    assert model.unpack_byte_record(word & model.MASK64)["class"] == model.CORRECTED
    assert receiver.counters["records_dropped"] == 0


def test_records_of_separate_beats_share_words():
    flits = model.flit_stream(41, seed=0x1F1F)
    rng = random.Random(5)
    receiver = model.Receiver(records_per_beat=1)
    for k, flit in enumerate(flits):
        data = flit.data
        if 2 <= k < 39:
            data = with_errors(data, [(rng.randrange(256), rng.randrange(1, 256))])
            if k % 3 == 0:
                receiver.idle(rng.randrange(1, 21))
        receiver.send(data)
    receiver.finish()
    assert len(receiver.byte_records) == 37
    assert receiver.log_pointer == 18

    receiver.log_freeze = True
    receiver.idle(2)
    assert receiver.log_pointer == 19
    for w in range(18):
        assert receiver.log[w] == model.log_word(receiver.byte_records[2 * w], receiver.byte_records[2 * w + 1])
    assert receiver.log[18] == model.log_word(receiver.byte_records[36])
    assert receiver.log_records() == receiver.byte_records


def test_clear_empties_the_record_queue_without_counting():
    flits = model.flit_stream(10)
    sent = [flit.data for flit in flits]
    sent[3] = with_errors(sent[3], [(40, 0x08)])
    sent[8] = with_errors(sent[8], [(70, 0x02)])
    receiver = run_receiver(sent[:5])
    assert receiver.log_pointer == 0 and len(receiver.byte_records) == 1

    receiver.clearing = True
    receiver.idle(4)
    receiver.clearing = False
    assert not receiver.generator.locked
    for data in sent[5:]:
        receiver.send(data)
    receiver.finish()
    assert [field["locked"] for field in record_fields(receiver)[5:]] == [0, 0, 1, 1, 1]
    assert receiver.counters["records_dropped"] == 0
    assert receiver.log_pointer == 0

    # The record made after the clear is written alone, without the discarded one
    receiver.log_freeze = True
    receiver.idle(2)
    assert receiver.log_pointer == 1
    assert receiver.log[0] == model.log_word(receiver.byte_records[1])
    assert model.unpack_byte_record(receiver.log[0])["number"] == 8


def test_records_made_while_frozen_are_dropped():
    flits = model.flit_stream(5)
    sent = [with_errors(flit.data, [(1, 0x01), (2, 0x01)]) for flit in flits]
    receiver = model.Receiver()
    receiver.log_freeze = True
    run_receiver(sent, receiver)
    assert receiver.counters["records_dropped"] == 6
    assert receiver.log_pointer == 0


# Top rules

def test_history_entry_and_histogram_rules():
    clean_locked = model.FlitResult(start=0, number=0x7FFF, locked=True, crc_ok=True, payload=True)
    assert model.history_entry(5, 1, clean_locked.record()) is None
    assert model.histogram_bin(clean_locked.record()) == 0

    errored = model.FlitResult(start=0, number=0x7FFF, locked=True, crc_ok=True, payload=True,
                           corrected_flags=7, class_counts=[0, 3, 0, 0])
    entry = model.history_entry(0x89ABCDEF, 2, errored.record())
    bits = format(0x89ABCDEF, "032b") + "10" + format(0x3FFF, "014b") + format(3, "09b") + "1" + "0" + "1" + "000" + "1"
    assert entry == int(bits, 2)
    assert model.histogram_bin(errored.record()) == 3

    many = model.FlitResult(start=0, locked=True, crc_ok=True, class_counts=[0, 0, 0, 200])
    assert model.histogram_bin(many.record()) == 127

    unlocked_bad_crc = model.FlitResult(start=0, locked=False, crc_ok=False)
    assert model.history_entry(0, 0, unlocked_bad_crc.record()) is not None
    assert model.histogram_bin(unlocked_bad_crc.record()) is None

    unlocked_good = model.FlitResult(start=0, locked=False, crc_ok=True)
    assert model.history_entry(0, 0, unlocked_good.record()) is None

    framing = model.FlitResult(start=0, locked=True, framing=True)
    assert model.history_entry(0, 3, framing.record()) is not None
    assert model.histogram_bin(framing.record()) is None

    uncorrectable = model.FlitResult(start=0, locked=False, crc_ok=True, uncorrectable_flags=4)
    assert model.history_entry(0, 0, uncorrectable.record()) is not None

    assert model.histogram_location(0, 5) == (0, 5)
    assert model.histogram_location(1, 5) == (0, 133)
    assert model.histogram_location(3, 127) == (1, 255)


def test_framing_flit_before_lock_counts_as_unlocked():
    flits = model.flit_stream(6)
    receiver = model.Receiver()
    for b, beat in enumerate(model.split_beats(flits[0].data)):
        if b == 6:
            receiver.clock()
        receiver.clock(True, b == 0, beat)
    for k in range(1, 6):
        receiver.send(flits[k])
    receiver.finish()
    fields = record_fields(receiver)
    assert [field["framing"] for field in fields] == [1, 0, 0, 0, 0, 0]
    assert [field["locked"] for field in fields] == [0, 0, 0, 1, 1, 1]
    assert receiver.counters["flits_unlocked"] == 3
    assert receiver.counters["flits_checked"] == 3
    assert receiver.counters["framing_errors"] == 1
