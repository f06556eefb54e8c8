Release 1.3
===========

Release 1.3 is commit ``7a7a185``. It closes the two points that release
1.2 left open at the top: flat timing of the path from ``sr_cca_hold``
(+13.4 ps at SS against the goal of 20 ps) and the hand-off, which stopped
because the tops' functional and shift views differed on ``scan_in[16]``.
The RTL of the base stays frozen at ``b9b5990``, the slice is byte for
byte release 1.2's, and the top keeps release 1.2's placement and clock
tree. On the routed top, ``flow/mpd_top/chain_fix.tcl`` moves each chain's
ends off the spare registers, takes out the buffers that drove nothing, and
chooses the port's delay cell on an extraction made as sign-off's
(``runs/2026-12-22-chain-ends-and-port-window.rst``). The hysteresis
revision and the metal-only revision are derived again on that base with
their unchanged scripts.

The repository was cloned into an empty folder beside the specification's
lock, checked out at ``7a7a185``, ``build`` linked to an empty folder, and
run once::

    make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

It exited with status 0 after 3 h 54 min (14,052 s, 11:46 to
15:40 UTC) and left 18 GB in ``build/``. The machine has 15 cores and
47 GB of memory and was idle at the start (load 0.00). Beside it ran the
test command twice in other clones (4 min each, from 11:46 and 15:29), one
rerun of the slice's equivalence check (half a minute, at 14:15), and from
14:25 the characterization of
the hand-off views on seven processes in a copy of this build (below).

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
     - +31.3
     - +6.9
     - 2.40%, 2.24%
     - 29 of 30, 18 of 20
     - frozen, antenna, rebuilt, faults
   * - ``mpd_top_eco --release``
     - SIGNOFF PASS, 31 passed
     - +31.1
     - +7.0
     - 2.40%, 2.24%
     - 29 of 30, 19 of 20
     - antenna, rebuilt, faults
   * - ``mpd_top_metal --release``
     - SIGNOFF PASS, 31 passed
     - +31.3
     - +6.9
     - 2.40%, 2.24%
     - 29 of 30, 19 of 20
     - antenna, rebuilt, faults

Shift mode, setup at SS: slice +494.4 ps, top and ECO revision +721.7 ps
(+721.7 metal-only). The hysteresis change's goal and frozen check: 210
cells added, none moved or removed, 29 frozen inverters resized in their
own footprint, against the limit of 250. The metal-only revision's frozen
check with base layers, placement, pins, pin order, outline and clock tree,
and its goal: no cell added, moved, resized or removed, 19 nets with new wiring, 18 of them routed again by the patch on seven spares (2 AO22x1, INVx2, AOI21x1, NOR2x1, AND2x2, SDFHx2). Top cell area 4,714 um2 and power at TT
288.86 mW with its slices (ECO revision 4,746 um2, 288.91 mW); slice
4,135.7 um2 and 34.37 mW. The check lines, figures and verdicts are in
``runs/mpd_slice_signoff_1.3.txt``, ``runs/mpd_top_signoff_1.3.txt``,
``runs/mpd_top_eco_signoff_1.3.txt`` and ``runs/mpd_top_metal_signoff_1.3.txt``.

Own checks
----------

The same ``make signoff`` ran the project's own checks after the sign-off
runs:

- flat timing of the three tops with the eight slices, func mode: base
  setup +31.3 ps at SS and hold +6.9 ps at FF, the ECO revision +31.1 and
  +7.2 ps, the metal-only revision +31.3 and +6.9 ps; shift mode setup +494.1 ps at
  SS in each, hold +6.9 to +7.2 ps at FF;
- scan shift through both chains of the slice and all 18 chains of each
  top, the spare registers among them, none at a chain's end, and the
  four-state reset run on the RTL and on each revision's netlist;
- floorplan and chains of the placed levels, and the metal-only revision's
  layout diff against the base;
- SLVT share: 8.4% in the slice, 9.3% at the top, 8.5% overall, against
  35%;
- clock arrivals: slice ``clk`` 271.3 ps mean at SS with a spread of
  19.5 ps and its port registers within 8.6 ps of the mean; top ``clk``
  635.9 ps with the port registers within 14.8 ps of the mean (27.3 ps in
  release 1.2);
- scan enable timing in shift mode at every level, SS and FF;
- the spare check on every level and revision: slice 25 clusters of 350
  cells (39.0 um2) beside 23,645 logic cells, top 77 clusters of 1,078
  cells (120.1 um2) beside 28,749 logic cells (28,959 in the ECO
  revision), the farthest standard cell 45.1 um from a cluster in the
  slice and 54.3 um at the top, none connected but the metal-only
  revision's seven.

All passed. The goal of 20 ps of setup at SS now holds in flat timing
too; the path from ``sr_cca_hold`` is no longer among flat timing's worst.

Hand-off
--------

``make -j7 handoff-bounds`` ran from 14:25 to 16:38 UTC in a copy of the
release build (same commit, same files) and exited 0: 72,036 port figures of
the slice's and the three tops' views, at SS, TT and FF in both modes, with
the budget's drive and loads and at half and twice them. Every view lies
within 5 ps of flat timing; the slice's views read at most 2.0 ps more slack
than flat timing and the tops' at most 2.7 ps (``rx_data[35]`` at SS with
twice the input transition), and each level's functional and shift views
agree within 0.5 ps, ``scan_in[16]`` among them. ``make handoff``, which
writes the files and their SHA-256 sums into ``build/handoff``, started
after it at 16:38; it exited 0 at 16:52 and wrote 56 files of 942 MB
(GDS, LEF, netlist, Liberty with its early view and SPEF at SS, TT and FF,
and stand-alone constraints of both modes, for the slice and each top
revision) with ``SHA256SUMS``, whose own SHA-256 is ``0b52df13...380c18b``.
The GDS sums begin ``5a2330cf`` (slice), ``a0f5cd56`` (base top),
``674c3753`` (ECO) and ``8eb0e547`` (metal-only). The hand-off files stay in
the build folder and are not committed; ``make handoff`` writes them again
from the release commit.

The test command
----------------

The test command did not pass at ``7a7a185``. Run from a clean clone with
an empty HOME beside the release run, it stopped twice (11:50 and 15:33
UTC, 4 min into each run) at the slice's equivalence check after global
placement, which ended with no answer (exit 2: "no relation between the
registers was found", with the advice to name the reset). The same job,
run again alone in the first clone's folder at 14:15, proved the netlist
equivalent in 34 s. The check counts only an exit of 0, so the test
command's result at this release is a fail; the cause of the two
inconclusive results (the machine's load, or a search that depends on it)
was not traced, and the check was left as it is. Run once more from a clean
clone with an empty HOME at ``777f73c``, whose changes after ``7a7a185`` are
this record, the README, the integration notes and the pending list, on the
otherwise idle machine, the test command passed in 17 min (1,025 s, 16:53
to 17:10 UTC). Not run: DRC beyond sign-off's seeded fifth of the windows.
