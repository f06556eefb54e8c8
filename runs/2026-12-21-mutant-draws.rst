Mutant draws of both levels and the change
==========================================

The bench of commit ``423b7a7`` (the survivors' answers of
``runs/2026-12-21-survivors-top.rst`` and
``runs/2026-12-21-survivors-slice.rst``, and ``eco/tests.patch`` with the
same checks) was judged by the sign-off command's mutant check in eleven
draws: the default draw of each of ``mpd_slice``, ``mpd_top`` and
``mpd_top_eco``, from the release run of release 1.0.1
(``runs/2026-12-21-release-1.0.1.rst``), and seeds 3, 4 and 5 of both
levels and seeds 3 and 4 of the change, each in a run of its own::

    signoff run signoff/LEVEL.toml --only mutants --seed N -j 2 -v --out build/draws/LEVEL_sN

The change's draws ran after ``make eco-tree``. The seeded draws ran side
by side with the release run, three at a time, at the lowest scheduling
priority. A draw takes 30 mutants over all modules and 20 in control logic;
the bars are 85% and 70%, that is 26 of 30 and 14 of 20.

Before and after
----------------

The earlier draws are those of release 1.0 (default, commit ``74d0a38``)
and of commit ``af7cf5d`` (seeds 3 to 5 of both levels), whose survivors
the two records above answer, and the change's draws at seeds 3 and 4 of
``runs/2026-12-21-hysteresis-tests.rst``. A draw with the same seed takes
the same mutants from the same RTL, so only the bench differs.

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - all, ``423b7a7``
     - control, before
     - control, ``423b7a7``
     - verdict at ``423b7a7``
   * - ``mpd_slice``, default
     - 27 of 30
     - 27 of 30
     - 19 of 20
     - 20 of 20
     - pass
   * - ``mpd_slice``, seed 3
     - 28 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
     - pass
   * - ``mpd_slice``, seed 4
     - 25 of 30
     - 25 of 30
     - 17 of 20
     - 17 of 20
     - **fail**, all under 26
   * - ``mpd_slice``, seed 5
     - 25 of 30
     - 26 of 30
     - 18 of 20
     - 18 of 20
     - pass
   * - ``mpd_top``, default
     - 27 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
     - pass
   * - ``mpd_top``, seed 3
     - 26 of 30
     - 28 of 30
     - 12 of 20
     - 14 of 20
     - pass
   * - ``mpd_top``, seed 4
     - 21 of 30
     - 24 of 30
     - 18 of 20
     - 20 of 20
     - **fail**, all under 26
   * - ``mpd_top``, seed 5
     - 22 of 30
     - 27 of 30
     - 18 of 20
     - 18 of 20
     - pass
   * - ``mpd_top_eco``, default
     - 27 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20
     - pass
   * - ``mpd_top_eco``, seed 3
     - 26 of 30
     - 28 of 30
     - 12 of 20
     - 14 of 20
     - pass
   * - ``mpd_top_eco``, seed 4
     - 22 of 30
     - 24 of 30
     - 18 of 20
     - 20 of 20
     - **fail**, all under 26

Eight of the eleven draws now meet both bars; four of them did not
before. Three draws stay under the bar over all modules: seed 4 of the
slice, and seed 4 of the top and of the change, which draw the same
mutants. Every control bar is met; seed 3 of both tops meets it exactly.
Every survivor here survived the earlier draw of the same seed, so, as far
as the earlier records list those draws' survivors (all but the change's
default draw, whose list we no longer have), no mutant that was caught
before escapes now. No survivor lies on a line that the change adds.

Survivors
---------

Each survivor below passes all twelve runs. None of them is answered by a
test yet, and each stays with the reason given by its key. The keys "slice
A" to "slice I" are the causes in ``runs/2026-12-21-survivors-slice.rst``
(section Survivors left), and the keys "top: ..." the entries of
``runs/2026-12-21-survivors-top.rst`` (section Survivors left), where each
reason is argued in full. In short:

- slice A: the FIFO's full flag and overrun. At the 1 ns core period the
  writer never sees more than three words, so a read pointer off by up to
  three never raises ``full``; full and overrun need a core clock below
  960 MHz.
- slice B: the next word's clock gate inverted. The word is written half a
  cycle early, and no register takes it before ``next_valid``.
- slice C: a fetch repeated or a grant lost. A late fill is replaced by the
  next word's fetch before the stream is read again.
- slice D: all prefetches of a group of four frames fall into one bank, so
  the bank arbiter never passes one stream over for another bank's.
- slice E: ``pending`` set at reset fetches a first word that holds
  samples before sample 0, which the taps read as zero.
- slice F: idle values of slice ports that the top reads only in defined
  slots (sums between sends, ``cfg_word`` without ``cfg_valid``, a held
  replay address).
- slice G: ``hr_valid`` of a read in flight in the first two cycles of a
  reset, which the top's replay discards.
- slice H: frame controller guarantees. The top pops only announced words,
  and only one slot of a multiplier pipeline is active in a cycle.
- slice I: the replay's word cache always dropped, so every sample reads
  its bank; the data are the same and the bank has the slots.
- top: reset controller. The front-end pin synchronizer without reset, a
  stage stuck, or a bit of the hold count stuck move the first front-end
  edge that writes by up to three edges; the contract leaves those words
  free and no case sends one there.
- top: frame controller counts. The counts leave zero only when the slices
  announce a word in different core cycles. The eight slices share
  ``fe_clk`` and ``rx_valid`` (``doc/interface.rst``, section Samples and
  ingress), so in a simulation without synchronizer skew they never do.
  Only skew between the slices' synchronizers would exercise them, and the
  bench does not inject it.
- top: ``new_q`` in ``available``. Frames and indications come one core
  cycle later; the indication latency is a bound of 30 cycles, which the
  runs meet with 22.
- top: ``pending_hyp``. The inverted bit toggles in every cycle it holds,
  and the toggles cancel over the CORDIC's fixed 16 steps.
- top: ``winner_age``. The age reads k XOR 8 in even frames and k in odd
  ones, and first reaches a declaration age in the same frame as without
  the mutant.
- top: relay request. Slice 7's one-word replay cache answers the repeated
  request without a bank read.
- top: drain. Every abort loads ``drain`` again before it is read.
- top: ``peak_timing``. A peak with timing 0 stays at the most negative
  value, which never exceeds the threshold.

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - change
     - key
   * - ``mpd_slice``, default
     - 7 (all)
     - rtl/mpd_clock_gate.sv:9: u_history.g_stream[0].g_used.u_stream.u_current_gate.clk inverted at pin CLK of u_history.g_stream[4].g_used.u_stream.u_next_gate.u_icg
     - slice B
   * - ``mpd_slice``, default
     - 8 (all)
     - rtl/mpd_sync.sv:13: u_ingress.u_read_sync.stage2[1] stuck at 1
     - slice A
   * - ``mpd_slice``, default
     - 20 (all)
     - rtl/mpd_slice_stream.sv:69: bit 0 of a constant inverted in 'pending <= 1'b0;', in the logic of u_history.g_stream[9].g_used.u_stream.pending
     - slice C
   * - ``mpd_top``, default
     - 24 (all)
     - rtl/mpd_reset_sync.sv:12: u_reset_ctrl.u_fe_sync.stage2 is never reset
     - top: reset controller
   * - ``mpd_top``, default
     - 101 (control)
     - rtl/mpd_frame_ctrl.sv:53: u_reset_ctrl.ingest_rst_n inverted in 'for (int s = 0; s < SLICES; s++) begin', in the logic of u_frame_ctrl.count_q
     - top: frame controller counts
   * - ``mpd_top``, default
     - 110 (control)
     - rtl/mpd_slice_history.sv:146: 'fetch_stream == STREAM_INDEX_W'(stream)' stuck at 1, in the logic of u_slice4.u_history.stream_grant
     - slice D
   * - ``mpd_top_eco``, default
     - 24 (all)
     - rtl/mpd_reset_sync.sv:12: u_reset_ctrl.u_fe_sync.stage2 is never reset
     - top: reset controller
   * - ``mpd_top_eco``, default
     - 101 (control)
     - rtl/mpd_frame_ctrl.sv:53: u_reset_ctrl.ingest_rst_n inverted in 'for (int s = 0; s < SLICES; s++) begin', in the logic of u_frame_ctrl.count_q
     - top: frame controller counts
   * - ``mpd_slice``, seed 3
     - 20 (all)
     - rtl/mpd_slice_ingress.sv:124: bit 1 of the value after 'if (pop && head_ready) begin' stuck at 1, in the logic of u_ingress.read_gray
     - slice A
   * - ``mpd_slice``, seed 3
     - 95 (control)
     - rtl/mpd_slice_history.sv:146: 'fetch_stream == STREAM_INDEX_W'(stream)' inverted, in the logic of u_history.stream_grant
     - slice C
   * - ``mpd_slice``, seed 3
     - 107 (control)
     - rtl/mpd_slice_replay.sv:128: u_history.g_stream[0].g_used.u_stream.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_replay.selected_valid
     - slice G
   * - ``mpd_slice``, seed 4
     - 4 (all)
     - rtl/mpd_slice_ingress.sv:129: the value after 'st_overrun <= 1'b1;' stuck at 0, in the logic of u_ingress.st_overrun
     - slice A
   * - ``mpd_slice``, seed 4
     - 16 (all)
     - rtl/mpd_slice_ingress.sv:136: u_ingress.read_bin[2] stuck at 1 in 'read_bin != announced_bin', in the logic of u_ingress.head_ready
     - slice H
   * - ``mpd_slice``, seed 4
     - 17 (all)
     - rtl/mpd_slice.sv:382: bit 19 of the value after 'if (phase[slot] && slot_job(pipe, slot + 1) != JOB_NONE) begin' stuck at 0 in 'pipe_b[pipe] \|= slot_operand[pipe][slot][1]', in the logic of g_mult[0].u_mult.b_next
     - slice H
   * - ``mpd_slice``, seed 4
     - 28 (all)
     - rtl/mpd_slice_ingress.sv:113: bit 0 of the value after 'if (pop && head_ready) begin' stuck at 1 in 'if (!rst_n) begin', in the logic of u_ingress.read_gray
     - slice A
   * - ``mpd_slice``, seed 4
     - 29 (all)
     - rtl/mpd_slice_history.sv:146: u_history.fetch_go stuck at 0 in 'fetch_go && fetch_stream == STREAM_INDEX_W'(stream)', in the logic of u_history.stream_grant
     - slice C
   * - ``mpd_slice``, seed 4
     - 90 (control)
     - rtl/mpd_slice_replay.sv:52: 'write_grant && write_word == cache_word' stuck at 1 as the condition of 'cache_valid <= 1'b0;', in the logic of u_replay.cache_valid
     - slice I
   * - ``mpd_slice``, seed 4
     - 99 (control)
     - rtl/mpd_sync.sv:13: u_ingress.u_overrun_sync.stage2 stuck at 0
     - slice A
   * - ``mpd_slice``, seed 4
     - 110 (control)
     - rtl/mpd_slice_replay.sv:51: 'write_grant && write_word == cache_word' stuck at 1, in the logic of u_replay.cache_valid
     - slice I
   * - ``mpd_slice``, seed 5
     - 4 (all)
     - rtl/mpd_clock_gate.sv:9: u_history.g_stream[0].g_used.u_stream.u_current_gate.clk inverted at pin CLK of u_history.g_stream[3].g_used.u_stream.u_next_gate.u_icg
     - slice B
   * - ``mpd_slice``, seed 5
     - 5 (all)
     - rtl/mpd_slice_stream.sv:69: u_history.g_stream[6].g_used.u_stream.pending stuck at 1 in 'pending <= 1'b0;', in the logic of u_history.g_stream[6].g_used.u_stream.pending
     - slice C
   * - ``mpd_slice``, seed 5
     - 6 (all)
     - rtl/mpd_slice_ingress.sv:124: 'pop && head_ready' inverted as the condition of 'if (pop && head_ready) begin', in the logic of u_ingress.read_gray
     - slice A
   * - ``mpd_slice``, seed 5
     - 19 (all)
     - rtl/mpd_slice_ingress.sv:124: u_ingress.head_ready stuck at 1 in 'pop && head_ready', in the logic of u_ingress.read_bin
     - slice H
   * - ``mpd_slice``, seed 5
     - 90 (control)
     - rtl/mpd_slice.sv:270: core_rst_n stuck at 1 in '!core_rst_n', in the logic of u_cfg_gate.enable
     - slice F
   * - ``mpd_slice``, seed 5
     - 95 (control)
     - rtl/mpd_slice_history.sv:146: u_history.fetch_go stuck at 0 in 'fetch_go && fetch_stream == STREAM_INDEX_W'(stream)', in the logic of u_history.stream_grant
     - slice C
   * - ``mpd_top``, seed 3
     - 29 (all)
     - rtl/mpd_slice_history.sv:134: bit 0 of 'bank_busy[write_word[1:0]] = 1'b1' stuck at 0, in the logic of u_slice3.u_history.bank_busy
     - slice D
   * - ``mpd_top``, seed 3
     - 30 (all)
     - rtl/mpd_slice_sums.sv:131: '!rst_n' inverted, in the logic of u_slice4.u_sums.u_output_gate.enable
     - slice F
   * - ``mpd_top``, seed 3
     - 93 (control)
     - rtl/mpd_sequencer.sv:263: bit 3 of the value after 'winner_age <= '0;' inverted, in the logic of u_detect.u_sequencer.winner_age
     - top: winner_age
   * - ``mpd_top``, seed 3
     - 95 (control)
     - rtl/mpd_replay_relay.sv:21: u_replay.g_relay[7].u_relay.hr_req stuck at 1
     - top: relay request
   * - ``mpd_top``, seed 3
     - 97 (control)
     - rtl/mpd_replay.sv:132: u_replay.drain[2] inverted in 'end else if (accept) begin', in the logic of u_replay.drain
     - top: drain
   * - ``mpd_top``, seed 3
     - 98 (control)
     - rtl/mpd_slice_stream.sv:56: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_slice2.u_history.g_stream[7].g_used.u_stream.pending
     - slice E
   * - ``mpd_top``, seed 3
     - 102 (control)
     - rtl/mpd_slice_stream.sv:56: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_slice0.u_history.g_stream[4].g_used.u_stream.pending
     - slice E
   * - ``mpd_top``, seed 3
     - 108 (control)
     - rtl/mpd_slice_replay.sv:23: u_slice4.u_replay.request stuck at 1
     - slice F
   * - ``mpd_top``, seed 4
     - 0 (all)
     - rtl/mpd_frame_ctrl.sv:60: u_frame_ctrl.go stuck at 0 in '!new_q[s] && go', in the logic of u_frame_ctrl.count_q
     - top: frame controller counts
   * - ``mpd_top``, seed 4
     - 10 (all)
     - rtl/mpd_config.sv:103: u_config.pending_hyp[0] inverted
     - top: pending_hyp
   * - ``mpd_top``, seed 4
     - 16 (all)
     - rtl/mpd_reset_ctrl.sv:82: u_reset_ctrl.hold_count[3] stuck at 1 in 'hold_count + 1'b1', in the logic of u_reset_ctrl.hold_count
     - top: reset controller
   * - ``mpd_top``, seed 4
     - 21 (all)
     - rtl/mpd_sync.sv:13: u_slice4.u_ingress.u_read_sync.stage2[1] stuck at 1
     - slice A
   * - ``mpd_top``, seed 4
     - 25 (all)
     - rtl/mpd_frame_ctrl.sv:54: 'count_q[s] <= '0' stuck at 1, in the logic of u_frame_ctrl.count_q
     - top: frame controller counts
   * - ``mpd_top``, seed 4
     - 27 (all)
     - rtl/mpd_frame_ctrl.sv:44: u_frame_ctrl.new_q[0] stuck at 0 in '(count_q[s] != '0) \|\| new_q[s]', in the logic of u_frame_ctrl.available
     - top: frame controller counts
   * - ``mpd_top``, seed 5
     - 20 (all)
     - rtl/mpd_sync.sv:13: u_slice6.u_ingress.u_read_sync.stage2[1] stuck at 0
     - slice A
   * - ``mpd_top``, seed 5
     - 21 (all)
     - rtl/mpd_reset_ctrl.sv:82: u_reset_ctrl.hold_count[2] stuck at 1 in 'hold_count + 1'b1', in the logic of u_reset_ctrl.hold_count
     - top: reset controller
   * - ``mpd_top``, seed 5
     - 23 (all)
     - rtl/mpd_reset_sync.sv:12: u_reset_ctrl.u_fe_sync.stage1 stuck at 1
     - top: reset controller
   * - ``mpd_top``, seed 5
     - 98 (control)
     - rtl/mpd_slice_sums.sv:131: '\|send' stuck at 1, in the logic of u_slice3.u_sums.u_output_gate.enable
     - slice F
   * - ``mpd_top``, seed 5
     - 107 (control)
     - rtl/mpd_sequencer.sv:148: 'peak_timing != '0' stuck at 1, in the logic of u_detect.u_sequencer.peak_inside
     - top: peak_timing
   * - ``mpd_top_eco``, seed 3
     - 29 (all)
     - rtl/mpd_slice_history.sv:134: bit 0 of 'bank_busy[write_word[1:0]] = 1'b1' stuck at 0, in the logic of u_slice3.u_history.bank_busy
     - slice D
   * - ``mpd_top_eco``, seed 3
     - 30 (all)
     - rtl/mpd_slice_sums.sv:131: '!rst_n' inverted, in the logic of u_slice4.u_sums.u_output_gate.enable
     - slice F
   * - ``mpd_top_eco``, seed 3
     - 93 (control)
     - rtl/mpd_sequencer.sv:306: bit 3 of the value after 'winner_age <= '0;' inverted, in the logic of u_detect.u_sequencer.winner_age
     - top: winner_age
   * - ``mpd_top_eco``, seed 3
     - 95 (control)
     - rtl/mpd_replay_relay.sv:21: u_replay.g_relay[7].u_relay.hr_req stuck at 1
     - top: relay request
   * - ``mpd_top_eco``, seed 3
     - 97 (control)
     - rtl/mpd_replay.sv:132: u_replay.drain[2] inverted in 'end else if (accept) begin', in the logic of u_replay.drain
     - top: drain
   * - ``mpd_top_eco``, seed 3
     - 98 (control)
     - rtl/mpd_slice_stream.sv:56: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_slice2.u_history.g_stream[7].g_used.u_stream.pending
     - slice E
   * - ``mpd_top_eco``, seed 3
     - 102 (control)
     - rtl/mpd_slice_stream.sv:56: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_slice0.u_history.g_stream[4].g_used.u_stream.pending
     - slice E
   * - ``mpd_top_eco``, seed 3
     - 108 (control)
     - rtl/mpd_slice_replay.sv:23: u_slice4.u_replay.request stuck at 1
     - slice F
   * - ``mpd_top_eco``, seed 4
     - 0 (all)
     - rtl/mpd_frame_ctrl.sv:60: u_frame_ctrl.go stuck at 0 in '!new_q[s] && go', in the logic of u_frame_ctrl.count_q
     - top: frame controller counts
   * - ``mpd_top_eco``, seed 4
     - 11 (all)
     - rtl/mpd_config.sv:105: u_config.pending_hyp[0] inverted
     - top: pending_hyp
   * - ``mpd_top_eco``, seed 4
     - 16 (all)
     - rtl/mpd_reset_ctrl.sv:82: u_reset_ctrl.hold_count[3] stuck at 1 in 'hold_count + 1'b1', in the logic of u_reset_ctrl.hold_count
     - top: reset controller
   * - ``mpd_top_eco``, seed 4
     - 21 (all)
     - rtl/mpd_sync.sv:13: u_slice4.u_ingress.u_read_sync.stage2[1] stuck at 1
     - slice A
   * - ``mpd_top_eco``, seed 4
     - 25 (all)
     - rtl/mpd_frame_ctrl.sv:54: 'count_q[s] <= '0' stuck at 1, in the logic of u_frame_ctrl.count_q
     - top: frame controller counts
   * - ``mpd_top_eco``, seed 4
     - 27 (all)
     - rtl/mpd_frame_ctrl.sv:44: u_frame_ctrl.new_q[0] stuck at 0 in '(count_q[s] != '0) \|\| new_q[s]', in the logic of u_frame_ctrl.available
     - top: frame controller counts

Unit benches
------------

The survivors above in the frame controller (keys "top: frame controller
counts") and in the slice ingress with its synchronizers (slice A, and the
ingress's two of slice H) were applied one at a time to a copy of the RTL and
run on the two unit benches of ``make unit-benches``
(``runs/2026-12-21-unit-benches.rst``). The frame controller's bench gives
each slice's announcements 0 to 1 core cycles of skew and restarts in
mid-traffic, and the ingress bench runs a slow or held-off core side.

.. list-table::
   :header-rows: 1

   * - survivors
     - caught by
     - stands
   * - frame controller: default 101, seed 4 0, 25 and 27 (both tops)
     - the frame controller's bench, all four (25 in both its readings)
     -
   * - slice ingress and its synchronizers: slice default 8, seed 3 20,
       seed 4 4, 16, 28 and 99, seed 5 6, and top seed 4 21 and seed 5 20
     - the ingress bench, all nine
     -
   * - slice seed 5 19 (``head_ready`` stuck at 1 in ``read_bin``'s
       condition)
     -
     - acts only on a pop without an announced word, which the frame
       controller never issues and ``a_pop_announced`` forbids

The unit benches are not part of the bench that the sign-off command's
mutant check runs, so the draws' scores above stay as they are.

Runs without a mutant
---------------------

- The release run's bench and gate-level checks (``runs/2026-12-21-release-1.0.1.rst``):
  all twelve runs pass on the RTL of each level, and on the netlists in
  the gate-level check of each of the three runs (24 of 24 items each).
- The change's patched copy at ``423b7a7``: ``make eco-tree eco-tests
  eco-bench`` passed, with 122 model tests and all thirteen runs (the
  twelve base runs and ``hysteresis``) giving ``BENCH PASS``.
- The hysteresis run on the frozen RTL: a scratch configuration of the
  sign-off command with the frozen RTL, the patched copy's cases and only
  ``+test=hysteresis`` failed its bench check at the first read of a
  non-zero field, as before::

      FAIL  bench        0 of 1 items passed, 41 s
        fail run/test=hysteresis,cases=cases: BENCH FAIL: reply 2 (read on
        line 1369): 81000001, expected 81000003

Not done
--------

- No new test was written for the survivors of these draws. Each one is a
  survivor that the two earlier records already list with its reason (the
  change's default draw repeats the base top's 24 and 101, and its seeds
  repeat the base's mutants with the change's numbering); we found none
  there that a check of a port, a case or a bench assertion within the
  twelve runs would catch.
- The bench injects no synchronizer skew between the slices, so the frame
  controller's counts stay untested (top: frame controller counts). This
  is a weakness of the bench, not of the draw.
- The draws ran on a loaded machine, so their times (12 to 27 minutes
  each at two jobs) say nothing about the check's own speed.
