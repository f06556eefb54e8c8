Top clock tree, routing and sign-off
====================================

We took ``mpd_top`` from its placement on the RTL of commit a748c94 through
scan, the clock tree, routing, fill and GDS, with the eight slices as
hardened macros on the routed slice's views and its GDS merged, and ran the
sign-off command whole on it. The slice views are those of the slice's own
whole run (clock latency 180 ps at SS in its Liberty). Figures below are the
sign-off command's, with extracted parasitics, unless a stage is named.

Scan
----

The top's 6,385 ``clk`` flops form chain 16 and its 11 ``fe_clk`` flops
chain 17, stitched by location after global placement with the shared scan
scripts. Placement repair had buffered ``scan_en`` as a chain up to 25
buffers deep along the strip. ``scan_enable.tcl`` takes those buffers out
and builds a tree: leaf clusters of at most 24 sinks within 40 um, branch
levels of at most four buffers whose span grows by steps, repeaters on loads
more than 150 um from their driver, and a root buffer beside the pin. The
enable is constant in both modes, so the flow's repairs leave its nets alone
and the tree itself has to keep the slew limit. The first whole run found
40 pins of the old branch levels at up to 0.375 ns against 0.32 ns; the
repeaters cleared them.

Clock tree
----------

The first tree, from the stock builder with ``BUFx12f``, reached the top's
registers between 585 and 807 ps, and repair then needed 5,869 hold buffers
(its limit) and still left -21.3 ps at FF. Nearly all of the spread was the
replay FIFO. Each of its nine clock gates drives a 256-bit entry spread over
the whole east column, and the builder hangs every gate at the leaf level,
so those registers came up to 250 ps late and every scan link between
entries needed hold buffers. ``clock_balance.tcl`` now moves a late gate up
its branch to the net that makes up for the lateness, and moves port
registers towards the mean arrival. That took the spread to 585 to 731 ps.

The real cause of the rest showed only in the first whole run, as clock
slew at TT of 76 ps against 60 on 496 pins of the FIFO. The inclusive
regions of the floorplan keep every cell that is not a member out, and
clock, hold and repair buffers are members of none, so the FIFO's leaf
buffers stood outside the east column, up to 60 um from their registers::

    clkbuf_leaf_11_u_replay_u_fifo__0005_/Y output (BUFx12f_ASAP7_75t_R) (819, 122)
     u_replay.u_fifo.g_entry[0].data[129]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_R) (841, 169)

The inclusive regions have done their work once the cells are placed, so
``post_place.tcl`` removes them after placement repair and keeps only the
sequencer's fence. The tree's own report then gave 36.7 ps of slew at the
registers at SS, and the top's registers lay within 51 ps of each other.

.. list-table::
   :header-rows: 1

   * - tree
     - top registers (ps)
     - port registers from the mean (ps)
     - hold buffers at the tree
     - clock slew at TT (ps)
   * - stock builder
     - 585 - 807
     - 57
     - 5,869 (limit)
     -
   * - gates lifted, port registers moved
     - 585 - 731
     - 39
     - 3,800
     - 76.1
   * - regions removed after placement
     - 616 - 666
     - 12
     - 2,585
     - under 60

The slices' clock pins are reached earlier than the top's registers by the
insertion delay in their view, so the slices' registers lie within -12 to
+46 ps of the top's mean on ``clk``. On ``fe_clk`` the builder clocks the
top's 13 registers about 130 ps after the slices' registers. Port budgets
allow that (``fe_clk`` has a bar of 312 ps), but timed flat the mean arrival
of ``fe_clk`` counts the slices' registers, and the input of scan chain 17
then missed hold by 34 ps at FF. Moving the top's ``fe_clk`` registers up
their branches left eight clock pins at 129 ps of slew at TT, so instead
``post_place.tcl`` puts two delay cells behind that input's port buffer.

Hold buffers and delay cells
----------------------------

The platform's list of cells not to use bars every ``xp`` cell, the delay
cells among them. From the clock tree on, the top frees the delay cells, so
one cell serves a scan link where two to four buffers did. That took the
tree stage's hold buffers from 6,900 to 3,800 on the same placement.

Routing
-------

The router's repairs also buffer nets into and over hardened blocks against
crosstalk, which no limit asks for. At global route that put 14,160 buffers
into 12,383 nets and overflowed by 20,646 tracks, so those cures are off
from the clock tree on.

With the 17 um east column of the first floorplan, global route still
overflowed by 1,842 tracks, at the mouth of the middle channel into the
column. The column held 10,700 cells, half of them hold buffers, and repair
and scan enable buffers spilled into the channel's mouth. The east margin is
now 36 um, which makes the die 856.98 x 246.78 um (aspect 3.47) and took the
overflow to 140 tracks; with the regions removed it fell to 14 to 27 tracks
over the runs. Detailed route then ends with no violation in every run.

Later fixes, each seen in a sign-off run first:

- Hold delay cells on long nets, such as the south row's sums on their way
  up to the strip, broke the slew limit (0.351 ns). ``post_grt.tcl`` puts a
  buffer behind each delay cell whose net spans more than 40 um, and
  global-route repair keeps 20% of the slew limit and 10 ps of setup in hand.
- ``fe_rst_n`` reached the reset synchronizers with no port buffer. Inputs
  that reach logic now get a kept one.
- Inserted cells shared their names with nets, which stopped the netlist
  readers of the RTL, equivalence, power and gate-simulation checks.
- The capture register of ``sr_cca_hold`` is timed against a reference
  register on another branch of the tree, so the derates leave it a narrow
  window: one run missed setup by 2 ps, another hold by 4 ps. A small delay
  cell behind its port buffer now goes in before the flow's hold repair. A
  hold round on the routed design, tried as an ECO stage, resized 12,000
  cells on estimated wires and then missed setup by 18 ps, so it was
  dropped.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - setup (ps)
     - hold (ps)
     - failed checks
   * - first whole run
     - 140
     - met
     - met
     - clocks (slew), electrical, parasitics, power, ir, rtl, equiv, gatesim
   * - regions removed, cells renamed
     - 27
     - +7.8
     - +9.3
     - electrical (scan enable), parasitics
   * - scan enable repeaters, slew margin 20%
     - 23
     - +16.2
     - +8.5
     - none of slack, electrical, clocks, parasitics
   * - chain 17 input delayed
     - 11
     - +12.2
     - -4.4
     - slack (hold at ``cca_hold_q``)

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's and the slice's final netlists
from their sign-off folders, reads each level's extracted parasitics (the
slice's once for each copy, by ``read_spef -path``), and times each mode at
SS and FF with the top's constraints. A session takes about 12 s. It was
seen to fail on a missing file and on the 34 ps hold miss above, which the
level runs do not see:

.. code-block:: text

    mode func corner FF: setup WNS 166.5 ps, TNS 0.0 ps, hold WNS -34.0 ps
    Startpoint: scan_in[17] (input port clocked by fe_clk)
    Endpoint: u_reset_ctrl.slice_fe_rst_n[4]$_DFF_P_

The worst hold paths across the slice boundary kept at least 29.8 ps at FF.

Whole sign-off run
------------------

The last whole run (``make top-signoff``, four jobs, 95 minutes, 90 of them
in DRC on 430 of the die's 2,150 windows) judged the layout built by the
flow of commit 4d52ffd. It passed 28 checks and failed two: ``levels``,
which read a partial run of the slice instead of its whole run, and
``record``, which found no row for the top. The slice's macro entry now
names its whole run, which passes (``--only levels`` then passed), and a
partial run with ``--record`` wrote the top's figures. Excerpts are in
``runs/mpd_top_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - func
     - +33.4
     - +175.6
     - +27.9
     - +12.7
     - +3.8
   * - shift
     - +751.4
     - +870.4
     - +27.9
     - +12.7
     - +3.8

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (no fill or taps), synthesized cells
     - 32,315, 18,162
   * - cell area, slices, utilization
     - 4,765 um2, 159,630 um2, 78.7%
   * - clock latency (mean), skew, port registers from the mean, slew at TT
     - 633 ps, 59 ps, 17 ps, 29.4 ps
   * - wire, vias, router violations, DRC beyond stock
     - 692,719 um, 325,402, 0, 0 (127,177 stock markers)
   * - global-route overflow
     - 14 tracks before detailed route

That run counted the slices at no power, because the partial slice run it
read has none: it gave 13.0 mW and 0.67% of drop. With each slice at its own
run's 34.47 mW the top draws 288.8 mW, and ``--only power,ir`` gives::

    fail drop/VDD: 3.6789 % (at most 2.5), 25.8 mV at u_slice2 (516.537, 173.157)
    fail drop/VSS: 3.2536 % (at most 2.5), 22.8 mV at u_slice4 (102.681, 61.533)

Sign-off draws each slice's current from one node at the slice's centre,
where the top has only its M7 straps, so the worst nodes are the slices'
centres; the top's own cells see at most 1.4%.

Denser M7 straps
----------------

We built a copy of the top with the M7 straps at 5.4 um in place of
10.8 um (the same 0.544 um width, a feed point every 50 um on every strap),
which measured 2.40% (16.8 mV) on the worst rail. The floorplan generator
now takes that pitch. Placement does not see M7, and global route still
ends at 17 tracks of overflow and detailed route with no violation.

A partial run on that layout, of every check but drc, bench, coverage,
mutants and gatesim, passed all it judged except two that need the checks
left out or a new record: goals (no bench figures in a partial run) and
record (cell area 4,883 um2 against 4,765, 2.5% over, before the record
was renewed)::

    PASS  ir           2 of 2 items passed, 801 s
    PASS  slack        42 of 42 items passed, 293 s
    PASS  clocks       16 of 16 items passed, 556 s
    PASS  lvs          7 of 7 items passed, 437 s
    figures: setup_slack_ns=0.04066 hold_slack_ns=0.001455 power_mw=288.78

.. list-table::
   :header-rows: 1

   * - M7 strap pitch
     - IR drop (worst rail)
     - setup SS (ps)
     - hold FF (ps)
     - clock latency (ps)
     - cell area (um2)
   * - 10.8 um (last whole run)
     - 3.68%
     - +33.4
     - +3.8
     - 633
     - 4,765
   * - 5.4 um (partial run)
     - 2.40%
     - +40.7
     - +1.5
     - 524
     - 4,883

The denser grid has not been through DRC, bench, coverage, mutants or gate
simulation at the top; the next whole run covers them. Hold at FF keeps
only 1.5 ps there.

Flat timing (``make top-flat-timing``) passes in both modes on the layout
of the last whole run and on the denser grid. The worst paths across the
slice boundary are scan links into and out of the slices, with at least
+150 ps of setup at SS and +29.8 ps of hold at FF on either layout. On the
denser grid::

    mode func corner SS: setup WNS 30.9 ps, TNS 0.0 ps, hold WNS 28.2 ps
    mode func corner FF: setup WNS 176.7 ps, TNS 0.0 ps, hold WNS 0.8 ps
    mode shift corner SS: setup WNS 504.8 ps, TNS 0.0 ps, hold WNS 28.2 ps
    mode shift corner FF: setup WNS 743.7 ps, TNS 0.0 ps, hold WNS 0.8 ps

Stage times on four threads: floorplan 7 s, placement 34 s, clock tree
22 s, global route 23 s, detailed route 12 s, fill and final report 10 s,
GDS merge 18 s, so the top goes from synthesis to GDS in about 3 minutes.

Not checked
-----------

No scan shift simulation through chains 16 and 17 was run at the top. The
IR drop models each slice as one load at its centre, not through its own
grid. The top's tree is deep (latency 633 ps at SS), so about 60 ps of each
port path goes to the derates, which the plan's 30 ps allowance for a late
port register does not count.
