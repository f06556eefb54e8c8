import math
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import mpd_model as mpd  # noqa: E402
import make_cases  # noqa: E402

MIN = mpd.METRIC_MIN


# WINDOW SUMS
def brute_sums(i, q, lag, window):
    count, antennas = i.shape
    out = np.zeros((3, count, antennas), dtype=object)
    for a in range(antennas):
        for n in range(count):
            total = [0, 0, 0]
            for k in range(n - window + 1, n + 1):
                if k < 0:
                    continue
                ai, aq = int(i[k, a]), int(q[k, a])
                bi, bq = (int(i[k - lag, a]), int(q[k - lag, a])) if k - lag >= 0 else (0, 0)
                total[0] += (ai * bi + aq * bq) >> 3
                total[1] += (aq * bi - ai * bq) >> 3
                total[2] += (ai * ai + aq * aq + bi * bi + bq * bq) >> 3
            out[:, n, a] = total
    return out


def test_window_sums_match_definition():
    rng = np.random.default_rng(7)
    count = 2048 + 700
    i = rng.integers(-32768, 32768, (count, 2))
    q = rng.integers(-32768, 32768, (count, 2))
    corr_i, corr_q, energy = mpd.window_sums(i, q)
    for hyp in (0, 4):
        expected = brute_sums(i, q, mpd.LAG[hyp], mpd.WINDOW[hyp])
        for n in (0, 5, 63, 64, 511, 512, 600, 2047, 2048, 2100, count - 1):
            for a in range(2):
                assert corr_i[hyp, n, a] == mpd.wrap_int(int(expected[0, n, a]), 40)
                assert corr_q[hyp, n, a] == mpd.wrap_int(int(expected[1, n, a]), 40)
                assert energy[hyp, n, a] == mpd.wrap_int(int(expected[2, n, a]), 40)


def test_products_round_towards_minus_infinity():
    p_i, p_q, energy = mpd.products(np.array([[0], [-3]]), np.array([[0], [0]]), 1)
    assert p_i[1, 0] == 0
    p_i, p_q, energy = mpd.products(np.array([[3], [-3]]), np.array([[0], [0]]), 1)
    assert p_i[1, 0] == (-9) >> 3 == -2
    assert energy[1, 0] == 18 >> 3


def test_single_pipe_zeroes_h0():
    rng = np.random.default_rng(3)
    i = rng.integers(-1000, 1000, (800, 1))
    q = rng.integers(-1000, 1000, (800, 1))
    corr_i, corr_q, energy = mpd.window_sums(i, q, mul_pipes=1)
    assert not corr_i[0].any() and not energy[0].any()
    assert energy[1].any()


# METRIC
def test_metric_formula():
    gi = np.array([1000, -1000, 0, 1 << 41])
    gq = np.array([-400, 400, 0, 1 << 41])
    energy = np.array([800, 800, 64, 0])
    m = mpd.metric(gi, gq, energy, 64)
    mag = 1000 + (400 >> 2) + (400 >> 3)
    assert m[0] == (2 * mag - (64 * 800 >> 8) + 32) >> 6
    assert m[1] == m[0]
    assert m[2] == (0 - 16 + 32) >> 6
    assert m[3] == mpd.METRIC_MAX


def test_metric_saturates_negative():
    m = mpd.metric(np.array([0]), np.array([0]), np.array([(1 << 42) - 1]), 255)
    assert m[0] == MIN


def test_threshold_field():
    assert mpd.threshold_value(0x7FFFFF) == 0x7FFFFFFF
    assert mpd.threshold_value(0x800000) == -(1 << 31) + 0xFF
    assert mpd.threshold_value(0) == 0xFF


# CORDIC
@pytest.mark.parametrize("angle", np.linspace(-math.pi + 0.01, math.pi - 0.01, 41))
def test_cordic_follows_atan2(angle):
    radius = 3e11
    x, y = int(radius * math.cos(angle)), int(radius * math.sin(angle))
    phase = mpd.cordic_phase(x, y)
    phase = phase - 65536 if phase >= 32768 else phase
    expected = angle * 32768 / math.pi
    assert abs(phase - expected) < 8


def test_cordic_angles_table():
    table = tuple(round(math.atan(2.0 ** -i) * 32768 / math.pi) for i in range(16))
    assert table == mpd.CORDIC_ANGLES


# SEQUENCER
def run_sequence(columns, threshold=100, restart=None, trace=None):
    metrics = np.array(columns, dtype=np.int64).T
    count = metrics.shape[1]
    limit = np.full(count, threshold, dtype=np.int64)
    restart = np.zeros(count, dtype=bool) if restart is None else restart
    return mpd.sequence(metrics, limit, restart, trace=trace)


def flat(count, value=0):
    return [[value] * mpd.HYPS for _ in range(count)]


def test_lower_slot_wins_a_tie_in_a_frame():
    frames = flat(3000)
    frames[1000] = [0, 0, 500, 500, 500]
    trace = mpd.SequencerTrace()
    run_sequence(frames, trace=trace)
    assert trace.winner[1000] == (2, 500, 1000)
    assert trace.first_peaks[0] == (1000 + 128, 2, 1000)


def test_incumbent_keeps_a_tie_across_frames():
    frames = flat(3000)
    frames[1000] = [0, 0, 0, 500, 0]
    frames[1001] = [0, 0, 0, 0, 500]
    frames[1002] = [0, 0, 0, 500, 0]
    trace = mpd.SequencerTrace()
    run_sequence(frames, trace=trace)
    assert trace.winner[1002] == (3, 500, 1000)


def test_rewrite_needs_a_strictly_greater_metric():
    frames = flat(3000)
    frames[1000] = [0, 0, 0, 500, 0]
    frames[1100] = [0, 0, 0, 500, 0]
    trace = mpd.SequencerTrace()
    run_sequence(frames, trace=trace)
    assert trace.first_peaks[0] == (1256, 3, 1000)


def test_unarmed_hypothesis_is_not_taken():
    frames = flat(3000, 200)
    frames[10] = [200, 200, 200, 200, 300]
    trace = mpd.SequencerTrace()
    run_sequence(frames, trace=trace)
    assert trace.first_peaks == []


def confirmation_frames(offset, second=400):
    frames = flat(6000)
    frames[1000] = [0, 0, 0, 0, 300]
    frames[1000 + 2560 + offset] = [0, 0, 0, 0, second]
    return frames


@pytest.mark.parametrize("offset,confirmed", [(0, True), (127, True), (-127, True), (128, False), (-128, False)])
def test_confirmation_is_strictly_inside_the_window(offset, confirmed):
    found = run_sequence(confirmation_frames(offset))
    assert bool(found) == confirmed
    if confirmed:
        assert found[0].hyp == 4
        assert found[0].peak == 1000 + 2560 + offset
        assert found[0].timing == 2560 + 1000 + 128 - found[0].peak
        assert found[0].close == 1000 + 2560 + 128


def test_second_peak_may_be_weaker_than_the_first():
    found = run_sequence(confirmation_frames(3, second=250))
    assert found and found[0].value == 250


def test_second_peak_must_pass_the_threshold():
    assert not run_sequence(confirmation_frames(3, second=100))


def test_restart_drops_a_pending_confirmation():
    frames = confirmation_frames(0)
    restart = np.zeros(len(frames), dtype=bool)
    restart[3000] = True
    assert not run_sequence(frames, restart=restart)


def test_search_restarts_after_a_window():
    frames = confirmation_frames(0)
    frames[3700] = [0, 0, 0, 0, 200]
    trace = mpd.SequencerTrace()
    run_sequence(frames, trace=trace)
    assert trace.first_peaks[-1] == (3700 + 512, 4, 3700)


# CONFIGURATION AND REPLAY
def small_stimulus(lines=400):
    data = np.zeros((lines, 8), dtype=np.uint64)
    rst = np.ones(lines, dtype=bool)
    rst[:4] = False
    return mpd.Stimulus(data=data, valid=np.ones(lines, dtype=bool), tag=np.zeros(lines, dtype=np.uint8),
                        rst_n=rst, fe_rst_n=rst.copy(), hold=np.zeros(lines, dtype=bool))


def test_acceptance_rule():
    stim = small_stimulus()
    with pytest.raises(mpd.Ambiguous):
        mpd.segments_of(stim)
    stim.valid[4:4 + mpd.ACCEPT_EDGE - 1] = False
    segments = mpd.segments_of(stim)
    assert segments[0].lines[0] == 4 + mpd.ACCEPT_EDGE - 1


def put(stim, line, op, address, data=0):
    stim.tag[line] |= 1
    stim.data[line, 0] = mpd.config_word(op, address, data)


def test_write_applies_from_the_next_sample():
    stim = small_stimulus()
    stim.valid[4:19] = False
    put(stim, 100, mpd.OP_WRITE, mpd.REG_THRESHOLD, 0x123)
    put(stim, 101, mpd.OP_READ, mpd.REG_THRESHOLD)
    model = mpd.Model(mul_pipes=2)
    segments = mpd.segments_of(stim)
    enable, threshold, rho = model.frame_config(stim, segments)[0]
    n = int(np.searchsorted(segments[0].lines, 100))
    assert threshold[n] == 0x7FFFFFFF
    assert threshold[n + 1] == (0x123 << 8) | 0xFF
    result = model.run(stim)
    assert [reply.word for reply in result.replies] == [mpd.reply_word(mpd.REG_THRESHOLD, 0x123)]


def test_registers_and_ignored_operations():
    stim = small_stimulus()
    stim.valid[4:19] = False
    put(stim, 100, mpd.OP_WRITE, mpd.REG_ID, 5)
    put(stim, 101, mpd.OP_READ, mpd.REG_ID)
    put(stim, 102, 3, mpd.REG_ID)
    put(stim, 103, 0, mpd.REG_ID)
    put(stim, 104, mpd.OP_WRITE, mpd.REG_CTRL, 0xFFFFFF)
    put(stim, 105, mpd.OP_READ, mpd.REG_CTRL)
    put(stim, 106, mpd.OP_READ, 0x30)
    stim.tag[200] |= 0x06
    put(stim, 210, mpd.OP_READ, mpd.REG_DROPS)
    result = mpd.Model(mul_pipes=2).run(stim)
    assert [reply.word for reply in result.replies] == [
        mpd.reply_word(mpd.REG_ID, mpd.ID_VALUE),
        mpd.reply_word(mpd.REG_CTRL, 1),
        mpd.reply_word(0x30, 0),
        mpd.reply_word(mpd.REG_DROPS, 2),
    ]


def test_read_near_a_drop_is_refused():
    stim = small_stimulus()
    stim.valid[4:19] = False
    stim.tag[200] |= 0x02
    put(stim, 201, mpd.OP_READ, mpd.REG_DROPS)
    with pytest.raises(mpd.Ambiguous):
        mpd.Model(mul_pipes=2).run(stim)


def test_tagged_positions_read_as_zero():
    stim = small_stimulus()
    stim.data[50] = 0x12345678
    stim.tag[50] = 0x05
    beat = mpd.Model.sample_beat(stim, 50)
    assert beat == sum(0x12345678 << (32 * a) for a in (1, 3, 4, 5, 6, 7))


# CASES
def test_mul_pipes_from_package():
    assert mpd.mul_pipes_from_package() == 2


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_committed_cases_match_the_generator(name):
    builder, expectations = make_cases.CASES[name]()
    stim, result = make_cases.finish(builder, expectations)
    folder = ROOT / "tests" / "cases" / name
    stored = [line for line in (folder / "expect.hex").read_text().splitlines() if not line.startswith("//")]
    assert stored == make_cases.expect_lines(result, stim)
    stored = [line for line in (folder / "stim.hex").read_text().splitlines() if not line.startswith("//")]
    assert stored == make_cases.stim_lines(stim)
