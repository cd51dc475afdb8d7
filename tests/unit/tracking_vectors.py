#!/usr/bin/env python3
"""Samples, settings and expected dumps for the tracking unit bench, from the reference model."""

import argparse
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import linden_model as model  # noqa: E402

SAMPLE_RATE = 16.32e6
CODE = {"g1_taps": 0x7C1, "g2_taps": 0x59F, "g1_init": 0x2AA, "length": 2046}
G2_INIT = [0x1A5, 0x3C6, 0x52B, 0x6E9, 0x0F7, 0x74D]
NOMINAL_CODE_RATE = 0x40000000

# Bench actions: a setting changed before the sample at the given index is presented, or a
# reset right after that sample is taken
SET = 1
RESET = 3
FIELDS = {"enable": 0, "carrier_loop": 1, "code_loop": 2, "carrier_base": 3, "code_base": 4}


def rate_word(hertz):
    return int(round(hertz / SAMPLE_RATE * 2**32)) & model.MASK32


def received(code, beams, numbers, noise, seed):
    """Six BPSK beams on their carriers with noise, quantized to 4-bit I and Q."""
    generator = np.random.default_rng(seed)
    total = np.zeros(len(numbers), dtype=complex)
    for beam in beams:
        chips = 1 - 2 * np.asarray(model.gold_chips(code, beam["g2_init"], code["length"]))
        chip_index = ((numbers - beam["code_start"]) // 4) % code["length"]
        bits = 1 - 2 * generator.integers(0, 2, len(numbers) // 512 + 2)
        data = bits[(numbers - numbers[0]) // 512]
        phase = beam["doppler_hz"] / SAMPLE_RATE * (numbers - numbers[0]) + beam["phase"]
        total += beam["amplitude"] * data * chips[chip_index] * np.exp(2j * np.pi * phase)
    total += noise * (generator.standard_normal(len(numbers)) + 1j * generator.standard_normal(len(numbers)))
    i_values = np.clip(np.floor(total.real + 0.5), -8, 7).astype(int)
    q_values = np.clip(np.floor(total.imag + 0.5), -8, 7).astype(int)
    return list(zip(i_values.tolist(), q_values.tolist()))


class Timeline:
    """Index of the sample that the model is working on, for settings that change on the way."""

    def __init__(self, samples):
        self.samples = samples
        self.index = -1

    def __iter__(self):
        for index, sample in enumerate(self.samples):
            self.index = index
            yield sample


class ChangingSettings(dict):
    """A channel's settings, with changes that apply from a sample index on."""

    def __init__(self, timeline, settings, changes):
        super().__init__(settings)
        self.timeline = timeline
        self.changes = sorted(changes)

    def __getitem__(self, key):
        value = dict.__getitem__(self, key)
        for index, field, new_value in self.changes:
            if field == key and self.timeline.index >= index:
                value = new_value
        return value


def arrivals(count, seed, burst_every):
    """Cycles between the arrival of one sample and the next: 6 to 9, with bursts of four at once."""
    generator = np.random.default_rng(seed)
    gaps = generator.integers(6, 10, count)
    if burst_every:
        for first in range(burst_every, count - 4, burst_every):
            gaps[first:first + 3] = 0
    return gaps.tolist()


def beams_and_channels(first, starts, code_errors, carrier_errors):
    dopplers = [1500.0, -2700.0, 3200.0, -800.0, 2200.0, -3600.0]
    amplitudes = [1.0, 0.8, 1.6, 0.9, 0.85, 1.05]
    beams = []
    channels = []
    for index in range(6):
        start = (first + starts[index]) & model.MASK32
        beams.append({"g2_init": G2_INIT[index], "code_start": first + starts[index],
                      "doppler_hz": dopplers[index], "amplitude": amplitudes[index],
                      "phase": 0.07 * index})
        channels.append({"enable": 1, "carrier_loop": 1, "code_loop": 1,
                         "g2_init": G2_INIT[index],
                         "start_sample": (start + code_errors[index]) & model.MASK32,
                         "carrier_base": rate_word(dopplers[index] + carrier_errors[index]),
                         "code_base": NOMINAL_CODE_RATE})
    return beams, channels


def closed_run():
    """All six channels on closed loops at the minimum dump, with backlogged samples."""
    first = 0x7FFFF800
    count = 12000
    numbers = np.arange(count, dtype=np.int64) + first
    beams, channels = beams_and_channels(first, [100, 100, 100, 131, 162, 2000],
                                         [0, 1, -1, 2, 0, -2], [40, -35, 25, -30, 45, -40])
    track = {"dump_samples": 40, "carrier_kp": 0, "carrier_ki": 8, "code_kp": 4, "code_ki": 12,
             "cn0_shift": 4, "channels": channels}
    samples = received(CODE, beams, numbers, 0.5, 11)
    records = model.track(samples, CODE, track, first_number=first)
    return {"first": first, "samples": samples, "gaps": arrivals(count, 12, 500),
            "code": CODE, "track": track, "records": records, "before_reset": len(records),
            "actions": []}


def open_run():
    """Mixed settings: open loops, one channel off, a short code, extreme gains, numbers that wrap,
    and loops and base rates changed on the way."""
    first = 0xFFFFC000
    count = 24000
    code = dict(CODE, length=1023)
    numbers = np.arange(count, dtype=np.int64) + first
    beams, channels = beams_and_channels(first, [300, 700, 1100, 1500, 1900, 2300],
                                         [0, 1, 0, -1, 0, 1], [100, -80, 60, 0, 30, -20])
    channels[1]["carrier_loop"] = 0
    channels[2]["code_loop"] = 0
    channels[3]["carrier_loop"] = 0
    channels[3]["code_loop"] = 0
    channels[4]["enable"] = 0
    # Half the number range behind the first sample: the signed rule starts it at once.
    channels[5]["start_sample"] = (first - 0x7FFFFF00) & model.MASK32
    track = {"dump_samples": 300, "carrier_kp": 31, "carrier_ki": 3, "code_kp": 0, "code_ki": 17,
             "cn0_shift": 0, "channels": channels}
    samples = received(code, beams, numbers, 0.7, 21)

    changes = [(8000, 1, "carrier_loop", 1), (8000, 2, "code_loop", 1),
               (8000, 0, "carrier_base", (channels[0]["carrier_base"] + 0x1000) & model.MASK32),
               (16000, 3, "carrier_loop", 1), (16000, 3, "code_loop", 1),
               (16000, 0, "carrier_loop", 0), (16000, 2, "code_loop", 0),
               (16000, 5, "code_base", 0x40000800)]
    timeline = Timeline(samples)
    changing = dict(track, channels=[
        ChangingSettings(timeline, settings, [(i, f, v) for i, c, f, v in changes if c == index])
        for index, settings in enumerate(channels)])
    records = model.track(timeline, code, changing, first_number=first)
    actions = [(SET, index, channel, FIELDS[field], value) for index, channel, field, value in changes]
    return {"first": first, "samples": samples, "gaps": arrivals(count, 22, 0),
            "code": code, "track": track, "records": records, "before_reset": len(records),
            "actions": actions}


def restart_run():
    """A channel stopped and started again, then a reset in mid-traffic."""
    first = 0
    count = 16000
    numbers = np.arange(count, dtype=np.int64) + first
    beams, channels = beams_and_channels(first, [50, 90, 130, 170, 210, 250],
                                         [0, 0, 1, 0, -1, 0], [20, -20, 30, -30, 10, -10])
    track = {"dump_samples": 64, "carrier_kp": 1, "carrier_ki": 9, "code_kp": 5, "code_ki": 13,
             "cn0_shift": 2, "channels": channels}
    samples = received(CODE, beams, numbers, 0.5, 31)

    stop, again, reset, skipped = 5000, 6000, 8986, 20
    after = reset + skipped + 1
    actions = [(SET, stop, 2, FIELDS["enable"], 0), (SET, again, 2, FIELDS["enable"], 1),
               (RESET, reset, 0, 0, skipped)]

    whole = model.track(samples, CODE, track, first_number=first)
    restarted_track = dict(track, channels=[dict(c, enable=int(i == 2)) for i, c in enumerate(channels)])
    restarted = model.track(samples[again:], CODE, restarted_track, first_number=first + again)
    before = [r for r in whole if r["sample"] <= reset and (r["channel"] != 2 or r["sample"] < stop)]
    before += [r for r in restarted if r["sample"] <= reset]
    before.sort(key=lambda r: (r["sample"], r["channel"]))
    later = model.track(samples[after:], CODE, track, first_number=first + after)
    return {"first": first, "samples": samples, "gaps": arrivals(count, 32, 700),
            "code": CODE, "track": track, "records": before + later, "before_reset": len(before),
            "actions": actions}


def corner_run():
    """Inputs that drive the discriminators to their limits: no carrier and no quadrature, so that
    the noise average is zero, and stretches where only the early or only the late sums cancel."""
    first = 0
    count = 12000
    generator = np.random.default_rng(0)
    start = 3
    chips = model.gold_chips(CODE, G2_INIT[0], CODE["length"])
    samples = []
    while len(samples) < count:
        kind = generator.integers(0, 5)
        for _ in range(int(generator.integers(40, 400))):
            number = len(samples)
            if kind == 0:
                sample = (0, 0)
            elif kind == 1:
                sample = (2, 1)
            elif kind == 2:
                sample = (2, 1) if generator.random() < 0.5 else (-2, -1)
            elif kind == 3:
                draw = generator.random()
                sample = (2, 1) if draw < 0.1 else ((-2, -1) if draw < 0.2 else (0, 0))
            else:
                # Channel 0's own code, strong enough for the C/N0 ratio to saturate
                chip = chips[((number - start) // 4) % len(chips)] if number >= start else 0
                sample = (2, 1) if chip == 0 else (-2, -1)
            samples.append(sample)
    samples = samples[:count]

    code_rates = [0x40000000, 0x3FFF0000, 0x40010000, 0x20000000, 0x7FFFFFFF, 0x40000000]
    channels = [{"enable": 1, "carrier_loop": 1, "code_loop": int(index not in (0, 5)),
                 "g2_init": G2_INIT[index], "start_sample": 37 * index + start,
                 "carrier_base": 0, "code_base": code_rates[index]} for index in range(6)]
    track = {"dump_samples": 64, "carrier_kp": 2, "carrier_ki": 6, "code_kp": 0, "code_ki": 9,
             "cn0_shift": 3, "channels": channels}
    records = model.track(samples, CODE, track, first_number=first)
    return {"first": first, "samples": samples, "gaps": arrivals(count, 42, 300),
            "code": CODE, "track": track, "records": records, "before_reset": len(records),
            "actions": []}


RUNS = {"closed": closed_run, "open": open_run, "restart": restart_run, "corner": corner_run}


def settings_lines(code, track):
    lines = ["%08X" % code[name] for name in ("g1_taps", "g2_taps", "g1_init", "length")]
    lines += ["%08X" % track[name] for name in ("dump_samples", "carrier_kp", "carrier_ki", "code_kp",
                                                  "code_ki", "cn0_shift")]
    for channel in track["channels"]:
        lines += ["%08X" % (channel["g2_init"] << 16 | channel["code_loop"] << 2
                            | channel["carrier_loop"] << 1 | channel["enable"]),
                  "%08X" % channel["start_sample"],
                  "%08X" % channel["carrier_base"],
                  "%08X" % channel["code_base"]]
    return lines


def record_line(record):
    sums = "".join("%06X" % (record[name] & model.MASK24) for name in ("ie", "qe", "ip", "qp", "il", "ql"))
    return "%02X%08X%s%08X%08X%04X" % (record["channel"], record["sample"], sums,
                                        record["carrier_now"], record["code_now"], record["cn0"])


def write_run(folder, run):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "samples.hex").write_text("".join(
        "%02X%X%X\n" % (gap, i & 0xF, q & 0xF) for gap, (i, q) in zip(run["gaps"], run["samples"])))
    (folder / "settings.hex").write_text("\n".join(settings_lines(run["code"], run["track"])) + "\n")
    (folder / "dumps.hex").write_text("".join(record_line(r) + "\n" for r in run["records"]))
    (folder / "actions.hex").write_text("".join(
        "%02X%08X%02X%02X%08X\n" % action for action in run["actions"]) + "FF" + "0" * 20 + "\n")
    (folder / "counts.hex").write_text("%08X\n%08X\n%08X\n%08X\n" % (
        len(run["samples"]), len(run["records"]), run["before_reset"], run["first"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    for name in arguments.runs:
        run = RUNS[name]()
        write_run(Path(arguments.output) / name, run)
        per_channel = [sum(1 for r in run["records"] if r["channel"] == c) for c in range(6)]
        print("%s: %d samples, %d dumps (by channel %s)" % (
            name, len(run["samples"]), len(run["records"]), per_channel))


if __name__ == "__main__":
    main()
