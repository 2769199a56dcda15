Late changes on the present routed database
===========================================

Both late changes were tried on the routed database of the base (commit
9fea1a6, ``build/flow/final.odb``) with ``make eco1 eco2``, then judged with
``signoff run signoff/aalst_enc_eco1.toml --only frozen,equiv -j 4 --out
build/so-eco1`` and the same for eco2. Each change is a patch in ``eco/``
that make applies to a copy of the sources in ``build/ecoN/src``, a
synthesis of that copy with the base's script, and a layout stage on the
previous revision's database. Before the stages first ran, make rebuilt the
base from its sources once, because the copied build's stamps did not cover
it. The rebuild gave the same cell count, no router or antenna violation and
the same slack within 0.1 ps. A second ``make eco1 eco2`` redid nothing.

Results
-------

==================================  ========  =========
Figure                              eco1      eco2
==================================  ========  =========
changed endpoints found             90        1
cells added                         58        35
cells moved                         0         0
cells resized                       0         0
cells removed (swept)               4         8
new flops                           0         1
router violations                   0         0
core_clk setup, slow (ps)           +5.0      +5.0
core_clk hold, fast (ps)            +8.5      +8.5
fab_clk setup, slow (ps)            +99.4     +99.3
sign-off frozen                     pass      pass
sign-off equiv                      fail      fail
late-change cell check              pass      pass
scan shift, every chain             not run   pass
bench runs in the simulator         12 of 12  12 of 12
==================================  ========  =========

The base reads +5.1 ps of core_clk setup. Neither stage found a setup or
hold miss on the extracted wires, so their repair changed nothing. The
workload run measured 1.512 residuals a cycle (goal 1.5) and the worst run
0.680 (goal 0.5) on both copies, the base's figures, since no far copy of
four or five occurs in those cases.

First change: match accept
--------------------------

The patched RTL changes the accept function in ``match_lane`` and
``selector``. The bench on the first copy then counted 25 tokens fewer
than the model in the align3 case, because the lane's finished compare held
its own copy of the length test (``compare_length >= 4``); the patch now
applies the function there too.

The synthesis of the patched copy is not local to the change. Its estimate
of the clock miss rose from 50 to 153 ps and the netlist shifted as a whole
(125,910 cells against 128,259), so gate and net names of the two netlists
have nothing in common. The cone script (``scripts/eco_cones.py``)
therefore matches nets by their values over 16,384 shared random patterns,
from the registers by name. It found the 72 ``record_accept`` registers,
one ``finished_valid`` and the enables of 17 ``u_best_gate`` clock gates of
the selector, covered them with 3 replacements of a changed function and
56 rewired register inputs, and copied 58 gates.

Frozen passed (clock tree, pins, pin order, outline, and the placement of
every cell but the 4 swept ones). Equivalence failed::

    fail registers: 1062 of 26344 registers' next states differ from the synthesised netlist:
         u_front_end.gen_lane[0].u_match_lane.finished_valid[0], ... and 1057 more

These are 8 ``finished_valid`` registers, the 8 ``record_accept`` registers
of lane 2, context 2, and 1,046 registers of the selector (entry lengths
and distances, extension, issue and offset registers). The near compare's
rule enters the selector's step decision, which synthesis merged into many
gates. Random patterns rarely meet a near compare beyond 2,048 of length 4
or 5 that also takes effect, so the script saw only the clock-gate enables
change. The 16 lane registers take a base net that differs from the
revised one only in cases that the patterns did not meet. A match by value
can not be trusted where differences are rare. The open fix is a proof of
each match before the copy uses it, or a cut at the accept function that
does not depend on how synthesis merged it.

Second change: sticky saturation flag
-------------------------------------

The patch adds ``count_saturated`` to the histogram (an add that clips a
count in either bank) and the ``saturated`` register to ``core_regs``
(STATUS bit 5). The script found the new register and the read data bit
``reg_rdata[5]``, and copied 34 gates. The layout stage clocked the new
flop from ``clknet_leaf_351_core_clk`` beside ``u_core_regs.code_full_cycles[23]``
and spliced it into chain 28 ahead of that flop, which now holds 661 flops.
Frozen passed, with the new flop excepted from the clock-tree check.
Equivalence failed on 1,063 registers, the 1,062 of eco1 and
``u_core_regs.saturated``. A first try had matched the clip compares to
base nets that are almost always 0 and copied only 12 gates. Nets that
toggle in fewer than 256 patterns are now copied (34 gates), and the flag
still differs. Its cone has not been traced yet.

The bench runs the flag in the saturate run: a saturation in each bank,
both tokens of one copy, read and clear over AHB, clears during a pass in
which every count saturates, a fabric reset alone (the flag stays) and a
core reset alone (it clears), each with an access in the first cycle after
the reset. A flag whose clear wins over a saturation in the same cycle
still passes every run: the bench can not place a clear in the cycle of a
saturation from the ports, and only the interface text states the rule.

Not run
-------

The scan shift check ran on eco2's netlist (``make check-scan-shift
FLOW_BUILD=build/eco2``) and passed on all 40 chains::

    chain 28 core_clk 661 flops: 2176 bits right
    scan shift check passed

No other sign-off check ran on either revision (slack, electrical, drop,
DRC, LVS, gate-level simulation, crossings, the bench in Verilator, the
goals). Of the own checks of the ECO levels, the four-state reset, cells,
floorplan and clock-tree checks are wired into ``make signoff`` but were
not run in this trial, and ``make signoff`` itself was not run.

Rebase onto the key selection and the alias coder
-------------------------------------------------

The patches were written against 9fea1a6. They were rebased onto the
present sources (the first pass searches one position of each pair by its
selection key, and the coder loads a table image for the alias mapping).
``make eco-sources`` on 019d1c9 applies all four without fuzz, the
generator of each copy runs and the model's self-test passes on both (0 of
19 cases failed).

The eco1 RTL patch now edits only the accept function in ``match_lane``
and ``selector``. The lane's finished compare already calls that
function in the present design, and no other length test of four remains
in either module. The bench's parse applies the rule in its search of each
position. The threshold group of case align3 no longer needs even
distances. It places copies of 4, 5, 6 and 7 residuals at distances 2,047,
2,048 and 2,049, at each of the four candidate alignments (48 searches).
The residual before each copy is drawn with it, because an odd position
is searched only when its key is below that of the position before it. A
copy cut to five by the group's end at distance 2,100 closes the group.
The generator checks each expected step against the model's parse, and
that check fails under the base rule (position 3261, a copy of 4 at 2,049).
The eco2 patches only moved.

Bench results
-------------

``make eco1-sim eco2-sim THREADS=3`` ran every bench run of both copies
in the simulator. The base checkout was run the same way (``make sim-run``
for each run) for comparison.

============  ====================================  ====  ====  ====
Run           First failure                         base  eco1  eco2
============  ====================================  ====  ====  ====
workload      1.3534 residuals a cycle, goal 1.5    fail  fail  fail
worst                                               pass  pass  pass
groups        second pass writes before the image   fail  fail  fail
stalls        second pass writes before the image   fail  fail  fail
reset_core    second pass writes before the image   fail  fail  fail
reset_fab     second pass writes before the image   fail  fail  fail
reset_both    second pass writes before the image   fail  fail  fail
bridge_reset  second pass writes before the image   fail  fail  fail
saturate                                            pass  pass  pass
firmware      STATUS reads 9 after an image SLVERR  fail  fail  fail
sweep                                               pass  pass  pass
random        7 (base) or 15 copies of 4, for 30    fail  fail  fail
============  ====================================  ====  ====  ====

Each failure gives the same message and cycle on the base and on both
copies, so none comes from the patches. For example::

    BENCH FAIL groups second pass: first write at core cycle 21644, before the last image beat at 25246

The groups run stops in the second pass of case groups, before case align3,
so the new threshold group did not run on the top bench. The front-end
unit bench of the eco1 copy (``tests/unit/front_end/run.sh`` with
``CASES="project_align3 project_groups"``) ran it against the copy's
model under six stall patterns and bursts, and every run passed. The eco2
saturate run passed with every flag case: a saturation in each bank and by
both tokens of a copy, the clear over AHB, clears during saturating passes,
a fabric reset alone (flag kept) and a core reset alone (flag cleared),
each with an access in the first cycle after the reset.

The random run builds its group of 30 copies of four for the parse of even
positions. With the key selection the base parses 7 of them as copies and
the eco1 copy, whose far source moved within 2,048, parses 15.

Not run and open
----------------

* Nothing ran in Verilator. The bench was not run through the sign-off
  command on either copy, and no layout, synthesis or equivalence stage of
  the late changes was rerun.
* The second-pass failures of seven runs and the random run's copy group
  are failures of the present base bench. They are not in
  ``signoff/pending``.
* A clear in the exact cycle of a saturation is not checked. The clears
  during a saturating pass are followed by more saturations, so a flag
  whose clear wins passes too. The bench can not place an AHB write in a
  chosen core cycle from the ports.
* The front-end unit bench passes a case folder that does not exist (0
  residuals, PASS), as ``project_random`` showed in this run.
