"""Synthetic front-end signal: BPSK beams on their carriers, noise and a 4-bit quantizer."""

import numpy as np

from linden_model import gold_chips

SAMPLE_RATE = 16.32e6
SAMPLES_PER_CHIP = 4


def rate_word(hertz):
    """Carrier rate word (cycles per sample times 2^32) for a frequency in Hz."""
    return int(round(hertz / SAMPLE_RATE * 2**32)) & 0xFFFFFFFF


def frame_bits(header, header_length, payload):
    """One frame on the air: the header, last bit in bit 0, then the words, MSB first."""
    bits = [(header >> (header_length - 1 - k)) & 1 for k in range(header_length)]
    for word in payload:
        bits.extend((word >> (31 - k)) & 1 for k in range(32))
    return bits


def amplitude_profile(amplitude, numbers):
    """A constant or a list of (sample, amplitude) points, linear between them."""
    if np.isscalar(amplitude):
        return np.full(numbers.shape, float(amplitude))
    points = np.asarray(amplitude, dtype=float)
    return np.interp(numbers, points[:, 0], points[:, 1])


def beam_signal(code, beam, numbers):
    chips = 1 - 2 * np.asarray(gold_chips(code, beam["g2_init"], code["length"]))
    chip_index = ((numbers - beam["code_offset"]) // SAMPLES_PER_CHIP) % code["length"]

    bits = np.asarray(beam["bits"])
    bit_index = (numbers - beam["data_offset"]) // beam["bit_samples"]
    if bit_index.min() < 0 or bit_index.max() >= len(bits):
        raise ValueError("data bits do not cover the samples")
    data = 1 - 2 * bits[bit_index]

    # Carrier phase kept exact in 32-bit cycles before conversion
    doppler = beam["doppler"] & 0xFFFFFFFF
    if doppler >= 2**31:
        doppler -= 2**32
    phase = ((numbers * doppler) % 2**32) / 2**32 + beam["phase"]
    carrier = np.exp(2j * np.pi * phase)

    return amplitude_profile(beam["amplitude"], numbers) * data * chips[chip_index] * carrier


def front_end(code, beams, count, noise_sigma, seed):
    """Samples 0 to count-1 as an (count, 2) array of 4-bit I and Q values."""
    numbers = np.arange(count, dtype=np.int64)
    total = np.zeros(count, dtype=complex)
    for beam in beams:
        total += beam_signal(code, beam, numbers)

    generator = np.random.default_rng(seed)
    total += noise_sigma * (generator.standard_normal(count) + 1j * generator.standard_normal(count))

    i_values = np.clip(np.floor(total.real + 0.5), -8, 7).astype(np.int64)
    q_values = np.clip(np.floor(total.imag + 0.5), -8, 7).astype(np.int64)
    return np.stack([i_values, q_values], axis=1)
