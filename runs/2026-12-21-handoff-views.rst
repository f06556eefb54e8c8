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
arcs stay underived, since the chip's derates reach them. A session took
about 100 s for the slice and 340 s for the top, on one core. The nine views
took 27 minutes under ``make -j3``.

Views against sign-off
----------------------

``make handoff-slacks`` runs ``scripts/view_port_slacks.py`` on every level,
mode and corner. It builds a wrapper netlist with one instance of the view
and writes its constraints from sign-off's ``effective.sdc`` of that mode and
corner. Each input budget gains the reference pin's clock arrival from
sign-off's ``sta.tsv`` and each output budget loses it, with the same
clocks, uncertainty, derates, exceptions between clocks, driving cell and
load. The SRAM's derates are left out, since it lies inside the view. A
fresh OpenSTA session times every path end, and the worst slack of each
port is taken as sign-off takes it, from the worst path of each endpoint in
its path group. The script fails on a missing file, a missing figure on
either side, a command or table row it does not know and any warning of the
session.

Worst port slacks in ps, view / sign-off (view minus sign-off). Sign-off's
figures are those of the release runs of release 1.0. "Largest by port" is
the largest difference over single ports that both sides list.

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - inputs, setup
     - outputs, setup
     - inputs, hold
     - outputs, hold
     - largest
     - largest by port
   * - mpd_slice, func, SS
     - 50.0 / 33.0 (+17.0)
     - 85.1 / 106.8 (-21.7)
     - 56.7 / 40.7 (+16.0)
     - 82.6 / 82.3 (+0.4)
     - 21.7
     - 35.6
   * - mpd_slice, func, TT
     - 130.2 / 117.8 (+12.4)
     - 139.0 / 156.1 (-17.1)
     - 36.8 / 22.7 (+14.2)
     - 55.9 / 54.4 (+1.5)
     - 17.1
     - 21.6
   * - mpd_slice, func, FF
     - 167.7 / 158.6 (+9.0)
     - 170.1 / 183.1 (-13.0)
     - 24.6 / 15.2 (+9.4)
     - 40.1 / 36.7 (+3.5)
     - 13.0
     - 13.7
   * - mpd_slice, shift, SS
     - 2757.4 / 2740.0 (+17.4)
     - 2746.8 / 2766.2 (-19.4)
     - 56.7 / 40.7 (+16.0)
     - 82.6 / 82.3 (+0.4)
     - 19.4
     - 35.6
   * - mpd_slice, shift, TT
     - 2833.7 / 2821.2 (+12.5)
     - 2822.4 / 2836.6 (-14.2)
     - 36.8 / 22.7 (+14.2)
     - 55.9 / 54.4 (+1.5)
     - 14.2
     - 21.6
   * - mpd_slice, shift, FF
     - 2873.9 / 2864.9 (+9.0)
     - 2864.7 / 2875.1 (-10.4)
     - 24.6 / 15.2 (+9.4)
     - 40.1 / 36.7 (+3.5)
     - 10.4
     - 13.7
   * - mpd_top, func, SS
     - 80.8 / 40.7 (+40.2)
     - 36.1 / 117.9 (-81.7)
     - 102.6 / 56.4 (+46.1)
     - 114.4 / 128.3 (-13.9)
     - 81.7
     - 471.8
   * - mpd_top, func, TT
     - 162.1 / 134.0 (+28.1)
     - 136.1 / 186.1 (-50.1)
     - 60.7 / 28.9 (+31.7)
     - 76.5 / 86.1 (-9.6)
     - 50.1
     - 349.2
   * - mpd_top, func, FF
     - 202.7 / 178.8 (+24.0)
     - 189.6 / 227.2 (-37.6)
     - 38.8 / 12.6 (+26.2)
     - 55.2 / 63.6 (-8.4)
     - 37.6
     - 277.9
   * - mpd_top, shift, SS
     - 1055.0 / 583.2 (+471.8)
     - 7467.4 / 7540.9 (-73.5)
     - 102.6 / 56.4 (+46.1)
     - 114.4 / 128.3 (-13.9)
     - 471.8
     - 471.8
   * - mpd_top, shift, TT
     - 1074.0 / 724.8 (+349.2)
     - 7646.5 / 7696.6 (-50.0)
     - 60.7 / 28.9 (+31.7)
     - 76.5 / 86.1 (-9.6)
     - 349.2
     - 349.2
   * - mpd_top, shift, FF
     - 1080.5 / 802.6 (+277.9)
     - 7747.9 / 7786.2 (-38.3)
     - 38.8 / 12.6 (+26.2)
     - 55.2 / 63.6 (-8.4)
     - 277.9
     - 277.9
   * - mpd_top_eco, func, SS
     - 81.0 / 42.5 (+38.5)
     - 35.8 / 115.9 (-80.0)
     - 102.4 / 58.0 (+44.4)
     - 114.8 / 126.9 (-12.2)
     - 80.0
     - 471.7
   * - mpd_top_eco, func, TT
     - 162.2 / 133.5 (+28.7)
     - 135.9 / 186.6 (-50.7)
     - 60.6 / 28.2 (+32.4)
     - 76.8 / 87.0 (-10.2)
     - 50.7
     - 349.1
   * - mpd_top_eco, func, FF
     - 202.8 / 180.9 (+21.9)
     - 189.4 / 225.0 (-35.6)
     - 38.7 / 14.6 (+24.2)
     - 55.4 / 61.7 (-6.3)
     - 35.6
     - 277.9
   * - mpd_top_eco, shift, SS
     - 1054.9 / 583.2 (+471.7)
     - 7467.4 / 7540.9 (-73.5)
     - 102.4 / 58.0 (+44.4)
     - 114.8 / 126.9 (-12.2)
     - 471.7
     - 471.7
   * - mpd_top_eco, shift, TT
     - 1073.9 / 724.8 (+349.1)
     - 7646.5 / 7696.6 (-50.0)
     - 60.6 / 28.2 (+32.4)
     - 76.8 / 87.0 (-10.2)
     - 349.1
     - 349.1
   * - mpd_top_eco, shift, FF
     - 1080.5 / 802.6 (+277.9)
     - 7747.9 / 7786.2 (-38.3)
     - 38.7 / 14.6 (+24.2)
     - 55.4 / 61.7 (-6.3)
     - 277.9
     - 277.9

The remaining differences have the following causes:

- Sign-off counts a setup budget from the reference pin's late clock
  arrival and a hold budget from its early one, while its table gives the
  midpoint, from which the wrapper counts both. Every port therefore reads
  half the spread better in the wrapper at the inputs and half the spread
  worse at the outputs, in both checks. We timed one port of each clock in
  mode func in sessions built as sign-off's (sign-off's Liberty list, the
  final netlist, sign-off's parasitics and the project's constraints),
  which gave sign-off's slacks (``hr_req`` 32.98 ps at SS, ``sr_cca_hold``
  12.62 ps at FF, for instance) and the arrivals below. Sign-off's
  ``reference`` row of each clock equals their midpoint.
- A model keeps one clock-to-output delay for each arc, from the late
  analysis, and the chip's early derate starts from it. At ``hr_data[17]``
  of the slice at SS the wrapper's early arrival is 371.8 ps against
  sign-off's 350.4 ps, so hold at the outputs is optimistic in the views.

.. list-table::
   :header-rows: 1

   * - level, corner
     - reference arrival, late / early (ps)
     - inputs, setup
     - inputs, hold
     - outputs, setup
     - outputs, hold
   * - mpd_slice, SS
     - ``clk`` 260.3 / 212.4, ``fe_clk`` 161.4 / 132.5
     - -7.0
     - +1.6
     - +2.3
     - +24.4
   * - mpd_slice, FF
     - ``clk`` 132.7 / 112.5, ``fe_clk`` 82.8 / 67.8
     - -1.1
     - +1.9
     - -2.9
     - +13.6
   * - mpd_top, SS
     - ``clk`` 564.5 / 483.1
     - -0.5
     - +5.4
     - -41.0
     - +26.8
   * - mpd_top, FF
     - ``clk`` 331.3 / 283.2
     - 0.0
     - +2.2
     - -13.6
     - +15.6

The table gives the differences of the worst port slacks in mode func
(view minus sign-off, ps) with the half spread of the worst ports' clock
taken out. With that, the inputs lie within 8 ps of sign-off, the outputs'
setup is up to 41 ps pessimistic at the top, and the outputs' hold is 14 to
27 ps optimistic.

- At the top, the slices are the slice's hand-off views, while the top's
  sign-off read the flow's slice views.
- ``rst_n`` and ``fe_rst_n`` at the top are bounded by
  ``set_max_delay -ignore_clock_latency``, and the view's arcs have the
  insertion delay taken off, so their recovery checks come out 278 to
  472 ps better than sign-off's. They give the top's worst input setup in
  mode shift and the "largest by port" column of the top. The integration
  notes tell the chip to time them with the stand-alone constraints.

Which views the top's timing reads
----------------------------------

- The top's sign-off runs (``signoff/mpd_top.toml`` and
  ``signoff/mpd_top_eco.toml``, ``[[macro]] mpd_slice``) read the flow's
  slice views in ``build/mpd_slice/views``, written from the router's
  extraction. They are unchanged.
- Flat timing (``make top-flat-timing``, ``scripts/flat_timing.tcl``) reads
  no slice view. It reads both final netlists, with each level's sign-off
  parasitics, and the kit's Liberty files.

Commands
--------

The build folder is a copy of release 1.0's. The layout and view targets
were held with ``-o``, since their stamps were current::

    make -j3 handoff-libs -o build/mpd_slice/views/mpd_slice.lef
    make handoff-slacks -o build/mpd_slice/views/mpd_slice.lef
    make handoff -o build/mpd_slice/final.gds -o build/mpd_top/final.gds -o build/eco/final.gds \
      -o build/mpd_slice/views/mpd_slice.lef -o build/mpd_top/views/mpd_top.lef -o build/eco/views/mpd_top.lef

The views and figures above come from commit 51a496c, the first views
from the script of commit dbfdcb5 with the Makefile of dccc94d.

Hand-off files
--------------

``make handoff`` took 10 minutes on one core. Of its 33 files, only the
nine Liberty views differ from release 1.0's hand-off
(``runs/handoff_sha256.txt``). The GDS, LEF, netlists, SPEF and stand-alone
constraints are the same files. The new views' SHA-256 sums, as
``build/handoff/SHA256SUMS`` gives them::

    b2299fab64d04a0f01d6f66fb8dadb889c8714d9c85d678714114d119f7795dd  mpd_slice/mpd_slice_FF.lib
    81d01f0565b269da6dfda975b3d490e20f6f18bff877b74c05aa54ae6be28cf3  mpd_slice/mpd_slice_SS.lib
    c9808c54ee2b5ecba1de610c4304d88b94a8b369876a3bb683bddccbc2914303  mpd_slice/mpd_slice_TT.lib
    c83e5c5ff607e602db2cea41dcdb57fef7f9bd790ac66c90b9109c490e0c46f7  mpd_top/mpd_top_FF.lib
    46eed18f2ba74b8baae3bc125b92b8b58142455f41eb01327d92f8b1fe5692a3  mpd_top/mpd_top_SS.lib
    741f779887664aa84f8a9bfbbfcc4f0a13a9864e084ed7597149ccd6ed432601  mpd_top/mpd_top_TT.lib
    1b1f03da447ff96aded32af2e5b7baa5ee6a05211bc16c9fdf416117bea18d92  mpd_top_eco/mpd_top_FF.lib
    543c12705879c95c8f341f140ba34ca9694fb8256a902707d6492b77bb2d1916  mpd_top_eco/mpd_top_SS.lib
    5d223719af34ec18e6790592c3cdf26b6f55358a9eb25509b904c870eda345cd  mpd_top_eco/mpd_top_TT.lib

Checks seen to fail
-------------------

- ``scripts/same_view.py`` on the slice's SS view against one written
  without the case analysis of ``scan_en``::

      SAME VIEW FAIL: ... differ in their arcs

- ``scripts/handoff_view.tcl`` for the top without a hand-off slice view::

      HANDOFF VIEW FAIL: sign-off read the block view .../build/mpd_slice/views/mpd_slice_slow.lib,
        and no hand-off view replaces it

- ``scripts/view_port_slacks.py`` on copies of the slice's sign-off tables
  in ``build/view_slacks_check/bad``: a reference pin renamed, the output
  hold rows removed, and an unknown command::

      VIEW PORT SLACKS FAIL: mpd_slice func SS: .../effective.sdc:18: no clock arrival of clk at reference pin u_nosuch/CLK
      VIEW PORT SLACKS FAIL: mpd_slice func SS: func SS: no figure for outputs hold (sign-off 0 ports, view 194)
      VIEW PORT SLACKS FAIL: mpd_slice func SS: .../effective.sdc:5: command not understood: set_input_delay_typo 1.0 [get_ports {fr_go}]

Not done or not matching
------------------------

- The views do not agree with sign-off. Apart from the reset inputs, the
  worst port slacks differ by up to 21.7 ps at the slice and 81.7 ps at the
  top (SS). Part of this is the single reference arrival of the comparison,
  which a chip that counts the budgets from the mean clock arrival meets as
  well.
- Hold at the outputs is optimistic in the views, by 14 to 27 ps once the
  reference midpoint is taken out. TT and mode shift were not taken apart
  in this way, and the sessions that measured the arrivals are not kept.
- The reset inputs at the top are 278 to 472 ps better in the view than in
  sign-off.
- ``scan_en`` has no arcs, so its change between shift and capture is timed
  neither by the views nor by sign-off.
- The clock-to-output arcs carry no derate of their own, and a chip that
  derates every cell derates the block's clock tree with them.
- Flat timing reads the kit's sequential files, not sign-off's corrected
  copies, and at FF its file pattern also takes the kit's second
  ``SIMPLE_RVT_FF`` file of another date, which the other scripts name one
  by one to avoid.
- The runs table has no row for this work, which reached no layout stage.
