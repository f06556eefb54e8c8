Spare cells in both levels
==========================

Release 1.1 had no spare cells, so no change after the masks could add a
gate or a register. Both levels now place clusters of spare cells after
global placement (``flow/common/spares.tcl``, plan in ``doc/spares.rst``)
and were rebuilt on them. This record covers the two rebuilds and what each
needed beyond the spares themselves. Figures are from the development build
at the commits named, timed by the sign-off command's whole runs unless said
otherwise.

Slice
-----

The slice takes 25 clusters, 350 cells and 39.0 um2, 0.95% of its logic's
cell area. Placed as they came, they pushed the routed utilization to
52.76%, over the limit of 52.5%: 39.0 um2 of spares and 21.7 um2 more of
repair after the tree, whose setup pass added 671 buffers against 355 in
release 1.1 on an estimate that starts 132 ps short. Three ways to give
area back were tried on the tree and global route stages:

.. list-table::
   :header-rows: 1

   * - trial
     - cell area after global route
     - note
   * - as placed
     - 4,163.7 um2
     -
   * - power recovery at global route (``-recover_power 100``)
     - 4,163.7 um2
     - the router's repair changed no cell
   * - repair of 5% or 20% of the failing ends (``TNS_END_PERCENT``)
     - 4,163.7 um2
     - the router's repair ignores the share
   * - setup margin of -10 or -20 ps
     - 4,141.7 and 4,140.8 um2
     -
   * - no buffering in setup repair (size, unbuffer, pin and threshold swaps)
     - 4,135.7 um2
     - kept: ``SETUP_MOVE_SEQUENCE`` in ``flow/mpd_slice/clock.mk``

The kept setting leaves the slice at 52.60% after routing, 0.10 point over
the limit, with setup at +36.5 ps at SS. We found no further area to recover
in the same outline without giving up the hold or setup goals, so the limit
stays missed and is listed in the README.

.. list-table::
   :header-rows: 1

   * - figure (sign-off of the slice)
     - release 1.1
     - spares
   * - cells after routing (logic and spares)
     - 23,816
     - 23,995 (23,645 and 350)
   * - cell area
     - 4,103.0 um2
     - 4,135.7 um2
   * - utilization after routing (limit 52.5%)
     - 52.43%
     - 52.60%
   * - hold buffers
     - 159
     - 238
   * - setup at SS, func and shift
     - +49.7 ps, +503.6 ps
     - +36.5 ps, +494.4 ps
   * - hold at FF, both modes
     - +7.6 ps
     - +6.9 ps
   * - clock skew in sign-off
     - 40.2 ps
     - 18.5 ps
   * - power at TT
     - 34.25 mW
     - 34.37 mW
   * - static IR drop
     - 0.33%
     - 0.33%
   * - SLVT share (cells)
     - 9.6%
     - 8.4%

The slice's ``clk`` registers now arrive within 19.5 ps of each other at SS
(``make slice-clock-arrivals``), against 41 ps in release 1.1. We did not
trace which of the changes narrowed the spread. The port class of hold ends
(``rx_*`` into the FIFO entries behind their clock gates) still takes 44 of
the 238 hold buffers at the tree. These ends are bounded by the input
budget's minimum of 0 ps, and a fix at the cause (clocking the entries
earlier) was not tried in this release, since the 44 buffers are 0.2% of
the slice's cells.

The slice's sign-off run gave SIGNOFF PASS (29 passed), and its own checks
passed: scan shift through both chains (5,507 and 281 flops, the spares
among them), the four-state reset run, clock arrivals, scan enable timing
and the spare check.

Top
---

The top takes 77 clusters, 1,078 cells and 120.1 um2, 2.6% of its logic's
cell area: 27 on 50 um tiles, 19 on the 10 um tiles of ``u_config``, the
sequencer and the replay control, and 31 where a cell would otherwise lie
over 50 um from a cluster. The first placement, on 28 um tiles with at
least 60 cells, left a buffer at the die's edge 121.7 um from the nearest
cluster, so the reach rule was added (``make top-spare-check`` now reads
54.3 um after routing).

Three faults showed on the way, each at sign-off or in the spare check:

- The post-placement repair resized 70 of the first 77 spare flops (to
  SDFHx1, x3 or x4), which were still free then. Every spare is now
  dont_touch from placement on, and the flops are freed only while the top
  buffers its scan ports and while the tree is built.
- Held dont_touch after the tree, a spare flop's scan input could not take
  hold padding, and one chain link into it missed hold by 6.3 ps at FF. The
  top's spare flops now stay free after the tree, and the spare check
  confirms that they keep their size.
- The same link read +18.6 ps of hold on the estimate before routing and
  -14.5 ps in sign-off. Its launching register sits behind a clock gate whose
  branch the estimate read 60 ps later than extraction. The top's route
  stage now ends with a last repair on the routed top
  (``flow/mpd_top/route_fix.tcl``). It times the top on an extraction made
  as sign-off makes it, with the platform's via resistances
  (``flow/common/extract.tcl``), which read that end at -14.6 ps. The
  router's own extraction leaves the cuts without resistance and read it
  6 ps better. The repair sizes cells for setup to 27 ps, pads hold to 7 ps,
  repairs slew (a scan enable inverter read 0.323 ns at SS against the
  0.32 ns limit), places only the new cells and routes only their nets: 18
  cells added and 19 resized, 101 nets routed again.

The hysteresis change, derived again with the same script on the new base,
added 210 cells (limit 250) and used no spare. Its adder hung on frozen
inverters of the sequencer, one of them an INVxp33 that took 137 ps at SS
to drive five loads, and that path missed setup by 6.8 ps in sign-off. The
change now swaps such inverters to INVx1 in the same footprint (29 cells
resized in place).

.. list-table::
   :header-rows: 1

   * - figure (sign-off of the top, development runs)
     - release 1.1
     - spares
   * - top cells (logic and spares)
     - 29,654
     - 29,860 (28,782 and 1,078)
   * - setup at SS, func and shift
     - +21.4 ps, +574.4 ps
     - +25.9 ps, +577.9 ps
   * - hold at FF, both modes
     - +5.3 ps
     - +6.9 ps
   * - flat timing, func: setup at SS, hold at FF
     - +10.8 ps, +5.4 ps
     - +13.4 ps, +6.9 ps
   * - static IR drop, VDD
     - 2.39%
     - 2.40%
   * - power at TT
     - 286.87 mW
     - 288.85 mW
   * - SLVT share, top and overall
     - 9.5%, 9.6%
     - 9.2%, 8.5%
   * - the hysteresis change: cells added, setup at SS, hold at FF
     - 249, +21.4 ps, +5.4 ps
     - 210, +26.1 ps, +7.0 ps

Flat timing reads the top's worst setup path, from ``sr_cca_hold`` into its
capture register, 12.5 ps worse than sign-off does, so it keeps +13.4 ps
against the goal of 20 ps. Flat timing counts the port budgets from the
register nearest the mean arrival of the whole netlist, a slice register
(``u_slice7/...next_word_data[104]``), and sign-off from the top's own
registers (``u_replay.u_fifo.g_entry[2].data[96]``), so the two read a
port path differently. Every register-to-register path keeps at least
+31.4 ps flat. This port's window is the narrowest of the top, and its hold
delay cell is sized for the tree. It was not changed in this release and
stays open in the README.

The top's own checks passed on the development build: scan shift through
all 18 chains with the spare flops, the floorplan check, SLVT share, clock
arrivals, scan enable timing and the spare check. The figures above come
from sign-off runs with every check but DRC; DRC of the top is the
release's.
