Lanes, crossbar, head table, hasher and ingress timing
======================================================

At dd38881 the lanes, crossbar, head table, hasher, ingress and the front
end's macro inputs held 3,273 of the 5,401 failing ``core_clk`` endpoints. The
lanes picked a compare slot, muxed its word and decoded its bank in the same
cycle in which the crossbar arbitrated it, and the grant came back into the
slot counters. The chain request waited for the selector's restart and abort
compares. The hasher muxed two 64-bit lookahead words by a position that
itself came out of a subtraction and then hashed them. The head table's sweep
used the live parse position, which arrives late from the selector.

::

    Startpoint: u_front_end.gen_lane[1].u_match_lane.full_distance[2][2]$_DFFE_PP_
    Endpoint: u_front_end.u_window_mem7.u_macro
                  -403.8   slack (VIOLATED)
    Startpoint: u_front_end.u_selector.restart_position[7]$_DFFE_PP_
    Endpoint: u_front_end.gen_lane[2].u_match_lane.need_read[0]$_SDFFE_PP0P_
                  -404.7   slack (VIOLATED)

Fix. Each context now sends its window request and bank from flops and
picks the next request a cycle ahead, once for each outcome of the grant and
of the returning compare. A request whose compare became useless is still
sent, and its grant is not taken. The chain request leaves out aborts and
the order of a restart, the lane folds the bank before it picks the walk,
and the lane looks at the chain grant one cycle later, with the data. The
crossbar compares every pair of window rows ahead of the arbitration and
lets the selector's request pick last. Ingress hashes each word as it is
written, and the hasher works out both possible starts and picks one. The
sweep works from the parse position of the cycle before. Every change keeps
the output bit-exact. The details are in the Aalst-ENC specification,
sections Ingress, Hasher, Head table, Match lanes and Crossbar.

Results
-------

All figures are from ``make report`` (placed, slow corner) and
``signoff run --only bench`` at LANES = 3. Each commit passed the front-end
unit bench (125 runs) and the 16 bench items.

=============================  ============  ============  ============  ============
Commit                         dd38881       04f6c33       5843329       87cb3e4
=============================  ============  ============  ============  ============
cells (synthesis)              131,331       133,967       132,497       135,507
flops                          24,917        25,426        25,589        25,605
core_clk WNS (ps)              -557.3        -374.9        -473.4        -390.4
core_clk TNS (ns)              -982.1        -623.1        -868.5        -607.8
failing endpoints              5,401         5,154         6,216         4,522
first_pass_symbols_per_cycle   1.5332        1.5315        1.5148        1.5224
first_pass_worst               0.681         0.681         0.677         0.680
coder_tokens_per_cycle         0.9845        0.9845        0.9845        0.9845
=============================  ============  ============  ============  ============

Failing endpoints, TNS and worst slack of the front-end units outside the
selector:

================  ======================  ======================
Unit              dd38881                 87cb3e4
================  ======================  ======================
three lanes       2,402, -355.5 ns, -405  2,072, -206.8 ns, -307
window macros     168, -26.0 ns, -404     70, -9.9 ns, -317
chain macros      72, -12.3 ns, -236      72, -5.5 ns, -151
head table        425, -10.7 ns, -125     146, -1.9 ns, -32
head macros       25, -1.1 ns, -95        27, -0.9 ns, -77
hasher            108, -17.1 ns, -298     63, -3.5 ns, -124
ingress           69, -2.4 ns, -85        20, -0.4 ns, -64
bank_xbar         4, -0.2 ns, -86         0
================  ======================  ======================

Standalone synthesis of each module at its default parameters (cells,
registers). Synthesis exits with 2 here, because the block's constraints
name ports that a single module lacks, and the figures are read from its
results all the same.

============  ==============  ==============
Module        dd38881         87cb3e4
============  ==============  ==============
match_lane    6,711, 1,382    7,674, 1,453
bank_xbar     8,018, 604      8,069, 604
head_table    7,813, 1,535    7,722, 1,551
hasher        3,255, 108      2,471, 108
ingress       3,930, 1,807    4,825, 2,189
total         29,727          30,761
============  ==============  ==============

Placed results move by more than a few tens of picoseconds from one change
to the next. Between 413fe54 and 5843329, which left the head table
untouched, its failing endpoints went from 251 to 1,568, so a single
difference of about 100 ps is not taken as a result here.

What is left
------------

The worst window macro inputs and most lane endpoints now start at the
selector's parse position and extension registers. The extension request
reaches the crossbar about 0.6 to 0.7 ns after the clock, and the window
address and the lane grants still depend on it. The other lane paths run
through the compare of a returning window word into the request register
(-307 ps). The chain macro inputs start at the selector's restart hash
(-151 ps). No flop was put at the macro inputs, because each window and
chain read would then take one cycle more.

What failed or was not met:

* No unit reached -50 ps. The goal of a third fewer cells was not reached,
  and the cells of these units grew by 3.5 % in standalone synthesis.
* The mutant draw 'all' caught 24 of 30, one fewer than at dd38881.
  The new survivors in these units change only which compare or context is
  served first, which no output shows (``match_lane`` pick of the second
  word in flight, the crossbar's bank match of a want). 'control' caught
  16 of 20, as before.
* The sustained rate fell from 1.5332 to 1.5224, still above its goal of
  1.5. Requests that are sent and not taken, and chain reads retried a cycle
  later, cost that margin.

Checks at the last commits
--------------------------

============================================  ==========  ==========
Check                                         87cb3e4     c965f03
============================================  ==========  ==========
``make equiv`` (both proofs)                  pass        pass
front-end unit bench, 125 runs                pass        pass
``signoff run --only bench``, 16 items        pass        pass
mutants 'all', caught of 30 (26 needed)       24          24
mutants 'control', caught of 20 (14 needed)   16          16
============================================  ==========  ==========

c965f03 only drops an unused select and gives the same synthesized netlist
as 87cb3e4, so its placed figures are those of 87cb3e4. Coverage, gate-level
simulation and the later sign-off checks were not run.
