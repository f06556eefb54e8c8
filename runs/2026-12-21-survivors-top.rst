Mutant survivors in the top's own modules
=========================================

The mutant check draws 30 mutants over all modules and 20 in control
logic, and the default draw of release 1.0 passes both bars. Draws at other
seeds leave more survivors, some of them in the strip logic of ``mpd_top``:
the reset and frame controllers, the metric, combiner and sequencer, the
configuration registers and the replay. This record covers those modules.
Survivors inside ``mpd_slice`` are treated separately.

We took the survivors of five draws: the default draw of release 1.0, the
base top at seeds 3, 4 and 5 (commit ``af7cf5d``) and the change's top at
seeds 3 and 4. Every survivor of the change's draws in these modules lies
in base logic and comes back in the base draw of the same seed, with the
same change (the change's 11 and 109 of seed 4 are the base's 10 and 108).
For each draw we rebuilt its mutated top with the new bench, as the mutant
check builds it, and ran the twelve runs from the repository root::

    bench +verilator+seed+1 +verilator+rand+reset+1 +test=NAME +period_ns=1 +signoff_mutant=N

The change's draws ran the bench and cases of the patched copy (``make
eco-tree``), with ``weaker_hysteresis`` in place of ``weaker``. The base
``noise`` case reads ``CTRL`` back after writing ``0xFFFFFF`` and expects
bits 2:1 as zero, so it fails on the change's top without any mutant.

What the bench checks now
-------------------------

- **The port between beats.** ``doc/interface.rst`` now states what the RTL
  already does: while ``rp_valid`` is low, ``rp_tag``, ``rp_last`` and
  ``rp_data`` keep the last beat offered, and a core reset sets ``rp_tag``
  and ``rp_last`` to 0 and leaves ``rp_data`` undefined until the next beat.
  The bench checks this in every cycle with ``rst_n`` high.
- **A stall before the header.** A stall with no sample beat lowers
  ``rp_ready`` at the indication that opens its replay. In ``ties`` the h1
  replay stalls that way until line 11,400, and three ID reads put replies
  on the port and in its skid register first. The header therefore cannot
  leave until after the h0 confirmation of line 11,367 and its phase. It
  must still carry h1, timing 31 and phase ``0xfe36``.
- **Bursts for faults of the top's sums.** The generator's
  ``fault_threshold`` draws a weak burst exactly on the threshold, or one
  above it, until a given fault of the peak's sums crosses the threshold.
  The fault is formed from the per-slice sums as the top forms them.
  ``noise`` ends with two such bursts (bit 0 of slice 7's ``C_i``
  inverted, bit 17 of ``|G_i|`` stuck high), which confirm only with the
  fault. ``ties`` ends with one for bit 4 of the combiner's east energy sum
  stuck high, which confirms only without it. A fourth burst in ``ties`` is
  one above the threshold with ``G_i`` positive, bit 14 set and ``G_i`` above
  ``|G_q|`` by 128 to 2^14 - 1.
- **A band below zero.** ``noise`` ends with weak noise at a threshold of
  -65,281 (field ``0xFFFF00``). After an enable every hypothesis's metric
  stays between the threshold and zero, so none arms and nothing is
  indicated. The generator checks the band with the model.
- **A window at the floor.** ``config`` ends with an h1 confirmation at
  threshold field ``0x800001`` and the full weight whose window holds only
  metrics within 8,192 of the most negative value. Every sample has parts
  of +-16,440, and from one lag on each sample repeats the one a lag
  earlier with a sign that alternates from sample to sample, so the
  lag-512 products of every window cancel and the metric is the penalty
  alone, which saturates. A weakened pair of samples lifts the metric to
  3,819 above the most negative value from one frame inside the window on,
  and that frame is confirmed. The first peak is a copy of the samples a
  lag earlier, turned by 0.5 rad.
- **A full-scale h4 plateau.** ``stall`` ends with a constant sample on
  every antenna that turns by pi + 0.3 rad every 2,048 samples, at the full
  weight. ``G_i`` of h4 lies below -2^39 and ``|G_q|`` above ``|G_i|`` -
  2^39 wherever the metric is above the threshold, and a zero sample makes
  the plateau's first frame confirm, as in the energy plateaus of ``noise``.

The cases grew by 14,255 lines to 136,355. The sign-off command's bench
check passes, and its simulation time stays under the 40 s limit:

.. list-table::
   :header-rows: 1

   * - figure
     - ``af7cf5d``
     - this branch
   * - lines in the twelve cases
     - 122,100
     - 136,355
   * - ``rtl_simulation_s``
     - 26.1 s
     - 26.6 s
   * - CPU time of the twelve runs, one at a time, two rounds
     - 22.3 s, 24.7 s
     - 26.7 s, 25.4 s

The sign-off figures come from ``signoff run signoff/mpd_top.toml --only
design,bench -j 2``, for ``af7cf5d`` and this branch one after the other on
a machine loaded by other draws. Two earlier pairs, before the last two
additions, gave 22.7 s and 28.6 s, and 21.6 s and 30.5 s, so a single
figure varies by several seconds. The CPU times are of the sign-off
command's own bench binaries, run in turn. Taken together the runs cost
about 10% more, in step with the lines, and stay about 10 s under the
limit.

Survivors answered
------------------

Every line below is the first failing line of the run named, with the
mutated top of that draw and the bench of this branch.

.. list-table::
   :header-rows: 1

   * - draw
     - number
     - change
     - run
     - failing line
   * - release, default
     - 18
     - ``mpd_replay_skid.sv:40``, reset value of ``u_skid.out_tag`` bit 1
       inverted
     - every run, first ``workload``
     - ``rp_tag 2 rp_last 0 between beats, expected 0 0``
   * - seed 3
     - 22
     - ``mpd_metric.sv:33``, ``wide_i[14]`` stuck at 0 in
       ``negative_i ? ~wide_i : wide_i``
     - ``ties``
     - ``indication 4 after 7956 core cycles`` (the burst near 45 degrees
       is missed and the next indication is taken for it)
   * - seed 3
     - 107
     - ``mpd_replay.sv:146``, ``busy && phase_valid && !phase_ready``
       stuck at 1 in the logic of ``phase_value``
     - ``ties``
     - ``replay 2 header 00001fbb0280a65e001f0001, expected
       00001fbb0280fe36001f0001``
   * - seed 4
     - 15
     - ``mpd_detect_column.sv:25``, ``g_column[3].south_corr_i_q[0]``
       inverted
     - ``noise``
     - ``unexpected indication h0 timing 16``
   * - seed 4
     - 17
     - ``mpd_metric.sv:33``, bit 39 of ``~wide_i`` stuck at 0
     - ``stall``
     - ``3 of 4 indications seen``
   * - seed 4
     - 108 (control)
     - ``mpd_replay.sv:132``, ``accept`` stuck at 1 in the logic of ``hyp``
     - ``ties``
     - ``replay 2 header 00001fbb0280fe36001f0000, expected
       00001fbb0280fe36001f0001``
   * - seed 5
     - 14
     - ``mpd_metric.sv:36``, bit 17 of ``-total_corr_i`` stuck at 1
     - ``noise``
     - ``unexpected indication h0 timing 16``
   * - seed 5
     - 22
     - ``mpd_combiner.sv:53``, ``east_energy[4]`` stuck at 1
     - ``ties``
     - ``5 of 6 indications seen``
   * - seed 5
     - 29
     - ``mpd_sequencer.sv:114``, ``rounded[16]`` stuck at 0 in
       ``rounded < threshold_value``
     - ``noise``
     - ``unexpected indication h0 timing 16``
   * - seed 5
     - 10
     - ``mpd_sequencer.sv:292``, bit 13 of ``METRIC_MIN`` inverted in
       ``peak_value <= METRIC_MIN``
     - ``config``
     - ``3 of 4 indications seen``

The change's draws give the same lines for its 22 and 107 of seed 3 and
its 15, 17 and 109 of seed 4, with ``weaker_hysteresis`` in the list of
runs.

Each new check was seen to fail on a bad input: the port check on mutant 18
(tag and last) and on a scratch copy of the output stage whose data gate is
always enabled (``rp_data changed between beats`` in ``workload``), the
stall before the header on the two header mutants, and each burst, the
band, the window at the floor and the plateau on the mutant it was built
for.

Survivors left
--------------

Each of these still passes all twelve runs with the bench and cases of
this branch.

- **Release 24, seed 5 23 (front-end pin synchronizer), seed 4 16 and
  seed 5 21 (hold counter).** We simulated the reset controller alone,
  with and without each change, for 200 stimuli of one or two pulses on
  ``fe_rst_n``, with and without ``rst_n``, lines driven as the bench
  drives them. The changes move the first ``fe_clk`` edge at which the
  front-end side writes by 3 edges earlier to 3 edges later, and that edge
  always stays at least 7 edges ahead of the 16th edge after the later pin
  rises. The contract leaves every word in between free, and the cases send
  none there, so no run can tell the two apart. In none of them did the
  core side run while the front-end side was held in reset.
- **Release 101, seed 4 0 and 25 (frame controller counts).** The counts
  only leave zero when the slices announce their words in different
  cycles. All eight slices share ``fe_clk`` and ``rx_valid``, so in a
  zero-delay simulation they never do, and these mutants only change counts
  that stay at zero.
- **Seed 4 27 (``new_q[0]`` stuck at 0 in ``available``).** Slice 0 then
  counts its word before the frame starts, so every frame and indication
  comes one core cycle later. The contract gives the indication latency as
  a bound (30 cycles, the runs reach 22) and ties the ``sr_cca_hold``
  sample to ``fr_go``, which no port shows, so the shift is within it.
- **Seed 4 10 (``pending_hyp[0]`` of the configuration registers
  inverted).** The register feeds itself, so the inverted bit toggles in
  every cycle it holds. ``phase_valid`` follows ``conf_valid`` after the
  CORDIC's fixed 16 steps, for which the toggles cancel, and no second
  confirmation can come within them. The ``PHASE`` reads of ``legacy`` after
  h0 and h1 confirmations return the same words with and without the
  mutant.
- **Seed 3 93 (``winner_age`` loads 8 instead of 0 at a take).** Bit 3
  of the next value is inverted in every frame, so after a take the age
  reads k XOR 8 in even frames and k in odd ones. It first reaches the
  declaration age L - 1 (63, 127, 255 or 511) in frame L - 1, as without
  the change, and nothing else reads it. We wrote a case with a rewrite 57
  to 63 frames after a take. It would catch an age that starts at 8, but
  not this mutant, so we left it out.
- **Seed 3 95 (``hr_req`` of relay 7 stuck at 1).** Slice 7 then sees a
  request in every cycle, at the address the replay holds. Its one-word
  replay cache answers repeated requests to one word without a bank read,
  and the top ignores ``hr_valid`` of slices 1 to 7, so the only cost is a
  bank read when the cached word is rewritten. The sums of slice 7 stay
  exact in every run, so no prefetch lost its slot to those reads.
- **Seed 3 97 (``drain[2]`` inverted at an accept).** ``drain`` is 0 at
  every accept, so the replay starts with 4 in it and counts down. Every
  abort loads it again before it is read, and only an abort reads it.
- **Seed 5 107 (``peak_timing != 0`` stuck at 1).** ``peak_timing`` is 0
  only when the closing frame itself lifts the peak, which ``!above_peak``
  already refuses, or when no frame of the window lifted it. The peak value
  then stays at the most negative number, which never exceeds the
  threshold (at least ``0x800000FF``).

Bars after this work
--------------------

These counts add our catches to the verdicts of each draw. We did not run
the mutant check again as a whole.

.. list-table::
   :header-rows: 1

   * - draw
     - all, draw
     - all, now
     - control, draw
     - control, now
   * - release, default
     - 27 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20
   * - seed 3
     - 26 of 30
     - 27 of 30
     - 12 of 20
     - 13 of 20
   * - seed 4
     - 21 of 30
     - 23 of 30
     - 18 of 20
     - 19 of 20
   * - seed 5
     - 22 of 30
     - 26 of 30
     - 18 of 20
     - 18 of 20

Seed 3 stays below 14 of 20 in control logic, and seed 4 below 26 of 30
over all modules. Seed 5 reaches 26 of 30 by this count. Of the survivors
that remain, those in this record's modules are the ones listed above. The
others lie in the slice.

Runs without a mutant
---------------------

- The sign-off command's bench check (above): 12 of 12 runs pass.
- The twelve runs in each rebuilt draw (release, seeds 3, 4 and 5 of the
  base, and of the change with its own cases): all pass.
- The twelve runs in the simulator, four-state from unknown registers,
  ``make four-state FOUR_STATE_TEST=NAME`` for each run: all pass.
- The twelve runs on release 1.0's final netlist of the top (the same RTL),
  built as the sign-off command's gate-level check builds it, from random
  start 2 and from all ones: all pass.
- ``python3 -m pytest -q tests/test_model.py``: 79 passed. In the patched
  copy the change's patches still apply, its cases generate, and its 122
  model tests pass.

Every mutant that a run caught before is still caught, by the same run, in
the four draws of the base top and in the default draw of the slice for
release 1.0 (45, 38, 39, 40 and 46 mutants).

Not checked
-----------

- The mutant check itself was not run again on any draw, so the table
  above is our count, not the command's.
- The slice's draws at seeds 3, 4 and 5 were not run again with these
  cases.
- On netlists, the synthesised one and random starts 1 and 3 were not
  run. The coverage check was not run again.
- Of the change's draws, only the answered survivors and the runs without
  a mutant were run with the patched copy's cases. The survivors left there
  are the base ones above.
- The simulation times were taken on a machine loaded by other draws.
- The time of the twelve runs in the mutant check's build, six at a time,
  was about 37 s before this work (``tests/cases/README.rst``) and was not
  measured again. Scaled by the lines it would be near 41 s, so the next
  full mutant run should read it.

Later
-----

The mutant check ran again as a whole at ``423b7a7``, on the default draws
and seeds 3 to 5 of both levels and seeds 3 and 4 of the change. Its
verdicts and survivors are in ``runs/2026-12-21-mutant-draws.rst``.
