Runs
====

One row for each run that decided something. Times are at SS, 0.63 V, 100 C,
with 5% derates and 30 ps of setup uncertainty, under ideal clocks before the
clock tree. Hold is the worst hold slack at the same corner. Overflow and DRC
count global-route overflow and router violations, and stay empty until a
run reaches routing. Area counts cells, taps and SRAMs.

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

.. _2026-12-20-slice-placement: 2026-12-20-slice-placement.rst
