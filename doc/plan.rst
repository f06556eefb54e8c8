Plan of the mid-packet detector
===============================

The detector finds OFDM packets that are already in progress, without their
preamble. The access point uses it to decide on spatial reuse. It listens
to eight antennas at 160 Msps. For each sample and each of five
guard-interval hypotheses it correlates the sample with the one a symbol
length N earlier, sums that product over a window of L samples and
subtracts an energy term weighted by the SNR. This is the timing metric of
"On Synchronization in OFDM Systems Using the Cyclic Prefix" (van de Beek,
Sandell and Borjesson, section 3, equations 4 to 6). We add the correlation
and energy sums of the eight antennas before the metric is formed. The
metric peaks at the last sample of a symbol, and the phase of the summed
correlation there gives the carrier frequency offset.

A peak is taken as a candidate once it has held for L samples, and it is
confirmed by a second peak one symbol later. The detector then pulses the
early indication on the north edge and replays the confirmed symbol from
all eight histories to the FFT on the east edge.

The design has two levels:

- ``mpd_slice``, the hardened antenna slice, is placed eight times
  (``u_slice0`` to ``u_slice7``). It holds the ingress FIFO, a history of
  4,096 samples in four SRAMs and the correlator with its window sums.
- ``mpd_top`` holds the slices and a strip of logic along its north edge:
  reset controller, frame controller, combiner, metric, sequencer, CORDIC,
  replay and configuration registers.

Ports, registers, hypotheses and the behaviour seen at the ports are
specified in "Interface of the mid-packet detector". This document derives
the sizes and margins behind that contract, and the floorplan, clocking and
power grid of both levels.

Frames and slots
----------------

The core clock ``clk`` runs at 1.0 GHz and each antenna delivers a sample
every 6.25 core cycles. We handle one sample position of all eight antennas
in a frame of six core cycles, the longest whole number of cycles that
keeps up with the front end. The five hypotheses pass the combiner, metric
and sequencer in fixed slot order, h0 first, one a cycle, and the sixth
cycle is free.

A slice needs seven products a frame:

- two entering products of the new sample, at lags 512 and 2,048. The
  lag-512 product serves h0 and h1, and the lag-2,048 product serves h2 to
  h4.
- five leaving products, one for each hypothesis, of the sample that leaves
  its window in the next frame. These need only history samples and can take
  any free slot of the current frame.

Each multiply pipeline accepts one pair a cycle, and a frame offers
``MUL_PIPES`` x 6 slots.

.. list-table::
   :header-rows: 1

   * - ``MUL_PIPES``
     - slots a frame
     - products a frame
     - spare slots
     - hypotheses
   * - 1
     - 6
     - 6
     - 0
     - h1 to h4 (h0's sums stay zero)
   * - 2 (planned)
     - 12
     - 7
     - 5
     - h0 to h4
   * - 3
     - 18
     - 7
     - 11
     - h0 to h4

The slot schedule below gives the edge, counted from the one at which the
slice samples ``fr_go``, at which a pipeline takes its operands. "In" is an
entering product and "out" a leaving product for the next frame.

.. list-table::
   :header-rows: 1

   * - edge
     - ``MUL_PIPES`` = 1
     - ``MUL_PIPES`` = 2, pipes 0 and 1
     - ``MUL_PIPES`` = 3, pipes 0, 1 and 2
   * - 1
     - in, lag 512
     - in, lag 512 and in, lag 2,048
     - in, lag 512 and in, lag 2,048
   * - 2
     - in, lag 2,048
     - out h0 and out h2
     - out h0, out h2 and out h4
   * - 3
     - out h1
     - out h1 and out h3
     - out h1 and out h3
   * - 4
     - out h2
     - out h4
     -
   * - 5
     - out h3
     -
     -
   * - 6
     - out h4
     -
     -

With one pipeline the lag-2,048 product starts a cycle later. It feeds only
h2 to h4, whose sums leave the slice two to four cycles after those of h0,
and the slice latencies in the interface hold for all three values of
``MUL_PIPES``. The last leaving product is ready by edge 9, in time for the
next frame, whose ``fr_go`` comes six edges after this one at the earliest.

Throughput margin
~~~~~~~~~~~~~~~~~

Frames can start 6 cycles apart while samples arrive 6.25 cycles apart on
average. The frame controller thus has a quarter of a cycle in hand for each
sample (4%). This margin has three uses:

- The cycle in which the last slice shows a sample varies by at most one
  cycle around its ideal arrival. Any k consecutive samples then span at
  least 6.25k - 1 cycles, which is not less than 6k - 1. A frame can
  therefore start at most one cycle late for its sample, and the delay does
  not build up.
- The front-end clock can run up to 4% fast against the core clock before
  frames fall behind.
- The ingress FIFO stays nearly empty. The table traces the longest time for
  which an entry looks occupied from the write side.

.. list-table::
   :header-rows: 1

   * - step
     - ns
   * - write pointer into the core domain (part cycle and two flops)
     - 3
   * - ``fr_new`` register
     - 1
   * - synchronizer spread across slices
     - 1
   * - top count and ``fr_go`` register, with the wait for the previous frame
     - 2
   * - ``fr_go`` reaches the slice
     - 1
   * - pop into the sample register
     - 1
   * - read pointer into the front-end domain (part cycle and two flops, 6.25 ns each)
     - 18.75
   * - total
     - 27.75

That is 4.4 front-end periods. At most 5 of the 8 entries are in use and
3 are spare. An overrun can only follow a stopped or much slower core clock.

History banks
-------------

The history of a slice is four single-port banks of 256 words of 128 bits.
A word holds four consecutive samples, and the banks hold 4,096 samples
(25.6 us). Words are interleaved over the banks:

- bits 1:0 of the sample index select the sample within the word
- bits 3:2 select the bank
- bits 11:4 select the row

Interleaving spreads the replay, which reads consecutive samples, evenly
over the banks. With whole banks of 1,024 samples a replay would hold one
bank for 1,024 cycles and starve all correlator streams in it.

Three clients use the banks:

- **Correlator streams.** The products read ten delay streams, at 64, 128,
  256, 512, 576, 640, 2,048, 2,176, 2,304 and 2,560 samples (L and N + L of
  the five hypotheses, and the two lags). In frame n the leaving products
  read sample n + 1 - D and the entering products sample n - D, one
  position a frame for each use. A stream keeps its current word and
  prefetches the next one as soon as it moves into a new word.
- **History write.** The new samples are gathered into a word, which is
  moved into a write register when its fourth sample arrives and written
  once in four frames.
- **Replay reads.** The replay requests one sample a cycle from each slice.
  The slice keeps the last word it read for the replay, and a replay of
  consecutive samples reads a bank once a word.

A per-bank arbiter serves the replay first, then the write, then the
prefetches. The replay therefore never waits, which keeps the fixed replay
latency of four edges.

Every delay is a multiple of 16 samples, which is one turn of the four
banks. Within each group of four frames all ten streams therefore move into
a new word of the same bank (the entering streams one frame after the
leaving ones), and all ten prefetches go to that bank. This is the worst
case, and we count it. A stream moves again four frames later, which gives
each prefetch 24 cycles at the shortest frame spacing. A bank read takes two
cycles from the request to the data register (estimate, from the SRAM's
typical-only model). A prefetch must therefore be issued within 22 cycles.
We count all ten against the earlier deadline of the leaving streams. The
write of the same window goes to the bank two after the prefetched one, and
we count it in the worst bank anyway.

A replay of consecutive samples reads each bank once in 16 cycles, at most 2
of any 22 cycles of one bank, and 3 where it jumps to a new start. To stay
safe against any order of requests we also count the replay without its
word, one bank read per request. It then holds each bank for four cycles out
of 16, at most 8 of any 22.

.. list-table::
   :header-rows: 1

   * - demand on the worst bank in one window of 22 cycles
     - with the replay's word
     - one read per request
   * - replay reads
     - 3
     - 8
   * - history write (counted here although it falls in another bank)
     - 1
     - 1
   * - prefetches of the ten streams
     - 10
     - 10
   * - total
     - 14
     - 19
   * - available
     - 22
     - 22
   * - margin
     - 8
     - 3

The write waits at most four cycles behind a replay run, well inside its
24 cycles. The youngest stream reads 64 samples (16 words) behind the
newest sample. No stream can therefore read a word that is still waiting
to be written. ``MUL_PIPES`` does not change the count, because products
read the stream registers and not the banks.

The history depth also covers the replay. At the completing sample the
oldest sample of an h4 replay is at most L/2 + N + L - 2 = 2,814 samples
old, plus a few samples of indication latency. A stall of 5 us adds 800
samples, which stays below the abort age of 4,000. The 96 samples from
there to the history depth of 4,096 cover the read path.

Word widths and rounding
------------------------

Samples have signed 16-bit parts. Products and energy terms drop three LSBs
so that each window sum fits in 40 bits at the longest window, L = 512.

.. list-table::
   :header-rows: 1

   * - quantity
     - largest magnitude
     - bits
   * - sample part
     - 2^15
     - 16, signed
   * - product part, after the shift
     - 2^31 / 8 = 2^28
     - 30, signed
   * - energy term, after the shift
     - 4 x 2^30 / 8 = 2^29
     - 30, never negative
   * - correlation sum of a slice, L = 512
     - 512 x 2^28 = 2^37
     - 39, signed, carried in 40
   * - energy sum of a slice, L = 512
     - 512 x 2^29 = 2^38
     - 40, signed
   * - correlation sum of eight slices
     - 2^40
     - 42, signed, carried in 43
   * - energy sum of eight slices
     - 2^41
     - 43, signed
   * - raw metric
     - below 2^42 when reached from samples
     - 47, signed
   * - metric ``M``
     - saturated
     - 32, signed

Without the shift the energy sum of a slice would reach 2^41 and need 42
bits. The arithmetic shift rounds towards minus infinity, which biases each
term by half an LSB of the shifted value on average. That is far below the
noise of any signal the detector can find.

The raw metric is carried in 47 bits, which holds any value of the 43-bit
inputs with room to spare. From real samples the magnitude term stays below
1.068 x 2^41 and the energy term below 2^41. The shift of 6 then maps raw
values up to 2^37 onto the 32-bit metric, and larger ones saturate.

Magnitude approximation
~~~~~~~~~~~~~~~~~~~~~~~

The magnitude ``u + v/4 + v/8`` lies between 0.972 and 1.068 times the
true magnitude of the summed correlation. The low end is reached at equal
parts (phase near 45 degrees) and the high end where v = 0.375u. We call
this factor k below.

Recommended energy weight
~~~~~~~~~~~~~~~~~~~~~~~~~

Let P_s and P_n be the signal and noise power per sample and antenna, and
w = SNR / (SNR + 1) = P_s / (P_s + P_n) the SNR weight of the reference
paper.
Each product term carries 1/8 of a x conj(b), and eight antennas add up. At
the true boundary the expected sums are:

- summed correlation magnitude: L x P_s
- summed energy: 2L x (P_s + P_n)

With ``rho`` the value of ``RHO`` divided by 256, the expected raw metric at
the boundary is therefore 2L (P_s + P_n) (k w - rho).

- At rho = w and k = 1 the expected peak is zero, and where samples are
  uncorrelated the metric is about -rho x 2L (P_s + P_n), which is
  negative. A metric clamped at zero would lose the peak (finding R4), and
  with k = 0.972 even the signed peak falls below zero.
- At rho = w/2 the expected peak is at least 2L P_s (0.972 - 0.5), about
  0.94 L P_s, and the metric stays positive within about L/2 samples of the
  boundary.

We therefore recommend half of the SNR weight,
``RHO = round(128 x SNR / (SNR + 1))``. The full weight is
``round(256 x SNR / (SNR + 1))``, capped at 255 by the 8-bit field.

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - w
     - ``RHO`` at the full weight
     - recommended ``RHO``
   * - 0
     - 0.500
     - 128
     - 64
   * - 3
     - 0.666
     - 171
     - 85
   * - 6
     - 0.799
     - 205
     - 102
   * - 10
     - 0.909
     - 233
     - 116
   * - 15
     - 0.969
     - 248
     - 124
   * - 20
     - 0.990
     - 253
     - 127
   * - 30
     - 0.999
     - 255 (capped)
     - 128

At the recommended weight the h4 peak saturates the metric only when the
signal on all eight antennas is above about -10 dBFS RMS per component
(estimate, with k at its high end). That is above the level at which a
front end holds OFDM to avoid clipping. Should it happen, several samples
tie at the maximum and the tie rule takes the first of them.

Indication latency
------------------

The early indication must leave at most 30 core cycles after the completing
sample leaves the ingress synchronizer, slot wait included. The plan uses
22 cycles and leaves 8 for wire registers that placement may call for.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - total
   * - slice registers ``fr_new``
     - 1
     - 1
   * - synchronizer spread across slices
     - 1
     - 2
   * - top counts and registers ``fr_go``, with up to one cycle for the previous frame to end
     - 2
     - 4
   * - ``fr_go`` reaches the slices
     - 1
     - 5
   * - FIFO head into the sample register
     - 1
     - 6
   * - entering products, three stages
     - 3
     - 9
   * - window sums updated
     - 1
     - 10
   * - slice output register (h0 first)
     - 1
     - 11
   * - channel register towards the strip
     - 1
     - 12
   * - combiner tree
     - 2
     - 14
   * - metric
     - 2
     - 16
   * - slot wait (h4 is four slots after h0)
     - 4
     - 20
   * - sequencer decision
     - 1
     - 21
   * - indication register at the north edge
     - 1
     - 22

The table counts from the first slice whose synchronizer shows the
completing sample. The interface counts from the last slice, which can only
shorten the figure. The six cycles from the FIFO head to the slice output
register are the slice's fixed latency from ``fr_go`` to the sums of h0.

As built, the combiner has a third level (the west and east pairs of
columns), which makes the count 23 by this table. The bench measures at most
22 cycles from the last slice's synchronizer (run ``workload`` and the other
indicating runs), inside the limit of 30.

Winner loop
-----------

The sequencer's shared winner is the one loop that must close in a single
cycle, since the next slot compares against the value written in this one.
The loop contains:

- the winner register (value ``W``, hypothesis ``wh`` and valid bit)
- the signed 32-bit compare of the slot's metric with ``W``
- the take-over decision, which joins that compare with ``wh = h`` and with
  bits that come from registers (armed, metric above the threshold, metric
  above the peak of its hypothesis)
- the select and write-back of the winner register

The per-hypothesis state read, the threshold compare and the peak compare
start from registers and run beside the loop. The winner's sample ``wn`` is
written in the loop but read only by the first-peak check after the last
slot.

.. list-table::
   :header-rows: 1

   * - item at SS, 0.63 V, 100 C
     - ps
   * - clock period
     - 1,000
   * - setup uncertainty
     - -30
   * - setup of an LVT scan flop
     - -24
   * - left for clock-to-Q, logic and wire after the 5% late derate
     - 946
   * - the same before the derate (946 / 1.05)
     - 901
   * - clock-to-Q of an LVT scan flop
     - -80
   * - logic and wire
     - 821

The flop figures are read from the kit's SS Liberty at 20 ps slew and a
light load, and the result is an estimate. The launch and capture flops of
the loop share one clock leaf, where the clock derate cancels on the common
path. At about 65 ps for an LVT gate with its wire at SS (estimate), 821 ps
allow about 12 levels: five or six for the compare, two for the decision,
two or three for the fanout of the select to about 70 flops (value,
hypothesis, valid bit and sample), and one for the multiplexer. Where the
decision drives a clock gate of the winner register instead of a
multiplexer, the loop ends at the gate's enable, and the gate's earlier
clock (one buffer, about 30 ps, estimate) comes out of the same budget.

We keep the loop's cells in a region of about 30 x 20 um at the centre of
the north strip, beside the ``sr_`` registers. The region also holds the
metric register and the per-hypothesis state, and keeps 25% of its area
free for the hysteresis change.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, which is the
convention of the sign-off command. A register on a port path must be
clocked within 30 ps of that mean, and we take 30 ps of each inside budget
as the allowance for a late port register. The insertion delay from the
clock pins on the south edge to the registers is therefore not part of any
port budget. Chip integration sees it in the top's timing views, whose
clock-to-output and setup arcs include it.

Top level
~~~~~~~~~

The specification's limits give the outside delays. The inside budget is
the period less the outside delay and 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside
     - inside
     - inside path
   * - ``rx_data``, ``rx_valid``, ``rx_tag``
     - west
     - ``fe_clk``, 6.25 ns
     - 2.8 ns
     - 3.42 ns
     - pin to the slice FIFO, no top register
   * - ``rp_data``, ``rp_tag``, ``rp_last``, ``rp_valid``
     - east
     - ``clk``
     - 500 ps
     - 470 ps
     - register beside the pin
   * - ``rp_ready``
     - east
     - ``clk``
     - 500 ps
     - 470 ps
     - two-entry skid buffer beside the pins
   * - ``sr_detect``, ``sr_hyp``, ``sr_timing``
     - north
     - ``clk``
     - 650 ps
     - 320 ps
     - register beside the pin
   * - ``sr_cca_hold``
     - north
     - ``clk``
     - 650 ps
     - 320 ps
     - register beside the pin

Less the 30 ps allowance, the ``sr_`` outputs keep 290 ps for clock-to-Q,
the output buffer and the wire to the pin. With the register beside its pin
this takes about 150 ps (estimate). ``rp_ready`` reaches only the clock-gate
enable of the port register and a few control flops, about 120 ps (estimate)
in its 440 ps. The gate's clock arrives one or two buffers before the mean,
which costs up to about 60 ps more (estimate).

Slice level
~~~~~~~~~~~

Every slice port is registered on both sides. We give the slice 30% of what
the top has inside and leave 70% for the top's wire:

- On the core ports the top has the whole period. The slice gets 300 ps
  (270 ps after uncertainty) and its outside delay is 700 ps.
- On ``rx_`` the top has 3.42 ns. The slice gets 30% of that, 1.03 ns, and
  its input delay is 6.25 - 0.03 - 1.03 = 5.19 ns. The top's wire from the
  west pins to the farthest slice, about 830 um, keeps 2.39 ns.

.. list-table::
   :header-rows: 1

   * - slice ports
     - clock
     - outside delay
     - inside the slice
   * - ``fr_new``, ``cs_``, ``hr_valid``, ``hr_data``, ``cfg_``, ``st_overrun`` (out)
     - ``clk``
     - 700 ps
     - 270 ps
   * - ``fr_go``, ``hr_req``, ``hr_addr``, ``rst_n`` (in)
     - ``clk``
     - 700 ps
     - 270 ps
   * - ``fe_rst_n`` (in)
     - ``fe_clk``
     - 700 ps
     - 5.52 ns
   * - ``rx_data``, ``rx_valid``, ``rx_tag`` (in)
     - ``fe_clk``
     - 5.19 ns
     - 1.03 ns

The slice's 270 ps hold clock-to-Q (80 ps, estimate) and a buffered wire of
up to 100 um to the north edge. The top's 670 ps after uncertainty cover the
longest slice-to-strip route, from the south row over the north row on M7,
about 230 um (estimate). The flat timing run checks both halves together.

Floorplan
---------

Slice
~~~~~

The slice is about 196 x 98 um (2:1) at 52% utilization, where utilization
counts standard cells and SRAMs over the core area.

- The SRAMs (``fakeram_256x128``) are 16.72 x 84 um and stand upright as
  two back-to-back pairs (R0 and MY), with their pin edges facing the logic.
- The core must be at least 98 um tall. Rows shorter than 14 um beside an
  SRAM get no taps, and the 84 um of the SRAM need 14 um of rows above them.
- At 2:1 the width is 196 um.

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - core, 196 x 98
     - 19,208
   * - at 52% utilization
     - 9,988
   * - four SRAMs, 4 x 16.72 x 84
     - 5,618
   * - left for standard cells
     - 4,370
   * - per cell, for 28,000 cells
     - 0.156

We estimate the average placed cell of ASAP7 from the slice's mix (all
figures estimates):

- about 5,100 flops, almost all scan flops of 0.36 um2 (history stream
  words, sums, leaving terms, pipeline and FIFO), about 1,860 um2
- about 22,900 other cells at about 0.09 um2 (adders, multipliers, muxes,
  buffers), about 2,060 um2

That is about 3,900 um2, 0.14 um2 a cell, inside the 4,370 um2 that the
outline allows. Cell area grows after synthesis with taps and repair, so
the margin is thin. A flat 0.3 um2 a cell would need 8,400 um2, which would
be 73% in this outline or a slice of about 232 x 116 um at 52%. The
synthesized cell area replaces this estimate, and the outline script sizes
the core from it.

As built with ``MUL_PIPES`` = 2, synthesis gives 22,455 cells, and the core
that the outline script derives is 190.67 x 98.01 um at 52.1%, with 23,741
placed cells beside 2,643 taps (run record "Slice placement, first runs").

Pins and regions:

- The ``rx_`` pins and the FIFO sit on the south edge.
- The correlator and the sums sit between the SRAM pairs.
- The output registers sit along the north edge, where all other ports
  towards the top are placed (about 215 pins on 196 um).
- Signals and supplies use M1 to M6, and the supply pins are M6 straps.

Top
~~~

The slices form four columns and two rows, all in R0. The outline adds up
as follows:

.. list-table::
   :header-rows: 1

   * - direction
     - parts
     - um
   * - east-west
     - west pin margin 5, four slices of 196, three channels of 12, east margin 12
     - 837
   * - north-south
     - south margin 10, two slices of 98, one channel of 12, north strip 20
     - 238

Core insets and the placement grid bring this to about 845 x 240 um, near
7:2. The channels are 12 um, the specification's largest.

As built, the slice's LEF is 194.994 x 102.33 um. A 12 um east margin leaves
rows of 8.9 um beside the slices, which get no taps, so the floorplan
generator first kept 18 um there. The replay column then needed 36 um to
route, and the die is 856.98 x 246.78 um (aspect 3.47) with channels of 11.934 um between columns and 11.610 um
between rows (run records "Top placement" and "Top clock tree, routing and
sign-off"). The M7 straps stand every 5.4 um, which the slices' current
needs to keep the top's drop within 2.5%.

- The north strip holds the frame controller, combiner, metric, sequencer
  and configuration. The sequencer and the ``sr_`` registers are at its
  centre.
- The combiner's first level, which adds the two slices of a column, sits in
  the strip above that column.
- The replay's credit FIFO and output stage sit at the east end.
- M7 runs north and south, so the south row reaches the strip over the
  north row on M7. East-west traffic uses the strip, the middle channel and
  the south margin.
- The ingress runs east along the middle channel for the north row and
  along the south margin for the south row.
- The replay data of the north row runs east along the strip, and that of
  the south row along the middle channel, with one register stage halfway.

The top's 18,000 cells (estimate) take about 2,800 um2 at 0.156 um2 a cell,
about 17% of the 16,900 um2 strip. The strip, channels and margins have
ample room. The top's edges carry 272 pins on the west, 261 on the east, 15
on the north and 41 on the south.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 1.0 GHz, core
     - 100 MHz
   * - ``fe_clk``
     - 160 MHz, asynchronous to ``clk``
     - 100 MHz

Both modes use the same clock names. In ``func`` the two clocks are
asynchronous. Each path between them ends on a synchronizer or on FIFO words
that a synchronized Gray pointer qualifies. Each crossing is therefore
bounded to one core period instead of timed, and has no hold check. One core
period keeps the bits of a Gray pointer within one capture cycle of each
other.

Clock gates are instantiated in the RTL through the clock-gate wrapper,
wherever a group of registers loads at the frame rate or less (sums,
multiply pipelines, history words, replay path and CORDIC). ``scan_en``
drives the test enable of all gates, and all flops are clocked during shift.

Resets
~~~~~~

The reset controller in the top synchronizes each reset pin once and sends
it to the slices as a synchronous signal with the same register depth in its
clock, and all slices and the top leave reset in the same cycle. The reset
synchronizers are the only flops with an asynchronous reset, because no
ASAP7 scan flop has one. Either reset restarts ingest through the handshake
described in the interface's section Resets. The two sides of a FIFO
therefore never leave reset against a stale pointer.

The interface accepts words from the 16th ``fe_clk`` edge after the later
reset pin rises. The slowest case is a core reset alone:

.. list-table::
   :header-rows: 1

   * - step after ``rst_n`` rises
     - ns
   * - core pin synchronizer
     - 3
   * - hold of the front-end side for 32 core cycles
     - 32
   * - hold release into the front-end domain (part cycle and two flops)
     - 12.5
   * - distribution register of the top
     - 6.25
   * - total
     - 53.75

The slice's FIFO then writes at the next edge, within 60 ns of the pin,
which is the 10th edge at the latest. Six of the 16 edges are spare.

Scan
~~~~

Every flop other than the reset synchronizers is on a scan chain. Each slice
has two chains, one for each clock domain, and the top adds one chain for
each domain, 18 in all. Chains are stitched by location after the first
global placement. No chain ends on the first stage of a synchronizer,
because that stage may be metastable and must drive only the second stage.
The two chains of a slice are the same in all eight copies.

Clock tree
~~~~~~~~~~

The top's tree enters at the south edge and drives the eight slice clock
pins and the strip. Each slice has a tree of its own. The top's tree
therefore reaches a slice pin early by the insertion delay given in the
slice's timing view. Scripts of the project report skew and insertion delay
at both levels.

Power grid and IR drop
----------------------

The static IR drop limit is 3% of the supply on each rail. In a hierarchy
the drops add, and we share it out:

.. list-table::
   :header-rows: 1

   * - level
     - share, on VDD and VSS each
     - fed from
   * - ``mpd_slice``
     - 0.5%
     - its M6 supply pins
   * - ``mpd_top``
     - 2.5%
     - points on its M7 straps

A slice fed over its M6 pins drops about 0.2% (estimate), because its own
grid is dense and short. Most of the drop is in the top's grid, which we
size here.

The top's M7 straps are 0.544 um wide, one VDD and one VSS strap in every
10.8 um, and they cross the M6 straps of all slices. The chip grid feeds them
through its vias wherever a chip M8 strap crosses them. We model this as
feed points on each M7 strap at a pitch p along it, and derive p. Between
two feed points a strap carries the current of its 10.8 um stripe, and the
largest drop, at the midpoint, is

    drop = J x s x (R_sheet / w) x p^2 / 8

with J the current per area, s = 10.8 um the strap pitch of one net, w =
0.544 um the strap width and R_sheet = 0.401 ohm a square for M7.

- The densest load is an SRAM at 4 mW over its 16.72 x 84 um footprint, 2.85
  uW per um2, or J = 4.07 uA per um2 at 0.7 V. The logic of a slice stays
  below that density as long as it draws under about 38 mW. We size for the
  SRAM.
- At p = 50 um the formula gives 10.1 mV. The M6 straps between two M7
  straps and the M6 to M7 cuts add about 0.9 mV, 11.0 mV in all, 1.6% of
  0.7 V.
- At a slice's average load (16 mW of SRAMs and about 10 mW of logic,
  estimate) the same pitch gives about 0.8%.

We therefore feed each M7 strap at points 50 um apart along it, the first 25
um from the south edge of the core. This keeps 0.9 points of the 2.5% for
what the estimate omits. Feeding only one strap in five, on a 50 um square
grid, would push the current sideways through the slices' M6 straps. A mesh
estimate of that case gives about 2.3% at the average load and more over the
SRAMs, which leaves no margin.

The sign-off command's IR check replaces these estimates with figures from
the routed grid at the workload's power. It counts each slice at its own
run's 34.47 mW, drawn at the slice's centre, where only the top's straps
carry it. With one strap of each net every 10.8 um the top then dropped
3.68%, so the straps stand every 5.4 um, which gives 2.40% on ``VDD`` and
2.24% on ``VSS`` (run record "Top sign-off on the denser grid and RTL
freeze").

RTL freeze
----------

The RTL is frozen at commit ``b9b5990``, its last change, which let the
assertions wait until the reset has reached every register. The whole
sign-off runs of both levels, the flat timing and our own checks ran on that
RTL. From now on a change to ``rtl/`` needs a reason from a report, a review
or a failing test, written in its commit. The hysteresis change does not
touch ``rtl/``. It is a patch that the ECO applies to a copy.

The frozen netlists give these outlines:

.. list-table::
   :header-rows: 1

   * - level
     - frozen netlist
     - area at 52% utilization
     - die outline
     - die area
   * - ``mpd_slice``
     - 22,400 cells (5,763 registers), 3,390 um2 of cells and 5,618 um2 of
       SRAM, 3,504 um2 of cells once the flops are scan flops
     - 18,688 um2 of core, for the cells grown by 17% and the SRAMs
     - 194.99 x 102.33 um (core 190.67 x 98.01 um)
     - 19,954 um2
   * - ``mpd_top``
     - 18,170 cells (6,400 registers), 3,104 um2 of cells, and eight slices
     - 5,969 um2 for the top's own cells
     - 856.98 x 246.78 um (core 854.82 x 244.62 um)
     - 211,485 um2

The slice's outline is sized from its netlist as derived under Floorplan.
The top's outline follows from the eight slices, the channels and the north
strip instead, because the 5,969 um2 that its own cells need at 52% are a
small part of the 49,476 um2 of core outside the slices. After routing the
top's cells and taps take 5,008 um2 of it (10%), and utilization with the
slices counted is 78.7%. The slice ends at 54.6% after routing, because of
its hold buffers (run record "Slice clock tree, routing and sign-off").

Hysteresis change
-----------------

The change that may follow netlist freeze adds hysteresis to the winner. A
new 2-bit field ``CTRL[2:1]`` sets the fraction 0, 1/32, 1/16 or 1/8
(shift s = 5, 4 or 3 for the non-zero values). We reserve room for it in
the base revision.

Behaviour of the change:

- When a winner is written with metric m, the winner register stores the
  biased value ``B = m + (|m| >> s)``, or m when the field is 0. Using the
  magnitude keeps the bias upwards for a negative metric.
- A challenger (a hypothesis other than ``wh``) takes over only when its
  metric is greater than ``B``.
- The incumbent keeps the base rule. It rewrites the winner whenever its
  metric exceeds the peak of its hypothesis, which is compared beside the
  loop and never against ``B``. This keeps the winner's sample and peak on
  the true maximum.
- The fraction in force is the one of the frame in which the winner is
  written. A new field value thus applies to winners written after it.

The incumbent rule and the magnitude answer cases S1 and S2 of the design
review. With a stored bias and no incumbent rule, a winner that keeps
rising is never rewritten, and with ``m + m/8`` a negative winner lowers the
bar for its challengers.

Implementation:

- The winner register gains one bit to keep the carry. ``B`` reaches
  1.125 x (2^31 - 1), which overflows 32 bits. A set carry bit lets no
  challenger win, which is the correct result.
- For a negative m the adder takes the inverted shifted value with a carry
  in of one when the low s bits of m are all zero, and a single adder
  forms ``|m| >> s`` for both signs.
- The biased value is formed from the metric register, beside the loop,
  and feeds only the winner register's data input. The base keeps that
  input free of other logic and uses the winner's value only in the
  compare. The loop thus keeps its depth.

.. list-table::
   :header-rows: 1

   * - cells of the change
     - estimate
   * - carry-select adder, 33 bits
     - 100
   * - shift select and sign inversion, 32 bits
     - 64
   * - carry in, extra compare bit, read-back of the field
     - 8
   * - new flops (carry bit and the 2-bit field)
     - 3
   * - total
     - 175
   * - limit of added or moved cells
     - 250

The path from the metric register to the winner register's data input has
the 821 ps of a register-to-register path, about 760 ps after the input
multiplexer (estimate). The operand select and inversion take two levels,
about 130 ps, and a 33-bit carry-select adder about 480 ps (a 4-bit ripple
block and seven select stages, estimate), 610 ps in all. The 25% of free
area kept in the sequencer region lets the new cells legalize without moving
their neighbours. The three new flops join existing clock leaves of the
sequencer and configuration, within each leaf's slew limit, and are inserted
into the top's core chain. These added sinks are the change's only
exceptions to the frozen clock tree.

The RTL side of the change stands in ``eco/rtl.patch``. The field travels
with each frame beside the threshold, as every register's value does, so
its three copies add six flops that the estimate above left out. The
adder's controls (the inversion for a negative metric and the one-hot
shift) are registered beside the metric, which adds four more, 13 in all.
Synthesis of the patched top gives 18,325 cells against the frozen top's
18,170, and keeps every frozen register's name.

The netlist patch (``flow/mpd_top/eco.tcl``) adds the 13 flops and the
change's logic, synthesized on its own from ``eco/mpd_hysteresis_eco.sv``,
to the routed top. It has not closed yet. The synthesized adder is a
ripple of full adders, and the winner's gated clock arrives about 85 ps
before the metric register's. Within 250 cells the path from the metric
register to the winner missed setup at SS by up to 109 ps, and the one
trial that met it took 297 cells (run record "Hysteresis ECO, first
trials"). A carry-select adder built by hand, as estimated above, is the
next step.

Verification and sign-off
-------------------------

The reference model (``model/mpd_model.py``) is bit-exact at the slot level
and comes before the RTL. Its generator writes the stimulus and expected
transactions of each bench run into ``tests/cases/``. The top-level
testbench is written from this document and the interface, independently of
the RTL, and tests each slice where it stands. Its runs are listed with
their content in the cases' README. They are:

- ``workload``, the sustained workload, which prints ``replay_cycles`` and
  ``indication_latency`` and gives the activity for power
- ``legacy`` and ``he``, each hypothesis with frequency offset and noise
- ``noise``, ``ties``, ``restart``, ``cca_hold`` and ``weaker``
- ``reset_core`` and ``reset_fe``, each reset alone in mid-traffic and
  during a replay, with an access in the first accepting cycle
- ``config`` and ``stall``, configuration bursts and replay backpressure up
  to abort

The hysteresis change brings cases of its own, applied with its patch.

Each level is signed off on its own, the slice first, by the sign-off
command with the configurations ``signoff/mpd_slice.toml``,
``signoff/mpd_top.toml`` and, for the change, ``signoff/mpd_top_eco.toml``.
Scripts of the project cover what the command does not measure:

- a scan shift simulation through every chain
- a short four-state reset simulation, in which no control output is
  unknown after reset
- flat timing across the hierarchy, with each level's netlist and
  parasitics
- utilization, channel widths, skew and insertion delay
- the SLVT share of each level and of the whole design, at most 35%

Synthesis uses RVT and LVT cells. SLVT enters only through repair of
failing paths.

CI runs the sign-off command's lock, design and bench checks on every
landing, the flow through global placement with its early sign-off check,
and an equivalence check of that flow's last netlist against the RTL.
``make signoff`` rebuilds both levels from a clean checkout, the change
included, and runs the full sign-off. Until both levels pass, each miss
stands in ``signoff/pending`` with its figure.
