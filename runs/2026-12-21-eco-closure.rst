Hysteresis netlist patch: carry-select adder
============================================

The first netlist patch of the hysteresis change missed setup at SS within
250 cells (``2026-12-21-eco-trial.rst``): its synthesized ripple adder left
about 960 ps of data against 910. The adder is now built by hand from kit
cells in ``eco/mpd_hysteresis_eco.sv`` and the patch closes at 240 cells.

Structure and estimate
----------------------

We wrote down the structure and its estimate before the first run, from the
kit's SS tables at 20 ps of input slew and 1.5 fF of load:

- Operand: one OA222 a bit selects the inverted shift by 5, 4 or 3 from the
  metric register's inverted outputs (bits 28 to 31 share one), and an XOR or
  XNOR a bit applies the sign. A full adder gives the inverted carry and sum,
  so even bits take inverted inputs and odd bits true ones, and no inverter
  stands in the carry chain. The true metric of odd bits comes from the
  frozen inverters that drove the winner's data inputs.
- Adder: a ripple of 11 full adders over bits 0 to 10, and two ripples each
  over bits 11 to 21 and 22 to 31, for a carry in of 0 and of 1. The carry
  out of each block chooses the sums of the next through AO22 or AOI22
  cells, and the carry bit is the XOR of the carries into and out of bit 31.
- Estimate: 165 hand-built cells and about 30 for the field, take and
  control logic, so about 195 with the 13 registers before repair. Data from
  the metric register, 90 ps to its output, 100 ps of operand, 11 full adders
  at 40 to 53 ps and 125 ps of block and sum selects: 755 to 895 ps against
  the 898 ps that the cycle leaves.

As built the patch logic has 180 cells: 149 of the adder and 31 that
synthesis gives the rest. This is above the aim of about 150 cells, because
the operand alone takes two cells a bit and the upper blocks two full
adders a bit.

Trials
------

Slack is from the patch script's own extraction until the command's slack
check is named. Every trial placed the 13 registers beside a frozen
register of the same clock leaf and chain.

.. list-table::
   :header-rows: 1

   * - trial
     - setup SS (ps)
     - hold FF (ps)
     - cells added
   * - every new cell in the sequencer fence
     - -2,388.7
     - +9.3
     - 330
   * - only cells that gather inside the fence join it
     - +0.8
     - +9.5
     - 239
   * - repair limited to the new cells and the nets that reach them
     - +12.6 (command: +37.4)
     - +5.5 (command: +1.5)
     - 237
   * - the inverted take patched, plain cell names
     - +16.2 (command: +39.6)
     - +5.5 (command: +1.5)
     - 240

- In the first trial the field's decode and the read-back mux were pulled
  into the fence, 200 um from the configuration registers, and the reply
  path missed by 2.4 ns. Cells now join the fence only where the placement
  by their nets' means puts them inside it. 160 of the 193 new cells do.
- In the second trial hold repair put a delay cell on the frozen path into
  ``cca_hold_q``. Repair now holds every instance and every net that no new
  cell touches.
- The third trial's netlist failed the command's equivalence and RTL checks
  on ``winner_hyp[4:0]``. The frozen netlist forms the take inverted and
  inverts it for the winner's clock gate, and the patch had gone on the
  inverted output only, while ``winner_hyp`` reads the inverted form. The
  same fault was shown by the review of the change (``doc/design_review.rst``,
  E1). The patch now drives the inverted take. The same trial's parasitics
  lost the adder's nets, because cell names from its generate blocks held
  dots and brackets, so the new cells now get flat names.

The last trial passes the command's frozen, equivalence, RTL, slack and
electrical checks (``build/signoff/eco_logic``). Its worst adder path, with
the command's parasitics at SS, runs from ``decide_metric[16]`` through the
select, the middle block's second ripple and the high select into
``winner[31]`` with +88.9 ps::

    101.6  666.7 v decide_metric[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     52.1  718.9 v rebuffer20620/Y (HB1xp67_ASAP7_75t_SL)
     63.2  782.0 v eco_hysteresis_g_select_12__u_select/Y (OA222x2_ASAP7_75t_R)
     46.9  828.9 v eco_hysteresis_g_operand_12__g_even_u_sign/Y (XNOR2xp5_ASAP7_75t_SL)
    ... ten full adders, 24.9 to 60.7 ps each ...
     36.8 1311.0 v eco_hysteresis_u_high_select/Y (OA21x2_ASAP7_75t_SL)
     27.7 1338.7 v rebuffer20643/Y (BUFx3_ASAP7_75t_SL)
     29.7 1368.4 ^ eco_hysteresis_g_sum_31__g_odd_u_select/Y (AOI22xp33_ASAP7_75t_SL)
     88.9   slack (MET)

The worst setup path of the whole top is still the base's port path into
``cca_hold_q`` (+39.6 ps). The frozen compare into the peak gate, whose
metric register now drives the adder too, keeps +51.5 ps.

Counts
------

The command's frozen figures, against the base's routed top as make
rebuilds it:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 240 (13 registers, 180 patch cells, 47 buffers from repair)
   * - cells moved, resized, removed
     - 0, 0, 0
   * - nets routed again
     - 503
   * - cells added or moved (the change's goal, at most 250)
     - 240

No cell became dead. The base's delay cells on the old path from
``decide_metric`` to ``winner`` also serve the frozen compare, because the
inverter that drove each bit of ``winner`` drives the compare too. A removed
cell would count in ``cells_removed``, which the goal leaves out, and would
be listed by the patch report.

Fill keeps its names wherever no new cell landed. Of 123,835 fill cells, 290
that new cells overlap were taken away and 279 were added under the prefix
``ECO_FILLER_``. The patch report lists each by name and place. The frozen
placement check does not count fill, so no exception is needed for it.

The picture ``runs/mpd_top_eco_patch.png`` shows the sequencer fence and the
strip around it with only the patch's cells and their wires. The adder sits
in the fence's east half, between the metric and winner registers, and the
field's logic reaches east to the configuration registers. We read the
picture of the second trial before the third; the path above is from the
last routed trial.

Not checked in these trials
---------------------------

- DRC, LVS, antennas, IR drop, gate simulation, coverage and mutants of the
  patched top. They belong to the change's whole run.
- The adder was also simulated against the RTL's expression with 400,000
  vectors on the kit's cell models, in a scratch bench that is not part of
  the project. The command's equivalence check is the proof.
