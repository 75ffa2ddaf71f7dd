#!/usr/bin/env python3
"""Skardu-SBD reference model."""

import math
import sys

TAPS = 96
BANDS = 4
CODES = 4
SLOT_COUNTS = (3, 4)

# ID reads by field: [31:16] names the block, [15:8] is 0, [7:0] is the
# number of tap slots.
ID_BLOCK = 0x5BD0
ADDR_CTRL = 0x0001
ADDR_STATUS = 0x0002
ADDR_WEIGHT = 0x0004
ADDR_GAIN = 0x0008
ADDR_OFFSET = 0x000C
ADDR_KERNEL = 0x2000
ADDR_KERNEL_END = 0x2800

WEIGHT_RESET = 0x40
GAIN_RESET = 0x10
OFFSET_RESET = 0x000

MASK32 = 0xFFFFFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap32(value):
    return signed(value, 32)


def round_sample(raw):
    x16 = signed(raw, 16)
    r = (x16 + 8) >> 4
    return min(r, 2047)


def magnitude(value):
    if value == -(1 << 31):
        return (1 << 31) - 1
    return abs(value)


def envelope(i_sum, q_sum):
    a = magnitude(i_sum)
    q = magnitude(q_sum)
    mx = max(a, q)
    mn = min(a, q)
    return (mx + (mn >> 2) + (mn >> 3)) & MASK32


def log_compress(m):
    if m == 0:
        return 0
    e = m.bit_length() - 1
    if e >= 4:
        f = (m >> (e - 4)) & 0xF
    else:
        f = (m << (4 - e)) & 0xF
    return 16 * e + f


def detect(i_sum, q_sum, gain, offset):
    level = log_compress(envelope(i_sum, q_sum))
    d = ((level * gain) >> 5) - offset
    return max(0, min(255, d))


def compound(d, mode, weights):
    if mode:
        return min(d)
    total = sum(w * v for w, v in zip(weights, d))
    return min(255, total >> 8)


def kernel_address(code, band, tap):
    return ADDR_KERNEL + code * 0x200 + band * 0x80 + tap


def decode_kernel_address(addr):
    """Return (code, band, tap) or None for an unmapped kernel address."""
    if not ADDR_KERNEL <= addr < ADDR_KERNEL_END:
        return None
    offset = addr - ADDR_KERNEL
    code = offset >> 9
    band = (offset >> 7) & 3
    tap = offset & 0x7F
    if tap >= TAPS:
        return None
    return code, band, tap


class Geometry:
    """Cycle figures of a block with the given slot count, at 1.0 GHz where a rate is given."""

    def __init__(self, slots):
        if slots not in SLOT_COUNTS:
            raise ValueError(f"{slots} slots, expected one of {SLOT_COUNTS}")
        self.slots = slots
        self.steps = TAPS // slots
        self.slot_macros = 3 * slots
        # A waiting kernel access takes a bubble after every output with three
        # slots and after every second output with four.
        self.outputs_per_bubble = 2 if slots == 4 else 1
        self.traffic_cycles = self.steps + 1 / self.outputs_per_bubble
        self.msps = 1000 / self.steps
        self.traffic_msps = 1000 / self.traffic_cycles
        # The bench leaves 1% for the edges of a measurement.
        self.min_msps = 0.99 * self.traffic_msps
        self.write_delay = self.steps + 31
        self.window_offset = self.steps - 1

    def place(self, tap):
        """Return the slot and step that hold a kernel tap."""
        return tap // self.steps, self.steps - 1 - tap % self.steps

    def storage(self, addr):
        """Return (slot, bank, word, half) of a kernel address, or None when unmapped."""
        place = decode_kernel_address(addr)
        if place is None:
            return None
        code, band, tap = place
        slot, step = self.place(tap)
        return slot, "AB"[band >> 1], (code << 5) | step, band & 1

    def edge_taps(self):
        """The first and last tap of every slot."""
        return [tap for tap in range(TAPS) if tap % self.steps in (0, self.steps - 1)]


def reset_minimum(clk_period_ns, cfg_period_ns=4.0):
    """Shortest core reset in clk cycles: synchronizer, reset edge and three cfg_clk cycles."""
    return 4 + math.ceil(3 * cfg_period_ns / clk_period_ns - 1e-6)


def id_value(slots):
    """The ID register of a block with the given slot count."""
    if slots not in SLOT_COUNTS:
        raise ValueError(f"{slots} slots, expected one of {SLOT_COUNTS}")
    return (ID_BLOCK << 16) | slots


def id_slots(value):
    """The slot count that an ID value gives, or None when it does not name this block."""
    if value >> 16 != ID_BLOCK or (value >> 8) & 0xFF != 0 or value & 0xFF not in SLOT_COUNTS:
        return None
    return value & 0xFF


class UnknownCoefficient(Exception):
    pass


class Detector:
    """Function of a block with the given slot count at the level of accepted samples and result words."""

    def __init__(self, slots):
        # The slot count shows only in the ID register; the result words do
        # not depend on it.
        self.slots = Geometry(slots).slots
        # kernel is undefined after power-up; None marks a coefficient never written
        self.kernel = [[[None] * TAPS for _ in range(BANDS)] for _ in range(CODES)]
        self.words = []
        self.reset_core()

    def reset_core(self):
        self.mode = 0
        self.weight = [WEIGHT_RESET] * BANDS
        self.gain = [GAIN_RESET] * BANDS
        self.offset = [OFFSET_RESET] * BANDS
        self.line_open = False
        self.code = 0
        self.history = []
        self.pending = []
        self.pending_first = False

    # register port

    def write(self, addr, data):
        """Perform a register write; return cfg_error."""
        addr &= 0xFFFF
        data &= MASK32
        if addr in (0x0000, ADDR_STATUS):
            return 0
        if addr == ADDR_CTRL:
            self.mode = data & 1
            return 0
        if ADDR_WEIGHT <= addr < ADDR_WEIGHT + BANDS:
            self.weight[addr - ADDR_WEIGHT] = data & 0xFF
            return 0
        if ADDR_GAIN <= addr < ADDR_GAIN + BANDS:
            self.gain[addr - ADDR_GAIN] = data & 0xFF
            return 0
        if ADDR_OFFSET <= addr < ADDR_OFFSET + BANDS:
            self.offset[addr - ADDR_OFFSET] = data & 0xFFF
            return 0
        place = decode_kernel_address(addr)
        if place is None:
            return 1
        code, band, tap = place
        self.kernel[code][band][tap] = (signed(data, 12), signed(data >> 16, 12))
        return 0

    def read(self, addr, status=0):
        """Perform a register read; return (cfg_rdata, cfg_error)."""
        addr &= 0xFFFF
        if addr == 0x0000:
            return id_value(self.slots), 0
        if addr == ADDR_CTRL:
            return self.mode, 0
        if addr == ADDR_STATUS:
            return status & 7, 0
        if ADDR_WEIGHT <= addr < ADDR_WEIGHT + BANDS:
            return self.weight[addr - ADDR_WEIGHT], 0
        if ADDR_GAIN <= addr < ADDR_GAIN + BANDS:
            return self.gain[addr - ADDR_GAIN], 0
        if ADDR_OFFSET <= addr < ADDR_OFFSET + BANDS:
            return self.offset[addr - ADDR_OFFSET], 0
        place = decode_kernel_address(addr)
        if place is None:
            return 0, 1
        code, band, tap = place
        value = self.kernel[code][band][tap]
        if value is None:
            raise UnknownCoefficient(f"read of unwritten kernel address 0x{addr:04x}")
        i_part, q_part = value
        return ((q_part & 0xFFFF) << 16) | (i_part & 0xFFFF), 0

    # data path

    def band_sums(self, band):
        i_sum = 0
        q_sum = 0
        newest = len(self.history) - 1
        for k in range(min(TAPS, len(self.history))):
            x = self.history[newest - k]
            if x == 0:
                continue
            coefficient = self.kernel[self.code][band][k]
            if coefficient is None:
                raise UnknownCoefficient(
                    f"code {self.code} band {band} tap {k} is used but was never written")
            i_sum += coefficient[0] * x
            q_sum += coefficient[1] * x
        return wrap32(i_sum), wrap32(q_sum)

    def result(self):
        d = []
        for band in range(BANDS):
            i_sum, q_sum = self.band_sums(band)
            d.append(detect(i_sum, q_sum, self.gain[band], self.offset[band]))
        return compound(d, self.mode, self.weight)

    def emit(self, last):
        count = len(self.pending)
        data = 0
        for index, value in enumerate(self.pending):
            data |= value << (8 * index)
        keep = 0xF if not last else (1 << count) - 1
        self.words.append((data, int(self.pending_first), int(last), keep))
        self.pending = []
        self.pending_first = False

    def close_line(self):
        self.emit(last=True)
        self.line_open = False

    def push(self, raw, first, last, code):
        """Process one accepted sample; completed words are appended to self.words."""
        x = round_sample(raw)
        if first:
            if self.line_open:
                self.close_line()
            self.line_open = True
            self.code = code & 3
            self.history = []
            self.pending = []
            self.pending_first = True
        elif not self.line_open:
            return
        self.history.append(x)
        if len(self.history) > TAPS:
            self.history.pop(0)
        value = self.result()
        if len(self.pending) == 4:
            self.emit(last=False)
        self.pending.append(value)
        if last:
            self.close_line()

    def take_words(self):
        words = self.words
        self.words = []
        return words


# vector files

KIND_WRITE = 0x1
KIND_SAMPLE = 0x2
KIND_WORD = 0x3
KIND_DRAIN = 0x4
KIND_HEADER = 0xA
KIND_END = 0xF
VECTOR_MAGIC = 0x5BD0


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def replay(stimulus_path, expected_path, slots):
    """Run a stimulus file through the model and compare with its expected words."""
    detector = Detector(slots)
    stimulus = read_hex(stimulus_path)
    expected = read_hex(expected_path)
    words = []
    samples = 0
    for record in stimulus:
        kind = record >> 60
        if kind == KIND_WRITE:
            detector.write((record >> 32) & 0xFFFF, record & MASK32)
        elif kind == KIND_SAMPLE:
            detector.push(record & 0xFFFF, (record >> 16) & 1, (record >> 17) & 1,
                          (record >> 18) & 3)
            samples += 1
            if samples % 100 == 0:
                print(f"replay: {samples} samples")
        words.extend(detector.take_words())
    expected_words = []
    for record in expected:
        if record >> 60 == KIND_WORD:
            expected_words.append((record & MASK32, (record >> 32) & 1, (record >> 33) & 1,
                                   (record >> 36) & 0xF))
    mismatches = 0
    for index, (seen, wanted) in enumerate(zip(words, expected_words)):
        if seen != wanted:
            mismatches += 1
            if mismatches <= 10:
                print(f"replay: word {index} model {seen} file {wanted}")
    if len(words) != len(expected_words):
        print(f"replay: model gives {len(words)} words, file has {len(expected_words)}")
        mismatches += 1
    print(f"replay: {samples} samples, {len(words)} words, {mismatches} mismatches")
    return mismatches == 0


def selftest(slots):
    """Check the arithmetic against hand-worked values, and the ID of a block with the given slot count."""
    checks = [
        (round_sample(0x7FF0), 2047),
        (round_sample(0x7FF8), 2047),
        (round_sample(0x7FFF), 2047),
        (round_sample(0x8000), -2048),
        (round_sample(0x8007), -2048),
        (round_sample(0xFFF8), 0),
        (round_sample(0xFFF7), -1),
        (round_sample(0x0008), 1),
        (round_sample(0x0007), 0),
        (log_compress(0), 0),
        (log_compress(1), 0),
        (log_compress(3), 24),
        (log_compress(0x1F), 79),
        (log_compress(0xFFFFFFFF), 511),
        (envelope(-100, 40), 115),
        (envelope(-(1 << 31), 0), (1 << 31) - 1),
        (detect(0, 0, 255, 0), 0),
        (detect(1 << 20, 0, 32, 100), 220),
        (detect(1 << 20, 0, 32, 4095), 0),
        (compound([10, 20, 30, 40], 1, [64] * 4), 10),
        (compound([10, 20, 30, 40], 0, [64] * 4), 25),
        (compound([255] * 4, 0, [255] * 4), 255),
    ]
    failures = 0
    for index, (seen, wanted) in enumerate(checks):
        if seen != wanted:
            print(f"selftest: check {index} gives {seen}, expected {wanted}")
            failures += 1
    print(f"selftest: {len(checks)} arithmetic checks, {failures} failed")

    # ID by field
    detector = Detector(slots)
    value, error = detector.read(0x0000)
    print(f"selftest: {slots} slots read ID 0x{value:08X}")
    if (value, error) != (0x5BD00000 | slots, 0) or id_slots(value) != slots:
        print(f"selftest: ID check gives 0x{value:08X} error {error}, expected 0x{0x5BD00000 | slots:08X}")
        failures += 1
    others = [count for count in SLOT_COUNTS if count != slots]
    if any(id_slots(id_value(count)) != count or id_value(count) == value for count in others):
        print("selftest: another slot count reads the same ID")
        failures += 1
    if id_slots(0x5BD00103) is not None or id_slots(0x5BD10003) is not None or id_slots(0x5BD00005) is not None:
        print("selftest: an ID outside the field rule is taken as this block's")
        failures += 1

    # one-sample line: the result uses tap 0 only
    detector = Detector(slots)
    for band in range(BANDS):
        detector.write(kernel_address(2, band, 0), (0x7FF << 16) | 0x800)
    detector.push(0x7FF0, 1, 1, 2)
    words = detector.take_words()
    print(f"selftest: one-sample line gives {words}")
    if words != [(0xB2, 1, 1, 0x1)]:
        failures += 1

    # discard outside a line and truncation by a new first
    detector.push(0x1230, 0, 0, 0)
    detector.push(0x1230, 0, 1, 0)
    detector.push(0x0100, 1, 0, 2)
    detector.push(0x0100, 1, 0, 2)
    words = detector.take_words()
    print(f"selftest: truncated line gives {words}")
    if len(words) != 1 or words[0][1:] != (1, 1, 0x1):
        failures += 1

    # kernel storage and cycle figures of both slot counts
    three = Geometry(3)
    four = Geometry(4)
    places = [
        (three.storage(0x25A8), (1, "B", 0x57, 1)),
        (four.storage(0x25A8), (1, "B", 0x47, 1)),
        (three.place(0), (0, 31)),
        (four.place(95), (3, 0)),
        (four.place(24), (1, 23)),
        (four.edge_taps(), [0, 23, 24, 47, 48, 71, 72, 95]),
        (three.edge_taps(), [0, 31, 32, 63, 64, 95]),
        (three.storage(0x2060), None),
        ((three.write_delay, four.write_delay), (63, 55)),
        ((three.slot_macros, four.slot_macros), (9, 12)),
        ((round(three.min_msps, 2), round(four.min_msps, 2)), (30.0, 40.41)),
        ((reset_minimum(0.8), reset_minimum(1.0)), (19, 16)),
    ]
    for index, (seen, wanted) in enumerate(places):
        if seen != wanted:
            print(f"selftest: geometry check {index} gives {seen}, expected {wanted}")
            failures += 1
    for geometry in (three, four):
        taken = {geometry.place(tap) for tap in range(TAPS)}
        if len(taken) != TAPS or max(step for _, step in taken) != geometry.steps - 1:
            print(f"selftest: {geometry.slots} slots do not hold every tap once")
            failures += 1
    print(f"selftest: {len(places)} geometry checks")
    print("selftest: PASS" if failures == 0 else f"selftest: FAIL ({failures})")
    return failures == 0


def show_geometry(slots):
    geometry = Geometry(slots)
    print(f"slots {geometry.slots}, steps {geometry.steps}, slot macros {geometry.slot_macros}")
    print(f"outputs per kernel bubble {geometry.outputs_per_bubble}, "
          f"{geometry.traffic_cycles:g} cycles an output under register traffic")
    print(f"{geometry.msps:.2f} MS/s, {geometry.traffic_msps:.2f} MS/s under traffic, "
          f"bench bound {geometry.min_msps:.2f} MS/s at 1.0 GHz")
    print(f"window read at (p - {geometry.window_offset} + step) mod 64, "
          f"idle word written {geometry.write_delay} cycles after its sample")
    print(f"slot edge taps {geometry.edge_taps()}")
    return True


def main(argv):
    slots = int(argv[-1]) if len(argv) >= 3 and argv[-1].isdigit() and int(argv[-1]) in SLOT_COUNTS else None
    if len(argv) == 3 and argv[1] == "selftest" and slots:
        return 0 if selftest(slots) else 1
    if len(argv) == 5 and argv[1] == "replay" and slots:
        return 0 if replay(argv[2], argv[3], slots) else 1
    if len(argv) == 3 and argv[1] == "geometry" and argv[2].isdigit() and int(argv[2]) in SLOT_COUNTS:
        return 0 if show_geometry(int(argv[2])) else 1
    print("usage: sbd_model.py selftest SLOTS | replay STIMULUS EXPECTED SLOTS | geometry SLOTS (SLOTS 3 or 4)")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
