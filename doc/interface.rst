Interface of the mid-packet detector
=====================================

The detector has two levels. ``mpd_top`` is the block that chip integration
sees. It holds eight copies of the hardened antenna slice ``mpd_slice``
(``u_slice0`` to ``u_slice7``, antenna ``a`` in ``u_slice<a>``) and the strip
logic: reset controller, frame controller, combiner, metric, sequencer,
CORDIC, replay and configuration registers. Everything seen at the ports of
both levels is specified here. Sizes and budgets are derived in
``doc/plan.rst``.

Hypotheses
----------

Five hypotheses are processed in fixed slot order, one a core cycle.

.. list-table::
   :header-rows: 1

   * - slot
     - hypothesis
     - lag N
     - window L
     - symbol N+L
     - L/4
   * - h0
     - legacy, 0.4 us guard
     - 512
     - 64
     - 576
     - 16
   * - h1
     - legacy, 0.8 us guard
     - 512
     - 128
     - 640
     - 32
   * - h2
     - HE, 0.8 us guard
     - 2048
     - 128
     - 2176
     - 32
   * - h3
     - HE, 1.6 us guard
     - 2048
     - 256
     - 2304
     - 64
   * - h4
     - HE, 3.2 us guard
     - 2048
     - 512
     - 2560
     - 128

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - ``fe_clk``
     - in
     - 1
     -
     - south
     - front-end clock, 160 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``fe_rst_n``
     - in
     - 1
     - async
     - south
     - front-end reset, active low
   * - ``rx_data``
     - in
     - 256
     - ``fe_clk``
     - west
     - antenna ``a`` in bits ``32a+31:32a``, I in the upper half, Q in the lower, signed
   * - ``rx_valid``
     - in
     - 8
     - ``fe_clk``
     - west
     - bit ``a`` qualifies antenna ``a``; the front end keeps all eight equal
   * - ``rx_tag``
     - in
     - 8
     - ``fe_clk``
     - west
     - bit ``a`` marks a configuration packet; only antenna 0's are used
   * - ``rp_data``
     - out
     - 256
     - ``clk``
     - east
     - replay beat
   * - ``rp_tag``
     - out
     - 2
     - ``clk``
     - east
     - 0 sample, 1 header, 2 reply, 3 abort
   * - ``rp_last``
     - out
     - 1
     - ``clk``
     - east
     - last beat of a replay, and every reply and abort beat
   * - ``rp_valid``
     - out
     - 1
     - ``clk``
     - east
     - a beat is offered
   * - ``rp_ready``
     - in
     - 1
     - ``clk``
     - east
     - the beat is taken when ``rp_valid`` and ``rp_ready`` are high at an edge
   * - ``sr_detect``
     - out
     - 1
     - ``clk``
     - north
     - one-cycle pulse per indication
   * - ``sr_hyp``
     - out
     - 3
     - ``clk``
     - north
     - hypothesis of the last indication, held
   * - ``sr_timing``
     - out
     - 10
     - ``clk``
     - north
     - samples from the confirmed symbol's last sample to the completing sample, held
   * - ``sr_cca_hold``
     - in
     - 1
     - ``clk``
     - north
     - a frame that sees it high makes no indication and no replay (section Sequencer)
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 18
     -
     - south
     - chain inputs: ``2s`` slice ``s`` core chain, ``2s+1`` slice ``s`` front-end chain, 16 top core chain, 17 top front-end chain
   * - ``scan_out``
     - out
     - 18
     -
     - south
     - chain outputs, numbered as ``scan_in``

Slice ports
-----------

Every slice port towards the top is registered inside the slice, and every
signal from a slice is registered at the top before use. The slice is the
same in all eight places. It has no parameter override and no notion of its
antenna number.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``, ``fe_clk``
     - in
     - 1
     -
     - clocks
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset of the core side of the ingest path (FIFO read side, fill counter, sums, replay read path)
   * - ``fe_rst_n``
     - in
     - 1
     - ``fe_clk``
     - synchronous reset of the front-end side (FIFO write side); words are not written while low
   * - ``rx_data``, ``rx_valid``, ``rx_tag``
     - in
     - 32, 1, 1
     - ``fe_clk``
     - this antenna's stream, straight from the top's west pins
   * - ``fr_new``
     - out
     - 1
     - ``clk``
     - one-cycle pulse for every word that leaves the ingress synchronizer
   * - ``fr_go``
     - in
     - 1
     - ``clk``
     - pop one word: the sample of the next frame
   * - ``cs_valid``
     - out
     - 1
     - ``clk``
     - window sums are on ``cs_``
   * - ``cs_hyp``
     - out
     - 3
     - ``clk``
     - hypothesis of the sums, 0 to 4 in consecutive cycles
   * - ``cs_corr_i``, ``cs_corr_q``
     - out
     - 40 each
     - ``clk``
     - correlation sums, two's complement
   * - ``cs_energy``
     - out
     - 40
     - ``clk``
     - energy sum, two's complement (never negative)
   * - ``hr_req``
     - in
     - 1
     - ``clk``
     - replay read request
   * - ``hr_addr``
     - in
     - 12
     - ``clk``
     - history position of the requested sample (sample index modulo 4,096)
   * - ``hr_valid``
     - out
     - 1
     - ``clk``
     - ``hr_data`` holds a requested sample
   * - ``hr_data``
     - out
     - 32
     - ``clk``
     - the sample, I in the upper half
   * - ``cfg_valid``
     - out
     - 1
     - ``clk``
     - a configuration packet was popped
   * - ``cfg_word``
     - out
     - 32
     - ``clk``
     - the packet
   * - ``st_overrun``
     - out
     - 1
     - ``clk``
     - a word arrived while the FIFO was full; sticky, cleared by ``rst_n`` once ``fe_rst_n`` has cleared the front-end side, as in an ingest restart
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     -
     - chain 0 core domain, chain 1 front-end domain

Fixed slice latencies, counted in core clock edges. Edge ``E`` is the edge at
which the slice samples its input high.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - edges
   * - ``fr_go`` sampled at ``E``
     - ``cs_valid`` with ``cs_hyp`` = 0 updated at ``E + 6``, h1 to h4 at ``E + 7`` to ``E + 10``
     - 6
   * - ``fr_go`` sampled at ``E`` for a tagged word
     - ``cfg_valid`` updated at ``E + 2``, high for one cycle
     - 2
   * - ``hr_req`` sampled at ``E``
     - ``hr_valid`` and ``hr_data`` updated at ``E + 4``, high for one cycle
     - 4

These constants stand in ``rtl/mpd_pkg.sv``. The top relies on them and
checks them with assertions.

Samples and ingress
-------------------

A sample is a complex number with signed 16-bit parts, I in bits 31:16 and Q
in bits 15:0 of an antenna's word. The front end keeps ``rx_valid`` equal on
all eight antennas, so the n-th valid word of every antenna is sample n.
Samples are numbered from 0 at the first word that is accepted after an
ingest restart.

A valid word with ``rx_tag`` set is a configuration packet. It keeps its
sample position, and the slice uses a zero sample there, both in the sums
and in the history. Antenna 0's packets go to the configuration registers.
Packets on antennas 1 to 7 are counted in ``DROPS`` and otherwise ignored.

Each slice writes its words into an eight-entry asynchronous FIFO with
Gray-coded pointers. A word leaves the ingress synchronizer in the first
core cycle in which the synchronized write pointer shows it, and the slice
then pulses ``fr_new``. The top keeps one count per slice of words that
were announced and not yet popped. It issues ``fr_go`` to all slices in the
same cycle when every count is above zero and at least six cycles have
passed since the previous ``fr_go``. Every path between the frame
controller and a slice has the same number of registers. A count above
eight sets ``STATUS.overrun``, and so does ``st_overrun`` of the slices
(section Configuration).

The indication latency (section Sequencer) and a FIFO without loss hold
while ``clk`` runs at its rated 1.0 GHz without a pause. The frames keep up
with the words only at 960 MHz or more, six core cycles to a word. After a
pause they catch up at a quarter core cycle a word, and indications come
later than the stated latency until they have. A pause of 32 ns or more can
overrun the FIFOs.

Window sums
-----------

For sample n and lag N let ``a = x[n]`` and ``b = x[n-N]``, where a sample
with a negative index reads as zero. The slice forms the product and
energy, each rounded by dropping three LSBs (an arithmetic shift, which
rounds towards minus infinity)::

    p_i(n) = (aI*bI + aQ*bQ) >>> 3          signed
    p_q(n) = (aQ*bI - aI*bQ) >>> 3          signed
    e(n)   = (aI*aI + aQ*aQ + bI*bI + bQ*bQ) >> 3

Each hypothesis h with lag N and window L keeps three 40-bit sums, cleared
by ``rst_n``::

    C_i(h, n) = sum of p_i(k) for k = n-L+1 .. n
    C_q(h, n) = sum of p_q(k) for k = n-L+1 .. n
    E(h, n)   = sum of e(k)   for k = n-L+1 .. n

They are updated with the entering term k = n and the leaving term
k = n - L, both computed with the zero rule above, which keeps the sums
exact in two's complement from the first sample. Frame n sends the five
hypotheses' sums on ``cs_``, h0 first. With ``MUL_PIPES`` = 1 the sums of h0
stay zero.

Metric
------

The top adds the eight slices' sums of the hypothesis in the slot (sign
extended to 43 bits) and forms the metric::

    G_i = sum over slices of C_i,  G_q likewise,  S = sum of E      43 bits
    u = max(|G_i|, |G_q|),  v = min(|G_i|, |G_q|)
    mag = u + (v >> 2) + (v >> 3)
    pen = (rho * S) >> 8                 rho from RHO, 8 bits
    raw = 2*mag - pen                    signed, 47 bits
    M   = saturate to 32 bits of ((raw + 32) >>> 6)

``M`` is a signed 32-bit value. The threshold is ``T = {THRESHOLD, 8'hFF}``,
so its reset value ``0x7FFFFF`` gives ``T = 0x7FFF_FFFF`` and no metric
exceeds it.

Sequencer
---------

All compares are signed. The sequencer keeps a shared winner (value ``W``,
hypothesis ``wh``, sample ``wn``, valid bit), and per hypothesis an armed bit
and a peak (value, sample). A restart clears the winner's valid bit and every
armed bit, sets every peak value to the most negative number and returns to
the search.

A restart happens in every frame in which ``CTRL.enable`` of that frame is
0 or ``sr_cca_hold`` is high, after every ingest restart, and whenever a
confirmation window closes.

In a frame with ``CTRL.enable`` 0 or ``sr_cca_hold`` high, no slot does
anything and the frame ends with the state cleared. A frame sees the level
of ``sr_cca_hold`` at one core edge, the 11th after the slices sample the
frame's ``fr_go``, at which the register beside the pin samples it. The
level at any other edge has no effect on that frame. Counted at the pins,
this is the 17th core edge after the ``fe_clk`` edge that writes the frame's
word, the first core edge after that ``fe_clk`` edge counted as the first.
It is the 18th when a write pointer synchronizer resolves one edge late or
the previous frame started one edge late. After a pause of ``clk`` it comes
later by the time that the word waited in the FIFO.

**Search.** In the slot of hypothesis h of frame n, with metric m:

- If h is not armed, it becomes armed when ``m < T``. Nothing else happens.
- If h is the winner (``valid`` and ``wh = h``), it rewrites the winner when
  ``m > peak(h)``.
- Otherwise h takes over as winner when it is armed, ``m > T``, and either
  no winner is valid or ``m > W``.
- A rewrite or take-over sets ``W = m``, ``wh = h``, ``wn = n``, valid, and
  ``peak(h) = (m, n)``.

The next slot sees the result. A challenger must be strictly greater, so a
lower slot wins a tie within a frame and the incumbent keeps it across
frames. In the base revision ``peak(wh)`` always equals ``W``. The value ``W``
is used only by this compare.

**First peak.** After the last slot of frame n, if the winner is valid and
``n - wn >= L(wh)``, the first peak is declared at ``f = peak(wh).sample``.
The sequencer enters confirmation for hypothesis ``c = wh``, with centre
``z = f + N(c) + L(c)``, and sets ``peak(c)`` to the most negative value.

**Confirmation.** Only slot c acts. For frames n with ``z - L/4 <= n <= z +
L/4`` the peak is updated when ``m > peak(c)``. In the slot of frame ``n = z
+ L/4`` (the completing sample) the window closes. The candidate is
confirmed when ``peak(c).value > T`` and ``z - L/4 < peak(c).sample < z +
L/4``. A restart follows in either case, at once, so the later slots of the
same frame search again and can arm.

**Indication.** A confirmation raises ``sr_detect`` for one cycle with
``sr_hyp = c`` and ``sr_timing = z + L/4 - peak(c).sample``, and starts a
replay if none is running. A confirmation during a replay is indicated, not
replayed, and sets ``STATUS.missed``. A replay runs until its last sample
beat enters the output stage (section Replay), up to two beats before the
port takes it. One that aborts runs until its abort beat has entered the
output stage and its reads in flight have returned, at least nine cycles
after the abort began. ``sr_hyp`` and ``sr_timing`` hold their values until
the next indication and reset to zero with ``rst_n``. ``sr_detect`` rises at
most 30 core cycles after the cycle in which the completing sample leaves
the ingress synchronizer of the last slice. Because a confirming peak lies
strictly inside its window, ``sr_timing`` is always below 256.

**Frequency offset.** The phase of ``(G_i, G_q)`` of hypothesis c at the
confirmed peak is computed by a 16-step CORDIC in vectoring mode, on 46-bit
signed ``x = G_i`` and ``y = G_q``:

- If ``x < 0``: ``x = -x``, ``y = -y``, ``z = -32768``; else ``z = 0``.
- For i = 0 to 15: if ``y < 0``, ``x, y, z = x - (y >>> i), y + (x >>> i),
  z - A(i)``; otherwise ``x, y, z = x + (y >>> i), y - (x >>> i), z + A(i)``.
- The phase is ``z`` as a 16-bit two's-complement number, in units of pi/32768.

``A(i)`` for i = 0 to 15 is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20,
10, 5, 3, 1, 1, 0 (``round(atan(2^-i) * 32768 / pi)``).

Hysteresis change
-----------------

The hysteresis change is made after RTL freeze, as an ECO with its patch in
``eco/``, and is described here as it behaves once applied. Without it
``CTRL[2:1]`` reads as zero and the sequencer is as described above.

With the change, ``CTRL[2:1]`` is the read-write field ``hysteresis``, reset
to 0. Like every register, a write carried at sample position n applies
from frame n+1 on.

.. list-table::
   :header-rows: 1

   * - ``hysteresis``
     - bias
     - shift s
   * - 0
     - none
     -
   * - 1
     - 1/32
     - 5
   * - 2
     - 1/16
     - 4
   * - 3
     - 1/8
     - 3

A rewrite or take-over in frame n with metric m stores the winner's value as
``W = m + (|m| >> s)``, with the field of frame n, or as ``W = m`` when the
field is 0. The shift rounds the magnitude down, so W is never below m, for
either sign. W is exact and not saturated (it reaches 1.125 x (2^31 - 1)).

The rules of the search stay as they are:

- A challenger takes over when it is armed, ``m > T``, and either no winner
  is valid or ``m > W``. It must therefore beat the biased value.
- The winner's own hypothesis rewrites the winner when ``m > peak(h)``,
  where ``peak(h)`` holds the unbiased metric. Its rewrite stores the biased
  value of its new metric.
- ``peak(h)``, the first peak and the confirmation use the unbiased metric,
  so ``sr_timing`` and the replay are unchanged.

For example, with the field at 3 a winner written with m = 800 stores
W = 900. A challenger needs 901 to take over, and the winner itself rewrites
at 801. With m = -800 the winner stores W = -700.

Detected change
---------------

The detected change is made after RTL freeze, as a metal-only revision of
the base revision's routed top (``mpd_top_metal``) with its patch in
``eco/detected/``, and is described here as it behaves once applied. It
applies to the base revision only, not on top of the hysteresis change.
Without it ``STATUS[4]`` reads as zero.

With the change, ``STATUS[4]`` is the sticky bit ``detected``:

- A core reset clears it. A reset of ``fe_rst_n`` alone keeps it, as it
  keeps every register.
- It is set in the cycle in which an indication is counted by ``DETECTS``,
  so every indication sets it, whether it is replayed or missed.
- A write to ``STATUS`` whose data has bit 4 set clears it. Like every
  register write, a write carried at sample position n applies from sample
  n+1 on.
- Like the other bits of ``STATUS``, a bit that is set and cleared in the
  same cycle stays set.

For example, with ``STATUS`` at 0x14, a write of 0x0F leaves 0x10 and a
write of 0x10 leaves 0x04.

The bit tells that at least one indication came since the last clear. An
indication counted between a read of ``STATUS`` and the clear that follows
it is cleared with the one that was read, so software that must count
indications reads ``DETECTS``.

Replay
------

A replay sends the confirmed symbol, the N+L samples ``peak(c).sample - N -
L + 1`` to ``peak(c).sample``, from all eight histories, behind one header
beat. When the first peak lies within the first L/4 samples after an ingest
restart, which a negative threshold allows, the symbol can begin before
sample 0, and the beats of those positions are undefined. Beats on the east
port:

.. list-table::
   :header-rows: 1

   * - beat
     - ``rp_tag``
     - ``rp_last``
     - ``rp_data``
   * - header
     - 1
     - 0
     - [2:0] hypothesis, [25:16] ``sr_timing``, [47:32] phase, [63:48] N+L, [95:64] sample index of the confirmed peak (modulo 2^32); other bits 0
   * - sample
     - 0
     - 1 on the last
     - antenna ``a`` in bits ``32a+31:32a``; a configuration packet's position reads as zero
   * - reply
     - 2
     - 1
     - [31:0] ``{2'b10, address, value}``; other bits 0
   * - abort
     - 3
     - 1
     - [15:0] sample beats of this replay sent ahead of the abort beat; other bits 0

Every beat passes through the port's output stage of two beats, the port
register and one skid register, and the port takes the beats in the order in
which they entered it. A beat stays on the port, unchanged, until it is
taken, except under a core reset, which clears ``rp_valid`` at once. Between
beats, while ``rp_valid`` is low, ``rp_tag``, ``rp_last`` and ``rp_data``
keep the values of the last beat offered. A core reset sets ``rp_tag`` and
``rp_last`` to 0, and ``rp_data`` is undefined from a core reset to the
first beat after it. With ``rp_ready`` held high and no reply waiting, a
replay's sample beats leave on consecutive cycles, so the 2,560 samples of
h4 take 2,560 cycles from the first to the last. Each reply beat sent
between them delays the remaining sample beats by one cycle.

An abort clears the samples that were read and had not entered the output
stage. Its count is the number of this replay's sample beats that had
entered the output stage, which all leave ahead of the abort beat. When the
header had not entered the output stage, the abort beat goes alone with a
count of zero. A stall that begins after the last sample has been read ends
the replay normally, since no sample is left to lose.

A reply waiting in the reply queue goes before the next header or sample
beat. The order of reply beats among themselves is the order of the reads.
Sample beats keep their order. The bench may not assume more.

A replay ends with an abort beat in place of its remaining samples when an
ingest restart happens while it runs, or when a sample that it has not yet
read is older than 4,000 samples. The second case is found by comparing
32-bit sample counts, so it is detected however long ``rp_ready`` stays low.
A stall of 25 us or more always aborts; a stall of 5 us or less never does.
``STATUS.aborted`` records it. A replay reads at most nine samples ahead of
its output stage, so at most 11 of its samples are read and not yet taken.

Configuration
-------------

A packet is one 32-bit word: ``[31:30]`` operation (1 write, 2 read, 0 and 3
ignored), ``[29:24]`` register address, ``[23:0]`` data. A write carried at
sample position n applies from sample n+1 on, at every stage of the
pipeline. A read puts one reply beat into the reply queue of four entries.
The queue feeds the port's two-beat output stage (section Replay), so up to
six replies wait at a stalled port when no replay runs, and four while a
replay's beats fill the output stage. The queue counts as full before a pop
in the same cycle. A read that finds the queue full is dropped, counted in
``DROPS`` and sets ``STATUS.reply_drop``. Reads of an unlisted address
return zero, and writes to it or to a read-only register do nothing. A read
at sample position n returns the value before that position's own packets
are counted, so a ``DROPS`` read in the same word as packets on antennas 1
to 7 returns the count without them. Indications are counted later. A read
at n counts in ``DETECTS`` and ``STATUS.missed`` every indication whose
completing sample is at n-3 or earlier, and may count those at n-2 and n-1.
Its ``PHASE`` is that of the last confirmation completed at n-6 or earlier,
or of a later one.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - read
     - 0x4D5044
     - constant
   * - 0x01
     - ``CTRL``
     - read, write
     - 0
     - [0] ``enable``; [2:1] reserved for the hysteresis field (section Hysteresis change), read as zero; other bits read as zero
   * - 0x02
     - ``THRESHOLD``
     - read, write
     - 0x7FFFFF
     - [23:0] upper 24 bits of the signed threshold ``T``
   * - 0x03
     - ``RHO``
     - read, write
     - 0
     - [7:0] energy weight, in units of 1/256
   * - 0x04
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - [0] ``overrun``, [1] ``missed``, [2] ``aborted``, [3] ``reply_drop``; [4] reserved for the detected bit (section Detected change), read as zero
   * - 0x05
     - ``PHASE``
     - read
     - 0
     - [15:0] phase of the last confirmation, [18:16] its hypothesis
   * - 0x06
     - ``DROPS``
     - read
     - 0
     - [7:0] packets dropped on antennas 1 to 7, [15:8] replies dropped; both saturate at 255
   * - 0x07
     - ``DETECTS``
     - read
     - 0
     - [23:0] indications since reset, wrapping

A write to ``STATUS`` clears the bits that are 1 in its data. A bit that
is set and cleared in the same cycle stays set. ``STATUS.overrun`` reports
the first overrun after an ingest restart, since ``st_overrun`` stays set in
the slices until the next restart, and software restarts ingest (a
``fe_rst_n`` pulse) after one. A core reset (``rst_n``) returns every
register to its reset value, so after it the detector is disabled and the
threshold is at its maximum.

Resets
------

Both reset pins are asynchronous and active low. Each is synchronized once in
the top and distributed with the same register depth to every slice. An
ingest restart follows either reset:

1. The core side of the ingest path (FIFO read sides, fill counters, sums,
   frame controller, sequencer search) enters reset first.
2. The front-end side (FIFO write sides) follows, through a synchronizer.
3. The core side leaves reset only after it has seen, through a
   synchronizer, the front-end side leave reset.

While either reset pin is low, or the restart is in progress, words on
``rx_`` are discarded and ``sr_cca_hold`` is ignored. ``sr_detect`` does not
rise at a core edge that comes a core period or more after ``rst_n`` falls,
and a pulse that has already risen stays high until the next edge. Counting
the first core edge after a ``fe_rst_n`` fall as the first, ``sr_detect``
does not rise from the sixth edge on (from the fifth when the pin's
synchronizer resolves at its first chance), but it can rise at the edges
before. Such an indication is a true one, from samples that arrived before
the fall, and the replay that it starts ends at once with an abort beat
alone, with a count of zero, since the ingest restart follows. This holds
also for a ``fe_rst_n`` pulse of one to three core periods, which restarts
ingest as a longer one does.

A replay that is running when ``fe_rst_n`` alone falls ends with an abort
beat. A core reset ends it with no beat at all, and empties the reply queue
and the output stage. ``rp_valid`` is low while ``rst_n`` is low and until
the core reset has left the synchronizer. A ``fe_rst_n`` pulse alone keeps
the configuration registers, the reply queue and the beat on the port.

With ``clk`` running at its rated frequency, a word on ``rx_`` is accepted
from the 16th rising edge of ``fe_clk`` after the later of the two reset
pins rises, and the first accepted word is sample 0. A word sent while
either pin is low is discarded. Words between these two points may be taken
or not, so a front end waits the 16 edges. Of the words sent before
``fe_rst_n`` falls, the one at the last ``fe_clk`` edge before the fall may
be taken or not, so its packet may be applied or lost, and earlier words
are taken. No word sent before ``rst_n`` falls has any effect after it.
With ``rp_ready`` high, a read sent at the last ``fe_clk`` edge before that
fall gets no reply, one sent at the second or third edge before it may or
may not, and earlier reads get theirs.
