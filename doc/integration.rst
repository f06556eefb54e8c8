Integration notes
=================

``mpd_top`` is handed to chip integration as a hardened block with the
eight antenna slices inside it. ``make handoff`` writes its views, and the
slice's, into ``build/handoff`` with their SHA-256 sums. The behaviour at
the ports is specified in the interface document, and this note covers what
the chip needs to place, clock, power and test the block.

Revisions
---------

The block is handed off in three revisions with the same outline, pins,
pin order, slices, SRAMs and top clock tree. The base revision is in
``build/handoff/mpd_top``. The ECO revision, in
``build/handoff/mpd_top_eco``, adds the hysteresis change as a netlist patch
on the base's routed top (the interface document, "Hysteresis change"). The
metal-only revision, in ``build/handoff/mpd_top_metal``, sets ``STATUS[4]``
with spare cells of the base's routed top alone (the interface document,
"Detected change"), so a chip built with the base's masks can take it by
changing metal and via masks only. Every revision's files keep the names
``mpd_top.*``, and all use the slice views in ``build/handoff/mpd_slice``.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ECO
     - metal-only
   * - ``CTRL[2:1]``
     - reads as 0, writes are ignored
     - ``hysteresis``, read and write, a challenger must exceed the winner
       by 0, 1/32, 1/16 or 1/8 of it
     - as the base
   * - ``STATUS[4]``
     - reads as 0
     - reads as 0
     - ``detected``, sticky, write 1 to clear
   * - setup at SS, hold at FF (block alone)
     - +31.3 ps, +6.9 ps
     - +31.1 ps, +7.0 ps
     - +31.3 ps, +6.9 ps
   * - top cells, spare cells among them
     - 29,827, 1,078
     - 30,037 (210 added, none moved or removed), 1,078
     - 29,827 (7 spares connected, none added or moved), 1,078
   * - scan chain 16 (``clk``)
     - 6,462 flops, from ``u_frame_ctrl.fr_go[4]`` to
       ``u_replay.u_skid.out_data[197]``
     - 6,475 flops
     - 6,462 flops, the spare flop now holding ``STATUS[4]``

The figures are from release 1.3 (``runs/2026-12-22-release-1.3.rst``).
No scan chain of either level starts or ends on a spare register, so a
chain's first and last flops capture logic in every revision.
Timing figures are sign-off's for the top with the slice's views. A chip
that takes the ECO revision must rerun its own scan patterns for chain 16;
one that takes the metal-only revision keeps the chain's length and order,
but the spare flop now captures ``detected`` in place of 0. Software that
writes ``CTRL`` keeps the base behaviour by writing 0 to bits 2:1, and
software that writes ``STATUS`` with bit 4 at 0 sees no change on the
metal-only revision but the new bit.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mpd_top.gds``
     - layout with the slices' layout merged, SRAMs as empty cells
   * - ``mpd_top.lef``
     - abstract, pins and obstructions on M1 to M7
   * - ``mpd_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of each corner for both modes, with its checks,
       clock-to-output delays and input capacitances characterized on the
       sign-off run's netlists, parasitics and Liberty files
   * - ``mpd_top_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - the same models with the early clock-to-output delays and input
       capacitances, for the min analysis
   * - ``mpd_top.v``
     - netlist of the top, with the slices as instances of ``mpd_slice``
   * - ``mpd_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the top's nets, from the sign-off run's extraction
   * - ``mpd_top_func.sdc``, ``mpd_top_shift.sdc``
     - the block's stand-alone constraints in each mode
   * - ``mpd_slice.*``
     - the same views of the slice, for flat timing of the whole block

The timing models are written by the timer from the constraints without
``set_driving_cell`` and ``set_load``, since a driving cell or a load would
be counted into every arc. Each corner's model is written in a session of its
own with that corner's sign-off parasitics, in both modes, and the two must
agree within 0.5 ps. ``scan_en`` has no arcs, since it is held in each mode,
as in the block's sign-off.

The timer's own model holds one value for each check, taken with no slew at
the input, and counts an output's load only at its last driver. In the
handed-off views every check and clock-to-output arc is therefore a table,
characterized on the block's own netlists and sign-off parasitics with the
eight slices in place (``make handoff``):

- each input's setup, hold and recovery checks over the transition at its
  pin, at 1, 2, 4 and so on up to 256 ps;
- each output's clock-to-output delay and transition over the load, at 1,
  2, 4, 8, 16 and 32 fF, to which each table's index adds the pin's own
  capacitance, since the timer counts it into the load.

The clock pins are driven by the budget's ``BUFx2`` while the tables are
characterized, and every arc counts from the clock's arrival at the pin. The
checks carry the block's own derates (5%, and 10% on the SRAMs). The
clock-to-output delays are the block's derated arrivals divided by its 5%
derate, 1.05 for the late and 0.95 for the early view, so that a chip which
derates the block by 5% gets the block's own figure back, the SRAMs' 10%
included.

The chip's timer puts an input pin's capacitance at the pin as one lumped
load, while the real wire's resistance shields most of it from the driver.
The top's west pins carry up to 17.4 fF of net capacitance on long wires,
and a view with the net's total would read more hold slack and less setup
slack there than flat timing behind the budget's ``BUFx2``. Each data
input's capacitance in the views is therefore the lumped load at which the
``BUFx2`` gives the pin the same delay and, through the pin's check table,
the same slew as through the real wire in flat timing (``rx_data[182]`` at
SS: 15.0 to 15.9 fF against 17.4 fF of net). It is given for each edge
(``rise_capacitance``, ``fall_capacitance``), from the late figures in the
model and from the early ones in the early view. The clock pins keep their
net's capacitance. Note that this is the load that the budget's driver sees.
For a chip driver's capacitance and slew limits, take the port net's total
from the handed-off SPEF.

Each model has an early view beside it (``mpd_top_SS_early.lib`` and so
on), which must be read for the min analysis (``read_liberty -min``). It
holds the early clock-to-output delays, output transitions and input
capacitances, and the same checks as the model.

Accuracy
~~~~~~~~

We time each view in a wrapper with sign-off's budgets and compare every port
with flat timing of the block (``make handoff-bounds``), the slice with its
own parasitics and the top with its eight slices and theirs. The views are
compared with the budget's ``BUFx2`` on every input and 5 fF on every output,
and again with half and twice the input transition that the ``BUFx2`` gives
at the level's median input, and with 2.5 and 10 fF.

.. list-table:: View minus flat slack in ps (positive where the view reads more slack), both modes, SS, TT and FF, the three top revisions together, release 1.3
   :header-rows: 1

   * - level, ports
     - ``BUFx2``, 5 fF
     - half, 2.5 fF
     - twice, 10 fF
   * - slice, ``rx_*``
     - -0.7 to +1.7
     - -0.7 to +1.8
     - -0.7 to +1.8
   * - slice, ``scan_in``
     - -0.6 to +1.8
     - -0.7 to +1.8
     - -0.7 to +1.7
   * - slice, ``fr_go``, ``hr_req``, ``hr_addr``
     - 0.0 to +1.8
     - +0.2 to +1.8
     - +0.1 to +2.0
   * - slice, resets
     - -0.7 to +1.8
     - -0.7 to +1.8
     - -0.7 to +1.9
   * - slice, outputs
     - -0.7 to +1.9
     - -0.7 to +1.8
     - -0.7 to +1.9
   * - top, ``rx_*``
     - -0.5 to +2.6
     - -0.1 to +2.3
     - -0.8 to +2.7
   * - top, ``scan_in``
     - +0.1 to +1.9
     - +0.1 to +1.9
     - -0.5 to +2.4
   * - top, ``rp_ready``, ``sr_cca_hold``
     - +0.3 to +1.8
     - +0.3 to +1.8
     - -0.2 to +2.3
   * - top, resets
     - -0.2 to -0.1
     - 0.0 to +0.1
     - +0.2 to +0.6
   * - top, outputs
     - 0.0 to +2.0
     - 0.0 to +1.9
     - +0.1 to +2.0

The half and twice transitions are 5.5 and 22 ps at SS, 3.5 and 14 ps at
TT and 2.5 and 10 ps at FF for the slice, and 27 and 108, 18 and 72, and
13.5 and 54 ps for the top, whose west pins carry long wires. The views must
lie within 5 ps of flat timing on every port with the budget's driver and
load, and read at most 5 ps more slack than flat timing in the other two
conditions. Every port of the slice's and the tops' views meets this, within
2.0 ps in the slice and 2.7 ps at the tops (run record "Release 1.3 figures
for the integration notes"). With the budget's driver every group but the
top's resets lies within the spread of the two ideal transitions, and the
resets lie 0.2 ps outside it, so the fitted input capacitance adds little
error of its own.

The tables can be trusted between their points, since the checks and delays
change smoothly with transition and load there, and the half and twice
conditions, which lie between points, show it. Note the following:

- Below 1 ps and 1 fF the timer extrapolates from the first two points,
  which costs little. Beyond 256 ps of input transition or 32 fF of load it
  extrapolates from the last two points and is not characterized. The
  budget's ``BUFx2`` gives up to 117 ps at the top's inputs at SS.
- The input capacitances hold for the budget's ``BUFx2``. A chip driver of
  another strength sees another share of the wire, and one much weaker than
  the ``BUFx2`` on a long west pin reads more hold slack in the view than the
  block has. No other driver was characterized, so time such a pin flat.
- The clock pins were characterized with the budget's ``BUFx2`` driving
  them. A chip clock that reaches a pin with a much different transition
  moves the first stage of the block's tree, which the views do not follow.
- ``rst_n`` and ``fe_rst_n`` are bounded by a maximum delay that ignores
  clock latency. Their setup arcs carry the capturing clock's latency, and
  the stand-alone constraints remain the reference for them.

Outline and pins
----------------

The die is 856.98 x 246.78 um. Signals and supplies use M1 to M7, and the
chip may route over the block on M8 and M9 only.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - ports
   * - west
     - 272
     - ``rx_data``, ``rx_valid``, ``rx_tag``
   * - east
     - 261
     - ``rp_data``, ``rp_tag``, ``rp_last``, ``rp_valid``, ``rp_ready``
   * - north
     - 15
     - ``sr_detect``, ``sr_hyp``, ``sr_timing``, ``sr_cca_hold``
   * - south
     - 41
     - ``clk``, ``fe_clk``, ``rst_n``, ``fe_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``

Clocks and port budgets
-----------------------

``clk`` runs at 1.0 GHz and ``fe_clk`` at 160 MHz, asynchronous to each
other. Both enter on the south edge. The block's own tree then reaches its
registers after the insertion delay below, which is the mean arrival at the
top's registers, with the slices timed through their views, as sign-off's
clock check measures it. The port budgets count from this mean, and the
top's registers on port paths lie within the figures of the last two rows.
The ``rx_*`` ports are captured inside the slices, whose views time them
from the slices' clock pins. The chip's tree must treat each clock pin as a
sink that is that much early. The Liberty views carry the tree as each clock
pin's minimum and maximum clock tree path.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk``, mean arrival at the registers (ps)
     - 590.3
     - 433.7
     - 343.8
   * - ``fe_clk``, mean arrival at the registers (ps)
     - 524.9
     - 382.9
     - 302.1
   * - ``clk``, port registers from the mean, at most (ps)
     - 11.5
     - 7.0
     - 7.0
   * - ``fe_clk``, port registers from the mean, at most (ps)
     - 7.1
     - 11.5
     - 12.1

With this tree, flat timing of the whole block gives the setup and hold of
the table in section Revisions, except +7.2 ps of hold at FF in the ECO
revision. The figures are from release 1.3 (run record "Release 1.3 figures
for the integration notes").

The chip must meet the port budgets at the block's pins, with a ``BUFx2``
driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
   * - ``rx_*``
     - ``fe_clk``
     - up to 2.8
     -
   * - ``rp_ready``
     - ``clk``
     - up to 0.5
     -
   * - ``rp_*`` outputs
     - ``clk``
     -
     - up to 0.5
   * - ``sr_*``
     - ``clk``
     - up to 0.65
     - up to 0.65

``rst_n`` and ``fe_rst_n`` are asynchronous. Each is synchronized inside the
block and only needs to reach its synchronizer within one core period.

The constraints in ``build/handoff/<level>/<level>_func.sdc`` and
``<level>_shift.sdc`` are plain SDC in ps and fF that need no other file. They
hold the clocks, propagated, with their uncertainty, the derates, the case
analysis of ``scan_en``, the driving cell, the loads and the path exceptions,
as the project's own constraints give them. Every input and output delay
names one register clock pin of the block with ``-reference_pin``, so each
budget counts from that pin's clock arrival in the chip's own timing run.
The pin is the register nearest the mean clock arrival at SS, TT and FF
together. Read with the handed-off parasitics, which are the sign-off run's
own extraction, the port slacks of mode func lie within 0.4 ps of sign-off
at SS and FF in the slice, and within 1.3 ps at the top read with the slice
views that its sign-off used. In mode shift they lie within 7.7 and
12.3 ps.

Power
-----

The supplies are ``VDD`` and ``VSS`` at 0.7 V (0.63 V at SS). The block's
M7 straps are 0.544 um wide, one ``VDD`` and one ``VSS`` strap in every
5.4 um, running north and south. The chip grid must feed every M7 strap
through its M8 straps at points no more than 50 um apart along the strap,
the first 25 um from the south edge of the core. The IR drop figures below
rest on that feed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power at TT on the workload
     - 288.9 mW, of which the eight slices 275.0 mW
   * - static IR drop of the top's grid, ``VDD`` and ``VSS``
     - 2.40% and 2.24%, against its share of 2.5%
   * - static IR drop inside a slice, ``VDD`` and ``VSS``
     - 0.31% and 0.33%, against its share of 0.5%

The two shares take the whole 3% of each rail, and both figures assume
ideal supplies at the feed points. The chip's grid must therefore hold the
M8 feed points at the supply.

Test
----

Every flop is on one of 18 scan chains except the reset synchronizers. The
chains shift at up to 100 MHz with ``scan_en`` high, and with both reset
pins held high. ``scan_en`` is also the test enable of every clock gate, so
every flop is clocked during shift. The scan flops have only an inverted
output, so some chains shift out the complement of what was shifted in.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - out
   * - 0, 2, ..., 14 (slice ``s`` on ``2s``)
     - ``clk``
     - 5,507 (25 spare flops among them)
     - inverted
   * - 1, 3, ..., 15 (slice ``s`` on ``2s+1``)
     - ``fe_clk``
     - 281
     - inverted
   * - 16
     - ``clk``
     - 6,462 (77 spare flops among them; 6,475 in the ECO revision)
     - as shifted in (inverted in the ECO revision)
   * - 17
     - ``fe_clk``
     - 11
     - inverted

The tester changes ``scan_en`` only between shift and capture. Sign-off and
the hand-off constraints hold it in each mode, so its change is timed by the
project's own check (``make scan-enable-timing``), in the shift constraints
with the hold taken off. The check times the enable as an input against
each shift clock in turn, from the register nearest the clock's mean
arrival as for the other port budgets, to the SE pins of that clock's flops
and clock gates. The chip must meet the top's budget at the block's pin,
and the slice's budget binds the top's enable tree.

.. list-table::
   :header-rows: 1

   * - level
     - ``scan_en`` input delay against ``clk`` and ``fe_clk`` (ns)
     - derivation
   * - ``mpd_top``
     - 0 to 2.0
     - the tester's fifth of the 10 ns shift period, as for ``scan_in``
   * - ``mpd_slice``
     - 0.2 to 7.0
     - 70% of the period outside the slice, as for ``scan_in``, and the
       least delay that the top's enable tree must keep

In release 1.3 the slice's SE pins keep +207.5 ps of hold at SS and
+204.1 ps at FF against the slice's minimum of 0.2 ns, and the top's tree
delays the enable to every slice pin by at least 0.26 ns at FF. The check
of the top fails where a slice pin gets the enable sooner than 0.2 ns after
the block's pin.

Known limits
------------

- Timing into and out of the 32 SRAMs rests on their typical-only view with
  a 10% derate, so its figures are estimates.
- DRC checks a seeded fifth of the 10 um windows in each sign-off run. The
  release 1.3 runs found no marker there beyond the rules that stock blocks
  break too, and the other windows of the release 1.3 layouts were not
  checked.
