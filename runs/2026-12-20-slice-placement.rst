Slice placement, first runs
===========================

We took the slice RTL with ``MUL_PIPES`` = 2 through synthesis, floorplan,
global and detailed placement. Synthesis gives 22,367 cells, 5,770 of them
registers, and 3,386 um2 of cell area beside the four banks (5,618 um2). The
sizing study at the accepted pipe counts:

.. list-table::
   :header-rows: 1

   * - ``MUL_PIPES``
     - cells
     - registers
     - area with SRAMs (um2)
   * - 1
     - 16,264
     - 4,525
     - 8,059
   * - 2
     - 22,367
     - 5,770
     - 9,004
   * - 3
     - 26,886
     - 6,303
     - 9,640

The placed slice holds 23,741 cells without taps and SRAMs (26,384 with its
2,643 taps), near the estimate of 28,000.

Outline
-------

The first run sized the core for 8% of growth after synthesis and came out
at 54% (9,728 of 18,074 um2, core 184.41 x 98.01 um). Scan flops, taps and
repair buffers added 17% to the cell area, not 8%. We set the growth to 17%
in ``outline.tcl``, and the core became 190.57 x 98.01 um at 52.2%.

The same run left both side strips empty. Each stream reads all four banks,
so the placer draws the history logic to the centre, and the outer banks'
pins are reached over the SRAMs on M5 and M6. We kept the back-to-back pairs
and cut the strips to 17 um (15 um of rows and the 2 um keep-out), which
still gives every row its taps and leaves room for the outer banks' input
drivers and hold buffers.

With the narrower strips ``place_macro`` moved the first bank 20 nm onto its
pin track, and the mirrored bank then overlapped it, which stopped the macro
placement step. The script now starts each mirrored bank one site past the
edge where its partner actually ends.

Keep-outs
---------

Global placement ignores the row cuts around the banks, and the floorplan
check found 29 cells of the global placement inside the 2 um keep-outs, 3 of
them over an SRAM. A hard placement blockage now covers each bank with its
keep-out. Global placement still lets a few cells overlap it before
legalization, so the check judges the blockages and row cuts on the global
placement and the cells themselves on the detailed placement, where none is
inside.

Timing
------

The placed slice misses setup in func by 13.9 ps. Every failing path starts
at ``rst_n``, which has 700 ps outside and reaches several hundred reset
flops through the port buffer and four more buffers and inverters::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: fill[9]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
       700.0  700.0 ^ input external delay
        24.8  797.8 v rebuffer1489/Y (BUFx6f_ASAP7_75t_SL)
        99.2  897.0 v rebuffer1756/Y (BUFx3_ASAP7_75t_SL)
                             928.3   data required time
                            -942.2   data arrival time
                             -13.9   slack (VIOLATED)

The ten worst endpoints are ``fill``, ``u_ingress.announced_bin`` and
``u_replay.hr_data``, all behind ``rst_n``. The plan registers every slice
port on both sides, and ``rst_n`` is not registered at the slice's edge yet;
a register there would give the tree a whole cycle. Apart from ``rst_n`` the
worst path has positive slack. The crossings meet their 1 ns bound with
501 ps to spare.

.. list-table::
   :header-rows: 1

   * - run
     - utilization
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - first placement
     - 54%
     - +1.0
     - 0
     - +20.0
   * - outline and side strips
     - 52.2%
     - +10.8
     - 0
     - +20.4
   * - keep-out blockages
     - 52.1%
     - -13.9
     - -87.4
     - +16.8

The change from +10.8 to -13.9 ps rests on the placement of the reset tree
alone. Repair after the clock tree has not been run on it.

Registered reset
----------------

The RTL now registers ``rst_n`` at the slice's edge, and the FIFO head is
taken only once the synchronized write pointer has announced it. We ran
synthesis and placement again on it. Synthesis gives 22,400 cells and 5,763
registers. The placed slice holds 23,681 cells beside its four banks and
2,643 taps, in 9,731 um2 (52.0%).

Every failing path of the last run started at ``rst_n``. Those paths now end
on the new register, and the worst setup path is inside a multiplier, at
+44.1 ps::

    Startpoint: g_mult[0].u_mult.b_i[1]$_DFF_P_
    Endpoint: g_mult[0].u_mult.qi[21]$_DFF_P_
    worst slack max 44.1
    worst slack min 22.5
    tns max 0.0

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - utilization
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - keep-out blockages
     - 23,741
     - 52.1%
     - -13.9
     - -87.4
     - +16.8
   * - registered reset
     - 23,681
     - 52.0%
     - +44.1
     - 0
     - +22.5

Checks
------

- The placement gate (check_setup, macro legality, VDD and VSS in one piece)
  passes on the global placement.
- The equivalence check proves the globally placed netlist, scan swapped and
  stitched, equal to the RTL with ``scan_en`` at 0 and the scan outputs
  removed, in about 40 s.
- The early sign-off run on the global placement gives SIGNOFF PARTIAL, with
  lock, placement (taps), exceptions, constrained and sdc passing in both
  modes.
- The floorplan check passes on both placements: chain 0 holds 5,489 flops
  on ``clk`` and chain 1 281 on ``fe_clk``.
- SLVT is 5.1% of the placed cells (1,218 of 23,741), all from repair.

Each gate was seen to fail once on a bad input:

- check_setup on an earlier version of the constraints, whose false path
  from the scan inputs left the first flop of each chain unconstrained;
- the constraint reading on an SDC copy that names a port that does not
  exist;
- the macro check on a copy of the database with bank 1 moved onto bank 0;
- the supply check on a globally placed database checked as if legalized,
  where the cells are cut off from the rails;
- the equivalence check on a bring-up netlist, which ended with no answer
  (exit 2);
- the floorplan check on the placed DEF with bank 1 turned to R0.

In shift mode the placed slice has +501 ps of setup, where the crossing
bound is the tightest, and +16.8 ps of hold, under ideal clocks.

We also ran sign-off's logic checks on the detailed placement
(``-D layout=placed``). size, structure, equiv and rtl pass; rtl rests 410 of
18,034 compare points (the multipliers' partial products) on random cycles.
crossings passes the Gray pointers and the overrun flag and fails the FIFO
words as qualified::

    fail qualified/u_ingress.g_entry[*].word: g_mult[0].u_mult.a_i[0] takes
    u_ingress.g_entry[*].word with no select, enable or clock gate that follows
    from a listed synchroniser out of fe_clk

The words are popped on ``fr_go``, which the top returns after counting
``fr_new``, so their qualification passes through the level above, where the
slice's netlist cannot show it. Gating the pop inside the slice with the
announced count (``read_bin != announced_bin``, which the RTL already
asserts) would make it visible. The entry stays as qualified until then.

Not run yet: the clock tree, routing, extraction and the whole sign-off run,
so hold at the fast corner, clock skew, IR drop and DRC are unchecked.
