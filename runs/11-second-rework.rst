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
(``--only gatesim,slack,electrical,clocks,ir,power``) gave these lines
before it was stopped:

::

    PASS  electrical   13 of 13 items passed, 2876 s
    OPEN  slack        32 of 36 items passed, 2878 s
            fail setup/func/SS: -0.004653 ns (at least 0), u_front_end.u_selector.pick_position[6]$_SDFF_PP0_/QN
                 to u_front_end.u_selector.near_load_length[0]$_DFFE_PP_/D; 1 of 55111 endpoints miss
            fail hold/shift/SS: -0.098021 ns (at least 0), scan_en to u_front_end.u_head_table.entry_bucket[12][0][5]$_DFF_P_/SE;
                 1433 of 82024 endpoints miss
            fail hold/shift/TT: -0.071128 ns; 1532 endpoints
            fail hold/shift/FF: -0.059109 ns; 1895 endpoints

The power check passed its items there too. The drop check, with the
supply sources now on the M9 straps, and gate-level simulation then gave::

    OPEN  ir           0 of 2 items passed, 3364 s
            fail drop/VDD: 44.06 % (at most 3), 308 mV at u_front_end.u_window_mem6.u_macro (338.354, 23.328)
            fail drop/VSS: 41.123 % (at most 3), 288 mV at u_front_end.u_window_mem6.u_macro (338.354, 22.944)
    OPEN  gatesim      15 of 24 items passed, 4164 s
            fail synth/test=workload: fails from seed2: BENCH FAIL read burst at e10e72f260 of 1 beats
                 is outside the memory

The run was stopped there, before its clocks check.
