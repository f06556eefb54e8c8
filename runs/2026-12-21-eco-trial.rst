Hysteresis ECO, first trials
============================

The hysteresis change stands as patches in ``eco/``. In the patched copy
(``make eco-tree eco-tests eco-bench``) the 116 model tests and all 13 bench
runs pass, ``hysteresis`` included, and ``hysteresis`` fails on the frozen
RTL (471 errors, 3 of 12 indications). One revision of the RTL patch built
the adder's shift select from masks of ``decide_metric >>> s`` inside an
unsigned expression, which made the shifts logical. The hysteresis run
caught it (10 of 12 indications), and the shifts now go through signed
wires.

We then tried the netlist patch on a copy of the routed top
(``make eco-patch``, ``flow/mpd_top/eco.tcl``). It adds the change's
registers beside a frozen register of the same clock leaf, scan enable and
chain, the change's logic synthesized on its own
(``eco/mpd_hysteresis_eco.sv``), places only the new cells with every other
instance locked, sizes and buffers only the new cells, and routes. Slack is
read at SS from the script's own extraction after detailed route.

.. list-table::
   :header-rows: 1

   * - trial
     - setup WNS at SS (ps)
     - cells added
   * - logic placed at the mean of every connected cell, no repair
     - -5,960.7
     - 209
   * - logic started at the winner register, nets of up to 8 pins, repair of slew and setup
     - -233.0
     - 254
   * - the metric taken from its register's output, ahead of the hold delay cells
     - -164.1
     - 305
   * - threshold-voltage swap as well, 20 ps margin
     - +24.2
     - 297
   * - swap without buffers
     - -108.9
     - 226
   * - swap and buffers, 5 ps margin
     - -24.8
     - 272
   * - adder controls registered beside the metric (13 flops), logic synthesized at 1,000 ps
     - -11.9
     - 360
   * - the same, logic synthesized at 800 ps
     - -18.4
     - 326

Hold at SS stays at +28.0 ps in every trial. The worst paths run from the
metric register through the bias select and a ripple of full adders to the
winner register, about 960 ps of data. The winner's gated clock arrives
about 85 ps before the metric register's, so the cycle leaves about 910 ps.
The only trial that met setup took 297 cells against the limit of 250.

Not built or not checked yet:

- A carry-select adder of the plan's estimate (about 100 cells), which the
  synthesized patch logic does not give.
- Fill: the trial removes all fill and places it again under new names,
  which the frozen check would count.
- Hold at FF, the final report, the GDS and the change's sign-off
  configuration.
