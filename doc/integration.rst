Aalst-ENC integration notes
===========================

Aalst-ENC is delivered as a hardened flat block of 389.34 x 194.67 um in
ASAP7, with 1,823 signal ports and the supplies ``VDD`` and ``VSS``. The ports
and their timing budgets are given in the Aalst-ENC interface. This note
describes the views that you place and time the block with.

Hand-off views
--------------

You build the views from the routed database with::

    make handoff

Every view is written into ``build/flow/handoff/`` and is redone only when
the content of one of its inputs changes. The target then runs the hand-off
check described below.

.. list-table::
   :header-rows: 1
   :widths: 26 44 14 16

   * - File
     - Contents
     - Corner
     - Size
   * - ``aalst_enc.gds``
     - layout of the routed block, merged with the kit's cell layouts
     - none
     - 296 MB
   * - ``aalst_enc.lef``
     - abstract with pins, supply straps and blockages
     - none
     - 0.3 MB
   * - ``aalst_enc.v``
     - flat netlist without filler cells (tap cells are kept)
     - none
     - 21.7 MB
   * - ``aalst_enc.spef``
     - parasitics of every routed net
     - all three
     - 270 MB
   * - ``aalst_enc_slow.lib``
     - timing model, library ``aalst_enc_slow``
     - SS, 0.63 V, 100 C
     - 4.6 MB
   * - ``aalst_enc_typical.lib``
     - timing model, library ``aalst_enc_typical``
     - TT, 0.70 V, 25 C
     - 4.6 MB
   * - ``aalst_enc_fast.lib``
     - timing model, library ``aalst_enc_fast``
     - FF, 0.77 V, 0 C
     - 4.6 MB
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/crossings.sdc``
     - constraints that the block is signed off with
     - all three
     - 10 kB
   * - ``sdc/func_model.sdc``
     - ``func.sdc`` without its ``set_driving_cell`` line, used for the
       timing models
     - all three
     - 5 kB

Abstract
~~~~~~~~

Signal pins lie on the die edge, on M5 and M7 at the north and south edges
and on M6 at the west and east edges. The supply pins are the block's own
grid straps, 2.0 um wide with VDD and VSS 1.0 um apart in pairs at an 8 um
pitch, horizontal on M8 and vertical on M9. Every layer from M1 to M9 is
blocked over the whole die, because the block routes signals up to M7 and its
grid on M8 and M9. You must route around the block and connect your grid to
its M9 straps.

Supply bumps
~~~~~~~~~~~~

The block's drop was analysed with 48 supply bumps in a staggered array of
four rows of twelve, spread evenly over the die. VDD and VSS alternate along
each row and from row to row, so that each bump has bumps of the other net as
its nearest neighbours. Each bump sits on the nearest M9 strap of its net.

===========  =====================================================
Item         Value
===========  =====================================================
Rows         y = 24.4, 73.2, 122.01 and 170.81 um
Columns      12, about 32.5 um apart
Nets         VDD where row + column is even, VSS where it is odd
Per net      24 bumps
===========  =====================================================

The sign-off configuration's ``[power]`` table lists the bumps. It is
generated from the routed DEF by ``scripts/bump_map.py``, and you must
generate it again when the die or the grid changes. Your package or top-level
grid must feed the block at least this densely. A sparser feed raises the
drop above the figure of the IR-drop run in ``runs/``.

Netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~

The netlist holds the standard cells, the tap cells and the 24 SRAM macros.
The SPEF is extracted with the ASAP7 platform's extraction rules. Those rules
hold one process model, so one SPEF serves the slow, typical and fast
corners, and the three timing models are written from it.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only that corner's cell
libraries loaded, so that clock-to-output and check times belong to that
corner. The models time the functional mode, with ``scan_en`` and
``test_mode`` held at 0. There is no model of the scan shift mode. You time
shift at the top with the netlist, the SPEF and ``sdc/shift.sdc``.

The models are written without a driving cell on the inputs, because the
model would otherwise hold the driver's delay in every arc from the clock
ports. You must give the block's inputs your own drivers at the top.

The SRAM macros have a typical view only. Every model uses it, with the
constraints' derate of 0.90 early and 1.10 late on the macros, so figures of
paths through the macros at the slow and fast corners are estimates.

Clock latency
~~~~~~~~~~~~~

The clock tree of the block is inside the models. Each clock port carries
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and every check
and output arc counts from the port through the tree. The arcs below are
read at zero input transition and without derates. The derated spread is the
earliest and latest arrival at a register or macro clock pin, with the
constraints' 5% derates.

=========  ======  =================  =================  ==============
Corner     Clock   Model arcs (ps)    Derated (ps)       Skew (ps)
=========  ======  =================  =================  ==============
slow       core    352.0 to 421.9     334.4 to 443.0     108.6
slow       fabric  199.9 to 221.6     189.9 to 232.7     42.8
typical    core    270.2 to 318.6     256.7 to 334.5     77.8
typical    fabric  152.0 to 167.0     144.4 to 175.4     31.0
fast       core    219.9 to 260.0     208.9 to 272.9     64.1
fast       fabric  124.2 to 136.8     118.0 to 143.6     25.6
=========  ======  =================  =================  ==============

You must balance the top's clock tree to these latencies. Note that the
earliest arrival of ``core_clk`` is at an SRAM clock pin and the latest at a
register.

The models also give the minimum period of each clock. At the slow corner
``core_clk`` needs 1,114.6 ps, above its 1,000 ps period, because the routed
block misses setup there.

========  =====================  =====================
Corner    core_clk period (ps)   fab_clk period (ps)
========  =====================  =====================
slow      1,114.6                845.8
typical   592.6                  797.3
fast      450.0                  684.8
========  =====================  =====================

Constraints
~~~~~~~~~~~

``func.sdc`` and ``shift.sdc`` source ``crossings.sdc`` from their own folder,
so keep the three files together. Both also source the sign-off helper
``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` sets each port budget
against the register nearest the clock's mean arrival. That helper must be
present where you read them.

The timing models leave out path exceptions with ``-to``. The only one that
reaches a port is the false path to ``scan_out``, so the models time the scan
outputs against their functional output delays (400 ps on the core chains and
800 ps on the fabric chains). They are tighter there than sign-off.

GDS
~~~

The GDS is the merge of the routed DEF with the kit's standard-cell layouts.
The SRAM macros have no layout in the platform, so they are drawn from their
LEF pins only. You must replace them with the memories' own layouts before
DRC and LVS of the top.

Hand-off check
--------------

``make check-handoff`` checks that each view exists and is not empty, and
that it names the top ``aalst_enc`` with the routed DEF's ports. The pins of
the LEF, the Liberty models, the netlist and the SPEF are compared name by
name with the DEF's ports. The GDS must contain the structure ``aalst_enc``,
and every port named in the constraints must be a port of the block.
``make check-handoff-fails`` runs the check on the bad views in
``tests/cases/bad_handoff`` and passes only if every fault planted there is
found.

The present routed design gives these counts.

=====================  ==================  ======
View                   Counted             Result
=====================  ==================  ======
routed DEF             1,823 signal ports  source
                       and 2 supply ports
``aalst_enc.lef``      1,825 pins          pass
each Liberty model     1,823 pins          pass
``aalst_enc.v``        1,823 ports         pass
``aalst_enc.spef``     1,823 ports         pass
``sdc/func.sdc``       59 port names       pass
``sdc/shift.sdc``      57 port names       pass
=====================  ==================  ======

The check does not judge timing. The models were not compared with flat
timing of the block, and no top has been timed or routed with these views.
