Scan enable timing
==================

``scan_en`` reaches every scan flop and the test enable of every clock
gate: 5,819 SE pins in each slice and 52,976 in the whole block. The tester
holds it high through shift and low in functional operation, and changes it
only between shift and capture. Both modes of every sign-off SDC hold it by
case analysis, so neither sign-off nor the hand-off views time that change.
We now time it with an own check, ``scripts/scan_enable_timing.tcl``
(``make scan-enable-timing``), and sign-off's modes stay as they are.

Why sign-off keeps the enable held
----------------------------------

A trial on release 1.0.1 took the case analysis out of both shift SDCs and
gave ``scan_en`` an input delay against each shift clock, the second with
``-add_delay``. Two false paths cut the launch on one clock into the other
clock's flops. The trial's SDCs were not kept. With them,
``signoff run signoff/mpd_slice.toml --only slack,sdc,constrained,exceptions``
passed ``sdc`` and failed the other three checks:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 493 s
           fail crossings/shift: clk to fe_clk: no bound on the paths to u_ingress.g_entry[0].u_gate.u_icg/SE, u_ingress.g_entry[0].word[0]$_DFF_P_/SE and 287 more; fe_clk to clk: no bound on the paths to cfg_valid$_SDFF_PP0_/SE, cfg_word[0]$_SDFF_PP0_/SE and 5528 more
   FAIL  exceptions   2 of 3 items passed, 493 s
           fail paths: 2 of 11 exceptions match no path in any mode: set_false_path at constraints/mpd_slice_shift.sdc:84, set_false_path at constraints/mpd_slice_shift.sdc:85
   fail hold/shift/SS: -0.044267 ns (at least 0), scan_en to u_sums.cs_corr_q[32]$_SDFF_PP0_/SE; 2 of 17944 endpoints miss, by 0.08852 ns in all

The ``constrained`` check takes the enable launched on one clock and
captured by the other clock's flops as a clock crossing, which must keep a
bound of at most 1.0 ns (the locked ``max_delay_ns``). An input that the
tester may change 7 ns after the clock can't meet such a bound. Without the
false paths the shift SDC's own crossing bound applies, and those paths
missed it by 7.0 ns (-7017.5 ps at SS, 5,819 endpoints). The ``exceptions``
check found no path under the two false paths of the slice, although they
cut those 5,819 endpoints in OpenSTA, and the trial did not find why. The
``slack`` check failed on the hold miss below. The same run on
``signoff/mpd_top.toml`` passed ``slack``, ``sdc`` and ``exceptions`` and
failed ``constrained`` in the same way (11 pins from ``clk`` to
``fe_clk``, 6,413 the other way). Sign-off's configurations and SDCs are
therefore left as committed, and the enable is timed one clock at a time
outside sign-off.

The hold miss in the slice is real. Two flops (``u_sums.cs_corr_q[3]`` and
``[32]``) take SE straight from the pin, and they sit on a leaf behind the
clock gate of ``u_sums``, about 40 ps later than the reference register. With a
budget of 0 ns they need the enable later than the tester can promise. At
the top the enable tree delays it to each slice pin, and the slice's budget
now states the least delay that the top must keep.

Budgets
-------

The budgets are input delays of ``scan_en`` against each shift clock,
counted from the register nearest the clock's mean arrival
(``at_mean_arrival``), as for the scan ports. They are stated in the
integration notes (section Test) and in the script's settings.

.. list-table::
   :header-rows: 1

   * - level
     - min (ns)
     - max (ns)
     - derivation
   * - ``mpd_top``
     - 0
     - 2.0
     - the tester's fifth of the 10 ns shift period, as for ``scan_in``
   * - ``mpd_slice``
     - 0.2
     - 7.0
     - the max is 70% of the period outside the slice, as for
       ``scan_in``. The min lies between the 46 ps that the two port-fed
       flops need at SS and the 318.7 ps that the top's tree keeps at FF

The top's run checks the slice's minimum. For each slice it takes the
earliest arrival at the loads of the slice's ``scan_en`` pin, less the
arrival at the block's port, and fails where that is below 200 ps. The
delay includes the port's driving cell (``BUFx2``).

The check
---------

The script reads the level's sign-off netlist and parasitics (the top flat,
with the slice's under each of the eight instances), the level's shift SDC,
and removes the case analysis on ``scan_en``. Both clocks then get the
budget on the port, and each clock's paths are reported from that clock
only (``find_timing_paths -from [get_clocks C]``), to the SE pins whose
capture clock is ``C``. The launch on one clock into the other's flops is
never reported, so no exception is needed. It prints one line per level,
corner and clock and fails on negative slack, on a clock with no enable
endpoints, on an enable pin that neither clock captures, on a missing file
and, at the top, on a slice pin below the slice's minimum. Every level's own
checks run it for that level after the sign-off command
(``slice-own-checks``, ``top-own-checks``, ``eco-own-checks``).

The router's shell runs it. OpenROAD took 362 s for the top at FF, most of
it reading the flat netlist and parasitics, against 41 s in the router, and
48.8 s for the slice at SS against 4.9 s, each with one thread. On the
slice the two agree within 1.2 ps. On the flat top they differ by up to
15 ps, and the router's figures are the ones that match the trial's
OpenSTA run of the flat top (+7002.9 ps setup and +187.9 ps hold on the
enable at FF, +6171.7 ps and +309.1 ps at SS). We did not trace the
difference, which may lie in how OpenROAD's hierarchical link joins the
parasitics of the nets that cross into a slice.

.. list-table::
   :header-rows: 1

   * - level, clock, corner
     - setup, OpenROAD
     - setup, router
     - hold, OpenROAD
     - hold, router
   * - slice, ``clk``, SS
     - +2055.6
     - +2054.4
     - +155.7
     - +154.5
   * - slice, ``fe_clk``, SS
     - +2185.2
     - +2185.6
     - +468.5
     - +468.5
   * - slice, ``clk``, FF
     - +2526.3
     - +2525.1
     - +177.0
     - +176.0
   * - slice, ``fe_clk``, FF
     - +2581.6
     - +2581.5
     - +339.8
     - +340.0
   * - top, ``clk``, FF
     - +7017.1
     - +7002.4
     - +222.9
     - +228.3
   * - top, ``fe_clk``, FF
     - +7062.3
     - +7045.3
     - +185.5
     - +188.1

OpenROAD puts the least delay to a slice pin at FF at 308.8 ps
(``u_slice3``), against 318.7 ps in the router, and both pass the slice's
minimum.

Results on release 1.0.1
------------------------

Run in the work tree on the sign-off folders of the release 1.0.1 build,
in 110 s for all six sessions (3 s for each slice corner and 25 to 26 s for
each top corner):

.. code-block:: text

   make scan-enable-timing SCAN_ENABLE_SIGNOFF=<release 1.0.1 build>/signoff SCAN_ENABLE=<scratch> THREADS=2

Every session passed. Slacks are in ps, and each clock's endpoints are
the SE pins it captures.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - clock
     - setup
     - hold
     - endpoints
   * - ``mpd_slice``
     - SS
     - ``clk``
     - +2054.4
     - +154.5
     - 5,530
   * - ``mpd_slice``
     - SS
     - ``fe_clk``
     - +2185.6
     - +468.5
     - 289
   * - ``mpd_slice``
     - FF
     - ``clk``
     - +2525.1
     - +176.0
     - 5,530
   * - ``mpd_slice``
     - FF
     - ``fe_clk``
     - +2581.5
     - +340.0
     - 289
   * - ``mpd_top``
     - SS
     - ``clk``
     - +6170.1
     - +352.1
     - 50,653
   * - ``mpd_top``
     - SS
     - ``fe_clk``
     - +6298.7
     - +309.3
     - 2,323
   * - ``mpd_top``
     - FF
     - ``clk``
     - +7002.4
     - +228.3
     - 50,653
   * - ``mpd_top``
     - FF
     - ``fe_clk``
     - +7045.3
     - +188.1
     - 2,323
   * - ``mpd_top_eco``
     - SS
     - ``clk``
     - +6169.7
     - +351.8
     - 50,666
   * - ``mpd_top_eco``
     - SS
     - ``fe_clk``
     - +6298.6
     - +309.4
     - 2,323
   * - ``mpd_top_eco``
     - FF
     - ``clk``
     - +7002.2
     - +228.2
     - 50,666
   * - ``mpd_top_eco``
     - FF
     - ``fe_clk``
     - +7045.3
     - +188.1
     - 2,323

At every level the worst setup on ``clk`` lies on a clock gate inside a
slice (``u_slice1/g_mult[1].u_mult.u_operand_gate.u_icg/SE`` at SS). The worst
hold of the slice is on the port-fed flop ``u_sums.cs_corr_q[32]``. The
ECO top has 13 more enable pins on ``clk`` than the base top.

Minimum delay from the port to each slice's ``scan_en`` pin (ps), the same
in the base and the ECO top within 0.1 ps:

.. list-table::
   :header-rows: 1

   * - corner
     - slice 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SS
     - 670.7
     - 713.5
     - 671.1
     - 533.5
     - 622.1
     - 707.0
     - 653.3
     - 668.1
   * - FF
     - 412.5
     - 418.5
     - 410.1
     - 318.7
     - 384.5
     - 409.5
     - 396.4
     - 394.4

Seen to fail
------------

A copy of the script with the slice's minimum set to 0 failed on the two
port-fed flops of the slice at SS, and make stopped with exit status 2:

.. code-block:: text

   sed 's/mpd_slice {min 200 max 7000}/mpd_slice {min 0 max 7000}/' scripts/scan_enable_timing.tcl > <scratch>/scan_enable_min0.tcl
   make scan-enable-timing SCAN_ENABLE_LEVELS=mpd_slice SCAN_ENABLE_CORNERS=SS SCAN_ENABLE_SCRIPT=<scratch>/scan_enable_min0.tcl \
     SCAN_ENABLE_SIGNOFF=<release 1.0.1 build>/signoff SCAN_ENABLE=<scratch>/min0 THREADS=2

   mpd_slice shift SS clk: setup 2054.4 ps, hold -45.5 ps, 5530 endpoints (5530 for hold), 0 and 2 negative
     worst setup at g_mult[1].u_mult.u_operand_gate.u_icg/SE
     worst hold at u_sums.cs_corr_q[32]$_SDFF_PP0_/SE
   mpd_slice shift SS fe_clk: setup 2185.6 ps, hold 268.5 ps, 289 endpoints (289 for hold), 0 and 0 negative
   SCAN ENABLE FAIL: mpd_slice at SS
   make: *** [Makefile:248: scan-enable-timing] Error 1

Its hold path shows the cause. The enable arrives at 0.223 ns, 12 ps after
the reference register's clock, and the flop is clocked at 0.252 ns, behind
``u_sums.u_output_gate.u_icg``.

A copy with the slice's minimum raised to 500 ps, run the same way on the
top at FF (``SCAN_ENABLE_LEVELS=mpd_top SCAN_ENABLE_CORNERS=FF``), failed
the slice pin check on all eight slices with the slacks of the passing run:

.. code-block:: text

   mpd_top shift FF u_slice3/scan_en: min delay from the port 318.7 ps, slice budget 500 ps, short
   SCAN ENABLE FAIL: mpd_top at FF

The make target with ``SCAN_ENABLE_SIGNOFF`` pointing at a missing folder
stopped with ``SCAN ENABLE FAIL: .../mpd_slice/layout/final.v is missing``
and make's exit status 2.

Not done
--------

- ``make signoff`` was not run, so the target was not seen inside the own
  checks of a whole run. It was run on its own, for all three levels.
- Only SS and FF were timed. TT lies between them.
- The flow's hold repair still reads the functional SDC only, so it never
  sees the two port-fed flops of the slice. They pass only because the
  top's tree delays the enable, which the top's run now checks.
- Sign-off reads its own copies of the sequential Liberty files, and this
  check reads the kit's, as flat timing does. With a minimum of 0 the
  port-fed flop's hold reads -44.3 ps at SS in the trial's sign-off run,
  -44.3 ps in OpenROAD and -45.5 ps in the router. The router reads both
  setup and hold up to 1.2 ps lower than OpenROAD on the slice, which we
  did not trace.
- OpenROAD timed the top at FF only. Its first runs at SS and FF stopped
  on a script error at the slice pin step, after 458 s and 450 s, and only
  FF was repeated.
