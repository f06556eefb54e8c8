Top sign-off on the denser grid and RTL freeze
==============================================

We ran the sign-off command whole on the routed top with the M7 straps at
5.4 um (commit 78c3cef, the same layout as the partial run in "Top clock
tree, routing and sign-off"). It gives **SIGNOFF PASS**, with every check
passed or not applicable, and the slice's whole run named by the levels
check. The record check wrote the run's figures, which equal the committed
row of ``runs/signoff.csv``. The check lines are in
``runs/mpd_top_signoff.txt``::

    PASS  ir           2 of 2 items passed, 1078 s
    PASS  mutants      2 of 2 items passed, 1569 s
    PASS  drc          3 of 3 items passed, 3576 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drop is 2.402% on VDD at ``u_slice0`` and 2.243% on VSS at ``u_slice6``,
against 2.5%. Setup keeps +40.7 ps at SS (``sr_cca_hold`` into
``cca_hold_q``), and hold +1.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - run
     - IR drop VDD, VSS
     - setup SS (ps)
     - hold FF (ps)
     - DRC, LVS
     - verdict
   * - last whole run, 10.8 um straps, slices at no power
     - 0.66%, not shown
     - +33.4
     - +3.8
     - pass, pass
     - fail (levels, record)
   * - the same layout, slices at 34.47 mW (partial run)
     - 3.68%, 3.25%
     - +33.4
     - +3.8
     - not run
     - fail (ir)
   * - 5.4 um straps, whole run
     - 2.40%, 2.24%
     - +40.7
     - +1.5
     - pass, pass
     - pass

The deck ran on 430 of the die's 2,150 windows and found no marker beyond
the 15 rules that stock blocks break too (136,329 markers there). On this
kit the command checks a seeded fifth of the windows in every run, a
release run included, and its note says that ``--seed`` draws others. The
other 1,720 windows were not checked in this run.

Own checks
----------

``make own-checks`` now follows the two whole runs in ``make signoff``. On
this build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placed slice floorplan (``slice-placed-check``)
     - passed, 52.1% placed, core 190.67 x 98.01 um, chains of 5,482 and 281 flops
   * - placed top floorplan and chains (``top-check``)
     - passed, die 856.98 x 246.78 um, aspect 3.47, channels up to 11.934 um, sequencer fence 25% full
   * - scan shift, slice (``scan-shift``)
     - SCAN PASS, 2 chains
   * - scan shift, top (``scan-shift-top``)
     - SCAN PASS, 18 chains (16 through the slices, 6,385 and 11 flops at the top)
   * - four-state reset run (``four-state``)
     - BENCH PASS, no unknown control output after reset
   * - SLVT share (``slvt-share``)
     - 3.4% in the slice, 9.0% at the top, 4.1% over 264,276 cells
   * - flat timing (``top-flat-timing``)
     - func: +30.9 ps setup at SS, +0.8 ps hold at FF; shift: +504.8 and +0.8 ps

The new clock arrival report (``scripts/clock_arrivals.tcl``) reads each
level's sign-off netlist and parasitics, the top with the slices flat, and
gives the late arrival at the registers with the port registers apart. It
judges no limit, since the command's clock checks do, and it failed as it
should on a missing sign-off folder:

.. list-table::
   :header-rows: 1

   * - level, clock
     - insertion delay SS, FF (ps)
     - spread SS (ps)
     - port registers from the mean, SS (ps)
   * - mpd_slice, clk
     - 260.2, 133.7
     - 25.4
     - 11.4
   * - mpd_slice, fe_clk
     - 163.6, 82.8
     - 4.6
     - 2.3
   * - mpd_top, clk
     - 565.6, 330.4
     - 45.6
     - 16.3
   * - mpd_top, fe_clk
     - 554.5, 324.1
     - 33.2
     - 6.2

At the top the slices' ``clk`` registers lie from -55.0 to +27.5 ps of the
top's mean at SS. Our arrivals carry the constraints' 5% late derate and
read 42 ps later at SS than the mean of the command's clock check (523.8
ps). We have not traced the rest of that difference.

GDS dates
---------

A second build of the top from a clean checkout gave the same DEF and
netlist, but a GDS that differed in the dates the stream stamps on every
cell. The top's GDS is now written without dates, as the slice's is, and two
merges of the same database give the same file. The whole run above read
the GDS with dates. Its geometry is unchanged.

Clean checkout
--------------

``make signoff`` ran from a clean clone of commit 57e6a48 into an empty
build folder, with the own checks in the target. It ended with status 0
after 8,173 s: the slice's flow, views and whole run took about 28
minutes, the top's flow a few, and the top's whole run on four jobs about
104 minutes, with DRC ending last. Both levels gave SIGNOFF PASS, and the record
check found the top's figures equal to the committed row. The rebuilt
slice DEF, GDS and views and the top's DEF and netlist have the same hashes
as the build above. The lock check is not applicable in a clone outside
the project's folder. A clean clone of commit 7fe64e4 passed ``.ci/run``
with an empty home folder in 13 min 35 s.

RTL freeze
----------

The RTL is frozen at commit b9b5990, on which both whole runs were made.
``doc/plan.rst`` (RTL freeze) gives each level's outline and area from the
frozen netlist.

Not checked
-----------

- DRC ran on a fifth of the top's windows.
- The drop keeps 0.1 point against 2.5%, and hold 1.5 ps at FF (0.8 ps in
  flat timing). Both pass, with little room for the ECO.
- Paths into and out of the SRAMs rest on their typical-only view with a
  10% derate, so their figures are estimates.
