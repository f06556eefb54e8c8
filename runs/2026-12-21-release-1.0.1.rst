Release 1.0.1
=============

Release 1.0.1 is commit ``423b7a7``. It changes no RTL and no layout from
release 1.0: it adds the bench's answers to the mutant survivors
(``runs/2026-12-21-survivors-top.rst``,
``runs/2026-12-21-survivors-slice.rst``), writes the hand-off Liberty views
from sign-off's own parasitics (``runs/2026-12-21-handoff-views.rst``) and
traces the change's flat hold (``runs/2026-12-21-eco-flat-hold.rst``).

We cloned the repository into an empty folder beside the specification's
lock, checked out ``423b7a7``, linked ``build`` to an empty folder, and ran
once::

    make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

It exited with status 0 after 1 h 47 min (6,453 s, 14:02 to 15:50 UTC) and
left 13 GB in ``build/``. The machine has 15 cores and 47 GB of memory. It
was not idle: for the first 72 minutes the eleven mutant draws of
``runs/2026-12-21-mutant-draws.rst`` ran beside it, three at a time with two
jobs each at the lowest scheduling priority; from minute 83 to 102 the
test command ran from another clone, and for three minutes of that the
change's patched bench. Release 1.0 took 1 h 26 min on the same
kind of machine, and a run from a clean clone of ``af7cf5d`` took 2 h 26
min, so the time varies with the machine's load by an hour or more. The
two top runs, side by side, took 77 min of it, and their DRC ended last.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup SS (ps)
     - hold FF (ps)
     - IR drop VDD, VSS
     - mutants, control
     - not applicable
   * - ``mpd_slice --release``
     - SIGNOFF PASS, 29 passed
     - +32.3
     - +12.0
     - 0.30%, 0.33%
     - 27 of 30, 20 of 20
     - frozen, antenna, rebuilt, levels, faults
   * - ``mpd_top --release``
     - SIGNOFF PASS, 30 passed
     - +40.7
     - +1.5
     - 2.40%, 2.24%
     - 29 of 30, 18 of 20
     - frozen, antenna, rebuilt, faults
   * - ``mpd_top_eco --release``
     - SIGNOFF PASS, 31 passed
     - +39.6
     - +1.5
     - 2.40%, 2.24%
     - 29 of 30, 19 of 20
     - antenna, rebuilt, faults

The lock check passed in all three runs (2 of 2 items, the change's 1 of
1), since the clone stood beside the lock. Every figure that
``runs/signoff.csv`` records lies within its 2% in all three runs
(``record`` passed with 17, 17 and 18 items), and each is the same as in
release 1.0: the slice's 22,396 synthesized and 28,824 placed cells, the
tops' 18,162 and 18,317 synthesized cells, 34.5 mW for the slice and
288.8 mW for each top, and the slacks above. The change's frozen
check passed all 7 items (ports, pins, pin order, outline, clock tree,
placement, and no unmatched exception), and its goal of at most 250 cells
added or moved read 240. The DRC deck ran its 258 rules on each level's
seeded windows with no marker beyond the stock rules. The last lines of
each run are in ``runs/mpd_slice_signoff_1.0.1.txt``,
``runs/mpd_top_signoff_1.0.1.txt`` and
``runs/mpd_top_eco_signoff_1.0.1.txt``.

The bench check's ``rtl_simulation_s`` read 33.7 s (slice), 32.0 s (top)
and 36.4 s (change) against the limit of 40 s, on the loaded machine. The
mutant check's default draws are in ``runs/2026-12-21-mutant-draws.rst``
with their survivors.

Own checks
----------

``make signoff`` ran them after the sign-off runs, in the same build.

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - flat timing, func
     - +30.9 ps setup at SS, +0.8 ps hold at FF
     - +30.9 ps setup at SS, +0.6 ps hold at FF
   * - flat timing, shift
     - +504.8 ps setup at SS, +0.8 ps hold at FF
     - +504.8 ps setup at SS, +0.6 ps hold at FF
   * - scan shift through all 18 chains
     - SCAN PASS (slice and top)
     - SCAN PASS
   * - four-state reset run
     - BENCH PASS (RTL)
     - BENCH PASS (patched netlist)
   * - floorplan and chains
     - passed (slice floorplan, placed top's floorplan and scan targets)
     - the frozen check holds the outline, pins and placement
   * - SLVT share, cap 35%
     - 3.4% in the slice, 9.0% at the top, 4.1% overall
     - 9.2% at the top (3,131 of 33,924 cells), 4.2% overall
   * - clock arrivals at the top's own registers, ``clk``
     - insertion 565.6 ps at SS, 330.4 ps at FF; spread 45.6 and 45.7 ps
     - insertion 565.7 ps at SS, 330.4 ps at FF; spread 45.6 and 45.7 ps
   * - clock arrivals at the top's own registers, ``fe_clk``
     - insertion 554.5 ps at SS, 324.1 ps at FF; spread 33.2 and 28.7 ps
     - the same

The slice's clock arrivals: ``clk`` 260.2 ps at SS and 133.7 ps at FF,
spread over 25.4 and 20.9 ps; ``fe_clk`` 163.6 and 82.8 ps, spread over 4.6
and 4.1 ps. At the top at FF, the top's port registers lie within 10.1 ps
of the mean and the slices' registers from -38.2 to +21.6 ps.

The change's SLVT share and clock arrivals are now part of its own checks
in ``make signoff`` (``eco-own-checks``), where release 1.0 ran them after
its release run.

Hand-off
--------

``make -j6 handoff`` then ran in the same clone and build in 20 min
(1,202 s), after the release run. It wrote the slice (``mpd_slice``), the
base top (``mpd_top``) and the ECO revision's top (``mpd_top_eco``), each
with GDS, LEF, netlist, stand-alone constraints of both modes, and at SS,
TT and FF the Liberty view, its early view and sign-off's parasitics. Their
42 SHA-256 sums are in ``runs/handoff_sha256_1.0.1.txt``. Against release
1.0's 33 (``runs/handoff_sha256.txt``), the GDS, LEF, netlists and
constraints are the same files; the SPEF is now sign-off's extraction in
place of the router's, the Liberty views are written from it, and the nine
early views are new.

``make -j6 handoff-slacks`` in the same build gave, on every level, mode and
corner, the same worst port slacks of the views against sign-off as the
table of ``runs/2026-12-21-handoff-views.rst``, every figure equal to the
0.1 ps printed: within 7 ps at the slice; at the top within 5.4 ps for
inputs and for outputs hold, outputs setup up to 41.0 ps pessimistic (SS),
and the reset pins, set apart, 277 to 472 ps better in the view. The top's
sign-off reads the flow's slice views, and flat timing reads both netlists
with sign-off's parasitics and no view (that record, section Which views the
top's timing reads).

Not run or not checked
----------------------

- The DRC of each level ran on its seeded fifth of the windows; the draws
  of ``runs/2026-12-21-drc-draws.rst`` cover 39% of each.
- The time above is of one run on a loaded machine and was not repeated.
- ``make handoff`` and ``make handoff-slacks`` are not part of ``make
  signoff``; they ran after it in the same build, and both exited 0.
- The views keep the differences that ``runs/2026-12-21-handoff-views.rst``
  lists under Not done or not matching, among them single top ports whose
  paths cross a slice, up to 65 ps apart from the top's sign-off
  (``scan_out[11]`` 50.4 ps optimistic in hold at SS).
