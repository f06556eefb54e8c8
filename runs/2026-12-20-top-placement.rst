Top placement, first runs
=========================

We took ``mpd_top`` through synthesis, floorplan, global placement, placement
repair, detailed placement and the repair after placement, with the eight
slices as hardened macros. The slice views were written from the slice's
global placement (194.886 x 102.33 um), one corner a session, so the slices'
port timing is that of an unrouted slice under ideal clocks. Synthesis gives
about 18,450 cells, 6,136 of them registers, and 3,085 um2 of cell area. The die is
837.594 x 246.780 um, generated from the slice outline with channels of
11.61 um.

All figures are at SS with the sign-off constraints (5% derates, 30 ps of
setup uncertainty) under ideal clocks, with parasitics estimated from the
placement.

Strip logic in the middle channel
---------------------------------

The first run missed setup by 684 ps, and the worst paths wandered across
the die. The credit FIFO's read select left the east margin for the middle
channel and the strip at the west end of the fourth column, and came back::

    Startpoint: u_replay.u_fifo.read_ptr[0]$_DFFE_PP_
    Endpoint: u_replay.u_skid.out_data[143]$_DFF_P_
      163.3  413.0 v load_slew30745/Y (BUFx12f_ASAP7_75t_SL)
      152.0  564.9 v rebuffer15834/Y (BUFx12f_ASAP7_75t_SL)
      156.0  720.9 v load_slew31016/Y (BUFx12f_ASAP7_75t_SL)
      247.8  968.7 v load_slew31017/Y (BUFx6f_ASAP7_75t_SL)
                            -683.6   slack (VIOLATED)

Two faults in the floorplan caused this. First, the flat netlist named only
the registers by their module, so the regions held each unit's registers
and left its gates free. The fenced sequencer even had its own logic pushed
outside the fence. Synthesis now optimises across module borders and writes
every cell under its module's path (``u_detect.u_sequencer._0840_``), and the
regions find their members by that prefix. This alone moved WNS to -667 ps,
now led by the combiner's second level.

Second, the placer keeps every cell out of a region it does not belong to,
also where the region is inclusive. The four combiner regions spanned the
strip above whole columns, so the metric, CORDIC, configuration, frame
controller and replay control were all placed in the middle channel (mean y
of 99 to 115 um), and the column sums travelled down to it. Each column's
first level now has a region of 40 um at the column centre, and the
sequencer fence starts at the top of the slices instead of 0.83 um inside
them. The strip units then sit in the strip (mean y of 230 to 237 um), with
the second level and the metric at the centre beside the sequencer.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing ends
     - hold (ps)
   * - regions over whole columns, gates unnamed
     - -683.6
     - -126,389
     -
     - +26.0
   * - cells named by module
     - -666.7
     - -91,668
     - 463
     - +25.2
   * - column regions of 40 um, fence above the slices
     - -1.6
     - -1.6
     - 1
     - +24.9

The last run used the RTL of commit 8bf3250. Its SLVT share is 11.3% of the
top's 28,748 logic cells, and the design area is 164,375 um2, of which the
slices take 159,540 um2.

Winner loop and near paths
--------------------------

In the run on 8bf3250 the winner loop met with 126 ps to spare (``winner`` to ``winner_hyp``,
19 levels, mostly an ``OA332x1`` compare chain). The endpoints within 60 ps
of failing, grouped by ``triage.py``:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - ends
     - worst (ps)
   * - ``u_detect.u_cordic``
     - ``u_detect.u_cordic``
     - 15
     - -1.6
   * - ``u_detect.u_sequencer``
     - ``u_detect.u_sequencer``
     - 1
     - +15.9
   * - ``u_detect.u_combiner.g_column[3]``
     - ``u_detect.u_combiner``
     - 9
     - +33.4
   * - ``u_detect.u_metric``
     - ``u_detect.u_metric``
     - 11
     - +44.4

These needed RTL work rather than flow settings, because the clock tree and
routing will take more than the margin left:

- ``u_detect.u_cordic``: each step shifts by the step count and adds 46 bits
  in one cycle (``step`` to ``x``, ``y`` and ``phase``). The shifted operands
  can be registered a cycle ahead, since the CORDIC is off the indication
  path.
- ``u_detect.u_combiner``: the second level adds four column sums that
  travel up to 300 um along the strip, and the column nearest the east end
  has 33 ps left. A register stage between the column sums and the total,
  which the latency budget allows, removes the wire from the adder's cycle.
- ``u_detect.u_sequencer``: the path from ``peak_sample`` to
  ``decide_declare`` runs a ripple carry chain of about 30 ``MAJ`` and
  ``OAI22`` cells in one cycle. It lies outside the winner loop, so its
  arithmetic can be computed a cycle earlier.

Placed slice and shortened detection path
-----------------------------------------

Commit ad7bd7f then gave the combiner a stage for the west and east pairs
of columns, took the 32-bit subtraction out of the sequencer's read stage and
sped up the metric's magnitude. We wrote the slice views again from the
slice's detailed placement (194.994 x 102.33 um), regenerated the floorplan
numbers (die 838.998 x 246.780 um, channels of 11.934 and 11.610 um) and
placed the top from commit 37b1321. Synthesis gives 18,242 cells, 6,387 of
them registers.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - winner loop (ps)
     - hold (ps)
     - SLVT
   * - RTL of 8bf3250, slice at global placement
     - -1.6
     - -1.6
     - +126.0
     - +24.9
     - 11.3%
   * - RTL of 37b1321, slice at detailed placement
     - +50.4
     - 0
     - +168.5
     - +25.5
     - 9.2%

No endpoint fails. The nearest, within 120 ps, by unit::

    from                           to                       ends   worst
    u_replay                       u_replay                    9    50.4
    u_detect.u_combiner.g_column[0] (inside)                   5    63.9
    u_detect.u_combiner            u_detect.u_metric          41    71.3
    u_detect.u_cordic              u_detect.u_cordic          52    72.8

The replay's 32-bit ``next_index`` increment is the worst path now, and the
CORDIC's step keeps 73 ps. Both may still need the restructuring above once
the clock tree and routing take their share.

Combiner pairs and the new RTL
------------------------------

Commit a748c94 brought the replay's shortened index, the combiner's west
and east pair adders and the slice's reset register. Synthesis now gives
18,170 cells, 6,400 of them registers. We gave each pair adder a region of
40 um in the strip above the channel between its two columns (columns 0 and
1, 2 and 3). Synthesis names only the pair registers, so the region script
collects their gates as the registers' fan-in within the combiner, which
gives 579 and 575 members.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - winner loop (ps)
     - hold (ps)
     - SLVT
   * - RTL of 37b1321
     - +50.4
     - 0
     - +168.5
     - +25.5
     - 9.2%
   * - RTL of a748c94, pair regions
     - +33.9
     - 0
     - +167.2
     - +27.6
     - 8.4%

The worst path is now the second level, from a west pair register to the
total (``west_corr_i[2]`` to ``total_corr_i[31]``). Its wire from the pair
region to the strip's centre takes about 270 ps in six buffers, and its
adder is a ripple of eight full adders. The nearest ends, within 60 ps::

    from                           to                       ends   worst
    u_detect.u_combiner            u_detect.u_combiner         7    33.9
    u_detect.u_cordic              u_detect.u_cordic           9    38.4
    u_detect.u_combiner.g_column[1] u_detect.u_combiner        1    46.9
    u_replay                       u_replay                    2    51.4

Not checked
-----------

Hold is read at SS alone, and no clock tree, FF corner, routing or
extraction was run. The slice views come from an unrouted slice. The
placement's scan chains were stitched (chain 16 with 6,121 flops, chain 17
with 11), but no shift simulation ran.
