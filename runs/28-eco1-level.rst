Late change eco1: its first whole level
=======================================

This record gives the first whole sign-off level of the late change eco1,
on the layout that the base built from the RTL of b54648c with the pins of
f98c7da (run record 26), and the check written for the late changes'
control survivor 109. No RTL, constraint or layout script changed after
3545e8a.

Control survivor 109
--------------------

The control draws of both late changes (run record 26) left number 109,
which the sign-off command gives as "the value after 'rec_valid <= 1'b0;'
stuck at 1 in 'end else if (advance) begin'" in ``tokenizer.sv``. Two
readings were tried as copies of the RTL in the simulator:

* the record valid at 1 in every cycle out of reset: runs ``stalls`` and
  ``groups`` hang in their first pass, so this is not the survivor;
* the held branch setting the valid where it clears it after a take: a
  record taken while the histogram side holds the tokenizer is offered
  again. Runs ``stalls``, ``groups`` and ``workload`` pass, and ``random``
  fails on the base's RTL (TOKEN_TOTAL 0x53a against 0x534).

A monitor bound into the tokenizer, not kept, counted the cycles in which
the histogram side held the tokenizer while a record was taken. On the
patched copy of eco1 it counted one, in run ``random``, and none in the
other eleven runs in the simulator. The sign-off command runs the bench in
Verilator with its own random draws, and no run failed there on the
mutant.

The tokenizer's unit bench (``tests/unit/back_end/tokenizer_tb.sv``) stalls
both outputs at random and checks every record and histogram update once
and in order. ``make check-tokenizer`` runs it in the simulator on three
seeds of random steps under five stall patterns, and ``make
check-tokenizer-fails`` on a copy with the second reading. At 60c7b23:

=================  ==================  =================================
Target             Runs                Result
=================  ==================  =================================
check-tokenizer    15                  pass, 20,475 records checked
check-tokenizer-   15                  fails 9 runs, every pattern that
fails                                  stalls an output, as it must
=================  ==================  =================================

A copy with the first reading, run by hand on the steps of seed 1, failed
all five patterns. The result script stopped with "cannot run" on a
missing log.

The late changes' DRC rows
--------------------------

The configurations of the late changes have the names ``aalst_enc_eco1``
and ``aalst_enc_eco2``, which the row ``aalst_enc:drc`` does not cover, so
a level of either would have failed on the M4.S.2 markers at the SRAM pins,
which the late changes do not move. A first start of the eco1 level, at
45f2695, was stopped after five minutes, the rows
``aalst_enc_eco1:drc`` and ``aalst_enc_eco2:drc`` were added with the
base's cause (0855bda), and the level was started again.

Seventh release run: the eco1 level
-----------------------------------

A clean clone of 45f2695 rebuilt the three revisions with ``make
build/flow/final.gds build/flow/reports/routed.png build/eco1/final.gds
build/eco2/final.gds THREADS=8`` in 17 minutes, with the routed figures of
run record 26 (core setup +4.9 ps on the base, +14.1 and +15.2 ps on the
late changes). Pulled to 0855bda, it synthesized and laid out both late
changes again, since their copies of the sources had changed in
``tests/``, and their DEFs came out the same. The eco1 level ran there as
``make signoff`` runs it, without the base level before it::

    python3 scripts/signoff_level.py --level eco1 --config signoff/aalst_enc_eco1.toml \
        --out build/signoff/aalst_enc_eco1 --jobs 6 --extra SIGNOFF_CHECK_INPUTS \
        build/eco1/final.v build/eco1/reports/scan_chains.txt \
        --checks make --no-print-directory -k eco-own-checks ECO=eco1

It started at 01:49 and ended after 11,888 s (3 h 18 min) with::

    SIGNOFF OPEN aalst_enc_eco1 (not signed off): 26 passed; open: mutants, drc,
    goals; not applicable: antenna, rebuilt, levels, faults, record

Every open item stands in ``signoff/pending``. The groups ended at these
times into the level:

=============  ==========  =========  ====================================
Group          Items       Time (s)   Result
=============  ==========  =========  ====================================
lock           1 of 1      0          pass
size           2 of 2      62         pass
structure      7 of 7      122        pass
placement      4 of 4      243        pass
grid           7 of 7      284        pass
design         14 of 14    316        pass
bench          16 of 16    448        pass, the copy's cases
equiv          6 of 6      461        pass, 28,456 registers
frozen         6 of 6      610        pass, against the base's routed
                                      database
coverage       4 of 4      625        pass, 99.94% lines, 99.51% branches
crossings      10 of 10    1,739      pass
electrical     13 of 13    2,354      pass
parasitics     3 of 3      2,361      pass
slack          36 of 36    2,370      pass
corners        11 of 11    2,373      pass
macros         15 of 15    2,493      pass
rtl            6 of 6      3,144      pass
power          4 of 4      3,534      pass, 155.5 mW
ir             2 of 2      4,211      pass
gatesim        24 of 24    4,623      pass
drc            3 of 4      5,235      listed (34 M4.S.2)
mutants        1 of 2      5,294      listed (23 of 30; control 18 of 20)
lvs            7 of 7      10,059     pass
routing        5 of 5      11,106     pass
exceptions     3 of 3      11,550     pass
clocks         16 of 16    11,552     pass
constrained    19 of 19    11,552     pass
sdc            23 of 23    11,553     pass
goals          6 of 8      end        listed (rates -0.0615 and 0.9981);
                                      107 cells added and moved of 300
=============  ==========  =========  ====================================

The mutant draw left the seven survivors of the base over all modules
(11, 12, 13, 18, 22, 27 and 28), and 101 and 109 in control logic, as at
d438b31. Figures of the level, against the base level of run record 26:

===========================  ===================  =============
Figure                       base, run record 26  eco1
===========================  ===================  =============
setup slack, func SS         +14.2 ps             +22.8 ps
setup slack, shift SS        +612.6 ps            +612.6 ps
hold slack, FF               +8.7 ps              +8.7 ps
core_clk mean arrival, SS    396.8 ps             396.8 ps
clock skew                   60.7 ps              60.7 ps
static drop, VDD / VSS       2.25% / 2.21%        2.25% / 2.21%
power, workload at TT        155.5 mW             155.5 mW
DRC, judged / stock markers  34 / 129,766         34 / 129,855
wire length                  2.063 m              2.064 m
cell area, routed            26,962 um2           26,970 um2
cells, synthesis             147,820              146,854
cells added / moved          n/a                  54 / 53
cells resized / removed      n/a                  191 / 10
===========================  ===================  =============

The level's own checks (``make eco-own-checks ECO=eco1``):

=====================  ============================================
Check                  Result
=====================  ============================================
scan shift             pass: 44 chains, at most 648 flops
four-state reset       pass (on the RTL)
cells                  listed miss: starting utilization 49.4%,
                       within the 49.5% of the row; SLVT 11.6%
                       synthesized, 16.7% routed
routed floorplan       pass: 57.5% placed, 28,454 of 28,454 scan
                       flops traced on 44 chains
crossing forms         pass: both forms time the same paths
clock tree             pass: core_clk 27,191 registers at a mean of
                       402.0 ps, skew 55.3 ps, macro pins within
                       22.5 ps
late-change cells      pass: 54 added, 53 moved, 191 resized, 10
                       removed
=====================  ============================================

The level's stamp was written, and ``runs/signoff.csv`` holds its
figures, written by the command's ``--record``.

eco2 on its own
---------------

After the level, the same clone ran the groups of eco2 that judge the
change itself, and then its own checks::

    signoff run signoff/aalst_enc_eco2.toml --only lock,size,structure,placement,grid,frozen,equiv,slack,electrical -j 6 --out DIR
    make -k eco-own-checks ECO=eco2

The partial run ended after 1,381 s with SIGNOFF PARTIAL, 9 groups passed
and none failed: lock, size, placement, structure, grid, equiv (6 of 6),
frozen (6 of 6, against eco1's routed database), electrical (13 of 13) and
slack (36 of 36). Setup slack at func SS read +22.8 ps (shift SS +612.5
ps) and hold slack at FF +8.7 ps, as on eco1. Its own checks:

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

Not run
-------

The eco2 level did not run, since a level does not fit the time that was
left after this one; its frozen, equivalence and timing groups were run on
their own (above), its bench, coverage and mutant groups at d438b31 (run
record 26), and its design, crossings, rtl, power, ir, gatesim, drc, lvs,
routing and audit groups were not run. The base level was not run again
at 0855bda: its
last whole run is that of run record 26 at 52b82a5, whose routed floorplan
check failed before 428275d and whose crossing-form check did not run;
both passed by hand on the same layouts (run record 26).
