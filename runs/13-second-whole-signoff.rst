Second whole sign-off run
=========================

The second whole run of the sign-off command (``make signoff THREADS=4``,
which runs ``signoff run signoff/aalst_enc.toml -j 4 --record``) was made on
the routed database of commit ba13101, the layout of run 12 with the RTL of
4d59dd8. Both modes were timed at SS, TT and FF. These lines are from its
log, with the run's elapsed seconds at each check::

    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  placement    4 of 4 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  bench        16 of 16 items passed, 346 s
    PASS  coverage     4 of 4 items passed, 473 s
    PASS  grid         7 of 7 items passed, 555 s
    PASS  crossings    10 of 10 items passed, 1168 s
    PASS  lvs          7 of 7 items passed, 1766 s
    PASS  electrical   13 of 13 items passed, 3345 s
    PASS  parasitics   3 of 3 items passed, 3348 s
    PASS  slack        36 of 36 items passed, 3355 s
    PASS  corners      11 of 11 items passed, 3355 s
    PASS  macros       15 of 15 items passed, 3620 s
    PASS  gatesim      24 of 24 items passed, 3630 s
    PASS  power        4 of 4 items passed, 4048 s
    FAIL  rtl          4 of 6 items passed, 4926 s
            fail registers: 3701 of 7349 registers' next states differ from the RTL: u_ahb_regs.pending, ...
            fail macros: 966 of 1936 macro inputs differ from the RTL: u_front_end.u_window_mem7.u_macro/addr_in[0], ...
    OPEN  drc          3 of 5 items passed, 5528 s
            fail rule/M4.S.2: 24 of 'Min. horizontal spacing between M4 : 40nm' at (240.05, 58.28) ...
            fail rule/M4.W.5: 6 of 'Min. horizontal width of M4 : 44nm' at (122.98, 19.79) ...
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5595 s

Gate-level simulation passes from every start, so the coder's reset fix of
run 12 holds on the synthesized and the final netlist. Setup and hold pass
in both modes at every corner.

RTL comparison
--------------

The run listed the lanes, selector, head table, hasher and coder under
``[[retimed]]``, for the 704 registers that the first whole run could not
pair. With that listing the check paired none of those units' registers
(19,167 RTL registers without a partner), and every register and macro
input that they feed had to be proved, so 3,701 registers and 966 macro
inputs failed, against 704 and 16 without it. The listing was removed
after this run. The cause of the 704 is not yet traced. The equivalence
check of the flow proves the synthesized netlist equal to the RTL, and the
sign-off equiv check proves the final netlist equal to the synthesized one.

DRC
---

Every marker lies where a router M4 wire meets a macro's M4 signal pin,
which is a 24 nm square on the macro edge: ``u_table_mem1`` at (240.05,
58.28), ``u_chain_mem5`` at (188.15, 40.62), ``u_chain_mem4`` at (122.96,
19.79) and others. The first whole run found the same rules at
``u_chain_mem2``. The deck ran on a fifth of the die, so other macro edges
are likely to hold more. No fix has been tried.

The timing audits, the drop and the routing checks reported last::

    PASS  exceptions   3 of 3 items passed, 10307 s
    PASS  clocks       16 of 16 items passed, 10308 s
    PASS  constrained  19 of 19 items passed, 10308 s
    PASS  sdc          23 of 23 items passed, 10309 s
    PASS  ir           2 of 2 items passed, 10575 s
    PASS  routing      5 of 5 items passed, 11190 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_coder_tokens_per_cycle: 0.9981 (at least 1)
    SIGNOFF FAIL aalst_enc (not signed off): 25 passed; failed: rtl; open: drc, goals;
            not applicable: frozen, antenna, rebuilt, levels, faults, record

With patience 3 the single-threaded timing audits finished after about 170
minutes, so the clocks, sdc, constrained and exceptions checks ran for the
first time, and passed. The whole run took 3 hours 6 minutes.

=================================  ==================  ==================
Figure                             b63a05e (run 10)    ba13101
=================================  ==================  ==================
setup, worst (ns)                  -0.101              +0.010 (func SS)
hold, worst (ns)                   -0.089 (shift SS)   +0.008 (FF)
static drop VDD / VSS (%)          not judged          2.44 / 2.62
power (mW)                         150.1               152.5
gate-level runs passing            15 of 24            24 of 24
DRC markers (sampled windows)      68                  30
registers differing from the RTL   704                 3,701 (see above)
synthesized cells                  126,955             128,235
=================================  ==================  ==================

The worst setup path runs from ``m_axi_rvalid`` to ``u_axi_master.rd_data``,
and the worst hold path is a lane's scan shift at FF.

The project's own checks ran after the command. Scan shift, four-state
reset, the cell check and the routed floorplan check pass, and each fails on
its bad input. The clock-tree check fails::

    core_clk       25103    471.3    452.0    541.0     89.0      50.0     26         69.8
    FAIL core_clk: macro pin u_token_spill.u_stage_mem0.u_macro/clk +69.8 ps from the register mean

One macro clock pin of the south row arrives 69.8 ps after the register
mean, against the 50 ps window. Timing closes with it, so it stands in
``signoff/pending`` as ``clock_tree``.
