Stand-alone hand-off constraints
================================

The flow's constraints source the sign-off command's SDC procedures and take
every port budget's reference from ``at_mean_arrival``, which a chip's timer
does not have. ``make handoff`` therefore copied files that could not be read
at integration. It now writes each level's constraints of both modes with
``scripts/standalone_sdc.tcl`` (commit b09cbf0). The script reads the routed
netlist in OpenROAD with the kit's Liberty and sign-off's parasitics of SS,
TT and FF in one session, the top with the slice's hand-off LEF and Liberty.
It sources the flow's SDC and writes the constraints as the timer holds them,
so every input and output delay carries ``-reference_pin`` with the register
clock pin nearest the mean arrival at all three corners. A fresh OpenSTA
session (``scripts/handoff_timing.tcl``) then reads the file alone against the
netlist and must hold every command as written. ``make handoff`` took 7
minutes, one core a session, with the layout and view targets held by ``-o``
because their stamps were current::

    STANDALONE SDC DONE: build/handoff/mpd_top/mpd_top_func.sdc, 1168 port budgets against
      u_detect.u_combiner.g_column[0].u_column.column_energy[19]$_DFF_P_/CLK,
      u_reset_ctrl.slice_fe_rst_n[3]$_DFF_P_/CLK
    1775 commands in mpd_top_func.sdc, 1775 held by the timer, 0 differ

.. list-table::
   :header-rows: 1

   * - file
     - reference pin of ``clk``
     - reference pin of ``fe_clk``
   * - ``mpd_slice_func.sdc``
     - ``g_mult[0].u_mult.stage_valid[1]$_SDFF_PP0_/CLK``
     - ``u_ingress.g_entry[2].word[24]$_DFF_P_/CLK``
   * - ``mpd_slice_shift.sdc``
     - ``phase[9]$_SDFF_PP0_/CLK``
     - ``u_ingress.write_gray[3]$_SDFFE_PP0P_/CLK``
   * - ``mpd_top_func.sdc``
     - ``u_detect.u_combiner.g_column[0].u_column.column_energy[19]$_DFF_P_/CLK``
     - ``u_reset_ctrl.slice_fe_rst_n[3]$_DFF_P_/CLK``
   * - ``mpd_top_shift.sdc``
     - ``u_replay.phase_value[11]$_DFFE_PP_/CLK``
     - ``u_reset_ctrl.slice_fe_rst_n[3]$_DFF_P_/CLK``

Checks on the file
------------------

The generator refuses a port budget without a reference pin, a reference pin
that is not one register clock pin, a sourced file, a sign-off procedure and a
path. It writes its output under the final name only after these checks. Both
scripts were seen to fail on bad input, and no file was left behind:

- a copy of ``mpd_slice_func.sdc`` whose core budgets name ``u_nosuch/CLK``,
  also through the Makefile's macro, which stopped make::

      STANDALONE SDC FAIL: build/sdc_check/bad/unresolved.sdc: STA-0130

- a copy whose core budgets have no reference pin, as before the clock tree::

      STANDALONE SDC FAIL: a port budget without a reference pin:
        set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {fr_go}]

- a stand-alone file with a second case analysis on ``scan_en``, and one with a
  renamed reference pin::

      HANDOFF TIMING FAIL: 8 of 762 commands of build/sdc_check/bad/overridden.sdc are not held as written
      HANDOFF TIMING FAIL: build/sdc_check/bad/renamed.sdc: Error 130: renamed.sdc line 16, pin  not found.

Sign-off writes the constraints as it read them at each mode and corner. Ours
hold the same commands at every mode and corner (761 for the slice, 1,775 for
the top), apart from the reference pins and the unit (ps against ns). We
compared them with a scratch script that is not kept.

Port slacks
-----------

We timed every port path in fresh sessions that read only the hand-off folder
(netlist, the kit's Liberty of the corner, the slice's Liberty for the top,
SPEF and stand-alone SDC), and compared them by a scratch script with
sign-off's slack of each endpoint. A port path is an endpoint's worst path in
its path group that starts or ends at a port. Both sides list the same 984
such paths for the slice and 1,182 for the top in mode func (78 and 668 in
shift), by endpoint and startpoint. Sign-off's figures are from the top's passing whole run and,
for the slice, from the timing step of a later run on the same layout, whose
worst slacks equal those of the passing run. Worst slack in ps, hand-off
timer against sign-off:

.. list-table::
   :header-rows: 1

   * - level, mode
     - inputs, setup at SS
     - outputs, setup at SS
     - inputs, hold at FF
     - outputs, hold at FF
   * - mpd_slice, func
     - 35.1 / 33.0
     - 99.8 / 106.8
     - 15.4 / 15.2
     - 37.1 / 36.7
   * - mpd_slice, shift
     - 2741.7 / 2740.0
     - 2811.6 / 2814.6
     - 24.0 / 19.7
     - 49.5 / 50.0
   * - mpd_top, func
     - 47.7 / 40.7
     - 107.7 / 117.9
     - 10.8 / 12.6
     - 68.0 / 63.6
   * - mpd_top, shift
     - 5501.8 / 5520.1
     - 7529.3 / 7540.9
     - 10.8 / 12.6
     - 68.0 / 63.6

The reset recovery check at the top (``rst_n`` into the core synchronizer)
keeps 575.5 ps at SS against sign-off's 583.2 ps.

Two causes separate the figures, and we timed mode func twice more to part
them. Sign-off times each corner in a session of its own and so picks the pin
nearest the mean at that corner alone, for instance
``u_history.g_stream[7].g_used.u_stream.next_word_data[17]$_DFF_P_/CLK`` for
the slice's ``clk`` at SS and ``u_replay.returned$_SDFF_PP0_/CLK`` at FF. A
generator run with one corner picks the same pins as sign-off at SS and at
FF, and with sign-off's parasitics its file gives sign-off's slack on every
port path to 0.01 ps. The
pin chosen for all three corners lies as near the mean, taken midway between
early and late arrival, but its late arrival at SS is 2.9 ps earlier in the
slice, which moves the port slacks by that much.

The larger difference is in the parasitics. The hand-off SPEF is the router's
own extraction, from which the Liberty views are also written, and it carries
8.9% more capacitance in the slice and 5.8% more at the top than sign-off's
extraction, with single long nets apart by up to a third. The top's
``rx_data`` wires into the slices differ most.

.. list-table::
   :header-rows: 1

   * - session, mode func
     - largest difference from sign-off (ps), slice SS, FF
     - top SS, FF
   * - one-corner file, sign-off's parasitics
     - 0.00, 0.00
     - 0.00, 0.00
   * - hand-off file, sign-off's parasitics
     - 2.9, 0.2
     - 1.7, 2.2
   * - hand-off file, hand-off parasitics
     - 8.9, 2.5
     - 58.4, 42.6

Not checked
-----------

- The TT corner was not timed, although the files carry its choice of pins.
- Only OpenSTA has read the files. Pin names that hold brackets and ``$``
  stand in braces as OpenSTA writes them, and another timer may need them
  escaped.
- ``make handoff`` requires sign-off's parasitics of both levels, but does not
  check that they belong to the current layout.
- The files carry no reasons for their exceptions, which stay in the
  project's constraints and the integration notes.
- The hand-off SPEF's distance from sign-off's extraction is not resolved.
- The runs table has no row for this run, which reached no layout stage.

Note of 2026-12-21
------------------

``make handoff`` now hands off sign-off's extraction of each corner
(``build/signoff/<level>/parasitics/<corner>.spef``), the same parasitics
that the stand-alone constraints are written and checked with. The sentence
above that calls the hand-off SPEF the router's own extraction describes the
earlier files, and so does the table's row "hand-off file, hand-off
parasitics". Read with the files handed off now, the constraints give the
row "hand-off file, sign-off's parasitics". The Liberty views are also
written from sign-off's parasitics now (run record "Hand-off Liberty
views"), which closes the item on the SPEF's distance from sign-off's
extraction.
