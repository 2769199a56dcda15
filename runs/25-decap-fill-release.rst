Decap fill and the fifth release run
====================================

The third release run (run record 24) showed that a level of ``make
signoff`` takes about seven hours, against the three levels in one working
day that the release needs. This record gives the cause, the fix in the
fill, the fourth release run that was stopped for it, the hand-off views of
the fixed layout and the fifth release run.

Cause
-----

From about two hours into a level the sign-off command ran one job on the
routed database at a time. In the third release run the drop waited from
23:39 to 02:16 for its turn behind the functional SS audit, and the six
corner runs before it went one by one. The command lets runs on the
database go side by side only while its memory estimate for them fits the
machine, and the estimate grows with the size of the database that it
builds from ``final.def``. That database was 395,233,604 bytes, which left
room for one run beside the command's own share.

The fill made up a third of it. The rows were filled with ``FILLER`` and
``FILLERxp5`` cells only, one and two sites wide, so 1,444,436 free sites
took 754,161 cells. The same database without fill was 256 MB.

Fix
---

The fill now places decap cells wherever a gap takes one, largest first,
and plain fillers in the rest (commit f98c7da, ``flow/settings.tcl``). The
late changes skip the whole fill list where they count cells, as they
skipped the fillers before. On the base:

==============================  ===================  ===================
Figure                          plain fill           decap fill
==============================  ===================  ===================
fill cells                      754,161              229,025
decaps / fillers                0 / 754,161          117,539 / 111,486
``final.def``                   306.0 MB             261.2 MB
sign-off's database             395.2 MB             279.3 MB
database runs side by side      1                    3 (estimate)
cells outside the fill          192,400              192,400
router violations after fill    0                    0
core_clk setup, SS (ps)         +5.4                 +5.1
fab_clk setup, SS (ps)          +13.4                +13.1
core_clk hold, FF (ps)          +8.7                 +8.7
==============================  ===================  ===================

The detailed-route database before the fill is byte for byte that of
9154856, so the routed wires did not change. The 0.3 ps of setup comes from
the extraction, which now sees the decaps' M1 beside the wires. Decap cells
placed after routing can break spacing to the wires, so the final step and
each late change run the router's checker after the fill (0 violations on
all three revisions), and the sign-off decks read the filled layout. The
late changes keep their counts: eco1 52 added, 20 moved, 83 resized and 10
removed, eco2 74 added and 12 removed, both at +16.0 ps of core setup and
+7.9 ps of hold. The routed picture is unchanged.

Fourth release run
------------------

A clean clone of 9154856 (plain fill, the layout of 8a3d80f) started
``make signoff`` at 03:22:38 and rebuilt all three revisions cell for cell
by 03:39 (``final.def``, ``final.v`` and both late changes' DEF equal to
the third release run's). Its base level passed lock, size, structure,
design, equiv, grid, lvs and rtl and was open on the listed bench,
coverage and mutants items when it was stopped at 04:31, 52 minutes in, to
run the fixed layout instead.

Hand-off views
--------------

``make handoff-all`` on the layouts of f98c7da wrote every view of the
three revisions in 9 min 12 s on 4 threads, and both checks passed on each.
The LEF, the netlist and the pins equal those of 8a3d80f. The GDS (300.2
MB), the SPEF and the timing models changed with the fill. No port read
more optimistic than sign-off under the hand-off constraints:

==============  ==========  ==========  ==========
Mode, corner    base (ps)   eco1 (ps)   eco2 (ps)
==============  ==========  ==========  ==========
func, slow      33.46       35.05       44.53
func, typical   26.11       24.44       25.41
func, fast      18.69       28.62       18.69
shift, slow     40.02       50.81       44.53
shift, typical  32.80       24.44       38.06
shift, fast     18.69       28.62       18.69
==============  ==========  ==========  ==========

Each figure is the most that a hand-off file reads tighter than sign-off,
setup and hold alike. The GDS merge drew the macros from their LEF pins
with 391, 335 and 456 shapes (``fakeram_256x64``, ``fakeram7_128x64``,
``fakeregfile_64x64``).

Fifth release run
-----------------

A clean clone of f98c7da started ``make signoff`` at 04:32:38. The rebuild
ended at 04:48:06 with the same DEF and netlists as the flow run above, and
the sign-off command built its database at 279,291,771 bytes.
