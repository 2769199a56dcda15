Scan ports, late changes by named points, and the third rate attempt
====================================================================

These runs take the design from the closure of run record 20 to the RTL
and flow that the late changes start from. Each layout ran with ``make
final gds`` at eight threads, each late change with ``make eco1 eco2``.

Scan chains
-----------

The 27,191 ``core_clk`` scan flops filled the 38 core chains of the 40
scan ports to 716 flops each, against the limit of 700. The block now has
44 scan ports (42 core chains and the 2 ``fab_clk`` chains). The flow, the
constraints, the bench and the floorplan check take the new width.

::

    checking scan chains
      traced 28454 of 28454 scan flops on 44 chains
    floorplan check passed        (make check-floorplan-routed)

Kept nets at the late changes
-----------------------------

The first trial of the late changes (run record 16) matched nets of the
resynthesized netlist to the base by their values over random patterns.
Sign-off's equivalence check failed on 1,062 registers, because the near
compare's rule was merged into the selector's step decision and rare
differences went unseen. The RTL now keeps the nets around each planned
change (``keep``): the accept rule's inputs and output in every walk and
in the near compare, the histogram's clip of each lane and the status
write enable (Aalst-ENC specification, section ECO readiness). Each change
lists its changed nets and registers and its boundary nets in
``eco/ecoN/points``, and ``scripts/eco_cones.py`` copies the revised
gates between those points, matching only registers, macros, ports and
kept nets by name.

The first layout with kept nets lost three ``accept_length`` bits of
lane 0: the router's repair rebuilt cones through them. The flow now marks
the 189 kept nets do-not-touch at the floorplan and frees them only while
flops are swapped, chains stitched and a change moves their loads. All 189
names are in the routed netlist since.

Third rate attempt
------------------

The front end finishes a search whose head read gives no candidate at
that read, sends each new search to the least busy lane, and lets a
compare have three window words in flight (run record 18, section Third
attempt). The workload run measures 1.4385 residuals a cycle against the
goal of 1.5, and it stays listed.

Results
-------

Routed figures from the flow's final report, setup at SS and hold at FF.

==================================  ============  ============  ============
Figure                              44 ports      kept nets     third rate
                                                                attempt
==================================  ============  ============  ============
synthesized cells                   145,783       145,138       146,779
routed cells (fill left out)        186,799       186,925       191,517
starting utilization                49.1%         49.1%         49.4%
core_clk setup, SS (ps)             +12.1         +5.8          +4.4
core_clk hold, FF (ps)              +9.6          +9.3          +9.3
fab_clk setup, SS (ps)              +74.9         +42.8         +19.7
router / antenna violations         0 / 0         0 / 0         0 / 0
bench, workload (residuals/cycle)   1.3662        1.3662        1.4385
bench, worst (residuals/cycle)      0.8002        0.8002        0.8129
==================================  ============  ============  ============

The kept nets and the third attempt cost 6.3 and 1.4 ps of routed
``core_clk`` slack within the spread of the router and repair that run
record 20 describes, and the ``fab_clk`` paths lost 55 ps without failing.
The clock-tree check passes on the kept-net layout (macro pins -30.3 ps
from the register mean against the 50 ps window).

Late changes
------------

On the kept-net base, eco1 copied 53 gates for the 10 accept outputs and
ended at +2.0 ps, and eco2 copied 75 gates and the new flag register and
ended at +1.6 ps. ``signoff run signoff/aalst_enc_ecoN.toml --only
frozen,equiv`` passed ``frozen`` (6 of 6) on eco1 and ``equiv`` on both,
whose only failed item was the listed row that no longer applied::

    FAIL  equiv        6 of 7 items passed, 234 s
            fail pending/*: nothing fails under the pending row aalst_enc_eco1:equiv: remove the row

On the base of the third attempt, eco1 ended at -29.8 ps with 67 failing
endpoints. The new distance test of the near compare sat at the far end of
a 39-load net (an OR4 at 81 ps with its wire), placed at the centre of the
net's loads, and the repair of the change could only size. New gates are
now placed by the driver of a net of more than eight pins, and the repair
may size, buffer and move cells with 15 ps in view. eco1 then ended at
+4.7 ps with 52 gates added and 36 cells moved.

On that base both changes then passed sign-off's ``frozen`` and ``equiv``
groups (6 of 6 items each)::

    PASS  equiv        6 of 6 items passed, 242 s
    PASS  frozen       6 of 6 items passed, 372 s
    SIGNOFF PARTIAL aalst_enc_eco1 (not signed off): 2 passed

==================================  ============  ============
Figure (base f720f6b)               eco1          eco2
==================================  ============  ============
gates copied / new registers        52 / 0        73 / 1
cells added / moved                 52 / 36       74 / 45
cells resized / removed             198 / 10      168 / 12
core_clk setup, SS (ps)             +4.7          +5.2
core_clk hold, FF (ps)              +5.3          +5.3
sign-off frozen, equiv              pass, pass    pass, pass
sign-off bench                      15 of 16      15 of 16
==================================  ============  ============

Sign-off
--------

``signoff run signoff/aalst_enc.toml --only slack,electrical -j 4`` on the
kept-net layout (aacb69e) passed both groups, with sign-off's setup slack
11.5 ps above the flow's::

    PASS  electrical   13 of 13 items passed, 2423 s
    PASS  slack        36 of 36 items passed, 2426 s
    figures: period_ns=1 setup_slack_ns=0.017281 hold_slack_ns=0.008882

The same run on the layout of the third attempt (f720f6b) passed both
groups too, 8.9 ps above the flow's setup slack::

    PASS  electrical   13 of 13 items passed, 2218 s
    PASS  slack        36 of 36 items passed, 2221 s
    figures: period_ns=1 setup_slack_ns=0.01331 hold_slack_ns=0.009023

Whole base run
--------------

``signoff run signoff/aalst_enc.toml -j 4 --record`` ran on the base of
the third attempt (commit 41c397c, the layout of f720f6b), at 4 jobs. It
is not ``make signoff``, which also rebuilds from a clean checkout and
runs both late changes. These groups reported, with the time of each from
the start of the run:

=============  ===============  ====================================================
Group          Result           Note
=============  ===============  ====================================================
lock, size     pass
design         pass, 14 of 14
structure      fail, 6 of 7     ten ``[[allow]]`` names for ``m_axi_rdata`` bits that
                                the coder now reads; with the allowance removed,
                                ``--only structure`` passes 7 of 7
placement      pass, 4 of 4
grid           pass, 7 of 7
bench          open, 15 of 16   workload rate 1.4385, listed
equiv          pass, 6 of 6
rtl            pass, 6 of 6     1,594 s
lvs            pass, 7 of 7     traced to the cells' pins, no deck for ASAP7
crossings      pass, 10 of 10
macros         pass, 15 of 15
electrical     pass, 13 of 13
parasitics     pass, 3 of 3
slack          pass, 36 of 36
corners        pass, 11 of 11
gatesim        fail, 22 of 24   the workload run misses its rate on both netlists
                                from every start (1.4385, as on the RTL); listed
                                since
coverage       open, 1 of 2     stops on the workload run, listed
mutants        open, 0 of 1     stops on the workload run, listed
power, ir      error            the activity run is the workload run, which fails
                                its rate goal; listed since
drc            open, 3 of 4     44 M4.S.2 markers (default seed) at SRAM pins,
                                listed; 7,642 s
antenna        not applicable   the kit has no antenna rules
=============  ===============  ====================================================

The run was stopped after about two and a half hours, before routing,
clocks, sdc, constrained, exceptions, goals, levels, faults and record
reported. The two timing audits behind clocks, sdc, constrained and
exceptions had each run single-threaded for over an hour, as in the whole
sign-off run of run record 13 (about 170 minutes). So the run has no verdict and wrote
no figures to ``runs/signoff.csv``. The sdc, constrained and exceptions
checks passed in the early run of ``make ci`` on the placed DEF of the same
RTL (23, 19 and 3 items).

Other runs, and what was not run
--------------------------------

* A clean-clone run of ``make ci`` at 08d0a10 ran every bench run in the
  simulator on the RTL of the third attempt: 11 pass and the workload run
  misses its rate as in Verilator (listed). The simulator runs of the
  patched copies (``make eco1-sim eco2-sim``) were not run.
* The hand-off views of all three revisions were rebuilt afterwards
  (integration notes).
