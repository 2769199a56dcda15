RTL check on the present database
=================================

The sign-off RTL check was run alone on the present routed database, with
``signoff run signoff/aalst_enc.toml --only rtl -j 4 --out build/so-rtl``.
It took 2,851 s and ended open on the existing pending row::

    OPEN  rtl          4 of 6 items passed, 2851 s
            fail registers: 729 of 25884 registers' next states differ from the RTL: u_ans_coder.p1_record[0], ...
            fail macros: 16 of 1936 macro inputs differ from the RTL: u_front_end.u_head_mem1.u_macro/addr_in[0], ...
            note: 635 registers of the RTL have no partner: u_front_end.u_head_table.queue_position[2][6], ...
            note: 627 registers of the final netlist have no partner: u_front_end.gen_lane[0].u_match_lane.finished_valid[0], ...

Of the 729 registers, 49 were proved to differ and 680 are fed by
registers without a partner. A further 148 were left undecided and rest on
the random runs. Every point lies in the lanes, the head table, the
selector, the hasher and the coder, as in the first whole run. Some lines
of ``points.txt``::

    differs registers u_front_end.u_head_table.queue_index[1][0]
    differs registers u_front_end.gen_lane[0].u_match_lane.record_accept[1][0]
    differs registers u_ans_coder.p1_record[0]
    only in the RTL: u_front_end.u_head_table.queue_index[7][4]
    only in the final netlist: u_front_end.u_head_table.queue_index[1][19]
    only in the RTL: u_front_end.gen_lane[0].u_match_lane.record_accept[23][0]
    only in the final netlist: u_front_end.gen_lane[0].u_match_lane.record_accept[2][7]
    only in the RTL: u_ans_coder.cell_last[21]

Diagnosis
---------

Two causes were found. Neither is a change of logic by synthesis or by the
layout.

*Names of multi-dimensional arrays.* The check pairs registers by name, and
its reading of the RTL follows the Yosys Verilog reader. That reader
flattens an unpacked array of two dimensions into one list of words, so the
element ``[i][j]`` of ``m [0:A-1][0:B-1]`` is named ``m[i*B+j]``, and every
bit then gets its own index, also in words of one bit. Synthesis names the
same bit by element (``m[i][j][bit]``, or ``m[i][j]`` for one bit), and
arrays that it builds as memories by row and by bit within the row
(``m[i][j*W+bit]``). Where the two names differ the register has no
partner. Where they happen to agree they stand for different elements, and
the register is compared with the wrong one.

``u_front_end.u_head_table.queue_index[1][0]`` was followed through. In the
RTL it is bit 0 of element ``[1][0]`` of ``queue_index [0:1][0:3]`` (5-bit
words), which is the head of bank 1. Synthesis keeps it under that name
(``registers.tsv``: kept, pin QN, inverted, so the cell stores the RTL
value). The scan swap keeps the name and the QN pin
(``SDFHx1_ASAP7_75t_R \u_front_end.u_head_table.queue_index[1][0]$_DFFE_PP_``
in ``final.v``), so neither name nor polarity changes in the layout. In the
check's reading, ``queue_index[1]`` is the flattened word 1, that is
element ``[0][1]`` of bank 0, so its next state (a shift from ``[0][2]``
or a new allocation of bank 0) differs from that of the netlist's register.
The RTL names ``queue_index[2..7][*]`` and the netlist names
``queue_index[0..1][5..19]`` have no partner. The head-table read index
and the two head macros' address inputs (the 16 macro inputs) are fed by
these registers. The same holds for ``record_accept``, ``record_length``,
``op_length``, ``op_word``, ``op_odd_pair`` and ``third_odd`` in the lanes.

The Yosys slang reader names these bits exactly as synthesis does, which
was seen on a small module of such arrays. Synthesis has no naming style
for the Verilog reader's flattening, and it does not take such names from a
list either (the tool notes, section Array names).

*Reads past the end of a packed dimension.* ``issue_record`` in the coder
reads ``records[turn][read_cell[turn]][read_lane[turn]]`` of
``records [SLOTS-1:0][CELLS-1:0][1:0][26:0]`` with ``CELLS = 3`` and a
2-bit ``read_cell``, a read that synthesis warns of. ``read_cell`` is
cleared in reset and steps 0, 1, 2, 0, so 3 is never reached. In a state
with ``read_cell[turn] = 3`` the language gives x, which the check lets
pass. The Yosys Verilog reader instead computes one offset over the whole
vector and reads ``records[turn+1][0][lane]``, the next slot's first cell.
A small module showed this (``r[s][c]`` with ``c = 3`` gave ``r[s+1][0]``
in the Verilog reader and an unknown in the slang reader). The check
compares from any matching state, so ``p1_record`` is proved to differ
there, although it keeps its name and polarity and its next state equals
the RTL's in every reachable state. ``cell_last[turn][read_cell[turn]]``
has the same form, which matches the RTL-only ``cell_last[3]``,
``[6]`` to ``[21]`` (cell 0 of slots 1 to 7).

Fix
---

No fix is committed. The names can't be set in synthesis as shown above,
and a renaming step after synthesis must be carried through the synthesis
hints, or the flow's equivalence proof of the synthesized netlist no longer
follows them. Two ways remain open: rename the registers of these arrays
after synthesis in the netlist and the hints alike, or declare the arrays
as one-dimensional arrays of packed words, which both readers name alike
and which leaves the logic unchanged. The second edits the lanes, the head
table and the selector and needs their owners' agreement. The reads past a
packed end are the reference reader's and go to a row of their own once the
names pair.

=====================================  ==================  ==================
Figure                                 b63a05e (run 10)    present database
=====================================  ==================  ==================
registers compared                     25,373              25,884
registers differing                    704                 729
of these proved to differ              not recorded        49
macro inputs differing                 16 of 1,936         16 of 1,936
RTL registers without a partner        not recorded        635
elapsed (s)                            whole run           2,851
=====================================  ==================  ==================

Not run
-------

The check was not rerun, since nothing was changed. The flow's own
equivalence check was not rerun either, because ``make -n equiv`` on the
copied database showed that make would redo synthesis and every layout
step. Its proof of the synthesized netlist against the RTL is that of the
earlier runs, from a 20-cycle reset, so it does not cover the unreached
``read_cell`` value.

Check after the fixes
---------------------

Every register array of more than one unpacked dimension, and every
unpacked array of one-bit registers, was declared again as a
one-dimensional array of packed words or as a packed vector, with no
change of logic (``make check-array-forms`` holds the RTL to these forms),
and the coder's and tokenizer's reads past the end of a dimension became
reads of the valid cells alone. The coder's index sums of its last divide
stage moved to one flat vector of the stage, because the Verilog reader
of the check could not size the packed array declared inside the stage's
procedure. The check then ran alone on the routed database of commit
8ee9eae with the rate change of ec35062 merged (``make final gds``, then
``signoff run signoff/aalst_enc.toml --only rtl -j 4 --out build/so-rtl``)::

    FAIL  rtl          6 of 7 items passed, 458 s
            fail pending/*: nothing fails under the pending row aalst_enc:rtl: remove the row

Every register, output and macro input was paired and proved, so the
pending row is removed. The check took 458 s, against 2,851 s before.
