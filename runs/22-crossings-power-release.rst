Crossing forms, power and drop, and the release run
===================================================

These runs change how the constraints state the crossings between the two
clocks, give power and static drop their first figures on the present
layout, and start the release run of ``make signoff`` from a clean
checkout.

Crossings by clock pair or by register lists
--------------------------------------------

The crossings stood as four exceptions between the lists of all
registers of each clock (``all_registers -clock``). The functional
mode's effective constraints, as the sign-off command writes them, then
held 113,904 register names and measured 9.5 MB. Stated by clock pair
(``-from [get_clocks fab_clk] -to [get_clocks core_clk]`` and back), the
same file measures 0.9 MB.

``flow/crossing_paths.tcl`` lists every timed path between the two clocks
on the routed database at the slow corner, under either form: for setup
each pair of startpoint and endpoint with the kind of requirement that
bounds it, and for hold each path that is still checked.
``scripts/check_crossing_forms.py`` compares the two tables. On the base
layout of run record 21 (``final.def`` of f720f6b, rebuilt bit for bit at
395360d):

=======  ====================================  ====================================
Mode     Register lists                        Clock pairs
=======  ====================================  ====================================
func     46 fabric-to-core and 72 core-to-     the same 118 rows
         fabric pairs, all bounded by the
         path delay; no hold path
shift    the same 118 pairs, and ``scan_en``   the 118 pairs, and ``scan_en`` to all
         from the fabric clock to 27,764 core  29,027 registers bounded by the path
         registers and from the core clock to  delay, with no hold check
         1,263 fabric registers, setup and
         hold at the clocks' edges
=======  ====================================  ====================================

So the two forms time the same paths in the functional mode and not in
the shift mode, where ``scan_en`` is an input of both clocks. There the
register lists keep its checks from each clock at the other clock's
registers, and these bind for hold: at FF the worst ``scan_en`` hold slack
at a core register is 26.7 ps from the fabric clock's arrival and 106.8 ps
from the core clock's, and at a fabric register 74.6 ps from its own
clock and 154.7 ps from the core clock. The flow reads the functional mode
with the test pins free, so ``scan_en`` is timed from both clocks there as
well.

The functional mode of sign-off now states the crossings by clock pair
(``constraints/crossings.sdc``), and the shift mode and the flow keep the
register lists (``constraints/crossings_registers.sdc``). The own check
``make check-crossing-forms`` repeats the comparison of the functional
mode on each routed database, and ``make check-crossing-forms-fails`` runs
it on the shift mode, where it must fail; both ran as expected on the base
layout (about 15 s each).

Synthesis under the clock pairs
-------------------------------

Synthesis first read the functional mode with the clock pairs too. It
then gave a different netlist:

=====================  ==========================  ==========================
Figure                 Register lists (f720f6b)    Clock pairs (3c55d92)
=====================  ==========================  ==========================
cells                  146,779                     140,748
clock gates            573                         1,963
area (report, with     36,047.9 um2                35,612.7 um2
the macros)
worst slack            -497.3 ps                   -450.6 ps
(synthesis, ideal
clocks)
=====================  ==========================  ==========================

The cell counts leave out the 24 macros, but the report's area includes
them at their Liberty area, 14,906.0 um2 in the cell list of the same
synthesis rebuilt at 8a3d80f. Without them the register-list netlist has
21,142 um2 of standard cells, the figure of the runs table. The 15,235 um2
of macros in the utilization figures is their LEF area.

Synthesis keeps the multiplexer of an enable that lies on a path for which
the constraints make an exception, and the register lists named every
register. Under the clock pairs it gated 1,390 more enables.

The layout of that netlist (``make final gds`` at eight threads) left
four gcells over by one track each at global route, at the south edge of
the north macro row near x = 172 and 218 um, among the new gates' trunks.
With the overflow limit raised to four for the trial, it routed with no
violation: 185,428 cells, ``core_clk`` +5.0 ps at SS and +9.1 ps hold at
FF, ``fab_clk`` +62.9 ps. At global route it read -50.5 ps and -1.47 ns
TNS (128 ends), against -50.1 ps and -3.73 ns (317 ends) for the netlist
of f720f6b.

The first late change on that base ended at -11.4 ps (17 ends), from
-106.5 ps before its repair. The worst path runs from
``u_selector.near_load_span[5]`` through the change's new gates to
``u_selector.extend_issue[13]``; its launch register sits behind one of
the new gates, with a clock arrival of 455.4 ps against 365.4 ps at the
capture register. The repair resized 103 cells and stopped; a second
repair with logic rebuilding gained nothing and was taken back. The
second change on it ended at -10.7 ps.

Synthesis now reads the register lists, as the flow does (the variable
``SDC_REGISTER_CROSSINGS``, which the synthesis command sets; see
``tools/``), so the netlist and the layout are those of the closure. The
rebuild at 395360d gave the same synthesis (146,779 cells, 573 gates) and
a ``final.def`` and ``final.v`` equal byte for byte to those of f720f6b,
with the first change at +4.7 ps as before. The smaller netlist with the
inferred gates is left for a closure of its own, with the late changes'
selector paths in it.

Time of the timing audits
-------------------------

``signoff run --only clocks,sdc,constrained,exceptions -j 4`` ran on the
same base layout with each form, side by side, into separate folders:

==========================  ===========================  ===========================
Step                        Register lists               Clock pairs (functional)
==========================  ===========================  ===========================
functional SS audit         08:31:16 to 10:24:52,        08:34:56 to 10:09:58,
                            113.6 min                    95.0 min
shift SS audit              started 08:31:16, stopped    started 08:34:56, stopped
                            at 10:27 unfinished          at 10:15 unfinished
==========================  ===========================  ===========================

The two runs shared the machine with each other, with a power run and
with layout runs, so the times compare only roughly. The clock pairs took
the functional audit from 113.6 to 95.0 minutes, not to minutes: the
audit's time does not come mostly from the exception lists. The shift
audit, which keeps the lists, ran over 100 minutes in both runs and was
stopped for the release run. Neither run gave a verdict.

Power and static drop
---------------------

Power and drop take their activity from the workload run on the final
netlist, which failed on its listed first-pass rate (1.4385 against 1.5),
so neither had a figure on the present layout. The bench now takes
``+figures_only``, which prints a missed figure goal without failing the
run, and the configurations' ``[power] workload`` names the workload run
with it. The bench runs, gate-level simulation and the goals still run
without it and judge the rate.

``signoff run --only power,ir -j 4`` at 6a0879c on the base layout:

::

    FAIL  power        4 of 5 items passed, 1099 s
            fail pending/*: nothing fails under the pending row aalst_enc:power: remove the row
    OPEN  ir           1 of 2 items passed, 1512 s
            fail drop/VSS: 3.0934 % (at most 3), 21.7 mV at clkbuf_leaf_215_core_clk (248.94, 4.32)
    figures: power_mw=155.7

The power row is gone. VDD passes, at 19.1 mV at most. The VSS drop is
highest in one spot at the die's south edge, at the clock buffer at
(248.94, 4.32) um among the south macros; the rest of the die stays under
17.2 mV on VSS. Run record 23 bins the drop map of this layout into 10 um
squares and places the spot at the east end of the channel between the
macros from x = 215 to 252 um. At ba13101 the drop was 2.62% on VSS, and
the power has grown with the RTL since then. A fix needs more VSS straps
there or a denser bump array, which changes the layout or the bump map;
neither was tried here, and run record 23 gives the cause and the grid
change that fixed it. The drop stands in ``signoff/pending`` for all three
levels.

Release run
-----------

``make signoff`` started at 10:03:38 in a clean clone of 915cfb1 under
``/var/cache``, with an empty build folder. The flow rebuilt the base and
both late changes to GDS by 10:20 (the same figures as run record 21), and
the sign-off of the base ran from then. Its verdict, from the command's
own lines:

::

    PASS  size 2/2, structure 7/7, design 14/14, grid 7/7, lvs 7/7, equiv 6/6, rtl 6/6,
          crossings 10/10, placement 4/4, power 4/4, macros 15/15, electrical 13/13,
          parasitics 3/3, slack 36/36, corners 11/11, exceptions 3/3, constrained 19/19,
          clocks 16/16, sdc 23/23, routing 5/5
    OPEN  bench 15/16, coverage 1/2, mutants 0/1, ir 1/2, gatesim 22/24, drc 3/4
    ERROR goals        3 of 6 items passed
    N/A   lock (the clone had no lock folder beside it), record (14 figures written)
    SIGNOFF FAIL aalst_enc (not signed off): 20 passed; failed: goals

The level took 12,806 s (3 h 33 min), own checks included. The timing
audits (exceptions, constrained, clocks, sdc) ended at 11,852 s and the
routing check at 12,568 s, so these groups passed on the present layout
for the first time.

* goals failed on two items that were not listed: ``match_lanes_in_range``
  and ``first_pass_sustained_margin`` read no figure, because the command
  takes no figure from the workload run, which fails its listed rate. Both
  now stand in ``signoff/pending`` for all three levels, so this level's
  verdict would be OPEN with the list as it is now; that was not run.
* The own checks passed: clock tree, scan shift, four-state reset, the
  routed floorplan and the crossing forms; the cell check's utilization
  (49.4%) is listed. Of the bad-input runs, ``check-scan-shift-fails``
  could not run: ``tests/cases/bad_shift_chains.txt`` lists the 40 chains
  of the earlier scan ports, and the netlist has 44. That bad input needs
  the new chain count; it is a listed weakness, not fixed here.
* ``lock`` was N/A in the clone, since it had no lock folder beside it.
  ``signoff lock`` in the project's own checkout passes.
* ``runs/signoff.csv`` holds the 14 figures that this run wrote.

The level of the first late change began after the base and had passed
lock, size, structure, design, equiv, crossings, frozen 6/6, lvs and rtl,
with bench and coverage open as on the base, when this record was
written. The second change's level had not started. The release run has
no verdict for either late change.
