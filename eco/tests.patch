--- a/model/mpd_model.py
+++ b/model/mpd_model.py
@@ -46,6 +46,10 @@
 OVERWRITE_AGE = 4000
 ACCEPT_EDGE = 16
 
+# HYSTERESIS
+# Shift of the winner's bias for each value of CTRL[2:1]; 0 stores the metric.
+HYSTERESIS_SHIFT = (None, 5, 4, 3)
+
 CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
 
 # Event windows in front-end lines, relative to the line of the sample that
@@ -189,6 +193,14 @@
 
 
 # SEQUENCER
+def biased(value, hysteresis):
+    """Stored winner value: the metric raised by its magnitude shifted down,
+    exact and not saturated."""
+    if hysteresis == 0:
+        return value
+    return value + (abs(value) >> HYSTERESIS_SHIFT[hysteresis])
+
+
 @dataclass
 class Confirmation:
     close: int
@@ -206,15 +218,18 @@
     windows: list = field(default_factory=list)
 
 
-def sequence(metrics, threshold, restart, arm_in_restart_frame=False, trace=None):
+def sequence(metrics, threshold, restart, arm_in_restart_frame=False, trace=None, hysteresis=None):
     """Run the sequencer over one ingest segment.
 
-    metrics is (HYPS, samples); threshold and restart are per frame. The flag
+    metrics is (HYPS, samples); threshold, restart and hysteresis are per
+    frame, and no hysteresis means the field is 0 throughout. The flag
     arm_in_restart_frame selects the reading in which the slots of a frame
     that restarts may still arm their hypothesis. The contract does not fix
     that point, so cases are built to give the same result either way.
     """
     count = metrics.shape[1]
+    if hysteresis is None:
+        hysteresis = np.zeros(count, dtype=np.int64)
     confirmations = []
     armed = [False] * HYPS
     peak_value = [METRIC_MIN] * HYPS
@@ -285,7 +300,7 @@
                 take = value > limit and (not winner_valid or value > winner_value)
             if take:
                 winner_valid = True
-                winner_value = value
+                winner_value = biased(value, int(hysteresis[n]))
                 winner_hyp = hyp
                 winner_sample = n
                 peak_value[hyp] = value
@@ -442,8 +457,10 @@
 
 # MODEL
 class Model:
-    def __init__(self, mul_pipes=None):
+    def __init__(self, mul_pipes=None, hysteresis=True):
         self.mul_pipes = mul_pipes_from_package() if mul_pipes is None else mul_pipes
+        # The base revision has no CTRL[2:1] field, which reads as zero there.
+        self.hysteresis = hysteresis
 
     def samples(self, stim, segment):
         words = stim.data[segment.lines].astype(np.int64)
@@ -456,33 +473,40 @@
         return i, q
 
     def frame_config(self, stim, segments):
-        """Per-frame enable, threshold and rho, with writes applied from the next sample."""
+        """Per-frame enable, threshold, rho and hysteresis field, with writes
+        applied from the next sample."""
         registers = None
         configs = []
         for segment in segments:
             if registers is None or segment.core_reset:
-                registers = {"enable": 0, "threshold": THRESHOLD_RESET, "rho": 0}
+                registers = {"enable": 0, "threshold": THRESHOLD_RESET, "rho": 0, "hysteresis": 0}
             count = len(segment.lines)
             enable = np.zeros(count, dtype=bool)
             threshold = np.zeros(count, dtype=np.int64)
             rho = np.zeros(count, dtype=np.int64)
+            hysteresis = np.zeros(count, dtype=np.int64)
             for n, line in enumerate(segment.lines):
                 enable[n] = bool(registers["enable"])
                 threshold[n] = threshold_value(registers["threshold"])
                 rho[n] = registers["rho"]
+                hysteresis[n] = registers["hysteresis"]
                 if stim.tag[line] & 1:
                     word = int(stim.data[line, 0])
                     op, address, value = word >> 30, (word >> 24) & 0x3F, word & 0xFFFFFF
                     if op == OP_WRITE:
                         if address == REG_CTRL:
                             registers["enable"] = value & 1
+                            registers["hysteresis"] = self.field(value)
                         elif address == REG_THRESHOLD:
                             registers["threshold"] = value
                         elif address == REG_RHO:
                             registers["rho"] = value & 0xFF
-            configs.append((enable, threshold, rho))
+            configs.append((enable, threshold, rho, hysteresis))
         return configs
 
+    def field(self, ctrl):
+        return (ctrl >> 1) & 3 if self.hysteresis else 0
+
     def hold_per_frame(self, stim, segment, offset):
         lines = np.minimum(segment.lines + offset, stim.lines - 1)
         return stim.hold[lines]
@@ -493,7 +517,7 @@
         metrics_all = []
         indications = []
         totals_all = []
-        for index, (segment, (enable, threshold, rho)) in enumerate(zip(segments, configs)):
+        for index, (segment, (enable, threshold, rho, hysteresis)) in enumerate(zip(segments, configs)):
             if len(segment.lines) == 0:
                 metrics_all.append(np.zeros((HYPS, 0), dtype=np.int64))
                 totals_all.append(None)
@@ -505,9 +529,9 @@
             totals_all.append(totals)
 
             restart = ~enable | self.hold_per_frame(stim, segment, 0)
-            found = sequence(metrics, threshold, restart)
+            found = sequence(metrics, threshold, restart, hysteresis=hysteresis)
             if check_margins:
-                self.check_variants(stim, segment, metrics, threshold, enable, found)
+                self.check_variants(stim, segment, metrics, threshold, enable, hysteresis, found)
             for conf in found:
                 line = int(segment.lines[conf.close])
                 if segment.end_line < stim.lines and line >= segment.end_line - RESET_EDGE_WINDOW:
@@ -521,7 +545,7 @@
         return Result(indications=indications, replays=replays, replies=replies, segments=segments,
                       metrics=metrics_all, frame_config=configs, events=events)
 
-    def check_variants(self, stim, segment, metrics, threshold, enable, found):
+    def check_variants(self, stim, segment, metrics, threshold, enable, hysteresis, found):
         reference = [(c.close, c.hyp, c.peak) for c in found]
         offsets = [0]
         if np.any(stim.hold):
@@ -529,7 +553,8 @@
         for offset in offsets:
             for early in (False, True):
                 restart = ~enable | self.hold_per_frame(stim, segment, offset)
-                other = sequence(metrics, threshold, restart, arm_in_restart_frame=early)
+                other = sequence(metrics, threshold, restart, arm_in_restart_frame=early,
+                                 hysteresis=hysteresis)
                 if [(c.close, c.hyp, c.peak) for c in other] != reference:
                     raise Ambiguous(
                         f"segment from line {segment.lines[0] if len(segment.lines) else -1}: "
@@ -663,8 +688,8 @@
         reply_drop_open = False
 
         def reset_registers():
-            registers.update(enable=0, threshold=THRESHOLD_RESET, rho=0, status=0, phase=0,
-                             drops=0, detects=0)
+            registers.update(enable=0, hysteresis=0, threshold=THRESHOLD_RESET, rho=0, status=0,
+                             phase=0, drops=0, detects=0)
 
         reset_registers()
         reset_index = 0
@@ -700,6 +725,7 @@
             if op == OP_WRITE:
                 if address == REG_CTRL:
                     registers["enable"] = value & 1
+                    registers["hysteresis"] = self.field(value)
                 elif address == REG_THRESHOLD:
                     registers["threshold"] = value
                 elif address == REG_RHO:
@@ -747,7 +773,7 @@
         if address == REG_ID:
             return ID_VALUE
         if address == REG_CTRL:
-            return registers["enable"] & 1
+            return (registers["enable"] & 1) | (registers["hysteresis"] << 1)
         if address == REG_THRESHOLD:
             return registers["threshold"] & 0xFFFFFF
         if address == REG_RHO:
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 import argparse
 import sys
+from dataclasses import dataclass
 from pathlib import Path
 
 import numpy as np
@@ -210,10 +211,11 @@
     seg = segments[segment]
     i, q = model.samples(stim, seg)
     totals = mpd.combine(*mpd.window_sums(i, q, model.mul_pipes))
-    enable, threshold, rho = configs[segment]
+    enable, threshold, rho, hysteresis = configs[segment]
     metrics = mpd.metric(*totals, rho[None, :])
     trace = mpd.SequencerTrace()
-    mpd.sequence(metrics, threshold, ~enable | model.hold_per_frame(stim, seg, 0), trace=trace)
+    mpd.sequence(metrics, threshold, ~enable | model.hold_per_frame(stim, seg, 0), trace=trace,
+                 hysteresis=hysteresis)
     return seg, metrics, trace
 
 
@@ -335,14 +337,15 @@
     sum of one hypothesis."""
     model = mpd.Model()
     segments = mpd.segments_of(stim)
-    enable, threshold, rho = model.frame_config(stim, segments)[segment]
+    enable, threshold, rho, hysteresis = model.frame_config(stim, segments)[segment]
     seg = segments[segment]
     i, q = model.samples(stim, seg)
     corr_i, corr_q, energy = mpd.window_sums(i, q, model.mul_pipes)
     lost = (energy[hyp, :, 0] & ((1 << mpd.SUM_W) - 1)) & ~(1 << bit)
     energy[hyp, :, 0] = mpd.wrap(lost, mpd.SUM_W)
     metrics = mpd.metric(*mpd.combine(corr_i, corr_q, energy), rho[None, :])
-    return mpd.sequence(metrics, threshold, ~enable | model.hold_per_frame(stim, seg, 0))
+    return mpd.sequence(metrics, threshold, ~enable | model.hold_per_frame(stim, seg, 0),
+                        hysteresis=hysteresis)
 
 
 # ENERGY FAULTS
@@ -396,7 +399,7 @@
     fault, or of the model itself for None."""
     model = mpd.Model()
     segments = mpd.segments_of(stim)
-    enable, threshold, rho = model.frame_config(stim, segments)[segment]
+    enable, threshold, rho, hysteresis = model.frame_config(stim, segments)[segment]
     seg = segments[segment]
     i, q = model.samples(stim, seg)
     corr_i, corr_q, energy = mpd.window_sums(i, q, model.mul_pipes)
@@ -406,7 +409,8 @@
             if mpd.LAG[hyp] == fault[0] and np.any(energy[hyp]):
                 energy[hyp, :, 0] = mpd.wrap(mpd.moving_sum(terms, mpd.WINDOW[hyp]), mpd.SUM_W)
     metrics = mpd.metric(*mpd.combine(corr_i, corr_q, energy), rho[None, :])
-    return mpd.sequence(metrics, threshold, ~enable | model.hold_per_frame(stim, seg, 0))
+    return mpd.sequence(metrics, threshold, ~enable | model.hold_per_frame(stim, seg, 0),
+                        hysteresis=hysteresis)
 
 
 def bit_burst(rng, length, magnitude_i, magnitude_q, faults):
@@ -685,6 +689,347 @@
     return b, {"indications": None}
 
 
+# HYSTERESIS CHANGE
+# The case is built from single-sample pulses on silent lines. A pulse of
+# value u with 256 on the same antenna one lag earlier adds 32u to every
+# correlation sum of that lag whose window holds it, so at zero weight it
+# lifts those metrics by exactly u. Legacy and HE pulses ride their own
+# antennas, which keeps the two families' metrics apart.
+PULSE_REFERENCE = 256
+TRIM_REFERENCE = 64
+LEGACY_ANTENNA = 1
+HE_ANTENNAS = (2, 3)
+LEGACY_TRIM_ANTENNA = 4
+HE_TRIM_ANTENNA = 5
+FLOOR_ANTENNAS = (6, 7)
+FULL_SCALE_ANTENNAS = (4, 5, 6, 7)
+CONFIRM_VALUE = 1000
+HYSTERESIS_LINES = 12700
+
+# Thresholds of the searches, as THRESHOLD fields
+SMALL_THRESHOLD = 0x000001        # T = 511
+REVIEW_THRESHOLD = 0x000002       # T = 767
+FULL_SCALE_THRESHOLD = 0x100000   # T = 2^28 + 255
+NEGATIVE_THRESHOLD = 0xFFFFF8     # T = -1793
+
+# Full-scale searches: h0 ramps to a metric whose biased value overflows
+# 32 bits at every non-zero field, and h1 then saturates
+FULL_SCALE_LEVEL = 32519
+FULL_SCALE_RISE = 22360
+FULL_SCALE_WINNER = 2114970720
+
+# Negative searches: half weight and a floor of energy without correlation
+FLOOR_WEIGHT = 128
+FLOOR_LEVEL = 160
+FLOOR_LEAD = 600
+FLOOR_TAIL = 200
+
+
+@dataclass
+class Search:
+    name: str
+    start: int
+    hyp: int
+    first: int
+    peak: int
+    base_differs: bool
+    values: list  # (line, hypothesis, metric) that the search relies on
+
+
+def pulse(b, line, lag, value, antenna, reference=PULSE_REFERENCE):
+    """A pulse in the I part and its reference one lag earlier."""
+    for where, sample in ((line - lag, reference), (line, value)):
+        if b.signal[where, antenna] != 0:
+            raise ValueError(f"{b.name}: pulse at line {line} meets another sample on antenna {antenna}")
+        b.signal[where, antenna] = sample
+
+
+def confirm(b, plan, search, antenna=LEGACY_ANTENNA):
+    """A pulse on the centre of the confirmation window of the search's
+    planned first peak. It returns the line on which the window closes."""
+    pulse(b, search.peak, mpd.LAG[search.hyp], CONFIRM_VALUE, antenna)
+    plan.append(search)
+    return search.peak + mpd.WINDOW[search.hyp] // 4
+
+
+def planned(name, start, hyp, first, base_differs, values):
+    """A search from line start that must end with hypothesis hyp's first
+    peak on line first."""
+    return Search(name, start, hyp, first, first + mpd.LAG[hyp] + mpd.WINDOW[hyp], base_differs, values)
+
+
+def set_field(b, line, field):
+    b.write(line, mpd.REG_CTRL, (field << 1) | 1)
+    b.read(line + 1, mpd.REG_CTRL)
+
+
+def full_scale_search(b, plan, start, field):
+    """h0 ramps over 64 lines to FULL_SCALE_WINNER and wins. h1 also holds a
+    later burst and saturates. Only with the field at 0 does h1 take over, since
+    the biased value exceeds full scale at every other setting."""
+    antennas = list(FULL_SCALE_ANTENNAS)
+
+    def burst(line, length, level):
+        values = (b.rng.choice([-1, 1], (length, len(antennas)))
+                  + 1j * b.rng.choice([-1, 1], (length, len(antennas)))) * level
+        for where in (line - 512, line):
+            if np.any(b.signal[where:where + length, antennas]):
+                raise ValueError(f"{b.name}: full-scale burst at line {line} meets another one")
+            b.signal[where:where + length, antennas] = values
+
+    burst(start, 64, FULL_SCALE_LEVEL)
+    burst(start + 64, 16, FULL_SCALE_RISE)
+    values = [(start + 63, 0, FULL_SCALE_WINNER), (start + 66, 1, mpd.METRIC_MAX)]
+    name = f"full scale, field {field}"
+    if field == 0:
+        # h1 saturates on the third line of the later burst, and the copy
+        # of both bursts one symbol later saturates it on its centre
+        search = planned(name, start - 20, 1, start + 66, False, values)
+        burst(start + 640, 64, FULL_SCALE_LEVEL)
+        burst(start + 704, 16, FULL_SCALE_RISE)
+        plan.append(search)
+        return search.peak + 32
+    search = planned(name, start - 20, 0, start + 63, True, values)
+    burst(search.peak - 31, 32, FULL_SCALE_LEVEL)
+    plan.append(search)
+    return search.peak + 16
+
+
+def exact_search(b, plan, start, field, value):
+    """An HE winner of the given value, then in one frame h0 exactly on its
+    biased value, which must not take over, and h1 one above it, which must."""
+    biased = mpd.biased(value, field)
+    pulse(b, start, mpd.LAG[2], value, HE_ANTENNAS[0])
+    pulse(b, start - 60, mpd.LAG[0], 1, LEGACY_ANTENNA)
+    pulse(b, start + 10, mpd.LAG[0], biased, LEGACY_ANTENNA)
+    values = [(start, 2, value), (start + 10, 0, biased), (start + 10, 1, biased + 1)]
+    return confirm(b, plan, planned(f"exact, field {field}", start - 80, 1, start + 10, False, values))
+
+
+def held_search(b, plan, start):
+    """A winner written with the field at 3 keeps its biased value after the
+    field is written to 0, so a challenger below that value stays out."""
+    pulse(b, start, mpd.LAG[0], 800, LEGACY_ANTENNA)
+    set_field(b, start + 10, 0)
+    pulse(b, start + 20, mpd.LAG[2], 850, HE_ANTENNAS[0])
+    values = [(start, 0, 800), (start + 20, 2, 850)]
+    return confirm(b, plan, planned("field 3 to 0 while held", start - 80, 0, start, True, values))
+
+
+def write_frame_search(b, plan, start):
+    """A rewrite in the frame that carries the write of field 3 still uses
+    field 0, so h1 one above it takes over."""
+    pulse(b, start, mpd.LAG[2], 700, HE_ANTENNAS[0])
+    pulse(b, start + 10, mpd.LAG[2], 100, HE_ANTENNAS[1])
+    set_field(b, start + 10, 3)
+    pulse(b, start - 50, mpd.LAG[0], 1, LEGACY_ANTENNA)
+    pulse(b, start + 20, mpd.LAG[0], 800, LEGACY_ANTENNA)
+    values = [(start + 10, 2, 800), (start + 20, 0, 800), (start + 20, 1, 801)]
+    return confirm(b, plan, planned("rewrite on the write's frame", start - 80, 1, start + 20, False, values))
+
+
+def next_frame_search(b, plan, start):
+    """A rewrite in the frame after the write of field 3 uses it, so a
+    challenger between the metric and its biased value stays out."""
+    pulse(b, start, mpd.LAG[0], 700, LEGACY_ANTENNA)
+    set_field(b, start + 10, 3)
+    pulse(b, start + 11, mpd.LAG[0], 100, LEGACY_ANTENNA)
+    pulse(b, start + 20, mpd.LAG[2], 850, HE_ANTENNAS[0])
+    values = [(start, 0, 700), (start + 11, 0, 800), (start + 20, 2, 850)]
+    return confirm(b, plan, planned("rewrite after the write's frame", start - 80, 0, start + 11, True, values))
+
+
+def rising_search(b, plan, start):
+    """Design review case S1 with field 3 at threshold 767. h3 wins with 800,
+    rises to 890 within its bias and rewrites, and h4 at 901 stays out. h2
+    never passes the threshold, and h4 only beats h3 on the older pulse."""
+    antenna = HE_ANTENNAS[1]
+    for offset, value in ((0, 500), (130, 300), (150, 90), (300, 11)):
+        pulse(b, start + offset, mpd.LAG[3], value, antenna)
+    values = [(start + 130, 3, 800), (start + 150, 2, 390), (start + 150, 3, 890), (start + 300, 4, 901)]
+    return confirm(b, plan, planned("S1, incumbent rising", start - 80, 3, start + 150, True, values), antenna)
+
+
+def floor(b, start, stop):
+    """Energy on two antennas whose lag-512 products cancel, shorter than
+    2048 lines so that no lag-2048 product forms."""
+    if stop - start >= 2048:
+        raise ValueError(f"{b.name}: floor at line {start} is too long")
+    sign = np.where(((np.arange(start, stop) - start) // 512) % 2 == 0, 1, -1)
+    b.signal[start:stop, FLOOR_ANTENNAS[0]] = FLOOR_LEVEL
+    b.signal[start:stop, FLOOR_ANTENNAS[1]] = FLOOR_LEVEL * sign
+
+
+def negative_floor(b, start, stop):
+    """The floor of the negative searches from line start to stop. Every
+    hypothesis is armed on the silent lines before it. The threshold turns
+    negative only once the floor holds every metric far below it, since an
+    armed hypothesis above a negative threshold would take over at once."""
+    b.write(start - 10, mpd.REG_RHO, FLOOR_WEIGHT)
+    floor(b, start, stop)
+    b.write(start + 150, mpd.REG_THRESHOLD, NEGATIVE_THRESHOLD)
+
+
+def local_metric(b, hyp, line):
+    """Metric of one hypothesis on one line from the lines that it depends
+    on, at the floor's weight."""
+    low = line - mpd.LAG[4] - mpd.WINDOW[4] - 40
+    local = b.signal[low:line + 1].copy()
+    local[:, 0] = 0
+    i = np.clip(np.round(local.real), -32768, 32767).astype(np.int64)
+    q = np.clip(np.round(local.imag), -32768, 32767).astype(np.int64)
+    return int(mpd.metric(*mpd.combine(*mpd.window_sums(i, q)), FLOOR_WEIGHT)[hyp, -1])
+
+
+def tuned_pulse(b, line, hyp, target):
+    """A pulse with an equal reference, trimmed by a small one, that puts the
+    metric of hyp on the line exactly on target. Both lift the metric
+    monotonically over the ranges searched."""
+    lag = mpd.LAG[hyp]
+    antenna, trim = (LEGACY_ANTENNA, LEGACY_TRIM_ANTENNA) if hyp < 2 else (HE_ANTENNAS[0], HE_TRIM_ANTENNA)
+    for where in (line - lag, line):
+        if b.signal[where, antenna] != 0 or b.signal[where, trim] != 0:
+            raise ValueError(f"{b.name}: tuned pulse at line {line} meets another sample")
+    b.signal[line - lag, trim] = TRIM_REFERENCE
+
+    def lift(coarse, fine):
+        b.signal[line - lag, antenna] = coarse
+        b.signal[line, antenna] = coarse
+        b.signal[line, trim] = fine
+        return local_metric(b, hyp, line)
+
+    low, high = 0, 8000
+    while low < high:
+        middle = (low + high + 1) // 2
+        if lift(middle, 0) <= target:
+            low = middle
+        else:
+            high = middle - 1
+    for coarse in range(low, max(low - 4, -1), -1):
+        for fine in range(128):
+            value = lift(coarse, fine)
+            if value == target:
+                return
+            if value > target:
+                break
+    raise ValueError(f"{b.name}: no pulse puts h{hyp} on {target} at line {line}")
+
+
+def negative_rising_search(b, plan, start):
+    """Design review case S2 with field 3. h0 wins with -900 and rises to
+    -800 within its bias, so its biased value is -700. h2 exactly on -700
+    stays out. The low three bits of -800 are zero, so a missing carry in
+    the bias of a negative metric lets h2 in. The confirming pulse lies on
+    the floor too."""
+    search = planned("S2, negative winner rising", start - 100, 0, start + 20, True,
+                     [(start, 0, -900), (start + 20, 0, -800), (start + 40, 2, -700)])
+    search.values.append((search.peak, 0, -1000))
+    plan.append(search)
+    return search.values
+
+
+def negative_exact_search(b, plan, start):
+    """h2 wins with -803, whose biased value is -703. h0 exactly on it stays
+    out, and h0 one above it takes over. The floor ends before the
+    confirmation, and so does the weight."""
+    b.write(start + FLOOR_TAIL + 50, mpd.REG_RHO, 0)
+    search = planned("S2, negative exact", start - 30, 0, start + 80, False,
+                     [(start, 2, -803), (start + 70, 0, -703), (start + 80, 0, -702)])
+    return search.values, confirm(b, plan, search)
+
+
+def case_hysteresis():
+    b = Builder("hysteresis", 113, HYSTERESIS_LINES)
+    b.silence(FIRST_LINE, b.lines)
+    b.setup(FIRST_LINE, FULL_SCALE_THRESHOLD, 0)
+    b.read(FIRST_LINE + 3, mpd.REG_CTRL)
+    plan = []
+
+    # near full scale, every field value
+    start = 600
+    for field in range(4):
+        set_field(b, start - 100, field)
+        close = full_scale_search(b, plan, start, field)
+        start = close + 130
+
+    # field changes between and within searches
+    b.write(start - 100, mpd.REG_THRESHOLD, SMALL_THRESHOLD)
+    close = held_search(b, plan, start)
+    start = close + 120
+    close = write_frame_search(b, plan, start)
+    start = close + 120
+    set_field(b, start - 100, 0)
+    close = next_frame_search(b, plan, start)
+    start = close + 120
+
+    # exactly on the biased value and one above it
+    for field, value in ((1, 1001), (2, 1003)):
+        set_field(b, start - 100, field)
+        close = exact_search(b, plan, start, field, value)
+        start = close + 120
+
+    # incumbent rising within its bias, S1
+    set_field(b, start - 100, 3)
+    b.write(start - 20, mpd.REG_THRESHOLD, REVIEW_THRESHOLD)
+    close = rising_search(b, plan, start)
+
+    # negative threshold and winners, S2. The long wait of the S1
+    # confirmation keeps every window that the floor's searches read free
+    # of other pulses.
+    start = close + FLOOR_LEAD + 20
+    second = start + 760
+    negative_floor(b, start - FLOOR_LEAD, second + FLOOR_TAIL)
+    tuned = negative_rising_search(b, plan, start)
+    more, close = negative_exact_search(b, plan, second)
+    tuned += more
+    if close + 400 > b.lines:
+        raise ValueError(f"{b.name}: the last search closes at line {close}")
+
+    # The tuned pulses come last, once every other sample that their
+    # windows hold is in place.
+    for line, hyp, target in tuned:
+        tuned_pulse(b, line, hyp, target)
+    check_hysteresis(b, plan)
+    return b, {"indications": len(plan)}
+
+
+def check_hysteresis(b, plan):
+    """Every search ends in its planned first peak and indication, and the
+    metrics that it relies on hold in the whole case. Each search is also
+    run alone from a cleared sequencer, where the base revision must miss
+    its first peak exactly where the plan says so."""
+    stim = b.stimulus()
+    segment, metrics, trace = trace_first_peaks(stim)
+    for search in plan:
+        for line, hyp, target in search.values:
+            value = int(metrics[hyp, np.searchsorted(segment.lines, line)])
+            if value != target:
+                raise ValueError(f"{b.name}: h{hyp} is {value} on line {line}, planned {target}")
+    firsts = [(hyp, int(segment.lines[first])) for _, hyp, first in trace.first_peaks]
+    planned = [(search.hyp, search.first) for search in plan]
+    if firsts != planned:
+        raise ValueError(f"{b.name}: first peaks {firsts}, planned {planned}")
+    found = [(ind.hyp, int(segment.lines[ind.peak])) for ind in mpd.Model().run(stim, check_margins=False).indications]
+    if found != [(search.hyp, search.peak) for search in plan]:
+        raise ValueError(f"{b.name}: indications {found}")
+
+    enable, threshold, _, hysteresis = mpd.Model().frame_config(stim, [segment])[0]
+    for search in plan:
+        low = int(np.searchsorted(segment.lines, search.start))
+        high = int(np.searchsorted(segment.lines, search.peak))
+        restart = ~enable[low:high]
+        restart[0] = True
+        alone = {}
+        for revision, field in (("change", hysteresis[low:high]), ("base", None)):
+            local = mpd.SequencerTrace()
+            mpd.sequence(metrics[:, low:high], threshold[low:high], restart, trace=local, hysteresis=field)
+            alone[revision] = [(hyp, int(segment.lines[low + first])) for _, hyp, first in local.first_peaks[:1]]
+        if alone["change"] != [(search.hyp, search.first)]:
+            raise ValueError(f"{b.name}: search '{search.name}' alone gives {alone['change']}")
+        if (alone["base"] != alone["change"]) != search.base_differs:
+            raise ValueError(f"{b.name}: search '{search.name}' alone gives {alone['base']} in the base revision")
+
+
 CASES = {
     "workload": case_workload,
     "legacy": case_legacy,
@@ -698,6 +1043,7 @@
     "config": case_config,
     "stall": case_stall,
     "weaker": case_weaker,
+    "hysteresis": case_hysteresis,
 }
 
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -106,12 +106,14 @@
 
 
 # SEQUENCER
-def run_sequence(columns, threshold=100, restart=None, trace=None):
+def run_sequence(columns, threshold=100, restart=None, trace=None, hysteresis=None):
     metrics = np.array(columns, dtype=np.int64).T
     count = metrics.shape[1]
     limit = np.full(count, threshold, dtype=np.int64)
     restart = np.zeros(count, dtype=bool) if restart is None else restart
-    return mpd.sequence(metrics, limit, restart, trace=trace)
+    if np.isscalar(hysteresis):
+        hysteresis = np.full(count, hysteresis, dtype=np.int64)
+    return mpd.sequence(metrics, limit, restart, trace=trace, hysteresis=hysteresis)
 
 
 def flat(count, value=0):
@@ -196,6 +198,126 @@
     assert trace.first_peaks[-1] == (3700 + 512, 4, 3700)
 
 
+# HYSTERESIS CHANGE
+@pytest.mark.parametrize("value,field,expected", [
+    (12345, 0, 12345),
+    (-12345, 0, -12345),
+    (800, 3, 900),
+    (-800, 3, -700),
+    (803, 3, 903),
+    (-803, 3, -703),
+    (1001, 1, 1032),
+    (-1001, 1, -970),
+    (1003, 2, 1065),
+    (-1003, 2, -941),
+    (7, 3, 7),
+    (-7, 3, -7),
+    (-8, 3, -7),
+    (2147483647, 1, 2214592510),
+    (2147483647, 3, 2415919102),
+    (-2147483648, 1, -2080374784),
+    (-2147483648, 3, -1879048192),
+])
+def test_biased_winner_value(value, field, expected):
+    assert mpd.biased(value, field) == expected
+
+
+def test_bias_never_lowers_the_metric():
+    rng = np.random.default_rng(11)
+    for value in rng.integers(MIN, mpd.METRIC_MAX + 1, 2000):
+        for field in range(4):
+            raised = mpd.biased(int(value), field) - int(value)
+            assert 0 <= raised <= abs(int(value)) / 8
+
+
+@pytest.mark.parametrize("field,challenger,taken", [
+    (3, 900, False), (3, 901, True),
+    (2, 850, False), (2, 851, True),
+    (1, 825, False), (1, 826, True),
+    (0, 800, False), (0, 801, True),
+])
+def test_challenger_must_beat_the_biased_value(field, challenger, taken):
+    frames = flat(3000)
+    frames[1000] = [800, 0, 0, 0, 0]
+    frames[1010] = [0, 0, challenger, 0, 0]
+    trace = mpd.SequencerTrace()
+    run_sequence(frames, trace=trace, hysteresis=field)
+    assert trace.winner[1000] == (0, mpd.biased(800, field), 1000)
+    expected = (2, mpd.biased(challenger, field), 1010) if taken else trace.winner[1000]
+    assert trace.winner[1010] == expected
+
+
+def test_incumbent_rewrites_on_its_unbiased_peak():
+    frames = flat(3000)
+    frames[1000] = [0, 0, 0, 0, 800]
+    frames[1010] = [0, 0, 0, 0, 890]
+    frames[1020] = [0, 0, 0, 901, 890]
+    trace = mpd.SequencerTrace()
+    run_sequence(frames, trace=trace, hysteresis=3)
+    assert trace.winner[1000] == (4, 900, 1000)
+    assert trace.winner[1010] == (4, 1001, 1010)
+    assert trace.winner[1020] == (4, 1001, 1010)
+    assert trace.first_peaks[0] == (1010 + 512, 4, 1010)
+
+
+def test_negative_winner_raises_the_bar():
+    frames = flat(3000, -5000)
+    frames[1000] = [-5000, -5000, -5000, -800, -5000]
+    frames[1010] = [-5000, -5000, -5000, -5000, -750]
+    frames[1020] = [-5000, -5000, -5000, -5000, -700]
+    frames[1030] = [-5000, -5000, -5000, -5000, -699]
+    trace = mpd.SequencerTrace()
+    run_sequence(frames, threshold=-2000, trace=trace, hysteresis=3)
+    assert trace.winner[1000] == (3, -700, 1000)
+    assert trace.winner[1020] == (3, -700, 1000)
+    assert trace.winner[1030] == (4, -612, 1030)
+
+
+@pytest.mark.parametrize("field", range(4))
+def test_full_scale_winner_blocks_every_challenger(field):
+    frames = flat(3000)
+    frames[1000] = [mpd.METRIC_MAX - 1000, 0, 0, 0, 0]
+    frames[1010] = [0, 0, mpd.METRIC_MAX, 0, 0]
+    trace = mpd.SequencerTrace()
+    run_sequence(frames, threshold=0x7FFF, trace=trace, hysteresis=field)
+    assert trace.winner[1010][0] == (2 if field == 0 else 0)
+
+
+def test_field_applies_to_winners_written_after_it():
+    frames = flat(3000)
+    frames[1000] = [800, 0, 0, 0, 0]
+    frames[1010] = [0, 0, 850, 0, 0]
+    frames[1020] = [820, 0, 0, 0, 0]
+    frames[1030] = [0, 0, 821, 0, 0]
+    field = np.zeros(3000, dtype=np.int64)
+    field[:1005] = 3
+    trace = mpd.SequencerTrace()
+    run_sequence(frames, trace=trace, hysteresis=field)
+    assert trace.winner[1010] == (0, 900, 1000)
+    assert trace.winner[1020] == (0, 820, 1020)
+    assert trace.winner[1030] == (2, 821, 1030)
+
+
+def test_rewrite_uses_the_field_of_its_own_frame():
+    frames = flat(3000)
+    frames[1009] = [700, 0, 0, 0, 0]
+    frames[1010] = [800, 0, 0, 0, 0]
+    field = np.zeros(3000, dtype=np.int64)
+    field[1010:] = 3
+    trace = mpd.SequencerTrace()
+    run_sequence(frames, trace=trace, hysteresis=field)
+    assert trace.winner[1009] == (0, 700, 1009)
+    assert trace.winner[1010] == (0, 900, 1010)
+
+
+def test_confirmation_uses_the_unbiased_metric():
+    frames = confirmation_frames(3, second=320)
+    found = run_sequence(frames, hysteresis=3)
+    assert found[0].value == 320
+    assert found[0].peak == 1000 + 2560 + 3
+    assert found[0].timing == 128 - 3
+
+
 # CONFIGURATION AND REPLAY
 def small_stimulus(lines=400):
     data = np.zeros((lines, 8), dtype=np.uint64)
@@ -226,7 +348,7 @@
     put(stim, 101, mpd.OP_READ, mpd.REG_THRESHOLD)
     model = mpd.Model(mul_pipes=2)
     segments = mpd.segments_of(stim)
-    enable, threshold, rho = model.frame_config(stim, segments)[0]
+    enable, threshold, rho, hysteresis = model.frame_config(stim, segments)[0]
     n = int(np.searchsorted(segments[0].lines, 100))
     assert threshold[n] == 0x7FFFFFFF
     assert threshold[n + 1] == (0x123 << 8) | 0xFF
@@ -246,13 +368,35 @@
     put(stim, 106, mpd.OP_READ, 0x30)
     stim.tag[200] |= 0x06
     put(stim, 210, mpd.OP_READ, mpd.REG_DROPS)
-    result = mpd.Model(mul_pipes=2).run(stim)
-    assert [reply.word for reply in result.replies] == [
-        mpd.reply_word(mpd.REG_ID, mpd.ID_VALUE),
-        mpd.reply_word(mpd.REG_CTRL, 1),
-        mpd.reply_word(0x30, 0),
-        mpd.reply_word(mpd.REG_DROPS, 2),
-    ]
+    for hysteresis, ctrl in ((True, 7), (False, 1)):
+        result = mpd.Model(mul_pipes=2, hysteresis=hysteresis).run(stim)
+        assert [reply.word for reply in result.replies] == [
+            mpd.reply_word(mpd.REG_ID, mpd.ID_VALUE),
+            mpd.reply_word(mpd.REG_CTRL, ctrl),
+            mpd.reply_word(0x30, 0),
+            mpd.reply_word(mpd.REG_DROPS, 2),
+        ]
+
+
+def test_hysteresis_field_applies_from_the_next_sample():
+    stim = small_stimulus()
+    stim.valid[4:19] = False
+    put(stim, 100, mpd.OP_WRITE, mpd.REG_CTRL, 0x5)
+    put(stim, 101, mpd.OP_READ, mpd.REG_CTRL)
+    put(stim, 150, mpd.OP_WRITE, mpd.REG_CTRL, 0x7)
+    put(stim, 151, mpd.OP_READ, mpd.REG_CTRL)
+    segments = mpd.segments_of(stim)
+    n = int(np.searchsorted(segments[0].lines, 100))
+    m = int(np.searchsorted(segments[0].lines, 150))
+    model = mpd.Model(mul_pipes=2)
+    hysteresis = model.frame_config(stim, segments)[0][3]
+    assert list(hysteresis[[n, n + 1, m, m + 1]]) == [0, 2, 2, 3]
+    assert [reply.word for reply in model.run(stim).replies] == [
+        mpd.reply_word(mpd.REG_CTRL, 5), mpd.reply_word(mpd.REG_CTRL, 7)]
+    base = mpd.Model(mul_pipes=2, hysteresis=False)
+    assert not base.frame_config(stim, segments)[0][3].any()
+    assert [reply.word for reply in base.run(stim).replies] == [
+        mpd.reply_word(mpd.REG_CTRL, 1), mpd.reply_word(mpd.REG_CTRL, 1)]
 
 
 def test_read_near_a_drop_is_refused():
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -80,6 +80,17 @@
 ``round(128 * snr / (snr + 1))``, for the SNR of its first packet, except
 where it tests the full weight ``round(256 * snr / (snr + 1))``.
 
+The hysteresis case is built from single-sample pulses on silent lines
+instead. A pulse of value u in the I part, with 256 on the same antenna one
+lag earlier, adds 32u to every correlation sum of that lag whose window
+holds it. At zero weight it lifts those metrics by exactly u, so the case
+sets each metric it needs to the LSB. Legacy pulses ride antenna 1 and HE
+pulses antennas 2 and 3, which keeps the two families apart, and
+configuration words stay on antenna 0. Its full-scale searches use QPSK
+bursts on antennas 4 to 7 instead, and its negative searches a floor of
+energy on antennas 6 and 7 whose lag-512 products cancel (section The
+hysteresis run).
+
 Files
 -----
 
@@ -255,6 +266,13 @@
      - 4,700
      - strong h1 packet, then one 12 dB weaker whose second symbol is
        0.5 dB below its first, with no CCA hold
+   * - ``hysteresis``
+     - 12,700
+     - the hysteresis change only: twelve searches near full scale at every
+       field value, exactly on the biased value and one above it, with the
+       field written while a winner is held and in the frame of a rewrite,
+       the design review's cases S1 and S2, and ``CTRL`` read back after
+       every write
 
 Design review findings
 ----------------------
@@ -275,7 +293,8 @@
    * - R5 a strong packet blocks a weaker one
      - ``weaker``
    * - R6 hysteresis change
-     - not a base revision behaviour; the change brings its own cases
+     - ``hysteresis`` (change only), near full scale at every field value
+       and with the field written mid-search
    * - R7 core reset fires on noise
      - ``reset_core``
    * - R8 front-end reset during a replay
@@ -300,6 +319,115 @@
      - ``ties``
    * - R19 clock tree of the change
      - not a behaviour
+   * - S1 the stored bias stops the winner from following its own peak
+     - ``hysteresis`` (change only), search S1
+   * - S2 a negative winner lowers the bar
+     - ``hysteresis`` (change only), searches S2
+
+The hysteresis run
+------------------
+
+The run belongs to the hysteresis change and exists only in the change's
+copy, where the patch adds its generator and ``make eco-bench`` runs it
+with the twelve base runs. Each of its twelve searches starts from a
+cleared sequencer and ends in a planned first peak, which a pulse on the
+centre of its confirmation window confirms, so every search gives one
+indication and one replay. Metrics are given in LSB of ``M`` and ``W`` is
+the stored winner value.
+
+.. list-table::
+   :header-rows: 1
+
+   * - search
+     - field
+     - what it shows
+     - base revision
+   * - full scale
+     - 0 to 3
+     - h0 wins with 2,114,970,720, whose biased value exceeds full scale
+       at every non-zero field. h1 then saturates, and takes over only
+       with the field at 0.
+     - h1 takes over at fields 1 to 3
+   * - held winner
+     - 3, then 0
+     - h0 wins with 800 (``W`` = 900), the field is written to 0, and h2 at
+       850 stays out.
+     - h2 takes over
+   * - rewrite in the write's frame
+     - 0, then 3
+     - h2 rises from 700 to 800 in the frame that carries the write of
+       field 3, so ``W`` = 800. h0 at 800 stays out and h1 at 801 takes
+       over in the same frame.
+     - same
+   * - rewrite after the write's frame
+     - 0, then 3
+     - h0 rises from 700 to 800 in the frame after the write, so ``W`` =
+       900, and h2 at 850 stays out.
+     - h2 takes over
+   * - exact, field 1
+     - 1
+     - h2 wins with 1,001 (``W`` = 1,032). In one frame h0 at 1,032 stays
+       out and h1 at 1,033 takes over.
+     - same
+   * - exact, field 2
+     - 2
+     - h2 wins with 1,003 (``W`` = 1,065), then h0 at 1,065 and h1 at
+       1,066 as above.
+     - same
+   * - S1
+     - 3
+     - At threshold 767, h3 wins with 800 (``W`` = 900) and rises to 890
+       (``W`` = 1,001). h4 at 901 stays out, and the first peak is the 890
+       sample, so the timing follows the true peak. h2 never passes the
+       threshold, and h4 leads h3 only by a pulse that h3 has dropped.
+     - h4 takes over and is not confirmed
+   * - S2, rising
+     - 3
+     - At threshold -1,793, h0 wins with -900 (``W`` = -788) and rises to
+       -800 (``W`` = -700). h2 at exactly -700 stays out. The low three
+       bits of -800 are zero, which needs the carry of the negative bias.
+     - h2 takes over
+   * - S2, exact
+     - 3
+     - h2 wins with -803 (``W`` = -703). h0 at -703 stays out and h0 at
+       -702 takes over.
+     - same
+
+The challengers on the biased value are exact, and those just above it
+are one LSB of ``M`` above it, which is as close as a metric can come. A
+sequencer with any of these faults changes at least one indication of the
+run: a signed bias (``W + W/8``), a bias rounded up, a negative bias with
+its carry missing or always set, ``W`` wrapped at 32 bits, two field
+values' shifts swapped, a challenger taken on ``m >= W``, the incumbent
+compared with ``W``, the bias applied at the compare with the field of the
+current frame, a field that applies one frame early or late, and a
+confirmation peak that holds the biased value. A ``W`` saturated at full
+scale instead of kept exact cannot be seen, since no metric exceeds full
+scale.
+
+The negative searches run at half weight on a floor of energy that holds
+every metric at least 1,400 below the threshold. The threshold turns
+negative only once the floor stands, because an armed hypothesis on a
+silent line would take over at once. Their pulses are equal to their
+references and trimmed by a small pulse on antennas 4 and 5 until the
+metric sits exactly on its value. They follow the long wait of the S1
+confirmation, so no other pulse enters or leaves their windows. The
+second search removes the weight before its confirmation, and the first
+is confirmed on the floor.
+
+The generator refuses the case unless every planned metric, first peak
+and indication holds in the model, and unless each search, run alone from
+a cleared sequencer, differs in the base revision exactly where the table
+says so. The phase of every indication is 0, since the pulses carry no
+rotation, so the run adds nothing to the CORDIC's cover.
+
+On the base revision the run fails at its first read of a non-zero field
+(reply 2, ``81000001`` against ``81000003``) and at the full-scale search
+of field 1 (h1, timing 32, against h0, timing 16). The base revision's
+``noise`` case writes ``0xFFFFFF`` to ``CTRL``, so under the change its
+read of ``CTRL`` returns 7 instead of 1. The change's copy generates every
+case again, and there the base revision fails ``noise`` on that reply
+alone.
 
 Unknown outputs
 ---------------
