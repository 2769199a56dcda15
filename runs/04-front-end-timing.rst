Front-end timing at placement
=============================

The first placed runs missed ``core_clk`` by more than a nanosecond, almost
all of it in the front end. The worst path (run at 4b73484) ran about 70
cells from ``u_selector.resolved`` through the step decision into the search
table:

::

    Startpoint: u_front_end.u_selector.resolved[10]$_SDFFE_PP0P_
    Endpoint: u_front_end.u_selector.entry_distance[0][8]$_DFFE_PP_
                             947.0   data required time
                           -2001.0   data arrival time
                           -1054.0   slack (VIOLATED)

The fixes kept the cycle behaviour exactly (the front-end unit bench and all
twelve bench runs pass after each) and came in these steps: window read
data registered at each macro's output, live searches found by comparing
upper position bits, dispatch and near-compare picks split at the parse
position, dispatched residuals sent one cycle after the other fields,
candidate records ranked in a tree, walk distances computed for every
context in parallel, held head words updated per bucket.

==========================  ==============  ==============
Placed, slow corner         4b73484         9f4c0ff
==========================  ==============  ==============
core_clk WNS                -1,054 ps       -572 ps
core_clk TNS                -4,780 ns       -1,083 ns
failing endpoints           12,992          4,888
worst unit                  selector        selector
==========================  ==============  ==============

What is left (run at 9f4c0ff): the selector's near compare into the entry
length and distance, and its step decision (1,818 endpoints, -572 ps); the
lanes' crossbar grant into the compare-slot counters (about 700 endpoints
each, -455 to -477 ps); the hasher (-351 ps); the window macro inputs (up
to -417 ps, about 0.3 ns of it wire to the macro rows). Three changes that
would have cut a cycle each from these paths (one dispatch a cycle, a
pipelined near compare, a registered result bus) cost the workload rate
its margin over 1.5 and were not taken. The next step is to compute the
step decision's per-entry match vectors one step ahead.

A later step (commit 9ed38b1) let each search entry load the result of its
own walk context by its registered context index instead of through the
selector's result bus. WNS moved from -572 to -557 ps and TNS from -1,083 to
-982 ns, with the same rates. Failing endpoints rose from 4,888 to 5,401,
mostly in the head table and lane 0, which the placement's run-to-run spread
can explain but which was not checked. The worst path now starts at the
parse position register and runs through the near compare into the entry
length.
