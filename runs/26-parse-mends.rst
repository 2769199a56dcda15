Empty tlast beats, BUSY after an empty pass, and the new layout
==============================================================

Two faults of the base RTL were found after the fifth release run, so
every revision carried them. This record gives their causes, the mends,
the bench runs that show them, the new layout of all three revisions and
its sign-off.

Group ended by an empty tlast beat
----------------------------------

A source may end a group with a ``tlast`` beat of ``tkeep`` 8'h00 after
its full beats (Aalst-ENC specification, section Input and groups). Such a
beat writes no lookahead word, and the ingress marked a group's end only in
the word of its ``tlast`` beat, so no word of the group was marked. The
hasher's count of residuals left and the selector's ``next_in_group`` read
that mark. After the last group they waited for words that never came, and
the pass hung with ``BUSY`` at 1. Before a later group they counted that
group's first residuals as this group's, so a copy that reached the end
could come out one residual too long.

Each lookahead word now has its end mark in a register of its own, and an
empty ``tlast`` beat sets the mark of the group's last written word in the
cycle after the beat, before the next group's first word is written. The
pairs of that word were already resolved from its own residuals, and the
group queue already had the right length.

BUSY after a pass of no group
-----------------------------

With a group count of 0 the spill raises its done two cycles after
``START_PARSE``, and ``PARSE_DONE`` was set once the histogram's clear
ended, while the selector's 256-cycle head clear still held ``BUSY``. A
start written on ``PARSE_DONE`` was refused with ``COMMAND_ERROR``. The
done event now also waits for ``parse_busy`` to fall, so ``BUSY`` is 0 when
``PARSE_DONE`` is set, and ``BUSY`` still covers the whole head clear.

Bench runs
----------

Two tests were added to the bench, each from the specification and the
fault's description. The sign-off limits allow at most 12 bench runs, so
both go into existing runs:

* The ``groups`` run goes on with six cases through both passes: one group
  of 8 residuals closed by an empty ``tlast`` beat, two groups whose first
  is closed so with a copy that reaches its end, and four seeded random
  passes of such groups under the stall profiles.
* The ``firmware`` run goes on, after a core reset, with passes of no group
  with and without ``KEEP_COUNTS``. It checks that ``BUSY`` is 0 in the read
  after the first read that shows ``PARSE_DONE``, and writes ``START_CODE``
  or ``START_PARSE`` on that read.

On a copy of the tree with ``rtl/ingress.sv`` and ``rtl/core_regs.sv`` of
the commit before the mend (b54648c^), both runs fail at the first new
check::

    BENCH FAIL empty_last first pass: no interrupt after 20096 core cycles
      (beats taken 3 of 3, write bursts 5132, read bursts 6820)
    BENCH FAIL pass of no group: STATUS reads 00000003 at PARSE_DONE and
      00000003 in the next read, so BUSY outlives PARSE_DONE by more than a cycle

When the new tests were runs of their own, each later part was also seen
to fail there: the two-group case hangs after 3 write bursts and each
random case hangs, and every start on ``PARSE_DONE`` reads STATUS 0x13.
On the mended RTL both runs pass in the simulator, and on the copies of
both late changes. None of the new cases reproduced a copy one residual
too long before the mend, since each hung first.

New layout
----------

The mend adds a clock gate and an end-mark input to each of the 16
lookahead words and changes the done logic of the register block, so the
base was laid out again from the RTL, and the late changes were applied
to it as before (``make final eco1 eco2``, eight threads). A first layout
kept the end marks in plain enabled registers without the 16 gates. It
closed at -56.1 ps of core setup at SS, on paths from the head macro
``u_head_mem0`` to the selector's ``entry_state`` registers that began
with 367 ps of wire at the macro's read data, so the gated form was kept.

The layout with the gated form closed at +5.0 ps, but the pin stage had
spread 677 ports along their edges by the new netlist's connectivity, so
that ``fab_clk`` moved from M5 at 256.91 um to M7 at 249.87 um and
``s_axis_tdata[0]`` from 163.98 to 223.12 um. A top routed to the views of
f98c7da would have had to route again. The pin stage now places every
port but the ring's from ``flow/pins.tsv``, which ``scripts/pin_table.py``
wrote from the routed DEF of f98c7da (rebuilt from a clean clone of
39f4af3, whose layout inputs are those of f98c7da). The ring pins are
still computed by the stage. The stage stopped with an error on a table
without ``ahb_haddr[10]`` and on one that named a port that does not
exist. With the table, the PINS section of the routed DEF equals that of
f98c7da byte for byte.

Routed figures from the flow's final report, setup at SS and hold at FF:

===============================  ===================  ===================
Figure                           f98c7da              after the mend
===============================  ===================  ===================
cells, synthesis                 146,779              147,820
cells, routed (fill left out)    192,400              194,696
clock gates                      573                  589
starting utilization             49.4%                49.5%
SLVT share, synthesis / routed   11.6% / 17.4%        11.3% / 16.7%
global route overflow            1 gcell edge         1 gcell edge
router violations                0                    0
core_clk setup, base             +5.1 ps              +4.9 ps
fab_clk setup, base              +13.1 ps             +52.9 ps
core_clk hold, base (FF)         +8.7 ps              +9.0 ps
eco1 added / moved / resized     52 / 20 / 83         54 / 53 / 191
eco1 removed                     10                   10
eco2 added / moved / resized     74 / 0 / 0           75 / 0 / 9
eco2 removed                     12                   10
core_clk setup, eco1 / eco2      +16.0 / +16.0 ps     +14.1 / +15.2 ps
core_clk hold, eco1 / eco2 (FF)  +7.9 / +7.9 ps       +9.0 / +9.0 ps
===============================  ===================  ===================

The figures of f98c7da are those of run record 25, and the clean clone of
39f4af3 rebuilt the same base on this machine (+5.1 ps). The placed
picture is unchanged at its size, and the routed picture was drawn again.

Late changes' bench, coverage and mutants
-----------------------------------------

With the workload run judged on its function (run record 27), the bench,
coverage and mutant groups of both late changes were run on the patched
copies at d438b31 (``signoff run signoff/aalst_enc_ecoN.toml --only
bench,coverage,mutants -j 4``, beside the base level below):

=========  ==========  ==========  =============  =================
Revision   Bench       Coverage    Mutants, all   Mutants, control
=========  ==========  ==========  =============  =================
eco1       18 of 18    4 of 4      23 of 30       18 of 20
eco2       18 of 18    4 of 4      23 of 30       18 of 20
=========  ==========  ==========  =============  =================

Both draws leave the seven survivors of the base's draw (11, 12, 13, 18,
22, 27 and 28), so each level has a row for its draw with the base's
causes. Their control draws leave 101, as the base's does, and 109
(``rec_valid`` of the tokenizer held at 1 after a clear), a survivor
that the base's draw does not have. The control draws pass, and no check
was written for 109.

Sixth release run
-----------------

A clean clone of 52b82a5 started ``make signoff SIGNOFF_JOBS=6`` at 20:37,
six jobs in place of the default four, since the four cores of a level were
its limit in the fifth release run and the database runs are held to the
machine's memory by the command itself. It rebuilt the three revisions
with the same DEFs and netlists as the flow runs above. Two earlier starts
were stopped: the first at the design group, which failed on 14 bench runs
against the limit of 12, and the second after a minute, to run six jobs.
The base level ended after 12,689 s (3 h 31 min) with::

    SIGNOFF OPEN aalst_enc (not signed off): 25 passed; open: mutants, drc,
    goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every open item stands in ``signoff/pending``. The groups ended at these times into the level:

=============  ==========  =========  ====================================
Group          Items       Time (s)   Result
=============  ==========  =========  ====================================
lock           2 of 2      0          pass
design         14 of 14    53         pass
size           2 of 2      80         pass
placement      4 of 4      126        pass
structure      7 of 7      139        pass
grid           7 of 7      244        pass
equiv          6 of 6      1,159      pass
crossings      10 of 10    1,721      pass
rtl            6 of 6      2,485      pass
bench          16 of 16    2,526      pass, the workload run included
coverage       4 of 4      2,541      pass, 99.94% lines, 99.51% branches
lvs            7 of 7      2,581      pass
macros         15 of 15    3,257      pass
electrical     13 of 13    3,578      pass
parasitics     3 of 3      3,589      pass
slack          36 of 36    3,597      pass
corners        11 of 11    3,599      pass
power          4 of 4      4,110      pass, 155.5 mW
gatesim        24 of 24    4,438      pass
ir             2 of 2      4,500      pass
drc            3 of 4      5,198      listed (34 M4.S.2)
mutants        1 of 2      5,216      listed (23 of 30; control 19 of 20)
routing        5 of 5      12,121     pass
exceptions     3 of 3      12,687     pass
clocks         16 of 16    12,688     pass
constrained    19 of 19    12,688     pass
sdc            23 of 23    12,689     pass
goals          5 of 7      12,689     listed (rates -0.0615 and 0.9981)
=============  ==========  =========  ====================================

Figures of the level:

=============================  ====================================
Figure                         Value
=============================  ====================================
setup slack, func SS           +14.2 ps (shift SS +612.6 ps)
hold slack, FF                 +8.7 ps (func and shift)
core_clk mean arrival, SS      396.8 ps, skew 60.7 ps
static drop                    VDD 2.25% (15.7 mV), VSS 2.21% (15.4 mV)
power, workload at TT          155.5 mW, 9.5 mW of it in the clocks
DRC                            34 M4.S.2 markers at the SRAM pins;
                               129,766 markers in rules that stock
                               blocks break too
cell area, routed              26,962 um2
wire length                    2.06 m
=============================  ====================================

The level's own checks:

=====================  ============================================
Check                  Result
=====================  ============================================
clock tree             pass: core_clk 27,191 registers at a mean of
                       419.9 ps, 26 macro pins within 32.0 ps
scan shift             pass: 44 chains, at most 648 flops
four-state reset       pass
cells                  listed miss: starting utilization 49.5%
routed floorplan       fail: chain 31 traced to 115 of 648 flops
crossing forms         not run, since the failing check before it
                       stopped the list
bad inputs             each check failed on its bad input, also
                       under its listed key
=====================  ============================================

The routed floorplan check follows a chain from flop to flop through
buffers and inverters, to a depth of 8. The router's repair had put ten
between flop 115 of chain 31 and the next flop, a net that also feeds
logic, and the scan shift check had shifted that chain right in the same
netlist. The tracer now searches to a depth of 32 (commit 428275d), and
the check then passed on the routed DEFs of all three revisions, run by
hand on the flow's databases of 3545e8a, which the release run rebuilt
byte for byte. It traced 28,454 scan flops on the base and eco1 and
28,455 on eco2. ``make check-crossing-forms`` was run by hand on the same
base: both forms time the same paths between the clocks.

The eco1 level started at the end of the base level and was stopped in
its first minute, since a level does not fit the time that was left, so
the frozen, equivalence, timing and layout groups of both late changes
have no result on the new layouts.
