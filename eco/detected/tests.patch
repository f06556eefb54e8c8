--- a/model/mpd_model.py
+++ b/model/mpd_model.py
@@ -36,6 +36,7 @@
 STATUS_MISSED = 2
 STATUS_ABORTED = 4
 STATUS_REPLY_DROP = 8
+STATUS_DETECTED = 16
 
 # REPLAY
 TAG_SAMPLE = 0
@@ -442,8 +443,11 @@
 
 # MODEL
 class Model:
-    def __init__(self, mul_pipes=None):
+    def __init__(self, mul_pipes=None, detected=True):
         self.mul_pipes = mul_pipes_from_package() if mul_pipes is None else mul_pipes
+        # The base revision has no STATUS[4], which reads as zero there.
+        self.detected = detected
+        self.status_mask = 0x1F if detected else 0xF
 
     def samples(self, stim, segment):
         words = stim.data[segment.lines].astype(np.int64)
@@ -641,7 +645,7 @@
                     events.append(Event(line + DROP_WINDOW[0], line + DROP_WINDOW[1], "drop", drops))
 
         affects = {
-            "detect": {REG_DETECTS},
+            "detect": {REG_DETECTS, REG_STATUS} if self.detected else {REG_DETECTS},
             "phase": {REG_PHASE},
             "missed": {REG_STATUS},
             "aborted": {REG_STATUS},
@@ -705,7 +709,7 @@
                 elif address == REG_RHO:
                     registers["rho"] = value & 0xFF
                 elif address == REG_STATUS:
-                    registers["status"] &= ~value & 0xF
+                    registers["status"] &= ~value & self.status_mask
                     if value & STATUS_REPLY_DROP:
                         reply_drop_open = False
             elif op == OP_READ and changing_phase is not None:
@@ -727,10 +731,11 @@
                                      kind=kind))
         return replies
 
-    @staticmethod
-    def apply(registers, event):
+    def apply(self, registers, event):
         if event.kind == "detect":
             registers["detects"] = (registers["detects"] + 1) & 0xFFFFFF
+            if self.detected:
+                registers["status"] |= STATUS_DETECTED
         elif event.kind == "phase":
             registers["phase"] = event.value
         elif event.kind == "missed":
@@ -742,8 +747,7 @@
             low = min(255, low + event.value)
             registers["drops"] = (registers["drops"] & 0xFF00) | low
 
-    @staticmethod
-    def read(registers, address):
+    def read(self, registers, address):
         if address == REG_ID:
             return ID_VALUE
         if address == REG_CTRL:
@@ -753,7 +757,7 @@
         if address == REG_RHO:
             return registers["rho"] & 0xFF
         if address == REG_STATUS:
-            return registers["status"] & 0xF
+            return registers["status"] & self.status_mask
         if address == REG_PHASE:
             return registers["phase"] & 0x7FFFF
         if address == REG_DROPS:
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import copy
 import sys
 from pathlib import Path
 
@@ -1139,6 +1140,101 @@
     return b, {"indications": None}
 
 
+# DETECTED CHANGE
+# Reads of STATUS with the values that the change and the base revision give.
+# The generator refuses the case unless every read holds in both and the two
+# revisions differ.
+DETECTED_PACKET = dict(lag=512, window=128, snr_db=25)
+
+
+def indications_of(b):
+    return mpd.Model().run(b.stimulus(), check_margins=False).indications
+
+
+def case_detected():
+    b = Builder("detected", 114, 4000)
+    plan, count = detected_plan(b)
+    check_detected(b, plan)
+    return b, {"indications": count}
+
+
+def detected_plan(b):
+    """The stimulus of the detected case, and its reads as (line, address,
+    change, base)."""
+    b.setup(FIRST_LINE, threshold_field(250_000), recommended(25))
+    plan = [(FIRST_LINE + 4, mpd.REG_STATUS, 0x00, 0x00)]
+
+    # a front-end reset during the first replay aborts it and keeps the bit
+    b.packet(1300 - 660, 2200, anchor=1300, cfo_hz=40e3, **DETECTED_PACKET)
+    line = indications_of(b)[0].line
+    b.signal[line + 50:2200] = 0
+    b.noise(NOISE_FLOOR, line + 50, 2200)
+    back = b.reset(line + 50, line + 60, core=False, front_end=True)
+    plan += [(back, mpd.REG_STATUS, 0x14, 0x04), (back + 1, mpd.REG_DETECTS, 1, 1)]
+
+    # a clear without bit 4 keeps the bit, and one with bit 4 clears it only
+    b.write(back + 10, mpd.REG_STATUS, 0x0F)
+    b.write(back + 20, mpd.REG_STATUS, 0x10)
+    plan += [(back + 11, mpd.REG_STATUS, 0x10, 0x00), (back + 21, mpd.REG_STATUS, 0x00, 0x00)]
+
+    # a second packet sets the bit again, a front-end reset keeps it and a
+    # core reset clears it
+    anchor = back + 760
+    b.packet(anchor - 660, anchor + 700, anchor=anchor, cfo_hz=-60e3, **DETECTED_PACKET)
+    found = indications_of(b)
+    if len(found) < 2:
+        raise ValueError(f"{b.name}: the second packet gives no indication")
+    line = found[-1].line + 150
+    plan += [(line, mpd.REG_STATUS, 0x10, 0x00), (line + 1, mpd.REG_DETECTS, len(found), len(found))]
+    back = b.reset(line + 10, line + 11, core=False, front_end=True)
+    plan.append((back, mpd.REG_STATUS, 0x10, 0x00))
+    back = b.reset(back + 10, back + 40, core=True, front_end=False)
+    plan += [(back, mpd.REG_STATUS, 0x00, 0x00), (back + 1, mpd.REG_DETECTS, 0, 0)]
+    if back + 100 > b.lines:
+        raise ValueError(f"{b.name}: the last read at line {back + 1} is too close to the end")
+
+    for read_line, address, _, _ in plan:
+        b.read(read_line, address)
+    return plan, len(found)
+
+
+def check_detected(b, plan):
+    stim = b.stimulus()
+    change = mpd.Model().run(stim)
+    base = mpd.Model(detected=False).run(stim)
+    for revision, result, column in (("change", change, 2), ("base", base, 3)):
+        seen = [(reply.line, reply.word) for reply in result.replies]
+        wanted = [(entry[0], mpd.reply_word(entry[1], entry[column])) for entry in plan]
+        if seen != wanted:
+            raise ValueError(f"{b.name}: replies in the {revision} {seen}, planned {wanted}")
+
+
+# RUNS OF TWO CASES
+def joined(name, first, second):
+    """One case that plays first and then second, which begins with its own
+    reset of both pins."""
+    if second.stalls or second.droppable or second.figure_replay is not None:
+        raise ValueError(f"{name}: the second case must have no stalls, drops or figure")
+    if first.ready_random != second.ready_random:
+        raise ValueError(f"{name}: both cases must drive rp_ready alike")
+    b = copy.copy(first)
+    b.name = name
+    b.seed = f"{first.seed} and {second.seed}"
+    b.lines = first.lines + second.lines
+    for key in ("signal", "valid", "tag", "rst_n", "fe_rst_n", "hold"):
+        setattr(b, key, np.concatenate([getattr(first, key), getattr(second, key)]))
+    b.words = {**first.words, **{line + first.lines: word for line, word in second.words.items()}}
+    return b
+
+
+def case_weaker_detected():
+    """weaker, then the detected case, as one run of the change's bench,
+    which the sign-off command limits to twelve runs."""
+    first, _ = case_weaker()
+    second, _ = case_detected()
+    return joined("weaker_detected", first, second), {"indications": None}
+
+
 CASES = {
     "workload": case_workload,
     "legacy": case_legacy,
@@ -1152,6 +1248,8 @@
     "config": case_config,
     "stall": case_stall,
     "weaker": case_weaker,
+    "detected": case_detected,
+    "weaker_detected": case_weaker_detected,
 }
 
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -255,6 +255,70 @@
     ]
 
 
+# DETECTED CHANGE
+def status_replies(accesses, detects, detected=True, core_reset=None):
+    stim = small_stimulus()
+    stim.valid[4:19] = False
+    if core_reset is not None:
+        stim.rst_n[core_reset:core_reset + 3] = False
+        stim.valid[core_reset:core_reset + 3 + mpd.ACCEPT_EDGE - 1] = False
+    for line, op, address, data in accesses:
+        put(stim, line, op, address, data)
+    events = [mpd.Event(line + mpd.EVENT_WINDOW[0], line + mpd.EVENT_WINDOW[1], "detect") for line in detects]
+    model = mpd.Model(mul_pipes=2, detected=detected)
+    return [reply.word & 0xFFFFFF for reply in model.replies(stim, mpd.segments_of(stim), [], events)]
+
+
+def test_detected_bit_is_sticky_until_its_clear():
+    accesses = [
+        (120, mpd.OP_READ, mpd.REG_STATUS, 0),
+        (130, mpd.OP_WRITE, mpd.REG_STATUS, 0x0F),
+        (131, mpd.OP_READ, mpd.REG_STATUS, 0),
+        (140, mpd.OP_WRITE, mpd.REG_STATUS, 0x10),
+        (141, mpd.OP_READ, mpd.REG_STATUS, 0),
+        (220, mpd.OP_READ, mpd.REG_STATUS, 0),
+        (221, mpd.OP_READ, mpd.REG_DETECTS, 0),
+    ]
+    assert status_replies(accesses, [100, 200]) == [0x10, 0x10, 0, 0x10, 2]
+    assert status_replies(accesses, [100, 200], detected=False) == [0, 0, 0, 0, 2]
+
+
+def test_core_reset_clears_the_detected_bit():
+    accesses = [(150, mpd.OP_READ, mpd.REG_STATUS, 0), (250, mpd.OP_READ, mpd.REG_STATUS, 0)]
+    assert status_replies(accesses, [100], core_reset=200) == [0x10, 0]
+
+
+def test_status_access_near_an_indication_is_refused():
+    for op in (mpd.OP_READ, mpd.OP_WRITE):
+        accesses = [(104, op, mpd.REG_STATUS, 0x10)]
+        with pytest.raises(mpd.Ambiguous):
+            status_replies(accesses, [100])
+        status_replies(accesses, [100], detected=False)
+
+
+def test_detected_case_refuses_a_read_that_the_base_passes():
+    builder = make_cases.Builder("detected", 114, 4000)
+    plan, _ = make_cases.detected_plan(builder)
+    make_cases.check_detected(builder, plan)
+    line, address, change, _ = plan[1]
+    plan[1] = (line, address, change, change)
+    with pytest.raises(ValueError, match="replies in the base"):
+        make_cases.check_detected(builder, plan)
+
+
+def test_joined_case_moves_the_second_case_behind_the_first():
+    first = make_cases.Builder("first", 1, 300)
+    second = make_cases.Builder("second", 2, 200)
+    second.write(100, mpd.REG_STATUS, 0x10)
+    both = make_cases.joined("both", first, second)
+    assert both.lines == 500
+    assert list(both.words) == [400]
+    assert not both.rst_n[300] and both.rst_n[299]
+    second.stalls.append((0, 10, 150))
+    with pytest.raises(ValueError, match="no stalls"):
+        make_cases.joined("both", first, second)
+
+
 def test_read_near_a_drop_is_refused():
     stim = small_stimulus()
     stim.valid[4:19] = False
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -15,7 +15,9 @@
 -----------------
 
 The bench reads the case named by ``+test=`` from ``tests/cases`` below the
-current folder, so it runs from the repository root. ``+period_ns=`` sets
+current folder, so it runs from the repository root. ``+cases=`` names
+another folder, such as the cases of a patched copy of the repository
+(``+cases=build/metal/tree/tests/cases``). ``+period_ns=`` sets
 the core clock period (1 ns by default), and ``fe_clk`` always runs at
 6.25 ns. With Verilator::
 
@@ -197,9 +199,10 @@
   indications.
 * The contract does not say whether the slots of a frame that restarts may
   arm their hypothesis. Both readings must give the same result.
-* A read of ``DETECTS`` or ``STATUS`` keeps 2 lines before and 8 lines
-  after the completing sample of any indication. A read of ``PHASE`` from 2
-  lines before to 16 lines after it is of class 4.
+* A read of ``DETECTS`` or ``STATUS``, and a write of ``STATUS``, keeps 2
+  lines before and 8 lines after the completing sample of any indication.
+  A read of ``PHASE`` from 2 lines before to 16 lines after it is of
+  class 4.
   A read of ``DROPS`` keeps 2 lines after a dropped packet.
 * An indication keeps 8 lines away from a reset. A confirmation must fall
   clearly inside or clearly outside a running replay, whose length is
@@ -297,6 +300,16 @@
      - 4,700
      - strong h1 packet, then one 12 dB weaker whose second symbol is
        0.5 dB below its first, with no CCA hold
+   * - ``detected``
+     - 4,000
+     - the detected change only: ``STATUS`` read before and after two h1
+       indications, cleared with and without bit 4, kept through a
+       front-end reset during a replay and a one-line one after it, and
+       cleared by a core reset
+   * - ``weaker_detected``
+     - 8,700
+     - the change only: ``weaker``, then ``detected`` after a reset of
+       both pins, as one run of the change's sign-off
 
 Design review findings
 ----------------------
@@ -342,6 +355,79 @@
      - ``ties``
    * - R19 clock tree of the change
      - not a behaviour
+   * - D2, D3 detected change
+     - ``detected`` (change only), and ``reset_fe`` and ``stall``
+       generated again in the change's copy
+   * - D1, D4 detected change
+     - not a behaviour at the ports
+
+The detected run
+----------------
+
+The run belongs to the detected change and exists only in the change's
+copy (``make metal-tree``), where ``make metal-bench`` runs it with the
+twelve base runs. The change's ``design.json`` plays ``weaker`` and then
+``detected`` as one run, ``weaker_detected``, in place of ``weaker``, to
+stay within the sign-off command's twelve runs. The case plays two h1
+packets like the first one of ``weaker`` (25 dB SNR). The generator refuses it
+unless every read below gives the listed value in the model of the change
+and in that of the base revision.
+
+.. list-table::
+   :header-rows: 1
+
+   * - read of
+     - when
+     - change
+     - base
+   * - ``STATUS``
+     - after the setup, before any indication
+     - 0x00
+     - 0x00
+   * - ``STATUS``
+     - first accepting edge after a front-end reset 50 lines after the
+       first indication, which aborts its replay
+     - 0x14
+     - 0x04
+   * - ``DETECTS``
+     - next line
+     - 1
+     - 1
+   * - ``STATUS``
+     - after a write of 0x0F
+     - 0x10
+     - 0x00
+   * - ``STATUS``
+     - after a write of 0x10
+     - 0x00
+     - 0x00
+   * - ``STATUS``
+     - 150 lines after the second indication
+     - 0x10
+     - 0x00
+   * - ``DETECTS``
+     - next line
+     - 2
+     - 2
+   * - ``STATUS``
+     - first accepting edge after a one-line front-end reset
+     - 0x10
+     - 0x00
+   * - ``STATUS``
+     - first accepting edge after a 30-line core reset
+     - 0x00
+     - 0x00
+   * - ``DETECTS``
+     - next line
+     - 0
+     - 0
+
+A set and a clear in the same cycle cannot be placed from the ports,
+since the contract leaves the latency from the completing sample to
+``DETECTS`` free, so the model refuses a ``STATUS`` write within the
+window of an indication and the run holds none. The rule stands in the
+RTL's next-state form, which the equivalence check of the patched top
+will compare with the netlist.
 
 Unknown outputs
 ---------------
@@ -354,6 +440,11 @@
 and all twelve runs pass there too. A copy of the top that left
 ``rp_last`` unknown while ``rp_valid`` was low failed it.
 
+``+netlist`` leaves ``scan_out`` out of that check. It is meant for runs on
+a netlist, where the last flop of each scan chain has no reset and
+``scan_out`` can stay unknown long after reset. The scan shift through
+every chain checks the port in shift mode.
+
 Mutants
 -------
 
--- a/tb/mpd_tb.sv
+++ b/tb/mpd_tb.sv
@@ -20,6 +20,8 @@
   logic [31:0] params [17];
 
   string test_name;
+  string cases_folder;
+  bit netlist_run;
   real period_ns;
   int lines;
   int expect_count;
@@ -110,7 +112,11 @@
     string path;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
-    path = {"tests/cases/", test_name, "/"};
+    // A patched copy of the repository keeps its own cases, which the bench
+    // finds through +cases= when it runs from the repository's root.
+    if (!$value$plusargs("cases=%s", cases_folder)) cases_folder = "tests/cases";
+    path = {cases_folder, "/", test_name, "/"};
+    netlist_run = $test$plusargs("netlist");
     for (int i = 0; i < 17; i++) params[i] = 'x;
     $readmemh({path, "params.hex"}, params);
     // A missing file leaves the words unknown, or zero in a two-state
@@ -278,7 +284,11 @@
 
   task automatic check_unknown();
     if (reset_acted) begin
-      if ($isunknown({rp_valid, rp_tag, rp_last, sr_detect, sr_hyp, sr_timing, scan_out}))
+      // The last flop of each scan chain has no reset, so on a netlist
+      // scan_out can stay unknown long after reset. Under +netlist the port
+      // is left out here, because the scan shift run checks it in shift mode.
+      if ($isunknown({rp_valid, rp_tag, rp_last, sr_detect, sr_hyp, sr_timing})
+          || (!netlist_run && $isunknown(scan_out)))
         report_unknown($sformatf("unknown control output after reset: rp_valid %b rp_tag %b rp_last %b sr_detect %b sr_hyp %b sr_timing %b scan_out %b",
                                  rp_valid, rp_tag, rp_last, sr_detect, sr_hyp, sr_timing, scan_out));
       if (rp_valid === 1'b1 && $isunknown(rp_data))
--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=he",
       "+test=noise",
       "+test=ties",
-      "+test=weaker",
+      "+test=weaker_detected",
       "+test=restart",
       "+test=reset_core",
       "+test=reset_fe",
