# ============================================================================
# test_model.py
# Unit tests of the beamformer reference model
# ============================================================================

import math
import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bf_model  # noqa: E402

CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ["workload", "basic", "saturate", "long_integration"]

# error of the rounded 1/sqrt2 constant
TWIDDLE_ERROR = abs(23170 / 32768 - 1 / math.sqrt(2))


# ----------------------------------------------------------------------------
# FFT against a floating-point DFT
# ----------------------------------------------------------------------------

def fft_bound(re, im):
    """Largest error of one output component, per vector.

    Only W8^1 and W8^3 round, each R() by at most 0.5 plus the constant's error
    times |a| + |b|, and every odd bin takes one component of v[1] and one of v[3].
    """
    d1 = np.abs(re[..., 1] - re[..., 5]) + np.abs(im[..., 1] - im[..., 5])
    d3 = np.abs(re[..., 3] - re[..., 7]) + np.abs(im[..., 3] - im[..., 7])
    return 1.0 + TWIDDLE_ERROR * (d1 + d3)


def float_dft(re, im):
    return np.fft.fft(np.asarray(re, dtype=float) + 1j * np.asarray(im, dtype=float), axis=-1)


def fft_vectors():
    rng = np.random.default_rng(7)
    limit = 1 << 17
    random_re = rng.integers(-limit, limit, size=(2000, 8))
    random_im = rng.integers(-limit, limit, size=(2000, 8))
    corners = np.array([[-limit, limit - 1] * 4, [limit - 1] * 8, [-limit] * 8,
                        [limit - 1, -limit] * 4, [-limit, -limit, limit - 1, limit - 1] * 2])
    impulses_re = np.eye(8, dtype=np.int64) * 100003
    impulses_im = np.eye(8, dtype=np.int64) * -77777
    re = np.concatenate([random_re, corners, corners[::-1], impulses_re])
    im = np.concatenate([random_im, corners[::-1], corners, impulses_im])
    return re, im


def test_fft_matches_dft_within_rounding_bound():
    re, im = fft_vectors()
    out_re, out_im = bf_model.fft8(re, im)
    reference = float_dft(re, im)
    bound = fft_bound(re, im)[:, None]

    assert np.all(np.abs(out_re - reference.real) <= bound)
    assert np.all(np.abs(out_im - reference.imag) <= bound)


def test_fft_even_bins_are_exact():
    re, im = fft_vectors()
    out_re, out_im = bf_model.fft8(re, im)
    reference = float_dft(re, im)

    assert np.array_equal(out_re[:, 0::2], np.rint(reference.real[:, 0::2]).astype(np.int64))
    assert np.array_equal(out_im[:, 0::2], np.rint(reference.imag[:, 0::2]).astype(np.int64))


def test_fft_twiddle_rounding():
    # d[1] = 3 + 1j: R(4) = 3, R(-2) = -1
    re = np.array([0, 3, 0, 0, 0, 0, 0, 0])
    im = np.array([0, 1, 0, 0, 0, 0, 0, 0])
    out_re, out_im = bf_model.fft8(re, im)

    assert out_re[1] == 3 and out_im[1] == -1
    assert bf_model.round_twiddle(np.int64(-3)) == -2
    assert bf_model.round_twiddle(np.int64(1 << 20)) == 741440


# ----------------------------------------------------------------------------
# Whole beam path against a floating-point 2-D DFT
# ----------------------------------------------------------------------------

def test_beam_index_is_row_bin_times_eight_plus_column_bin():
    words = bf_model.gate_samples(5, 0, 0)[0]
    unity = (np.full((8, 8), 0x4000, dtype=np.int64), np.zeros((8, 8), dtype=np.int64))
    row_re, row_im = bf_model.lane_rows(words, unity)
    beam_re, beam_im = bf_model.beams(row_re, row_im)

    # samples indexed [lane y, x], beam b = 8 kx + ky
    sample_re, sample_im = bf_model.split_iq16(words)
    grid = sample_re.astype(float) + 1j * sample_im
    reference = np.fft.fft(np.fft.fft(grid, axis=1), axis=0).T.reshape(64)

    row_bound = fft_bound(sample_re, sample_im).max()
    column_bound = fft_bound(np.swapaxes(row_re, 0, 1), np.swapaxes(row_im, 0, 1)).max()
    bound = 8 * math.sqrt(2) * row_bound + column_bound
    assert np.all(np.abs(beam_re - reference.real) <= bound)
    assert np.all(np.abs(beam_im - reference.imag) <= bound)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("arguments, word", [
    ((0, 0, 0, 0, 0), 0x00000000),
    ((1, 0, 0, 0, 0), 0x54B7EB53),
    ((1, 3, 1, 31, 63), 0xFCEBE12A),
    ((2, 1, 0, 5, 17), 0xF6F26EA7),
    ((0x0FFFFFFF, 2, 31, 0, 8), 0x0466D829),
    ((0x80000000, 3, 4, 5, 6), 0x7FFF0000),
    ((0xFFFFFFFF, 0, 0, 0, 0), 0x7FFF0000),
])
def test_sample_formula(arguments, word):
    assert bf_model.sample(*arguments) == word


def test_gate_samples_match_the_formula():
    for seed, q, g in [(1, 0, 0), (1, 3, 1), (0xDEADBEEF, 4095, 31), (0x80000001, 0, 0)]:
        words = bf_model.gate_samples(seed, q, g)
        for s in (0, 17, 31):
            for lane in range(8):
                for x in range(8):
                    assert int(words[s, lane, x]) == bf_model.sample(seed, q, g, s, 8 * lane + x)


def test_sample_word_split():
    i, q = bf_model.split_iq16([0x7FFF8000, 0x80007FFF, 0xFFFF0001])
    assert list(i) == [32767, -32768, -1]
    assert list(q) == [-32768, 32767, 1]


# ----------------------------------------------------------------------------
# Correction, rotation and formatter
# ----------------------------------------------------------------------------

def test_correction_rounds_and_saturates():
    assert bf_model.correct(32767, -32768, 0x4000, 0) == (32767, -32768)
    assert bf_model.correct(3, 0, 0x2000, 0) == (2, 0)
    assert bf_model.correct(-3, 0, 0x2000, 0) == (-1, 0)
    assert bf_model.correct(-32768, -32768, -32768, 32767) == (131070, 2)

    # the only product that leaves 18 bits is 2^31
    assert bf_model.correct(-32768, -32768, -32768, -32768) == (0, 131071)


def test_rotation_rounds():
    assert bf_model.rotate(3, 0, 2048, 0) == (2, 0)
    assert bf_model.rotate(-3, 0, 2048, 0) == (-1, 0)
    assert bf_model.rotate(1000, 0, 0, 4096) == (0, 1000)


def test_formatter_rounds_and_saturates():
    sums = np.array([0, 63, 64, -64, -65, 2 ** 31 - 1, -2 ** 31])
    assert list(bf_model.scale16(sums, 7)) == [0, 0, 1, 0, -1, 32767, -32768]
    assert list(bf_model.scale16(sums, 0)) == [0, 63, 64, -64, -65, 32767, -32768]


def test_gate_sums_wrap_at_32_bits():
    assert int(bf_model.wrap32(2 ** 31)) == -2 ** 31
    assert int(bf_model.wrap32(-2 ** 31 - 1)) == 2 ** 31 - 1


# ----------------------------------------------------------------------------
# Lag unit
# ----------------------------------------------------------------------------

def full_scale_gate():
    # -2^31 raw sums scale to -32768 at a lag input shift of 16
    return np.full(64, -2 ** 31, dtype=np.int64), np.full(64, -2 ** 31, dtype=np.int64)


def test_lag_product_magnitude_is_at_most_two_to_the_31():
    extremes = [-32768, 32767]
    largest = 0
    for ar in extremes:
        for ai in extremes:
            for br in extremes:
                for bi in extremes:
                    largest = max(largest, abs(ar * br + ai * bi), abs(ai * br - ar * bi))
    assert largest == 2 ** 31


@pytest.mark.parametrize("shift", range(16))
def test_longest_integration_per_shift(shift):
    longest = 2 ** shift - 1
    product = 2 ** 31 >> shift
    assert longest * product <= 2 ** 31 - 1 < (longest + 1) * product


@pytest.mark.parametrize("shift", range(6))
def test_lag_accumulator_saturates_one_profile_past_the_bound(shift):
    longest = 2 ** shift - 1
    accumulator = bf_model.LagAccumulator(1, 16, shift)
    for profile in range(longest):
        accumulator.process_gate(*full_scale_gate(), 0, profile)
    assert not accumulator.saturated

    accumulator.process_gate(*full_scale_gate(), 0, longest)
    assert accumulator.saturated
    assert accumulator.real[0, 0, 0] == 2 ** 31 - 1
    assert accumulator.saturated_words == {(beam, 0, 0, "I") for beam in range(64)}


def test_lags_need_earlier_gates_of_the_same_profile():
    accumulator = bf_model.LagAccumulator(4, 0, 0)
    one = (np.ones(64, dtype=np.int64), np.zeros(64, dtype=np.int64))
    accumulator.process_gate(*one, 0, 0)
    accumulator.process_gate(*one, 1, 0)
    accumulator.process_gate(*one, 2, 1)
    accumulator.process_gate(*one, 3, 1)

    assert list(accumulator.real[0, 0]) == [1, 0, 0, 0]
    assert list(accumulator.real[0, 1]) == [1, 1, 0, 0]
    assert list(accumulator.real[0, 2]) == [1, 0, 0, 0]
    assert list(accumulator.real[0, 3]) == [1, 1, 0, 0]


def test_written_flags_and_dump_order():
    accumulator = bf_model.LagAccumulator(3, 0, 1)
    gate = (np.arange(64, dtype=np.int64) - 32, np.full(64, 3, dtype=np.int64))
    accumulator.process_gate(*gate, 0, 0)
    accumulator.process_gate(*gate, 1, 0)
    accumulator.process_gate(*gate, 0, 1)
    stream = accumulator.dump_stream()

    assert len(stream) == 512 * 3
    beam = 5
    base = 8 * (3 * beam)
    power = (beam - 32) ** 2 + 9
    assert stream[base:base + 8] == [2 * (power >> 1), 0, 0, 0, 0, 0, 0, 0]
    assert stream[base + 8:base + 10] == [power >> 1, 0]
    assert stream[base + 10:base + 12] == [power >> 1, 0]
    assert stream[base + 16:base + 24] == [0] * 8
    assert bf_model.dump_word_name(base + 11, 3) == "beam 5 gate 1 lag 1 Q"


def test_floor_shift_of_negative_products():
    accumulator = bf_model.LagAccumulator(2, 0, 2)
    accumulator.process_gate(np.full(64, 1, dtype=np.int64), np.zeros(64, dtype=np.int64), 0, 0)
    accumulator.process_gate(np.full(64, -3, dtype=np.int64), np.zeros(64, dtype=np.int64), 1, 0)

    # lag 1 of gate 1 is -3 * 1 = -3, and -3 >>> 2 = -1
    assert accumulator.real[0, 1, 1] == -1
    assert accumulator.real[0, 1, 0] == 2


# ----------------------------------------------------------------------------
# Packets and link beats
# ----------------------------------------------------------------------------

def test_gate_header_round_trip():
    for profile, gate in [(0, 0), (4095, 31), (1234, 17)]:
        header = bf_model.gate_header(profile, gate)
        assert header >> 28 == 0xA
        assert bf_model.decode_header(header) == {"kind": "gate", "profile": profile, "gate": gate}
    assert bf_model.gate_header(0x123, 5) == 0xA1230500


def test_dump_packets_round_trip():
    rng = random.Random(3)
    stream = [rng.getrandbits(32) for _ in range(512 * 32)]
    counts = []
    remaining = len(stream)
    while remaining:
        counts.append(min(remaining, rng.randint(1, 70)))
        remaining -= counts[-1]
    packets = bf_model.dump_packets(stream, counts, 200)

    assert all(bf_model.decode_header(packet[0])["integration"] == 200 % 128 for packet in packets)
    rng.shuffle(packets)
    assert bf_model.reassemble_dump(packets, len(stream)) == stream
    assert bf_model.dump_header(70, 16383, 127) == 0xD8DFFFFF


def test_packet_decoder_rejects_bad_headers():
    for word in [0x00000000, 0x5A000000, 0xA0000001, 0xD0000000, 0xDA000000]:
        with pytest.raises(ValueError):
            bf_model.decode_header(word)
    with pytest.raises(ValueError):
        bf_model.reassemble_dump([[bf_model.dump_header(2, 0, 0), 1, 2]], 3)


def test_beats_round_trip():
    assert bf_model.word_to_beats(0xA1230500) == [0xA, 1, 2, 3, 0, 5, 0, 0]
    for word in [0, 0xFFFFFFFF, 0x7FFF0000, 0x12345678]:
        assert bf_model.beats_to_word(bf_model.word_to_beats(word)) == word


def test_snapshot_frame():
    assert sum(bf_model.snapshot_frame(False)) == 8
    assert bf_model.snapshot_frame(True)[:17] == [1] * 16 + [0]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_case_matches_model(name):
    path = CASE_FOLDER / f"{name}.hex"
    assert path.read_text().splitlines()[0].startswith("// generated by model/make_cases.py")
    assert bf_model.check_case(path) == []


def test_case_check_reports_a_changed_word(tmp_path):
    lines = (CASE_FOLDER / "basic.hex").read_text().splitlines()
    lines[300] = f"{int(lines[300], 16) ^ 1:08X}"
    changed = tmp_path / "changed.hex"
    changed.write_text("\n".join(lines) + "\n")

    differences = bf_model.check_case(changed)
    assert len(differences) == 1
    assert differences[0].startswith("word 299 ")
    assert bf_model.main(["--case", str(changed), "--check"]) == 1


def test_case_check_rejects_a_malformed_file(tmp_path):
    truncated = tmp_path / "truncated.hex"
    truncated.write_text("// header\nBF0CA5E0\n00000001\n")
    with pytest.raises(ValueError):
        bf_model.check_case(truncated)
    assert bf_model.main(["--case", str(tmp_path / "missing.hex"), "--check"]) == 1


def test_saturate_case_saturates_and_long_integration_does_not():
    words = bf_model.read_case(CASE_FOLDER / "saturate.hex")
    result = bf_model.expected_results(bf_model.settings_from_words(words))
    assert result.lag_saturated == [True]
    assert result.saturated_dump_words == [[(0, 0, 0, "I")]]

    words = bf_model.read_case(CASE_FOLDER / "long_integration.hex")
    result = bf_model.expected_results(bf_model.settings_from_words(words))
    assert result.lag_saturated == [False]
    assert bf_model.signed(result.dump_streams[0][0], 32) == 7 * 2 ** 28
