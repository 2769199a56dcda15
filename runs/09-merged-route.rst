Merged RTL, first route
=======================

This run takes the merged RTL of commit b4a8694 (the selector, lane and
coder reworks of runs 05, 06 and 07, and the lanes' record generation reset
for four-state simulation) through the whole flow to GDS (``make final gds
routed-picture THREADS=6``). The layout figures come from commit efc591e,
which adds the flow of run 08 and the global-route settings below to that
RTL.

The core clock misses setup by 115 ps at the slow corner on extracted
wires, against 385 ps in run 08. Hold is met at the fast corner, global
routing leaves one edge over by one track, and the router leaves no
violation.

Global-route overflow
---------------------

The first two global routes stopped with one gcell edge over capacity, at
the west edge of ``u_chain_mem1`` in the north row (``capacity:3 usage:4``
at x = 170.4 um, y = 152.8 um, then ``capacity:8 usage:9`` at y = 153.9 um).
The nets are chain and head macro read data and a repair buffer chain
passing the macro corner. Lowering the M6 adjustment alone left the same
edge over, since the wire passes on M2 or M4 there. With more capacity on
M2 and M4 as well, the edge moved up the same macro edge and stayed one
track over. The flow now leaves up to two such edges to the detailed
router (``route_overflow_limit``), whose own check then found no
violation.

Results by stage
----------------

Setup is at the slow corner and hold at the fast corner, except for the
placed row, which is timed with ideal clocks at the slow corner only.

==================  =======  ===================  =========  ============  ========  ====
Stage               Cells    core_clk WNS / TNS   fab_clk    Hold core /   Overflow  DRC
                             (ps / ns)            WNS (ps)   fab (ps)
==================  =======  ===================  =========  ============  ========  ====
synthesized         126,979  n/a                  n/a        n/a           n/a       n/a
placed              n/a      -320 / -236          +239       +35 / +60     n/a       n/a
global route        n/a      -133 / -40           +158       -10 / +9      1         n/a
routed, final       167,707  -115 / -25           +178       +0.9 / +15    n/a       0
==================  =======  ===================  =========  ============  ========  ====

The routed design has 834 failing core_clk endpoints at the slow corner
and meets setup at the fast corner by 236 ps. The routed report counts
38,880 um2 of cells and macros, 53% of the core without fill. The clock
tree has 2,915 buffers on ``core_clk`` and 61 on ``fab_clk``; repair after
routing added 5,104 hold buffers. The project's clock check
(``make check-clock-tree``) reads a mean insertion delay of 474 ps on
``core_clk`` with 43 ps of skew at the registers, and every SRAM clock pin
within 29 ps of its registers' mean, against windows of 50 ps and 100 ps.

The cell check (``make check-cells``) reads an SLVT share of 12.4% after
synthesis and 1.0% after routing, and a starting utilization of 46.0%. The
floorplan and scan check on the routed DEF (``make check-floorplan-routed``)
passes and traces all 25,792 scan flops on 40 chains.

What was not run here
---------------------

Equivalence of the routed netlist and the scan shift simulation on it are
left to the whole sign-off run and ``make signoff``. The routed picture
(``doc/routed.png``) shows the routing over the whole core, so the macro
rows are better seen in the placed picture (``doc/layout.png``).
