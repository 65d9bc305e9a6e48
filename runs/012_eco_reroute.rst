ECO with buffers and reroute on the fourth pass's route
======================================================

The fourth pass's route (runs/011) is kept. This run rebuilds the stages
after it: the ECO stage with its extraction in a session of its own (after
commit 7f2aab0), then with hold and slew buffers and the incremental reroute
of their nets, the final stage and the GDS. The RTL, the netlist up to the
route and the routed database are those of runs/011.

Physical checks of the ECO that keeps every wire (scripts of commit dfb7bf4)
----------------------------------------------------------------------------

With the extraction in its own session, the ECO that makes only threshold
swaps (no new wire) kept the router's patches: the final DEF holds 190,671
RECT lines, against none in commit 7f2aab0's. The sign-off command was run
on that GDS for three groups only (``--only drc,lvs`` and ``--only routing``,
so no verdict of the design):

.. list-table::
   :header-rows: 1

   * - check
     - commit 7f2aab0 (runs/011)
     - with the patches kept
   * - drc (105 of 522 windows)
     - V1.M2.EN.2 28,659, M3.S.6 1,221, M2.S.6 236, V1.S.3 6, M4.S.2 2
     - nothing judged fails, 2,438 s
   * - lvs
     - no shorts; 17 GDS wires of 3 nm missing
     - nothing fails, 469 s
   * - routing
     - first tile: 10,000 Min Area, 1,828 corner spacing
     - nothing fails, 1,179 s

Each of the three failed only on its stale pending row ("nothing fails under
the pending row"), and the rows ``atc:drc:rule/*``, ``atc:lvs:gds/wires``,
``atc:routing:rules/*`` and ``atc:routing:shorts`` are removed. The drc
check's 60,727 markers in 17 rules that it does not judge (for example
V7.M8.AUX.2 23,379, V4.M5.AUX.2 13,558) were not examined. Whether the window
of runs/010's V6 marker at (223.22, 170.38) was among the 105 drawn was not
found out: each window's GDS spans the whole die.

The router's own check (``drt::check_drc``) on the routed database
``5_2_route.odb``, in the box x 0 to 77.1 um, y 40 to 70 um, finds 26
markers (18 end-of-line keep-out, 4 metal spacing, 3 corner spacing, one
short between a macro's M4 obstruction and the wire on its ``rdata[115]``
pin), although the router ended with none; the sign-off routing check,
which reads the nets back from the GDS, passes. Those 26 were not followed
further.

Fast corner libraries
---------------------

``cell_libs`` in ``flow/setup.tcl`` reads every dated file of a library
group. The kit ships two SIMPLE RVT FF libraries, nldm_211120 and
nldm_250407; the platform configuration and sign-off read only the first,
and with both read the second's cells stood in the fast corner of every
stage. The ECO and final stages now read the dates that the platform
configuration names (``flow/libs.tcl``). The stages before the route keep
the glob, since a change of ``flow/setup.tcl`` reruns every stage; the CTS
hold repair of the fourth pass was made with the other file's RVT SIMPLE
cells.

The ECO stage with buffers
--------------------------

The stage was run with ``FLOW_ECO_REROUTE=1`` in a folder of its own, on the
routed database of runs/011, with the script of commit 147830a less its
default (equal with that variable set). Its edits:

- setup: 217 cells to SLVT in ten rounds, the eleventh finding none (the
  old limit of eight rounds stopped with 6 cells still to swap);
- slew and capacitance: ``repair_design`` with a slew margin of 15% found 12
  violations and put 12 buffers on 11 nets and resized 3 cells. With 5% it
  had found 6; sign-off found 34 pins over the limit at FF on commit 7f2aab0,
  so the repair's view of the fast corner is not sign-off's (not resolved);
- hold: 71 delay buffers at 63 pins for 69 endpoints under 5 ps at FF or SS,
  with scan_en released and scan_in at its shift minimum delay;
- legalization moved at most 14.3 um; 187 cells new, moved or resized and
  401 nets to reroute.

The reroute (``flow/eco_route.tcl``, twelve threads) stopped after 20% of its
first attempt's first iteration with DRT-1231 on
``u_core.u_pending.fifo_count[0]$_SDFF_PP0_/SE``, a pin whose cell and
neighbours the ECO did not move. The stage destroyed that pin's net
(net17949, a branch of scan_en) and routed again, as written; the second
attempt ran without that error. Its figures:

.. list-table:: ECO reroute, second attempt
   :header-rows: 1

   * - iteration
     - elapsed
     - markers
     - memory
   * - 0, at 20%
     - 7 min 47 s
     - 0
     - 30.0 GB
   * - 0, at 30%
     - 15 min 47 s
     - 1,186
     - 36.8 GB
   * - 0, end
     - 55 min 17 s
     - 3,399 (M2 metal spacing 1,306, M1 metal spacing 931, shorts 431)
     - peak 39.6 GB
   * - 1, at 20%
     - 7 min 45 s
     - 3,399
     - 39.8 GB

The router works through every region of the die in each iteration, not
only the touched nets' region, at the pace of a full route: the first
iteration took as long as the fourth pass's whole first iteration (runs/011,
64 minutes), and the second went at the same pace. With the sign-off run
still to come inside this session, the run was stopped in its second
iteration, and the stage's default stays the one that keeps every wire. The
M1 metal spacing markers (931), absent from the fourth pass's route, were
not examined.

Router memory
-------------

The router's memory grows with the share of the die done in its first
iteration (fourth pass's route: 12.0, 21.0, 27.2 ... 36.0 GB at 10% steps;
an ECO reroute: 16.9 GB at 10% and 29.0 GB at 20%). Two
allocators were tried on the same run, stopped at 20%:

.. list-table::
   :header-rows: 1

   * - allocator
     - at 10%
     - at 20%
   * - glibc, default
     - 16.9 GB (4 min 24 s)
     - 29.0 GB (9 min 23 s)
   * - jemalloc (``LD_PRELOAD``)
     - 16.0 GB (3 min 37 s)
     - 27.8 GB (7 min 15 s)
   * - glibc, ``MALLOC_ARENA_MAX=2``
     - not reached: pin access took about ten times as long, stopped
     -

So the growth is memory that the router holds, not the allocator's
fragmentation. What it holds was not found; the V1 via arrays of the rails
(4,004,438 cuts read, runs/011) remain the suspect for a future grid change.
Neither allocator setting is in the flow.

Final database and sign-off (commit 147830a)
---------------------------------------------

With the reroute off, the ECO stage of commit 147830a kept every wire: 217
cells to SLVT for setup in ten rounds (the eleventh found none) and 168 to a
slower flavour for hold, at FF and SS, with scan_en released and scan_in at
its shift minimum delay. The flow's final report
(``6_final_timing.rpt``) gave setup -3.6 ps (TNS -13.7 ps) at SS and hold
-25.4 ps (TNS -37.2 ps) at FF.

``make signoff`` ran on that GDS. The machine was shut down while its
routing check was running, so the run has no verdict, and its report, like
the rest of the build folder, was lost with the machine; the figures below
were read from its console and its timing reports while it ran.

.. list-table:: Sign-off run on commit 147830a, unfinished
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, placement, coverage, equiv,
       lvs, grid, gatesim, macros, mutants, drc, rtl, crossings, power,
       parasitics, corners
     - pass
   * - rebuilt, frozen, antenna
     - not applicable
   * - ir
     - nothing fails under its pending row: the drop is within 2.4% on both
       rails (the run's figures were lost with the machine); row removed
   * - electrical
     - capacitance and port buffers: nothing fails under their rows, rows
       removed. Slew: 33 pins over the limit at FF (worst ``_139084_/A1``,
       331.5 ps, on net16388, which BUFx10 place16388 drives to 90 loads)
       and 7 at SS (worst ``place16677/A``, 342.3 ps), in every mode
   * - slack, setup at SS
     - -3.6 ps in func, capture and bist mode: 4 endpoints
       ``u_install_buffer.cancel[0..3]`` from ``_154577_/QN``, all SLVT,
       through BUFx10 place14317 with 48 loads (58.9 fF) and a 106 ps AO221
   * - slack, hold
     - func at FF -25.4 ps (50 endpoints, slice 2 ``translation_word[114]``
       to ``translation[50]``), at TT -6.9 ps, at SS -0.6 ps
       (``ats_cpl_page[20]``); shift at SS -28.8 ps and at FF -25.4 ps
       (``scan_in[0]`` to ``u_reg_bridge.reg_wdata[17]/SI``, from -38.7 ps);
       capture and bist as func; tap at SS +18.7 ps
   * - routing, clocks, sdc, constrained, exceptions, levels, goals, faults,
       record
     - not reached before the shutdown

The worst hold path is a clock fault, not a data path: its capture leaf
``clkbuf_leaf_473`` at (196.0, 1.08) um drives a slice 2 flop at
(158.2, 9.45) um and slice 0 flops, 38 um apart, from a parent at
(159.5, 85.05) um, and the leaf's own delay is 78.8 ps. The tree builder's
sink clustering put distant sinks into one leaf. The setup path and both
slew figures are high-fanout nets that a buffer would split. Each of the
three needs a new cell and its wires, which the stage that keeps every wire
cannot give.

Rebuild of the fast corner's libraries in every stage
-----------------------------------------------------

The build folder was lost with the machine, so the whole flow ran again
from synthesis (``make gds``, four threads up to the route, twelve in it).
This time ``flow/setup.tcl`` takes ``cell_libs`` from ``flow/libs.tcl``, so
every stage reads the fast-corner files that the platform configuration
names. On a machine with no other run, the stages up to global route took
about 37 minutes by the files' times (synthesis 2, floorplan, scan swap and
grid 2, placement 6, tree 5, setup repair 14, hold 5, global route 3). The hold stage gave the same rounds as runs/011 (4,350
endpoints under 15 ps and 7,472 buffers in the first round, 87, 3 and 0
after), the same 100,866 cells, and the router met the same 2,874 markers
after its second iteration. By these counts the second FF file changed
nothing in the stages before the route; the databases were not compared
cell by cell.

The route met the same markers after every iteration as runs/011 (26,226,
2,874, 1,668, 41, 1, 1, 0), in 1 h 7 min of routing (the iterations' own
elapsed time; pin access and guides before them about 1 min) at twelve
threads with a peak of 40.1 GB; the fourth pass took 2 h 55 min on a shared
machine. The ECO stage made the same edits (217 SLVT swaps, 168 slower
flavours, no new cell), the final DEF keeps 190,671 RECT lines, and the
final report gives setup -3.6 ps (TNS -13.7 ps) at SS and hold -25.4 ps
(TNS -37.2 ps) at FF, as on commit 147830a. No sign-off run was made on
this rebuild before the landing.

Not run or not done
-------------------

- The ECO reroute was stopped in its second iteration; whether it converges,
  and the cause of its 931 M1 metal spacing markers, are not known.
- The FF view of ``repair_design`` (12 violations at a 15% margin) differs
  from sign-off's (33 pins); the cause was not found.
- The 26 markers of ``drt::check_drc`` on the routed database in one box
  were not followed.
- The sink clustering of the tree was not changed, and no run tried a
  smaller cluster diameter.
- The sign-off run on commit 147830a has no verdict, and its routing,
  clocks, sdc, constrained, exceptions, levels, goals, faults and record
  checks did not run; the project's own checks and the hand-off views were
  not run on its final database.
- CI's time on this commit was not measured.
