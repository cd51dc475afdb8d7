#!/usr/bin/env python3
"""Random dump streams for the frame unit replay, with the model's frames for them."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import linden_model  # noqa: E402

CHANNELS = 6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    # Frame settings drawn per seed
    words = rng.choice([1, 2, 3])
    header_length = rng.choice([8, 13, 16, 32])
    dumps_per_bit = rng.choice([1, 2, 3, 4])
    threshold = rng.choice([0, 1, 3, 6])
    hysteresis = rng.choice([0, 100, 300])
    header = rng.getrandbits(header_length)

    # Each beam sends header and payload back to back, with its own phase and polarity.
    # Amplitudes vary, a few dumps have the wrong sign and the estimates wander in steps of
    # 100, so the choice of beam moves now and then and ties occur.
    frame_bits = header_length + 32 * words
    streams = []
    for _ in range(CHANNELS):
        bits = []
        for _ in range(200):
            bits += [(header >> (header_length - 1 - i)) & 1 for i in range(header_length)]
            bits += [rng.getrandbits(1) for _ in range(32 * words)]
        streams.append(bits)
    offset = [rng.randrange(dumps_per_bit * frame_bits) for _ in range(CHANNELS)]
    polarity = [rng.getrandbits(1) for _ in range(CHANNELS)]
    estimate = [100 * rng.randrange(5, 30) for _ in range(CHANNELS)]

    records = []
    for round_index in range(1500 * dumps_per_bit):
        for channel in range(CHANNELS):
            if rng.random() < 0.02:
                estimate[channel] = max(0, min(65500, estimate[channel] + 100 * rng.randrange(-4, 5)))
            dump = round_index + offset[channel]
            bit = streams[channel][(dump // dumps_per_bit) % len(streams[channel])] ^ polarity[channel]
            prompt = rng.randrange(1000, 60000) * (-1 if bit else 1)
            if rng.random() < 0.03:
                prompt = -prompt
            records.append({"channel": channel, "sample": round_index, "ip": prompt,
                            "cn0": estimate[channel], "cn0_valid": 1})

    frame_config = {"words": words, "dumps_per_bit": dumps_per_bit, "header_length": header_length,
                    "header": header, "hysteresis": hysteresis, "bitsync_threshold": threshold}
    track_config = {"channels": [{"enable": 1} for _ in range(CHANNELS)]}
    frames = linden_model.frames(records, track_config, frame_config)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "records.hex"), "w") as handle:
        for record in records:
            handle.write("%01x%06x%04x\n" % (record["channel"], record["ip"] & 0xFFFFFF, record["cn0"]))
    with open(os.path.join(arguments.out, "frames.hex"), "w") as handle:
        for frame in frames:
            for word in range(4):
                handle.write("%08x\n" % (frame["words"][word] if word < words else 0))
            handle.write("%08x\n" % (frame["beam"] | (frame["inverted"] << 3)))
    with open(os.path.join(arguments.out, "settings.hex"), "w") as handle:
        for value in (len(records), len(frames), words - 1, dumps_per_bit - 1, header_length - 1,
                      header, hysteresis, threshold):
            handle.write("%08x\n" % value)
    print("seed %d: %d words, header %d, %d dumps per bit, threshold %d, hysteresis %d, %d frames"
          % (arguments.seed, words, header_length, dumps_per_bit, threshold, hysteresis, len(frames)))


if __name__ == "__main__":
    main()
