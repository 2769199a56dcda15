Listed misses narrowed to their figure
======================================

Two groups of rows in ``signoff/pending`` covered more than the miss that
they named. This record gives the cause, the fix and the runs that judge the
restored checks, all on the RTL of b54648c (commits 438b0ec to cd66198
change no RTL, constraint or layout script).

Cause
-----

``scripts/listed.sh`` turned every failing exit of a listed key into a
listed miss. The rows ``check_floorplan`` and ``cell_check`` named the
starting utilization, so the chain, pin, layer, keep-out and macro rules,
the SLVT share and a check that could not run passed as well::

    FAIL chain 0 does not reach scan_out[0]
    floorplan check FAILED
    LISTED MISS check_floorplan (exit 1): starting utilization 49.4% ...

The workload run failed at its end on its first-pass rate (1.4385 against
1.5), so its rows listed the whole run in the bench, in ``make sim``, on
both gate-level netlists and in the late changes' levels, and coverage and
the mutant draw gave no figure.

Fix
---

A row of an own check now begins with the figure that it accepts. The
check is given that figure and exits with 3 only when that miss, no worse
than the figure, is all that it finds, and only that is a listed miss.
Each check's bad inputs are also run under its key, where it must still
exit with 1, or with 2 for a missing input.

The workload run takes ``+figures_only`` in ``design.json``, as the power
run did, so it is judged on its data checks, hangs and port rules. The
goals read its figures, and ``make sim`` judges its rate apart with
``scripts/check_workload_rate.py``, listed with 1.4385.

The mends of b54648c added 1,041 cells (147,820 against 146,779 in the
same synthesis at six threads), so the starting utilization reads 49.5%
(21,218 um2 of cells and 15,235 um2 of macros over 73,702.6 um2), and both
rows accept 49.5%. The late changes read 49.4%.

Runs
----

All runs were made at six threads with the scripts of cd66198, after ``make
report final`` (4 min 33 s) and the two late changes (3 min 27 s) rebuilt
the layouts from b54648c. Those layouts were built at six threads, not the
eight of the recorded flow runs, so their routed figures are not recorded
in ``runs/runs.rst``.

The commands, in the order of the table::

    signoff run signoff/aalst_enc.toml --only bench,coverage,mutants,goals --out DIR -j 6
    make sim
    make own-checks own-checks-fails
    make eco-own-checks ECO=eco1; make eco-own-checks ECO=eco2
    make check-floorplan-fails check-cells-fails check-workload-rate-fails \
        listed-floorplan listed-floorplan-fails listed-cells
    make check-head-words check-head-words-fails
    signoff run signoff/aalst_enc.toml --only gatesim --out DIR -j 6
    make -k eco1-sim eco2-sim

=======================  ===============  ==============================================
Run                      Time             Result
=======================  ===============  ==============================================
sign-off groups          6 min 58 s       bench 16 of 16 (161 s), coverage 4 of 4
                                          (173 s), mutants open (414 s), goals 3 of 6
simulator runs           20 s             twelve runs pass, rate listed at 1.4385
own checks, base         8 min 17 s       all pass, cells listed at 49.5%
own checks, eco1, eco2   7 min 45 s,      all pass, cells listed (49.4%)
                         7 min 33 s
listed checks            15 s             every bad input fails under its key, and
                                          the present layout is listed at 49.5%
head word check          9 s              passes on the RTL, fails on the copy
gate-level runs          31 min 35 s      24 of 24, the workload run passing on both
                                          netlists from every start
eco copies in simulator  1 min 0 s        eleven runs pass for each copy, and the
                                          workload fails on its rate alone (1.4385,
                                          coder 0.9981)
=======================  ===============  ==============================================

The goals read ``match_lanes_in_range`` 3 (pass), the worst case 0.8129
(pass), ``first_pass_sustained_margin`` -0.0615 and the coder's 0.9981,
both listed with those figures. ``die_area_um2`` has no figure in this
choice of groups, which leaves out the one that measures it, so the
command ends with SIGNOFF FAIL on that goal alone.

=====================================  =================  =================
Figure                                 before             after
=====================================  =================  =================
workload run, bench and ``make sim``   fails (listed)     passes
lines, branches                        no figure          99.94%, 99.42%
mutants, all                           no figure          23 of 30 (listed)
mutants, control                       no figure          19 of 20
bad floorplan under its key            listed, exit 0     fails, exit 1
cell check that cannot run, listed     listed, exit 0     fails, exit 2
=====================================  =================  =================

A copy of ``head_table.sv`` whose slot 9 loads bucket 2 of its held word
on the wrong read hit changes a token of the workload run, and it now
stops ``make sim``::

    BENCH FAIL workload first pass, TOKEN_TOTAL: register 00000024 reads 00000b8e, expected 00000b8f
    FAIL sim_workload (exit 2), not listed in signoff/pending

Mutants
-------

The draw's eight survivors are 11, 12, 13, 18, 22, 27 and 28, and 101 in
control logic. Three only cost first-pass cycles (1.4359, 1.4259 and 1.4289
residuals a cycle in the draw's own workload runs), which the bench no
longer judges. The rate check failed on each of those logs under its key.
Survivor 22 led to the head word check, which fails on a copy with its
change while the bench passes. The others have their checks, or are
equivalent (28), as the verification guide's section Mutants gives.

Not checked
-----------

The late changes' bench, coverage, mutant draw and gate-level runs were
not run. ``make eco1-sim eco2-sim`` still run the workload without
``+figures_only``, so it fails there on its rate, as the table shows. The
goal ``die_area_um2``, the lock and design groups and the rest of a whole
level were not run, and neither was ``make ci`` as a whole.
