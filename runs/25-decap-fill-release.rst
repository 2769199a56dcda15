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
the sign-off command built its database at 279,291,771 bytes. From then on
it ran up to three jobs on the database side by side, and the four cores
that the run gives it were the limit.

The base level ended at 08:07:59 after 11,993 s (3 h 20 min), against
about seven hours at the layout with plain fill (run record 24) and 3 h 33
min in the first release run. The command's verdict::

    SIGNOFF OPEN aalst_enc (not signed off): 22 passed; open: bench, coverage,
    mutants, gatesim, drc, goals; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Every open item stands in ``signoff/pending``. The groups ended at these
times into the level:

=============  ==========  =========  ====================================
Group          Items       Time (s)   Result
=============  ==========  =========  ====================================
lock           2 of 2      0          pass
size           2 of 2      56         pass
placement      4 of 4      106        pass
structure      7 of 7      109        pass
design         14 of 14    172        pass
grid           7 of 7      379        pass
crossings      10 of 10    721        pass
coverage       1 of 2      1,213      listed (workload rate)
bench          15 of 16    1,518      listed (workload rate)
equiv          6 of 6      1,593      pass
rtl            6 of 6      1,759      pass
lvs            7 of 7      1,912      pass
power          4 of 4      2,583      pass, 155.3 mW
electrical     13 of 13    3,078      pass
parasitics     3 of 3      3,084      pass
slack          36 of 36    3,090      pass
corners        11 of 11    3,091      pass
mutants        0 of 1      3,255      listed (workload rate)
macros         15 of 15    3,408      pass
ir             2 of 2      3,889      pass
gatesim        22 of 24    5,736      listed (workload rate)
drc            3 of 4      7,241      listed (34 M4.S.2)
routing        5 of 5      10,791     pass
sdc, clocks,   all         11,764     pass
constrained,
exceptions
goals          3 of 6      11,764     listed (no workload figures)
=============  ==========  =========  ====================================

The six corner runs took 10 to 14 minutes each, two or three at a time,
and all had ended 51 minutes in. The functional SS audit ran from 05:46 to
07:35 (109 minutes) and the shift SS audit beside it from 05:51 to 08:04
(133 minutes), so the audits are now most of the level. The routing check
waited for them.

Figures of the level:

=============================  ====================================
Figure                         Value
=============================  ====================================
setup slack, func SS           +17.8 ps (shift SS +636.9 ps)
hold slack, FF                 +8.6 ps (func and shift)
core_clk mean arrival, SS      390.1 ps, skew 63.9 ps
static drop                    VDD 2.64% (18.5 mV at 206.39, 78.03 um),
                               VSS 2.22% (15.5 mV at a pin of
                               ``u_front_end.u_window_mem4``)
power, workload at TT          155.3 mW, 9.0 mW of it in the clocks
DRC                            34 M4.S.2 markers at the SRAM pins,
                               as in run record 24; 134,508 markers
                               in rules that stock blocks break too,
                               the same count as with plain fill
cell area, routed              26,826 um2
=============================  ====================================

The decaps added no DRC marker in any rule, judged or not, in the default
windows. The drop, the slack and the DRC markers are those of the plain
fill within 0.1 ps and 0.1 mV.

The level's own checks then ran in about four minutes:

=====================  ============================================
Check                  Result
=====================  ============================================
clock tree             pass: core_clk 27,191 registers at a mean of
                       409.9 ps, 26 macro pins within 45.8 ps
scan shift             pass: 44 chains, at most 648 flops
four-state reset       pass
cells                  listed miss: starting utilization 49.4%
                       against 46%; SLVT 11.6% synthesized and
                       17.4% routed
routed floorplan       pass: 57.3% placed, 28,454 scan flops traced
crossing forms         pass: both forms time the same paths
bad inputs             each check failed on its bad input
=====================  ============================================

The base level's stamp was written, so a later ``make signoff`` from a
checkout with the same inputs goes straight to the first late change.
The eco1 level started at 08:07:59 and was stopped before its end, since
one level does not fit the time that was left, so it has no verdict and no
stamp. The groups that had ended by then all passed, among them the frozen
design against the base's routed database and the equivalence of the
patched RTL with the revision's netlist::

    PASS  lock 1/1, size 2/2, structure 7/7, grid 7/7, placement 4/4,
          design 14/14, crossings 10/10, frozen 6/6 (584 s), equiv 6/6 (761 s)

``runs/signoff.csv`` holds the base level's figures, written by the
command's ``--record``.
