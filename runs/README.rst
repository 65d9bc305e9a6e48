Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - first synthesis, depth 32
     - dd24aec
     - synthesis
     -
     -
     -
     -
     -
     - 15,635 um2 cells, 123,132 cells
   * - first synthesis, depth 16
     - dd24aec, depth 16
     - synthesis
     -
     -
     -
     -
     -
     - 11,706 um2 cells, 94,246 cells
   * - first placement, second run
     - 5c4e572
     - detailed placement
     - -253.5
     - -198.6
     - not timed
     - not routed
     - not routed
     - 66.0% of the core, 100,018 cells
   * - second placement
     - 97134eb
     - detailed placement
     - -209.5
     - -82.4
     - not timed
     - not routed
     - not routed
     - 65% of the core, about 96,000 cells
   * - third placement, fresh clone
     - 8a00402
     - detailed placement
     - +9.1
     - 0
     - not timed
     - not routed
     - not routed
     - 65% of the core, 95,439 cells
   * - clock tree with measured macro taps, before repair (runs/007)
     - 7a3f167
     - clock tree, restitched
     - -167.1
     - -61.6
     - about -64 (scan enable held low)
     - not routed
     - not routed
     - 68% of the core
   * - setup repair on the tree (runs/008)
     - 7a3f167
     - clock tree, setup repaired at SS
     - +11.5
     - 0
     - not timed
     - not routed
     - not routed
     - 68% of the core
   * - hold repair on the tree (runs/008)
     - bc4e5d8
     - clock tree, hold repaired at FF
     - -96.1
     - -4.6
     - -0.1
     - not routed
     - not routed
     - 67.8% of the core, 99,349 cells, hold buffers 3.4% of cell area
   * - global route (runs/008)
     - d4d52c2
     - global route, slew and capacitance repaired
     - -104.8
     - -12.9
     - -10.3
     - none
     - not routed
     - 67.8% of the core, 99,355 cells, 13,916 um2 of standard cells
   * - hold stage with its units mended, then global route (runs/008)
     - d77b1b3
     - global route, slew and capacitance repaired
     - -54.2
     - -8.3
     - -17.7
     - none
     - not routed
     - 8,552 hold buffers, 4.4% of cell area
   * - detailed route, first iteration (runs/008)
     - d4d52c2
     - detailed route, stopped after its first iteration
     - not timed
     - not timed
     - not timed
     - none
     - 33,572 markers after the first iteration
     - 829 mm of wire
   * - second outline, 287.0 x 179.4 um, global route (runs/009)
     - f3af66a
     - global route, slew and capacitance repaired
     - -65.7
     - -10.1
     - -10.7
     - none
     - not routed
     - 53.3% of the core, 100,556 cells, 14,031 um2 of standard cells
   * - second outline, detailed route (runs/009)
     - 3602bb6
     - detailed route, stopped in its second iteration
     - not timed
     - not timed
     - not timed
     - none
     - 32,671 markers after the first iteration, 24,266 at half of the second
     - 832 mm of wire
   * - second outline, detailed route without fill (runs/009)
     - 18d3997, fill left out by hand
     - detailed route, stopped at 30% of its first iteration
     - not timed
     - not timed
     - not timed
     - none
     - 7,131 markers at 30% of the first iteration, against 7,122 with fill
     - not measured
   * - second outline, detailed route without fill and without straps above M6 (runs/009)
     - 18d3997, fill and straps left out by hand
     - detailed route, stopped at 30% of its first iteration
     - not timed
     - not timed
     - not timed
     - none
     - 7,131 markers at 30% of the first iteration
     - not measured
   * - third pass, route stopped after its first repair iteration, final views, GDS and full sign-off (runs/010)
     - 4b33233 (route stage of 9a4552a, same content)
     - final database and GDS; full ``make signoff``
     - -61.9
     - -5.9
     - -14.1 (func, FF); -444 in shift mode
     - none
     - 5,238 router markers after iteration 1; 176 shorts in lvs
     - 830 mm of wire, 1,146,207 vias
   * - fourth pass, global route, on global-route parasitics (runs/011)
     - 8d6161e
     - global route
     - -31.6
     - -2.0
     - -17.1 (func, FF)
     - none
     - not routed
     - 26,907 um2 of cells and macros, 53% of the core
   * - fourth pass, detailed route (runs/011)
     - 8d6161e
     - detailed route to the end, 2 h 55 min at twelve threads, peak 40.1 GB
     - -32.7 (func, extracted, before the ECO)
     - -0.33
     - -31.0 (func, FF)
     - none
     - 0 router markers after seven iterations
     - 878 mm of wire, 1,094,882 vias
   * - fourth pass, ECO and final database, flow report (runs/011)
     - 7f2aab0
     - final database and GDS; ECO by threshold swaps only
     - -5.4
     - -0.02
     - -25.4 (func, FF)
     - none
     - not judged yet
     - 26,907 um2 of cells and macros, 53% of the core; 40 pins over the slew limit
   * - fourth pass, sign-off run, unfinished at the landing (runs/011)
     - 7f2aab0
     - sign-off run stopped by the landing, no verdict
     - -5.4 (func, capture, bist)
     - not read
     - -25.4 (func, FF); -38.7 (shift, SS)
     - none
     - lvs: 17 shapes missing from the GDS, no short; drc: V1.M2.EN.2 28,659 and others in 105 windows, from router patches that the ECO stage's extraction dropped
     - 14 checks passed, lvs and drc failed, routing and ir unfinished
   * - fourth pass's route, ECO with buffers and reroute, stopped (runs/012)
     - 147830a, ``FLOW_ECO_REROUTE=1``
     - ECO reroute stopped in its second iteration
     - not read
     - not read
     - not read
     - none
     - 3,399 router markers after the first iteration (55 min, peak 39.6 GB)
     - 187 cells new, moved or resized
   * - fourth pass's route, ECO keeping every wire, sign-off run unfinished (runs/012)
     - 147830a
     - final database and GDS; sign-off run ended by the machine's shutdown, no verdict
     - -3.6 (func, capture, bist)
     - -0.014
     - -25.4 (func, FF); -28.8 (shift, SS)
     - none
     - drc, lvs pass; routing not reached
     - 33 pins over the slew limit at FF, 7 at SS; ir within 2.4%
   * - fanout limit of 32 at placement repair, global route (runs/013)
     - 25ffaf1 with ``set_max_fanout 32`` in ``flow/place.tcl``
     - global route
     - -52.3
     - -11.1
     - -26.2 (func, FF)
     - none
     - not routed
     - 1,416 fanout buffers on 605 nets; not taken
   * - register leaves of 10 within 20 um, global route (runs/013)
     - 25ffaf1 with ``-sink_clustering_size 10 -sink_clustering_max_diameter 20``
     - global route
     - -25.7
     - -1.2
     - -43.4 (func, FF)
     - none
     - not routed
     - 7,827 hold buffers in the first round; not taken
   * - fifth rebuild, route, ECO and final database (runs/013)
     - 25ffaf1
     - final database and GDS; full ``make signoff``: SIGNOFF FAIL, slack and electrical open, clocks, sdc and constrained failed only on stale pending rows
     - -1.8 (func, capture, bist; sign-off and flow's final report)
     - -0.006
     - -28.9 (every mode, FF); -0.4 (func, SS); shift at SS +3.3
     - none
     - 0 router markers after five iterations, 1 h 14 min, peak 41.0 GB; drc, lvs, routing pass
     - 878 mm of wire, 1,094,837 vias; 7 pins over the slew limit at SS, none at FF; drop 1.50% VDD, 1.25% VSS
   * - first form of the global-route repairs, global route (runs/014)
     - 0ec99d9 with a 20 ps hold margin, on the tree of commit 25ffaf1
     - global route
     - +10.3
     - 0
     - -17.2 (func, FF)
     - none
     - not routed
     - 6,726 hold buffers in its first round; not taken
   * - clock gate branches and global-route repairs, global route (runs/014)
     - 824acee
     - global route
     - +10.1
     - 0
     - +15.0 (func, FF)
     - none
     - not routed
     - 54% utilization; 653 hold buffers at global route, 9,177 in the hold stage
   * - clock gate branches and global-route repairs, route, ECO and final database (runs/014)
     - 824acee
     - final database and GDS; full ``make signoff``: SIGNOFF FAIL, 26 passed, slack failed on one hold endpoint in shift mode and, with electrical, on stale pending rows
     - +4.7 (every mode, SS; sign-off and flow's final report)
     - 0
     - -11.4 (shift, FF, one endpoint); func +9.4 (FF); every other mode met
     - none
     - 0 router markers after seven iterations, 1 h 6 min, peak 40.2 GB; drc, lvs, routing pass
     - 880 mm of wire, 1,106,564 vias; no slew over; drop 1.50% VDD, 1.24% VSS; utilization 53.7% (target missed)
   * - shift clocking in the hold rounds, hold cells on the scan inputs, global route (runs/015)
     - 739ab90
     - global route
     - +10.5
     - 0
     - +15.0 (func, FF)
     - none
     - not routed
     - 53.3% utilization; 6,456 hold-stage cells (4,042 HB1xp67 to HB4xp67)
   * - shift clocking in the hold rounds, route, ECO and final database (runs/015)
     - 739ab90 (flow), f77b9e0 (sign-off)
     - final database and GDS; full ``make signoff``: SIGNOFF PASS, 28 passed, none open
     - +5.0 (func and capture, SS; sign-off and flow's final report)
     - 0
     - +6.7 (FF, every mode met)
     - none
     - 0 router markers after seven iterations, 1 h 17 min, peak 41.4 GB; drc, lvs, routing pass
     - 878 mm of wire, 1,093,723 vias; worst slew 318.1 ps; drop 1.49% VDD, 1.24% VSS; utilization 53.3%
   * - release run (runs/016)
     - ee2fa88 (flow of 739ab90)
     - the same final database; ``signoff run --release``: SIGNOFF PASS, 29 passed; ``make signoff``: SIGNOFF PASS, 28 passed
     - +5.0 (func and capture, SS)
     - 0
     - +6.7 (FF, every mode met)
     - none
     - drc, lvs, routing pass
     - figures as runs/015; views OPEN within 1.19 ps; output hold table of the views
   * - release 1.0.1: drop at the bumps, M9 bundles, min models, shift arcs, capture (runs/017)
     - 7721b78 (flow rebuilt from ddc3489, straps stage added)
     - final database and GDS; ``signoff run --release``: SIGNOFF PASS, 29 passed; ``make signoff``: SIGNOFF PASS, 28 passed, own checks stopped at a fault of the new gate-timing reading (fixed in 47592d2, e34e3d2, then passed), views PASS
     - +5.0 (func and capture, SS)
     - 0
     - +6.6 (FF, every mode met)
     - none
     - 0 router markers, route 1 h 12 min, peak 39.4 GB; drc, lvs, routing pass
     - drop 1.41% VDD, 1.14% VSS fed at the bumps (16 um pads); worst slew 313.6 ps; views PASS in all ten models
   * - lookup port closure bound: arbiter mend, new layout, ECO clock swap (runs/018)
     - 5451698 (RTL of b19acff)
     - final database and GDS; ``signoff run``: SIGNOFF FAIL, 27 passed, clocks failed on one clock pin at TT (61.5 ps against 60, pending); own checks and views pass
     - +4.3 (func, capture and bist, SS)
     - 0
     - +0.3 (FF, every mode met)
     - none
     - 0 router markers, route 1 h 19 min, peak 40.9 GB; drc, lvs, routing pass
     - drop 1.44% VDD, 1.16% VSS at the bumps; worst slew 313.7 ps; views PASS in all ten models
   * - clock slew at TT: cause, swaps, a leaf buffer moved by a new ECO step (runs/019)
     - b8808ee; final database of runs/018 unchanged
     - no sign-off run; swaps keeping every wire reach 60.06 ps at best; the moved buffers' reroute stopped after 1 h 56 min (DRT-1231 twice, 2,400 to 4,800 markers); the step is left off by default
     - as runs/018
     - 0
     - as runs/018
     - none
     - the ECO reroute did not converge; the default ECO stage run again gave the same edits
     - as runs/018 (utilization 53.4%)
   * - long leaves bounded in the tree stage, macro taps chosen again after legalization, new layout (runs/020)
     - 20b23e3 (RTL of b19acff)
     - final database and GDS; ``signoff run``: SIGNOFF FAIL, 27 passed, electrical failed on 15 data pins of one net at FF (328.1 ps against 320, pending); clock slew at TT met (56.3 ps); own checks and views pass
     - +3.5 (func, capture and bist, SS)
     - 0
     - +2.3 (FF, every mode met)
     - none
     - 0 router markers, route 1 h 9 min, peak 40.9 GB; drc, lvs, routing pass
     - drop 1.43% VDD, 1.18% VSS at the bumps; worst slew 328.1 ps at FF; views PASS in all ten models
   * - slew margin of global route's repair from 15% to 32%, and a second repair at the stage's end, new layout from global route (runs/021)
     - 23ec23a (RTL of b19acff, tree stage of 20b23e3)
     - final database and GDS; ``signoff run``: SIGNOFF PASS, 28 passed; own checks and views pass
     - +3.05 (func and capture, SS)
     - 0
     - +2.3 (FF, every mode met)
     - none
     - 0 router markers, route 1 h 21 min, peak 40.2 GB; drc, lvs, routing pass
     - drop 1.43% VDD, 1.18% VSS at the bumps; worst slew 265.5 ps at SS, 253.0 ps at FF; views PASS in all ten models
