Spare cells
===========

Once a base's masks are made, a late change can only be made in metal. We
therefore place clusters of spare cells in both levels, sized for the small
changes that this block is likely to see: a status or configuration bit, a
changed condition in the sequencer, an extra qualifier in the replay
control. A change that needs a gate or a register then reconnects spares
and is routed again, and no base layer changes.

Cluster contents
----------------

Every cluster holds the same cells, all RVT, the flavor of the registers
and the clock tree.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``INVx2``
     - 2
     - inversions, and the select of a multiplexer
   * - ``NAND2x1``
     - 2
     - decodes, gating
   * - ``NOR2x1``
     - 2
     - decodes, clears
   * - ``AOI21x1``
     - 1
     - set/hold terms of sticky bits
   * - ``OAI21x1``
     - 1
     - enables with a clear
   * - ``AO22x1``
     - 1
     - 2-input multiplexer with one inverter, read-back paths
   * - ``XNOR2x1``
     - 1
     - compares, parity
   * - ``AND2x2``
     - 1
     - synchronous reset of the spare register
   * - ``SDFHx2``
     - 1
     - the project's scan register
   * - ``TIELOx1``
     - 1
     - drives every spare input of the cluster
   * - ``TIEHIx1``
     - 1
     - a constant 1 for a change that needs one

The library has no multiplexer cell, so the ``AO22x1`` and one inverter
make the 2-input multiplexer. The registers of this design reset
synchronously through their data input, and ASAP7 has no scan register with
an asynchronous reset, so the spare register is the same ``SDFHx2`` that
every register uses, and its reset is made with the cluster's ``AND2x2``.
A cluster occupies 5.78 um of one row (1.56 um2).

Connections
-----------

- Every input of a spare gate is on the cluster's tie-low net
  (``spare_<n>_lo``), and every output is open.
- The spare register's data input is on the same net. Its clock pin joins
  ``clk`` before the tree is built, so the tree builder puts it on the
  nearest leaf of ``clk``. It is stitched into its chain with the other
  registers (after global placement, and again by clock leaf after the
  tree in the slice), so the scan shift check flushes it like any
  register.
- No chain starts or ends on a spare register. Its data input is tied low,
  and the kit conditions the scan input's setup and hold checks of
  ``SDFH`` on the data input and the shift enable, so at a chain's scan
  port a spare register makes the port's check differ between the
  functional and the shift mode, and with it the level's two timing views
  (5.6 ps at SS on ``scan_in[16]`` in release 1.2, whose chain 16 started
  on ``spare_47_sdfhx2_0`` and ended on ``spare_57_sdfhx2_0``). From
  release 1.3, ``flow/mpd_top/chain_ends.tcl`` moves, on the routed top, the
  chain's register nearest to the scan port in front of the head spares
  and behind the tail spares; the slice's chains start and end on logic
  registers already.
- Every spare and both tie nets are ``dont_touch`` from placement on, so no
  repair or sizing step changes them. The register is released only while
  the tree is built and while the top buffers its scan ports, because the
  tree builder and the port buffering must connect its pins.

Placement
---------

The clusters are placed after global placement, where the logic has
settled, and legalized with it. Three rules place them, in this order:

1. One cluster at the centroid of the cells of every square tile of side
   ``SPARE_TILE`` that holds at least ``SPARE_MIN_CELLS`` cells.
2. More clusters on 10 um tiles in the modules where late changes are most
   likely: the configuration and status registers (``u_config``), the
   sequencer (``u_detect.u_sequencer``) and the replay control
   (``u_replay`` and its reply queue, without the FIFO, the skid buffer and
   the relays) at the top, and the slice's replay control (``u_replay``).
3. A cluster at each cell that would otherwise lie farther than
   ``SPARE_REACH`` from every cluster, farthest first.

The top's logic lies in the channels between the slices and along the die's
edges, where tiles hold few cells, so the top uses large tiles and relies on
the reach rule to cover the channels. The slice's logic fills the rows
beside its SRAMs, so small tiles cover it.

.. list-table::
   :header-rows: 1

   * - level
     - tile
     - least cells
     - reach
     - clusters (rule 1, 2, 3)
   * - ``mpd_slice``
     - 22 um
     - 100
     - 40 um
     - 25 (22, 3, 0)
   * - ``mpd_top``
     - 50 um
     - 150
     - 50 um
     - 77 (27, 19, 31)

The reach holds at global placement. Cells that the clock tree and the
repairs add later can lie a little farther, so the routed check allows
10 um more.

Area
----

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area
     - share of the logic's cell area
     - farthest logic cell after routing
   * - ``mpd_slice``
     - 25
     - 350
     - 39.0 um2
     - 0.95%
     - 45.1 um
   * - ``mpd_top``
     - 77
     - 1,078
     - 120.1 um2
     - 2.6%
     - 54.3 um

Spare cells are counted apart from the logic in every cell count. They are
neither logic nor padding towards the estimate of placed cells.

In the slice the spares' area had to be found elsewhere, since the routed
utilization stood at 52.4% against the limit of 52.5%. Setup repair after
the clock tree now sizes cells, swaps pins and thresholds and removes
buffers, but adds none. With buffering it drew 671 buffers against an
estimate 132 ps short, and 28 um2 more than without.

Using the spares
----------------

A metal-only change reconnects spare pins from the tie nets to functional
nets, routes the touched nets again and leaves every cell, the fill and the
base layers in place. Its sign-off configuration freezes placement and base
layers against the base's routed database and proves the result equivalent
to the changed RTL. A functional ECO with new cells may use spares in place
of new cells as well.

The check ``scripts/spare_cells.py`` (``make slice-spare-check``,
``top-spare-check``, ``eco-spare-check``, run by the own checks) reads a
routed level and fails when a cluster differs from the table above, when a
spare that a revision does not list is connected to logic, when a spare
register is off the clock tree or its chain, or when a logic cell lies
beyond the reach limit.
