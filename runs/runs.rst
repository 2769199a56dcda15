Aalst-ENC runs
==============

Each row is one run of the flow. Placed rows come from ``make report`` at
the slow corner with ideal clocks, so their hold figure is the slow-corner
estimate. Routed rows come from the routed report (``make final``) with
extracted wires, setup at the slow corner and hold at the fast corner.
Cells are those of synthesis, and for routed rows also those of the routed
netlist, taps and fill left out. The 15,235 um2 of macros are not in the
area column. An area marked synthesis is the standard-cell area of the
synthesized netlist, which is the synthesis report's area less the macros
that the report counts at their Liberty area (14,906 um2); the row of
872789c gives the report's area with the macros.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage
     - Lanes
     - Cells (synthesis / layout)
     - Cell area (um2)
     - core_clk WNS / TNS (ps / ns)
     - fab_clk WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Run record
   * - 4b73484 and later
     - placed
     - 4
     - 178,987 / n/a
     - 24,472
     - -1,054 / -4,780
     - -7.2
     - +31.4
     - n/a
     - n/a
     - 1
   * - coder rework (1aca67d)
     - placed
     - 4
     - 164,297 / n/a
     - not recorded
     - -1,117 / -4,817
     - +10.5
     - +28.4
     - n/a
     - n/a
     - 2
   * - 11ed860
     - placed
     - 3
     - 127,939 / n/a
     - not recorded
     - -683 / -2,112
     - +178.2
     - +35.5
     - n/a
     - n/a
     - 4
   * - 9f4c0ff
     - placed
     - 3
     - 128,507 / n/a
     - 18,603
     - -572 / -1,083
     - +168.0
     - +30.4
     - n/a
     - n/a
     - 4
   * - 9ed38b1
     - placed
     - 3
     - 131,355 / n/a
     - 18,957
     - -557 / -982
     - +151.0
     - +30.6
     - n/a
     - n/a
     - 4
   * - 952b534 (RTL of 9ed38b1)
     - routed
     - 3
     - 131,355 / 173,469
     - 24,057
     - -385 / -750
     - +230
     - +0.9 (FF)
     - 0
     - 0
     - 8
   * - c6bb262
     - placed
     - 3
     - 126,979 / n/a
     - not recorded
     - -394 / -310
     - +146.8
     - +31.3
     - n/a
     - n/a
     - 5, 6, 7
   * - efc591e (RTL of b4a8694)
     - routed
     - 3
     - 126,979 / 167,707
     - 23,443
     - -115 / -25
     - +178
     - +0.9 (FF)
     - 1 edge, one track
     - 0
     - 9
   * - b63a05e (RTL of b4a8694)
     - whole sign-off run
     - 3
     - 126,979 / 167,707
     - 23,443
     - -101 / -16.2 (sign-off)
     - met
     - shift -89 (SS), -60 (FF)
     - n/a
     - 68 DRC markers
     - 10
   * - d416c74
     - routed
     - 3
     - 127,184 / 163,135
     - not recorded
     - -9.6 / -0.01
     - +175
     - +9.3 (FF)
     - 0
     - 0
     - 11
   * - f0542bf
     - routed
     - 3
     - 128,235 / 168,557
     - not recorded
     - +5.1 / 0
     - +76.9
     - +9.0 (FF)
     - 0
     - 0
     - 12
   * - ea77e1e
     - routed
     - 3
     - 128,235 / 167,781
     - 23,717
     - +5.1 / 0
     - +99.4
     - +8.5 (FF)
     - 0
     - 0
     - 12
   * - ba13101 (layout of ea77e1e)
     - whole sign-off run
     - 3
     - 128,235 / 167,781
     - 23,717
     - +10.0 / 0 (sign-off)
     - met
     - +8.4 (FF, both modes)
     - n/a
     - 30 DRC markers in 160 of 800 windows
     - 13
   * - 872789c
     - placed
     - 3
     - 132,636 / n/a
     - 34,339 (synthesis report, macros included)
     - -241.9 / -140.5
     - +174.9
     - +29.7
     - n/a
     - n/a
     - 17
   * - ef25735
     - placed
     - 3
     - 139,284 / n/a
     - 20,089
     - -285.2 / -282.6
     - +166.8
     - +29.6
     - n/a
     - n/a
     - 18
   * - 6313627 (stubs on unconnected macro pins)
     - routed
     - 3
     - 128,235 / 167,779
     - not recorded
     - +5.4 / 0
     - +99.2
     - +8.5 (FF)
     - 0
     - 24 M4.S.2, no M4.W.5 (default windows)
     - 15
   * - 99cd667 (clock tree)
     - routed
     - 3
     - 128,235 / 167,075
     - not recorded
     - +7.7 / 0
     - +87.2
     - +9.5 (FF)
     - 0
     - not run
     - 15
   * - c27c723 (routed slew repair)
     - routed
     - 3
     - 128,235 / 167,079
     - not recorded
     - +7.4 / 0
     - +87.2
     - +9.5 (FF)
     - 0
     - 54 and 46 M4.S.2, no M4.W.5 (seeds 2 and 3)
     - 15
   * - bc865a2
     - routed
     - 3
     - 145,641 / 188,952
     - 20,940 (synthesis)
     - -56.1 / -18.0
     - +91.1
     - +5.8 (FF)
     - 1
     - 0
     - 20
   * - b51421a
     - placed
     - 3
     - 145,641 / n/a
     - 20,940 (synthesis)
     - -229.6 / -201.2
     - +161.8
     - +26.3
     - n/a
     - n/a
     - 20
   * - b51421a
     - routed
     - 3
     - 145,641 / 185,592
     - 20,940 (synthesis)
     - +31.0 / 0
     - +119.9
     - +9.7 (FF)
     - 2
     - 0
     - 20
   * - 1cadc58 (44 scan ports)
     - routed
     - 3
     - 145,783 / 186,799
     - not recorded
     - +12.1 / 0
     - +74.9
     - +9.6 (FF)
     - not recorded
     - not run
     - 21
   * - aacb69e (kept nets)
     - routed
     - 3
     - 145,138 / 186,925
     - 20,922 (synthesis)
     - +5.8 / 0
     - +42.8
     - +9.3 (FF)
     - 0
     - not run
     - 21
   * - f720f6b (third rate attempt)
     - routed
     - 3
     - 146,779 / 191,517
     - 21,142 (synthesis)
     - +4.4 / 0
     - +19.7
     - +9.3 (FF)
     - 2
     - not run
     - 21
   * - 9a7ac7d, eco1 on f720f6b
     - routed
     - 3
     - 147,308 / n/a
     - n/a
     - +4.7 / 0
     - +19.7
     - +5.3 (FF)
     - n/a
     - not run
     - 21
   * - 9a7ac7d, eco2 on eco1
     - routed
     - 3
     - n/a
     - n/a
     - +5.2 / 0
     - +19.7
     - +5.3 (FF)
     - n/a
     - not run
     - 21
   * - 3c55d92 (synthesis under the clock-pair crossings, trial)
     - routed
     - 3
     - 140,748 / 185,428
     - not recorded
     - +5.0 / 0
     - +62.9
     - +9.1 (FF)
     - 4
     - not run
     - 22
   * - 3c55d92, eco1 on the trial base
     - routed
     - 3
     - 139,952 / n/a
     - n/a
     - -11.4 / -0.066
     - +62.8
     - +9.1 (FF)
     - n/a
     - not run
     - 22
   * - 395360d (synthesis on register lists again)
     - routed
     - 3
     - 146,779 / 191,517
     - 21,142 (synthesis)
     - +4.4 / 0
     - +19.7
     - +9.3 (FF)
     - 2
     - release run
     - 22
   * - 8a3d80f (M5 straps every 5.4 um over the logic)
     - routed
     - 3
     - 146,779 / 192,400
     - 21,142 (synthesis)
     - +5.4 / 0
     - +13.4
     - +8.7 (FF)
     - 1
     - 34 M4.S.2 (default windows)
     - 23
   * - 8a3d80f, eco1 on the base
     - routed
     - 3
     - 147,308 / n/a
     - n/a
     - +16.3 / 0
     - +15.2
     - +7.9 (FF)
     - n/a
     - not run
     - 23
   * - 8a3d80f, eco2 on eco1
     - routed
     - 3
     - 147,741 / n/a
     - n/a
     - +16.3 / 0
     - +15.1
     - +7.9 (FF)
     - n/a
     - not run
     - 23
   * - 64ffc6a (third release run, clean clone)
     - routed
     - 3
     - 146,779 / 192,400
     - 21,142 (synthesis)
     - +5.4 / 0
     - +13.4
     - +8.7 (FF)
     - not read
     - 34 M4.S.2 (default windows)
     - 24
   * - f98c7da (decap fill, fifth release run)
     - routed
     - 3
     - 146,779 / 192,400
     - 21,142 (synthesis)
     - +5.1 / 0
     - +13.1
     - +8.7 (FF)
     - not read
     - 34 M4.S.2 (default windows)
     - 25
   * - b54648c (parse mends, pins spread by the netlist)
     - routed
     - 3
     - 147,820 / 196,430
     - 21,218 (synthesis)
     - +5.0 / 0
     - +137.5
     - +9.7 (FF)
     - not read
     - not run
     - 26
   * - 3545e8a (pins from the table of f98c7da)
     - routed
     - 3
     - 147,820 / 194,696
     - 21,218 (synthesis)
     - +4.9 / 0
     - +52.9
     - +9.0 (FF)
     - 1
     - 34 M4.S.2 (base level at 52b82a5)
     - 26
   * - 3545e8a, eco1 on the base
     - routed
     - 3
     - 146,854 / n/a
     - n/a
     - +14.1 / 0
     - +52.8
     - +9.0 (FF)
     - n/a
     - 34 M4.S.2 (eco1 level at 0855bda)
     - 26, 28
   * - 3545e8a, eco2 on eco1
     - routed
     - 3
     - 147,465 / n/a
     - n/a
     - +15.2 / 0
     - +52.8
     - +9.0 (FF)
     - n/a
     - 34 M4.S.2 (eco2 level at 44f8914)
     - 26, 29
