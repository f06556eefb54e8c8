import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np


# HYPOTHESES
HYPS = 5
LAG = (512, 512, 2048, 2048, 2048)
WINDOW = (64, 128, 128, 256, 512)
LAGS = (512, 2048)

# WIDTHS
SUM_W = 40
TOTAL_W = 43
METRIC_W = 32
CORDIC_W = 46
METRIC_MIN = -(1 << (METRIC_W - 1))
METRIC_MAX = (1 << (METRIC_W - 1)) - 1

# CONFIGURATION
OP_WRITE = 1
OP_READ = 2
REG_ID = 0x00
REG_CTRL = 0x01
REG_THRESHOLD = 0x02
REG_RHO = 0x03
REG_STATUS = 0x04
REG_PHASE = 0x05
REG_DROPS = 0x06
REG_DETECTS = 0x07
ID_VALUE = 0x4D5044
THRESHOLD_RESET = 0x7FFFFF
STATUS_OVERRUN = 1
STATUS_MISSED = 2
STATUS_ABORTED = 4
STATUS_REPLY_DROP = 8

# REPLAY
TAG_SAMPLE = 0
TAG_HEADER = 1
TAG_REPLY = 2
TAG_ABORT = 3
REPLY_QUEUE = 4
OVERWRITE_AGE = 4000
ACCEPT_EDGE = 16

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

# Event windows in front-end lines, relative to the line of the sample that
# causes them. A register read or a clear inside a window could see the event
# or not, depending on latencies that the contract leaves free.
EVENT_WINDOW = (-2, 8)
PHASE_WINDOW = (-2, 16)
DROP_WINDOW = (0, 2)
RESET_EDGE_WINDOW = 8

# Replay pacing bounds used to decide whether a confirmation finds a replay
# running. The design may read this many samples ahead of the port.
CORE_CYCLES_PER_LINE = 6.25
READ_AHEAD = 64
START_LINES = 12
RANDOM_READY_DUTY = 0.6


def mul_pipes_from_package(path=None):
    if path is None:
        path = Path(__file__).resolve().parent.parent / "rtl" / "mpd_pkg.sv"
    text = Path(path).read_text()
    match = re.search(r"MUL_PIPES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"MUL_PIPES not found in {path}")
    return int(match.group(1))


class Ambiguous(Exception):
    """The expected result depends on a latency that the contract leaves free."""


def wrap(value, width):
    value = np.asarray(value, dtype=np.int64)
    mask = (1 << width) - 1
    half = 1 << (width - 1)
    return ((value + half) & mask) - half


def wrap_int(value, width):
    mask = (1 << width) - 1
    half = 1 << (width - 1)
    return ((value + half) & mask) - half


def split_iq(words):
    words = np.asarray(words, dtype=np.int64)
    i = (words >> 16) & 0xFFFF
    q = words & 0xFFFF
    i = np.where(i >= 0x8000, i - 0x10000, i)
    q = np.where(q >= 0x8000, q - 0x10000, q)
    return i, q


def threshold_value(field_value):
    raw = ((field_value & 0xFFFFFF) << 8) | 0xFF
    return wrap_int(raw, 32)


def config_word(op, address, data):
    return ((op & 3) << 30) | ((address & 0x3F) << 24) | (data & 0xFFFFFF)


def reply_word(address, value):
    return (2 << 30) | ((address & 0x3F) << 24) | (value & 0xFFFFFF)


# WINDOW SUMS
def products(i, q, lag):
    """Entering products of every sample at one lag, zero rule included."""
    bi = np.zeros_like(i)
    bq = np.zeros_like(q)
    if len(i) > lag:
        bi[lag:] = i[:-lag]
        bq[lag:] = q[:-lag]
    p_i = (i * bi + q * bq) >> 3
    p_q = (q * bi - i * bq) >> 3
    energy = (i * i + q * q + bi * bi + bq * bq) >> 3
    return p_i, p_q, energy


def moving_sum(terms, window):
    total = np.cumsum(terms, axis=0)
    out = total.copy()
    out[window:] -= total[:-window]
    return out


def window_sums(i, q, mul_pipes=2):
    """Per-slice sums C_i, C_q, E of every hypothesis: arrays (HYPS, samples, antennas)."""
    count, antennas = i.shape
    corr_i = np.zeros((HYPS, count, antennas), dtype=np.int64)
    corr_q = np.zeros_like(corr_i)
    energy = np.zeros_like(corr_i)
    terms = {lag: products(i, q, lag) for lag in LAGS}
    for hyp in range(HYPS):
        if mul_pipes == 1 and hyp == 0:
            continue
        p_i, p_q, e = terms[LAG[hyp]]
        corr_i[hyp] = wrap(moving_sum(p_i, WINDOW[hyp]), SUM_W)
        corr_q[hyp] = wrap(moving_sum(p_q, WINDOW[hyp]), SUM_W)
        energy[hyp] = wrap(moving_sum(e, WINDOW[hyp]), SUM_W)
    return corr_i, corr_q, energy


def combine(corr_i, corr_q, energy):
    """Sums over the slices, 43 bits: arrays (HYPS, samples)."""
    return (wrap(corr_i.sum(axis=2), TOTAL_W),
            wrap(corr_q.sum(axis=2), TOTAL_W),
            wrap(energy.sum(axis=2), TOTAL_W))


# METRIC
def metric(total_i, total_q, total_e, rho):
    mag_i = np.abs(total_i)
    mag_q = np.abs(total_q)
    u = np.maximum(mag_i, mag_q)
    v = np.minimum(mag_i, mag_q)
    mag = u + (v >> 2) + (v >> 3)
    penalty = (np.asarray(rho, dtype=np.int64) * total_e) >> 8
    raw = wrap(2 * mag - penalty, 47)
    return np.clip((raw + 32) >> 6, METRIC_MIN, METRIC_MAX)


# CORDIC
def cordic_phase(x, y):
    x = wrap_int(int(x), CORDIC_W)
    y = wrap_int(int(y), CORDIC_W)
    if x < 0:
        x, y, z = -x, -y, -32768
    else:
        z = 0
    for step, angle in enumerate(CORDIC_ANGLES):
        if y < 0:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        x = wrap_int(x, CORDIC_W)
        y = wrap_int(y, CORDIC_W)
    return z & 0xFFFF


# SEQUENCER
@dataclass
class Confirmation:
    close: int
    hyp: int
    peak: int
    first: int
    timing: int
    value: int


@dataclass
class SequencerTrace:
    winner: list = field(default_factory=list)
    first_peaks: list = field(default_factory=list)
    windows: list = field(default_factory=list)


def sequence(metrics, threshold, restart, arm_in_restart_frame=False, trace=None):
    """Run the sequencer over one ingest segment.

    metrics is (HYPS, samples); threshold and restart are per frame. The flag
    arm_in_restart_frame selects the reading in which the slots of a frame
    that restarts may still arm their hypothesis. The contract does not fix
    that point, so cases are built to give the same result either way.
    """
    count = metrics.shape[1]
    confirmations = []
    armed = [False] * HYPS
    peak_value = [METRIC_MIN] * HYPS
    peak_sample = [-1] * HYPS
    winner_valid = False
    winner_value = 0
    winner_hyp = 0
    winner_sample = 0
    confirming = False
    hyp_c = 0
    centre = 0
    first = 0

    def clear():
        nonlocal winner_valid, confirming
        winner_valid = False
        confirming = False
        for hyp in range(HYPS):
            armed[hyp] = False
            peak_value[hyp] = METRIC_MIN

    for n in range(count):
        limit = int(threshold[n])
        if restart[n]:
            clear()
            if arm_in_restart_frame:
                for hyp in range(HYPS):
                    if metrics[hyp, n] < limit:
                        armed[hyp] = True
            if trace is not None:
                trace.winner.append(None)
            continue

        if confirming:
            quarter = WINDOW[hyp_c] // 4
            value = int(metrics[hyp_c, n])
            if centre - quarter <= n <= centre + quarter and value > peak_value[hyp_c]:
                peak_value[hyp_c] = value
                peak_sample[hyp_c] = n
            if n == centre + quarter:
                found = peak_value[hyp_c]
                where = peak_sample[hyp_c]
                if trace is not None:
                    trace.windows.append((hyp_c, centre, n, found, where))
                if found > limit and centre - quarter < where < centre + quarter:
                    confirmations.append(Confirmation(
                        close=n, hyp=hyp_c, peak=where, first=first,
                        timing=n - where, value=found))
                closed = hyp_c
                clear()
                if arm_in_restart_frame:
                    for hyp in range(closed + 1, HYPS):
                        if metrics[hyp, n] < limit:
                            armed[hyp] = True
            if trace is not None:
                trace.winner.append(None)
            continue

        for hyp in range(HYPS):
            value = int(metrics[hyp, n])
            if not armed[hyp]:
                if value < limit:
                    armed[hyp] = True
                continue
            if winner_valid and winner_hyp == hyp:
                take = value > peak_value[hyp]
            else:
                take = value > limit and (not winner_valid or value > winner_value)
            if take:
                winner_valid = True
                winner_value = value
                winner_hyp = hyp
                winner_sample = n
                peak_value[hyp] = value
                peak_sample[hyp] = n

        if trace is not None:
            trace.winner.append((winner_hyp, winner_value, winner_sample) if winner_valid else None)

        if winner_valid and n - winner_sample >= WINDOW[winner_hyp]:
            hyp_c = winner_hyp
            first = peak_sample[hyp_c]
            centre = first + LAG[hyp_c] + WINDOW[hyp_c]
            peak_value[hyp_c] = METRIC_MIN
            confirming = True
            if trace is not None:
                trace.first_peaks.append((n, hyp_c, first))

    return confirmations


# STIMULUS
@dataclass
class Stall:
    replay: int
    beat: int
    release: int


@dataclass
class Stimulus:
    data: np.ndarray
    valid: np.ndarray
    tag: np.ndarray
    rst_n: np.ndarray
    fe_rst_n: np.ndarray
    hold: np.ndarray
    ready_random: bool = False
    stalls: list = field(default_factory=list)
    droppable: set = field(default_factory=set)
    group_minimum: int = REPLY_QUEUE

    @property
    def lines(self):
        return len(self.valid)


@dataclass
class Segment:
    lines: np.ndarray
    core_reset: bool
    end_line: int
    end_core: bool


def segments_of(stim):
    """Split the stimulus at every ingest restart and apply the acceptance rule."""
    lines = stim.lines
    low = ~(stim.rst_n & stim.fe_rst_n)
    if not low[0]:
        raise Ambiguous("the stimulus must start in reset")
    found = []
    core_seen = False
    members = None
    accept_from = 0
    start_core = False
    for j in range(lines):
        if low[j]:
            if members is not None:
                found.append((members, start_core, j))
                members = None
            core_seen = core_seen or not stim.rst_n[j]
            continue
        if members is None:
            members = []
            accept_from = j + ACCEPT_EDGE - 1
            start_core = core_seen
            core_seen = False
        if stim.valid[j]:
            if j < accept_from:
                raise Ambiguous(f"line {j}: valid word before the 16th edge after reset")
            members.append(j)
    if members is not None:
        found.append((members, start_core, lines))

    result = []
    for members, core_reset, end in found:
        stop = end
        while stop < lines and low[stop]:
            stop += 1
        result.append(Segment(lines=np.asarray(members, dtype=np.int64), core_reset=core_reset,
                              end_line=end,
                              end_core=bool(np.any(~stim.rst_n[end:stop]))))
    return result


# RESULTS
@dataclass
class Indication:
    line: int
    segment: int
    close: int
    hyp: int
    timing: int
    peak: int
    phase: int
    replayed: bool = False


@dataclass
class Replay:
    hyp: int
    timing: int
    phase: int
    length: int
    peak: int
    first_line: int
    sample_lines: np.ndarray
    ending: str = "complete"
    abort_min: int = 0
    abort_max: int = 0
    figure: bool = False

    def header(self):
        return (self.hyp & 7) | ((self.timing & 0x3FF) << 16) | ((self.phase & 0xFFFF) << 32) \
            | ((self.length & 0xFFFF) << 48) | ((self.peak & 0xFFFFFFFF) << 64)


@dataclass
class Reply:
    line: int
    word: int
    kind: int = 0
    alternative: int = 0


@dataclass
class Event:
    low: float
    high: float
    kind: str
    value: int = 0


@dataclass
class Result:
    indications: list
    replays: list
    replies: list
    segments: list
    metrics: list
    frame_config: list
    events: list


# MODEL
class Model:
    def __init__(self, mul_pipes=None):
        self.mul_pipes = mul_pipes_from_package() if mul_pipes is None else mul_pipes

    def samples(self, stim, segment):
        words = stim.data[segment.lines].astype(np.int64)
        tags = stim.tag[segment.lines].astype(np.int64)
        antennas = words.shape[1]
        tagged = ((tags[:, None] >> np.arange(antennas)[None, :]) & 1).astype(bool)
        i, q = split_iq(words)
        i = np.where(tagged, 0, i)
        q = np.where(tagged, 0, q)
        return i, q

    def frame_config(self, stim, segments):
        """Per-frame enable, threshold and rho, with writes applied from the next sample."""
        registers = None
        configs = []
        for segment in segments:
            if registers is None or segment.core_reset:
                registers = {"enable": 0, "threshold": THRESHOLD_RESET, "rho": 0}
            count = len(segment.lines)
            enable = np.zeros(count, dtype=bool)
            threshold = np.zeros(count, dtype=np.int64)
            rho = np.zeros(count, dtype=np.int64)
            for n, line in enumerate(segment.lines):
                enable[n] = bool(registers["enable"])
                threshold[n] = threshold_value(registers["threshold"])
                rho[n] = registers["rho"]
                if stim.tag[line] & 1:
                    word = int(stim.data[line, 0])
                    op, address, value = word >> 30, (word >> 24) & 0x3F, word & 0xFFFFFF
                    if op == OP_WRITE:
                        if address == REG_CTRL:
                            registers["enable"] = value & 1
                        elif address == REG_THRESHOLD:
                            registers["threshold"] = value
                        elif address == REG_RHO:
                            registers["rho"] = value & 0xFF
            configs.append((enable, threshold, rho))
        return configs

    def hold_per_frame(self, stim, segment, offset):
        lines = np.minimum(segment.lines + offset, stim.lines - 1)
        return stim.hold[lines]

    def run(self, stim, check_margins=True):
        segments = segments_of(stim)
        configs = self.frame_config(stim, segments)
        metrics_all = []
        indications = []
        totals_all = []
        for index, (segment, (enable, threshold, rho)) in enumerate(zip(segments, configs)):
            if len(segment.lines) == 0:
                metrics_all.append(np.zeros((HYPS, 0), dtype=np.int64))
                totals_all.append(None)
                continue
            i, q = self.samples(stim, segment)
            totals = combine(*window_sums(i, q, self.mul_pipes))
            metrics = metric(*totals, rho[None, :])
            metrics_all.append(metrics)
            totals_all.append(totals)

            restart = ~enable | self.hold_per_frame(stim, segment, 0)
            found = sequence(metrics, threshold, restart)
            if check_margins:
                self.check_variants(stim, segment, metrics, threshold, enable, found)
            for conf in found:
                line = int(segment.lines[conf.close])
                if segment.end_line < stim.lines and line >= segment.end_line - RESET_EDGE_WINDOW:
                    raise Ambiguous(f"indication at line {line} too close to the reset at line {segment.end_line}")
                phase = cordic_phase(totals[0][conf.hyp, conf.peak], totals[1][conf.hyp, conf.peak])
                indications.append(Indication(line=line, segment=index, close=conf.close, hyp=conf.hyp,
                                              timing=conf.timing, peak=conf.peak, phase=phase))

        replays, events = self.schedule(stim, segments, indications)
        replies = self.replies(stim, segments, indications, events)
        return Result(indications=indications, replays=replays, replies=replies, segments=segments,
                      metrics=metrics_all, frame_config=configs, events=events)

    def check_variants(self, stim, segment, metrics, threshold, enable, found):
        reference = [(c.close, c.hyp, c.peak) for c in found]
        offsets = [0]
        if np.any(stim.hold):
            offsets = list(range(-1, 9))
        for offset in offsets:
            for early in (False, True):
                restart = ~enable | self.hold_per_frame(stim, segment, offset)
                other = sequence(metrics, threshold, restart, arm_in_restart_frame=early)
                if [(c.close, c.hyp, c.peak) for c in other] != reference:
                    raise Ambiguous(
                        f"segment from line {segment.lines[0] if len(segment.lines) else -1}: "
                        f"result changes with hold offset {offset}, early arming {early}: "
                        f"{reference} against {[(c.close, c.hyp, c.peak) for c in other]}")

    # REPLAY SCHEDULE
    def schedule(self, stim, segments, indications):
        replays = []
        events = []
        busy_low = -1.0
        busy_high = -1.0
        duty = RANDOM_READY_DUTY if stim.ready_random else 1.0
        stalls = {stall.replay: stall for stall in stim.stalls}

        def pace(beats):
            return beats / (CORE_CYCLES_PER_LINE * duty)

        for ind in indications:
            segment = segments[ind.segment]
            line = ind.line
            events.append(Event(line + EVENT_WINDOW[0], line + EVENT_WINDOW[1], "detect"))
            events.append(Event(line + PHASE_WINDOW[0], line + PHASE_WINDOW[1], "phase",
                                (ind.hyp << 16) | ind.phase))
            if line <= busy_low:
                events.append(Event(line + EVENT_WINDOW[0], line + EVENT_WINDOW[1], "missed"))
                continue
            if line <= busy_high:
                raise Ambiguous(f"indication at line {line} may or may not find the replay running")

            length = LAG[ind.hyp] + WINDOW[ind.hyp]
            start = ind.peak - length + 1
            if start < 0:
                raise Ambiguous(f"replay at line {line} starts before sample 0")
            sample_lines = segment.lines[start:ind.peak + 1]
            replay = Replay(hyp=ind.hyp, timing=ind.timing, phase=ind.phase, length=length, peak=ind.peak,
                            first_line=int(sample_lines[0]), sample_lines=sample_lines)
            ind.replayed = True
            number = len(replays)
            replays.append(replay)
            reset_line = segment.end_line if segment.end_line < stim.lines else None

            stall = stalls.get(number)
            if stall is None:
                end_low = line + length / CORE_CYCLES_PER_LINE
                end_high = line + START_LINES + pace(length + 9)
                if reset_line is not None and reset_line <= end_high + 2:
                    if reset_line >= end_low - 2 or reset_line < line + START_LINES:
                        raise Ambiguous(f"reset at line {reset_line} near the start or end of a replay")
                    self.reset_end(replay, segment, 0, length - 1, events, reset_line)
                    busy_low, busy_high = reset_line - 2, reset_line + ACCEPT_EDGE + 4
                else:
                    busy_low, busy_high = end_low - 2, end_high + 2
                continue

            stall_on = line + START_LINES + pace(stall.beat + 9)
            if stall.release <= stall_on + 2:
                raise Ambiguous(f"stall of replay {number} released before beat {stall.beat} can be offered")
            unread_low = start + stall.beat + 1
            unread_high = unread_low + READ_AHEAD
            abort_low = self.line_of(segment, unread_low + OVERWRITE_AGE + 1)
            abort_high = self.line_of(segment, unread_high + OVERWRITE_AGE + 1)
            if reset_line is not None and reset_line <= stall.release + 2 and reset_line >= stall_on - 2:
                if reset_line <= stall_on + 2:
                    raise Ambiguous(f"reset at line {reset_line} before beat {stall.beat} is offered")
                if abort_low is not None and abort_low <= reset_line + 2:
                    raise Ambiguous(f"reset at line {reset_line} races the overwrite abort")
                self.reset_end(replay, segment, stall.beat, stall.beat + READ_AHEAD + 2, events, reset_line)
                busy_low, busy_high = reset_line - 2, max(stall.release, reset_line + ACCEPT_EDGE) + START_LINES
                continue
            if abort_high is not None and abort_high + 2 < stall.release:
                replay.ending = "abort"
                replay.abort_min = stall.beat
                replay.abort_max = min(stall.beat + READ_AHEAD + 2, length - 1)
                events.append(Event(abort_low - 2, abort_high + 4, "aborted"))
                busy_low, busy_high = abort_low - 2, stall.release + START_LINES
                continue
            if abort_low is not None and stall.release + 2 >= abort_low:
                raise Ambiguous(f"stall of replay {number} released near the overwrite limit")
            end_low = stall.release + (length - stall.beat) / CORE_CYCLES_PER_LINE
            end_high = stall.release + START_LINES + pace(length - stall.beat + 9)
            if reset_line is not None and line - 2 <= reset_line <= end_high + 2:
                raise Ambiguous(f"reset at line {reset_line} during a stalled replay outside the stall")
            busy_low, busy_high = end_low - 2, end_high + 2
        return replays, events

    @staticmethod
    def line_of(segment, sample):
        if sample < len(segment.lines):
            return int(segment.lines[sample])
        return None

    @staticmethod
    def reset_end(replay, segment, low, high, events, reset_line):
        if segment.end_core:
            replay.ending = "vanish"
        else:
            replay.ending = "abort"
            events.append(Event(reset_line - 2, reset_line + ACCEPT_EDGE + 4, "aborted"))
        replay.abort_min = low
        replay.abort_max = min(high, replay.length - 1)

    # CONFIGURATION
    def replies(self, stim, segments, indications, events):
        for segment in segments:
            for line in segment.lines:
                drops = bin(int(stim.tag[line]) & 0xFE).count("1")
                if drops:
                    events.append(Event(line + DROP_WINDOW[0], line + DROP_WINDOW[1], "drop", drops))

        affects = {
            "detect": {REG_DETECTS},
            "phase": {REG_PHASE},
            "missed": {REG_STATUS},
            "aborted": {REG_STATUS},
            "drop": {REG_DROPS},
        }
        ordered = sorted(events, key=lambda event: event.high)
        core_resets = [j for j in range(stim.lines) if not stim.rst_n[j] and (j == 0 or stim.rst_n[j - 1])]

        operations = []
        for segment in segments:
            for line in segment.lines:
                if stim.tag[line] & 1:
                    operations.append(int(line))

        replies = []
        registers = {}
        applied = 0
        group_seen = False
        reply_drop_open = False

        def reset_registers():
            registers.update(enable=0, threshold=THRESHOLD_RESET, rho=0, status=0, phase=0,
                             drops=0, detects=0)

        reset_registers()
        reset_index = 0
        for line in operations:
            while reset_index < len(core_resets) and core_resets[reset_index] < line:
                reset_registers()
                group_seen = False
                reply_drop_open = False
                while applied < len(ordered) and ordered[applied].high < core_resets[reset_index]:
                    applied += 1
                reset_index += 1
            while applied < len(ordered) and ordered[applied].high < line:
                self.apply(registers, ordered[applied])
                applied += 1

            word = int(stim.data[line, 0])
            op, address, value = word >> 30, (word >> 24) & 0x3F, word & 0xFFFFFF
            touched = address if op in (OP_READ, OP_WRITE) else None
            changing_phase = None
            if touched is not None:
                for event in ordered[applied:]:
                    if event.low <= line <= event.high and touched in affects[event.kind]:
                        if op == OP_WRITE and touched != REG_STATUS:
                            continue
                        # A read of PHASE while a new phase is computed may see
                        # the old or the new pair, but never a mix of the two.
                        if op == OP_READ and event.kind == "phase" and changing_phase is None:
                            changing_phase = event
                            continue
                        raise Ambiguous(f"line {line}: access to register {touched:#x} "
                                        f"inside the window of a {event.kind} event")

            if op == OP_WRITE:
                if address == REG_CTRL:
                    registers["enable"] = value & 1
                elif address == REG_THRESHOLD:
                    registers["threshold"] = value
                elif address == REG_RHO:
                    registers["rho"] = value & 0xFF
                elif address == REG_STATUS:
                    registers["status"] &= ~value & 0xF
                    if value & STATUS_REPLY_DROP:
                        reply_drop_open = False
            elif op == OP_READ and changing_phase is not None:
                if line in stim.droppable:
                    raise Ambiguous(f"line {line}: droppable read of PHASE while it changes")
                replies.append(Reply(line=line, word=reply_word(address, changing_phase.value), kind=4,
                                     alternative=reply_word(address, self.read(registers, address))))
            elif op == OP_READ:
                kind = 0
                if line in stim.droppable:
                    kind = 1
                    group_seen = True
                    reply_drop_open = True
                elif group_seen and address == REG_DROPS:
                    kind = 2
                elif reply_drop_open and address == REG_STATUS:
                    kind = 3
                replies.append(Reply(line=line, word=reply_word(address, self.read(registers, address)),
                                     kind=kind))
        return replies

    @staticmethod
    def apply(registers, event):
        if event.kind == "detect":
            registers["detects"] = (registers["detects"] + 1) & 0xFFFFFF
        elif event.kind == "phase":
            registers["phase"] = event.value
        elif event.kind == "missed":
            registers["status"] |= STATUS_MISSED
        elif event.kind == "aborted":
            registers["status"] |= STATUS_ABORTED
        elif event.kind == "drop":
            low = registers["drops"] & 0xFF
            low = min(255, low + event.value)
            registers["drops"] = (registers["drops"] & 0xFF00) | low

    @staticmethod
    def read(registers, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return registers["enable"] & 1
        if address == REG_THRESHOLD:
            return registers["threshold"] & 0xFFFFFF
        if address == REG_RHO:
            return registers["rho"] & 0xFF
        if address == REG_STATUS:
            return registers["status"] & 0xF
        if address == REG_PHASE:
            return registers["phase"] & 0x7FFFF
        if address == REG_DROPS:
            return registers["drops"] & 0xFFFF
        if address == REG_DETECTS:
            return registers["detects"] & 0xFFFFFF
        return 0

    # REPLAY BEATS
    @staticmethod
    def sample_beat(stim, line):
        beat = 0
        tag = int(stim.tag[line])
        for antenna in range(stim.data.shape[1]):
            if not (tag >> antenna) & 1:
                beat |= int(stim.data[line, antenna]) << (32 * antenna)
        return beat
