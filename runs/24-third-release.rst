Third release run
=================

The third ``make signoff`` started at 21:26:21 in a clean clone of 64ffc6a
under ``/var/cache``, with an empty build folder. The layout inputs of
64ffc6a are those of 8a3d80f (run record 23): only a comment of the
hand-off port-slack script, one text of ``signoff/pending`` and a tool
command for the bench's own checkers changed in between. Nothing else ran
on the machine during the level but short simulator runs of the bench's
own checkers (a few seconds each), one placed picture and the hand checks
below.

Rebuild
-------

The flow rebuilt the base and both late changes to GDS by 21:44, with the
figures of run record 23, cell for cell:

==============================  ============  ============  ============
Figure                          base          eco1          eco2
==============================  ============  ============  ============
synthesized cells               146,779       147,308       147,741
routed cells (fill left out)    192,400       n/a           n/a
cells added / moved             n/a           52 / 20       74 / 0
cells resized / removed         n/a           83 / 10       0 / 12
core_clk setup, SS (ps)         +5.4          +16.3         +16.3
core_clk hold, FF (ps)          +8.7          +7.9          +7.9
fab_clk setup, SS (ps)          +13.4         +15.2         +15.1
router / antenna violations     0 / 0         0 / 0         0 / 0
==============================  ============  ============  ============

Base level
----------

The sign-off of the base began at 21:44. By 00:16 (9,105 s) every group
had ended but the timing audits, the routing check, the drop and the macro
views. Each was passed or listed, in the command's own lines::

    PASS  lock 2/2, size 2/2, structure 7/7, design 14/14, lvs 7/7, equiv 6/6,
          crossings 10/10, rtl 6/6, placement 4/4, power 4/4, grid 7/7,
          electrical 13/13, parasitics 3/3, slack 36/36, corners 11/11
    OPEN  coverage 1/2, bench 15/16, mutants 0/1, gatesim 22/24, drc 3/4
    fail rule/M4.S.2: 34 of 'Min. horizontal spacing between M4 : 40nm' at
          (240.05, 58.28) in aalst_enc, (240.08, 58.28) in aalst_enc, ...

The open groups fail only on listed items: the workload run's rate
(1.4385 residuals a cycle against 1.5), which also stops coverage and the
mutant draw and fails the workload run of both gate-level netlists, and
the 34 M4.S.2 markers at the SRAM pins (the gap inside the macros' LEF
views, run record 15).

From 22:36 the command ran its timing jobs one at a time: the six
corner runs from 22:36 to 00:15, each 11 to 14 minutes, with tiles of the
routing check between them, then the functional SS audit from 00:16. The
drop, the macro views, the rest of the routing tiles and the shift SS audit
waited behind it with no other job running, as in the second release run
(run record 23). The machine had 20 GB free at the time, with the sign-off
command itself holding 18 GB.

Hand checks on the same database
--------------------------------

The level's own checks run only after the command ends, so three of them
were run by hand on the clone's database while the audits ran, with the
project's scripts and unchanged options:

* ``scripts/check_cells.py`` on the synthesized netlist and the routed DEF:
  SLVT share 11.6% synthesized and 17.4% routed (32,333 of 185,466 cells),
  against 32%; starting utilization 49.4% against 46% (listed). The
  routed layout is at 57.1% without fill and taps.
* ``scripts/check_floorplan.py --routed``: passed, 28,454 scan flops traced
  on 44 chains, at most 648 flops a chain.
* the clock report step on the clone's ``9_cts.odb`` and
  ``scripts/check_clock_tree.py``: passed. ``core_clk`` reaches 27,191
  registers at a mean of 409.9 ps (393.1 to 452.5 ps), its 26 macro clock
  pins within 45.8 ps of that mean against the window of 50 ps; ``fab_clk``
  reaches 1,263 registers at 255.7 ps with 9.9 ps of spread.

These are slow-corner arrivals with placement estimates, as the check is
specified.

Later groups
------------

The functional SS audit ran from 00:16 to 02:16 (120 minutes, against 91
in the first release run, with the same crossings). The drop then ran and
passed at 16,671 s::

    PASS  ir           2 of 2 items passed, 16671 s
            note: static, with ideal supplies: VDD at the 24 points of power.sources; VSS at the 24 points of power.sources

Its maps (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) give 18.5 mV
(2.64%) on VDD at (206.28, 78.03) um and 15.5 mV (2.22%) on VSS at a pin of
``u_front_end.u_window_mem4``, the figures of run record 23. The shift SS
audit started at 02:22.

Not yet ended
-------------

When this record was written, the shift audit, the rest of the routing
tiles, the macro views and the level's own checks (scan shift, four-state
reset, crossing forms, clock tree and the bad-input runs) had not ended. So
the base level has no verdict yet, and the late changes' levels have not
started. The level's stamp is written only when the command and its own
checks end, so a level that is stopped before then is run again in full.

At this rate a level takes about seven hours: 2 h 32 min until the
corners, then 5 h of jobs one at a time, of which the two audits take
about 4 h. That is longer than the first release run's 3 h 33 min, in which
the command ran the two audits side by side.
