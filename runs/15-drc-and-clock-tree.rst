Macro pin DRC and the clock tree
================================

These runs take the routed layout of ba13101 (run 13) and address its two
open layout items: the M4 markers at the macro pins and the SRAM clock pin
that arrived 69.8 ps after its registers. Commit 6313627 changes the
detailed route, commit 99cd667 the clock tree, and commit c27c723 adds a
slew repair on the routed wires. Each was built with
``make THREADS=4 final gds``, the DRC checked with ``signoff run
signoff/aalst_enc.toml --only drc -j 4``, and the timing with ``--only
slack,electrical``, each with its own ``--out`` folder under ``build/``.

Macro pin markers
-----------------

Every macro pin centre lies on an M4 track. The macros' lower edges stand
at 2.160, 58.224 and 151.008 um, all multiples of the 48 nm M4 pitch, the
pin centres lie 60 nm plus a multiple of 48 nm above them, and the tracks
lie at 12 nm plus a multiple of 48 nm. MY mirrors only x, so the pins stay
on track in both orientations. The router reaches every connected pin with
a straight M4 wire on the pin's track that ends at the pin centre, with no
jog and no off-track access at any marker.

The markers come from the macros' own LEF views, which the GDS draws as the
macros' metal. In ``fakeram_256x64`` and ``fakeram7_128x64`` the M4 supply
stripes start 48 nm inside the edge, 24 nm beyond the end of the 24 nm
pins, and 35 of 139 and 34 of 138 signal pins lie on a stripe's track. Each
such pin leaves a 24 nm gap to the stripe, against the 40 nm of M4.S.2,
whether the pin is connected or not. The die holds 768 of them (20 x 35 +
2 x 34). The register files' stripes start at 96 nm and give none. The
deck's windows of ba13101 held 12 of these pins (24 marker edges), at
``u_table_mem1``, ``u_chain_mem5`` and ``u_chain_mem4``. M4.W.5 flagged the
unconnected pins, whose lone 24 nm square is narrower than the 44 nm
minimum horizontal width of M4. These are the 256 upper read bits
(``rd_out[32]`` to ``rd_out[63]``) of the eight chain banks, which the
design does not read.

Commit 6313627 gives each unconnected macro pin a 72 nm M4 stub outward
along its track before detailed routing, so the pin and stub form a 96 nm
wire that also meets the router's minimum area. The router keeps its
spacing to the stubs and still ends with no violation.

The pin-to-stripe gap lies inside the macro outline between a signal pin
and a supply stripe, so no placement moves it and no wire can close it
without a short. It needs macro views whose stripes stand at least 40 nm
from the pins, as the register files' do. It stays open under
``aalst_enc:drc``.

==========================  =========  =============  ========  ========
DRC run                     Seed       Layout         M4.S.2    M4.W.5
==========================  =========  =============  ========  ========
whole run of ba13101        default    ba13101        24        6
``build/so-drc-s1``         default    6313627        24        0
``build/so-drc-s2``         2          c27c723        54        0
``build/so-drc-s3``         3          c27c723        46        0
==========================  =========  =============  ========  ========

Each run checks 160 of the die's 800 windows, and M4.W.5 no longer
appears in any of them. Every M4.S.2 marker edge of the three runs was
matched against the 768 pin-to-stripe gaps that the macro LEF views and
placements give, by a script outside the repository: all 124 lie on such a
gap, and none elsewhere. The default seed draws the same windows as the
whole run, so its 24 markers are the same gaps. The lines of ``build/so-drc-s1``::

    OPEN  drc          3 of 4 items passed, 1598 s
            fail rule/M4.S.2: 24 of 'Min. horizontal spacing between M4 : 40nm' at (240.05, 58.28) ...
            note: the deck ran on 160 of the die's 800 windows; --seed draws others

Clock tree
----------

The tree of ba13101 was built from BUFx4, BUFx8 and BUFx12 under a BUFx24
root. Its upper branches had BUFx8 and BUFx12 cells driving 25 to 35 fF of
long wire, 70 to 86 ps a stage, and 8 to 10 levels. The token spill's gate
clocks both staging macros, which stand 190 um apart in the south row. The
gate's own tree has no leaf near ``u_stage_mem0``, so its BUFx4 was fed
over 125 um and took 113 ps, 70 ps after the registers.

Commit 99cd667 builds the tree from BUFx12, BUFx16f and BUFx24 only and
gives each SRAM clock pin a BUFx8. The structure is derived in the
specification, section Clock tree. The clock report also left the macros
among the registers, because ``all_registers`` returns them, so the
register skew of ba13101 read 89 ps where the registers alone spread by
37 ps. The report now leaves them out by name.

The figures below are the slow-corner arrivals of ``make clock-report``
with placement estimates, and the routed timing of ``make final``:

=================================  ==============  ==============
Figure                             ba13101         99cd667
=================================  ==============  ==============
core_clk mean insertion (ps)       471.3           386.8
core_clk register skew (ps)        37.1            32.2
core_clk SRAM pins from mean (ps)  -19.3 to +69.8  -19.0 to +19.6
fab_clk mean insertion (ps)        279.3           259.5
fab_clk register skew (ps)         6.6             10.2
core_clk clock buffers             2,686           2,201
tree step's setup / hold cells     923 / 5,612     1,572 / 5,347
routed cells                       167,779         167,075
routed core_clk setup, slow (ps)   +5.4            +7.7
routed hold, fast (ps)             +8.5            +9.5
routed fab_clk setup, slow (ps)    +99.2           +87.2
=================================  ==============  ==============

The first column's tree figures come from the tree of ba13101, which
6313627 does not change, and its routed figures from 6313627.
``make check-clock-tree`` now passes::

    core_clk       25079    386.8    377.3    409.4     32.2      50.0     26         19.6
    fab_clk         1263    259.5    256.0    266.2     10.2     100.0      0          0.0
    clock tree check passed

The shorter tree gains 2.3 ps of routed core_clk setup, since less of the
tree is charged the derates, and needs 265 fewer hold cells at the tree
and 606 fewer hold buffers after routing (2,312 against 2,918). The
fabric clock's routed setup margin fell by 12 ps. Its worst path runs from
``scan_en``, which the flow's constraints time from the core clock, into
``u_reg_bridge.held_wdata``; why it lost the 12 ps was not traced.

Sign-off timing
---------------

``build/so-slack`` on 99cd667 passed setup and hold in both modes at every
corner, and failed the electrical check on five data pins::

    FAIL  electrical   11 of 13 items passed, 2133 s
            fail slew/func/SS: 5 pins over; worst rebuffer7360/Y 0.426 ns (at most 0.32), rebuffer7047/Y 0.404 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 2136 s
    figures: period_ns=1 setup_slack_ns=0.022689 hold_slack_ns=0.009362

``rebuffer7360`` and ``rebuffer7047`` are BUFx2 cells of the placement
repair that drive a ``wd_in`` bit of four window banks, two in each row.
They stood in ba13101 too, where the check passed, and came out over the
limit after the new tree. The flow repaired slew only at detailed
placement, so nothing caught them. Commit c27c723 runs ``repair_design`` on the extracted wires
before the routed setup and hold repair. It found the same five pins and
mended them with 2 resized cells and 4 buffers, for 0.3 ps of routed
core_clk setup (+7.4 ps).

``build/so-slack2`` on c27c723 then passed both checks::

    PASS  electrical   13 of 13 items passed, 1916 s
    PASS  slack        36 of 36 items passed, 1918 s
    figures: period_ns=1 setup_slack_ns=0.022419 hold_slack_ns=0.009362

Against the whole run of ba13101 (+10.0 ps setup, +8.4 ps hold), sign-off
setup gains 12.4 ps and hold 1.0 ps. Slack reads the macro paths from
their typical views only.

``make check-floorplan`` and ``make check-floorplan-routed`` pass on
c27c723.

Not run
-------

* The ``build/so-drc-s1`` run checked the layout of 6313627, before the
  clock tree change; the seed 2 and 3 runs checked c27c723.
* No whole sign-off run, no power or drop check and no gate-level
  simulation ran on these layouts.
* The clock arrivals are estimates at placement; the routed clock
  arrivals were not extracted pin by pin.
