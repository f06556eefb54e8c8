#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mpd_model as mpd  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASE_ROOT = ROOT / "tests" / "cases"

RATE = 160e6
ANTENNAS = 8
HISTORY = 4096
LEVEL = 2000.0
NOISE_FLOOR = 150.0
RESET_LINES = 20
FIRST_LINE = RESET_LINES + mpd.ACCEPT_EDGE - 1

MAX_LINES = 24576
MAX_STALLS = 4

# Reads into a full reply queue while a sample beat waits on the port: only
# the queue's four entries can hold a reply, so exactly four answer.
GROUP_MAXIMUM = mpd.REPLY_QUEUE

KIND_INDICATION = 1
KIND_REPLAY = 2
KIND_REPLY = 3
ENDINGS = {"complete": 0, "abort": 1, "vanish": 2}


def full_weight(snr_db):
    snr = 10 ** (snr_db / 10)
    return min(255, int(round(256 * snr / (snr + 1))))


def recommended(snr_db):
    snr = 10 ** (snr_db / 10)
    return int(round(128 * snr / (snr + 1)))


# STIMULUS BUILDER
class Builder:
    def __init__(self, name, seed, lines):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.lines = lines
        self.signal = np.zeros((lines, ANTENNAS), dtype=complex)
        self.valid = np.ones(lines, dtype=bool)
        self.tag = np.zeros(lines, dtype=np.uint8)
        self.words = {}
        self.rst_n = np.ones(lines, dtype=bool)
        self.fe_rst_n = np.ones(lines, dtype=bool)
        self.hold = np.zeros(lines, dtype=bool)
        self.ready_random = False
        self.stalls = []
        self.droppable = set()
        self.figure_replay = None
        self.noise(NOISE_FLOOR)
        self.reset(0, RESET_LINES)

    def noise(self, level, start=0, stop=None):
        stop = self.lines if stop is None else stop
        count = stop - start
        shape = (count, ANTENNAS)
        self.signal[start:stop] += level * (self.rng.normal(size=shape) + 1j * self.rng.normal(size=shape)) / np.sqrt(2)

    def reset(self, start, stop, core=True, front_end=True):
        """Hold reset pins low on lines start to stop-1; words there are discarded,
        and the lines up to the 16th edge after the rise carry no word."""
        if core:
            self.rst_n[start:stop] = False
        if front_end:
            self.fe_rst_n[start:stop] = False
        self.valid[stop:stop + mpd.ACCEPT_EDGE - 1] = False
        return stop + mpd.ACCEPT_EDGE - 1

    def extend(self, count):
        """Add lines of noise at the end, leaving the earlier lines as drawn."""
        start = self.lines
        self.lines += count
        self.signal = np.r_[self.signal, np.zeros((count, ANTENNAS), dtype=complex)]
        self.valid = np.r_[self.valid, np.ones(count, dtype=bool)]
        self.tag = np.r_[self.tag, np.zeros(count, dtype=np.uint8)]
        self.rst_n = np.r_[self.rst_n, np.ones(count, dtype=bool)]
        self.fe_rst_n = np.r_[self.fe_rst_n, np.ones(count, dtype=bool)]
        self.hold = np.r_[self.hold, np.zeros(count, dtype=bool)]
        self.noise(NOISE_FLOOR, start)

    def idle(self, start, stop):
        self.valid[start:stop] = False

    def packet(self, start, stop, anchor, lag, window, cfo_hz=0.0, power_db=0.0, snr_db=25.0,
               weaken=None):
        """An OFDM packet in progress, present on lines start to stop-1, with a
        symbol ending on line anchor. weaken maps a symbol number (0 for the one
        ending on anchor) to a gain in dB."""
        symbol = lag + window
        used = int(lag * 0.85) // 2
        bins = np.r_[1:used + 1, lag - used:lag]
        first = -((anchor - start) // symbol + 1)
        last = (stop - anchor) // symbol + 1
        stream = np.zeros(stop - start, dtype=complex)
        for number in range(first, last + 1):
            end = anchor + number * symbol
            begin = end - symbol + 1
            spectrum = np.zeros(lag, dtype=complex)
            spectrum[bins] = (self.rng.choice([-1, 1], len(bins)) + 1j * self.rng.choice([-1, 1], len(bins))) / np.sqrt(2)
            body = np.fft.ifft(spectrum)
            body /= np.sqrt(np.mean(np.abs(body) ** 2))
            samples = np.r_[body[-window:], body]
            if weaken is not None:
                samples *= 10 ** (weaken(number) / 20)
            low = max(begin, start)
            high = min(end + 1, stop)
            if low < high:
                stream[low - start:high - start] = samples[low - begin:high - begin]
        rms = LEVEL * 10 ** (power_db / 20)
        t = np.arange(start, stop)
        rotation = np.exp(2j * np.pi * cfo_hz * t / RATE)
        noise_rms = rms * 10 ** (-snr_db / 20)
        for antenna in range(ANTENNAS):
            gain = self.rng.uniform(0.7, 1.3) * np.exp(2j * np.pi * self.rng.uniform())
            self.signal[start:stop, antenna] += rms * gain * stream * rotation
        self.noise(noise_rms, start, stop)

    def burst(self, line, length, copy_lag, level=LEVEL):
        """A QPSK burst on line to line+length-1 and its copy copy_lag lines later,
        on otherwise silent lines."""
        values = (self.rng.choice([-1, 1], (length, ANTENNAS)) + 1j * self.rng.choice([-1, 1], (length, ANTENNAS)))
        values *= level / np.sqrt(2)
        self.signal[line:line + length] = values
        self.signal[line + copy_lag:line + copy_lag + length] = values

    def qpsk(self, start, stop, level, anchor=None, lag=512, window=128):
        """Constant-envelope QPSK on every antenna, with a cyclic prefix of
        window samples per symbol when anchor names a symbol's last line."""
        values = (self.rng.choice([-1, 1], (stop - start, ANTENNAS))
                  + 1j * self.rng.choice([-1, 1], (stop - start, ANTENNAS))) * level
        if anchor is not None:
            symbol = lag + window
            end = anchor - ((anchor - start) // symbol + 1) * symbol
            while end - symbol + 1 < stop:
                for k in range(end - symbol + 1, end - lag + 1):
                    if start <= k < stop and start <= k + lag < stop:
                        values[k + lag - start] = values[k - start]
                end += symbol
        self.signal[start:stop] = values

    def rotated_burst(self, line, length, copy_lag, level, angle):
        """A Gaussian burst and its copy rotated by angle."""
        shape = (length, ANTENNAS)
        values = (self.rng.normal(size=shape) + 1j * self.rng.normal(size=shape)) * level
        self.signal[line:line + length] = values
        self.signal[line + copy_lag:line + copy_lag + length] = values * np.exp(1j * angle)

    def silence(self, start, stop):
        self.signal[start:stop] = 0

    def constant(self, start, stop, notch, level):
        """A constant level on both parts of every antenna, with one zero
        sample at line notch."""
        self.signal[start:stop] = level * (1 + 1j)
        self.signal[notch] = 0

    def config(self, line, op, address, data=0):
        if not self.valid[line]:
            raise ValueError(f"{self.name}: configuration word on idle line {line}")
        self.tag[line] |= 1
        self.words[line] = mpd.config_word(op, address, data)

    def write(self, line, address, data):
        self.config(line, mpd.OP_WRITE, address, data)

    def read(self, line, address):
        self.config(line, mpd.OP_READ, address)

    def setup(self, line, threshold, rho, enable=1):
        self.write(line, mpd.REG_RHO, rho)
        self.write(line + 1, mpd.REG_THRESHOLD, threshold & 0xFFFFFF)
        self.write(line + 2, mpd.REG_CTRL, enable)
        return line + 3

    def stimulus(self):
        i = np.clip(np.round(self.signal.real), -32768, 32767).astype(np.int64)
        q = np.clip(np.round(self.signal.imag), -32768, 32767).astype(np.int64)
        data = ((i & 0xFFFF) << 16) | (q & 0xFFFF)
        data = data.astype(np.uint64)
        for line, word in self.words.items():
            data[line, 0] = word
        return mpd.Stimulus(data=data, valid=self.valid.copy(), tag=self.tag.copy(), rst_n=self.rst_n.copy(),
                            fe_rst_n=self.fe_rst_n.copy(), hold=self.hold.copy(),
                            ready_random=self.ready_random,
                            stalls=[mpd.Stall(*stall) for stall in self.stalls],
                            droppable=set(self.droppable))


def threshold_field(value):
    return (int(value) >> 8) & 0xFFFFFF


def trace_first_peaks(stim, segment=0):
    """First peaks of one segment, from the model's own sequencer."""
    model = mpd.Model()
    segments = mpd.segments_of(stim)
    configs = model.frame_config(stim, segments)
    seg = segments[segment]
    i, q = model.samples(stim, seg)
    totals = mpd.combine(*mpd.window_sums(i, q, model.mul_pipes))
    enable, threshold, rho = configs[segment]
    metrics = mpd.metric(*totals, rho[None, :])
    trace = mpd.SequencerTrace()
    mpd.sequence(metrics, threshold, ~enable | model.hold_per_frame(stim, seg, 0), trace=trace)
    return seg, metrics, trace


# CASES
def case_workload():
    b = Builder("workload", 101, 11200)
    b.setup(FIRST_LINE, threshold_field(12_000_000), recommended(20))
    b.packet(FIRST_LINE + 40, b.lines, anchor=2700, lag=2048, window=512, cfo_hz=20e3, snr_db=20)
    b.figure_replay = 0
    return b, {"indications": 2, "replays": 2}


def case_legacy():
    b = Builder("legacy", 102, 7400)
    b.ready_random = True
    b.setup(FIRST_LINE, threshold_field(1_500_000), recommended(15))
    b.packet(1300 - 596, 3400, anchor=1300, lag=512, window=64, cfo_hz=100e3, snr_db=15)
    b.read(3500, mpd.REG_PHASE)
    b.packet(4260 - 660, 7400, anchor=4260, lag=512, window=128, cfo_hz=-150e3, snr_db=15)
    b.read(7300, mpd.REG_PHASE)
    b.read(7301, mpd.REG_DETECTS)
    # PHASE read on every line while the first h1 confirmation's phase is
    # computed, when the register still holds an h0 pair
    result = mpd.Model().run(b.stimulus())
    close = next(ind.line for ind in result.indications if ind.hyp == 1)
    for line in range(close + 1, close + 9):
        b.read(line, mpd.REG_PHASE)
    return b, {"indications": 4, "hyps": {0, 1}}


def case_he():
    b = Builder("he", 103, 11571)
    b.setup(FIRST_LINE, threshold_field(4_000_000), recommended(18))
    b.packet(2400 - 2196, 5000, anchor=2400, lag=2048, window=128, cfo_hz=-30e3, snr_db=18)
    snr = 15
    b.write(6071, mpd.REG_RHO, full_weight(snr))
    b.write(6072, mpd.REG_THRESHOLD, threshold_field(-3_000_000))
    b.read(6073, mpd.REG_THRESHOLD)
    b.read(6074, mpd.REG_RHO)
    b.packet(8671 - 2324, b.lines, anchor=8671, lag=2048, window=256, cfo_hz=45e3, snr_db=snr)
    same_word_after_wrap(b)
    return b, {"indications": 2, "hyps": {2, 3}}


def same_word_after_wrap(b):
    """The second replay starts in the history word where the first one
    ended, one pass of the history later. The word is written again in
    between, so a replay path that kept its last word cached would send the
    old samples."""
    first, second = mpd.Model().run(b.stimulus()).replays[:2]
    start = second.peak - second.length + 1
    if start >> 2 != (first.peak >> 2) + HISTORY // 4:
        raise ValueError(f"{b.name}: replay from sample {start} does not start in the word of sample "
                         f"{first.peak} one pass later")


def case_noise():
    b = Builder("noise", 104, 8400)
    b.setup(FIRST_LINE, threshold_field(1_500_000), recommended(20))
    for address in range(8):
        b.read(100 + address, address)
    b.read(110, 0x3F)
    b.read(111, 0x08)
    b.write(120, mpd.REG_ID, 0x123456)
    b.write(121, mpd.REG_PHASE, 0x7FFFF)
    b.write(122, mpd.REG_DETECTS, 0x55)
    b.write(123, mpd.REG_DROPS, 0xFFFF)
    b.config(124, 0, mpd.REG_ID)
    b.config(125, 3, mpd.REG_ID)
    b.write(126, mpd.REG_CTRL, 0xFFFFFF)
    b.read(127, mpd.REG_CTRL)
    b.write(128, mpd.REG_RHO, 0x1FF)
    b.read(129, mpd.REG_RHO)
    b.write(130, mpd.REG_RHO, recommended(20))
    for address in (mpd.REG_ID, mpd.REG_PHASE, mpd.REG_DETECTS, mpd.REG_DROPS):
        b.read(131 + address, address)
    for index in range(12):
        b.tag[400 + index] |= 0xFE
    b.read(420, mpd.REG_DROPS)
    for index in range(30):
        b.tag[500 + 3 * index] |= 0xFE if index < 20 else 0x82
    b.read(600, mpd.REG_DROPS)
    for index in range(3):
        b.tag[700 + index] |= 0xFE
    b.read(700, mpd.REG_ID)
    b.read(710, mpd.REG_DROPS)
    b.idle(1000, 1010)
    b.idle(1500, 1501)
    b.idle(2000, 2040)
    # full-scale plateaus just below the threshold: h3 with its energy sum
    # between 2^36 and 2^37, and h1 at its largest energy sum, 2^36
    stop = energy_plateau(b, 2100, 3, -30000, 36)
    stop = energy_plateau(b, stop + 100, 1, -32768, 36)
    b.read(stop + 100, mpd.REG_DETECTS)
    b.read(stop + 101, mpd.REG_STATUS)
    # a burst on the exact threshold whose products set bit 24 of a_i^2 in
    # the lag-512 pipeline, after the h4 window that the plateaus open
    stop = product_bit_threshold(b, 9900, 0, (4096, 5792), (0, 3000), ENERGY_FAULTS_SHORT)
    # bursts on the exact threshold that one more LSB in slice 7's C_i, or
    # bit 17 of |G_i| stuck high, lift above it
    stop = fault_threshold(b, stop + 20, inverted_sum_bit(7))
    stop = fault_threshold(b, stop + 20, negated_bit_high(17), angle=2.4)
    # weak noise whose metrics stay just below zero and above a negative
    # threshold after a restart, so that nothing arms
    negative_band(b, stop + 20)
    return b, {"indications": 0}


def negative_band(b, start, level=60):
    """Weak noise at a threshold of -65,281 (field 0xFFFF00) and the
    recommended weight, whose metrics after an enable lie between the
    threshold and zero for every hypothesis, so that none of them arms. Each
    of these metrics has bit 16 of its unsaturated value set. An arming
    compare that loses that bit arms every hypothesis at once, and the noise
    then takes, declares and confirms a first peak of its own."""
    enable = start + 80
    stop = enable + 1100
    if stop + 10 > b.lines:
        b.extend(stop + 10 - b.lines)
    b.write(start, mpd.REG_CTRL, 0)
    b.write(start + 1, mpd.REG_RHO, 100)
    b.write(start + 2, mpd.REG_THRESHOLD, 0xFFFF00)
    b.silence(start, b.lines)
    b.noise(level, start + 3, stop)
    b.write(enable, mpd.REG_CTRL, 1)
    b.write(stop, mpd.REG_CTRL, 0)
    stim = b.stimulus()
    model = mpd.Model()
    segment = mpd.segments_of(stim)[0]
    metrics = mpd.metric(*mpd.combine(*mpd.window_sums(*model.samples(stim, segment), model.mul_pipes)), 100)
    enabled = (segment.lines > enable) & (segment.lines <= stop)
    band = metrics[:, enabled]
    if band.min() < mpd.threshold_value(0xFFFF00) or band.max() >= 0:
        raise ValueError(f"{b.name}: the noise at line {start} leaves the band, {band.min()} to {band.max()}")


def fault_threshold(b, start, faulty, just_above=False, hyp=0, angle=0.7):
    """A weak burst of one window whose peak metric is exactly on the
    threshold, or one above it, then a stronger one a symbol later, as in
    exact_threshold. The burst is drawn until the metric that faulty forms
    from the peak's sums crosses the threshold the other way: it lifts a
    burst on the threshold above it, which then becomes a first peak that the
    strong one confirms, or it lowers a burst one above the threshold onto
    it, which then confirms nothing. faulty takes the per-slice C_i, C_q and E
    of the peak. The copy is turned by angle. The peak's sums are formed here from the burst alone, which
    the silence around it allows, and the model checks the case as a
    whole."""
    lag, window = mpd.LAG[hyp], mpd.WINDOW[hyp]
    rho = 100
    first = start + 20
    second = first + lag + window
    stop = second + lag + window + window // 2
    if stop > b.lines:
        b.extend(stop - b.lines)
    b.write(start, mpd.REG_RHO, rho)
    turn = np.exp(1j * angle)
    wanted = 0 if just_above else 255
    for _ in range(400000):
        values = (b.rng.normal(size=(window, ANTENNAS)) + 1j * b.rng.normal(size=(window, ANTENNAS))) * 64
        bi, bq = np.round(values.real).astype(np.int64), np.round(values.imag).astype(np.int64)
        copy = values * turn
        ai, aq = np.round(copy.real).astype(np.int64), np.round(copy.imag).astype(np.int64)
        corr_i = ((ai * bi + aq * bq) >> 3).sum(axis=0)
        corr_q = ((aq * bi - ai * bq) >> 3).sum(axis=0)
        energy = ((ai * ai + aq * aq + bi * bi + bq * bq) >> 3).sum(axis=0)
        value = scalar_metric(corr_i.sum(), corr_q.sum(), energy.sum(), rho)
        if value % 256 != wanted:
            continue
        changed = faulty(corr_i, corr_q, energy, rho)
        if changed < value if just_above else changed > value:
            break
    else:
        raise ValueError(f"{b.name}: no burst at line {first} crosses the threshold with the fault")
    b.silence(first, stop)
    b.signal[first:first + window] = values
    b.signal[first + lag:first + lag + window] = copy
    b.rotated_burst(second, window, lag, 90, -2.2)
    b.write(start + 1, mpd.REG_THRESHOLD, (value - 1 if just_above else value) >> 8)
    segment, metrics, _ = trace_first_peaks(b.stimulus())
    peak = int(np.searchsorted(segment.lines, first + lag + window - 1))
    if int(metrics[hyp, peak]) != value:
        raise ValueError(f"{b.name}: the burst at line {first} gives {metrics[hyp, peak]} in the model, not {value}")
    return stop


def scalar_metric(total_i, total_q, total_e, rho):
    return int(mpd.metric(np.array([total_i]), np.array([total_q]), np.array([total_e]), rho)[0])


def magnitude_metric(abs_i, abs_q, i_larger, total_e, rho):
    """The metric from the two magnitudes as the top forms it, with the
    larger part chosen by i_larger."""
    major, minor = (abs_i, abs_q) if i_larger else (abs_q, abs_i)
    raw = 2 * (major + (minor >> 2) + (minor >> 3)) - ((rho * total_e) >> 8)
    return int(np.clip((raw + 32) >> 6, mpd.METRIC_MIN, mpd.METRIC_MAX))


# SUM FAULTS
# Faults of the top's own sums, as the metric of one burst's peak that they
# give, from the per-slice sums C_i, C_q and E.
def inverted_sum_bit(slice_index):
    """Bit 0 of one slice's C_i inverted in its combiner column."""
    def faulty(corr_i, corr_q, energy, rho):
        changed = corr_i.copy()
        changed[slice_index] ^= 1
        return scalar_metric(changed.sum(), corr_q.sum(), energy.sum(), rho)
    return faulty


def negated_bit_high(bit):
    """One bit of -G_i stuck high where the metric takes |G_i| of a negative
    G_i. The larger part is still chosen from the true magnitudes."""
    def faulty(corr_i, corr_q, energy, rho):
        total_i, total_q = int(corr_i.sum()), int(corr_q.sum())
        abs_i, abs_q = abs(total_i), abs(total_q)
        changed = abs_i | (1 << bit) if total_i < 0 else abs_i
        return magnitude_metric(changed, abs_q, abs_i >= abs_q, int(energy.sum()), rho)
    return faulty


def east_energy_bit_high(bit):
    """One bit of the combiner's east pair of energy sums (columns 2 and 3,
    slices 2, 3, 6 and 7) stuck high."""
    def faulty(corr_i, corr_q, energy, rho):
        east = int(energy[[2, 3, 6, 7]].sum())
        west = int(energy.sum()) - east
        return scalar_metric(corr_i.sum(), corr_q.sum(), west + (east | (1 << bit)), rho)
    return faulty


def turned_plateau(b, start, hyp=4):
    """A constant sample on every antenna, turned by pi + 0.3 after every lag,
    so that G of the hypothesis is constant, with G_i below -2^39 and |G_q|
    above |G_i| - 2^39. At the full weight its metric is the only one above
    the threshold. A magnitude that loses bit 39 of |G_i| takes G_q as the
    larger part and drives the metric far below zero. A zero sample makes
    the plateau start again in the middle of the confirmation window of its
    first frame, as in energy_plateau, so the first frame is confirmed."""
    lag, window = mpd.LAG[hyp], mpd.WINDOW[hyp]
    first = start + lag + window - 1
    centre = first + lag + window
    stop = centre + window // 4 + 16
    if stop + 100 > b.lines:
        b.extend(stop + 100 - b.lines)
    b.silence(start - 40, b.lines)
    b.write(start - 40, mpd.REG_RHO, 255)
    for number, block in enumerate(range(start, stop, lag)):
        b.signal[block:min(block + lag, stop)] = 34000 * np.exp(1j * (np.pi / 4 - 0.15 + number * (np.pi + 0.3)))
    b.signal[centre - window] = 0
    stim = b.stimulus()
    model = mpd.Model()
    segment = mpd.segments_of(stim)[0]
    total_i, total_q, total_e = mpd.combine(*mpd.window_sums(*model.samples(stim, segment), model.mul_pipes))
    metrics = mpd.metric(total_i, total_q, total_e, 255)
    inside = (segment.lines >= start) & (segment.lines < stop)
    plateau = metrics[hyp, inside].max()
    others = np.delete(metrics, hyp, axis=0)[:, inside].max()
    threshold = (3 * int(plateau) + int(others)) // 4
    b.write(start - 39, mpd.REG_THRESHOLD, threshold >> 8)
    above = inside & (metrics[hyp] > threshold)
    gi, gq = total_i[hyp, above], total_q[hyp, above]
    if not (np.all(gi < -(1 << 39)) and np.all(np.abs(gq) > -gi - (1 << 39))):
        raise ValueError(f"{b.name}: the plateau at line {start} leaves G_i of h{hyp} outside the range")
    found = [c for c in trace_first_peaks(b.stimulus())[2].windows if c[0] == hyp]
    if not found:
        raise ValueError(f"{b.name}: the plateau at line {start} opens no h{hyp} window")


def energy_plateau(b, start, hyp, level, bit):
    """A constant sample of the given level on both parts of every antenna,
    long enough for both windows of one hypothesis, at the full weight and
    with the metric just below the threshold. The energy sum of that
    hypothesis then has the given bit set in every slice, and a slice that
    lost the bit would lower the penalty by 2^bit times the weight, lift the
    plateau above the threshold and confirm it. A zero sample breaks the
    plateau so that it starts again in the middle of the confirmation
    window of its first frame, which makes the peak strictly inside."""
    lag, window = mpd.LAG[hyp], mpd.WINDOW[hyp]
    threshold = 1 << 20
    b.write(start - 50, mpd.REG_RHO, 255)
    b.write(start - 49, mpd.REG_THRESHOLD, threshold)
    first = start + lag + window - 1
    centre = first + lag + window
    stop = centre + window // 4 + 16
    b.constant(start, stop, centre - window, level)
    stim = b.stimulus()
    segment, metrics, _ = trace_first_peaks(stim)
    inside = (segment.lines >= start) & (segment.lines < stop + lag + window)
    if metrics[:, inside].max() >= mpd.threshold_value(threshold):
        raise ValueError(f"{b.name}: the plateau at line {start} reaches the threshold")
    found = [segment.lines[c.close] for c in confirmations_with_energy_bit_lost(stim, hyp, bit) if c.hyp == hyp]
    if not any(start < line <= stop for line in found):
        raise ValueError(f"{b.name}: losing bit {bit} of the h{hyp} energy sum changes no indication")
    return stop


def confirmations_with_energy_bit_lost(stim, hyp, bit, segment=0):
    """Confirmations of one segment when slice 0 loses one bit of the energy
    sum of one hypothesis."""
    model = mpd.Model()
    segments = mpd.segments_of(stim)
    enable, threshold, rho = model.frame_config(stim, segments)[segment]
    seg = segments[segment]
    i, q = model.samples(stim, seg)
    corr_i, corr_q, energy = mpd.window_sums(i, q, model.mul_pipes)
    lost = (energy[hyp, :, 0] & ((1 << mpd.SUM_W) - 1)) & ~(1 << bit)
    energy[hyp, :, 0] = mpd.wrap(lost, mpd.SUM_W)
    metrics = mpd.metric(*mpd.combine(corr_i, corr_q, energy), rho[None, :])
    return mpd.sequence(metrics, threshold, ~enable | model.hold_per_frame(stim, seg, 0))


# ENERGY FAULTS
# One bit of a multiply pipeline's energy path, as (lag of its jobs, value,
# bit, stuck level). The value is a square of one part ("a_i", "a_q", "b_i",
# "b_q") or the sum of both squares of an operand ("a", "b").
ENERGY_FAULTS_SHORT = {
    "pipe 0, bit 24 of the square of a_i": (512, "a_i", 24, 0),
}
ENERGY_FAULTS_LONG = {
    "pipe 1, bit 13 of the energy of a": (2048, "a", 13, 0),
    "pipe 1, bit 10 of the square of b_q": (2048, "b_q", 10, 1),
    "pipe 1, bit 25 of the square of b_q": (2048, "b_q", 25, 0),
    "pipe 1, bit 1 of b_i inverted before its square": (2048, "b_i", 1, "inverted root"),
}

# One bit of a multiply pipeline's product a_i * b_i inverted in one slice,
# as (lag of its jobs, bit, slice).
PRODUCT_FAULTS_LONG = {
    f"pipe 1 of slice {slice_number}, bit 1 of a_i * b_i inverted": (2048, 1, slice_number)
    for slice_number in range(ANTENNAS)
}


def stuck(value, bit, level):
    return value | (1 << bit) if level else value & ~(1 << bit)


def faulty_energy_terms(i, q, fault):
    """Energy terms of the fault's lag for one antenna, as the pipeline with
    the stuck bit forms them. A fault of level "inverted root" inverts the
    bit of the part before it is squared.

    A bit stuck high also lifts the leaving terms of the zero samples after a
    restart, and the sums keep that offset. We subtract the term of zero
    operands, which leaves the change of the products whose bit differs."""
    lag, value, bit, level = fault
    bi = np.zeros_like(i)
    bq = np.zeros_like(q)
    bi[lag:] = i[:-lag]
    bq[lag:] = q[:-lag]
    zero = np.zeros(1, dtype=np.int64)

    def terms(ai, aq, bi, bq):
        roots = {"a_i": ai, "a_q": aq, "b_i": bi, "b_q": bq}
        squares = {name: root * root for name, root in roots.items()}
        if level == "inverted root":
            squares[value] = (roots[value] ^ (1 << bit)) ** 2
        elif value in squares:
            squares[value] = stuck(squares[value], bit, level)
        energy_a = squares["a_i"] + squares["a_q"]
        energy_b = squares["b_i"] + squares["b_q"]
        if value == "a":
            energy_a = stuck(energy_a, bit, level)
        elif value == "b":
            energy_b = stuck(energy_b, bit, level)
        return (energy_a + energy_b) >> 3

    return terms(i, q, bi, bq) - terms(zero, zero, zero, zero)


def faulty_product_terms(i, q, fault):
    """In-phase products of the fault's lag for one antenna, with one bit of
    a_i * b_i inverted. Zero operands give a product of 2, which the shift
    drops, so the zero samples after a restart keep their zero terms."""
    lag, bit, _ = fault
    bi = np.zeros_like(i)
    bq = np.zeros_like(q)
    bi[lag:] = i[:-lag]
    bq[lag:] = q[:-lag]
    return (((i * bi) ^ (1 << bit)) + q * bq) >> 3


def confirmations_with_fault(stim, fault, segment=0):
    """Confirmations of one segment when the sums carry a fault. A fault of
    four fields is a stuck bit of the energy path of slice 0, one of three
    fields an inverted bit of the product a_i * b_i of one slice. A function
    changes the sums itself, in the slices that it names, as a restart
    fault does. The result is the list of confirmations with a given
    fault, or of the model itself for None."""
    model = mpd.Model()
    segments = mpd.segments_of(stim)
    enable, threshold, rho = model.frame_config(stim, segments)[segment]
    seg = segments[segment]
    i, q = model.samples(stim, seg)
    corr_i, corr_q, energy = mpd.window_sums(i, q, model.mul_pipes)
    if callable(fault):
        fault(stim, segment, i, q, corr_i, corr_q, energy)
    elif fault is not None and len(fault) == 3:
        slice_number = fault[2]
        terms = faulty_product_terms(i[:, slice_number], q[:, slice_number], fault)
        for hyp in range(mpd.HYPS):
            if mpd.LAG[hyp] == fault[0] and np.any(energy[hyp]):
                corr_i[hyp, :, slice_number] = mpd.wrap(mpd.moving_sum(terms, mpd.WINDOW[hyp]), mpd.SUM_W)
    elif fault is not None:
        terms = faulty_energy_terms(i[:, 0], q[:, 0], fault)
        for hyp in range(mpd.HYPS):
            if mpd.LAG[hyp] == fault[0] and np.any(energy[hyp]):
                energy[hyp, :, 0] = mpd.wrap(mpd.moving_sum(terms, mpd.WINDOW[hyp]), mpd.SUM_W)
    metrics = mpd.metric(*mpd.combine(corr_i, corr_q, energy), rho[None, :])
    return mpd.sequence(metrics, threshold, ~enable | model.hold_per_frame(stim, seg, 0))


def bit_burst(rng, length, magnitude_i, magnitude_q, faults):
    """Samples whose parts lie in the given magnitude ranges, with random signs,
    and whose squares have the bit of every fault set. An exact copy of the
    burst then gives these operands to both a and b."""
    return shaped_burst(rng, length, magnitude_i, magnitude_q, faults)


def shaped_burst(rng, length, magnitude_i, magnitude_q, faults, odd=False, copy_i=1):
    """A burst as bit_burst draws it, with odd parts alone if asked. A part
    whose bit a fault inverts before its square must square to less, where
    the I part of b is copy_i times that of a."""
    shape = (length, ANTENNAS)
    i = np.zeros(shape, dtype=np.int64)
    q = np.zeros(shape, dtype=np.int64)
    redraw = np.ones(shape, dtype=bool)
    while redraw.any():
        count = int(redraw.sum())
        i[redraw] = rng.integers(magnitude_i[0], magnitude_i[1] + 1, count) * rng.choice([-1, 1], count)
        q[redraw] = rng.integers(magnitude_q[0], magnitude_q[1] + 1, count) * rng.choice([-1, 1], count)
        squares = {"a_i": i * i, "a_q": q * q, "b_i": i * i, "b_q": q * q,
                   "a": i * i + q * q, "b": i * i + q * q}
        redraw[:] = False
        roots = {"a_i": i, "a_q": q, "b_i": copy_i * i, "b_q": q}
        for _, value, bit, level in faults:
            if level == "inverted root":
                redraw |= (roots[value] ^ (1 << bit)) ** 2 >= roots[value] ** 2
            else:
                redraw |= ((squares[value] >> bit) & 1) == 0
        if odd:
            redraw |= (i % 2 == 0) | (q % 2 == 0)
    return i + 1j * q


def product_bit_threshold(b, start, hyp, magnitude_i, magnitude_q, faults, product_faults=None, copy_i=1):
    """A burst of one window and its exact copy one lag later, with the peak
    metric of the hypothesis exactly on the threshold, then a stronger burst a
    symbol later. Nothing confirms in the model. Every fault lowers the energy
    of that peak and lifts its metric above the threshold, so the weak burst
    becomes a first peak that the strong one confirms. A product fault moves
    the correlation instead, which needs a copy that is not the burst itself,
    since bit 1 of a square is always 0: copy_i = -1 negates the I parts of
    the copy, and the burst's parts are then odd. The generator draws the
    burst again until every fault, in slice 0 or in the slice that the fault
    names, changes an indication. The case is extended to hold the block if
    needed."""
    checked = dict(faults)
    checked.update(product_faults or {})
    lag, window = mpd.LAG[hyp], mpd.WINDOW[hyp]
    first = start + 600
    second = first + lag + window
    low = first - 600
    peak = first + lag + window - 1
    stop = second + lag + window
    if stop + window // 2 > b.lines:
        b.extend(stop + window // 2 - b.lines)
    rho = 100
    b.write(start, mpd.REG_RHO, rho)
    unchanged = None
    for _ in range(20000):
        values = shaped_burst(b.rng, window, magnitude_i, magnitude_q, faults.values(), odd=bool(product_faults),
                              copy_i=copy_i)
        b.silence(first, stop)
        b.signal[first:first + window] = values
        b.signal[first + lag:first + lag + window] = copy_i * values.real + 1j * values.imag
        local = b.signal[low:peak + 1]
        i = np.round(local.real).astype(np.int64)
        q = np.round(local.imag).astype(np.int64)
        value = int(mpd.metric(*mpd.combine(*mpd.window_sums(i, q)), rho)[hyp, peak - low])
        if value % 256 != 255:
            continue
        stronger = np.round(1.3 * bit_burst(b.rng, window, magnitude_i, magnitude_q, []))
        b.signal[second:second + window] = stronger
        b.signal[second + lag:second + lag + window] = copy_i * stronger.real + 1j * stronger.imag
        b.write(start + 1, mpd.REG_THRESHOLD, value >> 8)
        stim = b.stimulus()
        reference = [(c.close, c.hyp, c.peak) for c in confirmations_with_fault(stim, None)]
        unchanged = [name for name, fault in checked.items()
                     if [(c.close, c.hyp, c.peak) for c in confirmations_with_fault(stim, fault)] == reference]
        if not unchanged:
            break
    if unchanged is None:
        raise ValueError(f"{b.name}: no burst at line {first} hits the threshold exactly")
    if unchanged:
        raise ValueError(f"{b.name}: the burst at line {first} shows no change for {', '.join(unchanged)}")
    # the strong burst is a first peak whose window closes a symbol later
    return stop + lag + window + window // 4


# RESTART FAULTS
# Faults that a restart leaves in the lag-2048 sums, as functions that change
# the sums of the segment after the restart, in slice 0 alone or in every
# slice. Where the exact sample depends on latencies that the contract leaves
# free, every choice is listed and each must change an indication.
def samples_before(stim, segment):
    model = mpd.Model()
    return model.samples(stim, mpd.segments_of(stim)[segment - 1])


def kept_h4_leaving_terms(back, slices):
    """h4's leaving terms of a frame shortly before the restart stay in their
    register, so the first update after it subtracts them."""
    def change(stim, segment, i, q, corr_i, corr_q, energy):
        lag, window = mpd.LAG[4], mpd.WINDOW[4]
        before_i, before_q = samples_before(stim, segment)
        k = len(before_i) - back + 1 - window
        for slice_number in slices:
            a_i, a_q = int(before_i[k, slice_number]), int(before_q[k, slice_number])
            b_i, b_q = int(before_i[k - lag, slice_number]), int(before_q[k - lag, slice_number])
            terms = ((a_i * b_i + a_q * b_q) >> 3, (a_q * b_i - a_i * b_q) >> 3,
                     (a_i * a_i + a_q * a_q + b_i * b_i + b_q * b_q) >> 3)
            for sums, term in zip((corr_i, corr_q, energy), terms):
                sums[4, :, slice_number] = mpd.wrap(sums[4, :, slice_number] - term, mpd.SUM_W)
    return change


def late_h3_leaving_samples(first, count, slices):
    """The leaving sample of h3 reads zero for samples first to first+count-1
    after the restart, so their energy stays in the sum."""
    def change(stim, segment, i, q, corr_i, corr_q, energy):
        window = mpd.WINDOW[3]
        for slice_number in slices:
            kept = np.zeros(energy.shape[1], dtype=np.int64)
            for k in range(first, first + count):
                kept[k + window] += (int(i[k, slice_number]) ** 2 + int(q[k, slice_number]) ** 2) >> 3
            energy[3, :, slice_number] = mpd.wrap(energy[3, :, slice_number] + np.cumsum(kept), mpd.SUM_W)
    return change


RESTART_FAULTS = {}
for where, slices in (("slice 0", [0]), ("every slice", list(range(ANTENNAS)))):
    for back in range(1, 7):
        RESTART_FAULTS[f"h4 leaving terms of frame {back} from the end kept in {where}"] = \
            kept_h4_leaving_terms(back, slices)
    for first in (0, 1):
        RESTART_FAULTS[f"h3 leaving samples {first} to {first + 31} read as zero in {where}"] = \
            late_h3_leaving_samples(first, 32, slices)


def confirmations_after_restart(stim, segment, change=None):
    return [(c.close, c.hyp, c.peak) for c in confirmations_with_fault(stim, change, segment)]


def restart_threshold(b, start):
    """A one-line core reset, a short stretch of noise, then a weak h3 burst
    of one window whose peak metric is one above the threshold, and a
    stronger one a symbol later. Silence around the burst makes h4 tie with
    h3, so h3 confirms. A restart fault that lowers h3 or lifts h4 hands the
    indication to h4. The generator models each fault and refuses a burst
    that one of them leaves unchanged."""
    lag, window = mpd.LAG[3], mpd.WINDOW[3]
    rho = 100
    back = start + 1 + mpd.ACCEPT_EDGE - 1
    first = back + 600
    second = first + lag + window
    peak = first + lag + window - 1
    stop = second + lag + window
    end = stop + window // 4 + 400
    if end > b.lines:
        b.extend(end - b.lines)
    b.reset(start, start + 1, core=True, front_end=False)
    b.write(back, mpd.REG_RHO, rho)
    b.write(back + 2, mpd.REG_CTRL, 1)
    low = first - 600
    segments = mpd.segments_of(b.stimulus())
    segment = len(segments) - 1
    # The last leaving samples of h4 before the reset get silent lag
    # partners and a small level, so that a kept register holds a little
    # energy alone, which lifts h4 without disarming it.
    before = segments[segment - 1].lines
    for back_frames in range(0, 8):
        k = len(before) - back_frames + 1 - mpd.WINDOW[4]
        b.silence(before[k - mpd.LAG[4]], before[k - mpd.LAG[4]] + 1)
        b.signal[before[k]] = 64 + 64j
    for _ in range(5000):
        b.silence(back + 100, end)
        b.rotated_burst(first, window, lag, 64, 0.7)
        local = b.signal[low:peak + 1]
        i = np.clip(np.round(local.real), -32768, 32767).astype(np.int64)
        q = np.clip(np.round(local.imag), -32768, 32767).astype(np.int64)
        value = int(mpd.metric(*mpd.combine(*mpd.window_sums(i, q)), rho)[3, peak - low])
        if value % 256 != 0:
            continue
        b.rotated_burst(second, window, lag, 90, -2.2)
        b.write(back + 1, mpd.REG_THRESHOLD, (value - 1) >> 8)
        stim = b.stimulus()
        reference = confirmations_after_restart(stim, segment)
        if [hyp for _, hyp, _ in reference] != [3]:
            continue
        unchanged = [name for name, change in RESTART_FAULTS.items()
                     if confirmations_after_restart(stim, segment, change) == reference]
        if not unchanged:
            return end
    raise ValueError(f"{b.name}: no burst after the reset at line {start} shows every restart fault")


def case_ties():
    b = Builder("ties", 105, 12900)
    b.silence(FIRST_LINE, b.lines)
    b.setup(FIRST_LINE, 0x000100, 0)
    # legacy tie: a 48-sample burst fits both legacy windows, so h0 and h1
    # see the same metric in every frame and h0 keeps the lower slot
    first = 200
    b.burst(first, 48, 512)
    peak = first + 512 + 47
    centre = peak + 512 + 64
    second = centre + 5 - 512 - 47
    b.burst(second, 48, 512)
    # HE tie: a 64-sample burst makes h2, h3 and h4 equal; a flat top then
    # ties across frames and the incumbent stays
    first = 2000
    b.burst(first, 64, 2048)
    peak = first + 2048 + 63
    centre = peak + 2048 + 128
    second = centre - 9 - 2048 - 63
    b.burst(second, 64, 2048)
    # a full-scale h1 signal saturates the metric for tens of frames, so the
    # first saturated frame must be the peak
    b.write(6800, mpd.REG_THRESHOLD, 0x7FFF00)
    b.qpsk(6900, 8400, 20000, anchor=7560)
    # the same level without structure at the full weight saturates negative
    b.write(8400, mpd.REG_RHO, 255)
    b.write(8401, mpd.REG_THRESHOLD, 0x000001)
    b.qpsk(8500, 9500, 20000)
    exact_threshold(b, 9600, just_above=True)
    exact_threshold(b, 11000, just_above=False)
    # the h1 replay stalls from its indication until the h0 burst above has
    # been confirmed and its phase computed. Three replies fill the port and
    # the queue first, so the header itself waits through the missed
    # confirmation of another hypothesis, timing and phase.
    b.stalls.append((2, 0, 11400))
    for line in range(8192, 8195):
        b.read(line, mpd.REG_ID)
    # a burst one above the threshold whose peak has G_i a little above |G_q|,
    # so a magnitude that takes the wrong part as the larger one misses it
    b.extend(1850)
    b.silence(12900, b.lines)
    exact_threshold(b, 12900, just_above=True, angle=np.pi / 4 - 0.012, accept=close_parts)
    # a burst one above the threshold that bit 4 of the east energy pair,
    # stuck high, lowers onto it
    fault_threshold(b, b.lines, east_energy_bit_high(4), just_above=True)
    return b, {"indications": 6, "hyps": {0, 1, 2}}


def close_parts(total_i, total_q):
    """G_i positive, above |G_q| by 128 to 2^14 - 1, with bit 14 set. A
    compare of the two magnitudes that loses bit 14 of G_i takes G_q as the
    larger part and lowers the metric by at least two LSBs."""
    difference = total_i - abs(total_q)
    return total_i > 0 and (total_i >> 14) & 1 == 1 and 128 <= difference < (1 << 14)


def exact_threshold(b, start, just_above, hyp=0, angle=0.7, accept=None):
    """A weak burst of one window whose peak metric for the hypothesis is
    exactly one above the threshold, or equal to it, then a stronger one a
    symbol later. Only the first case confirms, so any change of one LSB in
    the metric shows. The hypotheses of the same lag and longer windows tie
    with it, and the lower slot takes the tie. The copy is rotated by angle,
    and accept, when given, must hold for the combined sums G_i and G_q of
    the peak."""
    lag, window = mpd.LAG[hyp], mpd.WINDOW[hyp]
    rho = 100
    b.write(start, mpd.REG_RHO, rho)
    first = start + 600
    second = first + lag + window
    low = first - 600
    peak = first + lag + window - 1
    wanted = 0 if just_above else 255
    for _ in range(5000):
        b.silence(first, second + lag + window)
        b.rotated_burst(first, window, lag, 64, angle)
        local = b.signal[low:peak + 1]
        i = np.clip(np.round(local.real), -32768, 32767).astype(np.int64)
        q = np.clip(np.round(local.imag), -32768, 32767).astype(np.int64)
        totals = mpd.combine(*mpd.window_sums(i, q))
        metrics = mpd.metric(*totals, rho)
        value = int(metrics[hyp, peak - low])
        if accept is not None and not accept(int(totals[0][hyp, peak - low]), int(totals[1][hyp, peak - low])):
            continue
        if value % 256 == wanted:
            break
    else:
        raise ValueError(f"{b.name}: no burst hits the threshold exactly")
    b.rotated_burst(second, window, lag, 90, -2.2)
    threshold = (value - 1) >> 8 if just_above else value >> 8
    b.write(start + 1, mpd.REG_THRESHOLD, threshold)


def case_restart():
    b = Builder("restart", 106, 11000)
    b.setup(FIRST_LINE, threshold_field(12_000_000), recommended(20))
    b.packet(2700 - 2580, b.lines, anchor=2700, lag=2048, window=512, cfo_hz=-15e3, snr_db=20)
    # disable inside the confirmation window of the first peak, enable again
    # 200 samples after the next boundary, while that symbol's tail is high
    b.write(2700 + 2560 - 300, mpd.REG_CTRL, 0)
    b.write(2700 + 2560 + 200, mpd.REG_CTRL, 1)
    return b, {"indications": 1, "hyps": {4}}


def case_cca_hold():
    b = Builder("cca_hold", 107, 8200)
    b.setup(FIRST_LINE, threshold_field(3_000_000), recommended(18))
    symbol = 640
    anchor = 1500
    b.packet(anchor - 660, b.lines, anchor=anchor, lag=512, window=128, cfo_hz=60e3, snr_db=18)
    b.hold[:anchor + 20] = True
    boundary = anchor
    for phase in (24, 64, 110):
        release = boundary + phase
        b.hold[boundary - symbol + 200:release] = True
        boundary += 3 * symbol
    return b, {"indications": 4, "hyps": {1}}


def floor_window(b, start, hyp=1, level=16440):
    """An h1 first peak, then a confirmation window whose metrics all lie
    within 8,192 of the most negative value, at the lowest threshold field
    but one (0x800001) and the full weight. Every sample has parts of
    +-level (a multiple of 4), and from one lag before the window on each
    sample is the one a lag earlier with a sign that alternates from sample
    to sample, so the lag-512 products of every window cancel exactly and
    the metric is the penalty alone. At this level the penalty saturates the
    metric. One pair of samples inside the window is weakened until the
    metric from that frame on lies 2,000 to 6,000 above the most negative
    value, so that frame is the confirmed peak. A sequencer that starts the
    window's peak at 8,192 above the most negative value, or higher, finds
    no peak there. The first peak is a copy turned by 0.5 rad of the samples
    a lag earlier. h1 arms on the saturated metric before the copy, and no
    other hypothesis takes: h0 and h2 never fall below the threshold, and h3
    and h4 stay saturated."""
    lag, window = mpd.LAG[hyp], mpd.WINDOW[hyp]
    quarter = window // 4
    first = start + 40 + 700 + window
    centre = first + lag + window
    notch = centre + 8
    stop = centre + quarter + 40
    if stop > b.lines:
        b.extend(stop - b.lines)
    enable = start + 140
    b.write(start, mpd.REG_CTRL, 0)
    b.write(start + 1, mpd.REG_RHO, 255)
    b.write(start + 2, mpd.REG_THRESHOLD, 0x800001)
    b.write(enable, mpd.REG_CTRL, 1)
    b.silence(start, b.lines)

    def envelope(count):
        return level * (b.rng.choice([-1, 1], (count, ANTENNAS)) + 1j * b.rng.choice([-1, 1], (count, ANTENNAS)))

    # The enable word reads as a zero sample on antenna 0. The next sample
    # there is zero too, so the products of the pair still cancel.
    b.signal[start + 40:start + 40 + lag] = envelope(lag)
    b.signal[enable:enable + 2, 0] = 0
    for line in range(start + 40 + lag, first - window + 1):
        b.signal[line] = (-1) ** line * b.signal[line - lag]
    for line in range(first - window + 1, first + 1):
        b.signal[line] = np.round(b.signal[line - lag] * np.exp(0.5j))
    b.signal[first + 1:first + lag - quarter + 1] = envelope(lag - quarter)
    for line in range(first + lag - quarter + 1, stop):
        b.signal[line] = (-1) ** line * b.signal[line - lag]
    signs = b.signal[notch:notch + 2] / level
    for part in range(level, level // 2, -1):
        b.signal[notch:notch + 2] = signs * part
        local = b.signal[notch - lag - window - 60:notch + 1]
        totals = mpd.combine(*mpd.window_sums(np.round(local.real).astype(np.int64),
                                              np.round(local.imag).astype(np.int64)))
        total_i, total_q, total_e = (int(total[hyp, -1]) for total in totals)
        u, v = max(abs(total_i), abs(total_q)), min(abs(total_i), abs(total_q))
        rounded = (2 * (u + (v >> 2) + (v >> 3)) - ((255 * total_e) >> 8) + 32) >> 6
        if mpd.METRIC_MIN + 2000 <= rounded <= mpd.METRIC_MIN + 6000:
            break
    else:
        raise ValueError(f"{b.name}: no weakened pair at line {notch} brings the metric near the floor")
    segment, metrics, trace = trace_first_peaks(b.stimulus())
    frame = {int(line): index for index, line in enumerate(segment.lines)}
    inside = metrics[hyp, frame[centre] - quarter:frame[centre] + quarter + 1]
    found = [entry for entry in trace.windows if entry[0] == hyp and entry[1] == frame[centre]]
    if (not found or found[0][4] != frame[notch] or inside.max() > mpd.METRIC_MIN + 8192
            or inside.max() <= mpd.threshold_value(0x800001)):
        raise ValueError(f"{b.name}: the floor window at line {centre} gives {found}, "
                         f"metrics up to {inside.max() - mpd.METRIC_MIN} above the floor")


def case_reset_core():
    b = Builder("reset_core", 108, 13300)
    b.setup(FIRST_LINE, threshold_field(3_000_000), recommended(18))
    b.packet(1300 - 660, 7800, anchor=1300, lag=512, window=128, cfo_hz=80e3, snr_db=18)
    # core reset during the replay of the first confirmation, words sent
    # while the pin is low, and a read on the first edge that accepts
    start = 1300 + 640 + 32 + 40
    back = b.reset(start, start + 30, core=True, front_end=False)
    b.read(back, mpd.REG_ID)
    b.read(back + 1, mpd.REG_CTRL)
    b.read(back + 2, mpd.REG_THRESHOLD)
    # the packet runs on unconfigured for several symbols
    b.setup(back + 2600, threshold_field(3_000_000), recommended(18))
    b.read(back + 2603, mpd.REG_DETECTS)
    # a one-line core reset in mid-traffic, away from any replay
    start = 6000
    back = b.reset(start, start + 1, core=True, front_end=False)
    b.read(back, mpd.REG_DETECTS)
    b.setup(back + 1, threshold_field(3_000_000), recommended(18))
    # a weak h2 burst on the exact threshold, long after the restart, so
    # that a lasting error of one LSB in the lag-2048 sums shows
    exact_threshold(b, 7800, just_above=True, hyp=2)
    return b, {"indications": 4}


def case_reset_fe():
    b = Builder("reset_fe", 109, 13100)
    b.setup(FIRST_LINE, threshold_field(4_000_000), recommended(18))
    b.packet(2400 - 2196, 5300, anchor=2400, lag=2048, window=128, cfo_hz=25e3, snr_db=18)
    b.stalls.append((0, 1000, 5200))
    # front-end reset while beat 1000 waits on the port
    start = 4950
    back = b.reset(start, start + 40, core=False, front_end=True)
    b.read(back, mpd.REG_ID)
    b.read(back + 1, mpd.REG_CTRL)
    b.packet(5300, 9300, anchor=5960, lag=512, window=128, cfo_hz=-40e3, snr_db=18)
    b.read(5400, mpd.REG_STATUS)
    # a one-line front-end reset in mid-traffic, placed so that the first
    # peak after it falls at sample 638, whose correlation window reaches
    # back to sample 0 of every antenna
    start = 7866
    back = b.reset(start, start + 1, core=False, front_end=True)
    b.read(back, mpd.REG_STATUS)
    b.write(back + 1, mpd.REG_STATUS, 0xF)
    b.read(back + 2, mpd.REG_STATUS)
    # weak h0 bursts on the exact threshold after the restart, one above it
    # and one on it, so that any lasting error in the h0 sums shows. The
    # history that the restart left behind holds the first packet there.
    exact_threshold(b, 9300, just_above=True)
    exact_threshold(b, 11100, just_above=False)
    return b, {"indications": 4}


def case_config():
    b = Builder("config", 110, 5400)
    b.setup(FIRST_LINE, threshold_field(3_000_000), recommended(18))
    b.packet(1300 - 660, b.lines, anchor=1300, lag=512, window=128, cfo_hz=30e3, snr_db=18)
    # ten words inside the symbol that the first confirmation replays
    burst = 1300 + 640 - 300
    b.write(burst, mpd.REG_RHO, recommended(18))
    b.read(burst + 1, mpd.REG_RHO)
    b.write(burst + 2, mpd.REG_THRESHOLD, threshold_field(3_000_000))
    b.read(burst + 3, mpd.REG_THRESHOLD)
    b.read(burst + 4, mpd.REG_ID)
    b.write(burst + 5, mpd.REG_CTRL, 1)
    b.read(burst + 6, mpd.REG_CTRL)
    b.read(burst + 7, mpd.REG_STATUS)
    b.read(burst + 8, mpd.REG_DROPS)
    b.read(burst + 9, 0x2A)
    # the threshold drops from its maximum one sample before a peak, which
    # must then be the first peak, and on a later peak, which must not be
    b.write(2000, mpd.REG_THRESHOLD, THRESHOLD_MAX)
    b.write(3300, mpd.REG_THRESHOLD, THRESHOLD_MAX)
    for boundary, early in ((1300 + 2 * 640, True), (1300 + 5 * 640, False)):
        stim = b.stimulus()
        segment, metrics, _ = trace_first_peaks(stim)
        centre = int(np.searchsorted(segment.lines, boundary))
        peak = centre - 20 + int(np.argmax(metrics[1, centre - 20:centre + 20]))
        where = int(segment.lines[peak - 1] if early else segment.lines[peak])
        b.write(where, mpd.REG_THRESHOLD, threshold_field(3_000_000))
        segment, metrics, trace = trace_first_peaks(b.stimulus())
        firsts = [first for _, hyp, first in trace.first_peaks if hyp == 1 and abs(first - peak) < 20]
        if early and firsts != [peak] or not early and (len(firsts) != 1 or firsts[0] <= peak):
            raise ValueError(f"config: threshold write at line {where} gives first peaks {firsts}, peak {peak}")
    # a burst on the exact threshold whose products set bit 13 of |a|^2 and
    # bits 10 and 25 of b_q^2 in the lag-2048 pipeline, and whose copy with
    # the I parts negated makes an error in bit 1 of a_i * b_i lift the metric
    product_bit_threshold(b, 5600, 2, (14000, 16000), (5793, 8191), ENERGY_FAULTS_LONG, PRODUCT_FAULTS_LONG,
                          copy_i=-1)
    # an h1 confirmation whose window holds metrics just above the most
    # negative value only
    floor_window(b, b.lines)
    return b, {"indications": 4, "hyps": {1}}


THRESHOLD_MAX = 0x7FFFFF


def case_stall():
    b = Builder("stall", 111, 7400)
    b.setup(FIRST_LINE, threshold_field(1_500_000), recommended(15))
    b.packet(1300 - 596, 3200, anchor=1300, lag=512, window=64, cfo_hz=-70e3, snr_db=15)
    b.stalls.append((0, 100, 1316 + 4900))
    for index in range(10):
        b.read(3400 + index, mpd.REG_ID)
        b.droppable.add(3400 + index)
    b.packet(5800, 7400, anchor=6460, lag=512, window=128, cfo_hz=10e3, snr_db=18)
    b.read(7300, mpd.REG_DROPS)
    b.read(7301, mpd.REG_STATUS)
    b.write(7302, mpd.REG_STATUS, 0xF)
    b.read(7303, mpd.REG_STATUS)
    b.read(7304, mpd.REG_DETECTS)
    b.read(7305, mpd.REG_PHASE)
    turned_plateau(b, 7440)
    # a one-line core reset after the plateau, then a weak h3 burst one above
    # the threshold, which errors that the restart leaves in the h3 and h4
    # sums hand to h4
    restart_threshold(b, b.lines + 1000)
    return b, {"indications": None}


def case_weaker():
    b = Builder("weaker", 112, 4700)
    b.setup(FIRST_LINE, threshold_field(250_000), recommended(25))
    b.packet(1300 - 660, 2300, anchor=1300, lag=512, window=128, cfo_hz=50e3, snr_db=25)
    # 12 dB weaker, and its second symbol 0.5 dB below its first
    b.packet(3800 - 660, 4700, anchor=3800, lag=512, window=128, cfo_hz=-20e3, power_db=-12.0, snr_db=13,
             weaken=lambda number: -0.5 if number >= 1 else 0.0)
    return b, {"indications": None}


CASES = {
    "workload": case_workload,
    "legacy": case_legacy,
    "he": case_he,
    "noise": case_noise,
    "ties": case_ties,
    "restart": case_restart,
    "cca_hold": case_cca_hold,
    "reset_core": case_reset_core,
    "reset_fe": case_reset_fe,
    "config": case_config,
    "stall": case_stall,
    "weaker": case_weaker,
}


# OUTPUT
def stim_lines(stim):
    out = []
    for line in range(stim.lines):
        control = int(stim.rst_n[line]) | (int(stim.fe_rst_n[line]) << 1) | (int(stim.hold[line]) << 2)
        valid = 0xFF if stim.valid[line] else 0
        data = 0
        for antenna in range(ANTENNAS):
            data |= int(stim.data[line, antenna]) << (32 * antenna)
        out.append(f"{control:02x}{int(stim.tag[line]):02x}{valid:02x}{data:064x}")
    return out


def expect_lines(result, stim):
    records = []
    for ind in result.indications:
        word = (KIND_INDICATION << 188) | (ind.hyp & 7) | ((ind.timing & 0x3FF) << 16) \
            | ((ind.peak & 0xFFFFFFFF) << 64) | ((ind.line & 0xFFFFFFFF) << 96) | ((ind.close & 0xFFFFFFFF) << 128)
        records.append(word)
    for replay in result.replays:
        expected = np.flatnonzero(stim.valid[replay.first_line:])[:replay.length] + replay.first_line
        if not np.array_equal(expected, replay.sample_lines):
            raise mpd.Ambiguous("replay samples are not the valid lines that follow its first line")
        word = (KIND_REPLAY << 188) | replay.header() | (replay.first_line << 96) \
            | (replay.abort_min << 128) | (replay.abort_max << 144) | (ENDINGS[replay.ending] << 160) \
            | (int(replay.figure) << 164)
        records.append(word)
    group = [reply for reply in result.replies if reply.kind == 1]
    for reply in result.replies:
        word = (KIND_REPLY << 188) | reply.word | (reply.kind << 32) | (reply.alternative << 64) | (reply.line << 96)
        if reply.kind == 1:
            word |= (min(stim.group_minimum, len(group)) << 128) | (min(GROUP_MAXIMUM, len(group)) << 144)
        records.append(word)
    return [f"{word:048x}" for word in records]


def params_lines(stim, expect_count):
    words = [stim.lines, int(stim.ready_random), len(stim.stalls), 0]
    for stall in stim.stalls:
        words += [stall.replay, stall.beat, stall.release]
    words += [0] * (16 - len(words))
    words += [expect_count]
    return [f"{word:08x}" for word in words]


def finish(builder, expectations):
    stim = builder.stimulus()
    result = mpd.Model().run(stim)
    if builder.figure_replay is not None:
        replay = result.replays[builder.figure_replay]
        if replay.hyp != 4 or replay.ending != "complete" or stim.ready_random:
            raise ValueError(f"{builder.name}: the figure replay must be a complete h4 replay at full ready")
        replay.figure = True
    count = expectations.get("indications")
    if count is not None and len(result.indications) != count:
        raise ValueError(f"{builder.name}: {len(result.indications)} indications, expected {count}: "
                         f"{[(i.line, i.hyp, i.timing) for i in result.indications]}")
    hyps = expectations.get("hyps")
    if hyps is not None and {i.hyp for i in result.indications} != hyps:
        raise ValueError(f"{builder.name}: hypotheses {[i.hyp for i in result.indications]}, expected {hyps}")
    return stim, result


def write_case(name, builder, stim, result):
    folder = CASE_ROOT / name
    folder.mkdir(parents=True, exist_ok=True)
    note = f"// Generated by model/make_cases.py from the reference model (case {name}, seed {builder.seed}); do not edit."
    expect = expect_lines(result, stim)
    if stim.lines > MAX_LINES or len(stim.stalls) > MAX_STALLS:
        raise ValueError(f"{name}: too many lines or stalls for the testbench")
    (folder / "stim.hex").write_text("\n".join([note] + stim_lines(stim)) + "\n")
    (folder / "expect.hex").write_text("\n".join([note] + expect) + "\n")
    (folder / "params.hex").write_text("\n".join([note] + params_lines(stim, len(expect))) + "\n")


def summary(name, stim, result):
    print(f"{name}: {stim.lines} lines, {len(result.indications)} indications, "
          f"{len(result.replays)} replays, {len(result.replies)} replies")
    for ind in result.indications:
        print(f"  indication line {ind.line} h{ind.hyp} timing {ind.timing} peak {ind.peak} "
              f"phase {ind.phase:#06x} replayed {ind.replayed}")
    for replay in result.replays:
        print(f"  replay h{replay.hyp} first line {replay.first_line} ending {replay.ending} "
              f"abort {replay.abort_min}..{replay.abort_max}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--dry-run", action="store_true")
    args = parser.parse_args()
    names = args.names or list(CASES)
    for name in names:
        builder, expectations = CASES[name]()
        stim, result = finish(builder, expectations)
        summary(name, stim, result)
        if not args.dry_run:
            write_case(name, builder, stim, result)


if __name__ == "__main__":
    main()
