Aalst-ENC integration notes
===========================

Aalst-ENC is delivered as a hardened flat block of 390.42 x 195.21 um in
ASAP7, with 1,831 signal ports, the supplies ``VDD`` and ``VSS`` and 24 SRAM
macros. The ports and their timing budgets are given in the Aalst-ENC
interface. This note describes the views that you place, route and time the
block with, for each revision of the block.

Unless a figure names another run, every figure below comes from
``make handoff-all`` at commit 3545e8a, on the routed databases of the base
and of both late changes made on it, at four threads.

Two mends of the base RTL (a group closed by a ``tlast`` beat with ``tkeep``
8'h00, and ``BUSY`` after a pass of no group) made a new layout necessary,
so the base was laid out again from the RTL and both late changes were made
on it again (run record 26). The pin stage places every port but the ring's
from a table of the routed layout of f98c7da, so the pins did not move, and
the LEF, which the three revisions share, is equal byte for byte to that of
f98c7da. The netlist, the GDS, the SPEF, the timing models, the clock
arrivals in the constraints and the port-slack margins all changed with the
new layout, so you must replace every view of f98c7da or an earlier commit
except the LEF.

Revisions
---------

The block has three revisions. Each late change is made on the routed
database of the one before it and may add or move at most 300 cells and
touch no macro and no clock-tree cell (Aalst-ENC verification, section
Late changes). On the databases of 3545e8a the flow's late-change reports
give 54 cells added and 53 moved for eco1 and 75 added and none moved for
eco2 (run record 26). On those databases the late-change cell check
passed in the sign-off level of each, and each level ended SIGNOFF OPEN
with every open item listed (eco1 at 0855bda, run record 28; eco2 at
44f8914, run record 29). The outline, the pins, the macros and the supply
grid are the same in all three.

==========  ===================================================  ==================  ======================
Revision    Function                                             Database            Views
==========  ===================================================  ==================  ======================
base        as the Aalst-ENC specification states it, with the   ``build/flow``      ``build/handoff/base``
            changes made after RTL freeze (README, section RTL
            freeze)
eco1        base, with the revised match accept rule             ``build/eco1``      ``build/handoff/eco1``
eco2        eco1, with the sticky histogram saturation flag      ``build/eco2``      ``build/handoff/eco2``
==========  ===================================================  ==================  ======================

The two changes are these.

* Match accept rule (eco1). In the base a candidate is accepted when its
  match length m is 4 or more (specification, section Parse rules). In
  eco1 a candidate at a distance above 2,048 needs m of 6 or more, and a
  nearer one still needs 4. Only ``accept(length, distance)`` in the lanes
  and in the selector's near compare changes (specification, section ECO
  readiness), so the token stream changes but no port or register does.
* Sticky saturation flag (eco2). ``STATUS`` bit 5, reserved and read as 0
  in the base (interface, section Registers), is set when any histogram
  count saturates. It stays set until software writes 1 to it, like the
  other write-one-to-clear bits of ``STATUS``. The register map is
  otherwise unchanged.

The netlist, the SPEF, the timing models and the numbers in the constraints
differ from one revision to the next, so you must use the views of the
revision that you integrate. The views of all three revisions were built
and checked in the one hand-off run at 3545e8a. Figures below are of
the base unless they name a revision.

Building the views
------------------

You build the views of one revision from its routed database with::

    make handoff REVISION=base      # or eco1, eco2
    make handoff-all                # all three, each to its end

Each view is written into ``build/handoff/REVISION/`` and is redone only
when the content of one of its inputs changes. The target then runs the
hand-off check and the comparison of the constraints that are described
under Checks. At commit 1433c08 a second ``make handoff`` redid no view and
took 13.5 s with both checks, and a whole first run took 2 min 23 s on 4
threads. At 3545e8a the three layouts were already built, and
``make handoff-all`` wrote every view of all three revisions and ran both
checks in 9 min 13 s on 4 threads. The time of a second run was not
measured again.

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - File
     - Contents
     - Corner
     - Size
   * - ``aalst_enc.gds``
     - layout of the routed block with its decap and filler cells, merged
       with the kit's cell layouts
     - none
     - 291.6 MB
   * - ``aalst_enc.lef``
     - abstract with pins, supply straps and blockages
     - none
     - 298.0 kB
   * - ``aalst_enc.v``
     - flat netlist without the fill, so without decap or filler cells
       (tap cells are kept)
     - none
     - 25.1 MB
   * - ``aalst_enc_slow.spef``, ``_typical``, ``_fast``
     - parasitics of every routed net, one extraction a corner
     - one each
     - 337.5 MB each
   * - ``aalst_enc_slow.lib``, ``_typical``, ``_fast``
     - timing model, library ``aalst_enc_CORNER``
     - one each
     - 4.7 to 4.8 MB
   * - ``sdc/func_CORNER.sdc``
     - functional constraints with the crossings, standalone
     - one each
     - 7.6 kB each
   * - ``sdc/shift_CORNER.sdc``
     - scan shift constraints with the crossings, standalone
     - one each
     - 6.3 kB each
   * - ``sdc/crossings.sdc``
     - the functional mode's crossing exceptions alone
     - all
     - 1.6 kB
   * - ``sdc/func_model_CORNER.sdc``
     - ``func_CORNER.sdc`` without ``set_driving_cell``, which the timing
       model of that corner was written from
     - one each
     - 7.6 kB each

The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C and FF at
0.77 V and 0 C.

Pins
----

Signal pins lie on the die edge. The table gives each interface's side, its
layers and its span along the edge, from the south-west corner.

======  ==============================  =======  =====  ================
Side    Interface                       Layers   Pins   Span (um)
======  ==============================  =======  =====  ================
north   ``ahb_*``                       M5, M7   113    58.57 to 163.98
north   ``irq``, ``fab_rst_n``          M7, M5   2      159.63, 159.66
north   ``s_axis_*``                    M5, M7   75     163.98 to 241.94
north   ``core_rst_n``                  M5       1      242.03
north   ``core_clk``                    M7       1      242.06
north   ``scan_en``                     M5       1      242.89
north   ``fab_clk``                     M5       1      256.91
north   ``test_mode``                   M7       1      266.26
south   ``m_axi_*``                     M5, M7   394    85.90 to 304.53
south   ``scan_in``                     M5, M7   44     304.62 to 328.91
south   ``scan_out``                    M5, M7   44     315.56 to 319.89
west    ``ring_w_*``                    M6       577    1.17 to 194.06
east    ``ring_e_*``                    M6       577    1.17 to 194.06
======  ==============================  =======  =====  ================

Each ring bit sits at the same height on the west and east edges, so that
a neighbouring block's ring pins can face these ones on M6. The
``scan_out`` pins lie among the ``scan_in`` pins at the middle of that span.

Abstract
~~~~~~~~

Every layer from M1 to M9 is blocked over the whole die in the LEF, because
the block routes signals up to M7 and its grid on M8 and M9. You must route
around the block and connect your grid to its supply pins.

Supply
------

The supply pins are the block's own top straps: 2.0 um wide, VDD and VSS
1.0 um apart in pairs at an 8 um pitch, horizontal on M8 and vertical on
M9. Below them the grid has these straps.

=========  ============  ============  ==========================================
Layer      Width (um)    Pitch (um)    Where
=========  ============  ============  ==========================================
M1, M2     0.018         cell rows     rails along every row
M5         0.12          5.4           over the cells
M6         0.288         10.8          over the cells
M7         0.544         16.0          over the cells
M5, M6     as above      5.4           over every macro
M7         0.544         10.8          a pair over every macro
M8, M9     2.0           8.0           the whole die, the supply pins
=========  ============  ============  ==========================================

The block's drop was analysed with 48 supply bumps in a staggered array of
four rows of twelve. VDD and VSS alternate along each row and from row to
row, so that each bump has bumps of the other net as its nearest
neighbours. Each bump sits on the nearest M9 strap of its net.

=========  =====================================================================
Row y      Bump x (um), VDD / VSS
=========  =====================================================================
24.4       VDD 15.16, 79.16, 143.16, 215.16, 279.16, 343.16 /
           VSS 52.16, 116.16, 180.16, 244.16, 308.16, 372.16
73.2       VDD 47.16, 111.16, 175.16, 247.16, 311.16, 375.16 /
           VSS 20.16, 84.16, 148.16, 212.16, 276.16, 340.16
122.01     as at 24.4
170.81     as at 73.2
=========  =====================================================================

The sign-off configuration's ``[power]`` table lists these bumps. It is
generated from the routed DEF by ``scripts/bump_map.py``, and it must be
generated again when the die or the grid changes. With this map, the base
level of the sixth release run read a static drop of 2.25% on VDD and
2.21% on VSS at 155.5 mW on the layout of 3545e8a, which 52b82a5 rebuilt
(run record 26). Your package or top-level grid must feed the block at
least this densely, because a sparser feed raises the drop.

Macros in the GDS
-----------------

The GDS is the merge of the routed DEF with the kit's standard-cell
layouts. The kit has no layouts of its SRAM macros, so the GDS holds each
of them as an abstract drawn from its LEF pins only, without obstructions
or any inner layout. You must replace these three cells with the memories'
own layouts before DRC and LVS of the top.

======================  ========  ==============  ===========================
Cell                    Placed    Size (um)       Shapes in the abstract
======================  ========  ==============  ===========================
``fakeram_256x64``      20        16.72 x 42.0    391
``fakeram7_128x64``     2         16.72 x 21.6    335
``fakeregfile_64x64``   2         8.36 x 28.0     456
======================  ========  ==============  ===========================

The shape counts are from the log of the GDS merge (``make gds``) of the
base of 3545e8a, which the flow ran before the hand-off run, and equal
those of f98c7da, 8a3d80f and ba13101.

Netlist and parasitics
----------------------

The netlist holds the standard cells, the tap cells and the 24 SRAM macros.
It leaves out the whole fill, so the decap cells are found only in the GDS.
The routed base has 194,696 cells outside the fill and 222,921 fill cells
(114,634 decaps and 108,287 fillers). Each SPEF is extracted from the routed
database in a run of its own, with the ASAP7 platform's extraction rules, as
the flow's final step extracts. Those rules hold one process model, so the
three files carry the same values (they are equal byte for byte in this
run). They are kept per corner so that a kit with corner rules changes only
the extraction step.

Timing models
-------------

Each model is written in a run of its own, with only that corner's
cell libraries loaded and that corner's SPEF, so that clock-to-output and
check times belong to that corner. The models time the functional mode,
with ``scan_en`` and ``test_mode`` held at 0. There is no model of the scan
shift mode, and you time shift at the top with the netlist, the SPEF and
``sdc/shift_CORNER.sdc``.

The models are written without a driving cell on the inputs, because the
model would otherwise hold the driver's delay in every arc from the clock
ports. You must give the block's inputs your own drivers at the top. The
hand-off check confirms that the three models' delay tables differ.

The clock tree of the block is inside the models. Each clock port carries
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and every check
and output arc counts from the port through the tree. The arcs below are
read at zero input transition on the rising edge and without derates. The
derated spread is the earliest and latest arrival at a register or macro
clock pin, with the constraints' 5% derates (``reports/latency_CORNER.txt``
in the views folder).

=========  ======  ===============  ===============  ==========  ===========
Corner     Clock   Arcs (ps)        Derated (ps)     Skew (ps)   Min. period
                                                                 (ps)
=========  ======  ===============  ===============  ==========  ===========
slow       core    320.8 to 408.9   304.8 to 429.3   124.5       995.1
slow       fabric  196.7 to 214.0   186.9 to 224.7   37.8        797.2
typical    core    246.9 to 311.0   234.5 to 326.6   92.0        809.2
typical    fabric  153.0 to 167.4   145.4 to 175.7   30.3        548.4
fast       core    204.2 to 255.9   194.0 to 268.7   74.7        750.3
fast       fabric  127.7 to 141.4   121.3 to 148.5   27.2        407.8
=========  ======  ===============  ===============  ==========  ===========

You must balance your clock tree to these latencies. At every corner the
latest arrival of ``core_clk`` is at a register of the selector
(``u_front_end.u_selector.entry_start[9][15]``). At the slow and typical
corners the earliest is at an SRAM clock pin (``u_front_end.u_chain_mem1``),
so the core skew there is wider than the skew among registers. At the fast
corner the earliest is at a register of the coder
(``u_ans_coder.a1_value[19]``). At the slow corner the minimum period of
``core_clk`` is the 1,000 ps period less 4.9 ps, the slack of the flow's
routed report. The models are written by the layout tool from the routed
database, with the timer that writes the flow's report, so they follow its
4.9 ps. The sign-off command extracts and times the layout with its own
tools, and it read +14.2 ps on the same layout (run record 26). The
model's minimum period is the more pessimistic of the two figures, and no
run record traces the gap between them.
The model's minimum period of ``fab_clk`` lies well below its 2,000 ps
period. Which path sets it, and which path sets either clock's figure at
the typical and fast corners, was not traced.

Estimates
~~~~~~~~~

The SRAM macros have a typical view only. Every model and every constraints
file uses it, with a derate of 0.90 early and 1.10 late on the macros. These
figures therefore rest on the typical SRAM view and are estimates:

* at the slow and fast corners, every model arc whose path starts or ends
  at a macro, among them the earliest ``core_clk`` arrival above at the
  slow corner, which lies at a macro clock pin;
* at every corner, the macros' own clock-to-output, setup and hold times
  inside the models.

The register-to-register figures, such as the slow ``core_clk`` minimum
period, do not rest on the SRAM view.

Constraints
-----------

Each constraints file stands alone. It sources no other file, names no
path of this machine and calls none of the sign-off command's SDC
procedures, so you read it with a single ``read_sdc``. Every file says in
its first lines that it is generated, by ``scripts/handoff_sdc.py``, and
from which constraints.
There is one file for each mode and corner, because the port delays hold
the block's own clock arrivals, which differ by corner.

Port delays
~~~~~~~~~~~

The signed-off constraints set every port budget against the register
nearest the clock's mean arrival, as a ``-reference_pin``, through the
sign-off command's SDC procedure ``at_mean_arrival``. The timer then adds
that register's clock arrival to the budget. The generator writes that sum
out as a plain number. For each mode and corner, a run of the layout tool
reads the routed database, that corner's libraries and SPEF and the
signed-off constraints, calls ``at_mean_arrival`` for each clock and
records the reference register's rising arrival, early and late
(``arrivals/MODE_CORNER.tsv`` in the views folder). The generator then
writes each delay as follows.

=========================  =========================================
Delay                      Value written
=========================  =========================================
input, ``-max``            budget plus the late arrival
input, ``-min``            budget plus the early arrival
output, ``-max``           budget less the early arrival
output, ``-min``           budget less the late arrival
=========================  =========================================

A delay that the signed-off file gives without ``-max`` or ``-min`` becomes
one line of each. For example, the AXI inputs' 500 ps budget becomes
``-max 927.538`` at the slow corner. The file keeps the reference register
and both arrivals in a comment, and adds ``set_propagated_clock
[all_clocks]``, because the delays hold only with the block's propagated
tree. The test-pin branches are resolved as sign-off reads them, and the
crossings are written into each mode file.

=========  ==========================================================  ============  ===========
Corner     Reference register                                          Early (ps)    Late (ps)
=========  ==========================================================  ============  ===========
slow       ``u_front_end.u_head_table.entry_bucket[115][0]``           360.068       427.538
slow       ``u_ring_pipe.stage_west[78]``                              236.187       271.367
typical    ``u_front_end.u_ingress.gen_ring[0].word_pairs[22]``        272.801       318.017
typical    ``u_ring_pipe.stage_east[482]``                             176.260       202.997
fast       ``u_front_end.u_head_table.sweep_word[26]``                 221.809       257.826
fast       ``u_ring_pipe.stage_east[390]``                             142.828       164.475
=========  ==========================================================  ============  ===========

The first row of each corner is ``core_clk`` and the second ``fab_clk``.
The shift mode picked the same registers with the same arrivals.

The plain numbers lose one thing. With a reference pin the timer removes
the clock reconvergence pessimism between the reference register and the
launching register of an output path, and with a plain number it cannot.
Output checks in the hand-off files are therefore tighter than sign-off's
by up to that credit. ``make compare-handoff-sdc`` times every port under
both sets of constraints and fails where a hand-off file reads a slack
more optimistic than sign-off by over 0.01 ps.

==============  =======  ============  ==============  ===========  ==============
Mode, corner    Ports    Setup equal   Setup tighter   Hold equal   Hold tighter
                                       by up to (ps)                by up to (ps)
==============  =======  ============  ==============  ===========  ==============
func, slow      1,831    884           34.65           841          34.65
func, typical   1,831    883           26.74           841          26.74
func, fast      1,831    883           21.65           841          21.65
shift, slow     1,831    886           48.29           886          48.29
shift, typical  1,831    886           26.74           886          26.74
shift, fast     1,831    886           31.20           886          31.20
==============  =======  ============  ==============  ===========  ==============

No port read more optimistic than sign-off in any mode or corner. Only
output ports read tighter, and in the functional mode the clock ports that
their paths start from (``fab_clk`` at every corner, and ``core_clk`` in
setup at the typical and fast corners by 17.52 and 1.84 ps). Both sets of
constraints were timed in the layout tool, which also picked the reference
registers above. The sign-off command picks its own in OpenROAD and may
choose another register near the mean, so its figures can differ from these
by the gap between the two registers' arrivals. The sign-off command has not
been run on the hand-off files. The numbers count from the block's clock
ports. At a top the clocks reach those ports through your own tree, so you
must add its latency to the clocks, or time the block through the top's
clock ports.

Crossings and exceptions
~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` and ``fab_clk`` are asynchronous, and every crossing goes
through a synchronizer or is held stable while a synchronized signal
qualifies it (specification, section Clocks and crossings). Each mode file
holds these exceptions, and ``sdc/crossings.sdc`` holds the functional
mode's crossing lines alone for a top that collects the exceptions by
themselves. In the functional mode the exceptions name the two clocks.
``make check-crossing-forms`` showed that they time the same paths between
the clocks as the register lists that the shift mode keeps on the base
layout of f720f6b (run record 22), and it passed again in the own checks
of the release run of 915cfb1, and on the base layout of 3545e8a in the
base's own checks at 44f8914 (run record 29). On the late changes it
passed in the own checks of the eco1 level at 0855bda (run record 28) and
of the eco2 level at 44f8914 (run record 29).

======  =============================================  ==========================================
Mode    Exception                                      Reason
======  =============================================  ==========================================
func    ``set_max_delay 1000 -ignore_clock_latency``   a held word must settle within one core
        from one clock to the other, each way          period, before the synchronized signal
                                                       that qualifies it
func    ``set_false_path -hold`` from one clock to     the clocks are asynchronous and every
        the other, each way                            receiver waits for a synchronizer
shift   the same two exceptions between the            ``scan_en`` is an input of both clocks, and
        registers of the two clocks                    the lists keep its checks from each clock at
        (``all_registers -clock``)                     the other clock's registers
func    ``set_case_analysis 0`` on ``scan_en`` and     functional operation never shifts or
        ``test_mode``                                  enters test
func    ``set_max_delay 1000 -ignore_clock_latency``   the tester holds ``scan_in`` still, and it
        from ``scan_in*``                              reaches only the chain heads
func    ``set_false_path -hold`` from ``scan_in*``     nothing captures it while ``scan_en`` is 0
func    ``set_false_path -to`` ``scan_out*``           it carries only chain tails, which nothing
                                                       reads while ``scan_en`` is 0
shift   ``set_case_analysis 1`` on ``test_mode``       the tester keeps it at 1 for the whole
                                                       scan test
======  =============================================  ==========================================

The timing models leave out path exceptions with ``-to`` or ``-through``.
The only one of them that reaches a port is the false path to ``scan_out``,
so the models time the scan outputs against their functional output delays
(400 ps budgets on the core chains and 800 ps on the fabric chains). They
are tighter there than sign-off.

Checks
------

``make check-handoff REVISION=NAME`` checks one revision's views, and
``make check-handoff-all`` checks all three in one run. For every revision
the check reads the routed DEF and fails on:

* a view that is missing or empty, or a revision whose DEF is missing;
* a GDS without the structure ``aalst_enc``, or a LEF, model, netlist or
  SPEF that does not name the top or whose ports differ from the DEF's;
* a model whose library is not named for its corner, or two models with
  equal delay tables;
* a constraints file that sources a file, names a path of this machine,
  calls a sign-off SDC procedure (``at_mean_arrival``, a
  ``-reference_pin``), gives a delay that is not one plain number with a
  clock, does not say that it is generated and by what, leaves the clocks
  ideal, or names a port that the block lacks, and a model file that still
  sets a driving cell.

``make check-handoff-fails`` runs the check on the bad views in
``tests/cases/bad_handoff``, a base revision with 17 planted faults, an
eco1 revision with all but one view missing and an eco2 revision without
its DEF. It passes only if every fault listed there is found. At commit
1433c08 it found all 21 and failed on the bad views with 37 faults, as it
must. ``make compare-handoff-sdc-fails`` runs the comparison on a port
whose hand-off setup slack is 7.37 ps better than sign-off's and a port
that only the hand-off file constrains, and passes only if the comparison
fails there, which it did when these notes were first written (commit
3dcb624). Neither was run again in the hand-off runs of 8a3d80f, f98c7da
and 3545e8a.

The base views of this run gave these results.

==============================  ==================  ======
View                            Counted             Result
==============================  ==================  ======
routed DEF                      1,831 signal ports  source
                                and 2 supply ports
``aalst_enc.gds``               structure found     pass
``aalst_enc.lef``               1,833 pins          pass
``aalst_enc.v``                 1,831 ports         pass
each SPEF                       1,831 ports         pass
each model                      1,831 pins          pass
the three models                distinct delays     pass
each ``func`` file              59 port names       pass
each ``shift`` file             57 port names       pass
``crossings.sdc``               no port names       pass
==============================  ==================  ======

The checks do not judge timing beyond the comparison of the constraints.
The models were not compared with flat timing of the block, and no top has
been timed or routed with these views. The eco1 and eco2 views passed the
same check in the same run, and the comparison of their constraints found
no port read more optimistic than sign-off.
