Selector timing and area
========================

At dd38881 the selector held the worst placed paths of the block. The worst
ran 45 cells from the parse position through the live test, the near pick,
the lookahead read, the near compare and the best-length decision into a
search's length register:

::

    Startpoint: u_front_end.u_selector.resolved[6]$_SDFFE_PP0P_
    Endpoint: u_front_end.u_selector.entry_length[28][2]$_DFF_P_
                            -557.3   slack (VIOLATED)

Behind it came the lanes' ranked results through a per-search mux of all
nine walk contexts into the search lengths and distances (about 700
endpoints), the extension compare from the window data into the parse
position, the extension request through the crossbar grant back into the
issue pointer, and the dispatch picks.

Changes
-------

The two walk results taken in a cycle are now registered on two result
buses, and each search loads its result from a bus one cycle later. The
search at the parse position takes its result from the bus directly, and a
result that loads in the cycle of an insert counts as finished for it. The
first version without these two forwards gave a workload rate of 1.4968 and
was not kept. The per-search context index and the nine-way muxes went
away, which gave most of the cell saving.

The extension reads the target residuals of a source word into a register
in the cycle of the window read, and the compare of two source words is
registered and applied one cycle later. This costs one cycle per extension,
and the workload rate went from 1.5445 to 1.5232. The issue check steps
registered word offsets along with the issue pointer instead of subtracting
from the copy source.

The near compare now only picks, reads and compares in its cycle. The
matched length, the distance, the limit and the previous best are
registered. The limit test, the better decision and the writes into the
search follow one cycle later, and in between the step decision and the
next insert read them from those registers. The near distance subtracts the
newest insert, which every waiting search holds as its start (an assertion
in the RTL checks this).

Dispatch and the near compare pick searches by the lowest block bit instead
of the ten-bit live test. A search that the parse has just passed holds the
block before the live one of its index. Only the search at the parse index
still compares its whole block. A search stores only position bits [15:6],
a step queue entry holds 40 bits instead of 88, and lookahead word picks
rotate the word list instead of adding to the word index.

Only the result buses and the extension stage change the cycle behaviour
by design. The other changes left every rate of the front-end unit bench
unchanged, and the bench rates as well.

Results
-------

Cells and registers are from ``make synth`` (``results.rpt``). Selector
cells come from a synthesis of the selector alone at ``LANES`` = 3,
``WALKS`` = 3 and ``SEARCHES`` = 32 against a 1 ns clock. The selector
columns count the failing ``core_clk`` endpoints that lie in the selector,
their TNS and the worst slack among them. The rates are the bench figures
``first_pass_symbols_per_cycle`` and ``first_pass_worst_symbols_per_cycle``
(goals 1.5 and 0.5).

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells
     - Registers
     - Selector cells
     - core_clk WNS / TNS / failing
     - Selector failing / TNS / worst
     - Rates
   * - dd38881
     - 131,355
     - 24,917
     - 39,000
     - -557 ps / -982 ns / 5,401
     - 1,996 / -551 ns / -557 ps
     - 1.5332 / 0.681
   * - e43f6a1 result buses
     - 129,106
     - 24,876
     - 31,534
     - -439 ps / -806 ns / 5,249
     - 1,818 / -350 ns / -413 ps
     - 1.5445 / 0.681
   * - 427aa5f extension stage
     - 126,132
     - 25,048
     - not measured
     - -527 ps / -877 ns / 4,755
     - 1,712 / -382 ns / -527 ps
     - 1.5232 / 0.681
   * - ac4acf9 positions and queue
     - not placed
     - not placed
     - 31,079
     - not placed
     - not placed
     - 1.5232 / 0.681
   * - dab418d near load
     - 125,938
     - 24,718
     - not measured
     - -497 ps / -663 ns / 4,978
     - 1,121 / -170 ns / -480 ps
     - 1.5232 / 0.681
   * - 7b86c7e near count
     - 128,286
     - 24,719
     - not measured
     - -475 ps / -498 ns / 4,018
     - 941 / -131 ns / -475 ps
     - 1.5232 / 0.681
   * - 4b48a5e near start
     - 125,179
     - 24,739
     - 32,409
     - -429 ps / -608 ns / 4,801
     - 1,199 / -176 ns / -429 ps
     - 1.5232 / 0.681
   * - cd74f8e near judgement
     - 125,123
     - 24,758
     - not measured
     - -371 ps / -487 ns / 3,557
     - 1,119 / -108 ns / -371 ps
     - 1.5232 / 0.681
   * - 03b57e6 near pick
     - 125,683
     - 24,758
     - not measured
     - -279 ps / -350 ns / 4,030
     - 987 / -86 ns / -279 ps
     - 1.5232 / 0.681
   * - 8c9d0c9 block bit picks
     - 125,520
     - 24,758
     - not measured
     - -333 ps / -342 ns / 3,567
     - 942 / -79 ns / -272 ps
     - 1.5232 / 0.681
   * - 297711b parse match
     - 125,721
     - 24,738
     - 30,359
     - -196 ps / -126 ns / 2,246
     - 622 / -27 ns / -196 ps
     - 1.5232 / 0.681
   * - fa93bbf compare valid bit
     - 125,190
     - 24,738
     - not measured
     - -334 ps / -373 ns / 2,950
     - 771 / -54 ns / -334 ps
     - 1.5232 / 0.681

The coder figure stayed at 0.9845 throughout. Under a 5 ns clock the
selector alone went from 34,669 to 28,568 cells, and its registers from
4,337 to 4,146. At 297711b the worst selector path still starts at the parse
position and ends at the near result register. The dispatch picks follow at
-158 ps:

::

    Startpoint: u_front_end.u_selector.resolved[6]$_SDFFE_PP0P_
    Endpoint: u_front_end.u_selector.near_load_length[2]$_DFFE_PP_
                            -196.0   slack (VIOLATED)

The last step drops a compare-stage valid bit that nothing read and that
synthesis had already removed, so the registers did not change. Its
placement put the same near path at -334 ps, which gives the size of the
placement spread on unchanged logic.

At 297711b and at fa93bbf the front-end unit bench passed all 125 runs, the
bench all 16, and the placed netlist is equivalent to the RTL (``make
equiv``, both steps). In the mutant draws at both commits, 'all' caught 26
of 30 and 'control' 17 of 20, against 25 and 16 before. The draw follows the
changed selector source, so the gain is partly a different draw. The
pending row for 'all' now fails the check because nothing fails under it.

Not taken, failed and unchecked
-------------------------------

A near compare split over two cycles, with the pick registered ahead of the
compare, took the workload rate to 1.452. A search of the same hash just
ahead of the parse position starts to wait in the insert cycle, and the
parse reaches it before its compare ends. It was reverted. Dispatch with no
live test at all gave 1.5112, because passed searches took contexts. The
block bit test replaced it. A priority encoder written as a tree of pairs
placed worse than the scan form (selector worst -367 against -279 ps) and
was not kept.

The goals are not met. The selector's worst placed path is -196 ps at
297711b and -334 ps at fa93bbf against -50 ps. The selector alone is 22%
smaller at 1 ns (18% under the relaxed clock) against a goal of a third.
About 10,900 of its cells are the five lookahead reads, and about 190 per
search are the four read ports of the search table. A larger cut needs fewer
searches or one dispatch a cycle, and both cost rate in earlier runs.

Placement moved the same unchanged paths by up to about 190 ps between
runs of changed netlists. For example, the lanes' ranked distance into the
result bus went from -345 to -535 ps. The table therefore gives TNS and
endpoint counts beside the worst slack. Paths that start at selector
registers and run through lane or head-table logic (``restart_position``,
``resolved_copies``) were not changed. The RTL assertion runs only in a
simulator build with assertions on. It passed in five front-end cases and
failed on a copy of the selector with a wrong insert start, but the
project's benches build without it.

Second round
------------

At c6bb262 the selector still held 1,123 failing ``core_clk`` endpoints.
Nearly all of those inside the selector started at the parse position
register ``resolved``, which drove the table's read ports, the live test,
the lookahead reads, the insert loads and the extension checks, and about
200 ps of every path was its buffer tree. Behind the fan-out came the
extension's apply check, which subtracted the copy distance from the parse
position before it could tell whether the compared words were current, and
the extension request, whose issue check subtracted the parse word twice.
That request reached the window macro inputs:

::

    Startpoint: u_front_end.u_selector.resolved[3]$_SDFFE_PP0P_
    Endpoint: u_front_end.u_window_mem7.u_macro
                            -253.3   slack (VIOLATED)

Changes
~~~~~~~

The parse position now has four more equal registers, one each for the
lookahead reads, the live test, the insert loads and the extension checks.
The step decision keeps ``resolved`` for itself.

The read stage of the extension registers the words' offset from the copy
source, and the compare stage registers the target position of the words.
The apply check then compares the parse position against that target
instead of subtracting the distance from it. The parse position and the
offset move only when compared words extend the copy, because both have
advanced by the current length since the extension started. An assertion
in the RTL checks this invariant.

The issue check compares the lookahead word and the written word as
distances ahead of the parse word of the cycle before, and registers the
result for each of the three issue steps (none, one or two words). The
parse only moves toward both words, so the order of the distances is the
same as from the present parse word. The parse residual is taken from the twelve-residual
lookahead read, so one of the five lookahead reads went away.

Dispatch and the near compare pick their searches as one-hot vectors and
read the fields and lookahead words through AND-OR selects. The step
decision chooses an advance of up to 12 and adds it once, with the upper
position bits incremented ahead.

Every change keeps the cycle behaviour. The front-end unit bench gave the
same cycle count in all 125 runs at every commit below as at c6bb262.

Results
~~~~~~~

Cells and registers come from ``make synth``. The selector columns count
the failing ``core_clk`` endpoints inside the selector, with their TNS and
worst slack. The internal column counts the part of those paths that also
start in the selector, so that it leaves out the lanes' results into the
result buses and the head table's starts. Window counts the failing window
macro pins, with the number that start in the selector in parentheses.
Rates are ``first_pass_symbols_per_cycle`` and
``first_pass_worst_symbols_per_cycle``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells
     - Registers
     - core_clk WNS / TNS / failing
     - Selector failing / TNS / worst
     - Internal failing / TNS / worst
     - Window
     - Rates
   * - c6bb262
     - 126,979
     - 25,792
     - -394 ps / -310 ns / 3,041
     - 1,123 / -115 ns / -394 ps
     - 895 / -90 ns / -303 ps
     - 75 (64)
     - 1.512 / 0.680
   * - 54281bf position copies
     - 127,669
     - 25,868
     - -260 ps / -88 ns / 1,424
     - 527 / -30 ns / -260 ps
     - 332 / -18 ns / -260 ps
     - 36
     - 1.512 / 0.680
   * - 3b9e7fd issue distances
     - 127,505
     - 25,882
     - -260 ps / -59 ns / 1,181
     - 543 / -26 ns / -260 ps
     - 315 / -16 ns / -260 ps
     - 35 (18)
     - 1.512 / 0.680
   * - e0ff069 distance compares
     - 127,110
     - 25,856
     - -186 ps / -40 ns / 983
     - 385 / -14 ns / -186 ps
     - 131 / -5 ns / -186 ps
     - 35 (1)
     - 1.512 / 0.680
   * - 64f82d4 one-hot picks
     - 125,907
     - 25,856
     - -211 ps / -91 ns / 1,758
     - 557 / -21 ns / -191 ps
     - 285 / -13 ns / -177 ps
     - 32 (1)
     - 1.512 / 0.680
   * - 49af985 single advance
     - 126,556
     - 25,856
     - -157 ps / -27 ns / 771
     - 342 / -16 ns / -157 ps
     - 17 / -0.8 ns / -157 ps
     - 28 (0)
     - 1.512 / 0.680
   * - b5aa072 renamed, placed again
     - 126,556
     - 25,856
     - -226 ps / -69 ns / 1,142
     - 273 / -15 ns / -226 ps
     - 136 / -6.5 ns / -214 ps
     - 29 (0)
     - 1.512 / 0.680

The coder figure stayed at 1.000 and the worst rate at 0.6799 throughout.
At 49af985 the only selector paths that still fail from selector registers
are the near compare's, into ``near_load_length`` and ``near_load_span``:

::

    Startpoint: u_front_end.u_selector.pick_position[5]$_SDFF_PP0_
    Endpoint: u_front_end.u_selector.near_load_length[0]$_DFFE_PP_
                            -157.0   slack (VIOLATED)

The other selector endpoints are reached from the lanes' ranked results
into the result buses (26 endpoints, -123 ps) and from the head table's
read word into ``entry_start`` (247 endpoints, -115 ps). The placed
netlists at 49af985 and at the last row are equivalent to the RTL (``make
equiv``, both steps).

Placement moved unchanged logic by a large amount between these netlists.
At 64f82d4 the lanes, which did not change, went from 525 to 1,158 failing
endpoints, and the selector's unchanged step decision from -41 to -177 ps.
The last row renames the issue check's signals and changes no logic, so
it places the logic of 49af985 a second time. The near compare moved from
-157 to -214 ps and the selector's internal failing endpoints from 17 to
136. The internal column is the fairer measure of the selector, and even it
carries that spread.

In the mutant draws at 3b9e7fd, 'all' caught 26 of 30 and 'control' 18 of
20. At d181a78, which holds the RTL of 49af985, and again at b5aa072, 'all'
caught 25 of 30 against 26 and 'control' 18 of 20. The draw follows the changed selector
source. The new survivor sets bit 5 of the reset value of
``resolved_copies``. It cannot be seen at the ports, because the copies
load the next parse position in the first cycle after reset or
``parse_start``, and in that cycle the head table is still being cleared.
The pending row for 'all' covers this count, so the item is open rather
than failed. At 3b9e7fd, where nothing failed under that row, the check
failed the row itself.

Failed and unchecked
~~~~~~~~~~~~~~~~~~~~

A first version of the single advance also selected the offset's upper 28
bits by the carry out of the low four. Synthesis built their increment as a
ripple, and the path from ``offset`` back to ``offset`` placed at -227 ps
(block -331 ps, 2,216 failing). The offset was given back its single adder
before 49af985.

The bench at 54281bf was run from an exported copy of that commit. The
selector alone was not synthesized, so no selector cell count is given. The flow has no placement seed, so only the final logic
was placed twice, through the rename. The new RTL assertion passed in six
front-end cases with assertions on and failed on a copy of the selector
whose extension offset started one too high, but the project's benches
build without assertions.

The goals are not all met. The near compare still fails by about 160 to
190 ps, and the paths from the lanes and the head table that end in the
selector were not changed. The block is 126,556 cells against the aim of
90,000. The four read ports of the search table were not reduced.
