Hand-off views against flat timing
==================================

The block hands off a Liberty view of each level (``mpd_slice``, the base top
``mpd_top`` and the ECO top ``mpd_top_eco``) at SS, TT and FF, with an early
view for the min analysis. A chip team times the block against these views,
so a view that reads more slack than the block has is a hand-off defect. On
the release 1.1 layouts the top's view read up to 59.2 ps more setup slack
than flat timing on inputs across a slice (``rx_data[118]`` at SS), and the
slice's up to 17.1 ps on ``scan_out[1]``. All figures here are on the layouts,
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
     - characterized views
   * - slice, budget
     - +17.1 (``scan_out[1]``, setup), -12.5 (``scan_out[1]``, hold)
     - +4.8 (``scan_in[1]``, hold), -3.0 (``scan_in[1]``, setup)
   * - slice, half
     - +15.6, -11.5 (``scan_out[1]``)
     - +1.9 (``hr_data[0]``, hold), -0.7 (``scan_out[1]``, hold)
   * - slice, twice
     - +19.3, -14.0 (``scan_out[1]``)
     - +2.0 (``hr_data[26]``, hold), -0.7 (``scan_out[1]``, hold)
   * - top, budget
     - +59.2 (``rx_data[118]``, setup), -37.3 (``rx_data[117]``, hold)
     - **+10.3** (``rx_data[186]``, hold), **-8.8** (``rx_data[224]``, setup, FF)
   * - top, half
     - +45.0 (``rx_data[64]``, setup), -31.1 (``rx_data[192]``, hold)
     - +2.2 (``rx_data[157]``, setup), -0.1 (``rx_data[186]``, hold)
   * - top, twice
     - +69.3, -53.3 (``rx_valid[1]``)
     - +2.6 (``rx_valid[1]``, setup), -0.7 (``rx_data[186]``, hold)

Every figure of each level, mode, corner and condition, with its port and the
view's difference from sign-off, is in ``runs/2026-12-22-handoff-view-bounds.tsv``,
which ``make handoff-bounds`` writes as ``build/handoff_bounds/summary.tsv``.
Against sign-off the characterized views lie within +4.8 / -3.0 ps in the
slice and +11.1 / -9.3 ps at the tops, whose sign-off times the slices
through their views. The reset pins lie within 2.4 ps of flat timing in the
slice and 0.6 ps at the tops, the ``scan_out`` chains within 1.9 ps.

Every view port meets the bound but one group: at the top, ``rx_*`` with the
budget's driver breaks it on about 100 of 544 port sides in each mode and
corner (1,248 in all, ``rx_data`` and ``rx_tag`` only), optimistic in hold
and pessimistic in setup. The same pins lie
within 2.7 ps of flat timing with an ideal input transition at the pin, so
the tables hold; the driver does not. The view gives each pin the whole
capacitance of its net, and ``rx_*`` carry long wires from the west edge
(0.7 to 20.5 fF, median 8.7 fF, 17.3 fF on ``rx_data[186]``). The timer
lumps that capacitance at the pin, so the ``BUFx2`` drives it more slowly
than it drives the real wire, whose resistance shields most of it. On
``rx_data[186]`` at SS the view's hold slack is 344.6 ps against 334.4 ps
flat, its setup slack 2,750.1 against 2,757.6 ps. The fix that follows is a
pin capacitance equal to the capacitance that the budget's driver sees
through the wire, characterized per pin with the driver in place; it was not
made here. ``doc/integration.rst`` asks for 11 ps of hold margin on these
pins until then.

Check seen to fail
------------------

``make handoff-bounds`` exits with status 2 on the characterized views, for
the ``rx_*`` pins above::

    mpd_top      func  SS     budget     1170      +10.3        -7.9       +11.1 / -8.6  rx_data[186] (inputs hold), rx_data[238] (inputs setup)
    HANDOFF BOUNDS FAIL: 1248 port sides break the bound of 5 ps or have no figure
    make: *** [Makefile:547: handoff-bounds] Error 1

We copied the views to a scratch folder, took 20 ps off both setup tables of
``rx_data[118]`` in the base top's SS view, and ran the same target on the
copy (``make handoff-bounds HANDOFF_VIEWS=<copy> HANDOFF_SLACKS=<scratch>
HANDOFF_BOUNDS=<scratch>``). The pin became the most optimistic of its
session in every condition, the half and twice conditions failed where they
had passed, and the count rose by those four port sides::

    mpd_top      func  SS     budget     1170      +13.8        -7.9       +13.1 / -8.6  rx_data[118] (inputs setup), rx_data[238] (inputs setup)
    mpd_top      func  SS     half       1170      +21.9        -0.1                  -  rx_data[118] (inputs setup), rx_data[186] (inputs hold)
    mpd_top      func  SS     double     1170      +21.9        -0.7                  -  rx_data[118] (inputs setup), rx_data[186] (inputs hold)
    HANDOFF BOUNDS FAIL: 1252 port sides break the bound of 5 ps or have no figure

Run times
---------

On this machine (15 cores), with other sign-off runs beside ours (load
average 9 to 11), one process a session:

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

Make runs the sessions side by side under ``-j``. All of it took about
80 min of four processes here, in three stretches, since the runs were
stopped and started again on the way. Flat timing alone, 18 sessions, is
about 25 min with four processes, where the previous target took 48 min for
the base top's four sessions. With the views built, ``make handoff`` exited 0
after 7 min 47 s (one process, the stand-alone constraints). Of its 42 files
only the 18 Liberty views differ from the sums of release 1.1
(``runs/handoff_sha256_1.1.txt``). ``make handoff-slacks`` and
``make flat-port-slacks`` then exited 0 in 2 s and 8 s, and
``make handoff-bounds`` exited 2 as above.

Not done
--------

- The ``rx_*`` pins of both tops miss the bound with the budget's driver, by
  up to 5.3 ps in hold and 3.8 ps in setup (above). Only one attempt at the
  top was made in the time given.
- The clock pins were characterized with the ``BUFx2`` only. The views do
  not follow a different clock transition at the pins, and the tables do not
  reach beyond 256 ps of input transition or 32 fF of load.
- The clock tree paths of the tops' views are still those that the timer
  wrote with the slice's view inside.
- The full chain did not run from a clean clone in one go here. The build
  copy that we used had the layouts' stages out of date by their file times,
  so make was run with ``-o`` on the netlists, parasitics, GDS and LEF of the
  three levels, to leave release 1.1's files as they are.
- The hand-off's sums were not written again for a release.
