Aalst-ENC runs
==============

Each row is one run of the flow through detailed placement (``make
report``), at the slow corner with ideal clocks. No run has reached a clock
tree or routing yet, so hold is the placed estimate at the slow corner and
overflow and DRC counts do not exist. Cells are those of synthesis, area the
the placed standard-cell area without macros (15,235 um2 of macros come on top).

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage
     - Lanes
     - Cells
     - Placed cell area (um2)
     - core_clk WNS / TNS (ps / ns)
     - fab_clk WNS (ps)
     - Hold (ps)
     - Record
   * - 4b73484 and later
     - detailed placement
     - 4
     - 178,987
     - 24,472
     - -1,054 / -4,780
     - -7.2
     - +31.4
     - 01-first-synthesis
   * - coder rework (1aca67d)
     - detailed placement
     - 4
     - 164,297
     - not recorded
     - -1,117 / -4,817
     - +10.5
     - +28.4
     - 02-area-and-clock-gates
   * - 11ed860
     - detailed placement
     - 3
     - 127,939
     - not recorded
     - -683 / -2,112
     - +178.2
     - +35.5
     - 04-front-end-timing
   * - 9f4c0ff
     - detailed placement
     - 3
     - 128,507
     - 18,603
     - -572 / -1,083
     - +168.0
     - +30.4
     - 04-front-end-timing
   * - 9ed38b1
     - detailed placement
     - 3
     - 131,355
     - 18,957
     - -557 / -982
     - +151.0
     - +30.6
     - 04-front-end-timing
