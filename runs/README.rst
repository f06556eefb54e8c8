Runs
====

One row for each run that decided something. Times are at SS, 0.63 V, 100 C,
with 5% derates and 30 ps of setup uncertainty. Before the clock tree the
clocks are ideal and hold is read at SS. From the clock tree on the clocks
are propagated and hold is the worst over the corners, which is FF. Rows up
to global route use the flow's wire estimates, and routed rows the sign-off
run's extraction. Overflow and DRC count global-route overflow and router
violations, and stay empty until a run reaches routing. Area counts cells,
taps and macros.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - `2026-12-20-slice-placement`_ first placement
     - mpd_slice
     - detailed placement
     - +1.0
     - 0
     - +20.0
     -
     -
     - 9728
     - 54%
   * - `2026-12-20-slice-placement`_ outline and side strips
     - mpd_slice
     - detailed placement
     - +10.8
     - 0
     - +20.4
     -
     -
     - 9744
     - 52.2%
   * - `2026-12-20-slice-placement`_ keep-out blockages
     - mpd_slice
     - detailed placement
     - -13.9
     - -87.4
     - +16.8
     -
     -
     - 9734
     - 52.1%
   * - `2026-12-20-slice-placement`_ registered reset
     - mpd_slice
     - detailed placement
     - +44.1
     - 0
     - +22.5
     -
     -
     - 9731
     - 52.0%
   * - `2026-12-20-slice-route`_ clock tree
     - mpd_slice
     - clock tree
     - +22.8
     - 0
     - +14.6
     -
     -
     - 10125
     - 54.2%
   * - `2026-12-20-slice-route`_ global route
     - mpd_slice
     - global route
     - +16.6
     - 0
     - +13.8
     - 0
     -
     - 10206
     - 54.6%
   * - `2026-12-20-slice-route`_ routed, sign-off
     - mpd_slice
     - GDS
     - +32.3
     - 0
     - +12.0
     - 0
     - 0
     - 10206
     - 54.6%
   * - `2026-12-20-top-placement`_ regions over whole columns
     - mpd_top
     - placement repair
     - -683.6
     - -126389.1
     - +26.0
     -
     -
     -
     -
   * - `2026-12-20-top-placement`_ cells named by module
     - mpd_top
     - placement repair
     - -666.7
     - -91668.3
     - +25.2
     -
     -
     -
     -
   * - `2026-12-20-top-placement`_ column regions of 40 um
     - mpd_top
     - placement repair
     - -1.6
     - -1.6
     - +24.9
     -
     -
     - 164375
     -
   * - `2026-12-20-top-placement`_ placed slice and shortened detection path
     - mpd_top
     - placement repair
     - +50.4
     - 0
     - +25.5
     -
     -
     - 164192
     -
   * - `2026-12-20-top-placement`_ pair regions
     - mpd_top
     - placement repair
     - +33.9
     - 0
     - +27.6
     -
     -
     - 164351
     -

   * - `2026-12-20-top-route`_ stock clock tree
     - mpd_top
     - clock tree
     - +9.4
     - 0
     - -21.3
     -
     -
     -
     -
   * - `2026-12-20-top-route`_ gates lifted, delay cells freed
     - mpd_top
     - clock tree
     - -7.4
     - -30.4
     - +10.0
     -
     -
     -
     -
   * - `2026-12-20-top-route`_ crosstalk cures on
     - mpd_top
     - global route
     -
     -
     -
     - 20646
     -
     -
     -
   * - `2026-12-20-top-route`_ 17 um east column
     - mpd_top
     - global route
     -
     -
     -
     - 1842
     -
     -
     -
   * - `2026-12-20-top-route`_ 36 um east column, first whole run
     - mpd_top
     - detailed route
     - met
     - 0
     - met
     - 140
     - 0
     -
     -
   * - `2026-12-20-top-route`_ regions removed after placement
     - mpd_top
     - detailed route
     - +7.8
     - 0
     - +9.3
     - 27
     - 0
     -
     -
   * - `2026-12-20-top-route`_ scan enable repeaters, slew margin
     - mpd_top
     - detailed route
     - +16.2
     - 0
     - +8.5
     - 23
     - 0
     -
     -
   * - `2026-12-20-top-route`_ chain 17 input delayed
     - mpd_top
     - detailed route
     - +12.2
     - 0
     - -4.4
     - 11
     - 0
     -
     -
   * - `2026-12-20-top-route`_ last whole run
     - mpd_top
     - sign-off
     - +33.4
     - 0
     - +3.8
     - 14
     - 0
     - 164395
     - 78.7%
   * - `2026-12-20-top-route`_ M7 straps at 5.4 um, partial run
     - mpd_top
     - sign-off, no drc
     - +40.7
     - 0
     - +1.5
     - 17
     - 0
     - 164513
     - 78.7%
   * - `2026-12-21-top-signoff`_ whole run on the 5.4 um grid
     - mpd_top
     - sign-off
     - +40.7
     - 0
     - +1.5
     - 17
     - 0
     - 164513
     - 78.7%
   * - `2026-12-21-eco-trial`_ hysteresis netlist patch, within 250 cells
     - mpd_top
     - detailed route (ECO)
     - -108.9
     -
     - +28.0 (SS)
     -
     - 0
     -
     -
   * - `2026-12-21-eco-trial`_ hysteresis netlist patch, setup met
     - mpd_top
     - detailed route (ECO)
     - +24.2
     -
     - +28.0 (SS)
     -
     - 0
     -
     -
   * - `2026-12-21-eco-closure`_ carry-select adder, every new cell fenced
     - mpd_top
     - detailed route (ECO)
     - -2388.7
     -
     - +9.3
     -
     - 0
     -
     -
   * - `2026-12-21-eco-closure`_ carry-select adder, inverted take patched
     - mpd_top
     - sign-off, no drc (ECO)
     - +39.6
     - 0
     - +1.5
     -
     - 0
     -
     -
   * - `mpd_slice_signoff`_ release run, 587d5f7
     - mpd_slice
     - sign-off (release)
     - +32.3
     - 0
     - +12.0
     -
     - 0
     -
     -
   * - `mpd_top_signoff`_ release run, 5a56a02
     - mpd_top
     - sign-off (release)
     - +40.7
     - 0
     - +1.5
     -
     - 0
     -
     -
   * - `2026-12-21-drc-draws`_ DRC alone, seeds 2 and 3
     - both
     - DRC (three draws)
     -
     -
     -
     -
     - 0
     -
     -
   * - `2026-12-21-release-1.0`_ mpd_slice, release 1.0, 74d0a38
     - mpd_slice
     - sign-off (release)
     - +32.3
     - 0
     - +12.0
     -
     - 0
     -
     -
   * - `2026-12-21-release-1.0`_ mpd_top, release 1.0, 74d0a38
     - mpd_top
     - sign-off (release)
     - +40.7
     - 0
     - +1.5
     -
     - 0
     -
     -
   * - `2026-12-21-release-1.0`_ mpd_top_eco, release 1.0, 74d0a38
     - mpd_top
     - sign-off (release, ECO)
     - +39.6
     - 0
     - +1.5
     -
     - 0
     -
     -
   * - `2026-12-21-release-1.0.1`_ mpd_slice, release 1.0.1, 423b7a7
     - mpd_slice
     - sign-off (release)
     - +32.3
     - 0
     - +12.0
     -
     - 0
     -
     -
   * - `2026-12-21-release-1.0.1`_ mpd_top, release 1.0.1, 423b7a7
     - mpd_top
     - sign-off (release)
     - +40.7
     - 0
     - +1.5
     -
     - 0
     -
     -
   * - `2026-12-21-release-1.0.1`_ mpd_top_eco, release 1.0.1, 423b7a7
     - mpd_top
     - sign-off (release, ECO)
     - +39.6
     - 0
     - +1.5
     -
     - 0
     -
     -
   * - `2026-12-21-slice-hold`_ chains by leaf, SRAM taps, 11 ps target (run D)
     - mpd_slice
     - global route
     -
     -
     -
     -
     -
     - 9874
     - 52.8%
   * - `2026-12-21-slice-hold`_ run H, BUFx10 leaves, 371e64e
     - mpd_slice
     - sign-off
     - +49.7
     - 0
     - +7.6
     - 0
     - 0
     - 9798
     - 52.4%
   * - `2026-12-21-top-hold`_ top on the new slice, slices' clock pins buffered, 371e64e
     - mpd_top
     - sign-off steps
     - +21.4
     - 0
     - +5.3
     -
     - 0
     -
     -
   * - `2026-12-21-top-hold`_ the change on the new top, 371e64e
     - mpd_top
     - sign-off steps (ECO)
     - +21.4
     - 0
     - +5.4
     -
     - 0
     -
     -
   * - `2026-12-21-release-1.1`_ mpd_slice, release 1.1, e8e8b7e
     - mpd_slice
     - sign-off (release)
     - +49.7
     - 0
     - +7.6
     -
     - 0
     -
     -
   * - `2026-12-21-release-1.1`_ mpd_top, release 1.1, e8e8b7e
     - mpd_top
     - sign-off (release)
     - +21.4
     - 0
     - +5.3
     -
     - 0
     -
     -
   * - `2026-12-21-release-1.1`_ mpd_top_eco, release 1.1, e8e8b7e
     - mpd_top
     - sign-off (release, ECO)
     - +21.4
     - 0
     - +5.4
     -
     - 0
     -
     -
   * - `2026-12-22-spares`_ slice with 25 spare clusters, setup repair without buffers, aa1935b
     - mpd_slice
     - sign-off
     - +36.5
     - 0
     - +6.9
     -
     - 0
     - 9831
     - 52.6%
   * - `2026-12-22-spares`_ top with 77 spare clusters and the last repair on the routed top, aa1935b
     - mpd_top
     - sign-off but DRC
     - +25.9
     - 0
     - +6.9
     -
     -
     -
     -
   * - `2026-12-22-spares`_ the hysteresis change on the new top, aa1935b
     - mpd_top
     - sign-off but DRC (ECO)
     - +26.1
     - 0
     - +7.0
     -
     -
     -
     -
   * - `2026-12-22-metal-revision`_ STATUS.detected on seven spares, aa1935b
     - mpd_top
     - sign-off but DRC (metal-only)
     - +25.9
     - 0
     - +6.9
     -
     -
     -
     -
   * - `2026-12-22-release-1.2`_ mpd_slice, release 1.2, aa1935b
     - mpd_slice
     - sign-off (release)
     - +36.5
     - 0
     - +6.9
     -
     - 0
     -
     -
   * - `2026-12-22-release-1.2`_ mpd_top, release 1.2, aa1935b
     - mpd_top
     - sign-off (release)
     - +25.9
     - 0
     - +6.9
     -
     - 0
     -
     -
   * - `2026-12-22-release-1.2`_ mpd_top_eco, release 1.2, aa1935b
     - mpd_top
     - sign-off (release, ECO)
     - +26.1
     - 0
     - +7.0
     -
     - 0
     -
     -
   * - `2026-12-22-release-1.2`_ mpd_top_metal, release 1.2, aa1935b
     - mpd_top
     - sign-off (release, metal-only)
     - +25.9
     - 0
     - +6.9
     -
     - 0
     -
     -
   * - `2026-12-22-chain-ends-and-port-window`_ attempt 3, chain ends and delay cell on the routed top, 20da59a
     - mpd_top
     - sign-off timing
     - +31.3
     - 0
     - +6.9
     -
     - 0
     -
     -
   * - `2026-12-22-release-1.3`_ mpd_slice, release 1.3, 7a7a185
     - mpd_slice
     - sign-off (release)
     - +36.5
     - 0
     - +6.9
     -
     - 0
     -
     -
   * - `2026-12-22-release-1.3`_ mpd_top, release 1.3, 7a7a185
     - mpd_top
     - sign-off (release)
     - +31.3
     - 0
     - +6.9
     -
     - 0
     -
     -
   * - `2026-12-22-release-1.3`_ mpd_top_eco, release 1.3, 7a7a185
     - mpd_top
     - sign-off (release, ECO)
     - +31.1
     - 0
     - +7.0
     -
     - 0
     -
     -
   * - `2026-12-22-release-1.3`_ mpd_top_metal, release 1.3, 7a7a185
     - mpd_top
     - sign-off (release, metal-only)
     - +31.3
     - 0
     - +6.9
     -
     - 0
     -
     -
   * - `2026-12-23-release-1.3-figures`_ mpd_top, release 1.3 built again, 7a7a185
     - mpd_top
     - sign-off (parasitics, slack, clocks)
     - +31.3
     - 0
     - +6.9
     -
     -
     -
     -

.. _2026-12-20-slice-placement: 2026-12-20-slice-placement.rst
.. _2026-12-20-slice-route: 2026-12-20-slice-route.rst
.. _2026-12-20-top-placement: 2026-12-20-top-placement.rst
.. _2026-12-20-top-route: 2026-12-20-top-route.rst
.. _2026-12-21-top-signoff: 2026-12-21-top-signoff.rst
.. _2026-12-21-eco-trial: 2026-12-21-eco-trial.rst
.. _2026-12-21-eco-closure: 2026-12-21-eco-closure.rst
.. _mpd_slice_signoff: mpd_slice_signoff.txt
.. _mpd_top_signoff: mpd_top_signoff.txt
.. _2026-12-21-drc-draws: 2026-12-21-drc-draws.rst
.. _2026-12-21-release-1.0: 2026-12-21-release-1.0.rst
.. _2026-12-21-release-1.0.1: 2026-12-21-release-1.0.1.rst
.. _2026-12-21-slice-hold: 2026-12-21-slice-hold.rst
.. _2026-12-21-top-hold: 2026-12-21-top-hold.rst
.. _2026-12-21-release-1.1: 2026-12-21-release-1.1.rst
.. _2026-12-22-spares: 2026-12-22-spares.rst
.. _2026-12-22-metal-revision: 2026-12-22-metal-revision.rst
.. _2026-12-22-release-1.2: 2026-12-22-release-1.2.rst
.. _2026-12-22-chain-ends-and-port-window: 2026-12-22-chain-ends-and-port-window.rst
.. _2026-12-22-release-1.3: 2026-12-22-release-1.3.rst
.. _2026-12-23-release-1.3-figures: 2026-12-23-release-1.3-figures.rst
