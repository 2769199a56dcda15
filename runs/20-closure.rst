Setup closure of the selection-key design
=========================================

These runs take the routed database of the selection-key RTL (merge
bc865a2, 145,641 synthesized cells) from a core_clk miss of -56.1 ps at SS
to a routed slack of +31.0 ps, with flow changes only. Each run of
``make final THREADS=8`` was judged at the tree and at global route before
its detailed route was read.

Causes
------

The worst paths ran from the selector's parse position
(``u_selector.resolved``) through the insert decision into the restart of
every search entry. ``report_failing_paths`` on the routed database showed
where the time of each failing path went. Of the 926 failing endpoints, 511
were the entry start registers (``entry_start``) and 32 the enables of their
clock gates (``gen_entry[*].u_start_gate.u_icg/ENA``).

* Clock gate skew. The tree clocks a gate about 75 ps ahead of the
  registers behind it, and the ICG enable setup is 64 to 71 ps at SS, so a
  start gate paid 86 to 107 ps of skew and about 67 ps of setup where a
  register pays 25 ps and 30 ps. The paths from the start registers had
  +371 ps, and hold into them +144 ps at FF, so their clock could move.
* Repair settings. Setup repair at the tree and on the routed wires
  stopped with 26,000 um2 of the core free, because at the default price a
  1% gain of the period was worth only 2% of area (RSZ-9933). The routed
  repair then changed 177 cells and left 925 endpoints.
* Threshold voltage. The layout kept SLVT cells out of every repair,
  although synthesis left only 11.7% of the cells SLVT against a limit of
  32%.
* Placement. The start gates and their registers stand at x = 221 to 236 um
  beside the head table, while ``resolved`` stands at 180 to 214 um and the
  entry hashes that the restart compares at (157 to 171, 170 to 196) um.
  The failing gate paths were 165 to 205 um long for 55 to 106 um of
  distance, with 60 to 120 ps of wire against 20 to 37 ps for the best
  wires. No placement change was tried, because the fixes above closed the
  paths.
* Floorplan. The floorplan sized the die from the synthesized area, so the
  grown RTL had given a die of 402.84 x 201.42 um, outside the outline that
  the specification fixes at 390.42 x 195.21 um.

::

    Startpoint: u_front_end.u_selector.resolved[5]$_SDFF_PP0_
    Endpoint: u_front_end.u_selector.gen_entry[17].u_start_gate.u_icg
                          397.7  397.7   clock network delay (propagated)
                          277.9 1277.9   clock network delay (propagated)
                          -63.9 1206.0   library setup time
                                 -56.1   slack (VIOLATED)

Fixes
-----

=========  ==================================================================
Commit     Change
=========  ==================================================================
83b3e27    The floorplan takes the fixed outline (390.42 x 195.21 um). The
           starting utilization is then 49.1%.
77643b8    Setup repair from the clock tree on may use SLVT cells, while
           placement keeps them out. Repair prices 1% of the period at 20%
           of cell area (``set_opt_config -area_per_period``).
4891a6b    After the tree, each clock gate whose enable misses setup gets a
           BUFx2 in front of its clock pin, one a round, while its registers
           stay within 40 ps of the mean register arrival and the paths from
           them keep 20 ps. 44 gates took 73 buffers.
b51421a    An SRAM clock pin still late after the feed rounds is driven from
           beside its feed by a BUFx16f, kept only where the pin comes
           closer. It stayed on three pins.
=========  ==================================================================

Results
-------

The before column is the fresh run of bc865a2 on the 402.84 x 201.42 um die.
The after column is the run of b51421a in the fixed outline. Setup is at SS
and hold at FF. The tree and global-route rows use estimated wires.

=====================================  ===============  ===============
Figure                                 bc865a2          b51421a
=====================================  ===============  ===============
die (um)                               402.84 x 201.42  390.42 x 195.21
placed core_clk WNS / TNS (ps / ns)    not run          -229.6 / -201.2
tree, before repair, WNS (ps)          -266.8           -254.6
tree, core_clk WNS / failing           -67.5 / 892      +27.6 / 0
tree, hold FF (ps)                     +4.1             +4.4
global route, core_clk WNS / failing   -114.0 / 1,253   -7.3 / 10
global route overflow (gcells)         1                2
routed core_clk WNS, SS (ps)           -56.1            +31.0
routed core_clk TNS, SS (ps)           -17,986          0
routed failing endpoints, SS           926              0
routed core_clk hold, FF (ps)          +5.8             +9.7
routed core_clk hold, SS (ps)          +19.8            +15.5
routed fab_clk WNS, SS (ps)            +91.1            +119.9
routed fab_clk hold, FF (ps)           +13.5            +13.8
routed cells (fill left out)           188,952          185,592
SLVT share, routed netlist             not run          14.7%
router / antenna violations            0 / 0            0 / 0
=====================================  ===============  ===============

The worst routed setup path is now a dispatch bus register::

    Startpoint: u_front_end.u_selector.pick_position[6]$_SDFF_PP0_
    Endpoint: u_front_end.u_selector.gen_dispatch[1].bus_start_out[15]$_DFF_P_
                                  31.0   slack (MET)

Two runs between these are not in the table. The first gate delay took the
register window from arrivals of both corners and moved 601 registers up to
86 ps past the mean (routed +21.0 ps), which the clock tree check failed. The
run of 4891a6b, without the SRAM buffer change, ended at +11.8 ps routed and
+9.9 ps hold at FF. The same placement thus ended 19 ps apart after two
small changes of the tree, so the last tens of picoseconds are within the
spread of the router and repair.

Sign-off
--------

``make gds`` merged the final DEF in 2 minutes 46 seconds. ``signoff run
signoff/aalst_enc.toml --only slack,electrical -j 4 --out build/so-slack``
on that GDS and DEF took 36 minutes and passed both groups::

    PASS  electrical   13 of 13 items passed, 2169 s
    PASS  slack        36 of 36 items passed, 2172 s
    figures: period_ns=1 setup_slack_ns=0.032926 hold_slack_ns=0.00934
    SIGNOFF PARTIAL aalst_enc (not signed off): 2 passed

Sign-off's worst setup slack (+32.9 ps) is within 2 ps of the flow's, and
its worst hold slack (+9.3 ps) within 0.4 ps. Paths through the SRAMs are
estimates, since their timing views are typical only.

Checks
------

====================================  =========================================
Check                                 Result on b51421a
====================================  =========================================
``make check-clock-tree``             fails: ``u_token_spill.u_stage_mem0``
                                      clock pin +59.1 ps from the register
                                      mean (limit 50 ps); registers 386 to
                                      442 ps against a mean of 398.7 ps
``make check-floorplan``              fails: starting utilization 49.1%
                                      (target 46%), and each of the 38 core
                                      chains holds 716 flops (limit 700)
``make check-floorplan-routed``       fails: the 38 core chains of 716 flops
``make check-cells``                  fails: starting utilization 49.1%;
                                      SLVT 14.7% of the routed cells passes
====================================  =========================================

The chain lengths and the starting utilization follow from the RTL alone.
The present RTL has 28,445 scan flops, of which 27,182 are on core_clk, on
the 38 core chains that the ports allow. The synthesized area of 20,940 um2
plus 15,235 um2 of macros fills 49.1% of the fixed core. These misses were
already in the RTL of bc865a2. On the 402.84 um die the starting utilization
had read 46%. The SRAM pin was also late on the whole run of ba13101
(+69.8 ps). Its gate's own tree arrives late there, and a larger buffer
beside the feed did not bring it closer.

Not run
-------

* No ECO stage on the routed database was needed, so none was written.
* Overflow is 2 gcells at global route against 0 asked for, within the
  flow's limit of 2. The detailed route ended with 0 violations.
* Placement changes (regions, timing-driven net weights) were not tried.
* Equivalence, the bench in the simulator, gate-level simulation, DRC, LVS,
  drop and the other sign-off groups were not run on this database. The
  RTL check stays open as before.
* The effect of each fix alone was not measured. The repair, threshold and
  gate changes went in together in the first run, the fixed outline in the
  second and the SRAM buffer in the fourth.
