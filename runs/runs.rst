Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS ps (SS)
     - TNS ps
     - hold ps (FF)
     - overflow
     - DRC
     - area um2
   * - slice trial synthesis
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 6,994 (SRAMs 3,030)
   * - slice first placement
     - slice
     - global route
     - +31.1
     - 0
     - not run
     - 62
     - not run
     - 4,341 cells + 3,112 SRAMs
   * - slice clock tree
     - slice
     - global route
     - -267.8
     - -89,228
     - -70.4
     - 1,767
     - not run
     - 4,801 cells + 3,112 SRAMs
   * - pool first placement
     - pool
     - global route
     - -166.7
     - -108,535
     - not run
     - 22,715
     - not run
     - 10,543 cells in the spine

   * - spine rework
     - pool
     - synthesis
     -
     -
     -
     -
     -
     - 14,300 (64,758 cells)
   * - pool second placement
     - pool
     - global route
     - -22.2
     - -117.8
     - not run
     - 22,432
     - not run
     - 9,761 cells in the spine
   * - slice floorplan runs 1 to 4
     - slice
     - global route
     - -1.9 (run 4, repaired)
     - -4.3
     - +1.4
     - 2,172 / 12,699 / 127,697 / 0
     - not run
     - 4,625 cells + 3,112 SRAMs
   * - slice detailed route
     - slice
     - extraction and GDS
     - -51.1
     - -764.3
     - -0.4
     - 0
     - 0 (router)
     - 4,625 cells + 3,112 SRAMs
   * - pool floorplan rework
     - pool
     - global route
     - -72.0
     - -290.2
     - not run
     - 4,042
     - not run
     - 9,750 cells in the spine
   * - pool clock tree
     - pool
     - global route (no repair)
     - -695
     - -361,685
     - -231
     - 35
     - not run
     - 9,750 cells in the spine
   * - slice sign-off, first run
     - slice
     - sign-off
     - -53.7
     - -903.5
     - +0.9
     - 0
     - 0
     - 4,625 cells + 3,112 SRAMs
   * - slice sign-off, after the ECO
     - slice
     - sign-off
     - -2.8
     - -2.8
     - +0.9
     - 0
     - 0
     - 4,625 cells + 3,112 SRAMs
   * - slice sign-off, third run
     - slice
     - sign-off
     - +15.7
     - 0
     - +3.6
     - 0
     - 0
     - 4,622 cells + 3,112 SRAMs
   * - slice sign-off, fourth run
     - slice
     - sign-off
     - +24.6
     - 0
     - +10.5
     - 0
     - 0
     - 4,642 cells + 3,112 SRAMs
   * - slice sign-off, fifth run
     - slice
     - sign-off
     - -25.8
     - -84.2
     - +8.9
     - 0
     - 0
     - 4,743 cells + 3,112 SRAMs
   * - pool clock tree, second build
     - pool
     - clock tree (repair stopped)
     - -512.5
     - -184,771
     - not run
     - not run
     - not run
     - 9,016 cells in the spine (scan netlist)
   * - slice sign-off, sixth run
     - slice
     - sign-off (SIGNOFF PASS)
     - +14.5
     - 0
     - +11.3
     - 0
     - 0
     - 4,751 cells + 3,112 SRAMs
   * - pool, third build
     - pool
     - sign-off run (FAIL)
     - -338.4
     - -422,527 (flow's extraction)
     - -15.6
     - 0
     - 2 (router), sign-off deck below
     - 10,375 cells in the spine
   * - pool, fourth build
     - pool
     - global route
     - -363.5
     - -270,986
     - -302.9
     - 1 (M6, after repair)
     - not run
     - not read
   * - slice clock tree trials
     - slice
     - clock tree (trial trees, no repair)
     -
     -
     -
     -
     -
     - latest flop 279.7 to 242.8 ps at the tree stage
   * - slice, seventh run
     - slice
     - sign-off run (FAIL by 1.4 ps of hold)
     - -0.7
     - -0.7
     - -1.4
     - 0
     - 0
     - 4,928.6 cells + 3,112 SRAMs
   * - pool, fifth run (corner fixed)
     - pool
     - global route
     - -434.4 (-191.6 after the tree)
     - -105,485
     - -279.5
     - 27
     - not run
     - spine 99.954 um wide

   * - slice, eighth run (make only)
     - slice
     - sign-off
     - +19.4 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 4,844.9 cells + 3,112 SRAMs
   * - pool, seventh run (views without the slice tree)
     - pool
     - clock tree
     - -161.6 after the tree
     - -59,631
     - -141.8 (false, at the slice outputs)
     - not run
     - not run
     - die 542.3 x 279.7 um
   * - pool, eighth run (ungated late registers)
     - pool
     - detailed route
     - -62.1 after the tree, -424.9 at global route
     - -39,264
     - -158.1
     - 176
     - see record
     - die 542.322 x 279.72 um
   * - pool, ninth run (shorter decision paths)
     - pool
     - global route
     - +0.1 after the tree, -946.8 at global route
     - -48,465
     - -0.9 after the tree, -138.4 at global route
     - 173
     - not run
     - die 544.212 x 279.72 um
   * - pool, tenth run (port registers beside the slices)
     - pool
     - see record
     - -9.8 after the tree, -78.8 at global route
     - -709
     - +2.6 after the tree, -15.7 at global route
     - 0
     - see record
     - die 544.212 x 279.72 um
   * - pool, tenth run, ECO of threshold swaps
     - pool
     - sign-off (23 passed; open on the pending rows; levels read the slice's release report)
     - -83.6 (sign-off)
     - -1,018 (sign-off)
     - -23.7 func, -84.5 shift (sign-off)
     - 0
     - routing passes
     - cells 12,246.2
   * - slice, ninth run
     - slice
     - ECO, first routed round (the first try stopped by the time-out)
     - -60.1 at global route, -63.3 routed, +22.6 after the first swaps
     - -526 at global route
     - +5.3 at global route, -0.1 after the first swaps
     - 0
     - 0 (router)
     - die 215.892 x 64.8 um
   * - pool, eleventh run (views without wires, stopped)
     - pool
     - clock tree
     - -100.6 after the tree's first repair
     - -65,869
     - -87.5 before repair, on corrected views
     - not run
     - not run
     - die 542.862 x 279.72 um
   * - pool, eleventh run (corrected views)
     - pool
     - clock tree (stopped in the hold repair)
     - -123.2 before repair
     - -88,292
     - see record
     - not run
     - not run
     - die 542.862 x 279.72 um
   * - slice, ninth run (signed off)
     - slice
     - sign-off: SIGNOFF PASS, 29 passed
     - +31.0 (sign-off)
     - 0
     - +1.7 at FF (sign-off)
     - 0
     - 0
     - die 215.892 x 64.8 um (13,989.8 um2)
   * - pool, twelfth run (the eleventh's tree)
     - pool
     - sign-off after the detailed route and the ECO: SIGNOFF FAIL, 24 passed, open on slack, IR and goals
     - -45.2 (sign-off; -107.5 at global route after the hold repairs, -46.8 after the removal of 8 hold cells)
     - -1,860
     - -58.6 at FF (sign-off)
     - 0 (global route)
     - 0
     - die 542.862 x 279.72 um
   * - pool, thirteenth run (trial: AXI divider cells SLVT, on the twelfth's placement)
     - pool
     - global route with hold delay cells at the missing pins; detailed route stopped at its four-hour time-out (96 violations, twelfth iteration)
     - +0.6 (global route, after 75 hold cells; -33.5 before them)
     -
     - +4.0 at FF (global route)
     - 0 (global route)
     - not run
     - die 542.862 x 279.72 um
   * - pool, fourteenth run (dense grid, reset fixes, hold cells at global route)
     - pool
     - clock tree, its setup repair; stopped
     - -295.4 (tree, after its bounded repair; -81.5 at placement)
     - -318,550
     - not run
     - not run
     - not run
     - die 543.402 x 279.72 um
   * - pool, fifteenth run (grant copy without reset, flop pull, AXI tap buffer)
     - pool
     - global route with the hold ECO's cells; detailed route not started
     - -22.1 (global route; +0.12 at placement, -7.3 after the tree)
     - -151
     - -19.5 at FF (global route)
     - 0 (global route)
     - not run
     - die 543.510 x 279.720 um
   * - pool, sixteenth run (spine enable and balance fixes, AXI tap moved with the root line)
     - pool
     - global route with the hold ECO's cells, run again with the tap fix; detailed route at 711 violations after sixteen iterations, not finished
     - -25.1 (global route; -86.2 with the tap left upstream; +0.55 at placement, -13.1 after the tree)
     - -470
     - -13.4 at FF after its repair (global route), 159 delay cells then
     - 0 (global route)
     - not run
     - die 542.970 x 279.720 um
   * - slice, tenth run (rebuilt on a new machine, signed off)
     - slice
     - sign-off: SIGNOFF PASS, 29 passed
     - +23.8 (sign-off; -60.1 at global route, as in the ninth run)
     - 0
     - +4.3 at FF (sign-off)
     - 0
     - 0
     - die 215.892 x 64.8 um (13,989.8 um2)
   * - pool, seventeenth run (core copy of ENABLE and SIDE, density limit over the channel's mouth)
     - pool
     - global route with the hold ECO's cells; detailed route at 951 violations after twenty-one iterations, not finished
     - -18.9 (global route; -11.9 at placement, -29.6 after the tree)
     - -56
     - -5.0 at FF before 148 delay cells (global route)
     - 0 (global route)
     - not run
     - die 543.888 x 279.720 um (152,136.4 um2)
   * - pool, eighteenth run (enable looked up ahead, density limit on the band below the bank columns)
     - pool
     - GDS and sign-off (FAIL): detailed route ended after its 40th iteration at 3 violations, ECO of 381 threshold swaps
     - -110.6 (sign-off; -16.4 at global route by a probe, +0.1 at placement, -74.5 after the tree)
     - -35,260 (sign-off)
     - -31.3 at FF (sign-off), after 340 delay cells
     - 0 (global route)
     - 3 router markers (one M2 short)
     - die 543.780 x 279.720 um (152,106.1 um2)
   * - pool, nineteenth run (counted staged words, clock balance by the slices' mean)
     - pool
     - global route with the hold ECO's 115 cells (second start; the first stopped for memory)
     - -27.2 (global route after its repairs; -60.2 before them, +0.0 at placement, -53.1 after the tree)
     - -44 (global route)
     - -15.1 at FF before 115 delay cells (global route)
     - 0 (global route, 17.47%)
     - not run
     - die 543.078 x 279.720 um (151,909.8 um2)

Records: ``slice_trial_synthesis.rst``, ``slice_clock_tree.rst``, ``spine_area.rst``, ``slice_first_placement.rst``,
``pool_first_placement.rst``, ``pool_second_placement.rst``, ``pool_bench.rst``, ``slice_route.rst``,
``pool_clock_and_route.rst``, ``slice_signoff.rst``, ``pool_clock_tree_second.rst``, ``slice_sixth_run.rst``, ``pool_third_build.rst``, ``pool_fourth_build.rst``, ``slice_clock_trials.rst``, ``slice_seventh_run.rst``, ``slice_eighth_run.rst``, ``pool_seventh_to_ninth_runs.rst``, ``pool_tenth_run.rst``, ``slice_ninth_run.rst``, ``pool_eleventh_run.rst``, ``pool_twelfth_run.rst``, ``pool_thirteenth_run.rst``, ``pool_grid_study.rst``, ``pool_fourteenth_run.rst``, ``pool_fifteenth_run.rst``, ``slice_tenth_run.rst``, ``pool_sixteenth_run.rst``, ``pool_seventeenth_run.rst``, ``pool_ingress_seeds.rst``, ``pool_eighteenth_run.rst``, ``pool_nineteenth_run.rst``, ``release_1_0.rst``. Sign-off's own figures are in ``signoff.csv``. Timing figures come from
placement with ideal clocks and typical-only SRAM views, and are estimates.
