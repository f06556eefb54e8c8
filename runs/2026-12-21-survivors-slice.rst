Mutant survivors in the slice
=============================

The mutant check leaves survivors in ``mpd_slice`` and the modules inside
it (``mpd_slice_ingress``, ``mpd_slice_stream``, ``mpd_slice_history``,
``mpd_slice_replay``, ``mpd_slice_mult``, ``mpd_slice_sums``,
``mpd_sync``, ``mpd_clock_gate``, ``mpd_sram``). We took every survivor
of these modules from ten draws:

- the default draws of release 1.0 of both levels;
- the hysteresis change's draws at seeds 3 and 4, whose slices are the
  base RTL;
- draws of both levels at commit ``af7cf5d`` with seeds 3, 4 and 5
  (``signoff run signoff/LEVEL.toml --only mutants --seed N``).

A slice-level draw builds the top's bench with the mutated ``mpd_slice``
in all eight places, so its mutant acts in every slice. A top-level draw
mutates one instance (``u_slice4.*`` and so on).

Of the 47 survivors, 12 are now caught. The other 35 change nothing that
reaches a port of ``mpd_top`` under any input that the specification
allows at the sign-off's 1 ns core period, as far as we could find. Each
is listed below with its reason.

Bench and case changes
----------------------

**Words on the falling edge.** With the clock of one ingress entry's gate
inverted (release ``mpd_top`` 30), the entry takes ``rx_`` on the falling
edge of ``fe_clk``. The bench changed the words on that same edge by
blocking assignment, and the entry took the new line, which is the one the
rising edge would have taken. The bench now drives ``rx_`` by non-blocking
assignment, so the falling-edge register takes the previous line. The
workload run then fails at its first replay header, whose phase is off. The
simulation time is unchanged (0.62 s against 0.63 s of user time for the
``weaker`` run, same build, best of six).

**Config burst.** The lag-2048 burst on the exact threshold at the end of
``config`` had parts of about 100 and 40 LSB. Bit 25 of ``b_q`` squared
(``b_qq[24]`` of pipe 1) was never set, and an inverted bit 1 of
``a_i * b_i`` changed nothing, because the copy equalled the burst and bit
1 of a square is always 0. We first kept an exact copy and let the
generator search for a burst that the product fault changes. It refused
after 20,000 draws (``config: the burst at line 6200 shows no change for
pipe 1, bit 1 of a_i * b_i inverted``). The burst now has I parts of
14,000 to 16,000 LSB and Q parts of 5,793 to 8,191 LSB, all odd, and its
copy has the I parts negated. Every in-phase product is then a negative
odd number whose bit 1 is set, and the inverted bit lowers each term of the
window by one LSB in the slice that has it, so the magnitude of the
negative in-phase sum and the metric rise by about 4 LSB. The generator
models this fault in each of the eight slices. Its first form of the new
burst lost mutant 25 of the slice's seed 5 (bit 1 of ``b_i`` inverted
before its square), which the old burst had caught. We added that fault to
the generator's list, with every I part of ``b`` drawn so that the
inverted bit makes its square smaller.

**History word cache.** The replay path caches the last word it read, and a
write to that word drops the tag. No run had a replay that started in the
word where the previous replay ended, one pass of the 4,096-sample history
later, so a tag that was never dropped went unseen. In ``he`` the second
packet and its configuration writes move 971 lines later. Its h3 replay
starts at sample 8,637, in the word of sample 4,541 where the h2 replay
ended, one pass later. The generator refuses the case if the two replays
do not line up so. With the tag kept, slice 0 sends the old word's sample.

**Restart faults.** Two survivors leave a lasting error in the lag-2048
sums after a restart: h4's leaving terms kept through the reset (release
``mpd_slice`` 109), and h3's leaving sample read as zero for samples 0 to
31 (slice's seed 3, 5). The reset cases end with h2 and h0 bursts, where
neither shows. ``stall`` now ends with a one-line core reset and an h3 burst
one above the threshold, with silence around it so that h4 ties with h3.
Lowering h3 or lifting h4 hands the indication to h4. The generator models
both faults, in slice 0 and in all slices, for every frame that the
reset's latency allows. Its first form modelled slice 0 alone and passed
the generator, but the release draw's mutant 109, which acts in every
slice, passed the run: with packet samples in eight kept registers, h4
rose so far that it never armed. The h4 leaving samples of the last eight
frames before the reset are now set to 64 + 64j with silent lag partners.

.. list-table::
   :header-rows: 1

   * - case
     - lines before
     - lines after
   * - ``config``
     - 10,616
     - 10,616
   * - ``he``
     - 10,600
     - 11,571
   * - ``stall``
     - 7,400
     - 13,088

Survivors answered
------------------

Every run below is the draw's own bench, rebuilt with this commit's bench
and cases and the draw's ``mutated.v``, run from the repository's root
(the change's draws from a patched copy) with ``+verilator+seed+1
+verilator+rand+reset+1 +period_ns=1 +signoff_mutant=N``.

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - change (mutants.csv)
     - caught by
     - failing line
   * - release, mpd_slice
     - 109
     - rtl/mpd_slice_sums.sv:51: '!rst_n' stuck at 0, in the logic of u_sums.g_hyp[4].g_active.u_leave_gate.enable
     - ``test=stall``
     - ``indication 3: h4 timing 128, expected h3 timing 64 (peak 5207)``
   * - release, mpd_top
     - 30
     - rtl/mpd_clock_gate.sv:9: u_slice0.u_ingress.g_entry[0].u_gate.clk inverted at pin CLK of u_slice1.u_ingress.g_entry[7].u_gate.u_icg
     - ``test=workload``
     - ``replay 0 header 000014690a00419600800004, expected 000014690a00418c00800004``
   * - change, seed 3
     - 3
     - rtl/mpd_slice_mult.sv:82: u_slice0.g_mult[1].u_mult.ii[1] inverted (Yosys's $dff, pin Q, bit 1 of 32)
     - ``test=config``
     - ``unexpected indication h2 timing 32``
   * - change, seed 3
     - 91
     - rtl/mpd_slice_replay.sv:52: u_slice0.u_replay.cache_valid inverted in 'cache_valid <= 1'b0;', in the logic of u_slice0.u_replay.cache_valid
     - ``test=he``
     - ``replay 1 sample 0 (line 8672): ...``
   * - change, seed 4
     - 108
     - rtl/mpd_slice_replay.sv:51: 'write_grant && write_word == cache_word' stuck at 0, in the logic of u_slice2.u_replay.cache_valid
     - ``test=he``
     - ``replay 1 sample 0 (line 8672): ...``
   * - mpd_slice, seed 3
     - 5
     - rtl/mpd_slice.sv:355: bit 5 of a constant inverted in 'fill >= HIST_ADDR_W'(DELAY + (CYCLE == 1 ? 0 : 1))', in the logic of g_pipe[1].g_slot[2].g_operand[0].g_tap.live (Yosys's $ge, pin B, bit 5 of 9)
     - ``test=stall``
     - ``indication 3: h4 timing 128, expected h3 timing 64 (peak 5207)``
   * - mpd_slice, seed 5
     - 27
     - rtl/mpd_slice_mult.sv:82: g_mult[1].u_mult.b_qq[24] stuck at 0 (Yosys's $dff, pin Q, bit 24 of 30)
     - ``test=config``
     - ``unexpected indication h2 timing 32``
   * - mpd_top, seed 3
     - 3
     - rtl/mpd_slice_mult.sv:82: u_slice0.g_mult[1].u_mult.ii[1] inverted (Yosys's $dff, pin Q, bit 1 of 32)
     - ``test=config``
     - ``unexpected indication h2 timing 32``
   * - mpd_top, seed 3
     - 91
     - rtl/mpd_slice_replay.sv:52: u_slice0.u_replay.cache_valid inverted in 'cache_valid <= 1'b0;', in the logic of u_slice0.u_replay.cache_valid
     - ``test=he``
     - ``replay 1 sample 0 (line 8672): ...``
   * - mpd_top, seed 4
     - 13
     - rtl/mpd_slice_mult.sv:112: u_slice7.g_mult[1].u_mult.energy_a[14] stuck at 1 (Yosys's $dff, pin Q, bit 14 of 32)
     - ``test=config``
     - ``unexpected indication h2 timing 32``
   * - mpd_top, seed 4
     - 107
     - rtl/mpd_slice_replay.sv:51: 'write_grant && write_word == cache_word' stuck at 0, in the logic of u_slice2.u_replay.cache_valid
     - ``test=he``
     - ``replay 1 sample 0 (line 8672): ...``
   * - mpd_top, seed 5
     - 11
     - rtl/mpd_slice_sums.sv:84: bit 5 of 'sum_q + SUM_W'(enter_q[hyp])' stuck at 1 in 'sum_q + SUM_W'(enter_q[hyp]) - SUM_W'(old_q)', in the logic of u_slice7.u_sums.g_hyp[3].g_active.sum_q (Yosys's $sub, pin A, bit 5 of 40)
     - ``test=he``
     - ``replay 1 header 00002abc0900937600400003, expected 00002abc0900937800400003``

Survivors left
--------------

The reasons, by cause:

A. **FIFO full and overrun.** The writer sees the read pointer only to raise
   ``full``, and ``st_overrun`` follows from ``full``. The frame controller
   pops at most once in six core cycles and the front end writes once in
   6.25, so at the sign-off's 1 ns period the writer never sees more than
   three words (a scratch probe of ``u_slice0`` in the twelve runs, outside
   the core reset of ``reset_core``, where the read side is cleared first).
   A pointer off by up to three never reaches the eight of ``full``. Full
   and overrun need a core clock below 960 MHz, and every run takes
   ``+period_ns=1``.
B. **Next word clocked on the falling edge.** The stream's next word is
   written half a cycle early. The taps read it only after ``next_valid``,
   one edge after the fill (``a_stream_ready`` holds in every run), and the
   stream moves on four frames after a fill, so no register takes the early
   value.
C. **Fetch repeated or grant lost.** The stream keeps ``pending`` after its
   grant and fetches the same word again in free slots, or (seed 3, 95)
   stream 1 is cleared by another stream's grant and refetches until then.
   A fill that lands after the stream moved on is replaced by the new
   word's fetch before the stream is next read, one frame later at the
   earliest.
D. **One bank per group.** All ten prefetches of a group of four frames
   fall into one bank (``mpd_slice_history.sv``, section Bank arbiter), so
   a passed-over stream never loses its slot to a stream in another bank,
   and the write of a group never meets a prefetch. A scratch probe found,
   in the twelve runs, no cycle with pending streams in two banks later
   than 200 cycles after a reset, and no pending stream in the write's
   bank during a write. Right after a reset the first words hold samples
   before sample 0, which the taps read as zero.
E. **First word after a restart.** ``pending`` resets to 0, so the first
   word is never fetched. It holds samples before sample 0, which the taps
   read as zero, and the first advance fetches the next word.
F. **Idle values of slice ports that the top ignores.** The sum output
   register loads zeros between sends, or keeps its value through reset;
   ``cfg_word`` keeps its value through reset; slice 4 pulses ``hr_valid``
   every cycle and reads its held address. The top takes ``cs_`` only in
   the slots of a frame, ``cfg_word`` only with ``cfg_valid``, and every
   slice's returned sample on slice 0's return alone. The bench does not
   reach inside the design, so these ports are not checked directly.
G. **Reset of the replay path's valids.** ``hr_valid`` of a read in flight
   can still rise in the first two cycles of the slice's reset. The top's
   ingest reset falls in the same cycle as the slices', and the replay then
   sets ``abort_pending``, which blocks its return FIFO; a core reset also
   clears the relays.
H. **Frame controller guarantees.** The top pops only announced words, so
   ``head_ready`` is high at every pop, and the core side of the FIFO never
   holds more than one announced word (scratch probe), where the stuck bit
   needs four. Frames are six cycles apart, so only one slot of a pipeline
   is active in a cycle, and the operand OR sees zero from the others.
I. **Word cache always dropped.** The replay then reads its bank for every
   sample, not once a word, and the data are the same. A replay without
   the cache holds a bank four cycles in sixteen, at most 8 of the 22 cycles
   in which a group's prefetches share one bank, which leaves 14 slots for
   the ten prefetches. All twelve runs pass with these mutants.

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - change (mutants.csv)
     - reason
   * - release, mpd_slice
     - 7
     - rtl/mpd_clock_gate.sv:9: u_history.g_stream[0].g_used.u_stream.u_current_gate.clk inverted at pin CLK of u_history.g_stream[4].g_used.u_stream.u_next_gate.u_icg
     - B
   * - release, mpd_slice
     - 8
     - rtl/mpd_sync.sv:13: u_ingress.u_read_sync.stage2[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 4)
     - A
   * - release, mpd_slice
     - 20
     - rtl/mpd_slice_stream.sv:69: bit 0 of a constant inverted in 'pending <= 1'b0;', in the logic of u_history.g_stream[9].g_used.u_stream.pending
     - C
   * - release, mpd_top
     - 110
     - rtl/mpd_slice_history.sv:146: 'fetch_stream == STREAM_INDEX_W'(stream)' stuck at 1, in the logic of u_slice4.u_history.stream_grant
     - D
   * - change, seed 3
     - 29
     - rtl/mpd_slice_history.sv:134: bit 0 of 'bank_busy[write_word[1:0]] = 1'b1' stuck at 0, in the logic of u_slice3.u_history.bank_busy (Yosys's $demux, pin Y, bit 0 of 4)
     - D
   * - change, seed 3
     - 30
     - rtl/mpd_slice_sums.sv:131: '!rst_n' inverted, in the logic of u_slice4.u_sums.u_output_gate.enable
     - F
   * - change, seed 3
     - 98
     - rtl/mpd_slice_stream.sv:56: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_slice2.u_history.g_stream[7].g_used.u_stream.pending
     - E
   * - change, seed 3
     - 102
     - rtl/mpd_slice_stream.sv:56: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_slice0.u_history.g_stream[4].g_used.u_stream.pending
     - E
   * - change, seed 3
     - 108
     - rtl/mpd_slice_replay.sv:23: u_slice4.u_replay.request stuck at 1
     - F
   * - change, seed 4
     - 21
     - rtl/mpd_sync.sv:13: u_slice4.u_ingress.u_read_sync.stage2[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 4)
     - A
   * - mpd_slice, seed 3
     - 20
     - rtl/mpd_slice_ingress.sv:124: bit 1 of the value after 'if (pop && head_ready) begin' stuck at 1, in the logic of u_ingress.read_gray (Yosys's $mux, pin Y, bit 1 of 4)
     - A
   * - mpd_slice, seed 3
     - 95
     - rtl/mpd_slice_history.sv:146: 'fetch_stream == STREAM_INDEX_W'(stream)' inverted, in the logic of u_history.stream_grant
     - C
   * - mpd_slice, seed 3
     - 107
     - rtl/mpd_slice_replay.sv:128: u_history.g_stream[0].g_used.u_stream.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_replay.selected_valid
     - G
   * - mpd_slice, seed 4
     - 4
     - rtl/mpd_slice_ingress.sv:129: the value after 'st_overrun <= 1'b1;' stuck at 0, in the logic of u_ingress.st_overrun
     - A
   * - mpd_slice, seed 4
     - 16
     - rtl/mpd_slice_ingress.sv:136: u_ingress.read_bin[2] stuck at 1 in 'read_bin != announced_bin', in the logic of u_ingress.head_ready (Yosys's $ne, pin A, bit 2 of 4)
     - H
   * - mpd_slice, seed 4
     - 17
     - rtl/mpd_slice.sv:382: bit 19 of the value after 'if (phase[slot] && slot_job(pipe, slot + 1) != JOB_NONE) begin' stuck at 0 in 'pipe_b[pipe] \|= slot_operand[pipe][slot][1]', in the logic of g_mult[0].u_mult.b_next (Yosys's $or, pin A, bit 19 of 32)
     - H
   * - mpd_slice, seed 4
     - 28
     - rtl/mpd_slice_ingress.sv:113: bit 0 of the value after 'if (pop && head_ready) begin' stuck at 1 in 'if (!rst_n) begin', in the logic of u_ingress.read_gray (Yosys's $mux, pin B, bit 0 of 4)
     - A
   * - mpd_slice, seed 4
     - 29
     - rtl/mpd_slice_history.sv:146: u_history.fetch_go stuck at 0 in 'fetch_go && fetch_stream == STREAM_INDEX_W'(stream)', in the logic of u_history.stream_grant
     - C
   * - mpd_slice, seed 4
     - 90
     - rtl/mpd_slice_replay.sv:52: 'write_grant && write_word == cache_word' stuck at 1 as the condition of 'cache_valid <= 1'b0;', in the logic of u_replay.cache_valid
     - I
   * - mpd_slice, seed 4
     - 99
     - rtl/mpd_sync.sv:13: u_ingress.u_overrun_sync.stage2 stuck at 0
     - A
   * - mpd_slice, seed 4
     - 110
     - rtl/mpd_slice_replay.sv:51: 'write_grant && write_word == cache_word' stuck at 1, in the logic of u_replay.cache_valid
     - I
   * - mpd_slice, seed 5
     - 4
     - rtl/mpd_clock_gate.sv:9: u_history.g_stream[0].g_used.u_stream.u_current_gate.clk inverted at pin CLK of u_history.g_stream[3].g_used.u_stream.u_next_gate.u_icg
     - B
   * - mpd_slice, seed 5
     - 5
     - rtl/mpd_slice_stream.sv:69: u_history.g_stream[6].g_used.u_stream.pending stuck at 1 in 'pending <= 1'b0;', in the logic of u_history.g_stream[6].g_used.u_stream.pending
     - C
   * - mpd_slice, seed 5
     - 6
     - rtl/mpd_slice_ingress.sv:124: 'pop && head_ready' inverted as the condition of 'if (pop && head_ready) begin', in the logic of u_ingress.read_gray
     - A
   * - mpd_slice, seed 5
     - 19
     - rtl/mpd_slice_ingress.sv:124: u_ingress.head_ready stuck at 1 in 'pop && head_ready', in the logic of u_ingress.read_bin
     - H
   * - mpd_slice, seed 5
     - 90
     - rtl/mpd_slice.sv:270: core_rst_n stuck at 1 in '!core_rst_n', in the logic of u_cfg_gate.enable
     - F
   * - mpd_slice, seed 5
     - 95
     - rtl/mpd_slice_history.sv:146: u_history.fetch_go stuck at 0 in 'fetch_go && fetch_stream == STREAM_INDEX_W'(stream)', in the logic of u_history.stream_grant
     - C
   * - mpd_top, seed 3
     - 29
     - rtl/mpd_slice_history.sv:134: bit 0 of 'bank_busy[write_word[1:0]] = 1'b1' stuck at 0, in the logic of u_slice3.u_history.bank_busy (Yosys's $demux, pin Y, bit 0 of 4)
     - D
   * - mpd_top, seed 3
     - 30
     - rtl/mpd_slice_sums.sv:131: '!rst_n' inverted, in the logic of u_slice4.u_sums.u_output_gate.enable
     - F
   * - mpd_top, seed 3
     - 98
     - rtl/mpd_slice_stream.sv:56: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_slice2.u_history.g_stream[7].g_used.u_stream.pending
     - E
   * - mpd_top, seed 3
     - 102
     - rtl/mpd_slice_stream.sv:56: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_slice0.u_history.g_stream[4].g_used.u_stream.pending
     - E
   * - mpd_top, seed 3
     - 108
     - rtl/mpd_slice_replay.sv:23: u_slice4.u_replay.request stuck at 1
     - F
   * - mpd_top, seed 4
     - 21
     - rtl/mpd_sync.sv:13: u_slice4.u_ingress.u_read_sync.stage2[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 4)
     - A
   * - mpd_top, seed 5
     - 20
     - rtl/mpd_sync.sv:13: u_slice6.u_ingress.u_read_sync.stage2[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 4)
     - A
   * - mpd_top, seed 5
     - 98
     - rtl/mpd_slice_sums.sv:131: '\|send' stuck at 1, in the logic of u_slice3.u_sums.u_output_gate.enable
     - F

Checks seen to fail
-------------------

- The ``rx_`` drive: release ``mpd_top`` 30 fails ``workload`` with the new
  bench and passes with the old one.
- The config burst: the generator refused the exact copy for the product
  fault (above); the new burst fails ``config`` on the change's seed 3 and
  the top's seed 3 (3), the slice's seed 5 (27 and 25) and the top's seed 4
  (13, which the generator does not model).
- The he alignment: the generator raised ``he: replay from sample 5559 does
  not start in the word of sample 4541 one pass later`` while the
  configuration writes still stood at line 5100, where noise after the
  first packet confirmed an h0 in between. The final case fails ``he`` on
  every cache mutant listed above.
- The restart burst: the generator raised ``stall: no burst after the
  reset at line 7400 shows every restart fault`` before the lag partners
  were silenced. The final case fails ``stall`` on release ``mpd_slice``
  109 and the slice's seed 3 (5). The top's seed 5, 11 (not modelled),
  fails both ``he`` and ``stall``.

Mutants caught before
---------------------

Every mutant that a draw had caught was run again with its catching run
on that draw's rebuilt bench, 417 in all. All are still caught, 414 by the
same run. Three moved to another run: the slice's seed 5, 18 (``he`` to
``ties``), the top's seed 3, 27 (``he`` to ``stall``) and the top's seed 5,
100 (``config`` to ``ties``). The first form of the config burst had lost
the slice's seed 5, 25, as said above.

Runs on the unmutated RTL
-------------------------

With no mutant on, the twelve runs pass on each of the ten rebuilt draw
benches (the change's draws on the patched copy, with
``weaker_hysteresis``), and on the RTL with the bench's own models
(``tests/cases/README.rst``, section Running the bench). The sign-off's
bench check of ``mpd_top`` passes at commit ``af7cf5d`` and at this
record's commit, run one after the other, twice:

.. list-table::
   :header-rows: 1

   * - command
     - ``af7cf5d``
     - this commit
   * - ``signoff run signoff/mpd_top.toml --only design,bench -j 2``
     - PASS
     - PASS
   * - ``rtl_simulation_s``, two runs each
     - 26.5 s, 25.1 s
     - 25.5 s, 26.1 s

``signoff run signoff/mpd_slice.toml --only design,bench -j 1`` passes as
well, with ``rtl_simulation_s`` at 32.6 s beside another simulation. After
``make eco-tree``, ``signoff run signoff/mpd_top_eco.toml --only
design,bench -j 2`` passes both checks on the patched copy, at 33.5 s.

The project's simulator passes all twelve runs from unknown flops (``make
four-state FOUR_STATE_TEST=NAME``, each run), and ``make eco-tree
eco-tests eco-bench`` passes the 122 model tests and all thirteen runs of
the patched copy. The patches in ``eco/`` apply to the new files without
fuzz. ``python3 -m pytest -q tests/test_model.py`` passes 79 tests.

Not checked
-----------

- The mutant check itself was not rerun as a whole. The figures above come
  from the draws' own mutants, rebuilt and run one by one, so the bars of
  each draw were not recomputed.
- Coverage was not run.
- Survivors outside these modules (the top's own) are not answered here.
- The generator models the product fault in each slice, the stuck energy
  bits in slice 0 (the burst sets their bits on every antenna), and the
  restart faults in slice 0 and in all slices together. A restart fault of
  a top-level draw in another single slice was not simulated.
- The twelve runs hold 5.5% more lines than before (128,759 against
  122,100). The sign-off's figure above moved less than the machine's load
  spread (load average 4 to 5 from other work), so we give no figure for
  the cost alone. The twelve runs stay well inside the 40 s limit.

Later
-----

The mutant check ran again as a whole at ``423b7a7``, on the default draws
and seeds 3 to 5 of both levels and seeds 3 and 4 of the change. Its
verdicts and survivors are in ``runs/2026-12-21-mutant-draws.rst``.
