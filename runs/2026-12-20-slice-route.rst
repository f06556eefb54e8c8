Slice clock tree, routing and sign-off
======================================

We took the placed slice with the registered reset through the clock tree,
routing, fill and GDS, wrote its views for the top, and ran the sign-off
command whole on it. Every physical and timing check passes. The first run
failed on gate simulation, mutants and the record, and the last one on
mutants alone, which stands in ``signoff/pending``.

Clock tree
----------

The tree is built of ``BUFx12f`` (RVT), with clock wires estimated at M5's
resistance. The SRAM clock pins leave the clock net before the tree, and each
bank then gets its own buffer on the net above the nearest register leaf, so
the banks are clocked one buffer below the same net as their registers::

    Clock net "clk": 5482 sinks, 338 buffers, latency 253.7 - 270.3 ps, skew 16.6 ps,
      largest slew at a register 37.7 ps
    Clock net "fe_clk": 281 sinks, 39 buffers, latency 159.2 - 163.1 ps, skew 3.9 ps
    SRAM clock: u_history.g_bank[1].u_sram.u_ram on sram_clock_1, beside leaf clkbuf_leaf_13_clk (5.3 um away)
    SRAM clock: u_history.g_bank[3].u_sram.u_ram on sram_clock_3, beside leaf clkbuf_leaf_24_clk (63.4 um away)

The outer banks face the side strips, where few registers sit, so their
nearest leaf is 39 and 63 um away. With the sign-off run's FF parasitics the
banks are clocked at about 144 ps against a mean of 123 ps for the registers,
and the SRAM inputs keep +15.2 ps of hold.

Repair runs once the constraints are read again with the tree built, so the
port budgets count from the registers' mean arrival. It found no setup
violation and 3,850 endpoints under the hold margin of 15 ps, with -3,752 ps
in total, so most were about 1 ps short. The worst of them were scan links
from ``QN`` to ``SI``, at -43 ps. The 3,845 hold buffers took the
utilization from 52.0% to 54.2%. We kept the margin, because flat timing
reads hold inside a block a few ps worse than the block alone, and the
routed slice still shows only +12.0 ps of hold at FF.

We measured the price on a copy with a margin of 8 ps. It inserted 2,797
hold buffers in place of 4,769, and routed to 10,044 um2 (53.7%) in place of
10,206 um2 (54.6%), with +6.8 ps of hold at FF in our own report against
+12.3 ps. Less than one point of utilization did not pay for half the hold
margin, so the margin stays at 15 ps.

Routing
-------

Global route ends without overflow. The first routes overflowed 3,035
tracks, and four rounds removed them. The tightest spot, at (69.5, 14.8) um,
is at 102% of what detailed routing can fill. Repair at global route added
924 more hold buffers and resized 470 cells. Detailed route ended with no
violation::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    Total          2020320        355033           17.57%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

Filler and decap cells fill every row. The GDS is the flow's KLayout merge,
with the SRAMs as empty cells. Sign-off's LVS traces every port of the
merged GDS to its pin, so the pin shapes were not copied to another layer.
The merge stamps dates on every cell, so a rebuild gave a GDS that no longer
matched the one that sign-off had read. The GDS is now written once more
without dates, and two builds from the same DEF give the same file. DRC and
LVS pass on it.

Views
-----

The first views were written without wires. Extraction reaches the timer
only through a SPEF file, and the FF glob also read the kit's
``SIMPLE_RVT_FF`` file of 250407 beside the 211120 one that the flow uses.
Our own stage report showed the same fault as a hold miss of -16.8 ps at the
SRAMs' ``wd_in`` pins, where sign-off read +12.0 ps, with 0.0 ps of wire
delay on a net of 51.8 ps. The views and the stage report now write and read
the SPEF and name every library file. After the fix our report reads
+12.3 ps of hold at FF, and the fast view's shortest clock tree path at the
smallest input slew grew from 68.9 to 98.1 ps. Views from before the fix
must not be used.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - corner
     - setup func (ps)
     - hold func (ps)
     - setup shift (ps)
     - hold shift (ps)
     - mean clk arrival (ps)
   * - SS
     - +32.3
     - +32.2
     - +504.8
     - +32.2
     - 236
   * - TT
     - +117.8
     - +22.4
     - +665.8
     - +22.4
     - 163
   * - FF
     - +158.6
     - +12.0
     - +743.8
     - +12.0
     - 123

The port registers lie within 10.2 ps of the mean arrival (limit 50 ps), and
the worst clock pin slew at TT is 26.1 ps (limit 60 ps). The worst setup path
is still in the multiplier, from ``g_mult[0].u_mult.b_i[1]`` to
``g_mult[0].u_mult.qi[21]``. The static drop is 0.30% on VDD and 0.33% on
VSS against 0.5%, at 34.5 mW, of which 27.4 mW is the SRAMs. DRC finds
nothing beyond the stock markers (17,630), and LVS, routing, grid and
placement pass. Paths into and out of the SRAMs rest on their typical-only
view with 10% derates, so their slacks are estimates.

Three checks failed in the first run:

- gatesim: every run fails from three of its four starts, on both
  netlists, at 1 ns::

      %Error: mpd_config.sv:187: Assertion failed in mpd_tb.dut.u_config.write_before_next_frame

  The assertion is in the top's configuration block, which the bench
  simulates as RTL, and it fires before the core reset has acted, when the
  random start leaves ``core_rst_n`` at 1. The first start passes all twelve
  runs on both netlists.
- mutants: 23 of 30 caught (76.7%, at least 85%), 19 of 20 in control logic.
  The survivors sit in the multipliers' energy sums, a clock gate's input,
  a stream's pending flag, the read pointer synchronizer and the sums'
  resets.
- record: ``runs/signoff.csv`` had no row for the slice yet.

A second whole run recorded its figures into ``runs/signoff.csv``. The RTL's
assertions then came to hold only from the eighth core edge, by which time
the reset has reached every register. Synthesis gave the same netlist, so
the layout stayed as it was, and the last whole run passed all 24 gate
simulation runs and the record, with the same figures, and gave
``SIGNOFF OPEN``. With the bench's newer cases, mutants stay open at 24 of
30 (80%). The main lines of that run are in ``mpd_slice_signoff.txt``. One
whole run before it failed coverage on the legacy case, whose files changed
while it ran. Coverage alone passed on the committed files, and so did the
last whole run.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - utilization
   * - detailed placement, ideal clocks
     - +44.1
     - +22.5 (SS)
     -
     -
     - 23,681
     - 52.0%
   * - clock tree and repair
     - +22.8
     - +14.6
     -
     -
     - 27,898
     - 54.2%
   * - global route and repair
     - +16.6
     - +13.8
     - 0
     -
     - 28,824
     - 54.6%
   * - routed, sign-off
     - +32.3
     - +12.0
     - 0
     - 0
     - 28,824
     - 54.6%

The routed slice holds 28,824 cells beside its four SRAMs and 2,643 taps, in
10,206 um2. SLVT is 3.4% of the cells and LVT 15.4%.

Run times
---------

On six threads, synthesis took 26 s, floorplan to detailed placement 22 s,
the clock tree and its repair 10 s, global route 6 s, detailed route 6 s,
fill and the final report 6 s, the GDS merge 8 s, and the three views 22 s.
The whole sign-off run took 20 minutes, most of it in mutants, gate
simulation and power.

Not checked here: flat timing across the top and the slices, which the top
runs on these views.
