First route
===========

This run takes the placed design through the clock tree, global and
detailed routing, fill and the GDS merge for the first time (``make final
gds routed-picture THREADS=6``). Every stage ran to its end. The core clock
still misses setup by 385 ps at the slow corner on extracted wires, which
is the RTL's miss and was left to the RTL work. Hold is met at the fast
corner, and the router leaves no violation.

Stages and run times
--------------------

Times are wall-clock seconds on 6 threads. The placement stages before the
clock tree take about 35 s together.

==========================  =======  ===============================================
Stage                       Time     Checkpoint
==========================  =======  ===============================================
clock tree and repair       79 s     ``9_cts.odb``
global route                10 s     ``10_groute.odb``, ``10_groute.guide``
detailed route and repair   65 s     ``11_route.odb``
fill and routed report      16 s     ``final.odb``, ``final.def``, ``final.v``
GDS merge                   136 s    ``final.gds``
routed picture              18 s     ``reports/routed.png``
==========================  =======  ===============================================

Results by stage
----------------

Setup is at the slow corner and hold at the fast corner. Placement is timed
with ideal clocks at the slow corner only, so its hold column is the slow
estimate. The clock-tree and global-route rows use estimated wires, the
routed rows extracted ones. Utilization counts cells, taps and macros over
the core of 74,326 um2.

==================  =======  ===========  ===================  =========  ============  ========  ====
Stage               Cells    Utilization  core_clk WNS / TNS   fab_clk    Hold core /   Overflow  DRC
                                          (ps / ns)            WNS (ps)   fab (ps)
==================  =======  ===========  ===================  =========  ============  ========  ====
placed              164,765  51.8%        -653 / -1,148        +169       +33 / +60     n/a       n/a
clock tree          170,798  53.0%        -396 / -783          +265       +0.1 / +10    n/a       n/a
global route        170,798  53.0%        -432 / -852          +259       -7.7 / +13    0         n/a
routed, no repair   170,798  53.0%        -385 / -750          +264       -4.8 / +14    0         0
routed, final       173,469  53.2%        -385 / -750          +230       +0.9 / +14    0         0
==================  =======  ===========  ===================  =========  ============  ========  ====

At the fast corner the core clock meets setup by 184 ps. The worst path at
the slow corner now ends at a clock gate's enable
(``u_selector.gen_entry[*].u_best_gate.u_icg/ENA``), because the tree
clocks a gate about 120 ps before its registers, so an enable path loses
that much beside a register-to-register path.

Clock tree
----------

Both trees are built with LVT buffers, a skew limit of 30 ps and clock wires
estimated on M5 (1,679 buffers for ``core_clk``, 53 for ``fab_clk``). The
SRAM clock pins are taken off the clock nets first, and each is then given
a buffer of its own fed from the tree net whose arrival brings it nearest
its registers. The own check (``make check-clock-tree``) reads the arrivals
at the slow corner, after repair, and passes. Every register lies within its
window around the mean and every macro pin within 50 ps of it (the largest
offset is +27.8 ps). The check was seen to fail on
``tests/cases/bad_clock_arrivals.tsv`` (``make check-clock-tree-fails``).

::

    clock      registers  mean_ps   min_ps   max_ps  skew_ps window_ps macros macro_off_ps
    core_clk       23678    445.1    420.4    474.3     53.9      50.0     26         27.8
    fab_clk         1263    275.1    272.6    282.0      9.4     100.0      0          0.0

Setup repair took 40 s and hold repair 3 s. Setup repair resized about
150,000 instances, removed 9,049 buffers and inserted 6,883, and took the
core clock from -748 to -396 ps. Hold repair inserted 5,489 buffers, nearly
all on the scan paths, which the flow times with ``scan_en`` free.

Causes and fixes
----------------

**Test pins after the tree.** The first tree showed 20,873 hold misses of up
to -340 ps, all from ``scan_en``. The flow's constraints gave the test pins
an input delay on the ideal clock, so after the tree they arrived 430 ps
before the registers' clock. The delay now counts from the mean register
arrival, as the other ports do, which left -43 ps on 279 endpoints at the
slow corner before repair.

**SRAM clocks.** Hung straight on the nearest leaf net, a north-row SRAM
clock arrived at 660 ps against 400 ps for its registers, because the pins
face the pin channels, where no registers stand, and the leaf was 100 um
away. A buffer for each pin, fed from the best nearby tree net, brought
every macro pin within 20 ps of its registers.

**Overflow at the south edge.** The first global route left 110 gcells in
overflow, 50 of them in a strip 2 um high along the south edge at
x = 298 um. About 170 ``m_axi`` ports stood under ``u_stage_mem1`` and
reached the logic only along the strip between the die edge and the macro
row. The pin stage now keeps ports off the edge spans of the macros and
their pin channels, which left 4 gcells, each one track over, beside the
corners of the north-row macros, where the router put the demand at 120%
of what detailed routing can fill. The global-route layer adjustments were lowered below the
platform's 0.25, and the placement density from 0.62 to 0.55, after which
the route had no overflow. With these two placement changes the placed
worst slack moved from -557 to -653 ps with ideal clocks, while the
clock-tree stage ended at -396 ps against -404 ps in the run before them. The congestion boxes were read from the report by place, since
no heat-map picture could be drawn from the database.

**Hold after global route.** A hold repair on the global routes padded every
narrow endpoint (2,552 buffers for 17 misses of up to -7.7 ps) and brought
overflow back, also with a margin just under 0. The repair now runs once on
the extracted routed wires instead. It inserted 2,671 buffers, and the
changed nets routed again with no violation.

Sign-off on the routed DEF
--------------------------

``signoff run signoff/aalst_enc.toml --only slack,electrical --out
build/so-slack -j 2`` read the routed DEF, the GDS and the netlist without
complaint and took 84 minutes, slowed by other runs on the machine. It
agrees with the flow at the slow corner within 4 ps.

==================  ===========================  =========================================
Check               Result                       Worst path
==================  ===========================  =========================================
setup, func, SS     -381 ps, 4,014 endpoints     selector into a clock gate's enable
setup, func, TT     -3.7 ps, 1 endpoint          the same path
hold, func, FF      -0.09 ps, 1 endpoint         ingress shift path (``SI``)
hold, shift, SS     -90 ps, 249 endpoints        ``scan_en`` into core flops
hold, shift, TT     -80 ps, 574 endpoints        ``scan_en`` into core flops
hold, shift, FF     -76 ps, 1,171 endpoints      ``scan_en`` into core flops
electrical          every limit met              none
==================  ===========================  =========================================

Electrical is marked failed only because its open item in
``signoff/pending`` no longer fails. The shift-mode hold misses come from
the shift constraints, which time ``scan_en`` from the fabric clock too.
The fabric tree is about 170 ps shorter than the core tree, and the flow
times ``scan_en`` from the core clock alone, so repair never saw these
paths. Adding the fabric-clock delay on ``scan_en`` to the flow's
constraints was tried. Hold repair then added 580 more buffers, but the
flow's setup summary fell to -437 ps on 12,517 core endpoints and -96 ps on
917 fabric endpoints, mostly on the added ``scan_en`` paths. That run was not
kept and was not read further. The single func-mode hold miss of 0.09 ps
shows that sign-off's extraction reads slightly less hold than the flow's,
so a larger margin on the routed repair is needed.

Not run or not checked
----------------------

* The whole sign-off run, with DRC, LVS, power and drop, was not run on
  purpose. One was started by mistake from ``make -n signoff``, because the
  recipe then held a sub-make on the same line as the sign-off command. It
  was stopped after 30 minutes, and the recipe now keeps them on separate
  lines.
* The routed netlist was not proved equivalent to the RTL, and the scan
  chains were not simulated on it.
* The three macros have no layout in the kit. The GDS draws each from its
  LEF pins (signal and supply pins, labels, no obstructions), and sign-off
  treats them as black boxes.
* At the fast corner the timer passes by the XOR and XNOR arcs of the RVT
  library that the slow library does not have, so those arcs are not timed
  there.
* The shift mode was not timed by the flow.
