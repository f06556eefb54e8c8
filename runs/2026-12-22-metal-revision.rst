Metal-only revision: STATUS[4] on spare cells
==============================================

The detected change (``eco/detected/rtl.patch``) is made on the base
revision's routed top with its spare cells alone. ``make metal-patch`` runs
``flow/mpd_top/metal_eco.tcl`` on
``build/mpd_top/layout/results/asap7/mpd_top/base/6_final.odb``: it
reconnects pins of seven spare cells, routes again only the nets whose pins
changed, and writes the database that ``make metal-final`` and ``make
metal-gds`` turn into ``build/metal/final.def``, ``final.v`` and
``final.gds`` through the flow's ``metal`` variant. No cell is added,
moved, resized or removed, and all fill stays in place. The figures below
are from the development build at commit e568cfb, whose base top
is the one of release 1.2 (spare clusters, and the last repair on the
routed top). A first build of the revision on an earlier base of the same
day (clusters ``spare_60`` and ``spare_40``, no last repair) is described
where it taught something.

The patch logic
---------------

The spare scan flop holds ``detected`` itself, so its QN gives
``detected_n``, and the next state with the synchronous core reset is::

    kept_n          = (status_write & packet[4]) | detected_n
    detected_next   = ~((conf_valid_n & kept_n) | core_reset)

``STATUS`` reads 0 in bit 4 of the base, so the reply's bit 4 gains one
term in front of ``reply_word[4]``::

    status_detected = ~(address_other | detected_n)
    status_read     = read & status_detected
    reply_word4_d   = reply_word4_d_base | status_read

Two clusters serve it. ``spare_29`` lies among the ``STATUS`` registers,
and its flop sits on ``clknet_leaf_192_clk``, the leaf of ``status[1]`` and
``status[3]``, in its place in the core chain (its QN still drives the next
flop's SI). ``spare_19`` is the cluster nearest ``reply_word[4]`` and takes
only the final OR, 123 um east of ``spare_29``.

.. list-table::
   :header-rows: 1

   * - spare cell
     - cell
     - inputs
     - output
   * - ``spare_29_invx2_0``
     - INVx2
     - A: ``u_config._0068_``
     - ``metal_packet_bit4``
   * - ``spare_29_ao22x1_0``
     - AO22x1
     - A1: ``u_config._0412_``, A2: ``metal_packet_bit4``, B1: flop QN, B2: ``spare_29_hi``
     - ``metal_detected_kept_n``
   * - ``spare_29_aoi21x1_0``
     - AOI21x1
     - A1: ``_0528_``, A2: ``metal_detected_kept_n``, B: ``net14156``
     - ``metal_detected_next``
   * - ``spare_29_sdfhx2_0``
     - SDFHx2
     - D: ``metal_detected_next``; CLK, SE and SI unchanged
     - QN: ``scan_link_16_2469``
   * - ``spare_29_nor2x1_0``
     - NOR2x1
     - A: ``u_config._0126_``, B: flop QN
     - ``metal_status_detected``
   * - ``spare_29_and2x2_0``
     - AND2x2
     - A: ``net8063``, B: ``metal_status_detected``
     - ``metal_status_read``
   * - ``spare_19_ao22x1_0``
     - AO22x1
     - A1: ``metal_status_read``, B1: ``u_config._0146_``, A2 and B2: ``spare_19_hi``
     - ``metal_reply_bit4``, to D of ``u_config.reply_word[4]``

By type the patch uses two AO22x1, one each of INVx2, AOI21x1, NOR2x1 and
AND2x2, and the scan flop (``make metal-spare-check`` lists the seven and
finds every other spare still tied and open). The script finds the
registers by name, checks the drivers of the decode nets, and refuses a
spare cell whose output is already connected.

Nets of the base
----------------

Every synthesis name of the detected change's record holds in this base.
The decodes were traced to the packet registers: ``u_config._0126_`` is the
OR of the six address bits against 0x04, ``u_config._0412_`` its NOR with the
write decode, and ``u_config._0118_`` the read decode (``packet[31:30]`` =
``2'b10`` and ``packet_valid``). ``_2204_`` is not the asserted reset. It
lies an odd number of inversions from the QN of
``u_reset_ctrl.u_core_sync.stage2``, which is high in reset, and it feeds
the replay's reset terms, about 240 um from the ``STATUS`` registers. The
script therefore walks the synchronizer's buffer and inverter tree and
takes the branch of the asserted polarity with a sink nearest the AOI21
(``net14156``, 0.8 um from the gate).

The read decode ``u_config._0118_`` is driven by an INVx1 with two repair
buffers beside it. On the first build here the AND2 took that net itself,
and sign-off's electrical check failed: 0.335 ns of slew at SS on the
spare's pin against the limit of 0.32 ns, and 0.326 ns on one of the
buffers. The script now walks the decode's buffered branches and takes the
one with a sink nearest the gate (``net8063``, 5.6 um away), and the check
passes.

Routing
-------

The incremental router took 18 nets: the six new ones, the two tie nets of
each cluster, the flop's QN, and ``_0528_``, ``net14156``, ``net8063``,
``u_config._0068_``, ``_0412_``, ``_0126_`` and ``_0146_``. The detailed
router ended with 0 violations. ``make metal-layout-diff`` compares the DEF
with the base's:

.. code-block:: text

    cells: 156682 in the revision, 156682 in the base, 0 differ
    nets added: 6 (metal_detected_kept_n metal_detected_next metal_packet_bit4 metal_reply_bit4 metal_status_detected metal_status_read)
    nets removed: 0 ()
    nets with changed pins: 18
    nets with changed wiring: 19, with the layers and vias of the new wiring
    layers and vias of the removed wiring: M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
    layers and vias of the new wiring: M1 M2 M3 M4 M5 M6 M7 VIA12 VIA23 VIA34 VIA45 VIA56 VIA67
    METAL DIFF PASS

The nineteenth net is ``u_config._0044_``, whose pins did not change: the
router moved a piece of it (M1 to M3) to make room. ``metal_status_read``
and ``net8063`` reach M7 on their way east. Only metal and via layers
changed. The check was seen to fail on a copy of the DEF with one fill cell
moved (``METAL DIFF FAIL``, exit 1).

First trial
-----------

The first mapping formed the read term with the cluster's OAI21 as
``~((address_other | detected_n) & read)`` and joined it with an INV and a
NAND2 at the read-back cluster. That is ``~read | (address_is_status &
detected)``, not the complement of the term. The equivalence check caught
it::

    FAIL  equiv        5 of 6 items passed, 67 s
            fail registers: 1 of 6472 registers' next states differ from the synthesised netlist: u_config.reply_word[4]

The NOR2 and AND2 of the state cluster now form the term in its true
polarity, and one AO22 at the read-back cluster adds it to the old data
input.

Sign-off
--------

``signoff/mpd_top_metal.toml`` starts ``[frozen]`` from
``build/mpd_top/final.def`` and keeps ports, pins, pin order, outline,
clock tree, placement and base layers, with no exception. Its goal
``metal_cells`` asks for no cell added, moved, removed or resized. The
development run with every check but DRC (``--record``) ended SIGNOFF
PARTIAL with 29 checks passed and DRC not run; its figures are
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
0, ``metal_cells`` 0 and ``nets_rerouted`` 19. The equivalence proved every
register against ``build/metal/synth.v``, with the spare flop matched to
``u_config.status_detected$_DFF_P_``. The whole run with DRC is the
release's (``runs/2026-12-22-release-1.2.rst``).

.. list-table::
   :header-rows: 1

   * - figure (ps), sign-off
     - base
     - metal-only revision
   * - setup WNS at SS, func / shift
     - +25.9 / +577.9
     - +25.9 / +577.9
   * - hold WNS at FF, both modes
     - +6.9
     - +6.9
   * - power at TT
     - 288.85 mW
     - 288.85 mW

The worst paths of the base are untouched by the patch.

The detected run on the routed tops (``make metal-routed-bench``, slices as
frozen RTL) passed on the earlier build of the revision with
``indication_latency`` 19, and failed on that base with the four refused
``STATUS`` replies, as ``make metal-base-routed-bench`` requires. That
target was seen to fail (make ``Error 1``) when it was given the
revision's netlist, on which the bench printed ``BENCH PASS``. The
sign-off's bench and gate simulation of the revision play the detected run
too.

Not run
-------

- DRC of the revision in the development build; the release run checks it.
- The detected run on the routed netlists of this build's tops
  (``make metal-routed-bench``) was run on the earlier build only.
