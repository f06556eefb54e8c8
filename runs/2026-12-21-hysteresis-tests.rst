Hysteresis run of the change's bench
====================================

The hysteresis change brings its own bench run, ``+test=hysteresis``,
which exists only in the patched copy (``make eco-tree``). The first
version of the run held the review's case S1 with the roles of h3 and h4
swapped and had no negative winner at fields 0, 1 and 2. We rebuilt it
from ``doc/interface.rst``, section Hysteresis change, and measured it on
the model, on the frozen RTL and on the change. All runs below use the
frozen files of commit ``f965859`` with ``eco/rtl.patch`` of ``b5f4c8e``
and the ``eco/tests.patch`` of the commit that adds this record.

What the run covers
-------------------

The run has fifteen searches, each ending in one planned indication. The
table in ``tests/cases/README.rst`` (section The hysteresis run) lists
them. In short:

- every field value, near full scale, where the stored value of fields 1
  to 3 passes the largest metric and blocks a saturated challenger, and
  field 0, where that challenger takes over as in the base revision;
- a challenger exactly on the stored value and one LSB above it at every
  field value, for positive and negative winners, with the negative
  metrics chosen so that the bits shifted out are zero in one case and
  not in the other at fields 1 and 2;
- case S1 with the review's numbers: h4 takes with 800 and climbs to 890,
  h3 at 901 and at 1,001 stays out, h4 returns exactly to its peak without
  a rewrite, and in a second search h3 at 1,002 takes over;
- case S2 at threshold -1,793, with the incumbent rising from -900 to -800;
- the field written while a winner is held, in the frame of a take (the
  take keeps the old field) and in the frame before a take (the take uses
  the new one).

The generator now refuses the case unless each of 26 faults of the
sequencer changes an indication. Against the same list the previous case
saw 21. It missed the carry of a negative bias lost or always set at
fields 1 and 2, and a negative metric taken through the negative bias path
at field 0.

The sign-off command allows twelve bench runs, and the change's bench has
thirteen. The change's ``design.json`` therefore names
``weaker_hysteresis``, which plays ``weaker`` and then the hysteresis case
after a reset of both pins, in place of ``weaker``. ``make eco-bench``
still runs both cases on their own.

.. list-table::
   :header-rows: 1

   * - figure
     - previous run
     - this run
   * - searches
     - 12
     - 15
   * - lines
     - 12,700
     - 18,800
   * - faults of the generator's list that change an indication
     - 21 of 26
     - 26 of 26
   * - stuck bits of the 33-bit stored value that change an indication
     - 64 of 66
     - 66 of 66
   * - the run alone in Verilator, one core, idle machine
     - 2.35 s
     - 2.46 s
   * - the change's twelve sign-off runs, simulation time
     - 26.6 s
     - 24.1 s

The previous run's column comes from its stimulus scored against the new
generator's fault list with the new model. The simulation times are the
sign-off command's ``rtl_simulation_s`` on a loaded machine, so they only
show that the runs stay well inside the 40 s limit.

Fails on the base revision, passes on the change
------------------------------------------------

We ran the new bench and cases on the frozen RTL in two ways. The sign-off
command's bench check, with a design file that names the frozen RTL and
only the hysteresis run, fails at the first read of a non-zero field::

    FAIL  bench        0 of 1 items passed, 19 s
      fail run/test=hysteresis,cases=cases: BENCH FAIL: reply 2 (read on
      line 1369): 81000001, expected 81000003

With Verilator's error limit raised the same run goes on to its end. It
sees 4 of 15 indications and 2,293 errors, the first behavioural one at the
full-scale search of field 1::

    BENCH FAIL: indication 1: h1 timing 32, expected h0 timing 16 (peak 2072)
    BENCH FAIL: 4 of 15 indications seen

On the change, ``make eco-tree eco-tests eco-bench`` passes: 122 model
tests and all thirteen runs. ``signoff run signoff/mpd_top_eco.toml --only
design,bench`` passes both checks, with ``bench/runs: 12 runs (at most
12)`` and every run, ``weaker_hysteresis`` included, giving ``BENCH
PASS``. An earlier form of the patch that listed ``+test=hysteresis`` as a
thirteenth run failed the design check with ``13 runs (at most 12)``.

Mutant draws
------------

Mutants were drawn from the change's RTL, four jobs each. Seeds 1 and 2
ran from a copy of the patched tree with the hysteresis run as an extra
bench, and the default draw and seeds 3 to 5 from
``signoff/mpd_top_eco.toml``. A mutant on a changed line is one on a line
that ``eco/rtl.patch`` adds. The bars are 26 of 30 over all modules and 14
of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - on changed lines
     - caught by
   * - default
     - 27 of 30
     - 19 of 20
     - 1
     - ``weaker_hysteresis``
   * - seed 1
     - 26 of 30
     - 18 of 20
     - 2
     - ``weaker``, ``hysteresis``
   * - seed 2
     - 28 of 30
     - 18 of 20
     - 0
     -
   * - seed 3
     - 26 of 30
     - 12 of 20
     - 0
     -
   * - seed 4
     - 22 of 30
     - 18 of 20
     - 1
     - ``weaker``
   * - seed 5
     - 26 of 30
     - 18 of 20
     - 1
     - ``weaker``

The mutants on changed lines:

- Default draw, 1: bit 19 of the bias adder's sum stuck at 1
  (``mpd_sequencer.sv`` line 219). The search that rewrites on the write's
  frame stores 800 at field 0, which the mutant raises by 2^19, so h1 at
  801 stays out and the run fails at that indication.
- Seed 1, 6: the ``CTRL`` case match of the write inverted
  (``mpd_config.sv`` line 75). ``weaker`` fails, since the detector is
  never enabled.
- Seed 1, 26: ``decide_metric[3:0] == '0`` inverted
  (``mpd_sequencer.sv`` line 215), the carry of a negative bias at
  field 2. Only the new run catches it. It fails at indication 12, the
  search that takes over at -928 with field 2. The twelve base runs and
  the previous hysteresis case all pass with this mutant.
- Seeds 4 and 5 drew the same one, ``winner_carry`` inverted where it
  blocks a challenger (``mpd_sequencer.sv`` line 231). No challenger can
  then take over, and ``weaker`` fails.

No mutant on a changed line survived any draw. Every survivor lies in base
logic. Seed 3 misses the control bar (12 of 20) and seed 4 the bar over
all modules (22 of 30) on base survivors alone: among them the frame
controller's counts, the replay's relay requests and drain, the slice
stream's reset of ``pending``, the slice replay cache, the reset
controller's hold count, bit 3 of the sequencer's ``winner_age`` reset
value and a bit of the metric's magnitude.

Not checked
-----------

- The run's phases are all 0, so it adds nothing to the CORDIC's cover.
- A stored value saturated at full scale instead of kept exact cannot be
  seen at the ports, since no metric exceeds full scale.
- Coverage of the change was not run.
- The base survivors of seeds 3 and 4 were not answered, since they lie
  outside the change.
