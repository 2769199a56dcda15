First synthesis and the lane count
==================================

The first synthesis of the whole RTL (commit 4b73484 onward, four lanes,
all 24 macros) ran at 23:24 with ``make synth`` and placed with
``make report``. Synthesis gave 178,987 cells and 29,282 registers, over
three times the planned 50,000 cells and above the specification's ceiling
of 100,000. The registers were spread as follows.

=====================  =========
Unit                   Registers
=====================  =========
ans_coder              6,874
selector               4,469
head_table             2,735
match_lane (each)      2,254
ingress                1,775
histogram              1,158
ring_pipe              1,154
token_spill            872
=====================  =========

Placed at the slow corner with ideal clocks, ``core_clk`` missed by
1,054 ps (TNS -4,780 ns, 12,992 endpoints) and ``fab_clk`` by 7 ps. The
worst paths ran about 70 cells from ``u_selector.resolved`` through the step
decision into the search table.

Decision. Three lanes come nearer the planned size than four, and the
throughput goal scales with the lane count (0.5 residuals a lane a cycle).
The front-end unit bench measured 1.54 residuals a cycle on the workload
with three lanes (goal 1.5) and 1.64 with four (goal 2.0, which the model's
estimate of 1.79 also misses because the 64-residual lookahead bounds the
searches in flight). ``LANES`` defaults to 3 from commit ab1ac8c.

Not checked here: timing after a clock tree, routing, and the coder's
share after its rework (run record 2).
