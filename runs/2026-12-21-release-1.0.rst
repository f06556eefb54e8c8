Release 1.0
===========

Release 1.0 is commit 74d0a38 for the layouts and sign-off runs, with the
fix of the change's four-state target at a35754a (below). We cloned the
repository into an empty folder, linked ``build`` to an empty folder, and
ran once::

    make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

It built the slice, the base top and the patched top to GDS, ran the
release runs of ``mpd_slice``, ``mpd_top`` and ``mpd_top_eco`` (the last two
side by side), flat timing of both tops and the project's own checks. It
took 1 h 26 min (5,189 s) on this 15-core machine and left 13 GB in
``build/``.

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
     - SIGNOFF PASS, 28 passed
     - +32.3
     - +12.0
     - 0.30%, 0.33%
     - 27 of 30, 19 of 20
     - lock, frozen, antenna, rebuilt, levels, faults
   * - ``mpd_top --release``
     - SIGNOFF PASS, 29 passed
     - +40.7
     - +1.5
     - 2.40%, 2.24%
     - 27 of 30, 18 of 20
     - lock, frozen, antenna, rebuilt, faults
   * - ``mpd_top_eco --release``
     - SIGNOFF PASS, 30 passed
     - +39.6
     - +1.5
     - 2.40%, 2.24%
     - 27 of 30, 19 of 20
     - lock, antenna, rebuilt, faults

Every figure that ``runs/signoff.csv`` records lies within its 2% in all
three runs (``record`` passed with 17, 17 and 18 items). The change's run
also passed its frozen check (ports, pins, pin order, outline, clock tree
with the 13 new registers as listed exceptions, placement) and its goal of
at most 250 cells added or moved (240). Its DRC ran on the 430 windows of
its own draw in 3,641 s and found no marker beyond the stock rules. The last
lines of the change's run::

    PASS  frozen       7 of 7 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  mutants      2 of 2 items passed, 2208 s
    PASS  drc          3 of 3 items passed, 3641 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mpd_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check had nothing to compare in the clone's folder, which has no
copy of the specification's lock beside it, so it printed not applicable.
``signoff lock`` passes in the project's own tree at the same commit, and the
locked files did not change after 587d5f7.

Own checks
----------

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
     - BENCH PASS on the patched netlist, after the fix below
   * - floorplan and chains, SLVT share, clock arrivals
     - passed; SLVT 3.4% in the slice, 9.0% at the top, 4.1% overall
     - SLVT 9.2% at the top, 4.2% overall; clock insertion 565.7 ps at SS
       with 45.6 ps of spread (later, see below); the floorplan check reads
       the placed database, which the change has no copy of, and the frozen
       check holds its outline, pins and placement

``make signoff`` ended with status 2 for one reason: the change's
four-state target at 74d0a38 gave the netlists to the simulator without the
RTL's package and with LVT and SLVT cells, for which the kit has no models.
We fixed the target (d7c34af) and gave the change's bench a ``+netlist``
option that leaves the scan outputs out of the unknown check, since they
carry the chains' last flops, which have no reset (a35754a). ``make
eco-own-checks`` then passed in the same build at a35754a: SCAN PASS
through the 18 chains and BENCH PASS in the four-state run.

Hand-off
--------

``make handoff`` then ran in the same build at a35754a in 9 min 50 s. It
wrote the slice (``mpd_slice``), the base top (``mpd_top``) and the ECO
revision's top (``mpd_top_eco``), each with GDS, LEF, Liberty and sign-off
parasitics at SS, TT and FF, netlist and stand-alone constraints of both
modes; a fresh timer session read each constraints file alone. Their 33
SHA-256 sums are in ``runs/handoff_sha256.txt``.

Not run or not checked
----------------------

- The slice's and the top's DRC ran on their seeded fifth of the windows;
  the draws of ``runs/2026-12-21-drc-draws.rst`` cover 39% of each.
- Flat timing of the change keeps 0.2 ps less hold at FF than the base's
  (+0.6 against +0.8 ps); we did not trace the path.
- The SLVT share and clock arrivals of the patched top joined the change's
  own checks after the release (``make eco-own-checks`` in the same build
  with the targets of cf2bf81), and were not part of its ``make signoff``.
