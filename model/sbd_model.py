#!/usr/bin/env python3
"""Skardu-SBD reference model."""

import sys

TAPS = 96
BANDS = 4
CODES = 4

ID_VALUE = 0x5BD00003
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


class UnknownCoefficient(Exception):
    pass


class Detector:
    """Function of skardu_sbd at the level of accepted samples and result words."""

    def __init__(self):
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
            return ID_VALUE, 0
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


def replay(stimulus_path, expected_path):
    """Run a stimulus file through the model and compare with its expected words."""
    detector = Detector()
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


def selftest():
    """Check the arithmetic against hand-worked values."""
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

    # one-sample line: the result uses tap 0 only
    detector = Detector()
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
    print("selftest: PASS" if failures == 0 else f"selftest: FAIL ({failures})")
    return failures == 0


def main(argv):
    if len(argv) >= 2 and argv[1] == "selftest":
        return 0 if selftest() else 1
    if len(argv) == 4 and argv[1] == "replay":
        return 0 if replay(argv[2], argv[3]) else 1
    print("usage: sbd_model.py selftest | replay STIMULUS EXPECTED")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
