"""Bit-accurate reference model of Linden-RBB: code generator, search, tracking, frame and beam."""

import numpy as np

MASK32 = 0xFFFFFFFF
MASK24 = 0xFFFFFF

BINS = 1024
BLOCK = 512
RING = 8192

# Carrier table, indexed by theta[31:29]
COS = (2, 1, -1, -2, -2, -1, 1, 2)
SIN = (1, 2, 2, 1, -1, -2, -2, -1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def parity(value):
    return bin(value).count("1") & 1


# Code generator

def gold_chips(code, g2_init, count):
    length = code["length"]
    g1_taps = code["g1_taps"] & 0x7FF
    g2_taps = code["g2_taps"] & 0x7FF
    g1_init = code["g1_init"] & 0x7FF
    g2_init &= 0x7FF

    period = []
    g1 = g1_init
    g2 = g2_init
    for _ in range(length):
        period.append(((g1 >> 10) ^ (g2 >> 10)) & 1)
        g1 = ((g1 << 1) & 0x7FF) | parity(g1 & g1_taps)
        g2 = ((g2 << 1) & 0x7FF) | parity(g2 & g2_taps)

    return [period[m % length] for m in range(count)]


def wipe(i_value, q_value, theta):
    k = (theta >> 29) & 7
    return (i_value * COS[k] + q_value * SIN[k],
            q_value * COS[k] - i_value * SIN[k])


# Acquisition search

def _sample_array(samples):
    array = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    if array.shape[0] != RING:
        raise ValueError("search needs exactly 8192 samples")
    return array


def _block_code(chips_sign, start_chip, block, bins):
    t = BLOCK * block + np.arange(BLOCK)
    index = (start_chip + (t[None, :] + bins[:, None]) // 4) % len(chips_sign)
    return chips_sign[index]


def _block_wiped(array, block, doppler_word):
    s = np.arange(BLOCK, dtype=np.int64)
    theta = (s * doppler_word) & MASK32
    k = theta >> 29
    cos = np.asarray(COS, dtype=np.int64)[k]
    sin = np.asarray(SIN, dtype=np.int64)[k]
    i_block = array[BLOCK * block + s, 0]
    q_block = array[BLOCK * block + s, 1]
    return i_block * cos + q_block * sin, q_block * cos - i_block * sin


def search_pass(samples, code, search, correlators, doppler_index, block, group):
    """Lane sums (I, Q) of one pass, including lanes past bin 1023."""
    array = _sample_array(samples)
    chips_sign = 1 - 2 * np.asarray(gold_chips(code, search["g2_init"], code["length"]), dtype=np.int64)
    doppler_word = (search["doppler_start"] + doppler_index * search["doppler_step"]) & MASK32
    bins = group * correlators + np.arange(correlators)
    matrix = _block_code(chips_sign, search["start_chip"], block, bins)
    i_wiped, q_wiped = _block_wiped(array, block, doppler_word)
    return list(zip((matrix @ i_wiped).tolist(), (matrix @ q_wiped).tolist()))


def peak_detect(values):
    """Streaming peak detector over the final sums of one Doppler bin."""
    # Bin 0 always loads the peak, since every sum is at least 0
    peak_bin = 0
    peak = -1
    second = 0
    left_max = 0
    total = 0
    for b, v in enumerate(values):
        if v > peak:
            second = left_max
            peak_bin = b
            peak = v
        elif b != peak_bin + 1:
            second = max(second, v)
        if b >= 1:
            left_max = max(left_max, values[b - 1])
        total = (total + v) & MASK32
    return peak, peak_bin, second, total


def search(samples, code, search, correlators=32):
    array = _sample_array(samples)
    chips_sign = 1 - 2 * np.asarray(gold_chips(code, search["g2_init"], code["length"]), dtype=np.int64)

    # Lanes past bin 1023 run but are kept out of the sums
    groups = -(-BINS // correlators)
    bins = np.arange(groups * correlators)
    kept = bins < BINS

    matrices = [_block_code(chips_sign, search["start_chip"], n, bins)
                for n in range(search["blocks"])]

    result = None
    all_bins = []
    for d in range(search["dopplers"]):
        doppler_word = (search["doppler_start"] + d * search["doppler_step"]) & MASK32
        sums = np.zeros(BINS, dtype=np.int64)
        for n in range(search["blocks"]):
            i_wiped, q_wiped = _block_wiped(array, n, doppler_word)
            magnitude = np.abs(matrices[n] @ i_wiped) + np.abs(matrices[n] @ q_wiped)
            sums = (sums + magnitude[kept]) & MASK32
        values = sums.tolist()
        all_bins.append(values)

        peak, peak_bin, second, total = peak_detect(values)
        if result is None or peak > result["peak"]:
            result = {"peak": peak, "bin": peak_bin, "doppler": d,
                      "second": second, "sum": total}

    result["bins"] = all_bins
    result["passes"] = search["dopplers"] * search["blocks"] * groups
    return result


# Tracking

def term(value, shift):
    return ((value * 256) >> shift) & MASK32


def code_discriminator(early, late):
    total = early + late
    if total == 0:
        return 0
    numerator = (early - late) << 15
    quotient = abs(numerator) // total
    if numerator < 0:
        quotient = -quotient
    return min(quotient, 32767)


class Channel:
    def __init__(self, index, settings, chips_sign):
        self.index = index
        self.settings = settings
        self.chips = chips_sign
        self.armed = bool(settings["enable"])
        self.running = False

    def start(self):
        settings = self.settings
        self.running = True
        self.theta = 0
        self.phi = 0
        self.fc = settings["carrier_base"] & MASK32
        self.fk = settings["code_base"] & MASK32
        self.chip = 0
        self.late = self.chips[0]
        self.prompt = self.chips[0]
        self.next = self.chips[1 % len(self.chips)]
        self.sums = [0] * 6
        self.count = 0
        self.carrier_integrator = 0
        self.code_integrator = 0
        self.pending = None
        self.signal = 0
        self.noise = 0
        self.cn0 = 0
        self.cn0_valid = False


def loop_update(channel, sums, track):
    settings = channel.settings
    ie, qe, ip, qp, il, ql = (signed(value, 24) for value in sums)

    # Rates from the previous dump go into use now
    if channel.pending is not None:
        channel.fc, channel.fk = channel.pending

    # Costas and normalized early-minus-late
    costas = qp if ip >= 0 else signed(-qp, 24)
    delay = code_discriminator(abs(ie) + abs(qe), abs(il) + abs(ql))

    # Integrators first, then the pending rates from their new values
    carrier_base = settings["carrier_base"] & MASK32
    if settings["carrier_loop"]:
        channel.carrier_integrator = (channel.carrier_integrator + term(costas, track["carrier_ki"])) & MASK32
        carrier_pending = (carrier_base + channel.carrier_integrator + term(costas, track["carrier_kp"])) & MASK32
    else:
        channel.carrier_integrator = 0
        carrier_pending = carrier_base

    code_base = settings["code_base"] & MASK32
    if settings["code_loop"]:
        channel.code_integrator = (channel.code_integrator + term(delay, track["code_ki"])) & MASK32
        code_pending = (code_base + channel.code_integrator + term(delay, track["code_kp"])) & MASK32
    else:
        channel.code_integrator = 0
        code_pending = code_base

    channel.pending = (carrier_pending, code_pending)

    # C/N0 averages
    amplitude = abs(ip)
    quadrature = abs(qp)
    shift = track["cn0_shift"] & 0xF
    if channel.cn0_valid:
        channel.signal += (amplitude - channel.signal) >> shift
        channel.noise += (quadrature - channel.noise) >> shift
    else:
        channel.signal = amplitude
        channel.noise = quadrature
    channel.cn0 = min(65535, (channel.signal * 256) // max(channel.noise, 1))
    channel.cn0_valid = True

    return {"ie": ie, "qe": qe, "ip": ip, "qp": qp, "il": il, "ql": ql,
            "carrier_now": channel.fc, "code_now": channel.fk,
            "cn0": channel.cn0, "cn0_valid": True}


def track(samples, code, track, first_number=0):
    dump_samples = max(track["dump_samples"] & 0xFFFF, 64)
    channels = []
    for index, settings in enumerate(track["channels"]):
        chips = gold_chips(code, settings["g2_init"], code["length"])
        channels.append(Channel(index, settings, [1 - 2 * chip for chip in chips]))

    records = []
    number = first_number & MASK32
    for i_value, q_value in (tuple(map(int, pair)) for pair in samples):
        for channel in channels:
            if not channel.running:
                if not channel.armed or (number - channel.settings["start_sample"]) & 0x80000000:
                    continue
                channel.start()

            k = channel.theta >> 29
            i_wiped = i_value * COS[k] + q_value * SIN[k]
            q_wiped = q_value * COS[k] - i_value * SIN[k]

            prompt = channel.prompt
            if channel.phi & 0x80000000:
                early = channel.next
                late = prompt
            else:
                early = prompt
                late = channel.late

            # Accumulators wrap at 24 bits, applied at the dump
            sums = channel.sums
            sums[0] += early * i_wiped
            sums[1] += early * q_wiped
            sums[2] += prompt * i_wiped
            sums[3] += prompt * q_wiped
            sums[4] += late * i_wiped
            sums[5] += late * q_wiped

            channel.theta = (channel.theta + channel.fc) & MASK32
            phi = channel.phi + channel.fk
            channel.phi = phi & MASK32
            if phi > MASK32:
                chips = channel.chips
                channel.chip = (channel.chip + 1) % len(chips)
                channel.late = prompt
                channel.prompt = channel.next
                channel.next = chips[(channel.chip + 1) % len(chips)]

            channel.count += 1
            if channel.count == dump_samples:
                record = loop_update(channel, [value & MASK24 for value in sums], track)
                record["channel"] = channel.index
                record["sample"] = number
                records.append(record)
                channel.sums = [0] * 6
                channel.count = 0
        number = (number + 1) & MASK32

    return records


# Frame and beam

class FrameUnit:
    def __init__(self, track_cfg, frame_cfg, host_reads_promptly=True, selection_first=True):
        self.enabled = [bool(settings["enable"]) for settings in track_cfg["channels"]]
        self.words = frame_cfg["words"]
        self.dumps_per_bit = frame_cfg["dumps_per_bit"]
        self.header_length = frame_cfg["header_length"]
        self.header_mask = (1 << self.header_length) - 1
        self.header = frame_cfg["header"] & self.header_mask
        self.hysteresis = frame_cfg["hysteresis"]
        self.threshold = frame_cfg["bitsync_threshold"]
        self.force = bool(frame_cfg.get("beam_force", False))
        self.forced_beam = frame_cfg.get("forced_beam", 0)
        self.host_reads_promptly = host_reads_promptly
        self.selection_first = selection_first

        self.cn0 = [None] * len(self.enabled)
        self.frame_enable = True
        self.selected = None
        self.changes = []
        self.beam_change = False
        self.sample = None
        self.host_full = False
        self.overruns = 0
        self.frames = []
        self.restart()

    def restart(self):
        self.filling = False
        self.inverted = 0
        self.frame_bits = []
        self.dump_index = 0
        self.edge_counts = [0] * self.dumps_per_bit
        self.previous_negative = False
        self.bit_locked = self.dumps_per_bit == 1
        self.lock_sample = self.sample if self.bit_locked else None
        self.skip = 0
        self.bit_sum = 0
        self.bit_dumps = 0
        self.shift = 0
        self.bits_seen = 0

    # A beam of None is no selection. Only a change with frame_enable set raises beam_change.
    def select(self, beam):
        if beam != self.selected:
            self.changes.append({"sample": self.sample, "beam": beam, "cn0": list(self.cn0),
                                 "interrupt": self.frame_enable})
            self.selected = beam
            self.beam_change |= self.frame_enable
            self.restart()

    def taking_part(self):
        return [c for c, value in enumerate(self.cn0) if value is not None and self.enabled[c]]

    def take_beam_change(self):
        change = self.beam_change
        self.beam_change = False
        return change

    # Forcing and loss act at once, as they are checked in every cycle
    def check_selection(self):
        if not self.frame_enable:
            self.select(None)
            return
        taking_part = self.taking_part()
        if self.force and self.forced_beam in taking_part:
            self.select(self.forced_beam)
        elif self.selected is not None and self.selected not in taking_part:
            self.select(None)

    def update_selection(self):
        self.check_selection()
        taking_part = self.taking_part()
        if self.force or not self.frame_enable or not taking_part:
            return
        if self.selected is None:
            best = max(taking_part, key=lambda c: (self.cn0[c], -c))
            self.select(best)
        elif not self.filling:
            limit = self.cn0[self.selected] + self.hysteresis
            stronger = [c for c in taking_part if self.cn0[c] > limit]
            if stronger:
                self.select(max(stronger, key=lambda c: (self.cn0[c], -c)))

    def take_dump(self, ip, sample):
        negative = ip < 0
        if not self.bit_locked:
            position = self.dump_index % self.dumps_per_bit
            if self.dump_index > 0 and negative != self.previous_negative:
                self.edge_counts[position] += 1
                if self.edge_counts[position] >= max(self.threshold, 1):
                    self.bit_locked = True
                    self.lock_sample = sample
                    self.skip = self.dumps_per_bit - 1
        elif self.skip:
            self.skip -= 1
        else:
            self.bit_sum += ip
            self.bit_dumps += 1
            if self.bit_dumps == self.dumps_per_bit:
                self.take_bit(1 if self.bit_sum < 0 else 0, sample)
                self.bit_sum = 0
                self.bit_dumps = 0
        self.previous_negative = negative
        self.dump_index += 1

    def take_bit(self, bit, sample):
        self.shift = ((self.shift << 1) | bit) & MASK32
        self.bits_seen = min(self.bits_seen + 1, 32)

        if self.filling:
            self.frame_bits.append(bit ^ self.inverted)
            if len(self.frame_bits) == 32 * self.words:
                self.complete(sample)
            return

        # Header upright or inverted, once H bits are in since the restart
        if self.bits_seen >= self.header_length:
            window = self.shift & self.header_mask
            if window in (self.header, self.header ^ self.header_mask):
                self.filling = True
                self.inverted = int(window != self.header)
                self.frame_bits = []

    def complete(self, sample):
        words = []
        for w in range(self.words):
            value = 0
            for bit in self.frame_bits[32 * w:32 * w + 32]:
                value = (value << 1) | bit
            words.append(value)
        delivered = not self.host_full
        if delivered:
            self.host_full = not self.host_reads_promptly
        else:
            self.overruns = min(self.overruns + 1, 255)
        self.frames.append({"words": words, "beam": self.selected, "inverted": self.inverted,
                            "sample": sample, "delivered": delivered,
                            "bit_lock_sample": self.lock_sample})
        self.filling = False
        self.frame_bits = []

    # Host actions, each at the sample where it lands
    def set_control(self, frame_enable, force, forced_beam, sample):
        self.sample = sample
        self.frame_enable = bool(frame_enable)
        self.force = bool(force)
        self.forced_beam = forced_beam
        self.check_selection()

    def stop_channel(self, channel, sample):
        self.sample = sample
        self.enabled[channel] = False
        self.cn0[channel] = None
        self.check_selection()

    # datapath_reset and MBIST hold the unit in reset, so the selection goes without beam_change.
    # The host's frame is lost, and every channel needs a dump again to take part.
    def reset(self, sample):
        self.sample = sample
        self.cn0 = [None] * len(self.enabled)
        self.selected = None
        self.host_full = False
        self.overruns = 0
        self.restart()

    def dump(self, record):
        channel = record["channel"]
        self.sample = record["sample"]
        if not self.enabled[channel]:
            return
        self.cn0[channel] = record["cn0"]

        # Selection sees this dump's C/N0 and by default acts before its bit
        if self.selection_first:
            self.update_selection()
        if channel == self.selected:
            self.take_dump(record["ip"], record["sample"])
        if not self.selection_first:
            self.update_selection()


# Interrupts

IRQ_SEARCH_DONE = 0x1
IRQ_FRAME_READY = 0x2
IRQ_FRAME_OVERRUN = 0x4
IRQ_BEAM_CHANGE = 0x8
IRQ_BITS = 0xF


class Interrupts:
    """IRQ_STATUS, IRQ_ENABLE and irq, one core cycle per step."""

    def __init__(self):
        self.status = 0
        self.enable = 0

    # A bit set by hardware in the cycle of a host clear stays set
    def step(self, events=0, clear=0, enable=None):
        self.status = ((self.status & ~clear) | events) & IRQ_BITS
        if enable is not None:
            self.enable = enable & IRQ_BITS

    @property
    def irq(self):
        return bool(self.status & self.enable)


def frames(dump_records, track_cfg, frame_cfg, host_reads_promptly=True, selection_first=True):
    unit = FrameUnit(track_cfg, frame_cfg, host_reads_promptly, selection_first)
    for record in dump_records:
        unit.dump(record)
    return unit.frames
