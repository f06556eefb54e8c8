Slice hold repair by class
==========================

Release 1.0.1 put 4,769 hold buffers into each slice, 17% of its 28,824
cells, and routed at 54.6% against the 52% of the plan. We classified every
hold endpoint after the clock tree, fixed each class at its cause, and judged
each change at the tree and at global route before routing the slice again.
The slice now holds 159 hold buffers and routes at 52.4% in the same outline,
with the same pins and pin order.

Classes
-------

``flow/common/hold_classes.tcl`` sorts every endpoint under the hold target
into one class by its worst path, just before the repair after the tree, and
charges each hold buffer that the repair inserts to the class of the first
listed endpoint behind it. Both tables go into the tree stage's log. The
class ``met_before`` takes the buffers whose endpoints all met the target
before the repair.

The first table is the flow of release 1.0.1 run again up to the tree with
the classification added (target 15 ps, estimate at FF and SS):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - short of 15 ps in total (ps)
     - buffers at the tree
   * - scan link within one leaf
     - 28
     - +14.4
     - -5.9
     - 28
   * - scan link across leaves
     - 3,168
     - -14.8
     - -19,196
     - 3,189
   * - register to register, no logic
     - 0
     -
     -
     - 0
   * - into or out of an SRAM
     - 272
     - -41.0
     - -6,031
     - 188
   * - port
     - 281
     - -43.0
     - -5,996
     - 39
   * - other logic
     - 101
     - +10.6
     - -137
     - 9
   * - buffers ahead of logic, not charged
     -
     -
     -
     - 392

The global route of that release added 924 more. Scan links across leaves
are the cause of two thirds of the buffers. A link inside one leaf keeps
about 27 ps of hold at FF, since ``QN`` comes 41 ps after the clock and the
flop asks for 6 ps and the uncertainty for 8 ps. The chains were stitched
by location after the first global placement, before any leaf existed, so
nearly every link crossed leaves, and leaves lie up to 40 ps apart at FF.

Fixes
-----

- Chains by leaf. ``post_cts.tcl`` stitches the chains again once the tree
  is built (``scan_stitch.tcl`` with ``::scan_order_by_leaf``): the flops of
  each leaf follow one another, nearest first, and the leaves follow by the
  same rule from the scan input. Ports, chain count and members stay; each
  synchronizer's first stage is still followed by its own second stage.
  Chain 0 now crosses leaves 267 times in 5,482 links, chain 1 37 times in
  281. The scan shift check traces the chains from the netlist and follows
  the new order.
- SRAM clocks. Each bank's own clock buffer hung on the net above the
  nearest register leaf. Its long wire to the bank and the buffer itself
  made the banks 35 to 50 ps late at FF against the registers that write
  them, on top of the SRAM's 55 ps hold time. The buffer is now driven from
  the net two levels above that leaf (``SRAM_CLOCK_LEVELS``). At FF the
  banks are then clocked 3 to 8 ps after their write registers. One level
  above left 240 SRAM endpoints under the target; three (the root) clocked
  the banks 35 ps early and slowed every register by 12 ps.
- Repair target from the measured gap. The target was 15 ps. ``make
  slice-hold-gap`` compares each endpoint's hold at FF from the estimate
  that the repair at global route uses with sign-off's extraction of the
  routed slice. On release 1.0.1 the largest loss among the endpoints
  within 20 ps was 5.7 ps (99% within 3.6 ps), so the target is now the
  sign-off goal of 5 ps plus 6 ps, 11 ps. On the new slice the same command
  gives 5.4 ps (99% within 3.9 ps).
- Delay cells. From the tree on, the slice's stages free ``HB1xp67`` to
  ``HB4xp67`` (the platform's list bars them with every ``xp`` cell), so one
  cell of fitting delay replaces a chain of ``BUFx2``.
- Repair at global route pads only the ends that miss. The router's hold
  repair also pads ends that meet the target narrowly: at global route it
  took 419 buffers for 15 ends that missed. A hook in ``tools/`` makes it
  pad only those (15 buffers for the same ends).
- Placement without timing. The timed global placement kept the 1,110
  buffers of its trial repair (91 um2). Without it, the repair after the
  tree adds fewer, and the placed utilization is 51.8% in place of 52.1%.
- Leaf buffers. A leaf drives about 18 registers; ``BUFx10`` serves there
  in place of ``BUFx12f``, with the trunk unchanged.

Runs
----

Each change was judged at the tree and at global route on the placement of
release 1.0.1, and runs F to H on the new untimed placement. Utilization is
the cells' area, SRAMs and taps included, over the core, after global
route; the worst setup is the repair's estimate at global route.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers at the tree
     - at global route
     - utilization
   * - release 1.0.1
     - target 15 ps
     - 3,845
     - 924
     - 54.6% (routed)
   * - B
     - chains by leaf
     - 837
     - 552
     - 53.2%
   * - C
     - B, target 11 ps
     - 685
     - 632
     - 53.1%
   * - D
     - C, SRAM buffer two levels up
     - 310
     - 302
     - 52.8%
   * - E
     - D, delay cells
     - 248
     - 321
     - 52.8%
   * - F
     - E, untimed placement
     - 232
     - 439
     - 52.7%
   * - G
     - F, repair at global route pads misses only
     - 232
     - 16
     - 52.6%
   * - H
     - G, ``BUFx10`` leaves, scan output buffer kept
     - 151
     - 8
     - 52.4%

Trials that were not taken further: the SRAM buffer one level up (640 and
471 buffers) or at the root (see above); ``BUFx6f`` and ``BUFx8`` leaves on
the timed placement, which added leaves and left the banks late again
(52.8% and 52.9%); sink clusters of 28 and 40 registers, which changed
little (52.9% and 53.0%); ``BUFx8`` leaves on run G (52.6%); the repair
after the tree also padding misses only (52.6%, 231 buffers); and power
recovery at global route, which gave no area.

Classes of run H at the tree, target 11 ps:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - short in total (ps)
     - buffers
   * - scan link within one leaf
     - 0
     -
     -
     - 0
   * - scan link across leaves
     - 109
     - -5.0
     - -478
     - 107
   * - register to register, no logic
     - 0
     -
     -
     - 0
   * - into or out of an SRAM
     - 0
     -
     -
     - 0
   * - port
     - 280
     - -67.7
     - -6,541
     - 23
   * - other logic
     - 15
     - +3.9
     - -27
     - 14
   * - met before the repair
     -
     -
     -
     - 7

The port class is the ingress: ``rx_*`` enters every FIFO entry, whose
registers sit behind their clock gates and are clocked after the
reference register of ``fe_clk``. Resizing covers most of it; the cause
was not changed.

Sign-off
--------

The whole sign-off run of the slice (``make slice-signoff``, run H with the
scan output buffer kept, see below) ended with **SIGNOFF PASS**, 29 checks
passed. Its figures against release 1.0.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - this run
   * - cells after routing (sign-off ``placed_cells``)
     - 28,824
     - 23,816
   * - hold buffers
     - 4,769
     - 159
   * - utilization after routing
     - 54.6%
     - 52.4%
   * - setup at SS, func and shift
     - +32.3 ps, +504.8 ps
     - +49.7 ps, +503.6 ps
   * - hold at FF, func and shift
     - +12.0 ps, +12.0 ps
     - +7.6 ps, +7.6 ps
   * - power at TT
     - 34.47 mW
     - 34.25 mW
   * - static IR drop, VDD
     - 0.30%
     - 0.33%
   * - clock insertion at SS and FF (``make slice-clock-arrivals``)
     - 260.2 ps, 133.7 ps
     - 270.8 ps, 143.1 ps
   * - spread of ``clk`` at SS
     - 25.4 ps
     - 41.2 ps
   * - SLVT share of the slice's cells (``make slvt-share``)
     - 3.4%
     - 9.6%

The repair after the tree, which on the untimed placement does the setup
work that the timed placement did before, swapped more cells to SLVT; the
share stays far under the 35% cap. The spread of ``clk`` grew with the
smaller leaf buffers and the SRAM taps; the registers on port paths lie within 8.0 ps of the mean at SS
(limit 30 ps). Of the power, 27.4 mW is the SRAMs; leakage rose from 0.53
to 0.54 mW with the tree's repair on the untimed placement.

The first whole run of run H failed ``electrical`` on ``scan_out[0]``: the
chain stitched again after the tree drove the port straight from its new
last flop, whose output also feeds logic. The stitch now keeps the port's
own buffer and drives that from the new last flop. ``make
slice-hold-gap`` on the signed-off slice gives a largest loss of 5.2 ps
from the estimate to sign-off (99% within 3.4 ps), and sign-off's worst
hold of 7.6 ps is above the 5 ps goal by that margin.

Open: the utilization of 52.4% meets 52.5% only after the leaf buffers
were changed, and ``clk`` spreads more than before. The port class was
not fixed at its cause.

Not checked here: flat timing of the top with this slice, which is in the
top's record.
