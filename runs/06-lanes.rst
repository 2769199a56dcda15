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

Second round
------------

At c6bb262 the block's worst placed path ran from a lane's record distance
into the selector's result bus (-393.6 ps). The lane ranked its eight
records in a tree of pairs, each with a length and a 13-bit distance
compare, and sent the winner out without a flop. The same tree fed the
length-8 check (``full_distance``, -286 ps). The lane's own worst paths ran
from the op table through the compare of the returning word into the
request register (-252 to -307 ps).

::

    Startpoint: u_front_end.gen_lane[1].u_match_lane.record_distance[1][0][5]$_DFF_P_
    Endpoint: u_front_end.u_selector.bus_distance[0][12]$_DFFE_PP_
                  -393.6   slack (VIOLATED)
    Startpoint: u_front_end.gen_lane[2].u_match_lane.op_word[1][4]$_DFFE_PP_
    Endpoint: u_front_end.gen_lane[2].u_match_lane.request_word[1][0]$_DFFE_PP_
                  -252.3   slack (VIOLATED)

Fix. The ranking of the cycle before is now held in a register and merged
with the one compare that finished since, so the result leaves the lane
after one compare instead of three levels. The compare takes its word index
and reached length from flops loaded while the word is read. Every outcome
of the request pick is settled before the grant, the returning compare and
the push select it. An abort now clears only the busy and prepend bits of
its context and no longer blocks the rest of the step. The order of a
dispatch or a walk against the restart position is found by a prefix tree,
because synthesis had built the subtraction as a ripple chain of 14 cells.
A record's clock gate no longer waits for the compare, and every free
compare slot is loaded in each cycle, so that only its valid bit waits for
the decision to push. The Aalst-ENC specification, section Match lanes,
describes the held ranking, the record writes and the slot loads. Every
change keeps the output bit-exact and the workload rate at 1.512.

Results
~~~~~~~

Figures are from ``make report`` and ``signoff run --only bench`` at
LANES = 3. The unit rows count failing endpoints by the endpoint's unit,
with TNS and worst slack in ps. The selector row counts every endpoint in
the selector, the lane results that end in its bus registers among them.

============================  ======================  ======================  ======================  ======================  ======================
Commit                        c6bb262                 8e92515                 1e96954                 0a66d0d                 43f55ef
============================  ======================  ======================  ======================  ======================  ======================
cells (synthesis)             126,979                 128,692                 128,120                 128,309                 128,197
flops                         25,792                  26,215                  26,278                  26,278                  26,278
core_clk WNS (ps)             -393.6                  -293.7                  -277.1                  -326.6                  -293.8
core_clk TNS (ns)             -310.4                  -251.9                  -199.2                  -236.1                  -244.1
failing endpoints             3,041                   3,157                   2,598                   2,796                   2,331
three lanes                   1,766, -181.9 ns, -322  2,023, -168.8 ns, -252  1,462, -114.3 ns, -239  1,735, -143.9 ns, -252  1,209, -134.6 ns, -271
window macros                 75, -9.3 ns, -253       69, -7.7 ns, -271       70, -8.1 ns, -233       50, -5.1 ns, -184       69, -9.1 ns, -287
chain macros                  64, -4.3 ns, -114       68, -6.1 ns, -153       67, -8.1 ns, -190       65, -5.7 ns, -168       67, -7.1 ns, -161
head table and macros         7, -0.2 ns, -27         17, -0.4 ns, -60        32, -0.9 ns, -90        15, -0.5 ns, -59        14, -0.3 ns, -61
hasher                        2, -0.0 ns, -8          60, -1.1 ns, -56        51, -1.3 ns, -72        52, -0.7 ns, -38        25, -0.5 ns, -62
ingress                       3, -0.0 ns, -11         4, -0.1 ns, -42         28, -0.6 ns, -50        0                       0
selector                      1,123, -114.7 ns, -394  916, -67.5 ns, -294     885, -65.9 ns, -277     858, -79.2 ns, -327     945, -92.6 ns, -294
first_pass_symbols_per_cycle  1.512                   1.512                   1.512                   1.512                   1.512
first_pass_worst              0.680                   0.6799                  0.6799                  0.6799                  0.6799
coder_tokens_per_cycle        1.000                   1.000                   1.000                   1.000                   1.000
============================  ======================  ======================  ======================  ======================  ======================

a8c5902 placed at -240.4 ps and -224.7 ns, with the lanes at 1,425
endpoints, -112.1 ns and -202 ps, but it and 1e96954 fail the four-state
reset check. The request pick indexed its four outcomes by the returning
compare, which is unknown before the first compare, and every request then
went unknown. 0a66d0d gates that index with the compare's valid and passes.
At 43f55ef the slot loads took 567 lane endpoints off the push decision
(``op_first_word``, ``op_length``, ``op_word``), and the block's worst
path is inside the selector (``resolved`` to ``near_load_length``).

Standalone synthesis of ``match_lane`` at its default parameters gave
7,776 cells and 1,453 registers at c6bb262, 8,088 and 1,561 at 0a66d0d and
8,152 and 1,561 at 43f55ef.

Placement spread
~~~~~~~~~~~~~~~~

Synthesis aims at the selector's worst path, and the netlist of the whole
block shifts with it. Two netlists of the same lane logic that differed only
in the form of the abort compare synthesized to 126,937 and 128,309 cells.
Synthesis reported the first as out of reach (208 ps short by its estimate,
against 114 ps), and it placed at -404.2 ns with the lanes at 1,921
endpoints, -267.5 ns and -308 ps. The table is therefore read by the lanes'
paths that were changed, and each step was kept or dropped on the logic
depth of those paths as well as on the placed figures.

Not kept
~~~~~~~~

Dropping the restart term from the choice of the context that reads the
chain placed best of all (-152.8 ns, lanes 1,209, -92.1 ns, -222 ps, chain
macros 32 endpoints and -85 ps), but the workload rate fell to 1.5031. A
context that restarts in the cycle then takes the chain turn of another.
It was reverted.

Checks at the last commit
~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ============
Check                                           43f55ef
==============================================  ============
``make equiv`` (both proofs)                    pass
front-end unit testbench, 125 runs              pass
``signoff run --only bench``, 16 items          pass
``make check-four-state-reset``                 pass
mutants 'all', caught of 30 (26 needed)         26
mutants 'control', caught of 20 (14 needed)     18
==============================================  ============

6f0805a moved two declarations ahead of their use. Before that, the
simulator printed its count of such warnings after the pass line, and the
four-state reset check failed on that alone. ``make
check-four-state-reset-fails`` still fails its bad input, as it must. The
mutant check ends as FAIL, because the pending row for ``mutants:all`` now
excuses nothing. That row is not in these units and was left in place. The
back-end, coder and system unit testbenches, coverage and gate-level
simulation were not run, since their units were not changed.

What is left
~~~~~~~~~~~~

* No lane path reached -50 ps. The worst lane paths now start at the
  request slot through the grant check of its op into the next request
  (-271 ps at 43f55ef), at the selector's restart position, at the
  oldest-record tree (-179 to -271 ps across runs) and at the held ranking
  tree into its own flops (-102 to -173 ps).
* The record push gates still take the restart compare in their enable,
  together with the reset.
* The cells grew by 1,218 in the block and by 376 in ``match_lane``
  alone, against the goal of giving back the first round's growth. The
  held ranking adds 47 flops a context. Ingress was not changed.
* The bank crossbar, head table, hasher and ingress were not changed. Their
  figures moved with placement only.
* The op slot gates now open in every cycle in which a slot is free, so
  those flops are clocked more often. Power was not estimated.
* Two lane mutants survive. One changes which compare the pick serves
  first (``pick_found``). The other holds the abort of one context at 0.
  No bench shows either, and it was not checked whether a result of a
  context that should have aborted can reach the output.
