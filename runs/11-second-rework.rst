Second rework of the selector and lanes
=======================================

This run merges the second rounds of selector and lane work (runs 05 and
06, second-round sections), the coder's restored occupancy count (run 07)
and the bench's rate check onto the routed flow of run 09, and takes the
result through the flow to the routed report (``make final THREADS=6``,
commit a14777a and its parent d416c74, which have the same RTL).

======================================  ==============  ==============
Figure                                  efc591e         d416c74
======================================  ==============  ==============
synthesized cells                       126,979         127,184
registers                               25,792          26,342
placed core_clk WNS / TNS (ideal)       -320 / -236     -220 / -56
routed core_clk WNS / TNS, SS           -115 / -25      -9.6 / -0.01
routed failing core_clk endpoints       834             1
routed fab_clk WNS, SS                  +178            +175
routed hold core / fab, FF              +0.9 / +15      +9.3 / +15
router violations, antennas             0, 0            0, 0
routed cells (fill left out)            167,707         163,135
======================================  ==============  ==============

The placed row is timed with ideal clocks before any timing repair, so it
reads worse than the routed row, which follows the clock tree, repair and
routing. ``signoff run --only lock,design,bench,mutants,coverage`` passes
on this RTL with the bench's rate check (bench 16 of 16, coverage 4 of 4,
mutants 26 of 30 and 18 of 20), with workload 1.512, worst 0.680 and
coder 0.9981.

What was not run
----------------

No whole sign-off run has been made on this database. A run of the
sign-off timing, gate-level simulation and drop checks on it
(``--only gatesim,slack,electrical,clocks,ir,power``) had not ended when
these figures were written down.
