Release 1.3 figures for the integration notes
=============================================

Several figures of the integration notes came from the first top layout or
from release 1.1, while the notes said that they were release 1.3's: the
clock insertion table (``clk`` 524 ps at SS), the port registers within
13 ps of the mean, the hold of 1.5 ps at FF, the slice's enable need of
46 ps, the west pins' capacitance and the accuracy table of the views. The
release build was no longer on the machine, so we built release 1.3 again
and read the figures there.

Rebuild
-------

A clone of the repository at ``7a7a185`` (release 1.3), with ``build``
linked to an empty folder, ran the layouts of all four revisions, sign-off's
``parasitics``, ``slack`` and ``clocks`` groups on each (``--only``, so the
verdicts are SIGNOFF PARTIAL), the own clock arrival, scan shift and scan
enable checks, ``make -j8 handoff-bounds`` and ``make handoff``. The four
layouts took ten minutes (05:04 to 05:14 UTC), on the otherwise idle
machine of 15 cores. They are those of the release: the SHA-256 sums of the
four GDS files begin as the release record gives them (``5a2330cf`` slice,
``a0f5cd56`` base, ``674c3753`` ECO, ``8eb0e547`` metal-only), and the
timing equals the release runs' figures to the femtosecond::

    mpd_slice      setup_slack_ns=0.036476 hold_slack_ns=0.006905
    mpd_top        setup_slack_ns=0.031305 hold_slack_ns=0.006947
    mpd_top_eco    setup_slack_ns=0.031084 hold_slack_ns=0.007042
    mpd_top_metal  setup_slack_ns=0.031305 hold_slack_ns=0.006947

The own clock arrival check read 635.9 ps for the top's ``clk`` at SS with
the port registers within 14.8 ps, and 271.3 ps with a spread of 19.5 ps in
the slice, as in the release record. Scan shift gave the release's chains
(5,507 and 281 flops in each slice, chain 16 with 6,462 flops as shifted in,
6,475 inverted in the ECO revision, chain 17 with 11).

Clock insertion
---------------

The port budgets count from the mean clock arrival at the registers that
sign-off's clock check takes, so the notes now give that measure at every
corner. At the top the slices are timed through their views, and the
registers on port paths are the top's own (``rx_*`` is captured inside the
slices). Mean arrival in ps, and in brackets the farthest port register
from it:

.. list-table::
   :header-rows: 1

   * - level, clock
     - SS
     - TT
     - FF
   * - ``mpd_top``, ``clk``
     - 590.3 (11.5)
     - 433.7 (7.0)
     - 343.8 (7.0)
   * - ``mpd_top``, ``fe_clk``
     - 524.9 (7.1)
     - 382.9 (11.5)
     - 302.1 (12.1)
   * - ``mpd_slice``, ``clk``
     - 246.7 (10.4)
     - 173.1 (10.1)
     - 132.0 (9.5)
   * - ``mpd_slice``, ``fe_clk``
     - 159.9 (5.0)
     - 108.8 (4.8)
     - 80.3 (4.8)

On the first top layout the same check gave 523.8 ps for ``clk`` at SS. A
chip tree balanced on that figure would clock the block's registers about
66 ps late. The own clock arrival check reads 635.9 ps over the same
registers. Its 5% late derate accounts for about 30 ps of the difference,
and the rest was not traced.

Scan enable
-----------

``make scan-enable-timing`` on the rebuild: the slice's SE pins keep
+207.5 ps of hold at SS and +204.1 ps at FF with the slice's minimum budget
of 0.2 ns, so the two port-fed flops of release 1.0.1 no longer need a
delayed enable. The top's tree delays the enable to the slice pins by
263.7 ps (``u_slice6``, FF) to 1,134.4 ps (``u_slice3``, SS), where the
notes said more than 0.3 ns from release 1.0.1.

Hand-off views
--------------

``make -j8 handoff-bounds`` exited 0 after 57 minutes (05:27 to 06:24 UTC)::

    handoff bounds: 72036 port figures, every view within 5 ps of flat timing with the budget's
      drive and loads, and no more optimistic than that in the other conditions

The accuracy table of the notes now gives this run's groups, with the three
top revisions together. The slice's views lie within 2.0 ps of flat timing
and the tops' within 2.7 ps, as in the release record. With the budget's
``BUFx2`` every group lies inside the spread of the two ideal transitions
except the top's resets, at -0.2 ps against 0.0 to +0.6 ps.

The west pins changed after release 1.1. Their nets now carry 0.7 to
17.4 fF at SS (``rx_data[182]`` the largest), where the notes gave up to
20.5 fF and ``rx_data[186]`` at 17.3 fF, which now has 2.6 fF. The views
give ``rx_data[182]`` 15.0 to 15.9 fF at SS, and the budget's ``BUFx2``
into 15.9 fF gives a transition of 117 ps.

``make handoff`` then wrote the 56 files in 9 minutes. Its ``SHA256SUMS``
has the sum ``62eaa30b``, not the release's ``0b52df13``, because every SPEF
carries the date of its extraction in its header. The four GDS sums are the
release's. The other files were not compared with the release's one by
one, since the release's list of sums is not in the repository.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/handoff_timing.tcl`` timed every port path of the slice and the
base top from the hand-off folder alone (netlist, SPEF, stand-alone SDC),
in both modes at SS and FF, and a scratch script, not kept, matched each
path to sign-off's slack of the same endpoint and startpoint. All 983 and
1,182 port paths of mode func matched, 77 or 76 and 668 of mode shift.
Largest difference from sign-off in ps:

.. list-table::
   :header-rows: 1

   * - level, mode
     - SS
     - FF
   * - ``mpd_slice``, func
     - -0.4
     - -0.3
   * - ``mpd_slice``, shift
     - +7.7 (``hr_addr[8]``, hold)
     - -5.5 (``cfg_valid``, hold)
   * - ``mpd_top``, func, the slice views of sign-off
     - +1.3
     - +0.3
   * - ``mpd_top``, shift, the slice views of sign-off
     - +12.3 (``rp_ready``, setup)
     - +3.8 (``sr_cca_hold``, setup)
   * - ``mpd_top``, func, the slice's hand-off view alone
     - +30.5 (``scan_out[6]``, hold)
     - +12.4 (``scan_out[12]``, hold)

The last row reads the slice's late view for the min analysis too, and
shows why the notes ask for the early view there (``read_liberty -min``).
The shift differences were not traced. In release 1.1 the notes gave 2.9 ps
for mode func.

Interface
---------

The interface document was corrected and completed on the behaviour at
resets, at a stalled port, around an overrun and at the ``sr_cca_hold``
pin. We read the RTL for each statement and counted the edges in directed
benches of ``mpd_top`` in scratch folders, with the detector's confirmation
forced where a detection was needed. The benches were not kept, so these
runs cannot be repeated from the repository.

- ``fe_rst_n``: ``sr_detect`` rose at the first four core edges after the
  fall (18 phases each) and never from the fifth. A late resolution of the
  pin's synchronizer, which RTL can't show, adds one edge. The replay of
  such an indication sent one abort beat with a count of zero and no header.
  Pulses of 1, 2 and 3 ns restarted ingest in every phase.
- Words before a fall: with the fall 0.1 to 10 ns after a word's
  ``fe_clk`` edge, a write was lost up to 2.2 ns and applied from 2.3 ns,
  and a read got its reply from 2.8 ns. So only the word of the last edge
  before the fall may go either way. After a ``rst_n`` fall no earlier word
  left an effect. With the core clock at 2.5 ns in place of 1 ns, the first
  accepted word came at the 17th or 18th ``fe_clk`` edge after the reset,
  against the stated 16th.
- Stalled port: ten reads gave six replies and four drops with no replay,
  and four replies with a replay's beats in the output stage. The abort
  count equalled the sample beats taken in 50 runs with random
  ``rp_ready``. The largest number of a replay's samples read and not yet
  taken was 11. With r reply beats between them, the first and last sample
  beats of an h4 replay lay 2,559 + r cycles apart.
- Overrun: after a clear, a second overrun left ``STATUS.overrun`` at 0, and
  a third after an ingest restart set it again. A pause of ``clk`` of
  29 to 31 ns lost no word, and one of 32 ns lost one in four of five
  phases.
- ``sr_cca_hold``: a pulse of one core edge held a frame only at the 17th
  core edge after the ``fe_clk`` edge that wrote its word, and at the 18th
  when the write pointer reached the core side late.

A weakness found on the way, by reading: ``sr_detect`` and the other
registers that ``rst_n`` clears take the core reset as a synchronous reset
whose assertion comes straight from the pin's synchronizer. A ``rst_n`` fall
just before a core edge may therefore be missed by that edge or leave such
a register metastable for one cycle. The interface states the rule from
one core period after the fall, and this path was not timed at gate level.

Test command
------------

After these documents, with the lock's two new limits files copied into
``signoff/``, the test command (``.ci/run``) passed from a clean clone of
``cde1678`` with an empty home folder on the idle machine in 12 min 51 s
(06:52 to 07:05 UTC). An earlier clone of ``147ff46`` beside the lock had
stopped at the lock check, which found the two files missing.

Not done
--------

- DRC, the bench, mutants, power and the other sign-off groups were not run
  again; their release 1.3 figures are in the release record.
- The stand-alone constraints were not timed at TT, nor for the ECO and
  metal-only revisions.
- The top was not timed from the hand-off folder with the slice's early
  view read for the min analysis, since the script reads one view a corner.
