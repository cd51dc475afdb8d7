#!/usr/bin/env python3
"""Input and expected results of a search_tb run, from the reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import linden_model  # noqa: E402
import front_end as front_end_signal  # noqa: E402

B1I_CODE = {"g1_taps": 0x7C1, "g2_taps": 0x59F, "g1_init": 0x2AA, "length": 2046}
SHORT_CODE = {"g1_taps": 0x481, "g2_taps": 0x5B3, "g1_init": 0x155, "length": 1023}

# Each case puts one beam at a known code phase and Doppler. The ring starts at
# oldest_word, so the blocks wrap round the end of the ring in most cases.
CASES = {
    # Peak near the top of the last group, where lanes past bin 1023 are dropped, and a
    # weaker echo far below it, so the second comes from the bins before the peak
    "lanes28": {"lanes": 28, "code": B1I_CODE, "g2_init": 0x2AA, "start_chip": 300,
                "peak_bin": 1013, "blocks": 2, "dopplers": 2, "doppler_hz": 1500.0,
                "start_hz": -500.0, "step_hz": 2000.0, "oldest_word": 1900, "seed": 1,
                "echo_bin": 402, "echo_amplitude": 0.9},
    # A lane count that is not a multiple of four, so passes start inside a chip
    "lanes30": {"lanes": 30, "code": B1I_CODE, "g2_init": 0x3C5, "start_chip": 7,
                "peak_bin": 602, "blocks": 2, "dopplers": 2, "doppler_hz": 123000.0,
                "start_hz": 123000.0, "step_hz": 2500.0, "oldest_word": 2000, "seed": 2},
    # A Doppler far enough out that every carrier table entry is used within a block
    "lanes32": {"lanes": 32, "code": B1I_CODE, "g2_init": 0x1F3, "start_chip": 1500,
                "peak_bin": 517, "blocks": 2, "dopplers": 2, "doppler_hz": -210000.0,
                "start_hz": -250000.0, "step_hz": 40000.0, "oldest_word": 37, "seed": 3},
    # The whole ring, and a start chip past the end of a short code
    "lanes32_ring": {"lanes": 32, "code": SHORT_CODE, "g2_init": 0x0F1, "start_chip": 1100,
                     "peak_bin": 3, "blocks": 16, "dopplers": 1, "doppler_hz": 700.0,
                     "start_hz": 700.0, "step_hz": 0.0, "oldest_word": 2047, "seed": 4},
    # The ends of the lane range
    "lanes16": {"lanes": 16, "code": B1I_CODE, "g2_init": 0x2E1, "start_chip": 2045,
                "peak_bin": 77, "blocks": 1, "dopplers": 2, "doppler_hz": -41000.0,
                "start_hz": -45000.0, "step_hz": 4000.0, "oldest_word": 1024, "seed": 6},
    "lanes48": {"lanes": 48, "code": B1I_CODE, "g2_init": 0x0AB, "start_chip": 64,
                "peak_bin": 1020, "blocks": 3, "dopplers": 1, "doppler_hz": 9000.0,
                "start_hz": 9000.0, "step_hz": 0.0, "oldest_word": 1999, "seed": 7,
                "echo_bin": 30, "echo_amplitude": 0.9},
    # An empty ring: every bin ties at zero, so the lowest bin and the first Doppler bin win
    "lanes28_empty": {"lanes": 28, "code": B1I_CODE, "g2_init": 0x2AA, "start_chip": 0,
                      "peak_bin": 0, "blocks": 1, "dopplers": 2, "doppler_hz": 0.0,
                      "start_hz": 0.0, "step_hz": 1000.0, "oldest_word": 0, "seed": 5,
                      "amplitude": 0.0, "noise": 0.0},
}

RING_SAMPLES = 8192
RING_WORDS = 2048


def beam(case, peak_bin, amplitude):
    """A beam whose code chip at ring sample t is P0 + (t + peak_bin) / 4."""
    return {
        "g2_init": case["g2_init"],
        "code_offset": -(4 * case["start_chip"] + peak_bin),
        "bits": [0],
        "data_offset": 0,
        "bit_samples": RING_SAMPLES,
        "doppler": front_end_signal.rate_word(case["doppler_hz"]),
        "phase": 0.1,
        "amplitude": amplitude,
    }


def make_samples(case):
    """Ring samples, oldest first."""
    beams = [beam(case, case["peak_bin"], case.get("amplitude", 1.2))]
    if "echo_bin" in case:
        beams.append(beam(case, case["echo_bin"], case["echo_amplitude"]))
    array = front_end_signal.front_end(case["code"], beams, RING_SAMPLES, case.get("noise", 2.0),
                                       case["seed"])
    return [(int(i), int(q)) for i, q in array]


def ring_words(samples, oldest_word):
    words = [0] * RING_WORDS
    for t, (i_value, q_value) in enumerate(samples):
        byte = ((i_value & 0xF) << 4) | (q_value & 0xF)
        address = (oldest_word + t // 4) % RING_WORDS
        words[address] |= byte << (8 * (t % 4))
    return words


def write_hex(path, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & 0xFFFFFFFF:08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("folder")
    arguments = parser.parse_args()

    case = CASES[arguments.case]
    samples = make_samples(case)
    search = {
        "g2_init": case["g2_init"],
        "start_chip": case["start_chip"],
        "blocks": case["blocks"],
        "dopplers": case["dopplers"],
        "doppler_start": front_end_signal.rate_word(case["start_hz"]),
        "doppler_step": front_end_signal.rate_word(case["step_hz"]),
    }
    result = linden_model.search(samples, case["code"], search, case["lanes"])

    expected_bin = case["peak_bin"]
    if abs(result["bin"] - expected_bin) > 1:
        sys.exit(f"{arguments.case}: model peak at bin {result['bin']}, signal at {expected_bin}")

    code = case["code"]
    params = [
        code["g1_taps"], code["g2_taps"], code["g1_init"], code["length"],
        search["g2_init"], search["start_chip"], search["blocks"] - 1, search["dopplers"] - 1,
        search["doppler_start"], search["doppler_step"], case["oldest_word"],
        result["peak"], result["bin"], result["doppler"], result["second"], result["sum"],
        case["lanes"],
    ]

    os.makedirs(arguments.folder, exist_ok=True)
    write_hex(os.path.join(arguments.folder, "params.hex"), params)
    write_hex(os.path.join(arguments.folder, "ring.hex"), ring_words(samples, case["oldest_word"]))
    write_hex(os.path.join(arguments.folder, "bins.hex"),
              np.asarray(result["bins"], dtype=np.int64).reshape(-1).tolist())
    print(f"{arguments.case}: peak {result['peak']} bin {result['bin']} Doppler {result['doppler']} "
          f"second {result['second']} sum {result['sum']}")


if __name__ == "__main__":
    main()
