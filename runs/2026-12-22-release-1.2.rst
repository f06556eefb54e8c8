Release 1.2
===========

Release 1.2 is commit ``aa1935b``. It keeps the RTL of the base frozen at
``b9b5990`` and rebuilds both levels with spare cells
(``doc/spares.rst``, ``runs/2026-12-22-spares.rst``): the slice with 25
clusters, the top with 77 and a last repair on its routed database, the
hysteresis change derived again with the same script, and a third revision
of the top, ``mpd_top_metal``, which makes the detected change on seven
spare cells with metal and vias only
(``runs/2026-12-22-metal-revision.rst``).

We cloned the repository into an empty folder beside the specification's
lock, checked out ``aa1935b``, linked ``build`` to an empty folder, and ran
once::

    make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

It exited with status 0 after 2 h 20 min (8,410 s, 02:52 to 05:12 UTC) and
left 18 GB in ``build/``. The machine has 15 cores and 47 GB of memory.
Beside it ran the test command in another clone (its first 16 min) and,
until 05:02, the characterization of the hand-off views in the development
build on four processes. The four whole runs went two at a time: the slice,
then the base top and the ECO revision, then the metal-only revision, whose
DRC alone took 51 min. The release build's DEF, GDS and netlists of every
level and revision are byte for byte those of the development build at the
same commit.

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
     - +36.5
     - +6.9
     - 0.31%, 0.33%
     - 27 of 30, 20 of 20
     - frozen, antenna, rebuilt, levels, faults
   * - ``mpd_top --release``
     - SIGNOFF PASS, 30 passed
     - +25.9
     - +6.9
     - 2.40%, 2.24%
     - 29 of 30, 18 of 20
     - frozen, antenna, rebuilt, faults
   * - ``mpd_top_eco --release``
     - SIGNOFF PASS, 31 passed
     - +26.1
     - +7.0
     - 2.40%, 2.24%
     - 29 of 30, 19 of 20
     - antenna, rebuilt, faults
   * - ``mpd_top_metal --release``
     - SIGNOFF PASS, 31 passed
     - +25.9
     - +6.9
     - 2.40%, 2.24%
     - 29 of 30, 19 of 20
     - antenna, rebuilt, faults

The hysteresis change's goal and frozen check: 210 cells added, none moved
or removed, 29 frozen inverters resized in their own footprint, against the
limit of 250. The metal-only revision's frozen check with base layers, placement,
pins, pin order, outline and clock tree, and its goal: no cell added, moved,
resized or removed, 19 nets with new wiring. Every recorded figure is within 2% of
``runs/signoff.csv`` (the record check passed in all four). DRC found no
marker beyond the rules that stock blocks break too, on the seeded fifth of
the windows that the command draws. The check lines, figures and verdicts
are in ``runs/mpd_slice_signoff_1.2.txt``, ``runs/mpd_top_signoff_1.2.txt``,
``runs/mpd_top_eco_signoff_1.2.txt`` and ``runs/mpd_top_metal_signoff_1.2.txt``.

Own checks
----------

The same ``make signoff`` ran our own checks after the sign-off runs:

- flat timing of the three tops with the eight slices, func mode: base
  setup +13.4 ps at SS and hold +6.9 ps at FF, the ECO revision +13.6 and
  +7.2 ps, the metal-only revision +14.0 and +6.9 ps; shift mode setup +494.1 ps at SS in each;
- scan shift through both chains of the slice and all 18 chains of each
  top, the spare flops among them (chain 16: 6,462 flops in the base and
  the metal-only revision, 6,475 in the ECO revision), and the four-state
  reset run on the RTL and on each revision's netlist;
- floorplan and chains of the placed levels, and the metal-only revision's
  layout diff against the base (no cell or fill moved, only metal and via
  layers changed);
- SLVT share: 8.4% in the slice, 9.2% at the top, 8.5% overall, against
  35%;
- clock arrivals: slice ``clk`` 271.3 ps mean at SS with a spread of
  19.5 ps, top ``clk`` 635.9 ps with the port registers within 27.3 ps of
  the mean;
- scan enable timing in shift mode at every level, SS and FF;
- the spare check on every level and revision: slice 25 clusters, top 77,
  none connected but the metal-only revision's seven.

All passed. The goal of 20 ps of setup at SS holds in every sign-off run
but not in flat timing, which counts the port budgets from a slice
register and reads the path from ``sr_cca_hold`` at +13.4 to +14.0 ps
(README, open points).

Hand-off
--------

The hand-off of release 1.2 was not written. ``make -j4 handoff-bounds``
ran in the development build at ``aa1935b`` from 03:03 to about 04:53 and
characterized every level and revision (port tables, input capacitances
and flat port timing), but stopped with status 2, and ``make handoff``
after it at 05:02 in the same way, where each level's func
and shift views must agree within 0.5 ps: the three tops' views differ by
5.6 ps at SS and 2.7 ps at TT, on the setup check of ``scan_in[16]``. The
slice's views agreed. The top's own ``clk`` chain now starts on a spare
flop, and the port's buffer also drives five repair buffers that end on no
load; the cause of the difference was not traced further. The views'
bounds are therefore shown on release 1.1's layouts only
(``runs/2026-12-22-handoff-view-bounds.rst``), and release 1.2 has no
hand-off sums.

The test command passed from a clean clone with an empty HOME at
``6db81ff``, whose changes after ``aa1935b`` are documents, records and
the pending list, in 14 min (839 s). Not run: DRC beyond sign-off's seeded
fifth of the windows.
