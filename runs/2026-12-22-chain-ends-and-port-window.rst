Chain ends and the sr_cca_hold window (release 1.3)
===================================================

Two points stayed open after release 1.2: the tops' functional and shift
timing views differed by 5.6 ps at SS on ``scan_in[16]``, which stopped the
hand-off, and flat timing read the top's path from ``sr_cca_hold`` at
+13.4 ps of setup at SS against the goal of 20 ps. Both are top-level
matters; the slice is unchanged and its layout is byte for byte release
1.2's. The development runs below are on this machine (15 cores, 47 GB);
sign-off figures are from ``signoff run signoff/mpd_top.toml --only
timing``, flat figures from ``scripts/flat_timing.tcl`` on the same
extraction.

The views of scan_in[16]
------------------------

An OpenSTA session on release 1.2's top, with sign-off's SS Liberty and
parasitics, timed ``scan_in[16]`` to the first flop of chain 16,
``spare_47_sdfhx2_0``, in the functional constraints and again with
``scan_en`` held at 1. The data path and both clock paths were the same
to the picosecond; the library setup time on ``SI`` was 21.08 ps in the
first and 15.51 ps in the second, the 5.6 ps that the views differ by.
The kit gives ``SDFHx2`` (like ``SDFHx1``) three setup and three hold
arcs on ``SI``: one with no condition and two with ``when`` conditions
``D * SE`` and ``!D * SE``. A spare flop's ``D`` is tied low, so with
``scan_en`` at 1 the timer takes the ``!D * SE`` arc, and with ``scan_en``
at 0 only the unconditioned one. At a logic flop ``D`` is free and both
modes take the same worst arc, which is why the slice's views and release
1.1's agreed.

The five repair buffers on ``scan_in[16]``'s port net with no load were a
second finding, not the cause: on release 1.2's top, 62 buffers and
inverters drove nothing, strings that a repair had put on scan links which
the stitch by location then moved (``u_slice0`` to ``u_slice3``
``scan_out`` nets, several ``u_replay`` relay links, the port net).

Chain 16 started on ``spare_47``, followed by ``spare_59`` and
``spare_54``, each alone on its leaf in the south-west corner, and ended on
``spare_57``. No logic flop of the top lies within 230 um of
``scan_in[16]``.

Fix, kept: ``flow/mpd_top/chain_ends.tcl``, run by
``flow/mpd_top/chain_fix.tcl`` on the routed top before extraction and the
last repair. For each chain of the top it moves the logic flop nearest to
the scan port, with an inverter-free outgoing link, in front of the head
spares, and the one nearest to the scan output port behind the tail
spares; the buffers that had been placed between the port and the spare go,
so that the last repair buffers and pads the port's net for the new
distance; then every buffer or inverter that drives nothing is taken out,
back to its live net. Only the edited nets are routed again, so placement
and clock tree stay as in release 1.2. On the top: chain 16 now runs from
``u_frame_ctrl.fr_go[4]`` to ``u_replay.u_skid.out_data[197]``, 6,462 flops,
76 link inverters, the same polarity; 2 buffers from the port and 33
unloaded buffers were taken out (the other unloaded outputs are full
adders' unused second outputs, which stay). The functional and shift views
written by ``scripts/handoff_view.tcl`` at SS then agree within 0.002 ps
over 21,119 values, and ``make scan-shift-top`` passes.

A first version took the flop nearest to the head spare and kept the hold
buffers beside it; the path then ran from the port to the corner and back
230 um, and flat timing read +11.2 ps on ``scan_in[16]``. Taking the flop
nearest to the port and dropping those buffers gave +31.3 ps flat.

The sr_cca_hold window
----------------------

The port's budget is 650 ps late and 0 ps early from the register nearest
the mean clock arrival, which sign-off picks at each corner on its own.
With 5% derates on the whole latency of both the reference and the capture
register and no common path credited between them, sign-off took 97 ps at
SS and 56 ps at FF from the window on the first build of attempt 2 below
(90 and 49 ps on release 1.2). With those derates a hold buffer costs
about 2.2 times as much setup at SS as the hold it gives at FF, so setup
at SS plus 2.2 times hold at FF stays nearly constant under a change of
the delay cell; this record calls that sum the window. An earlier capture
clock costs less setup at SS than 2.2 times the hold it gives at FF, so it
widens the window.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - sign-off setup SS / hold FF on the path (ps)
     - flat setup SS (ps)
     - result
   * - 1 (release 1.2)
     - setup sizing in the last repair, HB4xp67 RVT kept
     - +25.9 / +14.3 (window 57)
     - +13.4
     - goal missed flat
   * - 2
     - HB2xp67 + HB1xp67 RVT in place of HB4xp67, and the chain and buffer
       edits made in the stitch after global placement
     - +36.3 / -1.8 (window 32)
     - not run
     - hold failed: the edits changed the placement, and the clock balance
       then hung the capture register on a leaf at the mean, where release
       1.2 had left it on a leaf about 28 ps early at SS; that cost the
       window 25 ps, while the two cells took 19 ps at SS and 8 ps at FF
       off the path, about what the window keeps
   * - 2b
     - as 2, with the capture register on the earliest leaf of its branch
       within 40 um, and the delay cells chosen on the routed top
     - +23.8 / +3.7 (window 32)
     - not run
     - every leaf in reach lay within 3 ps of the mean at both corners;
       window too narrow for both goals
   * - 3 (kept)
     - release 1.2's placement and tree kept (the edits above made after
       routing), and ``route_fix.tcl`` picks the delay cell among HB1 to
       HB4 in RVT, LVT and SLVT on the extracted routed top, its slacks
       corrected to sign-off's per-corner reference register, aiming at
       setup 36 ps and hold 8 ps
     - +57.4 / +8.8 with HB4xp67 LVT (window 77)
     - the port is no longer among flat timing's five worst; top WNS
       +31.3 on a register path
     - goal met

The candidates' slacks on the routed top, as ``route_fix.tcl`` logs them
(setup at SS / hold at FF, ps): HB1xp67 R/L/SL +96.7/-13.2, +102.9/-15.2,
+106.7/-16.4; HB2xp67 +76.6/-4.7, +90.0/-8.3, +97.1/-10.3; HB3xp67
+51.7/+5.1, +71.7/-0.3, +82.8/-3.2; HB4xp67 +24.6/+15.6, +51.4/+8.8,
+66.4/+4.7. Sign-off read the kept choice 6 ps better in setup and equal in
hold. The low-threshold flavours take less at SS for what they give at FF,
so they widen the window: RVT HB4xp67 gives a window of 59, LVT 71.

Result on the development build at ``20da59a``, whose design and flow
release 1.3 carries unchanged: sign-off timing of the top +31.3 ps setup at
SS and +6.9 ps hold at FF (ECO revision +31.1 / +7.0, metal-only +31.3 /
+6.9); flat timing of the base top in func mode +31.3 ps setup at SS and
+6.9 ps hold at FF, shift mode +494.1 / +6.9 ps.
