#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Writes the testbench case files from the model
# ============================================================================

import argparse
import math
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bf_model  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_FOLDER = REPOSITORY / "tests" / "cases"
GENERATOR = "model/make_cases.py"
TONE_SEED = 0x80000000


# ----------------------------------------------------------------------------
# Register words
# ----------------------------------------------------------------------------

def shifts_word(out_shift, lag_in_shift, lag_out_shift):
    return (out_shift & 0x1F) | ((lag_in_shift & 0x1F) << 8) | ((lag_out_shift & 0xF) << 16)


def phase_word(cosine, sine):
    return ((cosine & 0x3FFF) << 14) | (sine & 0x3FFF)


def coefficient_word(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


UNITY_COEFFICIENT = coefficient_word(0x4000, 0)
UNITY_PHASE = phase_word(4096, 0)


def random_coefficients(rng):
    words = []
    for _ in range(bf_model.LANES * bf_model.SUBARRAYS_PER_LANE):
        gain = 0.8 + 0.4 * rng.random()
        angle = 2 * math.pi * rng.random()
        words.append(coefficient_word(round(16384 * gain * math.cos(angle)),
                                      round(16384 * gain * math.sin(angle))))
    return words


def random_phases(rng):
    words = []
    for _ in range(bf_model.BEAMS):
        angle = 2 * math.pi * rng.random()
        words.append(phase_word(round(4096 * math.cos(angle)), round(4096 * math.sin(angle))))
    return words


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def scenarios():
    workload_rng = random.Random(1)
    workload_coefficients = random_coefficients(workload_rng)
    workload_phases = random_phases(workload_rng)

    # Both components of beam 0 rotate to -2^26 + 2^11, which rounds past -2^15 at
    # a shift of 10 and clamps, so the lag-0 product is the full-scale 2^31.
    tone_phase = phase_word(-4096, -4096)

    nine_rng = random.Random(9)
    nine_coefficients = random_coefficients(nine_rng)
    nine_phases = random_phases(nine_rng)

    return {
        # The workload run's profile is one gate long, so that its dump takes 8 gate
        # periods instead of 15. Lags 1 to 3 of random beams are in nine_gates.
        "workload": bf_model.Settings(
            gates=1, integration=2, shifts=shifts_word(7, 7, 2), seed=1, profiles=4, dumps=4,
            phases=workload_phases, coefficients=workload_coefficients),
        # The first workload case, G = 2, for the link resets of each gate slot
        "two_gates": bf_model.Settings(
            gates=2, integration=2, shifts=shifts_word(7, 7, 2), seed=1, profiles=4, dumps=4,
            phases=workload_phases, coefficients=workload_coefficients),
        # Nine gates, so that the dump order crosses gate 8 in every beam
        "nine_gates": bf_model.Settings(
            gates=9, integration=1, shifts=shifts_word(7, 7, 3), seed=9, profiles=1, dumps=1,
            phases=nine_phases, coefficients=nine_coefficients),
        "basic": bf_model.Settings(
            gates=1, integration=1, shifts=shifts_word(7, 7, 1), seed=2, profiles=4, dumps=4,
            phases=[UNITY_PHASE] * bf_model.BEAMS, coefficients=[UNITY_COEFFICIENT] * 64),
        "saturate": bf_model.Settings(
            gates=1, integration=1, shifts=shifts_word(10, 10, 0), seed=TONE_SEED, profiles=1,
            dumps=1, phases=[tone_phase] * bf_model.BEAMS, coefficients=[UNITY_COEFFICIENT] * 64),
        "long_integration": bf_model.Settings(
            gates=1, integration=7, shifts=shifts_word(10, 10, 3), seed=TONE_SEED, profiles=1,
            dumps=1, phases=[tone_phase] * bf_model.BEAMS, coefficients=[UNITY_COEFFICIENT] * 64),
    }


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def summarize(name, settings, result):
    gate_i, gate_q = bf_model.split_iq16(result.gate_words)
    components = np.concatenate([gate_i, gate_q])
    saturated_beams = sorted({entry[:3] for entry in result.saturated_beam_words})
    print(f"{name}: G {settings.gates} P {settings.integration} Q {settings.profiles} "
          f"D {settings.dumps} SHIFTS 0x{settings.shifts:08X}")
    print(f"  beam words: rms {np.sqrt(np.mean(components.astype(float) ** 2)):.0f}, "
          f"peak {np.abs(components).max()}, saturated {len(saturated_beams)} "
          f"of {len(result.gate_words)}")
    for entry in saturated_beams[:4]:
        print(f"    q {entry[0]} gate {entry[1]} beam {entry[2]}")
    for q0, stream in enumerate(result.dump_streams):
        values = np.array([bf_model.signed(word, 32) for word in stream])
        print(f"  dump q0 {q0}: peak |word| {np.abs(values).max()} "
              f"({np.abs(values).max() / 2 ** 31:.3f} of 2^31), "
              f"LAG_SATURATED {int(result.lag_saturated[q0])}")
        for word in result.saturated_dump_words[q0][:8]:
            print(f"    saturated: beam {word[0]} gate {word[1]} lag {word[2]} {word[3]}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the case files")
    parser.add_argument("--output", default=str(CASE_FOLDER), help="folder for the .hex files")
    arguments = parser.parse_args(argv)
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)

    for name, settings in scenarios().items():
        result = bf_model.expected_results(settings)
        words = bf_model.case_words(settings, result)
        bf_model.write_case(output / f"{name}.hex", words, GENERATOR)
        summarize(name, settings, result)
        print(f"  wrote {output / (name + '.hex')} ({len(words)} words)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
