"""Holme-LBC reference model: flit format, CRC, FEC, byte classes, receiver, records and top rules."""

from dataclasses import dataclass, field

RECORDS_PER_BEAT = 2

BEAT_BYTES = 32
FLIT_BEATS = 8
FLIT_BYTES = BEAT_BYTES * FLIT_BEATS
FLIT_BITS = 8 * FLIT_BYTES
LANES = 4
INTERLEAVES = 3

HEADER_BYTES = 8
CRC_FIRST_BYTE = 242
FEC_FIRST_BYTE = 250

TYPE_IDLE = 0x00
TYPE_PAYLOAD = 0x01

NUMBER_MASK = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


# GF(2^8), x^8 + x^4 + x^3 + x^2 + 1, alpha = 2

GF_POLY = 0x11D
GF_EXP = [0] * 512
GF_LOG = [0] * 256

_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= GF_POLY
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 255]


def gf_pow_alpha(j):
    return GF_EXP[j % 255]


# CRC-64/WE

CRC_POLY = 0x42F0E1EBA9EA3693
CRC_TABLE = []
for _byte in range(256):
    _crc = _byte << 56
    for _ in range(8):
        _crc = ((_crc << 1) ^ CRC_POLY) if _crc & (1 << 63) else (_crc << 1)
        _crc &= MASK64
    CRC_TABLE.append(_crc)


def crc64(data):
    crc = MASK64
    for byte in data:
        crc = ((crc << 8) & MASK64) ^ CRC_TABLE[((crc >> 56) ^ byte) & 0xFF]
    return crc ^ MASK64


# PRBS31 LFSR, x^31 + x^28 + 1

LFSR_MASK = (1 << 31) - 1


def lfsr_step(state):
    bit = ((state >> 30) ^ (state >> 27)) & 1
    return ((state << 1) & LFSR_MASK) | bit, bit


def lfsr_bits(state, count):
    bits = []
    for _ in range(count):
        state, bit = lfsr_step(state)
        bits.append(bit)
    return bits, state


def lfsr_advance(state, steps):
    for _ in range(steps):
        state, _ = lfsr_step(state)
    return state


def advance_matrix(steps):
    """Row r is the mask of state bits whose XOR gives bit r of the state `steps` later."""
    columns = [lfsr_advance(1 << bit, steps) for bit in range(31)]
    rows = []
    for r in range(31):
        mask = 0
        for bit in range(31):
            if (columns[bit] >> r) & 1:
                mask |= 1 << bit
        rows.append(mask)
    return rows


def apply_matrix(rows, state):
    result = 0
    for r, mask in enumerate(rows):
        result |= (bin(mask & state).count("1") & 1) << r
    return result


def tx_initial_seed(seed_register):
    seed = seed_register & LFSR_MASK
    return seed if seed else 1


# Flit layout

def beat_of(i):
    return i // BEAT_BYTES


def lane_of(i):
    return i % LANES


def interleave_of(i):
    return i % INTERLEAVES


def is_payload_flit(number, payload_enable=True, idle_mask=0):
    if not payload_enable:
        return False
    if idle_mask and (number & 0xFF & idle_mask) == 0:
        return False
    return True


def build_flit(number, seed, payload):
    """Return the 256 flit bytes and the seed of the next flit."""
    bits, next_seed = lfsr_bits(seed, FLIT_BITS)
    flit = bytearray(FLIT_BYTES)

    if payload:
        for i in range(HEADER_BYTES, CRC_FIRST_BYTE):
            value = 0
            for t in range(8):
                value |= bits[8 * i + t] << t
            flit[i] = value

    flit[0] = TYPE_PAYLOAD if payload else TYPE_IDLE
    flit[1:4] = (number & NUMBER_MASK).to_bytes(3, "little")
    flit[4:8] = (seed & LFSR_MASK).to_bytes(4, "little")

    flit[CRC_FIRST_BYTE:FEC_FIRST_BYTE] = crc64(flit[:CRC_FIRST_BYTE]).to_bytes(8, "big")
    fec_encode(flit)
    return bytes(flit), next_seed


@dataclass
class Flit:
    number: int
    seed: int
    payload: bool
    data: bytes

    def beats(self):
        return split_beats(self.data)


def flit_stream(count, seed=1, payload_enable=True, idle_mask=0, first_number=0):
    """Flits as the transmitter sends them after reset: numbers from first_number, seeds chained."""
    flits = []
    state = tx_initial_seed(seed)
    number = first_number
    for _ in range(count):
        payload = is_payload_flit(number, payload_enable, idle_mask)
        data, next_state = build_flit(number, state, payload)
        flits.append(Flit(number, state, payload, data))
        state = next_state
        number = (number + 1) & NUMBER_MASK
    return flits


def split_beats(data):
    return [bytes(data[b * BEAT_BYTES:(b + 1) * BEAT_BYTES]) for b in range(FLIT_BEATS)]


def beat_to_int(beat):
    return int.from_bytes(beat, "little")


def int_to_beat(value):
    return value.to_bytes(BEAT_BYTES, "little")


def header_fields(data):
    number = int.from_bytes(data[1:4], "little")
    seed = int.from_bytes(data[4:8], "little") & LFSR_MASK
    return data[0], number, seed


def crc_ok(data):
    return crc64(data[:CRC_FIRST_BYTE]) == int.from_bytes(data[CRC_FIRST_BYTE:FEC_FIRST_BYTE], "big")


# FEC, three interleaved codewords with two check bytes each

INTERLEAVE_LENGTHS = (86, 85, 85)
CHECK_BYTES = ((252, 255), (250, 253), (251, 254))


def interleave_bytes(k):
    return list(range(k, FLIT_BYTES, INTERLEAVES))


def fec_encode(flit):
    for k in range(INTERLEAVES):
        length = INTERLEAVE_LENGTHS[k]
        a = length - 2
        b = length - 1
        d0 = 0
        d1 = 0
        for j in range(a):
            value = flit[3 * j + k]
            d0 ^= value
            d1 ^= gf_mul(value, gf_pow_alpha(j))
        check_b = gf_div(d1 ^ gf_mul(d0, gf_pow_alpha(a)), gf_pow_alpha(a) ^ gf_pow_alpha(b))
        check_a = d0 ^ check_b
        flit[3 * a + k] = check_a
        flit[3 * b + k] = check_b


def syndromes(data):
    result = []
    for k in range(INTERLEAVES):
        s0 = 0
        s1 = 0
        for j in range(INTERLEAVE_LENGTHS[k]):
            value = data[3 * j + k]
            s0 ^= value
            s1 ^= gf_mul(value, gf_pow_alpha(j))
        result.append((s0, s1))
    return result


NO_ERROR = "none"
CORRECTABLE = "correctable"
UNCORRECTABLE = "uncorrectable"


def locate(k, s0, s1):
    """Single-error locator of interleave k: (status, byte index, error value)."""
    if s0 == 0 and s1 == 0:
        return NO_ERROR, None, 0
    if s0 == 0 or s1 == 0:
        return UNCORRECTABLE, None, 0
    j = (GF_LOG[s1] - GF_LOG[s0]) % 255
    if j >= INTERLEAVE_LENGTHS[k]:
        return UNCORRECTABLE, None, 0
    return CORRECTABLE, 3 * j + k, s0


@dataclass
class Decode:
    mask: bytes
    corrected_flags: int
    uncorrectable_flags: int

    def apply(self, data):
        return bytes(r ^ m for r, m in zip(data, self.mask))


def decode(data):
    mask = bytearray(FLIT_BYTES)
    corrected_flags = 0
    uncorrectable_flags = 0
    for k, (s0, s1) in enumerate(syndromes(data)):
        status, position, value = locate(k, s0, s1)
        if status == CORRECTABLE:
            mask[position] = value
            corrected_flags |= 1 << k
        elif status == UNCORRECTABLE:
            uncorrectable_flags |= 1 << k
    return Decode(bytes(mask), corrected_flags, uncorrectable_flags)


# Byte classes

CLEAN = 0
CORRECTED = 1
MISCORRECTED = 2
UNCORRECTED = 3


def classify(raw, corrected, expected):
    if corrected == expected:
        return CLEAN if raw == expected else CORRECTED
    if corrected != raw:
        return MISCORRECTED
    return UNCORRECTED


# Records

def byte_record(number, index, byte_class, raw, corrected, expected):
    return ((number & NUMBER_MASK) << 40
            | (index & 0xFF) << 32
            | (byte_class & 3) << 30
            | interleave_of(index) << 28
            | lane_of(index) << 26
            | 1 << 25
            | (raw & 0xFF) << 16
            | (corrected & 0xFF) << 8
            | (expected & 0xFF))


def unpack_byte_record(value):
    return {
        "number": (value >> 40) & NUMBER_MASK,
        "index": (value >> 32) & 0xFF,
        "class": (value >> 30) & 3,
        "interleave": (value >> 28) & 3,
        "lane": (value >> 26) & 3,
        "present": (value >> 25) & 1,
        "zero": (value >> 24) & 1,
        "raw": (value >> 16) & 0xFF,
        "corrected": (value >> 8) & 0xFF,
        "expected": value & 0xFF,
    }


def log_word(first, second=0):
    """Error-log word; a lone record leaves the upper half zero, so its present bit reads 0."""
    return (second & MASK64) << 64 | (first & MASK64)


@dataclass
class FlitResult:
    start: int
    number: int = 0
    seed: int = 0
    payload: bool = False
    framing: bool = False
    locked: bool = False
    crc_ok: bool = False
    corrected_flags: int = 0
    uncorrectable_flags: int = 0
    mismatch: bool = False
    lock_lost: bool = False
    class_counts: list = field(default_factory=lambda: [0, 0, 0, 0])
    expected_number: int = None
    done: int = None

    @property
    def errored(self):
        return sum(self.class_counts[1:])

    def record(self):
        return flit_record(self)


def flit_record(result):
    return ((result.number & 0xFFFF) << 48
            | result.errored << 39
            | result.class_counts[CORRECTED] << 30
            | result.class_counts[MISCORRECTED] << 21
            | result.class_counts[UNCORRECTED] << 12
            | (result.uncorrectable_flags & 7) << 9
            | (result.corrected_flags & 7) << 6
            | int(result.crc_ok) << 5
            | int(result.framing) << 4
            | int(result.locked) << 3
            | int(result.payload) << 2
            | int(result.lock_lost) << 1)


def unpack_flit_record(value):
    return {
        "number": (value >> 48) & 0xFFFF,
        "errored": (value >> 39) & 0x1FF,
        "corrected": (value >> 30) & 0x1FF,
        "miscorrected": (value >> 21) & 0x1FF,
        "uncorrected": (value >> 12) & 0x1FF,
        "uncorrectable": (value >> 9) & 7,
        "corrected_flags": (value >> 6) & 7,
        "crc_ok": (value >> 5) & 1,
        "framing": (value >> 4) & 1,
        "locked": (value >> 3) & 1,
        "payload": (value >> 2) & 1,
        "lock_lost": (value >> 1) & 1,
        "zero": value & 1,
    }


# Top level: event history and histograms

HISTOGRAM_BINS = 128


def is_errored_flit(record):
    fields = unpack_flit_record(record)
    return bool((fields["locked"] and fields["errored"] > 0)
                or not fields["crc_ok"]
                or fields["framing"]
                or fields["uncorrectable"])


def history_entry(stamp, link, record):
    """The 64-bit history entry of a flit record, or None when the flit is not errored."""
    if not is_errored_flit(record):
        return None
    fields = unpack_flit_record(record)
    return ((stamp & MASK32) << 32
            | (link & 3) << 30
            | (fields["number"] & 0x3FFF) << 16
            | fields["errored"] << 7
            | fields["crc_ok"] << 6
            | fields["framing"] << 5
            | fields["locked"] << 4
            | fields["uncorrectable"] << 1
            | fields["payload"])


def histogram_bin(record):
    """Bin that a flit record increments, or None."""
    fields = unpack_flit_record(record)
    if not fields["locked"] or fields["framing"]:
        return None
    return min(fields["errored"], HISTOGRAM_BINS - 1)


def histogram_location(link, bin_index):
    """(bank, word address) of a link's bin."""
    return link >> 1, (link & 1) << 7 | bin_index


# Receiver

LATENCY = 14
TAG_DELAY = 10
RECORD_DELAY = 15
DONE_DELAY = 16
LOG_WORDS = 256
RECORD_QUEUE_DEPTH = 8
COUNTER_MAX = MASK32

COUNTER_NAMES = (
    "flits_checked", "flits_unlocked", "flits_ignored", "framing_errors", "crc_errors",
    "uncorrectable_flits", "lock_losses", "records_overflow", "records_dropped",
    "log_port_drops", "stray_beats",
)


@dataclass
class CorBeat:
    cycle: int
    data: bytes
    flags: int
    start: bool


class _OpenFlit:
    def __init__(self, start, accepted):
        self.start = start
        self.accepted = accepted
        self.beats = []
        self.cycles = []
        self.framing = False
        self.closed = False
        self.result = FlitResult(start)
        self.expected = None
        self.decode = None


class ExpectedGenerator:
    """The receiver's copy of the transmit generator, unlocked after reset."""

    def __init__(self, payload_enable=True, idle_mask=0):
        self.payload_enable = payload_enable
        self.idle_mask = idle_mask
        self.locked = False
        self.number = 0
        self.seed = 0

    def lock(self, number, seed, started_after):
        self.locked = True
        self.number = (number + 1 + started_after) & NUMBER_MASK
        self.seed = lfsr_advance(seed, (1 + started_after) * FLIT_BITS)

    def take(self):
        """Expected flit of an accepted flit start, or None while unlocked; advances one flit."""
        if not self.locked:
            return None
        payload = is_payload_flit(self.number, self.payload_enable, self.idle_mask)
        data, next_seed = build_flit(self.number, self.seed, payload)
        expected = Flit(self.number, self.seed, payload, data)
        self.number = (self.number + 1) & NUMBER_MASK
        self.seed = next_seed
        return expected


class Receiver:
    """Beat-level model of one partition's receive side, one call of clock() per core cycle.

    Lock follows the flit_done events. A CRC-passing, framing-free flit n locks an unlocked generator,
    and the next accepted flit start gets the flit after the last one already started: n + 2 at line
    rate, n + 1 when flit n + 1 starts after the CRC result. With two starts since flit n the lock is
    skipped. A flit that was compared while locked, passes its CRC and mismatches drops lock at its
    flit_done and does not relock by itself. While check_enable is 0, or while a memory clear or BIST runs
    (clearing), flits are ignored and the generator is held unlocked, so checking resumes unlocked.

    Byte records leave the queue in pairs, in order, whatever beats they come from. A lone record waits for
    the next one, and is written alone once log_freeze is set. Clearing empties the queue and the log, and
    discards records without counting them.
    """

    def __init__(self, records_per_beat=RECORDS_PER_BEAT, payload_enable=True, idle_mask=0,
                 queue_depth=RECORD_QUEUE_DEPTH):
        self.records_per_beat = records_per_beat
        self.queue_depth = queue_depth
        self.generator = ExpectedGenerator(payload_enable, idle_mask)
        self.cycle = 0
        self.log_freeze = False
        self.check_enable = True
        self.clearing = False

        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.class_lane = [[0] * LANES for _ in range(4)]
        self.class_interleave = [[0] * INTERLEAVES for _ in range(4)]

        self.cor = []
        self.flits = []
        self.flit_records = []
        self.byte_records = []
        self.log = [0] * LOG_WORDS
        self.log_pointer = 0
        self.log_wrapped = False

        self._open = None
        self._events = {}
        self._queue = []
        self._tags = 0

    # Counters

    def _count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, COUNTER_MAX)

    @property
    def counter_saturated(self):
        return any(value == COUNTER_MAX for value in self.counters.values())

    # Events

    def _schedule(self, cycle, action, *arguments):
        self._events.setdefault(cycle, []).append((action, arguments))

    def _run_events(self):
        # Tags sample the generator before a flit_done of the same cycle changes it
        if self._unlock_held():
            self.generator.locked = False
        self._drain_queue()
        events = self._events.pop(self.cycle, [])
        for action, arguments in events:
            if action == self._tag:
                action(*arguments)
        for action, arguments in events:
            if action != self._tag:
                action(*arguments)

    # Inputs

    def drop_lock(self):
        self.generator.locked = False

    def _unlock_held(self):
        return self.clearing or not self.check_enable

    def clock(self, valid=False, start=False, data=None, accept=True):
        self._run_events()
        accept = accept and not self._unlock_held()

        flit = self._open
        if valid and start:
            if flit is not None and not flit.closed:
                flit.framing = True
                self._close(flit)
            flit = _OpenFlit(self.cycle, accept)
            self._open = flit
            if accept:
                self._schedule(self.cycle + TAG_DELAY, self._tag, flit)
            else:
                self._count("flits_ignored")
        if valid:
            if flit is None or flit.closed:
                self._count("stray_beats")
            else:
                flit.beats.append(bytes(data))
                flit.cycles.append(self.cycle)
                if len(flit.beats) == FLIT_BEATS:
                    self._close(flit)
        elif flit is not None and not flit.closed:
            flit.framing = True

        self.cycle += 1

    def idle(self, cycles):
        for _ in range(cycles):
            self.clock()

    def finish(self):
        while self._events or self._word_ready():
            self.clock()
        self.cor.sort(key=lambda beat: beat.cycle)

    # Flit processing

    def _close(self, flit):
        flit.closed = True
        if not flit.accepted:
            return
        done = max(flit.cycles[-1] + DONE_DELAY, self.cycle + 1)
        self._schedule(done, self._done, flit)

    def _tag(self, flit):
        """Beat-0 compare: lock state and expected flit are sampled and the generator advances."""
        expected = self.generator.take()
        self._tags += 1
        flit.tag_index = self._tags
        flit.result.locked = expected is not None
        flit.expected = expected
        if expected is not None:
            flit.result.expected_number = expected.number
        if flit.framing:
            return

        raw = b"".join(flit.beats)
        flit.decode = decode(raw)
        if expected is None:
            return

        corrected = flit.decode.apply(raw)
        _, number, _ = header_fields(corrected)
        for b in range(FLIT_BEATS):
            selected = []
            for p in range(BEAT_BYTES):
                i = b * BEAT_BYTES + p
                byte_class = classify(raw[i], corrected[i], expected.data[i])
                if byte_class == CLEAN:
                    continue
                flit.result.class_counts[byte_class] += 1
                self.class_lane[byte_class][lane_of(i)] = min(self.class_lane[byte_class][lane_of(i)] + 1, COUNTER_MAX)
                self.class_interleave[byte_class][interleave_of(i)] = min(
                    self.class_interleave[byte_class][interleave_of(i)] + 1, COUNTER_MAX)
                if len(selected) < self.records_per_beat:
                    selected.append(byte_record(number, i, byte_class, raw[i], corrected[i], expected.data[i]))
                else:
                    self._count("records_overflow")
            if selected:
                self.byte_records.extend(selected)
                self._schedule(flit.cycles[b] + RECORD_DELAY, self._push_records, selected)

    def _done(self, flit):
        result = flit.result
        raw = b"".join(flit.beats)
        result.done = self.cycle
        result.framing = flit.framing

        if flit.framing:
            corrected = raw
            result.payload = raw[0] == TYPE_PAYLOAD
            _, result.number, result.seed = header_fields(raw)
            self._count("framing_errors")
            if not result.locked:
                self._count("flits_unlocked")
        else:
            corrected = flit.decode.apply(raw)
            type_byte, result.number, result.seed = header_fields(corrected)
            result.payload = type_byte == TYPE_PAYLOAD
            result.crc_ok = crc_ok(corrected)
            result.corrected_flags = flit.decode.corrected_flags
            result.uncorrectable_flags = flit.decode.uncorrectable_flags
            if flit.expected is not None:
                result.mismatch = corrected[:FEC_FIRST_BYTE] != flit.expected.data[:FEC_FIRST_BYTE]
            self._count("flits_checked" if result.locked else "flits_unlocked")
            if not result.crc_ok:
                self._count("crc_errors")
            if result.uncorrectable_flags:
                self._count("uncorrectable_flits")

        for b, (cycle, beat) in enumerate(zip(flit.cycles, flit.beats)):
            mask = bytes(BEAT_BYTES) if flit.framing else flit.decode.mask[b * BEAT_BYTES:(b + 1) * BEAT_BYTES]
            flags = sum(1 << p for p in range(BEAT_BYTES) if mask[p])
            out = bytes(r ^ m for r, m in zip(beat, mask))
            self.cor.append(CorBeat(cycle + LATENCY, out, flags, b == 0))

        self._update_lock(result, self._tags - flit.tag_index)
        self.flits.append(result)
        self.flit_records.append(flit_record(result))

    def _update_lock(self, result, started_after):
        if result.framing:
            return
        if self.generator.locked:
            if result.locked and result.crc_ok and result.mismatch:
                self.generator.locked = False
                result.lock_lost = True
                self._count("lock_losses")
        elif result.crc_ok and started_after <= 1 and not self._unlock_held():
            self.generator.lock(result.number, result.seed, started_after)

    # Record queue and error log

    def _push_records(self, records):
        if self.clearing:
            return
        for record in records:
            if self.log_freeze or len(self._queue) >= self.queue_depth:
                self._count("records_dropped")
            else:
                self._queue.append(record)

    def _word_ready(self):
        return len(self._queue) >= 2 or (self.log_freeze and len(self._queue) == 1)

    def _drain_queue(self):
        if self.clearing:
            self._queue.clear()
            self.log = [0] * LOG_WORDS
            self.log_pointer = 0
            self.log_wrapped = False
            return
        if not self._word_ready():
            return
        first = self._queue.pop(0)
        second = self._queue.pop(0) if self._queue else 0
        self.log[self.log_pointer] = log_word(first, second)
        self.log_pointer = (self.log_pointer + 1) % LOG_WORDS
        if self.log_pointer == 0:
            self.log_wrapped = True

    # Helpers for a bench

    def send(self, flit, accept=True):
        for b, beat in enumerate(split_beats(flit.data if isinstance(flit, Flit) else flit)):
            self.clock(True, b == 0, beat, accept)

    def log_records(self):
        """Byte records in log order (present bit set)."""
        records = []
        if self.log_wrapped:
            words = self.log[self.log_pointer:] + self.log[:self.log_pointer]
        else:
            words = self.log[:self.log_pointer]
        for word in words:
            for half in (word & MASK64, word >> 64):
                if (half >> 25) & 1:
                    records.append(half)
        return records
