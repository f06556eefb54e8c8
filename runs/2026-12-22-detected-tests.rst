Detected run of the metal-only revision
=======================================

The detected change (``doc/interface.rst``, section Detected change) adds
the sticky bit ``STATUS[4]`` to the base revision. Its RTL patch
(``eco/detected/rtl.patch``) touches ``rtl/mpd_config.sv`` only, and its
tests patch (``eco/detected/tests.patch``) brings the model's switch, the
``detected`` case and its joined run ``weaker_detected``. Both apply to a
copy of the frozen files in ``build/metal/tree`` (``make metal-tree``).
All runs below are from the files of this record's commit, with the
frozen RTL of ``b9b5990``.

The patch logic
---------------

The bit is a register of its own, ``u_config.status_detected``, so the
four ``u_config.status[3:0]`` registers keep their names. Synthesis of the
patched copy names it ``u_config.status_detected$_DFF_P_``. Its next state,
with the module's synchronous core reset, is::

    detected_next = core_rst_n & (conf_valid | (detected & ~(write_status & packet[4])))
    write_status  = packet_valid & (packet[31:30] == 2'b01) & (packet[29:24] == 6'h04)

``conf_valid`` is the input of ``u_config`` that also counts ``DETECTS``,
and ``packet`` is the configuration word register. The reply register
``reply_word`` loads ``{2'b10, address, read_value}`` when ``read`` is
high. Its bit 4 reads 0 for ``STATUS`` in the base revision, so the read
back adds one term to the present data input of that bit alone::

    reply_word4_next = reply_word4_next_base | (read & address_is_status & detected)

The patch therefore needs one flop, an AND-OR for the next state with the
reset, and an AND3 and an OR2 in front of ``reply_word[4]``. The nets it
taps in the frozen top, named as in its synthesized netlist, which is
byte for byte the one in release 1.1's build (SHA-256 ``60441738...4587``):

.. list-table::
   :header-rows: 1

   * - signal
     - net
     - note
   * - indication counted by ``DETECTS``
     - ``_0528_``
     - inverted output of ``u_detect.conf_valid$_DFF_P_``
   * - ``STATUS`` write decode
     - ``u_config._0412_``
     - NOR2, high on a write to address 0x04
   * - write data bit 4
     - ``u_config._0068_``
     - inverted output of ``u_config.packet[4]$_DFFE_PP_``
   * - core reset
     - ``_2204_``
     - from ``u_reset_ctrl.u_core_sync.stage2``; it lies an odd number
       of inversions from the synchronizer's ``QN``, so it is high while
       the core reset is released (the first version of this table had the
       polarity the wrong way round, and the metal-only patch walks the
       reset tree from the synchronizer instead)
   * - address decode
     - ``u_config._0126_``
     - OR3, low when the address is 0x04, shared by read and write
   * - read decode
     - ``u_config._0118_``
     - high on a read packet
   * - data input of ``reply_word[4]``
     - ``u_config._0146_``
     - output of OAI21 ``u_config._0573_``

The routed netlist of release 1.1 keeps these drivers and names, but its
repair split the high-fanout ones (``_0528_``, ``_2204_``,
``u_config._0118_``) into buffered branches, so the patch must take the
branch nearest ``u_config``. The flop joins the leaf of the ``STATUS``
registers (``clknet_leaf_107_clk`` in release 1.1) and, for full scan,
must be a scan flop stitched into the top's core chain. The routed top of
release 1.1 has no spare cells (``doc/design_review.rst``, D4), so the
revision could not be built metal-only on that database. The base of this
release places spare clusters (``doc/spares.rst``), and the revision is
recorded in ``runs/2026-12-22-metal-revision.rst``.

What the run covers
-------------------

``detected`` has 4,000 lines and two h1 packets at 25 dB SNR with the
threshold and weight of ``weaker``. It reads ``STATUS`` before any
indication, after a front-end reset that aborts the first replay (bit 4
with ``aborted``), after a write of 0x0F (bit 4 stays), after a write of
0x10 (cleared), after the second indication, after a one-line front-end
reset (kept) and after a 30-line core reset (cleared), with ``DETECTS``
beside it. ``tests/cases/README.rst`` (section The detected run) lists
every read with the value of each revision. The generator refuses the
case unless every read gives both listed values in the model, and
``tests/test_model.py`` shows that refusal on a plan whose base value was
changed. A set and a clear in the same cycle are not in the run, because
the contract leaves the latency to ``DETECTS`` free and the model refuses
a ``STATUS`` write within that window.

The change's sign-off may have at most twelve bench runs, so its
``design.json`` names ``weaker_detected`` in place of ``weaker``, as the
hysteresis change does. ``make metal-bench`` still runs the twelve base
runs and ``detected`` on their own.

Fails on the base revision, passes on the change
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - command
     - frozen revision
     - change
   * - ``detected`` on the RTL
     - ``make metal-base-bench``, ``make metal-bench``
     - fails, 4 errors
     - passes
   * - ``detected`` on the synthesized top, slices as RTL
     - ``make metal-base-netlist-bench``, ``make metal-netlist-bench``
     - fails, 4 errors
     - passes
   * - ``reset_fe``, ``stall``, ``weaker_detected`` on the RTL
     - the simulator in ``build/metal/base``, ``make metal-bench``
     - fail, 3, 2 and 4 errors
     - pass
   * - the model's tests of the copy
     - ``make metal-tests``
     -
     - 86 passed

On the frozen RTL the run reads ``aborted`` without bit 4, and the bit
never shows::

    BENCH FAIL: reply 1 (read on line 2047): 84000004, expected 84000014 (at 12806501)
    BENCH FAIL: reply 3 (read on line 2058): 84000000, expected 84000010 (at 12875501)
    BENCH FAIL: reply 5 (read on line 3628): 84000000, expected 84000010 (at 22687501)
    BENCH FAIL: reply 7 (read on line 3654): 84000000, expected 84000010 (at 22850501)
    FIGURE indication_latency 19
    BENCH FAIL: 4 errors

The synthesized frozen top (``make top-synth``, 18,170 cells, 6,400
registers) gives the same four lines. The patched copy's top (``make
metal-synth``, 18,082 cells, 6,401 registers) passes with
``indication_latency`` 19. Both netlist runs start from unknown flops with
the kit's cell models, and the slices are the frozen RTL.

``make metal-base-bench`` and ``make metal-base-netlist-bench`` pass only
when the bench ran to its end and refused a ``STATUS`` reply. Each was
seen to fail on a bad input: with the patched ``mpd_config.sv`` in place
of the frozen one, and with the patched top's netlist in place of the
frozen one, the bench printed ``BENCH PASS`` and make stopped with
``Error 1``.

The sign-off command's design and bench checks were run on
``build/metal/design.json`` with a configuration that names only that
file and the two macros, kept outside the repository, since the change's
own configuration is not written yet::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 27 s
    figures: bench_replay_cycles=2560 bench_indication_latency=22

Its ``bench/runs`` item reads ``12 runs (at most 12)``, every run passed
(``weaker_detected`` included), and ``rtl_simulation_s`` was 18.2 s
(24.8 s in an earlier run of the same files). ``make ci-metal`` builds the copy and plays
``detected`` on the change and on the frozen RTL, in 43 s from an empty
``build/metal``.

Not checked
-----------

- A set and a clear in the same cycle, which only the next-state form
  above and an equivalence check of the patched top can cover. No
  equivalence check, netlist patch, layout or sign-off of the revision
  was run, since no spare cells exist to patch.
- The netlist runs use the synthesized top with the slices as RTL, not
  the routed netlists, and only the ``detected`` run.
- Coverage and mutants of the change were not run.
