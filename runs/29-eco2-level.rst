Late change eco2: its first whole level, and the base's own checks
==================================================================

This record gives the first whole sign-off level of the late change eco2,
on the layout that the base built from the RTL of b54648c with the pins of
f98c7da (run record 26), and the base level's own checks on the same
layout. No RTL, constraint, layout script or test changed after 0855bda, so
the three databases are those of run record 28.

Seventh release run: the eco2 level
-----------------------------------

The clone of run record 28 was pulled to 44f8914, which changed only the
run records, the README and ``runs/signoff.csv``. ``make
build/flow/final.gds build/flow/reports/routed.png build/eco1/final.gds
build/eco2/final.gds THREADS=8`` found every stage up to date in one
minute: it prepared the late changes' copies of the sources again and ran
no synthesis or layout stage. The eco2 level then ran as ``make signoff``
runs it, without the levels before it::

    python3 scripts/signoff_level.py --level eco2 --config signoff/aalst_enc_eco2.toml \
        --out build/signoff/aalst_enc_eco2 --jobs 6 --extra SIGNOFF_CHECK_INPUTS \
        build/eco2/final.v build/eco2/reports/scan_chains.txt \
        --checks make --no-print-directory -k eco-own-checks ECO=eco2

It started at 06:52 and ended after 12,495 s (3 h 28 min) with::

    SIGNOFF OPEN aalst_enc_eco2 (not signed off): 26 passed; open: mutants, drc,
    goals; not applicable: antenna, rebuilt, levels, faults, record

Every open item stands in ``signoff/pending``. Memory, sampled every two
minutes, peaked at 40.0 GB used in the first 20 minutes and then stayed
near 33 GB while the two slow-corner audits ran. The groups ended at these
times into the level:

=============  ==========  =========  ====================================
Group          Items       Time (s)   Result
=============  ==========  =========  ====================================
lock           1 of 1      0          pass
size           2 of 2      117        pass
design         14 of 14    130        pass
structure      7 of 7      186        pass
placement      4 of 4      315        pass
bench          16 of 16    456        pass, the copy's cases; the runs
                                      took 50 s
grid           7 of 7      586        pass
equiv          6 of 6      710        pass
crossings      10 of 10    818        pass
frozen         6 of 6      907        pass, against eco1's routed
                                      database
coverage       4 of 4      929        pass, 99.94% lines, 99.51% branches
lvs            7 of 7      2,402      pass
electrical     13 of 13    2,780      pass
parasitics     3 of 3      2,788      pass
slack          36 of 36    2,798      pass
corners        11 of 11    2,800      pass
rtl            6 of 6      2,836      pass
power          4 of 4      3,649      pass, 155.5 mW
macros         15 of 15    3,878      pass
ir             2 of 2      4,523      pass
gatesim        24 of 24    5,429      pass
drc            3 of 4      6,040      listed (34 M4.S.2)
mutants        1 of 2      6,114      listed (23 of 30; control 18 of 20)
routing        5 of 5      11,435     pass
exceptions     3 of 3      12,396     pass
constrained    19 of 19    12,398     pass
clocks         16 of 16    12,398     pass
sdc            23 of 23    12,400     pass
goals          6 of 8      end        listed (rates -0.0615 and 0.9981);
                                      75 cells added and moved of 300
=============  ==========  =========  ====================================

The mutant draw left the same survivors as eco1's level: 11, 12, 13, 18,
22, 27 and 28 over all modules, and 101 and 109 in control logic. The 34
M4.S.2 markers lie at SRAM pins, as on the base and eco1, with 129,866
markers in the rules that stock blocks break too. Figures of the level,
against the eco1 level of run record 28:

===========================  ===================  =============
Figure                       eco1, run record 28  eco2
===========================  ===================  =============
setup slack, func SS         +22.8 ps             +22.8 ps
setup slack, shift SS        +612.6 ps            +612.5 ps
hold slack, FF               +8.7 ps              +8.7 ps
clock skew                   60.7 ps              60.7 ps
static drop, VDD / VSS       2.25% / 2.21%        2.25% / 2.21%
power, workload at TT        155.5 mW             155.5 mW
DRC, judged / stock markers  34 / 129,855         34 / 129,866
wire length                  2.064 m              2.065 m
cell area, routed            26,970 um2           26,974 um2
cells, synthesis             146,854              147,465
timed endpoints              149,519              149,524
===========================  ===================  =============

The level's own checks (``make eco-own-checks ECO=eco2``) all passed but
the listed utilization:

=====================  ============================================
Check                  Result
=====================  ============================================
scan shift             pass: 44 chains, at most 649 flops
four-state reset       pass (on the RTL)
cells                  listed miss: starting utilization 49.4%,
                       within the 49.5% of the row; SLVT 11.0%
                       synthesized, 16.7% routed
routed floorplan       pass: 57.5% placed, 28,455 of 28,455 scan
                       flops traced on 44 chains
crossing forms         pass: both forms time the same paths
clock tree             pass: core_clk 27,192 registers at a mean of
                       402.0 ps, skew 55.3 ps, macro pins within
                       22.5 ps
late-change cells      pass: 75 added, 0 moved, 9 resized, 10
                       removed, against eco1
=====================  ============================================

The level's stamp was written, and ``runs/signoff.csv`` holds its
figures, written by the command's ``--record``.

The base level's own checks
---------------------------

The base level of run record 26, at 52b82a5, stopped its own checks at the
routed floorplan check, whose chain tracer then searched only eight
buffers deep. While the eco2 level ran its slow-corner audits, the same
clone at 44f8914 ran the base level's own checks on the base's routed
database, as ``make signoff`` runs them after the base level::

    make --no-print-directory -k listed-clock-tree check-clock-tree-fails own-checks own-checks-fails

They ended after 5 min 32 s with exit status 0:

=====================  ============================================
Check                  Result
=====================  ============================================
clock tree             pass: core_clk 27,191 registers at a mean of
                       419.9 ps, skew 56.6 ps, macro pins within
                       32.0 ps; fab_clk skew 7.8 ps
scan shift             pass: 44 chains, at most 648 flops
four-state reset       pass (on the RTL)
cells                  listed miss: starting utilization 49.5%,
                       within the row; SLVT 11.3% synthesized, 16.7%
                       routed
routed floorplan       pass: 57.5% placed, 28,454 of 28,454 scan
                       flops traced on 44 chains
crossing forms         pass: both forms time the same paths
bad inputs             each check failed on its bad input, as it must
=====================  ============================================

This is not a base level: the sign-off command did not run on the base at
44f8914, and its last whole run is that of run record 26 at 52b82a5, on
the same routed database.

Not run
-------

The base level was not run again at 44f8914, since a level does not fit
the time that was left after this one. No input of the base's layout
changed after 52b82a5; the project checks changed at 428275d (the chain
tracer's depth) and 60c7b23 (the tokenizer check), and both ran above.
