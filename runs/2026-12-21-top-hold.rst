Top hold, clock balance and the change on the new slice
=======================================================

Release 1.0.1 kept 1.5 ps of hold at FF in the top's sign-off and 0.8 ps in
flat timing. We rebuilt the top on the new slice (``runs/2026-12-21-slice-hold.rst``),
with the slice's views written from sign-off's extraction
(``runs/2026-12-21-view-insertion.rst``), and traced what sets the top's
hold before changing anything.

What sets it
------------

Flat timing takes its port budgets from the register nearest the mean
clock arrival of the whole netlist, which is a slice register, since the
slices hold 88% of the registers. The top's own sign-off takes it among the
top's registers. Wherever the slices' registers are clocked apart from the
top's, a port budget means a different thing in the two, and paths into and
out of the top's port registers lose that difference in one of them.

The tree builder takes a single insertion delay for a hardened block, the
same for each of its clock pins, and not the mean of the block's registers.
On the first build on the new slice, measured with both levels' sign-off
parasitics (``make top-clock-arrivals``), the slices' ``fe_clk`` registers
came 124 ps (SS) and 76 ps (FF) before the top's, and on ``clk`` the
slices' registers lay 8 to 11 ps after. The slice's ``fe_clk`` tree is
about 100 ps shorter than its ``clk`` tree. In release 1.0.1 two delay cells
behind the input of scan chain 17 made up for the same ``fe_clk`` offset.

Fixes
-----

- The slice's view folder now gives each clock's mean arrival at its
  registers (``flow/common/clock_insertion.tcl``), and
  ``flow/mpd_top/clock_balance.tcl`` compares the top's registers with the
  slices' on each clock after the tree is built. Where the top's registers
  are late by more than 10 ps, each slice's clock pin gets one more
  ``BUFx12f`` in front of it a round. On this build that took 8 buffers on
  ``clk`` (26.8 ps late at SS in the flow's estimate, 4.7 ps after) and 56
  on ``fe_clk`` (149.4 ps, -3.0 ps after). Moving the top's own leaves up
  their branches instead was tried first: on ``fe_clk`` it spread the top's
  13 registers over 93 ps, and on ``clk`` it raised the hold buffers at
  global route from 3,900 to 6,559 and missed setup by 6.2 ps.
- The delay cells behind the input of scan chain 17 are gone.
- Port registers are now placed by their arrival at both corners, with the
  same procedure that sets the port budgets, and a leaf of late port
  registers moves up its branch.
- ``sr_cca_hold`` has a budget of 650 ps outside the 1 ns period, and its
  capture register and the reference register sit on different branches,
  so the derates leave it a window of some 50 ps. The flow's repair, which
  times both corners against one reference pin where sign-off takes one a
  corner, padded it to 28 ps of hold at FF and left 9.5 ps of setup at SS,
  and -0.8 ps in flat timing. It now gets one ``HB4xp67`` behind its port
  buffer, and the nets from the port to the register are kept out of the
  repairs.
- The router's hold repair at the top's global route also pads only the
  ends that miss (``tools/hold_repair.tcl``): 706 buffers in place of
  5,567.

The change
----------

The change's patch was derived again on the new base with the same script.
It first stopped: hold repair had put a delay cell between the winner's
clock gate and the inverter that the script looks for, so the script now
steps over delay cells there. It then removed 19 hold cells in front of the
winner registers, whose old data paths it cuts, and the frozen check
counted them. The patch now keeps a register's own hold cells in front of
it and drives the first of them. It adds 249 cells against the limit of
250, and moves, resizes and removes none.

Results
-------

The figures below come from the development build at commit ``371e64e``:
sign-off's placement, routing, power, slack, constraint and IR steps on the
rebuilt top and on the change (``signoff run --only``), flat timing with
``scripts/flat_timing.tcl`` on those runs' parasitics and the slice's whole
run, and ``make top-clock-arrivals``. The release run of the same commit
repeats all of them (``runs/2026-12-21-release-1.1.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - base top
     - change
   * - setup at SS, func (sign-off)
     - +40.7 ps
     - +21.4 ps
     - +21.4 ps
   * - hold at FF, func and shift (sign-off)
     - +1.5 ps
     - +5.3 ps
     - +5.4 ps
   * - hold at FF, func and shift (flat)
     - +0.8 ps
     - +5.4 ps
     - +5.4 ps (func)
   * - setup at SS, func (flat)
     - +30.9 ps
     - +10.8 ps
     - +10.8 ps
   * - static IR drop, VDD and VSS
     - 2.40%, 2.24%
     - 2.39%, 2.23%
     -
   * - power at TT
     - 288.8 mW
     - 286.9 mW
     - 286.9 mW
   * - placed cells at the top
     - 33,684
     - 29,654
     - 29,903
   * - hold buffers at the tree and at global route
     - 3,800 and more
     - 2,617 and 706
     -

The worst setup at SS is ``sr_cca_hold`` into ``cca_hold_q`` in both. The
worst hold at FF is a scan link in sign-off (``u_replay.g_relay[1]`` into
the combiner) and a scan link between replay FIFO entries in flat timing;
both are top-only paths that the repair leaves at about 5 ps. The drop is 2.39% at
``u_slice0`` on VDD and 2.23% at ``u_slice6`` on VSS, against 2.5%, with
each slice at its new 34.25 mW.

Clock arrivals with both levels' sign-off parasitics (mean of the top's
own registers, and the slices' registers against it):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - top's registers
     - port registers from the mean
     - slices' registers from the mean
   * - ``clk``, SS
     - 601.4 ps
     - at most 30.9 ps
     - -45.0 to +69.6 ps
   * - ``clk``, FF
     - 343.9 ps
     - at most 16.3 ps
     - -42.3 to +42.0 ps
   * - ``fe_clk``, SS
     - 548.8 ps
     - at most 8.0 ps
     - -1.2 to +42.7 ps
   * - ``fe_clk``, FF
     - 313.1 ps
     - at most 7.1 ps
     - -15.6 to +27.4 ps

Sign-off's clock check passed on this layout (``--only clocks``); our own
figure of 30.9 ps for a ``clk`` port register at SS is the late arrival
and lies just over sign-off's 30 ps, which takes the register midway
between early and late.

Open
----

- Hold keeps only 0.3 to 0.4 ps above the 5 ps goal at FF, in sign-off
  and flat. The top's repair aims at 10 ps with the flow's single
  reference pin, which sign-off does not share.
- ``sr_cca_hold`` still has the narrowest window. Its delay cell is sized
  for this tree.
- The ``clk`` port registers lie up to 30.9 ps from the mean at SS in our
  own measure.

Not checked here: the hand-off views of the new layout, which the release
record covers.
