Selection key in the RTL
========================

The front end searched only even positions, so no copy at an odd distance
was found (design review, finding 18). The RTL now searches one position of
each pair, picked by the selection key, and starts a copy one residual
earlier where the search at i + 1 allows it. The function follows the
Aalst-ENC specification, sections Selection, Parse rules, Ingress, Hasher,
Head table, Match lanes, Selector and Late commits.

Changes by unit
---------------

=============  ==============================================================
Unit           Change
=============  ==============================================================
ingress        keeps the previous beat, makes four hashes and four keys per
               word and resolves both pairs of a word when the next word of
               its group is written (a tlast word from its own beat); each
               pair stores a valid bit, a select bit and the searched
               position's hash; the group offset is capped at 8,129
hasher         allocates pairs, counts the residuals left from the searched
               position, passes the capped group offset, and keeps a pair
               whose even pick the parse has passed without its search
head_table     clears all 512 words after a core reset too; the sweep judges
               age from the position after the parse position
match_lane     compares at every alignment from the word of the residual
               before the candidate, takes 13 residuals from p - 1 and returns
               the one-earlier bit with the best candidate
selector       stores the select bit, waits for the search at i + 1, commits
               copies started one earlier (extension from 13 residuals),
               inserts early from the committed parse position and never
               during an extension, sends an insert only to searches above
               it, and carries s[j - 1] with the insert for the near compare
bank_xbar      unchanged
=============  ==============================================================

Two faults were found on the way, both with the front-end unit bench. The
hasher read the pair fields of a word by the allocation slot rather than by
position bit 1, so it took the wrong pair's selection. The sweep took a bucket
that held a position one ahead of the parse position of the cycle before for
one 65,535 positions old and cleared it, which the early insert makes
possible. It failed 9 of 153 unit-bench runs, mostly under input stalls, and
is fixed in eaab030.

Results
-------

Front-end unit bench (``tests/unit/front_end/run.sh``, LANES = 3) at eaab030:
153 of 153 runs pass, 21 cases (the own cases and the project cases align3,
distance, edges, groups, odd_rows, repeats, saturate, second_image, small,
sweep, workload and worst), each with six stall patterns and bursts, plus
three passes and a reset in a pass. The golden steps now come from the
reference model's parse. The new case hazards passes its 7 runs at ef25735.

Throughput, testbench runs ``workload`` and ``worst`` in Verilator at
ef25735 (bench of the branch, not the one being rewritten):

::

    FIGURE first_pass_symbols_per_cycle 1.3534
    BENCH FAIL first_pass_symbols_per_cycle 1.3534 is below the goal of 1.50 residuals a cycle
    FIGURE first_pass_worst_symbols_per_cycle 0.7985
    worst first pass: 512 histogram counts match

==================================  ============  ============  ======
Figure                              before        after         goal
==================================  ============  ============  ======
first_pass_symbols_per_cycle        1.512         1.353         1.5
first_pass_worst_symbols_per_cycle  0.681         0.799         0.5
unit bench workload, no stalls      1.513         1.355
unit bench worst, no stalls         0.681         0.795
==================================  ============  ============  ======

The model estimated 1.53, so the RTL reaches 0.88 of the estimate, the same
share as the even-only design (1.512 against 1.71). The unit bench counts
6,047 cycles on the workload: 2,488 steps, 876 extension cycles, 828 waits
for the parse position's own search and 1,827 waits for the search at
i + 1, which in 1,783 of those cycles is still walking. The early insert and the
bus and near-load bypasses are in, but no speculation on the result of
i + 1 was built, so the sustained goal is missed.

The worst run fails on 1,845 words at offset 0xF0000 of the memory window,
which is the table image that the present bench does not write. Its first
pass matches the expected memory image otherwise. The workload run stops at
the throughput check.

Synthesis and placement (``make synth THREADS=4``, ``make report``) at
ef25735, against the base build of the RTL before the change:

=================================  ============  ============
Figure                             base          ef25735
=================================  ============  ============
cells (synthesis)                  128,259       139,284
registers                          26,342        27,062
cell area, synthesis (um2)         33,620        34,995
worst slack, synthesis (ps)        -591.0        -491.9
TNS, synthesis (ns)                -558.3        -1,190.4
placed cell area (um2)             18,714        20,089
placed core_clk WNS (ps)           -231.3        -285.2
placed core_clk TNS (ns)           -100.0        -282.6
placed failing endpoints           1,642         2,451
placed fab_clk WNS (ps)            +183.3        +166.8
=================================  ============  ============

::

    Startpoint: u_front_end.u_selector.resolved[4]$_SDFF_PP0_
    Endpoint: u_front_end.u_selector.entry_state[12][1]$_SDFF_PP0_
                  -285.2   slack (VIOLATED)
    Startpoint: u_front_end.u_selector.pick_position[1]$_SDFF_PP0_
    Endpoint: u_front_end.u_selector.near_load_length[0]$_DFFE_PP_
                  -273.5   slack (VIOLATED)

By unit, the selector has 991 failing endpoints (worst -285.2 ps, was 598 and
-231.3), each lane 282 to 403 (worst -260.1, was -181.0), the hasher 66
(-200.5, none before) and the head table 62 (-128.5, was -27.2). The
selector's worst path runs from the parse position through the insert
decision into the restart of every entry. The lanes' worst paths were not
examined. The chain-step loop keeps its two cycles, but its entry select now
picks one of four entries by candidate bits [1:0] instead of one of two by
bit 1. Its placed slack was not checked separately.

Not run or not met
------------------

* The sustained throughput goal of 1.5 is missed (1.353).
* Placed timing is worse than the base. No pipelining of the insert
  decision, the hasher's pair read or the lanes' compare was done.
* Clock tree, routing, equivalence, the simulator's bench runs
  (``make sim``) and sign-off were not run. Of the bench only ``workload``
  and ``worst`` were run, in Verilator.
* At alignment 0 the lanes read the word before for every candidate, not
  only for accepted ones (specification, section Match lanes).
* The hazards case fails on an RTL mutant that inserts during an extension
  and on one that takes a pair before the words through p + 11 are written.
  A mutant that reads s[j - 1] from the ring at the near compare passes it,
  because its groups do not delay a near compare past the ring write.

Priority for the walks that the parse waits for
-----------------------------------------------

After the selection key, most waiting steps wait for a search that is still
walking. A probe bound into the front-end unit bench (not committed) split
the waiting cycles on the workload at efb1cc2 by the state of the search
that the step decision waits for:

============================================  ======
Search waited for                             cycles
============================================  ======
walking, own chain step or chain read         947
walking, window compares after the last step  786
walking, wants the chain port, other context  372
  of the lane acts
walking, lost the chain arbitration           54
walking, result in its cycle of report        292
walking, other                                139
head read, ready or near compare              65
own insert still to come                      20
============================================  ======

Searches wait 8.8 cycles on average from their head read to their first
dispatch, and in 2,178 of the 6,047 cycles a ready search found no free
context. The waits are set mainly by the length of the walks and the number
of contexts, and less by their order.

Each lane now marks, in a flop, every context whose search position less
the even parse position is below 3, which covers the parse position and the
position after it. The crossbar loads its rotating window priority with the
lowest marked context and its chain priority with the lowest lane that holds
a marked context. The arbitration logic is unchanged, so the chain-step loop
keeps its two cycles and its logic levels. Dispatch already took the ready
searches nearest to the parse position first, and its choice of context was
only tried (below).

The variants below were built from the same unit bench with a private
script (not committed). The workload and worst columns have no stalls. The
last column sums the cycles of the cases workload, worst, huge, long and
mixed, each under the stall patterns 0/0, 30/0, 0/40 and 50/50.

===============================================  ========  =======  =========
Variant                                          workload  worst    20 runs
===============================================  ========  =======  =========
base (efb1cc2)                                   6,047     10,309   281,745
lane rotation and crossbar, span 3               6,031     10,289
lane rotation and crossbar, span 6               6,050     10,291
lane rotation and crossbar, span 12              6,120     10,467
lane rotation only                               6,071     10,284
lane rotation skipping the cycle after a step    6,013     10,276
crossbar window priority only                    5,976     10,286
crossbar chain and window priority (2ad6cdd)     5,978     10,220   275,651
and dispatch scanned by slot, then lane          5,967     10,264   274,776
and dispatch to the lane with most free          5,947     10,268   275,198
and the second dispatch to another lane          5,992     10,315   275,351
===============================================  ========  =======  =========

Loading the lane's walk rotation with the marked context lost time, because
it holds back the other contexts of the lane, so only the crossbar priority
was kept. The dispatch variants change the context that a search gets and
differ by less than 1 %, with an order that changes from case to case. The
scan by slot passed all 160 unit-bench runs, but it took the workload under
bursts from 0.906 to 0.765 residuals a cycle while it took the worst case
under bursts from 0.420 to 0.463, so none of them was kept.

The cancel of covered walks was read and not changed, because a lane aborts
a walk one cycle after the parse position passes its search. The lookahead lead was probed. The hasher never holds a
pair back for the 64-position range, only for the words through p + 11.
Allocating earlier and holding only the dispatch for those words was not
built, because the ready searches already wait for free contexts.

Results
~~~~~~~

Front-end unit bench, ``LANES=3 sh tests/unit/front_end/run.sh``, at efb1cc2
(before) and 2ad6cdd (after). Both pass 160 of 160 runs.

======================  ==============  ==============
Run                     efb1cc2         2ad6cdd
======================  ==============  ==============
workload, no stalls     1.355 (6,047)   1.370 (5,978)
workload, stalls 30/0   1.339           1.377
workload, stalls 0/40   1.180           1.206
workload, stalls 50/50  1.104           1.121
workload, stalls 10/80  0.608           0.606
workload, stalls 85/0   0.614           0.614
workload, bursts        0.819           0.906
worst, no stalls        0.795 (10,309)  0.802 (10,220)
worst, stalls 30/0      0.802           0.796
worst, stalls 50/50     0.504           0.506
worst, bursts           0.450           0.420
======================  ==============  ==============

Figures are residuals a cycle, with the cycle count where given. The
sustained goal of 1.5 is still missed. The worst case without stalls stays
above 0.5. Under bursts it falls from 0.450 to 0.420, and it was already
below 0.5 before the change. The unit bench has no limit for stalled runs.

Not run or not met
~~~~~~~~~~~~~~~~~~

* The sustained goal of 1.5 is missed (1.370 on the unit bench).
* The top-level testbench, synthesis, placement and equivalence were not
  run, so the testbench figures of the run above are not updated and the
  new paths have no slack figure. The new paths are the mark, from the
  context position and the lane's parse position copy through a 16-bit
  subtraction into the mark flop, and the lowest-one select of the marks
  into the crossbar's priority flops. Both end in flops, and no new term
  enters the chain request, the arbitration or the candidate register.
* The mark is not checked by an assertion. A wrong mark changes only the
  order of grants, which the unit bench compares through the token stream.

Third attempt
-------------

Probes bound into the front-end unit bench (not committed) showed at
31f3826 that the waits are still almost all for searches that are walking.
With the first change below in, a walk that the parse waits for ran about
21 cycles from its dispatch to its result, because its chain steps share the
lane's one chain port with the lane's other walks, and it had been ready
about 11 cycles before a context was free. Three causes of lost context time
were found on the workload:

* 1,413 of the 3,023 finished walks had no candidate at all, because the
  head read returned a null bucket or a position beyond the search's limit.
  Each took a dispatch, a context for two or three cycles, and the result
  bus before the step could read it.
* Dispatch took the lowest free context, so walks gathered in lane 0 (13,823
  busy context cycles against 11,856 in lane 2). Three walks in one lane
  step every third cycle, two step every second.
* A compare op had at most two words in flight, and most walks of one to
  three candidates took 9 or 10 cycles from dispatch to result, mainly for
  the compares of their last candidate.

Changes
~~~~~~~

=============  ==============================================================
Unit           Change
=============  ==============================================================
selector       finishes a search at its head read, with no candidate and
               count 0, when its start is at distance 0 or above its limit,
               so it is never dispatched; clears count and best at every
               head read; gives each dispatch a free context of the lane with
               the fewest busy contexts
match_lane     a compare op issues a word while two are in flight, when no
               other op of the context waits
=============  ==============================================================

A search finished at its head read takes an insert through the near compare,
as any finished search with fewer than eight candidates did before, so the
parse is unchanged. Lines of the bench at 184a54b, workload without stalls
(31f3826 in brackets):

::

    front_end_tb: 8192 residuals in 5677 cycles, 1.443 residuals a cycle      (5978, 1.370)
    front_end_tb: dispatches 2827 inserts 1438 context busy 34712             (4294, 38669)
    front_end_tb: cycles extend 871 step 2488 ... head 654 walk 1650 ready 6  (877, 2488, 749, 1845, 11)

Variants
~~~~~~~~

All variants were built from the same unit bench with a private script (not
committed). The columns are as in the table of the second attempt: cycles of
workload and worst without stalls, and the sum over workload, worst, huge,
long and mixed under the stall patterns 0/0, 30/0, 0/40 and 50/50. The
variants combine these changes: A finishes a search at its head read when
it has no candidate, B holds back searches inside a copy found below them,
C takes the least busy lane, and D allows three compare words in flight.

=================================================  ========  =======  =========
Variant                                            workload  worst    20 runs
=================================================  ========  =======  =========
base (31f3826)                                     5,978     10,220   275,651
A                                                  5,849     9,979    272,825
A, B                                               5,800     9,979    272,556
A, B, two contexts kept for the 16 nearest         5,930     10,702   277,703
A, B, two contexts kept for the 24 nearest         5,818     10,473   274,307
A, B, three contexts kept for the 16 nearest       6,035     11,351   282,715
A, B, C                                            5,696     9,970    271,668
A, B, C counting walking contexts double           5,792     9,979    271,194
A, C                                               5,728     9,970    271,819
A, C, D (184a54b)                                  5,677     10,074   270,306
A, B, C, D                                         5,649     10,074   269,536
A, B released on a spare context, C, D             5,711     10,074   269,952
A, B, C, D, eviction of the newest walk            5,604     10,074   269,731
=================================================  ========  =======  =========

The hold-back keeps a ready search from dispatch while it lies inside the
copy that a finished search below it found. It gained 0.5 % on the
workload, but it took the second_image case under the stall pattern 10/80
from 11,020 to 11,959 cycles (A against A, B, mean of ten seeds), because
the searches that it holds back are not done when the parse passes the copy
without taking it. Releasing them whenever a context was left free lost the
gain. Reserving contexts for the searches near the parse position loses
lookahead work, and evicting the newest walk for a ready search within 16
positions of the parse happened only 92 times on the workload. None of
these was kept.

Results
~~~~~~~

Front-end unit bench, ``LANES=3 sh tests/unit/front_end/run.sh``, at
31f3826 (before) and 184a54b (after). Both pass 160 of 160 runs.

======================  ==============  ==============
Run                     31f3826         184a54b
======================  ==============  ==============
workload, no stalls     1.370 (5,978)   1.443 (5,677)
workload, stalls 30/0   1.377           1.443
workload, stalls 0/40   1.206           1.257
workload, stalls 50/50  1.121           1.159
workload, stalls 10/80  0.606           0.609
workload, stalls 85/0   0.614           0.614
workload, bursts        0.906           0.875
worst, no stalls        0.802 (10,220)  0.813 (10,074)
worst, stalls 30/0      0.796           0.812
worst, stalls 50/50     0.506           0.506
worst, bursts           0.420           0.497
20 runs (cycles)        275,651         270,306
======================  ==============  ==============

The burst runs depend strongly on the seed, because the bench draws its
stalls from one random stream whose use follows ``s_axis_tready``. Over
seeds 100 to 159 the mean of the workload under bursts goes from 9,880 to
9,667 cycles and of the worst case from 17,432 to 17,106. Of the eight
cases run so (also tiny, repeats, random_small, mixed, groups and
second_image), none got worse by more than its standard error of about 1 to
3 %. The single-seed run of the bench can therefore show a loss, as the
workload row does. Without bursts, six runs lost more than 2 %: groups at
0/0 and 30/0 (151 to 157 and 153 to 159 cycles), saturate at 0/0 and 0/40
(1,163 to 1,201 and 1,488 to 1,554), groups of the project cases at 10/80
(1,332 to 1,459) and small at 10/80 (588 to 601).

Not run or not met
~~~~~~~~~~~~~~~~~~

* The sustained goal of 1.5 is missed (1.443 on the unit bench). The
  remaining waits are still for walks of up to eight candidates that share
  a chain port, and for the extensions, 161 on the workload, which take
  5.4 cycles each and are followed by 5.1 cycles on average before the next
  step.
* The top-level testbench, synthesis, placement, equivalence and the
  simulator's bench runs were not run, so the new paths have no slack
  figure. The new logic depth is on these paths:

  - head macro output through the forwarding mux and the bucket select into
    two 16-bit compares and the state of the 32 search entries. The bounds
    come from flops, but the path from the macro is longer than before.
  - the lane counts of the free contexts into the dispatch target flops.
    The dispatch decision and its clock gate do not see them.
  - the op pick of each context, which now accepts two words in flight, into
    the request register.

  The count and best clock-gate enables of each entry take the head-read hit,
  which comes from flops. Nothing was added to the candidate register, the
  choice of the acting context, the chain request, the crossbar or the
  forwarding mux, so the chain-step loop keeps its two cycles and its logic.
* The finish at the head read is not checked by an assertion. The unit
  bench compares the token stream and covers it on every case.
