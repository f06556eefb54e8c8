Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding was shown with a concrete case worked through the plan, and
the plan and the interface were fixed as listed. Runs are named as in
``tests/cases/README.rst``. The run of the hysteresis change carries its
intended name, and this table is updated when the change's bench lands. A
finding whose cover is a sign-off check names the check.

.. list-table::
   :header-rows: 1
   :widths: 5 20 30 7 23 15

   * - id
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Configuration words break the alignment of the antennas.
     - Every ``fe_clk`` cycle carries a sample. A tagged word without a
       sample position either shifts antenna 0 by one sample for good, or
       leaves antennas 1 to 7 one entry fuller per word until their FIFOs
       overflow after four or five words.
     - high
     - A tagged word keeps its sample position and the slice uses a zero
       sample there. ``rx_valid`` is equal on all antennas.
     - ``config`` (replayed beats around a burst of ten words), ``noise``
   * - R2
     - A reset of one domain lets the two FIFO sides leave reset in any
       order.
     - After a 5 ns ``rst_n`` pulse the read side restarts at pointer 0
       against a live write pointer, pops stale words, then sees the write
       pointer fall back to 0. Each slice pops a different number of false
       samples.
     - high
     - The ingest restart is a handshake. The core side enters reset first
       and leaves only after it has seen, through a synchronizer, the
       front-end side leave.
     - ``reset_core``, ``reset_fe``, and the unit benches
       ``tb/unit/mpd_frame_ctrl_tb.sv`` and ``tb/unit/mpd_slice_ingress_tb.sv``
       (``make unit-benches``, restarts from either pin in mid-traffic)
   * - R3
     - A restart while the metric falls takes the tail of a symbol as a
       peak.
     - ``sr_cca_hold`` falls 200 samples after an h4 boundary. The first
       sample after the restart wins, holds for L samples, and the
       confirmation lands 72 samples late in ``sr_timing`` and the replay.
     - high
     - A hypothesis is armed only after its metric has been below the
       threshold, and a confirming peak must lie strictly inside its
       window.
     - ``cca_hold``, ``restart``
   * - R4
     - Clamping the metric at zero removes the peak.
     - At the paper's SNR weight the expected metric is zero at the
       boundary and negative elsewhere, so after a clamp peak and floor
       both read zero.
     - high
     - The metric stays signed and saturates at 32 bits. The plan
       recommends half of the SNR weight.
     - ``he`` (full weight, negative threshold), ``workload`` (recommended
       weight)
   * - R5
     - A strong packet blocks every weaker packet after it.
     - The winner was cleared only when ``sr_cca_hold`` fell, so after a
       packet at -60 dBm one 12 dB weaker never exceeds the held winner.
     - high
     - The search restarts with winner and peaks cleared whenever a
       confirmation window closes, confirmed or not.
     - ``weaker``
   * - R6
     - The hysteresis change does not fit as first planned.
     - A separate 32-bit add in 250 ps needs about 220 cells, about 320
       with a second register, against 250. ``W + W/8`` wraps at
       ``W = 0xF000_0000`` and lets a far smaller challenger win. Winners
       written before a field change stay unbiased.
     - high
     - The biased value is stored in the winner register, widened by a
       carry bit that blocks every challenger. The add feeds only its data
       input (about 760 ps), so a carry-select adder fits. A new field
       value applies to winners written after it.
     - ``+test=hysteresis`` of the change's bench in its patched copy
       (``make eco-bench``, passes; fails on the frozen RTL, and runs
       after ``weaker`` as ``weaker_hysteresis`` in the change's sign-off),
       near full scale at every setting, exactly on the stored value at
       every setting for both signs, and with the field changed
       mid-packet. The change's cell count and its equivalence proof wait
       for the netlist patch, which is not built yet
   * - R7
     - A core reset makes the detector fire on noise.
     - Threshold and weight reset to zero, so ``M = 2|G|`` passes on every
       sample and noise is confirmed and replayed until software writes the
       registers.
     - medium
     - After a core reset the detector is disabled and the threshold is at
       its maximum.
     - ``reset_core`` (packet left unconfigured)
   * - R8
     - A front-end reset during a replay sends zeros as a good symbol.
     - The fill mask clears and the replay goes on, so beats 1000 to 2559
       carry zeros and end with ``rp_last``. Dropping ``rp_valid`` also
       withdraws an offered beat.
     - medium
     - An ingest restart ends a running replay with an abort beat, an
       offered beat stays until taken (core reset aside), and the fill mask
       applies to the correlator streams only.
     - ``reset_fe`` (beat 1000 waiting with ``rp_ready`` low), and the
       bench's valid/ready assertion in every run
   * - R9
     - Confirmation compares against a peak that is never re-armed.
     - The peak register still holds the first peak, so a second peak 2%
       lower never registers and about half of equal-power symbol pairs
       fail.
     - medium
     - The peak register is reloaded when the first peak is declared, and
       the first peak is kept apart.
     - ``weaker`` (second symbol 0.5 dB below the first)
   * - R10
     - Wire registers break a level-based frame handshake.
     - With a registered availability flag and one wire register each way,
       the top sees a stale flag six cycles after ``fr_go`` and starts a
       second frame before some slices have the sample.
     - medium
     - Each slice pulses ``fr_new`` per sample and the top counts per
       slice, which holds for any register depth.
     - every run, through the replayed samples of all eight antennas
   * - R11
     - ``sr_timing`` as a history index cannot be turned into a time.
     - The index counts from the detector's own reset and no port shows the
       current count, so the controller knows the boundary only to within
       256 samples.
     - medium
     - ``sr_timing`` counts the samples from the confirmed symbol's last
       sample to the completing sample.
     - every run with an indication, against the model
   * - R12
     - The IR-drop split starves the top.
     - Fed at points 50 um apart, the top drops about 2.1% from the SRAMs
       alone and 2.5% to 3.0% with logic, against a share of 2.0%, while a
       slice drops about 0.2%.
     - medium
     - 0.5% for the slice and 2.5% for the top. The plan feeds every M7
       strap at points 50 um apart along it, about 1.6% at the SRAMs'
       density (estimate).
     - sign-off IR check at both levels
   * - R13
     - The latency table left out two waits.
     - Without the wait for the previous frame and the synchronizer spread
       across slices the spare is about 8 cycles, not 10.
     - low
     - The table counts 22 cycles.
     - ``indication_latency`` of every run that indicates, against 30, and
       ``tb/unit/mpd_frame_ctrl_tb.sv`` (frame wait under a spread of one
       cycle, ``make unit-benches``)
   * - R14
     - "From the next frame boundary" means different samples at different
       pipeline stages.
     - A threshold written mid-packet applies to a sample at one stage and
       to the next at another, so the model and the RTL disagree.
     - low
     - Configuration values travel down the pipeline with the frame.
     - ``config`` (threshold writes one sample before a peak and on it)
   * - R15
     - The loop region does not fit the strip.
     - A region of 25 x 25 um is taller than the 20 um strip.
     - low
     - The region is about 30 x 20 um.
     - the placed sequencer region and the top's setup slack
   * - R16
     - East-west routes have no layer over the slices.
     - M7 runs north and south on this kit, so east-west traffic cannot
       cross the slices.
     - low
     - East-west traffic uses the strip, the middle channel and a south
       margin. The combiner's first level sits above each column and the
       ``rx_`` pins are on the slice's south edge.
     - the top's global-route overflow
   * - R17
     - Overwrite detection aliases and replies queue without bound.
     - With 12-bit indices a stall of 25.6 us looks like no overwrite, and
       reads during a stall grow the reply queue.
     - low
     - A sticky flag on 32-bit sample counts, and a reply queue of four
       with a drop count.
     - ``stall`` (30 us stall with ten reads into the full queue)
   * - R18
     - Tie rule across frames.
     - A challenger equal to the winner in a later frame must not take over.
     - low
     - A challenger must be strictly greater, so the incumbent keeps a tie.
     - ``ties``
   * - R19
     - The change adds sinks to the frozen clock tree.
     - The new flops of the hysteresis change count as changes to the
       frozen tree.
     - low
     - They are listed as the change's exceptions to the frozen tree, with
       the reason.
     - the change's frozen check in its own sign-off

Second review
-------------

A second review of the plan worked through the hysteresis change, the north
port budget and the first words after a reset. The outcome column is one
of: fixed in the specification, already handled, not built yet, still open.

.. list-table::
   :header-rows: 1
   :widths: 5 16 26 7 10 21 15

   * - id
     - finding
     - failing case
     - severity
     - outcome
     - fix or reason for none
     - covered by
   * - S1
     - The stored bias stops the winner from following its own peak.
     - Field 1/8. h4 wins with 800 and the register holds 900. h4 then
       rises to 890 and is never rewritten, so its sample stays on the
       earlier value, and h3 at 901 takes over with only 1.2% more than the
       true h4 peak.
     - high
     - fixed in the specification
     - The bias is stored for the challengers' compare only. The incumbent
       keeps the base rule and rewrites the winner whenever its metric
       exceeds its own peak, which is compared beside the loop.
     - ``+test=hysteresis`` in the change's copy (passes), with the
       review's numbers: h4 wins with 800 and rises to 890, h3 at 901 and
       at 1,001 stays out and h3 at 1,002 takes over
   * - S2
     - A negative winner lowers the bar.
     - Threshold -2000, field 1/8. h3 wins with -800, ``W + W/8 = -900``
       lets h4 at -850 win, and the winner then alternates every frame, so
       no first peak is declared.
     - high
     - fixed in the specification
     - The bias is ``|W| >> s``, so it always raises the bar. The cases of
       the change include a negative threshold.
     - ``+test=hysteresis`` in the change's copy (passes), with a negative
       threshold and challengers exactly on the stored value and one above
       it at every field value
   * - S3
     - The north output budget leaves out the clock's insertion delay.
     - The ``sr_`` outputs have 320 ps, while the clock enters on the south
       edge and reaches the north registers through a deep tree.
     - medium
     - already handled
     - Port budgets count from the mean clock arrival at the registers,
       with port registers within 30 ps of it, which is the sign-off
       convention. Chip integration sees the insertion delay in the top's
       timing views.
     - sign-off clocks and sdc checks of ``mpd_top`` in its whole run
       (passed, port registers within 12.7 ps of the mean at SS), and
       ``make top-clock-arrivals``
   * - S4
     - Configuration words sent just after a reset are lost silently.
     - A write sent a few ``fe_clk`` edges after the reset pins rise reaches
       a FIFO that is still in the restart and is dropped without trace.
     - medium
     - fixed in the specification
     - The interface accepts words from the 16th ``fe_clk`` edge after the
       later reset pin rises, and discards them while either pin is low.
     - ``reset_core``, ``reset_fe`` (words while the pin is low, and reads
       on the first accepting edge)

Review of the change as built
-----------------------------

The hysteresis change was reviewed once more as built, with the register
map, the stored value, the carry bit, the netlist patch, the frozen items
and the cell count, against the requirements, the interface and the plan.
The review showed one fault. It had also failed the change's equivalence
check on the same netlist, and was fixed before the change's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 16 26 7 10 21 15

   * - id
     - finding
     - failing case
     - severity
     - outcome
     - fix or reason for none
     - covered by
   * - E1
     - A challenger that the carry bit blocks still takes over the winner's
       hypothesis in the patched netlist.
     - Field 1/8, threshold 255. h3 takes over with m = 2,000,000,000, so
       W passes 2^31 - 1 and the carry bit is set. h4 at 1,000,000,000 is
       armed in the same frame: the frozen compare sees it above the
       wrapped W, the winner's value, valid bit and peak stay, but
       ``winner_hyp`` loads h4.
     - high
     - fixed
     - The frozen netlist forms the take inverted and inverts it for the
       winner's clock gate, and the patch had gone on the inverted output
       only, while ``winner_hyp`` reads the inverted form. The patch now
       drives the inverted take, so loads of both forms see the blocked
       take.
     - the change's equivalence and RTL checks (``winner_hyp[4:0]`` failed
       before the fix), and the full-scale searches of the
       ``weaker_hysteresis`` run in the gate simulation of the patched
       netlist

Detected change
---------------

The detected change (``doc/interface.rst``, section Detected change) was
worked through against the interface, the frozen RTL and the base
revision's routed top of release 1.1 before its patch was written. Each
finding below comes with its case. The outcome column is used as in the
second review.

.. list-table::
   :header-rows: 1
   :widths: 5 16 26 7 10 21 15

   * - id
     - finding
     - failing case
     - severity
     - outcome
     - fix or reason for none
     - covered by
   * - D1
     - A clear that wins over the set loses an indication.
     - ``STATUS`` reads 0x10 and software writes 0x10. A second
       indication is counted in the cycle in which the write applies.
       With the clear taking priority the bit falls, and nothing in
       ``STATUS`` shows the second indication.
     - medium
     - fixed in the specification
     - The set wins, as for bits 3:0. The next state is
       ``(detected and not clear) or counted``.
     - not visible at the ports, since the latency from the completing
       sample to ``DETECTS`` is free. The RTL's next-state form, and the
       equivalence check of the patched top, which is not built yet
   * - D2
     - An indication between a read of ``STATUS`` and its clear is lost
       from the bit.
     - Software reads 0x10, a second indication is counted, and then the
       write of 0x10 applies and clears both.
     - low
     - already handled
     - None in the bit, which only tells that an indication came since the
       last clear. ``DETECTS`` counts every indication, and the interface
       says so.
     - ``detected`` in the change's copy reads ``DETECTS`` beside
       ``STATUS`` (``make metal-bench``, passes)
   * - D3
     - Base cases that read ``STATUS`` after an indication expect other
       values under the change.
     - ``reset_fe`` reads 0x04 on line 5400 in the base revision and 0x14
       under the change, and ``stall`` reads 0x0E on line 7301 (with the
       bench's drop bit) and 0x1E.
     - medium
     - fixed
     - Every case is generated again in the change's copy from the
       changed model, as the hysteresis change does for ``CTRL``.
     - ``reset_fe`` and ``stall`` in ``make metal-bench`` (pass on the
       change, fail on the frozen RTL), and ``detected`` on the frozen
       RTL and its synthesized top (``make metal-base-bench``,
       ``make metal-base-netlist-bench``)
   * - D4
     - The routed top of release 1.1 has no spare cells.
     - The patch needs one flop on a leaf of ``clk``, a scan flop to keep
       full scan, and about three gates. The routed top of release 1.1
       holds 156,879 components, of which 101,997 are decap, 20,938
       filler and 4,282 tap cells, and the rest are the netlist's logic,
       since no stage of its flow placed spare cells.
     - high
     - fixed
     - Both levels now place spare clusters after global placement
       (``doc/spares.rst``), the top's denser in ``u_config``. The
       metal-only revision ``mpd_top_metal`` makes the change on seven of
       them and routes 18 nets again, with every cell, the fill and the
       base layers in place (``runs/2026-12-22-metal-revision.rst``).
     - ``signoff/mpd_top_metal.toml`` (frozen base layers, placement and
       clock tree, equivalence with the changed RTL),
       ``make metal-layout-diff`` and ``make metal-spare-check``

The 1.1 GHz grade
-----------------

A review of a second speed grade of the block, with ``clk`` at 0.909 ns and
the locked limits in ``signoff/mpd_slice_1100.limits.toml`` and
``signoff/mpd_top_1100.limits.toml``, worked the grade's budgets on the
1.0 GHz layouts. The grade is not started, so no finding below has a fix or
a cover yet.

.. list-table::
   :header-rows: 1
   :widths: 5 16 26 7 10 21 15

   * - id
     - finding
     - failing case
     - severity
     - outcome
     - fix or reason for none
     - covered by
   * - G1
     - The top's IR drop exceeds its share at the grade's power.
     - Sign-off draws each slice's power at its centre. SRAMs at 4.4 mW
       take the top from 2.40% to about 2.51%, and 10% more power to
       about 2.64% on ``VDD``, while the slice's own drop reaches about
       0.36%.
     - high
     - open
     - The top's grid is to be designed again for the grade's power, with
       the feed pitch and the shares unchanged.
     - not covered: the grade is not built
   * - G2
     - The north outputs fail at 0.909 ns as well as ``sr_cca_hold``.
     - The outputs keep 909 - 650 - 30 - 97 = 132 ps at SS, while hold at
       FF needs at least 64 ps of the same path, about 141 ps at SS.
     - high
     - open
     - Every north port is to be budgeted together, with a target for the
       top's clock latency at SS derived before the tree.
     - not covered: no ``sr_*`` slack at 0.909 ns has been timed
   * - G3
     - The slow paths lie closer to the period than first listed.
     - The layouts sign off at +31.3 ps (top) and +36.5 ps (slice), about
       -60 and -55 ps at 0.909 ns, and ``scan_in[16]`` into the head of
       chain 16 keeps +31.3 ps flat under the 400 ps functional-mode scan
       budget.
     - high
     - open
     - The list is every endpoint under about 111 ps at 1.0 GHz, from the
       1.0 GHz layouts timed at 0.909 ns before any change.
     - not covered: the starting table has not been made
   * - G4
     - The slice's utilization cannot hold in its outline.
     - The slice routes at 52.60% against 52.5%. Buffering in setup repair
       again and one multiplier stage (about 73 um2) take it to about
       53.1%.
     - medium
     - open
     - The grade's slice aims at 52.5% and may reach 55% after routing,
       with the area of every added stage and buffer class counted.
     - not covered: the grade is not built
