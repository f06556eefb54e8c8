Hand-off views against flat timing
==================================

The block hands off a Liberty view of each level (``mpd_slice``, the base top
``mpd_top`` and the ECO top ``mpd_top_eco``) at SS, TT and FF, with an early
view for the min analysis. A chip team times the block against these views,
so a view that reads more slack than the block has is a hand-off defect. On
the release 1.1 layouts the top's view read up to 59.2 ps more setup slack
than flat timing on inputs across a slice (``rx_data[118]`` at SS), and the
slice's up to 17.1 ps on ``scan_out[1]``. With characterized tables and an
input capacitance fitted to the budget's driver, every port of every view now
lies within 2.7 ps of flat timing. All figures here are on the layouts,
sign-off parasitics and constraints of release 1.1 (``e8e8b7e``), with no
change to the RTL, the layouts or the sign-off configuration.

Cause
-----

- OpenROAD's ``write_timing_model`` holds one value for each setup, hold and
  recovery check, taken with no slew at the input, since the writing session
  has no driving cell. The top's view is written with the slice's view
  inside, so the slice's scalar checks reach every top input that crosses a
  slice, where the top's wire gives the slice pin tens of picoseconds of
  slew.
- The model's clock-to-output table adds the load at the last driver only,
  and the writing session has no output load, so the wire between the driver
  and the pin never sees the chip's load.
- The timer counts an output pin's own capacitance into its load, and the
  model gives each output the capacitance of its net (7.95 fF on
  ``hr_data[27]`` of the slice). A first characterized view, with tables over
  the external load alone, read 21 ps less setup slack and 17 ps more hold
  slack there than flat timing.

Fix
---

Every check and clock-to-output arc of the written model is replaced by a
table characterized on the level's own netlists and sign-off parasitics, the
tops with their eight slices linked as in flat timing. The written model still
gives the pins, their capacitance, the set of arcs and the clock tree paths.

- ``scripts/port_tables.tcl`` (OpenSTA, one mode and corner a session) puts a
  delay of zero on each input against a virtual twin of its budget's clock,
  with uncertainty set to zero. The worst slack at the port then gives the
  arc as the timer defines it (data arrival less the capturing clock's
  latency, plus the check): the period less the slack for setup, the negated
  slack for hold. The first port of each bus is also timed path by path and
  must agree within 0.01 ps. The resets, bounded by ``set_max_delay
  -ignore_clock_latency`` and without a budget at the top, are timed path by
  path and keep the latency in their setup arcs. Each input is timed at nine
  transitions, 1 to 256 ps, each twice the one before.
- The clock pins keep the budget's ``BUFx2``, so the tree is timed from the
  slew that a chip's timer sees, and every arc counts from the clock's
  arrival behind that driver. Without the driver the slice's ``rx_valid``
  setup arc read 289.79 ps, the written model's own figure to 0.01 ps.
- Each output's late and early arrival and transition are taken at 1, 2, 4,
  8, 16 and 32 fF. The delays are the derated arrivals divided by the
  constraints' 1.05 and 0.95, which the chip's timer applies to the arc
  again, so that the SRAMs' 10% stays in them.
- ``scripts/view_tables.py`` puts the tables into the model and writes the
  late and the early view. Each output table's index is moved by the pin's
  own capacitance. Every arc of the model must get a table, and every
  characterized arc must be in the model. Both modes are characterized, and
  their views agree within 0.19 ps (slice, FF) and 0.006 ps (tops), against
  the 0.5 ps that ``scripts/same_view.py`` allows.

Flat timing (``scripts/flat_port_slacks.tcl``, which reads each level through
``scripts/flat_design.tcl`` as the tables do) now times every level, mode and corner,
takes each port's worst slack from the port itself in place of a path search
for each port, and times the two further conditions in the same session.
With the budget's driver and loads, the base top's flat slacks repeat the
previous script's on all 1,174 port figures within 0.004 ps at func SS, func
FF and shift SS.

Two hazards of the timer cost us a run each:

- The timer keeps each net's reduced model with the load that the net had
  when first timed, so a later ``set_load`` did not reach it (slew 57.6 ps on
  the slice's ``scan_out[1]`` with 5 fF set afterwards, 92.3 ps in a fresh
  session). The port nets alone are written to a SPEF of their own and read
  again after each change of load, which gave the fresh session's figures
  exactly. Each such read times the whole level again (about 100 s at the
  top), so the first load is set before the parasitics are read.
- Read after the slices' parasitics, the top's cut the slices' part of every
  net across a slice pin (89.7 ps on ``scan_in[5]`` in setup at SS). The top's
  are read first.

Input capacitance
-----------------

With the tables alone, the tops' ``rx_data`` and ``rx_tag`` missed the bound
with the budget's ``BUFx2`` on about 100 of 544 port sides in each mode and
corner (1,248 in all), optimistic in hold and pessimistic in setup, while the
same pins lay within 2.7 ps of flat timing with an ideal transition. The view
gave each pin the whole capacitance of its net (0.7 to 20.5 fF on ``rx_*``,
median 8.7 fF, mostly wire), and the chip's timer lumps it at the pin, so the
``BUFx2`` drove it more slowly than it drives the real wire, whose resistance
shields most of it. On ``rx_data[186]`` at SS the view's hold slack was
344.6 ps against 334.4 ps flat, its setup slack 2,750.1 against 2,757.6 ps.

``scripts/input_capacitance.tcl`` takes, for every data input and corner,
the arrival and slew at the port's loads with the real wire, once at each of
the tables' nine ideal transitions and once behind the ``BUFx2``, and the
``BUFx2``'s arrival and slew into a lumped load from 0.25 to 48 fF. The timer
puts a driving cell's delay on the wire from the port, so every figure is
taken at the loads. The port nets lie in the level's own extraction, so the
session reads the slices without their parasitics (50 s at the top). The
driver's delay through the wire is its arrival at the loads less the wire's
own delay at the ideal transition that gives the same slew there. On
``rx_data[186]`` at SS (rising, late) the loads see 72.9 ps and 157.6 ps of
slew behind the ``BUFx2``, the wire alone 18.4 ps at the matching transition
of 102 ps, so the driver takes 54.5 ps. The ``BUFx2`` takes as long into
15.6 fF lumped, against the net's 17.3 fF.

``scripts/view_tables.py`` then writes each data input's ``rise_capacitance``
and ``fall_capacitance``, in the late view from the late figures and in the
early view from the early ones. We tried two fits:

- Attempt 2, delay: the lumped load at which the ``BUFx2`` has the driver's
  delay through the wire.
- Attempt 3, delay and slew: the lumped load at which the ``BUFx2``'s delay
  plus the pin's check table at the lumped slew equals the driver's delay
  plus the table at the matching transition, the setup table in the late view
  and the hold table in the early one. A pin without a check takes the delay
  fit.

Each was built from the characterized views and timed with
``make handoff-bounds`` on copies of the views. Largest view minus flat slack
in ps over both modes (the ECO top's equal the base top's):

.. list-table::
   :header-rows: 1

   * - level, corner
     - attempt 1, net's capacitance
     - attempt 2, delay
     - attempt 3, delay and slew
   * - slice, SS
     - +4.8, -2.0
     - +2.6, -0.8
     - +1.9, +0.2
   * - slice, TT
     - +4.6, -2.8
     - +2.4, -1.2
     - +1.6, -0.3
   * - slice, FF
     - +4.4, -3.0
     - +2.2, -1.3
     - +1.7, -0.7
   * - top, SS
     - **+10.3, -7.9**
     - +2.5, -0.9
     - +2.7, -0.6
   * - top, TT
     - **+10.1, -8.5**
     - +2.0, -1.0
     - +1.7, -0.4
   * - top, FF
     - **+8.3, -8.8**
     - +1.3, -0.8
     - +1.0, -0.1

These are the budget's condition. The half and twice conditions set an ideal
transition on every input, where the pin's capacitance does not enter, and
stay as they were in every attempt (slice +2.0 / -0.7, top +2.6 / -0.7).

Both fits meet the bound. We keep attempt 3 (``INPUT_CAPACITANCE_FIT=check``).
With it the budget's condition lies within the spread of the ideal
conditions at every level, so the driver adds no error of its own. Its
largest figure, +2.7 ps of setup on ``rx_data[186]`` at SS, is the table's
own, since the same pin reads +2.1 and +2.6 ps with the ideal transitions
while its hold lies at 0.0 ps. Attempt 2 leaves the slice's ``scan_in[1]`` at
+2.6 ps of hold, where the ideal transitions read at most +1.9 ps, and the
top's pins up to 1.0 ps pessimistic. On ``rx_data[186]`` at SS attempt 3
gives 15.1 fF rising and 14.1 fF falling in the late view, and 14.9 and
14.0 fF in the early one.

Results
-------

View minus flat slack in ps, the largest each way over both modes and SS, TT
and FF (positive where the view reads more slack). The budget is the
``BUFx2`` driver and 5 fF. Half and twice are half and twice the median
transition that the ``BUFx2`` gives at the level's inputs in flat timing (slice
11, 7 and 5 ps at SS, TT and FF; top 54, 36 and 27 ps), with 2.5 and 10 fF.
Before is the release 1.1 views, timed with the same wrapper, conditions and
flat figures. The ECO top's figures equal the base top's in every row.

.. list-table::
   :header-rows: 1

   * - level, condition
     - release 1.1 views
     - tables, net's capacitance
     - tables, fitted capacitance
   * - slice, budget
     - +17.1 (``scan_out[1]``, setup), -12.5 (``scan_out[1]``, hold)
     - +4.8 (``scan_in[1]``, hold), -3.0 (``scan_in[1]``, setup)
     - +1.9 (``hr_addr[0]``, setup), -0.7 (``scan_out[1]``, hold)
   * - slice, half
     - +15.6, -11.5 (``scan_out[1]``)
     - +1.9 (``hr_data[0]``, hold), -0.7 (``scan_out[1]``, hold)
     - the same
   * - slice, twice
     - +19.3, -14.0 (``scan_out[1]``)
     - +2.0 (``hr_data[26]``, hold), -0.7 (``scan_out[1]``, hold)
     - the same
   * - top, budget
     - +59.2 (``rx_data[118]``, setup), -37.3 (``rx_data[117]``, hold)
     - **+10.3** (``rx_data[186]``, hold), **-8.8** (``rx_data[224]``, setup, FF)
     - +2.7 (``rx_data[186]``, setup), -0.6 (``rx_data[170]``, hold)
   * - top, half
     - +45.0 (``rx_data[64]``, setup), -31.1 (``rx_data[192]``, hold)
     - +2.2 (``rx_data[157]``, setup), -0.1 (``rx_data[186]``, hold)
     - the same
   * - top, twice
     - +69.3, -53.3 (``rx_valid[1]``)
     - +2.6 (``rx_valid[1]``, setup), -0.7 (``rx_data[186]``, hold)
     - the same

Every figure of each level, mode, corner and condition, with its port and the
view's difference from sign-off, is in ``runs/2026-12-22-handoff-view-bounds.tsv``,
which ``make handoff-bounds`` writes as ``build/handoff_bounds/summary.tsv``.
Against sign-off the views lie within +1.9 / -0.7 ps in the slice and
+4.8 / -1.9 ps at the tops, whose sign-off times the slices through their
views (``scan_out[3]`` in setup, ``scan_out[1]`` in hold). The reset pins lie
within 1.9 ps of flat timing in the slice and 0.6 ps at the tops, the
``scan_out`` chains within 1.9 ps. ``make handoff-bounds`` now exits 0::

    mpd_top      func  SS     budget     1170       +2.7        -0.6        +4.8 / -1.9  rx_data[186] (inputs setup), rx_data[170] (inputs hold)
    handoff bounds: 50976 port figures, every view within 5 ps of flat timing with the budget's drive and loads, and no more optimistic than that in the other conditions

Checks seen to fail
-------------------

``make handoff-bounds`` exited with status 2 on the views with the net's
capacitance, for the ``rx_*`` pins above::

    mpd_top      func  SS     budget     1170      +10.3        -7.9       +11.1 / -8.6  rx_data[186] (inputs hold), rx_data[238] (inputs setup)
    HANDOFF BOUNDS FAIL: 1248 port sides break the bound of 5 ps or have no figure
    make: *** [Makefile:547: handoff-bounds] Error 1

We copied those views to a scratch folder, took 20 ps off both setup tables
of ``rx_data[118]`` in the base top's SS view, and ran the same target on the
copy (``make handoff-bounds HANDOFF_VIEWS=<copy> HANDOFF_SLACKS=<scratch>
HANDOFF_BOUNDS=<scratch>``). The pin became the most optimistic of its
session in every condition, the half and twice conditions failed where they
had passed, and the count rose by those four port sides::

    mpd_top      func  SS     budget     1170      +13.8        -7.9       +13.1 / -8.6  rx_data[118] (inputs setup), rx_data[238] (inputs setup)
    mpd_top      func  SS     half       1170      +21.9        -0.1                  -  rx_data[118] (inputs setup), rx_data[186] (inputs hold)
    mpd_top      func  SS     double     1170      +21.9        -0.7                  -  rx_data[118] (inputs setup), rx_data[186] (inputs hold)
    HANDOFF BOUNDS FAIL: 1252 port sides break the bound of 5 ps or have no figure

On the fitted views the target exits 0. We copied them to a scratch folder,
set the three capacitances of ``rx_data[186]`` in the base top's SS view and
its early view back to the net's 17.29 fF, and ran the same target on the
copy. Only that pin failed, with the figures of the first version to 0.1 ps,
so the capacitance alone made the gap::

    mpd_top func SS budget: rx_data[186] inputs setup, view 2750.1 ps, flat 2757.6 ps (-7.5)
    mpd_top func SS budget: rx_data[186] inputs hold, view 344.6 ps, flat 334.4 ps (+10.3)
    HANDOFF BOUNDS FAIL: 4 port sides break the bound of 5 ps or have no figure

``scripts/view_tables.py`` stops where a driver's delay lies outside the
lumped sweep. With the sweep of the base top's SS figures cut at 10 fF it
exits 1::

    VIEW TABLES FAIL: .../model.lib: rx_data[250] late rise: 37.89 lies outside 0.96 to 35.70

``scripts/input_capacitance.tcl`` exits 1 where a sign-off file is missing
(``FLAT DESIGN FAIL: .../timing/func/SS/sta.tcl is missing``).

Run times
---------

On this machine (15 cores), with other sign-off runs beside ours (load
average 9 to 19), one process a session:

.. list-table::
   :header-rows: 1

   * - step
     - sessions
     - each
   * - port tables, slice
     - 6
     - 1.5 min
   * - port tables, tops
     - 12
     - 12 to 14 min, 3.4 GB
   * - input capacitance, slice and tops
     - 9
     - 11 to 15 s and 45 to 65 s, 1.5 GB
   * - views written by the timer, slice and tops
     - 18
     - 1 min and 3.5 min
   * - views in the wrapper (``make handoff-slacks``)
     - 18
     - under 1 min
   * - flat timing (``make flat-port-slacks``), slice and tops
     - 18
     - 0.8 min and 6.5 to 7.5 min, 3.4 GB
   * - ``make handoff-bounds`` once the above exist
     - 1
     - 10 s

A top's table session spends most of its time on the outputs. The base
top's func SS session, run again with a time stamp at each step, took 898 s
and gave the same tables byte for byte: 60 s to read the design and its
parasitics, 128 s for the first timing, 184 s for the nine input
transitions (122 s of them on the first, with the path-by-path sample), and
521 s for the six loads, 487 s of which went to the five reads of the port
nets that retime the whole level.

Make runs the sessions side by side under ``-j``. The first version's
tables, views and flat timing took about 80 min of four processes here, in
three stretches, since the runs were stopped and started again on the way.
Flat timing alone, 18 sessions, is about 25 min with four processes. The
input capacitance needs neither new tables nor new flat timing: with the
capacitance added to the views' prerequisites, ``make -j4 handoff-bounds``
wrote the nine capacitance files, rewrote the 18 views, timed them in the
wrapper and compared them in 24 min 21 s (1,461 s), load average 11 to 19.
Its views, reports and summary equal those of the trial copy of attempt 3
byte for byte. ``make handoff HANDOFF_TOPS='mpd_top mpd_top_eco'`` then
exited 0 after 8 min 49 s (one process). Of its 42 files only the 18
Liberty views differ from the sums of release 1.1
(``runs/handoff_sha256_1.1.txt``) and from the first version's.

Not done
--------

- The input capacitance is fitted to the budget's ``BUFx2``. A chip driver
  of another strength sees another share of the wire, and a weaker one than
  the budget's would read more hold slack on ``rx_*`` in the view than in
  flat timing. No other driver was timed.
- The clock pins were characterized with the ``BUFx2`` only and keep their
  net's capacitance. The views do not follow a different clock transition at
  the pins, and the tables do not reach beyond 256 ps of input transition or
  32 fF of load.
- The clock tree paths of the tops' views are still those that the timer
  wrote with the slice's view inside.
- The full chain did not run from a clean clone in one go here. The build
  copy that we used had the layouts' stages and the scripts out of date by
  their file times, so make was run with ``-o`` on the netlists, parasitics,
  GDS and LEF of the three levels and on the unchanged scripts, to leave
  release 1.1's files and the port tables as they are.
- The metal-only revision of release 1.2 is in ``HANDOFF_TOPS`` but has no
  layout in this build. ``make -n`` on a copy of the build in which it stood
  for the ECO top's files expanded its tables, capacitance, views, wrapper,
  flat timing and hand-off commands from ``build/metal`` and
  ``build/signoff/mpd_top_metal``. It was not run.
- The hand-off's sums were not written again for a release.
