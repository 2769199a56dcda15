Alias coder and table load
==========================

The coder now codes in JPEG XL alias order. It loads the table image at
``START_CODE`` into the window, chain and head macros, which the first pass
leaves idle, and forms each slot from an inverse-map byte and a bucket
offset while the next token of the slot divides. The last token of a group
carries its close, every slot has its own queued-group fields and two
group-table entries are staged (see the Aalst-ENC specification, sections
ANS tables and the second pass, Memory port use and ANS coder).
``TABLE_IMAGE_LO`` and ``TABLE_IMAGE_HI`` hold the image base.

The macros are shared in ``front_end`` at the macro instances. Enable,
write and address of the two passes are joined by an OR, since each side
holds its terms at 0 outside its pass, and only the write data take the
coder's registered pass flag as a select. The first-pass units are
unchanged.

Unit testbench
--------------

``sh tests/unit/coder/run_coder_tests.sh`` at 872789c passes all 39 runs.
The testbench now holds the sixteen image macros and the two offset macros
with noise on idle outputs, the generator writes a table image from the
model into each case and encodes in alias order, and every stream is
decoded through alias tables that the testbench builds from the
frequencies as a decoder does. A new check fails any macro access or
nonzero coder address outside the second pass. It failed, as it must, on
a coder whose read enable was not gated by its pass. A coder that took the
held offset instead of the fresh one passed case ``few`` and failed
``mixed`` under write stalls, with two memory words and a decoded token
wrong. The model cases run from ``memory_pass1.hex``, which holds the
image, and failed before the change because their streams are in alias
order.

Coder rate on the workload case (``model_workload`` run, read latency 12,
stalls 15%):

=================  ======================  =======================  ===========
Commit             Full-slot cycles        Tokens in them           Rate
=================  ======================  =======================  ===========
faf49fb (before)   2,532                   2,517                    0.994
872789c            2,644                   2,638                    0.998
=================  ======================  =======================  ===========

The streams of faf49fb are in cumulative order, so its memory compare
failed, but the figure counts the same tokens. The pass itself now takes
5,887 cycles instead of 3,442, because the load of 2,112 image beats comes
first. The latency bound of one token a cycle (24 cycles of read latency,
32 of write latency) and the rates beyond it are in the Aalst-ENC
interface, section Memory latency.

Cells and timing
----------------

``make synth THREADS=4`` and ``make report THREADS=4`` at 872789c, against
the synthesis and placed report of the base in the main build folder:

=========================  ==================  ==================
Figure                     Base (faf49fb RTL)  872789c
=========================  ==================  ==================
cells                      128,259             132,636
registers                  26,342              27,725
cell area (um2)            33,620              34,339
synthesis clock estimate   missed by 50 ps     missed by 33 ps
placed core_clk WNS / TNS  -231.3 / -99,983    -241.9 / -140,489
placed failing endpoints   1,642               1,954
placed fab_clk WNS         +183.3              +174.9
=========================  ==================  ==================

The placed worst path is in the selector (``pick_position`` to
``near_load_length``), whose RTL did not change. Synthesis builds the
selector and lanes differently from run to run of changed RTL: an earlier
synthesis of this change missed by 96 ps and placed at -377.2 ps, with the
same selector RTL.

Slacks of the paths that pass the shared macros (placed, slow corner,
ideal clocks, before repair, in ps), from ``find_timing_paths`` on
``8_detail.odb`` of both builds:

=================================  ======  =======
Paths                              Base    872789c
=================================  ======  =======
lane candidate to chain address    +47.0   +31.4
chain read data to lane candidate  +185.2  +130.1
any register to a chain macro      -34.9   -27.2
any register to a window macro     -93.2   -135.0
any register to a head macro       -16.8   -68.5
macro read data to the coder       n/a     -42.0
worst coder register path          +29.6   -10.1
=================================  ======  =======

Both halves of the chain-step loop still meet, but they are 15.6 and
55.1 ps closer to the clock. In synthesis the loop's first half has the
same number of cells before and after (13), with the OR merged into the
last gate (``AO221`` at the macro pin), and the same half lost 18 ps
(+143.0 to +124.9). The second half carries the coder's AND terms on
every macro output. The window and head address paths lost 42 and 52 ps in
this placement.

The coder's new paths in synthesis (the synthesis tool's timing report on
the netlist) are: macro to bucket register +308.6, chain macro to upper bit
+314.2, offset select +540.1, subtract +411.7, and D10 with the index
k = r + c -19.3 (the divider's remainder, -45.2, was -127.6 before). In the
first placement the inverse-map byte select missed by 137.0 ps from its
select registers, which drove 896 gates across the die. One select bit a
macro byte brought that path to -42.0 ps, now set by the wire from the
macro output.

Not run or open
---------------

* The top testbench builds in Verilator (17 minutes) and fails every run
  at the first pass or the image: the cases follow the key selection of
  the first pass, which is not in this RTL, and the testbench does not
  write the table image or ``TABLE_IMAGE`` yet (``random`` reads a burst at
  address 0, ``firmware`` expects 0x034 to be unmapped). ``make sim`` was
  not run.
* ``make check-four-state-reset`` passes (first pass only, since its
  testbench does not start a second pass).
* No clock tree, route or sign-off run was made, so the placed misses of
  the coder's macro read (-42.0 ps) and of the window and head addresses
  are unrepaired figures.
* The cluster mask that would skip the inverse-map beats of clusters
  without tokens was not built, and the stream chunks are not packed into
  whole beats, so the write bound stays as the interface states it.
* The sharing relies on the first pass being idle in the second. By
  reading the head table, its sweep ends a few cycles after the last
  position, well before ``PARSE_DONE``, but no simulation or check covers a
  ``START_CODE`` that would follow a first pass within those cycles.
