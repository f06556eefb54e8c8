Flat hold of the patched top
============================

Flat timing of the patched top (``make eco-flat-timing``) keeps 0.6 ps of
hold at FF in mode func, against 0.8 ps for the base top. We traced the
worst hold path of both in the release 1.0 build (clean clone of
``74d0a38``), with ``scripts/flat_timing.tcl`` in mode func at FF on each
top's sign-off netlist and parasitics and the slice's. The script now also
prints each clock's reference pin and the worst hold path with its clock
paths expanded.

What sets it
------------

In both tops the worst hold path is the same one: the input
``sr_cca_hold`` into ``u_detect.cca_hold_q``, with a hold budget of 0 ps
against the reference pin of ``clk``. The data path is made of the same
five cells with the same delays in both.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - base top
     - patched top
   * - reference pin of ``clk`` in flat timing
     - ``u_slice3/u_sums.g_hyp[2].g_active.old_e[29]``
     - ``u_slice1/u_replay.cache_data[102]``
   * - launch: clock arrival at the reference pin
     - 271.53
     - 271.37
   * - data path, ``port_buffer_26``, ``sr_cca_hold_delay_0``, ``input302``, ``hold13005``, ``u_detect._0934_``
     - 74.30
     - 74.31
   * - capture: clock arrival at ``cca_hold_q``
     - 332.08
     - 332.15
   * - uncertainty and library hold time
     - 12.94
     - 12.94
   * - slack
     - 0.83
     - 0.58

Flat timing takes the reference pin nearest the mean clock arrival over
every register of the flat netlist. Most of those registers are in the
slices, whose clock arrives earlier than the top's own, so the flat
reference lies at 271 ps. The top's own sign-off, where the slices are macros,
takes its reference among the top's registers at 307 ps, and there the
same path keeps 12.6 ps (base) and 14.6 ps (patched). The capture flop
sits on a leaf 61 ps after the flat reference, and the hold buffers that
the flow put on the input cover that down to under 1 ps.

Whether the patch touches it
----------------------------

No cell of the path, data or clock, is among the cells that the patch
added (``build/eco/patch.txt``), and none was moved, resized or removed.
The 0.25 ps comes from two side effects:

- The 13 registers that the patch adds move the mean clock arrival of the
  flat netlist, and another slice register becomes the reference, 0.16 ps
  earlier.
- The capture clock arrives 0.07 ps later. The load of
  ``clkbuf_6_4_0_clk`` on that branch rose from 16.70 to 16.81 fF after
  the change's routing. The new registers hang on other leaves
  (``clknet_leaf_45_clk``, ``clknet_leaf_116_clk`` and three gated leaves in
  ``u_detect``).

The margin is thin in both revisions and was already listed as an open
point. It is a property of where flat timing anchors the port budget, not
of the patch. The path was read and the layout was left alone.

Commands::

    cd <release clone> && FLAT_MODE=func FLAT_CORNER=FF FLAT_TOP=build/signoff/mpd_top_eco \
      FLAT_SLICE=build/signoff/mpd_slice FLAT_REPORT=flat.txt PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
      <router> -threads 2 -exit scripts/flat_timing.tcl

The base top was traced with the same command on
``build/signoff/mpd_top``, by a scratch copy of the script that adds the
same reports.

Not checked
-----------

- Shift mode has the same 0.6 ps and 0.8 ps at FF; its path was not
  printed separately.
- How much of the 0.11 fF on ``clkbuf_6_4_0_clk`` is wire and how much
  coupling was not split.
