Supply grid over the logic, and the second release run
======================================================

These runs find the cause of the static drop on VSS that the release run
of 915cfb1 listed (3.0934% against 3%), change the grid over the logic,
and start the release run of ``make signoff`` again from a clean checkout
of the changed design.

The drop at the south edge
--------------------------

``signoff run --only power,ir`` at 6a0879c on the base layout of run
record 21 (run record 22, section Power and static drop) read the worst
VSS drop, 21.7 mV, at ``clkbuf_leaf_215_core_clk`` at (248.94, 4.32) um,
and the base level of the first release run left the same ``ir`` group
open (1 of 2). The drop map ``ir/VSS.voltage.csv``, binned into 10 um
squares, shows the logic at 5 to 12 mV, the channels between the south
macros at 9 to 17 mV, and one square at 21 mV: the east end of the channel
between x = 215 and 252 um, at the die's south edge.

The routed DEF gives the cause. In that channel the grid over the logic has
VSS M5 straps at x = 229.96 and 240.76 um (pitch 10.8 um). The cell rows
run to 249.6 um, where the halo of the next macro begins, and the macro's
own grid (from 251.45 um) connects only to the macro's M4 pins, not to the
rows. So the last 8.8 um of every row in that channel were fed over the M1
and M2 rails from one side only, and the clock buffer at the row end drew
its current over that length. In the rest of the logic no cell lies more
than 5.4 um from a strap, with straps on both sides.

The fix
-------

Two pitches of the M5 straps over the logic were laid out from the same
netlist (``make final``, eight threads, identical results at four), with
M6 kept at 10.8 um, and each ran ``signoff run --only power,ir``:

==================  ==========================  ===================  ===================
Figure              M5 every 10.8 um            M5 every 7.2 um      M5 every 5.4 um
                    (915cfb1, run record 22)
==================  ==========================  ===================  ===================
routed cells        191,517                     191,572              192,400
core_clk setup, SS  +4.4 ps                     +5.7 ps              +5.4 ps
core_clk hold, FF   +9.3 ps                     +9.3 ps              +8.7 ps
fab_clk setup, SS   +19.7 ps                    +126.4 ps            +13.4 ps
router violations   0                           0                    0
power (workload)    155.7 mW                    155.5 mW             155.3 mW
VDD drop            2.73% (19.1 mV)             2.63%                2.64% (18.5 mV)
VSS drop            3.0934% (21.7 mV)           2.27%                2.22% (15.5 mV)
==================  ==========================  ===================  ===================

Timing is from the flow's routed report. At 5.4 um global routing ended
with one gcell edge over its adjusted capacity by one track (``global
route overflow: 1 gcells``), on M6 at (202.9, 153.3) um, and detailed
routing with no violation. Both pitches pass; 5.4 um is kept,
since it leaves no row end more than 5.4 um from an M5 strap wherever a
channel ends, while 7.2 um depends on where the pattern meets each channel.
At 5.4 um the worst VDD drop lies in the logic at (206.28, 78.03) um and
the worst VSS drop at ``u_front_end.u_window_mem4.u_macro``; the south
edge no longer stands out. The layout has 883 more cells after repair;
setup at the slow corner moved by +1.0 ps on ``core_clk`` and -6.3 ps on
``fab_clk``, and hold at the fast corner by -0.6 ps.
``flow/settings.tcl`` (``core_m5_pitch``) and ``flow/grid.tcl`` hold the
change (8a3d80f), and the three ``ir`` rows left ``signoff/pending``.

Both late changes ran on the new base (``make eco1 eco2``), the second on
the routed database of the first. The figures come from each change's
``eco_summary.txt`` and ``final_timing.txt``:

=================================  ============  ============
Figure (base 8a3d80f)              eco1          eco2
=================================  ============  ============
gates copied / new registers       52 / 0        73 / 1
cells added / moved                52 / 20       74 / 0
cells resized / removed            83 / 10       0 / 12
core_clk setup, SS (ps)            +16.3         +16.3
core_clk hold, FF (ps)             +7.9          +7.9
fab_clk setup, SS (ps)             +15.2         +15.1
router / antenna violations        0 / 0         0 / 0
=================================  ============  ============

The second change met timing before its repair, which therefore resized
and moved nothing. The late-change cell check (``make check-eco-cells``)
and sign-off's ``frozen`` and ``equiv`` groups were not run on these
databases, since the late changes' levels of the second release run did
not start.

Hand-off views
--------------

``make handoff-all`` at 8a3d80f, at four threads, ran from 16:04 to 16:28.
It laid out the base again (192,400 cells, the same routed report as
above) and wrote its GDS and views, then laid out both late changes again
on it, with the same counts and timing as above, and wrote theirs. The
hand-off check and the comparison of the constraints passed on every
revision. From the log::

    revision base: checking 19 of 19 views in build/handoff/base
       aalst_enc.lef: 298.0 kB, 1833 pins, ok
       aalst_enc.v: 24.9 MB, 1831 ports, ok
    hand-off check of base passed
    hand-off constraints never read a port more optimistic than sign-off

Every view of every revision counts 1,831 signal ports. The ports that
read tighter under the hand-off files than under sign-off's do so by up to
these setup slacks (ps):

==============  ========  ========  ========
Mode, corner    base      eco1      eco2
==============  ========  ========  ========
func, slow      33.46     33.46     33.46
func, typical   26.11     25.41     25.41
func, fast      21.05     18.69     18.69
shift, slow     40.02     45.94     40.02
shift, typical  26.11     31.21     25.41
shift, fast     21.05     18.85     18.69
==============  ========  ========  ========

The latencies, reference registers, port-slack tables and view sizes of
the base are given in the integration notes. The slow model's minimum
period of ``core_clk`` is 994.62 ps (``aalst_enc_slow.lib``), the period
less the flow's +5.4 ps.

Scan shift check's bad input
----------------------------

``tests/cases/bad_shift_chains.txt`` now lists the 44 chains of the
present scan ports, with chain 1 given the core clock and one flop moved
from chain 2 to chain 3. On the release run's ``final.v`` of 915cfb1 the
check fails on it as it must: chain 1 shifts like 631 flops on
``fab_clk``, and chains 2 and 3 like 648 flops against the listed 647 and
649 (``check_scan_shift.py --expect-failure``, 3 chains).

The first release run
---------------------

The release run of 915cfb1 had finished its base level (run record 22). Its
level of the first late change ran for 17 minutes after a restart and was
stopped when the grid changed, so it gave no verdict; the layout it judged
is no longer the design's.

The second release run
----------------------

``make signoff`` in a clean clone of 8a3d80f began at 15:54. Synthesis,
the layout of the base and both late changes and their GDS took 16
minutes, with the same figures as above. The base level's sign-off began
at 16:10 and was stopped at 20:55, after 4 h 45 min, before it ended, so
the level has no verdict and no stamp, and the late changes' levels did
not start. By then these groups had ended (seconds from the level's
start):

==============  ================  ======  ==================================================
Group           Result            s       Items and figures
==============  ================  ======  ==================================================
lock            PASS 2 of 2       0
size            PASS 2 of 2       51
structure       PASS 7 of 7       124
design          PASS 14 of 14     146
equiv           PASS 6 of 6       580
bench           OPEN 15 of 16     805     the workload run's rate (1.4385), listed
lvs             PASS 7 of 7       898
coverage        OPEN 1 of 2       1108    no figure while the workload run fails, listed
placement       PASS 4 of 4       1251
rtl             PASS 6 of 6       1652
mutants         OPEN 0 of 1       1831    no draw while the workload run fails, listed
grid            PASS 7 of 7       2308
gatesim         OPEN 22 of 24     5409    the workload run on both netlists, listed
crossings       PASS 10 of 10     6093
drc             OPEN 3 of 4       6236    34 M4.S.2 markers at SRAM pins (default
                                          windows), listed
power           PASS 4 of 4       8140
ir              PASS 2 of 2       8624    the drop passes on both rails
electrical      PASS 13 of 13     9281
parasitics      PASS 3 of 3       9293
slack           PASS 36 of 36     9300    setup +17.8 ps (func, SS), hold +8.6 ps (FF)
corners         PASS 11 of 11     9302
==============  ================  ======  ==================================================

The slack figures are the worst of ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` in the level's folder: setup +17.8, +193.2 and +256.4 ps in
the functional mode at SS, TT and FF, and +636.9, +749.6 and +808.9 ps in
the shift mode; hold +13.3, +10.4 and +8.6 ps in both modes. The timing
audits (clocks, sdc, constrained, exceptions) and the routing check had
not ended. The shift mode's SS audit ran from 18:47 to 20:55 (128
minutes) and the functional mode's SS audit started only when it ended,
where in the first release run the two had run side by side (11:42 to
13:13 and 11:44 to 13:38). One after the other, they make a level take
about five hours and a half, so the three levels of a release run take
about 16 hours. The sign-off command chose that order; nothing else of
the project ran beside the level from 18:45 to 19:54.
