Unit benches of the frame controller and the slice ingress
===========================================================

Two groups of survivors of the mutant draws of release 1.0.1
(``runs/2026-12-21-mutant-draws.rst``) sit in logic that the top-level
bench never reaches: the frame controller's per-slice counts, which leave
zero only when slices announce a word in different core cycles, and the
ingress FIFO's full flag and ``st_overrun``, which act only when the reader
falls behind. The top-level bench runs every slice in step at a 1 ns core
period, so neither happens there. We wrote one unit bench for each group.
Both run in ``make ci`` through ``make unit-benches`` (seeds 1, 2 and 3, one
simulator run each, single thread), and a run passes only when the
simulator exits 0 and its log holds ``BENCH PASS`` and no failure.

Frame controller bench
----------------------

``tb/unit/mpd_frame_ctrl_tb.sv`` holds ``mpd_reset_ctrl`` and
``mpd_frame_ctrl`` as in the top, with eight slice models in the bench.
Each model writes the front end's words while its front-end side runs, and
sets ``fr_new`` for a word at the third core edge after the write, as the
slice's two synchronizer flops and its ``fr_new`` register do, plus a delay
of 0 to N core cycles drawn for every slice and every word on its own.
Like ``mpd_slice``, a model registers its reset and pops one edge after it
samples ``fr_go``. Pins ``rst_n`` and
``fe_rst_n`` fall alone or together at random times in mid-traffic, and the
front end keeps sending through them, so words written during a restart are
announced as a backlog when the core side leaves reset.

N is 1. All slices write the same word on the same ``fe_clk`` edge, and
each slice's two-flop synchronizer shows the new pointer at the first core
edge after it or, where its first stage resolves late, one edge later. The
plan counts this as "synchronizer spread across slices", 1 ns in the FIFO
occupancy table and 1 cycle in the indication latency table, and section
Throughput margin rests on the last slice varying by at most one cycle
around its ideal arrival.

The bench judges with its own reference, not with the controller's signals:

.. list-table::
   :header-rows: 1

   * - check
     - reference
   * - ``fr_go`` and ``frame_go`` in every cycle
     - per-slice counts of announced, unpopped words from the models'
       ``fr_new``, a frame when every count is above zero and six cycles
       have passed, two edges from ``fr_new`` sampled to ``fr_go`` sampled
   * - a frame starts only when every slice has announced its word
     - a slice model that pops with nothing announced fails
   * - no word dropped or taken twice
     - every slice pops the same word in the same edge, and within a run
       of the ingest the words of successive frames follow without a gap
   * - counts return to zero
     - when the front end pauses, every written word has been popped, and
       a count left above zero shows as a frame the reference does not start
   * - frame latency
     - ``fr_go`` at most 3 edges after the last slice's ``fr_new`` is
       sampled (2 plus the one cycle of wait for the previous frame that
       the plan allows), and at most 9 in the first 200 edges after a
       restart, where the backlog of the restart is worked off
   * - ``overrun``
     - one pulse two edges after the first ``st_overrun`` of any slice,
       which the models raise at random, and none from the counts
   * - coverage
     - cycles with the counts of the slices apart, frames against words,
       slice models within the FIFO depth, a 2 ms watchdog

The restart limit of 9 edges is the frame's share of the indication bound,
since the interface allows 30 cycles and the chain as built takes 23 (plan,
section Indication latency). Only the frames of a restart's backlog can
need it. The runs wait at most 2 cycles for the previous frame there and 1
elsewhere.

Slice ingress bench
-------------------

``tb/unit/mpd_slice_ingress_tb.sv`` holds ``mpd_reset_ctrl`` and
``mpd_slice_ingress`` with its synchronizers and clock gates. The ingress
gets slice 0's resets through the slice's own register, as in
``mpd_slice``. A reader in the bench counts ``fr_new`` and pops only
announced words, at most one in six core edges, and is held off for 5 to 64
front-end periods at a time. Each of 20 restarts picks a core period of 1.0,
1.5, 2.0, 2.5 or 5.0 ns while a pin is low, so the core side is slower than
the front end (6.25 ns a word against six core cycles a pop) in most of
them. Words carry a scrambled number, so an overwritten or repeated word
shows in its data.

The writer sees a pop two to three front-end periods after it (part cycle
and two flops, plan section Throughput margin). After each drain, every
word of the current front-end run is either popped or dropped, and the
bench bounds the writer's count of held words from the pop times:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - full rises when the FIFO is full
     - a word sent when even the lower bound holds eight words must be
       dropped, and a word written then fails
   * - no word is lost while there is room
     - a word dropped when even the upper bound holds fewer than eight
       fails
   * - no word is overwritten
     - popped words are words the front end sent, in increasing order,
       from the current front-end run, and none was sent during a
       front-end reset
   * - the head is offered
     - ``head_ready`` is high at every pop of an announced word
   * - ``st_overrun`` reaches the core side
     - it rises after the first dropped word and within four core edges of
       it (or of the core side leaving reset), never without a drop, stays
       high until the core reset and is low in the cycle after it
   * - overrun from empty
     - at the end of every restart period the reader is held off with the
       FIFO empty, and ``st_overrun`` must rise within four core edges
       after the ninth word and not before it
   * - both sides recover
     - the reset falls in mid-traffic with the FIFO full, and the next
       period's words, the first of them on the first front-end edge after
       the write side's reset, pass all checks above
   * - coverage
     - words dropped, an overrun that is the first of its run, eight
       announced words waiting, a 4 ms watchdog

Runs without a mutant
---------------------

``make unit-benches``, with ``UNIT_BUILD`` in a scratch folder:

.. list-table::
   :header-rows: 1

   * - bench, seed
     - words
     - result
     - figures
   * - frame controller, 1
     - 12,005
     - pass
     - 11,806 frames, 22 pin pulses, counts apart in 11,692 cycles, 92 frames one edge late
   * - frame controller, 2
     - 12,011
     - pass
     - 11,835 frames, 20 pin pulses, counts apart in 11,735 cycles, 80 frames one edge late
   * - frame controller, 3
     - 12,005
     - pass
     - 11,819 frames, 22 pin pulses, counts apart in 11,713 cycles, 81 frames one edge late
   * - slice ingress, 1
     - 8,095
     - pass
     - 2,508 popped, 4,911 dropped, 20 restarts, 7 overruns first in their run
   * - slice ingress, 2
     - 8,818
     - pass
     - 2,909 popped, 5,185 dropped, 20 restarts, 6 overruns first in their run
   * - slice ingress, 3
     - 6,135
     - pass
     - 1,591 popped, 3,810 dropped, 20 restarts, 10 overruns first in their run

Each simulator run took 0.14 to 0.22 s (frame controller) and 0.08 to
0.12 s (ingress) and under 62 MB, and ``make unit-benches`` with its six
runs took 2.3 s, most of it in reading the Makefile. The unmodified RTL
passes every run, so the benches found no fault in it. The targets fail as
they should: ``make unit-frame-bench`` on the copy of
``frame_new0_ignored`` and ``make unit-ingress-bench`` on a tree without
sources both exit with status 2.

Mutants
-------

``scripts/unit_mutants.sh scripts/unit_mutants.txt SCRATCH`` copies
``rtl/``, ``tb/unit/`` and ``tests/models/`` into a folder of SCRATCH for
each mutant, applies its sed edits and runs both benches on the copy
through ``make unit-frame-bench`` and ``make unit-ingress-bench`` with
``UNIT_TREE``. A line of the list holds a name, a file and one sed command.
Lines with the same name form one mutant, and all edits of one file go into
one sed call, so line numbers are those of the original. A bench catches a
mutant when one of its seeds logs ``BENCH FAIL``, and an edit that changes
nothing, or a run that neither passes nor fails, stops the script with an
error. One run over the 34 entries of the list took 2 min 16 s in a
scratch folder.

Every survivor of the draws in ``mpd_frame_ctrl``, ``mpd_slice_ingress``
and the ingress's ``mpd_sync`` instances is in the list. The sign-off
command names a change by line and logic cone, and three of them can be
read more than one way:

- ``'count_q[s] <= '0' stuck at 1`` is run both as all ones and as the
  value one.
- The ``mpd_sync`` changes act on one instance only. The edit adds
  parameters to ``mpd_sync`` that force chosen bits of ``stage2``
  (defaults leave it unchanged) and sets them on that instance alone.
- Changes "in the logic of ``read_gray``" or "of ``read_bin``" act on that
  register alone, so the ``if`` that holds both is split where needed. Bit 0 of
  ``read_gray`` at line 113 is read as the register's value out of reset
  stuck at 1, and bit 1 at line 124 as the value loaded at a pop.

.. list-table::
   :header-rows: 1

   * - mutant (draws)
     - change
     - frame bench
     - ingress bench
     - first failure (seed 1)
   * - ``frame_count_reset_inverted`` (top and change, default 101)
     - ``mpd_frame_ctrl.sv:52``, ``!ingest_rst_n`` inverted for ``count_q``
     - caught 3 of 3
     - passes
     - ``fr_go xxxxxxxx frame_go x, expected 0``
   * - ``frame_count_never_down`` (top and change, seed 4 0)
     - ``:60``, ``go`` stuck at 0 in the decrement
     - caught 3 of 3
     - passes
     - ``fr_go 11111111 frame_go 1, expected 0``
   * - ``frame_count_reset_ones`` (top and change, seed 4 25)
     - ``:54``, counts reset to all ones
     - caught 3 of 3
     - passes
     - ``fr_go 11111111 frame_go 1, expected 0``
   * - ``frame_count_reset_one`` (the same, other reading)
     - ``:54``, counts reset to one
     - caught 3 of 3
     - passes
     - ``fr_go 11111111 frame_go 1, expected 0``
   * - ``frame_new0_ignored`` (top and change, seed 4 27)
     - ``:44``, ``new_q[0]`` stuck at 0 in ``available``
     - caught 3 of 3
     - passes
     - ``fr_go 00000000 frame_go 0, expected 1``
   * - ``ingress_read_sync_bit1_one`` (slice default 8, top and change seed 4 21)
     - ``u_read_sync.stage2[1]`` stuck at 1
     - passes
     - caught 3 of 3
     - ``announced word not offered at the head``
   * - ``ingress_read_sync_bit1_zero`` (top seed 5 20)
     - ``u_read_sync.stage2[1]`` stuck at 0
     - passes
     - caught 3 of 3
     - ``announced word not offered at the head``
   * - ``ingress_overrun_sync_zero`` (slice seed 4 99)
     - ``u_overrun_sync.stage2`` stuck at 0
     - passes
     - caught 3 of 3
     - ``FIFO overrun and st_overrun stayed low``
   * - ``ingress_overrun_set_zero`` (slice seed 4 4)
     - ``mpd_slice_ingress.sv:129``, set value stuck at 0
     - passes
     - caught 3 of 3
     - ``FIFO overrun and st_overrun stayed low``
   * - ``ingress_read_gray_bit1_one`` (slice seed 3 20)
     - ``:126``, bit 1 of the value loaded at a pop stuck at 1
     - passes
     - caught 3 of 3
     - ``announced word not offered at the head``
   * - ``ingress_read_gray_bit0_one`` (slice seed 4 28)
     - ``:113``, bit 0 stuck at 1 out of reset
     - passes
     - caught 3 of 3
     - ``word 59 popped after word 68``
   * - ``ingress_read_gray_load_inverted`` (slice seed 5 6)
     - ``:124``, ``read_gray`` loads when there is no pop
     - passes
     - caught 3 of 3
     - ``word 36 popped after word 43``
   * - ``ingress_head_ready_one_at_pop`` (slice seed 5 19)
     - ``:124``, ``read_bin`` advances at a pop without ``head_ready``
     - passes
     - passes
     - stands
   * - ``ingress_head_ready_bit2_one`` (slice seed 4 16)
     - ``:136``, ``read_bin[2]`` stuck at 1 in ``head_ready``
     - passes
     - caught 3 of 3
     - ``announced word not offered at the head``

Each bench catches every mutant of its own group but one. Neither bench
holds the other group's module, so the passes across groups say nothing.
The ingress's overrun and pointer mutants are caught by the overflow from
an empty FIFO and by the drop bounds, and the frame controller's mutants
by the reference's ``fr_go`` in the first cycle that differs.

``ingress_head_ready_one_at_pop`` stands. It changes the ingress only for a
pop that comes with no announced word, and no such pop is allowed: the
frame controller issues ``fr_go`` only when every slice has announced a
word (checked by the frame bench in every run), and the ingress's own
``a_pop_announced`` asserts it. A reader that broke this rule would also
fail that assertion on the unmodified RTL. Under the interface the
``head_ready`` term in ``read_bin``'s condition is therefore redundant.

To see where the catches come from we ran the frame mutants twice more, on
scratch edits of the bench. With the spread at 0 all five are still caught,
by the frames of the backlog after a mid-traffic restart. With the spread
at 0 and the front end quiet from 40 front-end edges before each reset to
30 after it, as the top-level bench sends, ``frame_count_never_down``
passes and the other four are caught (``frame_count_reset_inverted`` only
by unknown outputs during the first reset). So that mutant needs either
the skew or a restart in mid-traffic, and the top-level bench has neither.

Beyond the specification we also ran the frame bench with a spread of 2
and 3 cycles (seeds 1 and 2, ``+spread=2`` and ``+spread=3``). The counts,
words and reference ``fr_go`` stay right, but frames then come up to 2
and 3 cycles late, and the latency check fails, as the plan's margin
argument predicts for a spread above one cycle.

Checks on broken inputs
-----------------------

Checks that no mutant run set off were each shown to fail once, by the
entries ``check_*`` of the same list (same script, same folder):

.. list-table::
   :header-rows: 1

   * - entry
     - broken input
     - failure logged
   * - ``check_frame_wrong_word``
     - slice 3's model hands the scoreboard the next word
     - ``slice 3 popped word 2, slice 0 word 1``
   * - ``check_frame_slice_ignores_go``
     - slice 5's model ignores ``fr_go``
     - ``slices 11011111 popped a word, the others did not``
   * - ``check_frame_gap``
     - the front end skips a number
     - ``frame took word 5002 after word 5000``
   * - ``check_frame_stale_words``
     - models keep their words through a front-end reset
     - ``first frame after a restart took old word 1``
   * - ``check_frame_word_kept``
     - a word that was never sent added to slice 2's record before each pause
     - ``slice 2: 300 words written, 299 popped after the front end stopped``
   * - ``check_frame_core_never_reset``
     - models that never reset their core side
     - ``slice 0: front-end side reset while its core side runs``
   * - ``check_frame_no_skew``
     - spread 0
     - ``no cycle had the counts of the slices apart``
   * - ``check_frame_not_counted``, ``check_frame_model_depth``, ``check_frame_watchdog``
     - frames not counted, model depth 0, watchdog 20 us
     - ``only 0 frames``, ``the slice model held more than 8 words``, ``watchdog``
   * - ``check_ingress_unknown_word``
     - words recorded under the wrong data
     - ``head holds ..., which the front end never sent``
   * - ``check_ingress_dead_word``
     - every word recorded as sent during a front-end reset
     - ``word 33 was sent during a front-end reset and still popped``
   * - ``check_ingress_old_epoch``
     - every word recorded in the run before its own
     - ``word 33 from before a restart popped after it``
   * - ``check_ingress_overrun_early``
     - ``st_overrun`` forced high for 20 ns with no word dropped
     - ``st_overrun rose before any word was dropped``
   * - ``check_ingress_overrun_dropped``
     - ``st_overrun`` forced low for 20 ns after each rise
     - ``st_overrun fell without a reset``
   * - ``check_ingress_overrun_kept``
     - ``st_overrun`` forced high at each core reset
     - ``st_overrun not cleared by the core reset``
   * - ``check_ingress_late_ninth``
     - the overflow check takes the 17th word for the ninth
     - ``st_overrun rose before the FIFO held eight words``
   * - ``check_ingress_never_held``, ``check_ingress_no_drops``
     - reader never held off, then also a 1 ns core clock
     - ``FIFO overrun and st_overrun stayed low``, ``no word was dropped``,
       ``the reader never saw 8 words waiting``, ``no overrun came first in its run``
   * - ``check_ingress_watchdog``
     - watchdog 40 us
     - ``watchdog``

Every entry failed its bench in all three seeds, and the other bench, which
does not hold the edited file, passed.

Not done
--------

- The benches were run in the simulator only, not in Verilator.
- The synchronizers' metastability is modelled only by the slice models'
  delay in the frame bench. In the ingress bench the synchronizers are the
  RTL's, which resolve at once, and the drop bounds allow the writer to see
  a pop anywhere from two to three front-end periods after it.
- The ingress bench judges ``full`` only through the words it offers: at
  an edge without a word the flag is not looked at.
- The readings of the three ambiguous changes above are ours. A reading
  that differs from the sign-off command's own would need the draw itself
  to confirm the catch, and no draw was run.
