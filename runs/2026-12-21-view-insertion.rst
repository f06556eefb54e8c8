Slice views against flat timing
===============================

The top's sign-off times the eight slices through the slice's Liberty views,
and the top's hand-off view is written the same way. On single top ports whose
paths cross a slice, both read up to 129 ps (SS) and 66 ps (FF) more hold than
flat timing (run record "Hand-off Liberty views", section Against flat
timing). The figures lie close to half of the slice's clock insertion, so we
first compared the views' clock paths with flat timing, and then the paths
around the slice pins.

Cause
-----

The views were not at fault. Flat timing (``make flat-port-slacks``) linked
the two netlists as one hierarchy in OpenROAD and read each level's sign-off
SPEF, and every net that crosses a slice pin was left without wire. On the
path of ``scan_out[7]`` at SS::

    Net u_slice3/scan_out[1]
     Wire capacitance: 0.000
    Driver pins
     u_slice3/output247/Y output (BUFx2_ASAP7_75t_R)
    Load pins
     rebuffer7324/A input (BUFx8_ASAP7_75t_R) 0.587-0.796

    Net u_slice3/fe_clk
     Wire capacitance: 0.000

The top's SPEF holds such a net up to the slice pin (7.0 fF, 0.57 kOhm on
``net574``) and the slice's SPEF from its port on (10.3 fF on ``scan_out[1]``).
Neither part reached the delay calculation of the net's driver, so 1,736 nets
were timed as bare pins, the 16 clock nets into the slices among them. On
``scan_out[7]`` the slice's output buffer was 60 ps fast and the top's buffers
behind it 38 ps fast (slew 12.8 ps in place of 131 ps), 99.4 ps of hold in
all. The reset pins were not timed at all, since recovery checks were off.
That the gaps came near half of the insertion delay was a coincidence.

Fix
---

- ``scripts/flat_port_slacks.tcl`` runs in OpenSTA, which joins the two
  parts at the slice pin, and refuses to run in OpenROAD. It reads the Liberty files that sign-off's timing step lists,
  with sign-off's corrected sequential files, so shift mode has paths,
  enables recovery checks as sign-off does, and reports every port, the
  resets and ``scan_en`` too.
- ``flow/common/views.tcl`` reads sign-off's parasitics of the corner
  (``VIEW_SPEF``) in place of the router's own extraction, where given.
- ``scripts/handoff_view.tcl`` leaves the output loads out of the constraints
  that it reads, as it did the driving cells, and puts the capturing clock's
  latency back into the setup arcs of ports bounded by ``set_max_delay
  -ignore_clock_latency`` (``rst_n``, ``fe_rst_n``), which the model had
  taken off.

We also joined the two parts of all 1,736 nets into single nets of the top
in a SPEF of their own and read it last. In OpenSTA this changed no port
slack by more than 0.014 ps against a run with one such net alone, so the
timer's own joining is kept and the extra file was dropped.

Results
-------

Largest difference of any single port from flat timing in ps (view minus
flat), release 1.0.1 data. Flat timing is the fixed one. Sign-off is the top's
sign-off run, which a session in OpenROAD with the flow's slice views repeated
to 0.001 ps on all 1,170 port figures at func SS.

.. list-table::
   :header-rows: 1

   * - mode, corner, ports
     - flat timing before the fix
     - sign-off, slice views from the router's extraction
     - slice views from sign-off's SPEF
     - top hand-off view 1.0.1
   * - func SS, across a slice, setup
     - +125.2 (``rx_data[24]``)
     - -8.0 (``scan_in[15]``)
     - -4.6 (``scan_in[5]``)
     - +64.1 (``rx_data[115]``)
   * - func SS, across a slice, hold
     - -95.6 (``rx_data[117]``)
     - +6.4 (``scan_in[13]``)
     - +3.9 (``scan_in[5]``)
     - +56.4 (``scan_out[11]``)
   * - func SS, top only, setup
     - +32.3 (``scan_out[17]``)
     - -0.2
     - 0.0
     - -43.2 (``sr_hyp[2]``)
   * - func SS, top only, hold
     - -23.4 (``scan_out[17]``)
     - +0.1
     - 0.0
     - +39.7 (``scan_out[17]``)
   * - func SS, resets, recovery
     - not timed
     - 0.0
     - 0.0
     - +471.8 (``rst_n``)
   * - func FF, across a slice, setup
     - +60.0 (``scan_out[7]``)
     - -4.7 (``scan_in[15]``)
     - -3.9 (``scan_in[3]``)
     - -23.8 (``scan_out[5]``)
   * - func FF, across a slice, hold
     - -52.9 (``scan_out[7]``)
     - +4.7 (``scan_in[13]``)
     - +3.6 (``scan_in[13]``)
     - +24.6 (``scan_out[15]``)
   * - func FF, top only, setup and hold
     - +13.4, -11.4
     - -0.1, +0.1
     - 0.0, 0.0
     - -18.1, +16.8
   * - func FF, resets, recovery
     - not timed
     - 0.0
     - 0.0
     - +277.9 (``rst_n``)
   * - func TT, across a slice, setup and hold
     - not timed
     - -5.9 (``scan_in[15]``), +5.6 (``scan_in[13]``)
     - not run
     - -34.2, +34.1
   * - shift SS
     - not timed
     - -8.0, +6.4 (slice ports), within 0.2 elsewhere
     - not run
     - as func SS
   * - shift FF
     - not timed
     - -4.7, +4.7 (slice ports), within 0.1 elsewhere
     - not run
     - as func FF

With slice views written by the router from sign-off's SPEF, which the next
release plans for the top's sign-off, every port at func SS and FF lies within
4.6 ps of flat timing. The views in release 1.0.1, from the router's own
extraction, lie within 8.0 ps. ``scan_en`` has no path in any of the three,
since each mode holds it, and no reset has a hold path.

The top's hand-off view
-----------------------

Its outputs read up to 43 ps pessimistic in setup (``sr_hyp[2]``) and 40 ps
optimistic in hold (``scan_out[17]``) against sign-off and flat timing, on
paths in the top's own logic. The constraints ask for clock arrivals
(``at_mean_arrival``) while they are read, with 5 fF on every output, and the
timer keeps each net's reduced model with that load from then on. The model's
clock-to-output table is the output's arrival plus the last driver's delay
at the table's load less its delay at the port's own pin load, so the 5 fF
was counted once in the arrival and again by the chip. For ``sr_hyp[2]`` the
table read 712.7 ps at 0.36 fF and 760 ps at the chip's 5.25 fF, where the
writing session timed the path at 711 ps underived. A ``set_load 0`` after
the constraints changed no digit of the view, since the reduced models stay.
With ``set_load`` left out of the copy the largest error on the top's own
outputs fell from 43.2 to 17.0 ps at SS, but it now lies on the optimistic
side in setup (``rp_data[124]``). The load then reaches the model only at the
driver and no longer through the wire to the pin.

The resets read within 4.7 ps of sign-off at SS and 1.9 ps at FF once their
latency is put back (``rst_n`` 587.9 / 583.2 ps at SS, ``fe_rst_n`` 987.3 /
983.4 ps).

The top's view is written with a slice view for the eight macros. With the
slice's hand-off view, written by OpenROAD's timer with one value for each
check and tables over load alone, ports across a slice read up to 64 ps from
flat timing at SS. With the router's slice view from sign-off's SPEF, which
has tables over input slew, they read within 24.3 ps.

Worst port difference of the top's hand-off view from flat timing in ps,
func mode (view minus flat). The fixed view has the outputs unloaded and the
resets' latency put back, and is written with the router's slice view from
sign-off's SPEF.

.. list-table::
   :header-rows: 1

   * - ports
     - SS, release 1.0.1
     - SS, fixed
     - FF, release 1.0.1
     - FF, fixed
   * - across a slice, setup
     - +64.1 (``rx_data[115]``)
     - +24.3 (``rx_data[115]``)
     - -23.8 (``scan_out[5]``)
     - -6.2 (``rx_data[131]``)
   * - across a slice, hold
     - +56.4 (``scan_out[11]``)
     - -11.2 (``rx_data[40]``)
     - +24.6 (``scan_out[15]``)
     - +5.9 (``rx_data[131]``)
   * - top only, setup
     - -43.2 (``sr_hyp[2]``)
     - +17.0 (``rp_data[124]``)
     - -18.1 (``sr_hyp[2]``)
     - +13.5 (``rp_data[124]``)
   * - top only, hold
     - +39.7 (``scan_out[17]``)
     - -12.4 (``rp_data[124]``)
     - +16.8 (``scan_out[17]``)
     - -11.3 (``rp_data[124]``)
   * - resets, recovery
     - +471.8 (``rst_n``)
     - +4.7 (``rst_n``)
     - +277.9 (``rst_n``)
     - +1.9 (``rst_n``)

The fixed view still lies more than 5 ps from flat timing at SS, on the
inputs across a slice (24.3 ps) and on the outputs (17.0 ps). The writing
session has no driving cell on the ports, so every input arrives with no slew
(``scan_in[1] (in)`` at 0.00 ps in the slice's session, where ``scan_in[8]``
of the top has 10.2 ps behind sign-off's ``BUFx2``), and OpenROAD's models
hold one value for each check. We did not try a ``set_input_transition`` in
place of the driving cell, so this cause of the input error is not shown.

The slice's own hand-off views behave alike. Written again with the outputs
unloaded, the top timed through them at SS moved its largest output error
across a slice from -13.3 to +14.7 ps (``scan_out[7]``, setup), and its
inputs stayed at +43.4 ps (``rx_data[24]``, setup), as before.

Commands
--------

All on the release 1.0.1 build, read only, with the scripts of this record
and the constraints of the release commit. Flat timing ran as
``scripts/flat_port_slacks.tcl`` in ``sta`` at func SS, and with the same
reads and budgets in a scratch session at func SS, TT and FF and shift SS and
FF, about 25 minutes each on one thread. The two agree to 0.0 ps on the 1,168
budgeted port figures of func SS. Views from sign-off's SPEF came from
``flow/common/views.tcl`` in the router with ``VIEW_SPEF``, about a minute a
corner, and the top was timed with them in OpenROAD. The top's hand-off
views came from ``scripts/handoff_view.tcl`` and ``scripts/view_port_slacks.py``
at func SS and FF, and the slice's at func SS and FF.

Checks seen to fail
-------------------

::

    FLAT PORTS FAIL: run in sta, which keeps the parasitics of nets across the slice pins

Not done
--------

- The top's hand-off view in shift mode and at TT, and the ECO revision,
  were not written again, and neither were the slice's at TT.
- The hand-off views miss 5 ps on the ports named above.
- Flat timing with views from sign-off's SPEF was compared in func mode at
  SS and FF only.
- The Makefile still runs flat timing in OpenROAD, which the script now
  refuses, and still writes the slice's views from the router's extraction.
- The integration notes still ask for 130 ps (SS) and 70 ps (FF) of hold
  margin on the ports across a slice, which rested on the old flat timing.
