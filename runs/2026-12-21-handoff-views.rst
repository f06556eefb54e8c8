Hand-off Liberty views
======================

``make handoff`` copied the flow's Liberty views into the hand-off. These are
written for the top's layout from the router's own extraction and the kit's
Liberty files, and disagreed with the block's sign-off by up to 58 ps on the
top's port paths (run record "Stand-alone hand-off constraints"). The
hand-off views are now written from sign-off's own data by
``scripts/handoff_view.tcl``, one corner a session in OpenROAD, into
``build/handoff_views/<revision>``. Each session reads:

- the level's final netlist, the one that is handed off
  (``build/<level>/final.v``, ``build/eco/final.v`` for the ECO revision);
- sign-off's parasitics of the corner
  (``build/signoff/<level>/parasitics/<corner>.spef``), also handed off;
- the Liberty files that sign-off's timing step of the same mode and corner
  lists in its ``sta.tcl``. These are the kit's files apart from the three
  sequential files of the corner, which sign-off reads from its own
  ``liberty`` folder with the ``when`` condition taken off the clock gates'
  ``CLK`` to ``GCLK`` arcs. At the top, the slice's hand-off view of the same
  corner stands in for the flow's slice view that sign-off read;
- the mode's constraints without ``set_driving_cell``, which would be
  counted into every arc.

The flow's views (``build/mpd_slice/views``, ``build/mpd_top/views``,
``build/eco/views``) are unchanged, and so is everything that the layouts
and the sign-off runs read.

Modes
-----

``write_timing_model`` keeps the case analysis in force. A slice view at SS
written without the line that holds ``scan_en`` had 306 arcs, four more than
with it: setup and hold of ``scan_en`` to ``clk`` and ``fe_clk``. Holding
``scan_en`` at 0 (func) or at 1 (shift) removes only those four, and the
clock periods and port budgets, which are what else differs between the
modes, do not enter a model. One view a corner therefore serves both modes,
with the stand-alone constraints of the mode. ``make`` writes each corner in
both modes and ``scripts/same_view.py`` requires the same arcs and values to
within 0.01 ps. The largest gap was 0.0013 ps. The functional view is kept
under the plain name (``mpd_slice_SS.lib``). ``scan_en`` has no arcs, as it
has no timing in sign-off, which holds it in each mode.

Sign-off's corrected sequential files matter in shift mode. A slice view
written at SS in shift mode with the kit's own files had 46 arcs in place of
302, since a clock gate whose ``SE`` is held at 1 passes no clock edge in
OpenSTA with the kit's ``when`` condition.

Derates
-------

The timer sets the derates aside while it writes a model. A slice view
written from constraints without their derate lines was identical to one
written with them. The chip's derates reach the model's clock-to-output
arcs but not its setup and hold arcs, so the first views left every input
optimistic against sign-off, by up to 35 ps at the slice and 79 ps at the
top at SS (view / sign-off in ps, from ``make handoff-slacks``):

.. list-table::
   :header-rows: 1

   * - level, mode func, SS
     - inputs, setup
     - inputs, hold
   * - mpd_slice, first views
     - 67.7 / 33.0 (+34.8)
     - 65.7 / 40.7 (+25.0)
   * - mpd_slice, derated checks
     - 50.0 / 33.0 (+17.0)
     - 56.7 / 40.7 (+16.0)
   * - mpd_top, first views
     - 114.3 / 40.7 (+73.6)
     - 135.8 / 56.4 (+79.4)
   * - mpd_top, derated checks
     - 80.8 / 40.7 (+40.2)
     - 102.6 / 56.4 (+46.1)

The script now times each setup and hold arc again as the timer defines it:
from an input delay of zero on a virtual twin of the capturing clock, the
worst data arrival less the capture clock's latency, plus the check. It does
so with the derates and without, requires the underived figure to repeat the
model's value within 0.01 ps (the slice's 208 arcs agreed to 0.00002 ps),
and moves the arc by the difference. The checks grew by up to 18.5 ps at the
slice and 69.5 ps at the top (SS), 9.4 and 37.7 ps at FF. The clock-to-output
arcs stay underived, since the chip's derates reach them.

Early views
-----------

A model holds one delay for each clock-to-output arc, the late one, and a
chip's hold analysis would start from it too: the slice's outputs read up to
24 ps better in hold than in sign-off, the top's 27 ps. Each session
therefore writes a second file, ``<level>_<corner>_early.lib``, in which every
clock-to-output table is moved by the gap between the early and the late
arrival of its output, both underived and without an external load, as the
model measures them. The other arcs are the same as in the view. A chip
reads it for the min analysis (``read_liberty -min``), and the top's views
read the slice's early view so. The gaps reach 27.5 ps at the slice and
131 ps at the top (SS). A session took about 90 s for the slice and 300 s
for the top, on one core, and all eighteen sessions took 16 minutes under
``make -j6``.

Views against sign-off
----------------------

``make handoff-slacks`` runs ``scripts/view_port_slacks.py`` on every level,
mode and corner. It builds a wrapper netlist with one instance of the view,
reads the early view for the min analysis, and writes the wrapper's
constraints from sign-off's ``effective.sdc`` of that mode and corner, with
the same clocks, uncertainty, derates, exceptions between clocks, driving
cell and load. Sign-off counts a setup budget from the reference pin's late
clock arrival and a hold budget from its early one (a path report of each
showed it), so each input budget gains, and each output budget loses, the
late arrival for ``-max`` and the early one for ``-min``. The view's writer
measures both arrivals at sign-off's reference pins, with the constraints'
driving cells and derates, and the script requires their midpoint to equal
sign-off's ``reference`` row within 0.5 ps. A fresh OpenSTA session times
every path end, and the worst slack of each port is taken as sign-off takes
it, from the worst path of each endpoint in its path group. The script
fails on a missing file, a missing figure on either side, a command or
table row that it does not know and any warning of the session.

The reset pins of the top are set apart (below). Worst port slacks in ps,
view / sign-off (view minus sign-off), from ``make handoff-slacks`` on the
release 1.0 build. Sign-off's figures are those of release 1.0's runs.

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - inputs, setup
     - outputs, setup
     - inputs, hold
     - outputs, hold
   * - mpd_slice, func, SS
     - 26.1 / 33.0 (-6.9)
     - 109.1 / 106.8 (+2.3)
     - 42.3 / 40.7 (+1.6)
     - 82.3 / 82.3 (+0.1)
   * - mpd_slice, func, TT
     - 114.7 / 117.8 (-3.1)
     - 154.5 / 156.1 (-1.6)
     - 26.2 / 22.7 (+3.5)
     - 56.3 / 54.4 (+1.9)
   * - mpd_slice, func, FF
     - 157.5 / 158.6 (-1.1)
     - 180.2 / 183.1 (-2.9)
     - 17.1 / 15.2 (+1.9)
     - 39.9 / 36.7 (+3.2)
   * - mpd_slice, shift, SS
     - 2733.5 / 2740.0 (-6.5)
     - 2761.2 / 2766.2 (-5.0)
     - 42.3 / 40.7 (+1.6)
     - 82.3 / 82.3 (+0.1)
   * - mpd_slice, shift, TT
     - 2818.2 / 2821.2 (-3.0)
     - 2833.0 / 2836.6 (-3.6)
     - 26.2 / 22.7 (+3.5)
     - 56.3 / 54.4 (+1.9)
   * - mpd_slice, shift, FF
     - 2863.8 / 2864.9 (-1.1)
     - 2872.2 / 2875.1 (-2.9)
     - 17.1 / 15.2 (+1.9)
     - 39.9 / 36.7 (+3.2)
   * - mpd_top, func, SS
     - 40.1 / 40.7 (-0.5)
     - 76.8 / 117.9 (-41.0)
     - 61.8 / 56.4 (+5.4)
     - 127.2 / 128.3 (-1.1)
   * - mpd_top, func, TT
     - 133.8 / 134.0 (-0.3)
     - 164.4 / 186.1 (-21.7)
     - 32.3 / 28.9 (+3.4)
     - 85.7 / 86.1 (-0.4)
   * - mpd_top, func, FF
     - 178.7 / 178.8 (-0.1)
     - 213.6 / 227.2 (-13.6)
     - 14.8 / 12.6 (+2.1)
     - 64.9 / 63.6 (+1.3)
   * - mpd_top, shift, SS
     - 5546.6 / 5520.1 (+26.5)
     - 7503.0 / 7540.9 (-37.9)
     - 61.8 / 56.4 (+5.4)
     - 127.2 / 128.3 (-1.1)
   * - mpd_top, shift, TT
     - 6045.4 / 6028.5 (+16.9)
     - 7672.5 / 7696.6 (-24.0)
     - 32.3 / 28.9 (+3.4)
     - 85.7 / 86.1 (-0.4)
   * - mpd_top, shift, FF
     - 6337.2 / 6326.5 (+10.7)
     - 7768.5 / 7786.2 (-17.7)
     - 14.8 / 12.6 (+2.1)
     - 64.9 / 63.6 (+1.3)
   * - mpd_top_eco, func, SS
     - 42.0 / 42.5 (-0.5)
     - 74.8 / 115.9 (-41.0)
     - 63.4 / 58.0 (+5.4)
     - 125.8 / 126.9 (-1.1)
   * - mpd_top_eco, func, TT
     - 133.2 / 133.5 (-0.3)
     - 164.9 / 186.6 (-21.7)
     - 31.6 / 28.2 (+3.4)
     - 86.6 / 87.0 (-0.4)
   * - mpd_top_eco, func, FF
     - 180.8 / 180.9 (-0.1)
     - 211.4 / 225.0 (-13.6)
     - 16.7 / 14.6 (+2.1)
     - 63.0 / 61.7 (+1.4)
   * - mpd_top_eco, shift, SS
     - 5546.5 / 5520.1 (+26.5)
     - 7503.0 / 7540.9 (-37.9)
     - 63.4 / 58.0 (+5.4)
     - 125.8 / 126.9 (-1.1)
   * - mpd_top_eco, shift, TT
     - 6045.3 / 6028.4 (+16.9)
     - 7672.5 / 7696.6 (-24.0)
     - 31.6 / 28.2 (+3.4)
     - 86.6 / 87.0 (-0.4)
   * - mpd_top_eco, shift, FF
     - 6337.1 / 6326.5 (+10.7)
     - 7768.5 / 7786.2 (-17.7)
     - 16.7 / 14.6 (+2.1)
     - 63.0 / 61.7 (+1.4)

Before the early views and the split of the reference arrival, the same
comparison read up to 21.7 ps apart at the slice and 81.7 ps at the top,
with every input optimistic. Without the early view alone, outputs hold
read 24.3 ps (slice) and 26.8 ps (top) optimistic at SS.

Port by port, at SS, which is the widest corner:

.. list-table::
   :header-rows: 1

   * - level
     - most pessimistic port (view minus sign-off)
     - most optimistic port
   * - mpd_slice
     - ``hr_addr[8]`` input setup -7.0 ps, ``scan_out[1]`` output setup -5.0 ps
     - ``scan_in[1]`` input setup +15.9 ps, ``hr_addr[8]`` input hold +11.6 ps
   * - mpd_top
     - ``scan_out[15]`` output setup -53.4 ps, ``rx_data[115]`` input hold -37.6 ps
     - ``rx_data[115]`` input setup +64.6 ps (2,078 ps of slack), ``scan_out[11]`` output hold +50.4 ps

At the top, every port whose paths lie in the top's own logic
(``sr_*``, ``rp_*``, ``sr_cca_hold``, ``scan_in[2]``) agrees within 7 ps.
The large differences are all on ports whose paths cross a slice
(``rx_data``, the slices' ``scan_out`` chains). There the top's sign-off
reads the flow's slice views, with their tables over input slew and load,
and the top's hand-off view was written with the slice's hand-off views,
whose tables run over load alone and whose early view is read for hold. We
did not split how much of each difference comes from either slice view.
Flat timing, which reads no view, is the reference for those paths.

``rst_n`` and ``fe_rst_n`` at the top are bounded by ``set_max_delay
-ignore_clock_latency``, which a view cannot hold, since its arcs have the
insertion delay taken off. Their recovery checks read 277 to 472 ps better
in the view than in sign-off (for instance ``rst_n`` at SS, 1,055.0 /
583.2 ps). The integration notes tell the chip to time them with the
stand-alone constraints.

Which views the top's timing reads
----------------------------------

- The top's sign-off runs (``signoff/mpd_top.toml`` and
  ``signoff/mpd_top_eco.toml``, ``[[macro]] mpd_slice``) read the flow's
  slice views in ``build/mpd_slice/views``, written from the router's
  extraction. They are unchanged, and so is the top's layout, which was
  built with them.
- Flat timing (``make top-flat-timing``, ``scripts/flat_timing.tcl``) reads
  no slice view. It reads both final netlists, with each level's sign-off
  parasitics, and the kit's Liberty files.
- The hand-off views of the top are written with the slice's hand-off
  views.

Against flat timing
-------------------

The top's sign-off reads the flow's slice views, and the top's view was
written with the slice's hand-off views, so on paths that cross a slice
neither is the reference. ``make flat-port-slacks`` times every port of the
base top flat, both netlists with each level's sign-off parasitics and no
slice view (``scripts/flat_port_slacks.tcl``), after setting every port
delay again as the top's sign-off table lists it, with its value, clock and
reference pin. ``scripts/flat_port_compare.py`` then sets the three side by
side. We ran it in the build of release 1.0.1 (``423b7a7``) after ``make
handoff-slacks``, with the scripts of the commit that adds this section; the
two sessions took 19 minutes.
Worst port slack of each category in ps, sign-off / view / flat, resets set
apart:

.. list-table::
   :header-rows: 1

   * - mpd_top, func
     - inputs, setup
     - outputs, setup
     - inputs, hold
     - outputs, hold
   * - SS
     - 40.7 / 40.1 / 40.7
     - 117.9 / 76.8 / 117.9
     - 56.4 / 61.8 / 56.4
     - 128.3 / 127.2 / 128.3
   * - FF
     - 178.8 / 178.7 / 178.8
     - 227.2 / 213.6 / 227.2
     - 12.6 / 14.8 / 12.6
     - 63.6 / 64.9 / 63.6

- Every worst figure of flat timing equals sign-off's. Every port whose
  paths lie in the top's own logic (``rp_*``, ``sr_*``, ``scan_in[16]``,
  ``scan_in[17]``, ``scan_out[16]``) reads the same slack in flat timing as
  in sign-off, to 0.1 ps; the view lies within 43.2 ps of them at SS and
  18.1 ps at FF, the largest being its outputs setup pessimism.
- On single ports whose paths cross a slice (``rx_*``, the other
  ``scan_in`` and ``scan_out``), flat timing differs from both. Against it, the view is up
  to 129.0 ps optimistic in hold at SS and 66.1 ps at FF (``scan_out[11]``,
  ``scan_out[7]``), and up to 168.1 ps pessimistic in setup; the top's own
  sign-off, through the flow's slice views, is up to 99.4 ps (SS) and
  54.6 ps (FF) optimistic in hold on ``scan_out[7]`` and 126.5 ps
  pessimistic in setup. The chains' outputs thus leave a slice earlier in
  flat timing than either slice view says. We did not find why.
- Where the view or sign-off lies more than 10 ps from flat timing, flat
  timing keeps at least 95.8 ps of hold at SS and 39.8 ps at FF
  (``scan_in[8]``, view 50.4 ps, sign-off 57.6 ps), and at least 117.9 ps
  of setup.

So the view's worst figures agree with flat timing as they do with
sign-off: within 5.4 ps in hold at SS and 2.2 ps at FF, and 0.6 ps in
inputs setup; outputs setup stays 41 ps pessimistic. Single
cross-slice ports can read up to 66 ps too much hold at FF in the view, on
ports with 39.8 ps or more of hold in flat timing.

Shift mode was not compared: flat timing reads the kit's sequential files,
with which a clock gate whose ``SE`` is held at 1 passes no clock edge, and
its first run in shift mode stopped with ``FLAT PORTS FAIL: mpd_top shift
SS: flat timing has no path for inputs setup of scan_in[10], which sign-off
times``. The comparison was also seen to fail on a flat table with one row
removed and on one with a slack that is not a number::

    FLAT PORTS FAIL: mpd_top func SS (missing): flat timing has no row for outputs setup of sr_hyp[2], which sign-off times
    FLAT PORTS FAIL: mpd_top func SS (garbled): .../garbled.tsv:1144: 'abc' is not a number

The router's timer, given the same script, took the reference pin's late
clock arrival for an output's hold budget, and read ``sr_timing[5]`` at
+25.0 ps of hold at FF where sign-off and OpenROAD read +63.6 ps
(``tools/README.rst``). The project's flat timing check uses the router's
timer, so its output hold figures are that much more pessimistic than
sign-off's; its worst hold path is an input (``sr_cca_hold``), where both
agree.

Commands
--------

The build folder is a copy of release 1.0's, whose layouts and sign-off runs
are those of the release commit. The views and figures above come from::

    make -j6 handoff-slacks

with the scripts of the commit that adds this record. ``make handoff``
copies the views and the early views of every level into the hand-off.

Checks seen to fail
-------------------

- ``scripts/same_view.py`` on the slice's SS view against one written
  without the case analysis of ``scan_en``::

      SAME VIEW FAIL: ... differ in their arcs

- ``scripts/handoff_view.tcl`` for the top without a hand-off slice view,
  and with a slice view that has no early view beside it::

      HANDOFF VIEW FAIL: sign-off read the block view .../build/mpd_slice/views/mpd_slice_slow.lib,
        and no hand-off view replaces it
      HANDOFF VIEW FAIL: .../mpd_slice_SS_early.lib is missing

- ``scripts/view_port_slacks.py`` on copies of the slice's sign-off tables
  in ``build/view_slacks_check/bad``: the output hold rows removed, and an
  unknown command; and on arrival files with the reference pin renamed and
  with the early and late arrivals swapped::

      VIEW PORT SLACKS FAIL: mpd_slice func SS: func SS: no figure for outputs hold (sign-off 0 ports, view 194)
      VIEW PORT SLACKS FAIL: mpd_slice func SS: .../effective.sdc:5: command not understood: set_input_delay_typo 1.0 [get_ports {fr_go}]
      VIEW PORT SLACKS FAIL: mpd_slice func SS: no early and late arrival at sign-off's reference pin
        u_history.g_stream[7].g_used.u_stream.next_word_data[17]$_DFF_P_/CLK
      VIEW PORT SLACKS FAIL: mpd_slice func SS: .../mpd_slice_SS.func.reference:1: early arrival after the late one

Not done or not matching
------------------------

- The views agree with sign-off within 7 ps on every worst port slack of
  the slice, and on the top's inputs and outputs hold within 5.4 ps. The
  top's outputs setup reads up to 41 ps pessimistic, and single ports whose
  paths cross a slice differ by up to 65 ps, optimistic on some
  (``scan_out[11]`` hold +50.4 ps at SS). These differences stay.
- The reset inputs at the top are 277 to 472 ps better in the view than in
  sign-off.
- ``scan_en`` has no arcs, so its change between shift and capture is timed
  neither by the views nor by sign-off.
- The clock-to-output arcs carry no derate of their own, and a chip that
  derates every cell derates the block's clock tree with them.
- The early view moves each table by one gap, taken at no external load.
- Flat timing reads the kit's sequential files, not sign-off's corrected
  copies, and at FF its file pattern also takes the kit's second
  ``SIMPLE_RVT_FF`` file of another date, which the other scripts name one
  by one to avoid.

Later
-----

The flat timing of section Against flat timing was wrong. OpenROAD's
hierarchical link left every net across a slice pin without wire, so the
slices' output buffers and the top's buffers behind them were timed fast,
and the reset pins were not timed. Timed again in OpenSTA, which joins the
two levels' parts of such a net, the top's sign-off and flat timing agree
within 8.0 ps on every port, and the gaps of up to 129 ps (SS) and 66 ps
(FF) were flat timing's own. The run record "Slice views against flat
timing" has the figures and the fixes.
