"""Self-checks of the reference model; run with pytest or as a script."""

import contextlib
import io
import sys
import tempfile
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
if str(HERE) not in sys.path:
    sys.path.append(str(HERE))

import linden_model as model
import make_cases

CODE = {"g1_taps": 0x7C1, "g2_taps": 0x59F, "g1_init": 0x2AA, "length": 2046}


def register_sequence(taps, state, count):
    out = []
    for _ in range(count):
        out.append((state >> 10) & 1)
        state = ((state << 1) & 0x7FF) | model.parity(state & taps)
    return np.asarray(out)


# Code generator

def test_taps_give_gold_pair():
    g1 = register_sequence(0x7C1, 0x2AA, 2 * 2047)
    g2 = register_sequence(0x59F, 0x2AA, 2 * 2047)
    for sequence in (g1, g2):
        assert (sequence[:2047] == sequence[2047:]).all()
        assert all((sequence[p:p + 2047] != sequence[:2047]).any() for p in (1, 23, 89, 2046))

    a = 1 - 2 * g1[:2047]
    b = 1 - 2 * g2[:2047]
    values = {int(np.dot(a, np.roll(b, k))) for k in range(2047)}
    assert values == {-65, -1, 63}


def test_chips_restart_after_length():
    chips = model.gold_chips(CODE, 0x1A5, 3 * 2046)
    g1 = register_sequence(0x7C1, 0x2AA, 2046)
    g2 = register_sequence(0x59F, 0x1A5, 2046)
    assert chips[:2046] == list(g1 ^ g2)
    assert chips[2046:4092] == chips[:2046]
    assert chips[0] == ((0x2AA >> 10) ^ (0x1A5 >> 10))


# Carrier table

def test_carrier_table_points_at_sector_centres():
    for k in range(8):
        assert model.COS[k] ** 2 + model.SIN[k] ** 2 == 5
        angle = np.degrees(np.arctan2(model.SIN[k], model.COS[k])) % 360
        assert abs(angle - (45 * k + 22.5)) < 4.1

    assert model.wipe(7, 7, 0) == (21, 7)
    assert model.wipe(-8, -8, 0) == (-24, -8)
    assert model.wipe(-8, 7, 0x60000000) == (16 + 7, -14 + 8)


# Search

def test_peak_detector_matches_definition():
    generator = np.random.default_rng(7)
    for trial in range(300):
        values = generator.integers(0, 6 if trial % 2 else 1000, 1024).tolist()
        peak, peak_bin, second, total = model.peak_detect(values)
        assert peak == max(values)
        assert peak_bin == values.index(peak)
        outside = [v for b, v in enumerate(values) if abs(b - peak_bin) > 1]
        assert second == max(outside)
        assert total == sum(values) & model.MASK32

    assert model.peak_detect([0] * 1024)[:3] == (0, 0, 0)
    assert model.peak_detect([5, 9] + [0] * 1022)[2] == 0


def clean_beam(g2_init, chip_at_oldest, doppler_word, count=model.RING):
    chips = 1 - 2 * np.asarray(model.gold_chips(CODE, g2_init, CODE["length"]))
    t = np.arange(count)
    code = chips[(chip_at_oldest + t // 4) % CODE["length"]]
    phase = 2 * np.pi * ((t * doppler_word) % 2**32) / 2**32 + 0.3
    signal = 3.0 * code * np.exp(1j * phase)
    return np.stack([np.round(signal.real), np.round(signal.imag)], axis=1).astype(int)


def test_search_finds_code_phase_and_doppler():
    step = 0x00400000
    settings = {"g2_init": 0x3C6, "start_chip": 100, "blocks": 2, "dopplers": 3,
                "doppler_start": (-step) & model.MASK32, "doppler_step": step}
    samples = clean_beam(0x3C6, 100 + 150, 0)

    result = model.search(samples, CODE, settings)
    assert result["bin"] == 4 * 150
    assert result["doppler"] == 1
    assert len(result["bins"]) == 3 and len(result["bins"][0]) == 1024
    assert result["passes"] == 3 * 2 * 32
    assert result["bins"][1][600] > 2 * max(v for b, v in enumerate(result["bins"][1]) if abs(b - 600) > 4)

    # Lanes past bin 1023 must change nothing
    for correlators in (16, 28, 48):
        other = model.search(samples, CODE, settings, correlators)
        assert {k: other[k] for k in ("peak", "bin", "doppler", "second", "sum")} == \
               {k: result[k] for k in ("peak", "bin", "doppler", "second", "sum")}


def test_search_pass_lanes_add_up_to_bins():
    settings = {"g2_init": 0x52B, "start_chip": 7, "blocks": 1, "dopplers": 1,
                "doppler_start": 0x01000000, "doppler_step": 0}
    samples = clean_beam(0x52B, 40, 0x01000000)
    result = model.search(samples, CODE, settings, correlators=28)
    magnitudes = []
    for group in range(37):
        lanes = model.search_pass(samples, CODE, settings, 28, 0, 0, group)
        assert len(lanes) == 28
        magnitudes += [abs(i) + abs(q) for i, q in lanes]
    assert len(magnitudes) == 1036
    assert magnitudes[:1024] == result["bins"][0]


# Tracking

def channel(start, **extra):
    settings = {"enable": 1, "carrier_loop": 1, "code_loop": 1, "g2_init": 0x1A5,
                "start_sample": start, "carrier_base": 0, "code_base": 0x40000000}
    settings.update(extra)
    return settings


def track_settings(channels, dump=64):
    return {"dump_samples": dump, "carrier_kp": 2, "carrier_ki": 6, "code_kp": 4, "code_ki": 10,
            "cn0_shift": 2, "channels": channels}


def test_track_clean_dump_values():
    chips = 1 - 2 * np.asarray(model.gold_chips(CODE, 0x1A5, CODE["length"]))
    start = 10
    samples = [(0, 0)] * start + [(2 * int(chips[(n // 4) % 2046]), 0) for n in range(300)]
    disabled = channel(0, enable=0)
    settings = track_settings([channel(start)] + [disabled] * 5)
    records = model.track(samples, CODE, settings)

    # Theta stays 0, so Iw = 2I and Qw = -I on every sample
    first = records[0]
    assert first["channel"] == 0 and first["sample"] == start + 63
    assert (first["ip"], first["qp"]) == (64 * 4, -64 * 2)
    assert first["cn0"] == 256 * 256 // 128 and first["cn0_valid"]

    # Nothing is pending at the first dump, so the bases stay in use
    assert (first["carrier_now"], first["code_now"]) == (0, 0x40000000)

    # Rates from dump 0 go into use at dump 1
    costas = -128
    delay = model.code_discriminator(abs(first["ie"]) + abs(first["qe"]),
                                     abs(first["il"]) + abs(first["ql"]))
    carrier = (model.term(costas, 6) + model.term(costas, 2)) & model.MASK32
    code = (0x40000000 + model.term(delay, 10) + model.term(delay, 4)) & model.MASK32
    assert (records[1]["carrier_now"], records[1]["code_now"]) == (carrier, code)
    assert [r["sample"] for r in records] == [start + 63 + 64 * k for k in range(4)]


def test_track_start_is_a_signed_difference():
    settings = track_settings([channel(5)] + [channel(0, enable=0)] * 5)
    first_number = 0xFFFFFFF0
    records = model.track([(1, 1)] * 100, CODE, settings, first_number)
    assert records[0]["sample"] == 5 + 63


def test_term_and_discriminator_rounding():
    assert model.term(-1, 9) == model.MASK32
    assert model.term(-512, 9) == model.MASK32 & -256
    assert model.term(3, 0) == 768
    assert model.code_discriminator(0, 0) == 0
    assert model.code_discriminator(5, 0) == 32767
    assert model.code_discriminator(0, 5) == -32768
    assert model.code_discriminator(1, 2) == -10922
    assert model.code_discriminator(2, 1) == 10922


# Frame and beam

def dump_records(channel_number, bits, dumps_per_bit, amplitude, cn0, first_sample=1000):
    records = []
    sample = first_sample
    for bit in bits:
        for _ in range(dumps_per_bit):
            records.append({"channel": channel_number, "sample": sample,
                            "ip": -amplitude if bit else amplitude, "cn0": cn0})
            sample += 128
    return records


def frame_settings(**extra):
    settings = {"words": 1, "dumps_per_bit": 2, "header_length": 8, "header": 0x47,
                "hysteresis": 0x100, "bitsync_threshold": 2}
    settings.update(extra)
    return settings


def test_frame_decodes_both_polarities():
    track_cfg = track_settings([channel(0)] * 6)
    payload = 0x9ABCDEF1
    header = [0, 1, 0, 0, 0, 1, 1, 1]
    word = [(payload >> (31 - k)) & 1 for k in range(32)]
    preamble = [1, 0, 1, 1, 0, 0, 1, 0, 1]
    for invert in (0, 1):
        bits = [b ^ invert for b in preamble + header + word]
        frames = model.frames(dump_records(2, bits, 2, 300, 900), track_cfg, frame_settings())
        assert len(frames) == 1
        assert frames[0]["words"] == [payload]
        assert frames[0]["beam"] == 2 and frames[0]["inverted"] == invert


def test_beam_change_waits_for_frame_end():
    track_cfg = track_settings([channel(0)] * 6)
    unit = model.FrameUnit(track_cfg, frame_settings(dumps_per_bit=1))
    bits = [1, 0, 0, 1] + [0, 1, 0, 0, 0, 1, 1, 1] + [1] * 32 + [0, 0]
    for number, bit in enumerate(bits):
        sample = 1000 + 128 * number
        stronger = 700 if number >= 12 else 100
        unit.dump({"channel": 0, "sample": sample, "ip": -300 if bit else 300, "cn0": 300})
        unit.dump({"channel": 1, "sample": sample + 20, "ip": 300, "cn0": stronger})
        if number < 43:
            assert unit.selected == 0
    assert unit.selected == 1
    assert [f["words"] for f in unit.frames] == [[0xFFFFFFFF]]
    assert [c["beam"] for c in unit.changes] == [0, 1]


def test_host_that_does_not_read_drops_frames():
    track_cfg = track_settings([channel(0)] * 6)
    frame = [0, 1, 0, 0, 0, 1, 1, 1] + [0] * 32
    frames = model.frames(dump_records(0, frame * 3, 1, 300, 900), track_cfg,
                          frame_settings(dumps_per_bit=1), host_reads_promptly=False)
    assert [f["delivered"] for f in frames] == [True, False, False]


# Beam change interrupt

def test_interrupt_clear_and_enable():
    interrupts = model.Interrupts()
    interrupts.step(model.IRQ_BEAM_CHANGE)
    assert interrupts.status == 0x8 and not interrupts.irq
    interrupts.step(enable=0xFFFFFFF7)
    assert interrupts.enable == 0x7 and not interrupts.irq
    interrupts.step(enable=0x8)
    assert interrupts.irq
    interrupts.step(clear=0x7)
    assert interrupts.status == 0x8
    interrupts.step(clear=0x8)
    assert interrupts.status == 0 and not interrupts.irq

    # The set wins over a clear in the same cycle
    interrupts.step(model.IRQ_BEAM_CHANGE, clear=0xF)
    assert interrupts.status == 0x8 and interrupts.irq


def selection_unit(**extra):
    return model.FrameUnit(track_settings([channel(0)] * 6), frame_settings(dumps_per_bit=1, **extra))


def feed(unit, channel_number, cn0, sample):
    unit.dump({"channel": channel_number, "sample": sample, "ip": 300, "cn0": cn0})
    return unit.take_beam_change()


def test_beam_change_on_selection_force_and_loss():
    unit = selection_unit()
    assert feed(unit, 1, 400, 100)
    assert unit.selected == 1
    assert not feed(unit, 3, 600, 120)

    # Replaced automatically past the hysteresis, then forced, then lost
    assert feed(unit, 3, 700, 140)
    assert unit.selected == 3
    unit.set_control(True, True, 1, 150)
    assert unit.take_beam_change() and unit.selected == 1
    unit.set_control(True, True, 7, 160)
    assert not unit.take_beam_change() and unit.selected == 1
    unit.stop_channel(1, 170)
    assert unit.take_beam_change() and unit.selected is None
    assert not feed(unit, 3, 700, 180)
    unit.set_control(True, False, 0, 190)
    assert not unit.take_beam_change()
    assert feed(unit, 0, 200, 200)
    assert unit.selected == 3
    assert [(c["beam"], c["interrupt"]) for c in unit.changes] == [(1, True), (3, True), (1, True), (None, True), (3, True)]


def test_no_beam_change_from_frame_enable_or_reset():
    unit = selection_unit()
    assert feed(unit, 2, 500, 100)
    unit.set_control(False, False, 0, 110)
    assert not unit.take_beam_change() and unit.selected is None
    assert not feed(unit, 2, 500, 120)
    unit.set_control(True, False, 0, 130)
    assert not unit.take_beam_change()
    assert feed(unit, 4, 300, 140)
    assert unit.selected == 2

    # datapath_reset and MBIST: the selection goes quietly, and a channel takes part again after a dump
    unit.reset(150)
    assert not unit.take_beam_change() and unit.selected is None
    assert feed(unit, 4, 300, 160)
    assert unit.selected == 4


def test_beam_steps_of_the_short_case():
    lines = (HERE.parent / "tests" / "cases" / "short" / "beam_steps.hex").read_text().split("\n")[1:-1]
    steps = [(int(line[0:2], 16), int(line[26:27], 16), int(line[27:28], 16), int(line[29:30], 16))
             for line in lines]
    assert len(steps) == len(make_cases.BEAM_STEPS)

    # Every action the bench must take with a beam selected, and what the model says of it
    beam_before = 0
    seen = set()
    for index, (action, beam, status, irq) in enumerate(steps):
        argument = make_cases.BEAM_STEPS[index][2]
        if action == make_cases.WRITE_CONTROL and argument == 0 and beam_before & 0x8:
            seen.add("frame_enable cleared")
            assert status & 0x8 == 0
        if action == make_cases.WRITE_CONTROL and argument & make_cases.DATAPATH_RESET and beam_before & 0x8:
            seen.add("datapath_reset")
            assert status & 0x8 == 0
        if action == make_cases.MBIST_ENTRY and beam_before & 0x8:
            seen.add("mbist")
            assert status & 0x8 == 0
        if action == make_cases.STOP_CHANNEL and beam_before & 0x8:
            seen.add("channel stopped")
            assert beam == 0 and status & 0x8
        beam_before = beam
    assert seen == {"frame_enable cleared", "datapath_reset", "mbist", "channel stopped"}


# Cases in the repository are what the generator writes

def test_cases_are_current():
    cases = HERE.parent / "tests" / "cases"
    with tempfile.TemporaryDirectory() as folder:
        report = io.StringIO()
        with contextlib.redirect_stdout(report):
            status = make_cases.main(["--output", folder])
        assert status == 0, report.getvalue()
        for written in sorted(Path(folder).rglob("*.hex")):
            kept = cases / written.relative_to(folder)
            assert kept.exists(), kept
            assert kept.read_text() == written.read_text(), kept


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print("PASS " + test.__name__)
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (test.__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
