Release 1.1
===========

Release 1.1 is commit ``e8e8b7e``. It keeps the RTL frozen at ``b9b5990``
and rebuilds the layouts: the slice with its hold repaired at the causes
(``runs/2026-12-21-slice-hold.rst``), its views written from sign-off's
extraction (``runs/2026-12-21-view-insertion.rst``), the top balanced against
the slices' registers and the change derived again on it
(``runs/2026-12-21-top-hold.rst``), and the enable of the scan chains timed
in shift mode by our own check (``runs/2026-12-21-scan-enable.rst``).

We cloned the repository into an empty folder beside the specification's
lock, checked out ``e8e8b7e``, linked ``build`` to an empty folder, and ran
once::

    make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

It exited with status 0 after 1 h 10 min (4,211 s, 21:47 to 22:58 UTC) and
left 13 GB in ``build/``. The machine has 15 cores and 47 GB of memory. In
its first minute the test command ended in another clone beside it, and
from minute 5 to its end the hand-off and the flat port timing of the
development build ran beside it (below). A first run of ``371e64e`` stopped after 77 s,
since the rule for the slice's extraction wrote its log into a folder that a
clean build does not yet have; ``e8e8b7e`` makes that folder and changes
nothing else.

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
     - +49.7
     - +7.6
     - 0.30%, 0.33%
     - 27 of 30, 20 of 20
     - frozen, antenna, rebuilt, levels, faults
   * - ``mpd_top --release``
     - SIGNOFF PASS, 30 passed
     - +21.4
     - +5.3
     - 2.39%, 2.23%
     - 29 of 30, 18 of 20
     - frozen, antenna, rebuilt, faults
   * - ``mpd_top_eco --release``
     - SIGNOFF PASS, 31 passed
     - +21.4
     - +5.4
     - 2.39%, 2.23%
     - 29 of 30, 19 of 20
     - antenna, rebuilt, faults

The change's goal and frozen check: 249 cells added, none moved, resized
or removed, against 250. Every recorded figure is within 2% of
``runs/signoff.csv`` (record check passed in all three). DRC found no
marker beyond the rules that stock blocks break too. The check lines,
figures and verdicts are in ``runs/mpd_slice_signoff_1.1.txt``,
``runs/mpd_top_signoff_1.1.txt`` and ``runs/mpd_top_eco_signoff_1.1.txt``.

Own checks
----------

The same ``make signoff`` ran our own checks after the sign-off runs, and
all passed:

- flat timing of both tops with the eight slices: func SS setup +10.8 ps,
  FF hold +5.4 ps; shift SS setup +503.3 ps, FF hold +5.4 ps; the same for
  the change;
- scan shift through both chains of the slice and all 18 chains of both
  tops, and the four-state reset run on the RTL and on the patched netlist;
- floorplan and chains of the placed levels;
- SLVT share: 9.6% in the slice, 9.5% at the top (9.7% for the change),
  9.6% overall, against 35%;
- clock arrivals: slice ``clk`` 270.8 ps at SS and 143.1 ps at FF, spread
  41.2 and 21.2 ps; top ``clk`` 601.4 and 343.9 ps, ``fe_clk`` 548.8 and
  313.1 ps;
- scan enable timing in shift mode at every level, SS and FF: worst hold
  196.3 ps in the slice and 207.0 ps flat at the top, every slice pin
  reached at least 329 ps after the port at FF against the slice's 200 ps.

Hand-off
--------

The release build's DEF, GDS and netlists of the slice, the top and the
change are byte for byte those of the development build of the same RTL and
scripts. ``make -j6 handoff`` ran there at ``f375aac``, whose only change
against ``e8e8b7e`` lets the two modes' views of a level differ by up to
0.5 ps (the slice's latest clock tree path differs by 0.19 ps at FF), in
17 min (1,008 s) beside the release run. Its 42 SHA-256 sums are in
``runs/handoff_sha256_1.1.txt``. ``make handoff-slacks`` then compared every
view's worst port slacks with sign-off. The slice's views lie within
17.1 ps of its sign-off (``scan_out[1]`` outputs setup at SS). The tops'
views lie within 5.8 ps of sign-off on the worst inputs and outputs hold,
within 9.6 ps on the worst outputs setup in func mode, within 30.1 ps on
the worst figures in shift mode, and up to 58.5 ps apart on single inputs
across a slice (``rx_data[118]``); the reset pins lie within 5.3 ps.

``make flat-port-slacks`` (OpenSTA) gave every top port's flat slack. The
top's sign-off lies within 4.6 ps of flat timing on every port, in both
modes at SS and FF (``scan_out[3]`` outputs setup -4.6 ps, ``scan_out[1]``
outputs hold +3.7 ps at SS). The top's hand-off view lies up to +59.2 ps
(``rx_data[118]``, inputs setup) and -37.3 ps (``rx_data[117]``, inputs
hold) from flat timing at SS, on ports that keep at least 48.4 ps of slack
flat. Two runs of that target, on the same netlists and parasitics,
overlapped in one folder: the first stopped with status 2 when the second
emptied the folder, and the second exited 0 after 48 min (2,893 s) with the
figures quoted here. A run alone was not made.

Not run here: the test command at ``e8e8b7e`` (it passed at ``371e64e`` in
12 min), DRC beyond sign-off's seeded fifth of the windows.
