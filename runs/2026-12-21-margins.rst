Hold and IR drop margins of the base top
========================================

The base top passes with little room: +1.5 ps of hold at FF in its own
sign-off run and +0.8 ps in flat timing, and 2.40% of drop against 2.5%.
The hysteresis change is made on this layout, so we read what sets both
figures before deciding whether to touch it. Both readings come from the
whole sign-off run of commit 78c3cef (the current layout, rebuilt unchanged
at 587d5f7).

Hold at FF
----------

We timed the top and the eight slices flat at FF in the functional mode
(``scripts/flat_timing.tcl`` with 25 endpoints reported) and read the worst
paths:

.. list-table::
   :header-rows: 1

   * - endpoint
     - start
     - slack (ps)
     - what sets it
   * - ``u_detect.cca_hold_q/D``
     - port ``sr_cca_hold``
     - +0.8
     - the port's hold budget counts from the register nearest the mean
       arrival (a slice register, 271.5 ps), and ``cca_hold_q`` is clocked
       60.6 ps later; four delay cells bring the path to the repair's target
   * - ``u_combiner ... column_corr_i[1]/SI``
     - ``u_replay ... return_data[14]``
     - +1.5
     - a scan link between two top leaves that arrive 51.5 ps apart (29.2 ps
       after reconvergence), with no delay cell
   * - ``u_reset_ctrl.slice_fe_rst_n[4]/SI``
     - port ``scan_in[17]``
     - +2.6
     - the first link of chain 17, two delay cells
   * - 22 further endpoints
     - scan links in ``u_replay``, ``u_combiner``, ``u_cordic``
     - +7.2 to +11.5
     - scan links at the repair's target

The top's hold repair aims at 10 ps at the global-route estimate
(``HOLD_SLACK_MARGIN`` in ``flow/mpd_top/clock.mk``). Every endpoint above
sits near that target less the gap between the estimate and the routed
extraction, which is at most 9 ps here. For the worst scan link the
estimate put the two leaves close enough that no delay cell was needed,
and the routed tree has them 51.5 ps apart. We found no late branch, leaf
far from its registers or other single structure behind these paths. The
slices' own endpoints start at +14.9 ps (their 15 ps target).

We leave the layout alone. The only base-flow fix is a larger target at the
top, which moves every repaired path and the layout that the change starts
from, for a few picoseconds on paths that already pass. The change does not
touch these paths, and its sign-off run keeps the same +1.5 ps.

IR drop
-------

The drop map of the sign-off run (``ir/VDD.voltage.csv``,
``ir/VSS.voltage.csv``) has its eight worst nodes at the slices' centres:

.. list-table::
   :header-rows: 1

   * - rail
     - worst node
     - drop
     - worst node of the top's own cells
   * - VDD
     - ``u_slice0`` at (102.68, 173.16)
     - 2.40% (16.8 mV)
     - 1.00% (fill at 309.47, 7.29)
   * - VSS
     - ``u_slice6`` at (516.54, 61.53)
     - 2.24% (15.7 mV)
     - 1.00% (fill at 309.47, 7.02)

The command draws each slice's 34.47 mW at one node near the slice's centre,
so that node carries all of a slice's current through the top's straps. The
top's own cells see at most 1.0%, and the slices in the middle of the strip
(``u_slice2``, ``u_slice6``) read 1.9%. No strap gap lies under the worst
nodes: the M7 straps stand every 5.4 um, with the supply points every 50 um
along them. Inside a slice its own grid adds 0.30% (the slice's sign-off
run). We leave the grid as it is.

Not checked
-----------

- Hold at FF in the shift mode was read only as the flat run's worst figure
  (+0.8 ps), not endpoint by endpoint.
- The drop inside a slice under the top's supply points was not simulated
  flat; it is the slice's own figure added to the top's.
