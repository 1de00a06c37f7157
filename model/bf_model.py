#!/usr/bin/env python3
# ============================================================================
# bf_model.py
# Bit-exact reference model of the beamformer chain
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

SNAPSHOTS_PER_GATE = 32
LANES = 8
SUBARRAYS_PER_LANE = 8
BEAMS = 64
LAGS = 4
MAX_GATES = 32
MAX_DUMP_WORDS = 70
CASE_MAGIC = 0xBF0CA5E0
CASE_HEADER_WORDS = 136
WORDS_PER_GATE_SLOT = 2 * LAGS


# ----------------------------------------------------------------------------
# Fixed-point functions
# ----------------------------------------------------------------------------

def rshift_round(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def saturate(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return np.clip(x, low, high)


def wrap32(x):
    return ((np.asarray(x, dtype=np.int64) + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned32(x):
    return int(x) & 0xFFFFFFFF


def pack_iq16(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

TONE_WORD = 0x7FFF0000
MASK32 = 0xFFFFFFFF


def sample(seed, q, g, s, m):
    if seed & 0x80000000:
        return TONE_WORD
    x = (seed * 0x165667B1 + q * 0x9E3779B1 + g * 0x85EBCA77
         + s * 0xC2B2AE3D + m * 0x27D4EB2F) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    x = (x * 0x297A2D39) & MASK32
    x ^= x >> 15
    return x


def gate_samples(seed, q, g):
    """Sample words of one gate, shape (snapshot, lane, x)."""
    if seed & 0x80000000:
        return np.full((SNAPSHOTS_PER_GATE, LANES, SUBARRAYS_PER_LANE), TONE_WORD, dtype=np.uint64)

    # uint64 products wrap modulo 2^64, which keeps every result exact modulo 2^32
    s = np.arange(SNAPSHOTS_PER_GATE, dtype=np.uint64).reshape(-1, 1, 1)
    m = np.arange(LANES * SUBARRAYS_PER_LANE, dtype=np.uint64).reshape(1, LANES, SUBARRAYS_PER_LANE)
    mask = np.uint64(MASK32)
    base = (seed * 0x165667B1 + q * 0x9E3779B1 + g * 0x85EBCA77) & MASK32
    x = (np.uint64(base) + s * np.uint64(0xC2B2AE3D) + m * np.uint64(0x27D4EB2F)) & mask
    x ^= x >> np.uint64(15)
    x = (x * np.uint64(0x2C1B3C6D)) & mask
    x ^= x >> np.uint64(12)
    x = (x * np.uint64(0x297A2D39)) & mask
    x ^= x >> np.uint64(15)
    return x


def split_iq16(words):
    words = np.asarray(words, dtype=np.int64)
    i = ((words >> 16) & 0xFFFF) - (((words >> 31) & 1) << 16)
    q = (words & 0xFFFF) - (((words >> 15) & 1) << 16)
    return i, q


# ----------------------------------------------------------------------------
# Link beats
# ----------------------------------------------------------------------------

def word_to_beats(word):
    return [(word >> (28 - 4 * k)) & 0xF for k in range(8)]


def beats_to_word(beats):
    if len(beats) != 8 or any(not 0 <= beat <= 15 for beat in beats):
        raise ValueError(f"a word is 8 beats of 4 bits, got {beats}")
    word = 0
    for beat in beats:
        word = (word << 4) | beat
    return word


def snapshot_frame(profile_start):
    """rx_frame level for each of the 64 UI of one snapshot."""
    marked = 16 if profile_start else 8
    return [1 if ui < marked else 0 for ui in range(64)]


# ----------------------------------------------------------------------------
# Lane correction
# ----------------------------------------------------------------------------

def unpack_coefficient(word):
    return signed(word >> 16, 16), signed(word, 16)


def correct(xr, xi, cr, ci):
    yr = (xr * cr - xi * ci + (1 << 13)) >> 14
    yi = (xr * ci + xi * cr + (1 << 13)) >> 14
    return saturate(yr, 18), saturate(yi, 18)


# ----------------------------------------------------------------------------
# 8-point radix-2 DIF FFT
# ----------------------------------------------------------------------------

TWIDDLE_Q15 = 23170


def round_twiddle(z):
    return (z * TWIDDLE_Q15 + (1 << 14)) >> 15


def times_w8(a, b, power):
    if power == 0:
        return a, b
    if power == 1:
        return round_twiddle(a + b), round_twiddle(b - a)
    if power == 2:
        return b, -a
    return round_twiddle(b - a), round_twiddle(-(a + b))


def four_point(hr, hi):
    pr = [hr[0] + hr[2], hr[1] + hr[3]]
    pi = [hi[0] + hi[2], hi[1] + hi[3]]
    qr = [hr[0] - hr[2], hi[1] - hi[3]]
    qi = [hi[0] - hi[2], -(hr[1] - hr[3])]

    # bins 0, 2, 1, 3 of the half
    return ([pr[0] + pr[1], qr[0] + qr[1], pr[0] - pr[1], qr[0] - qr[1]],
            [pi[0] + pi[1], qi[0] + qi[1], pi[0] - pi[1], qi[0] - qi[1]])


def fft8(re, im):
    """8-point FFT along the last axis, bins returned in natural order."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)

    # stage 1
    ur, ui, vr, vi = [], [], [], []
    for n in range(4):
        ur.append(re[..., n] + re[..., n + 4])
        ui.append(im[..., n] + im[..., n + 4])
        dr, di = times_w8(re[..., n] - re[..., n + 4], im[..., n] - im[..., n + 4], n)
        vr.append(dr)
        vi.append(di)

    # stages 2 and 3
    even_r, even_i = four_point(ur, ui)
    odd_r, odd_i = four_point(vr, vi)

    # interleave even and odd bins
    bins_r = [None] * 8
    bins_i = [None] * 8
    for k in range(4):
        bins_r[2 * k], bins_i[2 * k] = even_r[k], even_i[k]
        bins_r[2 * k + 1], bins_i[2 * k + 1] = odd_r[k], odd_i[k]
    return np.stack(bins_r, axis=-1), np.stack(bins_i, axis=-1)


# ----------------------------------------------------------------------------
# Beam path
# ----------------------------------------------------------------------------

def unpack_phase(word):
    return signed(word >> 14, 14), signed(word, 14)


def lane_rows(words, coefficients):
    """Corrected row FFT of every lane, shape (..., lane, kx)."""
    xr, xi = split_iq16(words)
    cr, ci = coefficients
    yr, yi = correct(xr, xi, cr, ci)
    return fft8(yr, yi)


def beams(row_r, row_i):
    """Column FFT over lanes, shape (..., b) with b = 8 kx + ky."""
    column_r = np.swapaxes(row_r, -1, -2)
    column_i = np.swapaxes(row_i, -1, -2)
    beam_r, beam_i = fft8(column_r, column_i)
    shape = beam_r.shape[:-2] + (BEAMS,)
    return beam_r.reshape(shape), beam_i.reshape(shape)


def rotate(br, bi, cosine, sine):
    r = (br * cosine - bi * sine + (1 << 11)) >> 12
    i = (br * sine + bi * cosine + (1 << 11)) >> 12
    return r, i


@dataclass
class Settings:
    gates: int
    integration: int
    shifts: int
    seed: int
    profiles: int
    dumps: int
    phases: list
    coefficients: list

    @property
    def out_shift(self):
        return self.shifts & 0x1F

    @property
    def lag_in_shift(self):
        return (self.shifts >> 8) & 0x1F

    @property
    def lag_out_shift(self):
        return (self.shifts >> 16) & 0xF

    def check(self):
        if not 1 <= self.gates <= MAX_GATES:
            raise ValueError(f"G = {self.gates} is outside 1 to {MAX_GATES}")
        if not 1 <= self.integration <= 0xFFFF:
            raise ValueError(f"P = {self.integration} is outside 1 to 65535")
        if self.shifts & ~0x000F1F1F:
            raise ValueError(f"SHIFTS 0x{self.shifts:08X} sets reserved bits")
        if self.profiles < 1:
            raise ValueError(f"Q = {self.profiles} must be at least 1")
        if self.dumps < 0:
            raise ValueError(f"D = {self.dumps} must not be negative")
        if len(self.phases) != BEAMS or len(self.coefficients) != LANES * SUBARRAYS_PER_LANE:
            raise ValueError("a case needs 64 phase words and 64 coefficient words")
        if any(word & ~0x0FFFFFFF for word in self.phases):
            raise ValueError("a phase word sets bits above 27")


def coefficient_arrays(settings):
    pairs = [unpack_coefficient(word) for word in settings.coefficients]
    cr = np.array([pair[0] for pair in pairs], dtype=np.int64).reshape(LANES, SUBARRAYS_PER_LANE)
    ci = np.array([pair[1] for pair in pairs], dtype=np.int64).reshape(LANES, SUBARRAYS_PER_LANE)
    return cr, ci


def phase_arrays(settings):
    pairs = [unpack_phase(word) for word in settings.phases]
    cosine = np.array([pair[0] for pair in pairs], dtype=np.int64)
    sine = np.array([pair[1] for pair in pairs], dtype=np.int64)
    return cosine, sine


def gate_sums(settings, q, g):
    """32-bit wrapping I and Q sums of the 64 beams of one gate."""
    words = gate_samples(settings.seed, q, g)
    row_r, row_i = lane_rows(words, coefficient_arrays(settings))
    beam_r, beam_i = beams(row_r, row_i)
    cosine, sine = phase_arrays(settings)
    rotated_r, rotated_i = rotate(beam_r, beam_i, cosine, sine)
    return wrap32(rotated_r.sum(axis=0)), wrap32(rotated_i.sum(axis=0))


# ----------------------------------------------------------------------------
# Output formatter
# ----------------------------------------------------------------------------

def scale16(sums, shift):
    return saturate(rshift_round(np.asarray(sums, dtype=np.int64), shift), 16)


def beam_words(sum_r, sum_i, out_shift):
    word_r = scale16(sum_r, out_shift)
    word_i = scale16(sum_i, out_shift)
    return [pack_iq16(r, i) for r, i in zip(word_r, word_i)]


# ----------------------------------------------------------------------------
# Lag unit and accumulators
# ----------------------------------------------------------------------------

class LagAccumulator:
    """Accumulators of one integration, starting from the cleared state."""

    def __init__(self, gates, lag_in_shift, lag_out_shift):
        self.gates = gates
        self.lag_in_shift = lag_in_shift
        self.lag_out_shift = lag_out_shift
        self.real = np.zeros((BEAMS, MAX_GATES, LAGS), dtype=np.int64)
        self.imag = np.zeros((BEAMS, MAX_GATES, LAGS), dtype=np.int64)
        self.written = [False] * MAX_GATES
        self.history = []
        self.saturated = False
        self.saturated_words = set()

    def add(self, field_value, product, beam_lag_index):
        total = field_value + product
        clamped = saturate(total, 32)
        hits = np.nonzero(clamped != total)[0]
        if hits.size:
            self.saturated = True
            for beam in hits:
                self.saturated_words.add(beam_lag_index(int(beam)))
        return clamped

    def process_gate(self, sum_r, sum_i, gate, profile):
        """One drained gate with tag (gate, profile)."""
        ar = scale16(sum_r, self.lag_in_shift)
        ai = scale16(sum_i, self.lag_in_shift)

        # first pass replaces every lag of the slot
        if not self.written[gate]:
            self.real[:, gate, :] = 0
            self.imag[:, gate, :] = 0
            self.written[gate] = True

        operands = [(ar, ai, gate, profile)] + self.history
        for lag in range(LAGS):
            if gate < lag:
                continue
            expected = [(profile, gate - step) for step in range(1, lag + 1)]
            present = [(entry[3], entry[2]) for entry in operands[1:lag + 1]]
            if present != expected:
                continue
            br, bi = operands[lag][0], operands[lag][1]
            real = (ar * br + ai * bi) >> self.lag_out_shift
            imag = (ai * br - ar * bi) >> self.lag_out_shift
            self.real[:, gate, lag] = self.add(self.real[:, gate, lag], real,
                                               lambda beam: (beam, gate, lag, "I"))
            self.imag[:, gate, lag] = self.add(self.imag[:, gate, lag], imag,
                                               lambda beam: (beam, gate, lag, "Q"))

        # lag history holds the last three gates
        self.history = [(ar, ai, gate, profile)] + self.history[:LAGS - 2]

    def dump_stream(self):
        stream = []
        for beam in range(BEAMS):
            for gate in range(self.gates):
                for lag in range(LAGS):
                    if self.written[gate]:
                        stream.append(unsigned32(self.real[beam, gate, lag]))
                        stream.append(unsigned32(self.imag[beam, gate, lag]))
                    else:
                        stream.extend([0, 0])
        return stream


def dump_word_name(index, gates):
    beam, rest = divmod(index, WORDS_PER_GATE_SLOT * gates)
    gate, rest = divmod(rest, WORDS_PER_GATE_SLOT)
    lag, part = divmod(rest, 2)
    return f"beam {beam} gate {gate} lag {lag} {'IQ'[part]}"


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

GATE_KIND = 0xA
DUMP_KIND = 0xD


def gate_header(profile, gate):
    return (GATE_KIND << 28) | ((profile & 0xFFF) << 16) | ((gate & 0x1F) << 8)


def dump_header(count, start, integration):
    if not 1 <= count <= MAX_DUMP_WORDS:
        raise ValueError(f"dump packet of {count} words")
    if not 0 <= start < (1 << 14):
        raise ValueError(f"dump start {start} does not fit 14 bits")
    return (DUMP_KIND << 28) | (count << 21) | (start << 7) | (integration & 0x7F)


def decode_header(word):
    kind = word >> 28
    if kind == GATE_KIND:
        if word & 0x0000E0FF:
            raise ValueError(f"gate header 0x{word:08X} sets reserved bits")
        return {"kind": "gate", "profile": (word >> 16) & 0xFFF, "gate": (word >> 8) & 0x1F}
    if kind == DUMP_KIND:
        count = (word >> 21) & 0x7F
        if not 1 <= count <= MAX_DUMP_WORDS:
            raise ValueError(f"dump header 0x{word:08X} has a count of {count}")
        return {"kind": "dump", "count": count, "start": (word >> 7) & 0x3FFF,
                "integration": word & 0x7F}
    raise ValueError(f"0x{word:08X} is not a packet header")


def gate_packet(profile, gate, words):
    return [gate_header(profile, gate)] + list(words)


def dump_packets(stream, counts, integration):
    """Split a dump stream into packets of the given sizes."""
    packets = []
    start = 0
    for count in counts:
        packets.append([dump_header(count, start, integration)] + stream[start:start + count])
        start += count
    if start != len(stream):
        raise ValueError(f"packet sizes cover {start} of {len(stream)} words")
    return packets


def reassemble_dump(packets, length):
    stream = [None] * length
    for packet in packets:
        header = decode_header(packet[0])
        if header["kind"] != "dump" or len(packet) != header["count"] + 1:
            raise ValueError(f"malformed dump packet 0x{packet[0]:08X}")
        for offset, word in enumerate(packet[1:]):
            index = header["start"] + offset
            if index >= length or stream[index] is not None:
                raise ValueError(f"dump word {index} is out of range or sent twice")
            stream[index] = word
    missing = [index for index, word in enumerate(stream) if word is None]
    if missing:
        raise ValueError(f"{len(missing)} dump words missing, first {missing[0]}")
    return stream


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

@dataclass
class Expected:
    gate_words: list = field(default_factory=list)
    dump_streams: list = field(default_factory=list)
    saturated_beam_words: list = field(default_factory=list)
    lag_saturated: list = field(default_factory=list)
    saturated_dump_words: list = field(default_factory=list)


def expected_results(settings):
    settings.check()
    sums = {}
    for q in range(settings.profiles):
        for g in range(settings.gates):
            sums[q, g] = gate_sums(settings, q, g)

    result = Expected()
    for q in range(settings.profiles):
        for g in range(settings.gates):
            words = beam_words(*sums[q, g], settings.out_shift)
            for part in sums[q, g]:
                scaled = rshift_round(part, settings.out_shift)
                for beam in np.nonzero(scaled != saturate(scaled, 16))[0]:
                    result.saturated_beam_words.append((q, g, int(beam), words[beam]))
            result.gate_words.extend(words)

    for q0 in range(settings.dumps):
        accumulator = LagAccumulator(settings.gates, settings.lag_in_shift, settings.lag_out_shift)
        for index in range(settings.integration):
            q = (q0 + index) % settings.profiles
            for g in range(settings.gates):
                accumulator.process_gate(*sums[q, g], g, index)
        result.dump_streams.append(accumulator.dump_stream())
        result.lag_saturated.append(accumulator.saturated)
        result.saturated_dump_words.append(sorted(accumulator.saturated_words))
    return result


def case_words(settings, result=None):
    result = result or expected_results(settings)
    header = [CASE_MAGIC, settings.gates, settings.integration, settings.shifts,
              settings.seed, settings.profiles, settings.dumps, 0]
    words = header + list(settings.phases) + list(settings.coefficients) + result.gate_words
    for stream in result.dump_streams:
        words.extend(stream)
    return words


def write_case(path, words, generator):
    lines = [f"// generated by {generator}, do not edit"]
    lines += [f"{word:08X}" for word in words]
    Path(path).write_text("\n".join(lines) + "\n")


def read_case(path):
    text = Path(path).read_text()
    lines = text.splitlines()
    if not lines or not lines[0].startswith("//"):
        raise ValueError(f"{path}: the first line is not a // comment")
    words = []
    for number, line in enumerate(lines[1:], start=2):
        stripped = line.strip()
        if not stripped or stripped.startswith("//"):
            continue
        if len(stripped) > 8 or any(ch not in "0123456789abcdefABCDEF" for ch in stripped):
            raise ValueError(f"{path}:{number}: cannot parse '{stripped}'")
        words.append(int(stripped, 16))
    return words


def settings_from_words(words):
    if len(words) < CASE_HEADER_WORDS:
        raise ValueError(f"the file has {len(words)} words, fewer than the {CASE_HEADER_WORDS} of the header")
    if words[0] != CASE_MAGIC:
        raise ValueError(f"magic word 0x{words[0]:08X}, expected 0x{CASE_MAGIC:08X}")
    if words[7] != 0:
        raise ValueError(f"word 7 is 0x{words[7]:08X}, expected 0")
    return Settings(gates=words[1], integration=words[2], shifts=words[3], seed=words[4],
                    profiles=words[5], dumps=words[6], phases=words[8:72],
                    coefficients=words[72:136])


def word_name(index, settings):
    if index < CASE_HEADER_WORDS:
        return f"header word {index}"
    index -= CASE_HEADER_WORDS
    gate_count = settings.profiles * settings.gates * BEAMS
    if index < gate_count:
        q, rest = divmod(index, settings.gates * BEAMS)
        g, beam = divmod(rest, BEAMS)
        return f"gate word q {q} gate {g} beam {beam}"
    index -= gate_count
    q0, rest = divmod(index, 512 * settings.gates)
    return f"dump q0 {q0} {dump_word_name(rest, settings.gates)}"


def check_case(path):
    """Recompute a case file and return its list of differences."""
    words = read_case(path)
    settings = settings_from_words(words)
    expected = case_words(settings)
    differences = []
    if len(words) != len(expected):
        differences.append(f"{len(words)} words in the file, {len(expected)} expected")
    for index, (found, wanted) in enumerate(zip(words, expected)):
        if found != wanted:
            differences.append(f"word {index} ({word_name(index, settings)}): "
                               f"file 0x{found:08X}, model 0x{wanted:08X}")
    return differences


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Beamformer reference model")
    parser.add_argument("--case", required=True, help="case file (.hex)")
    parser.add_argument("--check", action="store_true",
                        help="recompute the expected words and compare")
    arguments = parser.parse_args(argv)

    if not arguments.check:
        parser.error("nothing to do without --check")

    try:
        differences = check_case(arguments.case)
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.case}: {error}")
        return 1

    if differences:
        for line in differences[:10]:
            print(f"  {line}")
        print(f"FAIL {arguments.case}: {len(differences)} mismatches against the model")
        return 1
    print(f"PASS {arguments.case}: every word matches the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
