First whole sign-off run
========================

The first whole run of the sign-off command (``signoff run
signoff/aalst_enc.toml --record -j 4``) was made on the routed database of
commit b63a05e, that is the merged RTL of run 09 with its layout. Both modes
(``func`` and ``shift``) were timed at SS, TT and FF. The lines below are
from its report, with the run's elapsed seconds at each check.

::

    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 107 s
    PASS  design       14 of 14 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 503 s
    PASS  coverage     4 of 4 items passed, 726 s
    PASS  crossings    10 of 10 items passed, 973 s
    PASS  bench        16 of 16 items passed, 1108 s
    PASS  lvs          7 of 7 items passed, 1793 s
    PASS  grid         7 of 7 items passed, 1974 s
    PASS  electrical   13 of 13 items passed
    OPEN  slack        32 of 36 items passed, 3113 s
            fail setup/func/SS: -0.10141 ns (at least 0), u_front_end.u_selector.resolved[3]$_SDFFE_PP0P_/QN
                 to u_front_end.u_selector.near_load_length[0]$_DFFE_PP_/D; 628 of 54011 endpoints miss
            fail hold/shift/SS: -0.088653 ns (at least 0), scan_en to u_front_end.u_ingress...word_even_hash[3]/SE;
                 1494 of 80374 endpoints miss
            fail hold/shift/TT: -0.067759 ns; 1819 endpoints
            fail hold/shift/FF: -0.060442 ns; 2381 endpoints
    OPEN  ir           0 of 2 items passed, 3361 s
            error drop/VDD: power.sources: ['M9', 394.76, 50.0] lies on no wire of VDD
    OPEN  gatesim      15 of 24 items passed, 3788 s
            fail final/test=workload: fails from seed2: BENCH FAIL read burst at 7893a5bb30 of 1 beats
                 is outside the memory
    OPEN  rtl          4 of 6 items passed, 5136 s
            fail registers: 704 of 25373 registers' next states differ from the RTL
            fail macros: 16 of 1936 macro inputs differ from the RTL
    PASS  mutants      2 of 2 items passed, 5662 s
    OPEN  drc          3 of 5 items passed, 5663 s
            fail rule/M4.S.2: 54 of 'Min. horizontal spacing between M4 : 40nm' at (201.74, 155.15)
            fail rule/M4.W.5: 14 of 'Min. horizontal width of M4 : 44nm' at (201.71, 155.15)

The checks placement, parasitics, corners and power passed their items
and failed only on pending rows that no longer excused anything, which
have since been removed. The antenna check has nothing to judge, since the
kit has no antenna rules. The lock check passed.

Diagnosis
---------

* Setup. The worst path runs from the selector's parse position through
  the near compare, which the second selector rework (run 11) cut further.
* Shift hold. Every miss ends at a scan-enable pin. The flow repairs hold
  under the functional constraints with ``scan_en`` timed from the mean
  register arrival, while sign-off's shift mode times it at the port, so
  these paths got no hold buffers. The fix is a hold repair under the shift
  constraints in the routed stage, which has not been tried yet.
* IR drop. The supply sources had been written for an earlier die, and the
  last column lay beyond the die's 389.3 um. The sources now stand on the
  M9 straps that exist (every other strap, 64 um apart, 50 um along it).
* Gate-level simulation. All 15 runs from seed 1 and the other starts pass,
  and every run from seed 2 fails the same way at the start of the second
  pass, after the run's own reset. The cause is not yet found.
* RTL check. The unpaired registers lie in the lanes, head table, selector
  and coder, where synthesis merged or rebuilt registers. The equivalence
  check of the same netlist passes.
* DRC. The markers lie where M4 wires meet the pins of one north-row macro
  at x = 201.7 um, in the area that global routing found tightest. The
  deck ran on 156 of the die's 780 windows.

Verdict and the last checks
---------------------------

The run ended after about two hours with this line::

    SIGNOFF FAIL aalst_enc (not signed off): 13 passed; failed: placement, macros, routing, power, corners,
    parasitics, record; open: gatesim, rtl, ir, drc, slack, clocks, sdc, constrained, exceptions;
    not applicable: frozen, antenna, rebuilt, levels, faults

Every failed check passed its own items and failed only on a pending row
that no longer excused anything, and those rows have been removed. The
checks clocks, sdc, constrained and exceptions could not run, because the
timing audit behind them had not finished after 60 minutes::

    error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out);
    see .../timing/func/SS/audit.log

The goals check passed all five goals, with the coder figure of that
commit's narrower occupancy count (1.0), which has since been restored to
the earlier definition (0.9981, listed). The run wrote ``runs/signoff.csv``
(``--record``) with power 150 mW, a core of 73,289 um2 and 23,443 um2 of
cells.
