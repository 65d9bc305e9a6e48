Fourth pass: the last RTL changes, a spread placement, a denser grid, the test clock mux and the scan ports
===========================================================================================================

This pass puts every fix that the third pass (runs/010) gave a cause for
into one synthesis and one placement, and judges them at placement, on the
tree and at global route before the router runs. The fixes are the two RTL
changes after the freeze, the placement density, the power grid's M8
straps, global routing capacity on M2 and M3, the test input of the fabric
clock mux, the scan ports' constraints and input buffers, and fill after
routing instead of before it. The outline stays at 287.0 x 179.4 um.

RTL (commit 58b41f1)
--------------------

The register bridge copies the held address, write flag and write data into
core flops on the synchronized request, so each bit of the crossing ends in
one flop. In runs/010 the held address fanned out through two BUFx24 to 85
loads, 64 of them function-table clock-gate enables, and was the worst setup
path (-61.9 ps). The install buffer grants its oldest waiting entry through
an age matrix. With the lowest index first, one install of the ``replace``
run waited 13,624 edges for its grant. The run now offers its whole fill at
once again, and a new bench check bounds each install's wait at 160 edges::

  BENCH FAIL cycle 46496: install of func 19 page 0x4130007180b (bucket 3) had not reached the array 160 edges after its completion was taken at edge 43119

That is the check on the old arbiter. On the new RTL, all twelve runs pass,
coverage is 99.4% of lines and 99.6% of branches, and 29 of 30 mutants and
19 of 20 in control logic are caught (``make function``).

.. list-table:: Install wait in the ``replace`` run
   :header-rows: 1

   * - arbiter
     - installs
     - mean wait (edges)
     - worst wait (edges)
   * - lowest index first
     - 5,713
     - 12.4
     - 13,624
   * - oldest first
     - 5,711
     - 13.0
     - 20

Placement (commit 19ffab5)
--------------------------

The target density of global placement had a floor of 0.60. With the cells'
padded share at about 0.39 of the free rows, that packed the logic into the
north band and left the south-east and east of the core nearly empty (runs/010
picture). The router's markers in runs/010 sat over the packed rows. Of the
13,005 entries in the tile reports of that run's sign-off routing check, 86%
lie in the northern half of the die. The density is now the padded share plus ten points, with no floor.
That gave 0.49 on both netlists, and the logic now fills the east of the core
as well (``runs/layout_placed_spread.png``, the global placement of the new
netlist with its chains stitched for CI).

Global routing keeps back 70% of M2 and 50% of M3 (from 50% and 35%), since
at 0.50 it saw no overflow on M2 where the router met thousands of M2
markers. The router no longer reads fill. The 164,000 fill cells of runs/010,
whose decaps carry M1 obstructions, more than doubled its instances. Fill
without M1 shapes (fillers only, no decap) goes in after the ECO stage.

Power grid (commit 07e81e4)
---------------------------

The static drop was analysed on the routed database of runs/010 with each
instance's power from that run's sign-off ir check, less the 3.2 mW per macro
that the command then added (52.2 mW in all), fed over the M9 straps
(``make ir-estimate``). On the third pass's own grid and powers the same
analysis gave 4.58% on VDD against the sign-off check's 4.45%, so it reads a
little high. These are estimates.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - runs/010 (M8 at 50 um)
     - 3.04% (19.2 mV)
     - 2.08%
   * - M6 at 5.4 um
     - 2.67%
     -
   * - M8 at 12.5 um (chosen)
     - 1.52% (9.6 mV)
     - 1.25%
   * - M6 at 5.4 um and M8 at 12.5 um
     - 1.32%
     - 1.14%

M8 carries no signal wires, so the denser straps cost no routing track. The
worst point stays at the slice 0 tag macro's clock buffer by the south edge.
The drop maps before and after are ``runs/drop_vdd_grid_m8_50.png`` and
``runs/drop_vdd_grid_m8_12p5.png`` (white no drop, black the 2.4% limit).

Test clock mux (commit a0fb15e)
-------------------------------

In shift the core_clk pin clocks the fabric flops through the test input of
the fabric clock mux. The tree builder had hung that input on a leaf of the
register tree behind a chain of 19 delay buffers, so the fabric flops were
clocked about 430 ps after the core flops in shift. That was both the port
skew miss of ``ahb_hrdata[28]`` (431 ps, limit 250 ps) and the shift-mode
hold misses of up to -444 ps on the crossing paths (runs/010). The tree stage
now removes the chain and taps the register tree where the mux and the fabric
tree below it put the fabric flops at the core registers' mean::

  test clock mux: removed 19 buffers of the old branch
  test clock mux: fabric flops 14.0 ps from the core mean in shift (fast)

On the third pass's netlist the same step gave 5.9 ps. Gated and ungated
registers still differ by some 30 ps at FF, since the tree builder does not
balance the gate tree. The timing figures below are on propagated clocks, so
they include that difference.

Scan ports (commits cb0190e and 682a9e1)
----------------------------------------

Outside shift the tester holds ``scan_in`` and does not strobe ``scan_out``,
and the interface specification now says so. Both are bounded by one shift
cycle in func, capture, bist and tap mode, and ``scan_out`` has its 20 fF load
under ``[[timing.port]]`` in every mode. Stitching buffers each ``scan_in`` at
its pin. The early check on the stitched global placement passed sdc (49 of
49 items) and constrained (40 of 40), which the unstitched placement could not
judge before.

CI (commit 19ffab5)
-------------------

CI now stops the flow at global placement, stitches that placement in a folder
of its own for the early check and the floorplan and scan targets, and runs
beside the function checks (``make -j 2 function ci-flow``). On a loaded
machine the flow part took 17.5 minutes from the global placement, 17 of them
in the early check's sdc, constrained and exceptions.

Tree, repair and global route (commit 8d6161e)
----------------------------------------------

Synthesis of the new RTL and the stages up to global route ran with ``make``
from the placement on, in about two hours on a machine shared with other
runs. Placement ended at +6.7 ps of setup at SS on ideal clocks. The macros
are clocked 45.2 to 63.1 ps ahead of the registers' mean (293.1 ps at FF), and
the test clock mux step put the fabric flops 14.0 ps from the core mean in
shift. Setup repair on the tree started from 2,407 failing endpoints at
-218.8 ps (the pending buffer's clock-gate enables first) and ended at
+1.2 ps. The hold stage::

  hold round 1: 4350 endpoints under 15.0 ps, 7472 buffers
  hold round 2: 204 endpoints under 15.0 ps, 87 buffers
  hold round 3: 135 endpoints under 15.0 ps, 3 buffers
  hold round 4: 132 endpoints under 15.0 ps, 0 buffers

Global route reported no overflow and wrote no congestion report, with 70%
of M2 and 50% of M3 held back. A verbose rerun on the tree's database gave the
layers' use (before the repair's 13 buffers)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              342566        196180           57.27%             0 /  0 /  0
  M3              887607        404946           45.62%             0 /  0 /  0
  M4             1044559        453294           43.40%             0 /  0 /  0
  M5             1135753        244575           21.53%             0 /  0 /  0
  M6             1018360        203568           19.99%             0 /  0 /  0
  M7              965278         31815            3.30%             0 /  0 /  0
  Total          5394123       1534378           28.45%             0 /  0 /  0

Its repair found 13 slew misses and fixed them with 13 buffers. On global-route parasitics, func mode::

  setup WNS -31.6 ps TNS -1993.3 ps (slow)
  hold WNS -17.1 ps TNS -262.7 ps (fast)

against -65.7 ps and -10.7 ps on the second pass's global route (runs/009).
The worst setup paths now end in the tracker's and the install buffer's answer
registers, and no crossing is among them. The design holds 26,907 um2 of cells
and macros, 53% of the core.

The placement was decided from the layout pictures of the earlier passes and
the router's markers by half of the die (86% in the northern half in
runs/010), not from a congestion picture. After the route, ``make
congestion-map`` drew the global route's guide demand on this database
(runs/congestion_grt_m3.png: M3, blocks of 3 x 3 gcells of 0.57 um, white
empty, black at 1.5 times the capacity left by the reserve). It counts every
guide box in each gcell it covers, pin guides included, so it reads higher
than the global router's own usage (M3 0.57 of capacity on average against
the router's 45.6%), and is a picture of where the demand lies, not a count of
overflow. On M3 18.2% of the blocks are over their capacity, in a band across
the middle of the logic north of the macros; on M2 the same measure is over
capacity in 55% of the blocks, spread over all the logic.

Detailed route (commit 8d6161e)
-------------------------------

The router read 107,540 instances in place of 271,094, and 2.1 million M1
shapes in place of 2.8 million. Its initial iteration, at twelve threads::

  [INFO DRT-0199]   Number of violations = 26226.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    581      0    326      0     25      0     13      0
  EOL                  0   1090      0    120      0    154      0     16      0      3      0      3
  Metal Spacing      123    470      0   1186      0    841      0    156      0     13      0      3
  Recheck             15   3979      0   2895      0    951      0    165      0     14      0      0
  Short                0    945     31    263     13    717     26    205      3     24      1      0
  eolKeepOut           0   9528      0    481      0    739      0     81      0     18      0      9
  [INFO DRT-0267] cpu time = 10:02:25, elapsed time = 00:54:09, memory = 33210.01 (MB), peak = 36552.32 (MB)

.. list-table:: Initial iteration of the router
   :header-rows: 1

   * - pass
     - markers
     - M2 end-of-line keep-out
     - elapsed
     - CPU
     - peak memory
   * - third (runs/010)
     - 32,671
     - 11,583
     - 64 min
     - 11 h 44 min
     - 38.0 GB
   * - fourth
     - 26,226
     - 9,528
     - 54 min
     - 10 h 2 min
     - 36.6 GB

The spread placement and the router without fill took a fifth off the markers
and the run time, and little off the memory. The M2 end-of-line keep-out is
still over a third of the markers, so its cause is in pin access on M2 and
not in the density of the rows alone. The wire is 880,477 um (M2 120,319,
M3 253,082, M4 251,125, M5 125,509, M6 113,899, M7 16,542) with 1,117,897
vias. With the global router's larger reserve, M2 carries 38,000 um less
wire and M4 50,000 um more than after the third pass's initial iteration.

The first repair iteration::

  [INFO DRT-0199]   Number of violations = 2874.
  Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
  CutSpcTbl            0      0      0    142      0     40      0      9      0      5
  EOL                  0    172     21      0     30      0      2      0      4      0
  Metal Spacing       37     57    326      0     64      0     13      0      4      0
  Recheck              6    262    174      0     14      0      0      0      0      0
  Short                0     96     48      1     27      0      0      0      0      0
  eolKeepOut           0   1080     96      0    126      0      6      0     12      0
  [INFO DRT-0267] cpu time = 15:08:07, elapsed time = 01:21:32, memory = 36203.02 (MB), peak = 40754.60 (MB)

.. list-table:: First repair iteration
   :header-rows: 1

   * - pass
     - markers
     - elapsed
     - peak memory
   * - third (runs/010)
     - 5,238
     - 104 min
     - 42.3 GB
   * - fourth
     - 2,874
     - 82 min
     - 40.8 GB

After two iterations and 2 h 16 min the router had 2,874 markers left, 45%
fewer than the third pass after the same two iterations. That run was
stopped by the end of its session in the second repair iteration.

Detailed route to the end (commit 8d6161e)
------------------------------------------

The same route, from the same global-route database and at the same twelve
threads, ran again in the next session and ended with no marker. The first
two iterations gave the same counts as before (the router repeats exactly at
a pinned thread count); the machine was less loaded, so they took less time::

  [INFO DRT-0199]   Number of violations = 26226.     (iteration 0)
  [INFO DRT-0199]   Number of violations = 2874.      (iteration 1)
  [INFO DRT-0199]   Number of violations = 1668.      (iteration 2)
  [INFO DRT-0199]   Number of violations = 41.        (iteration 3)
  [INFO DRT-0199]   Number of violations = 1.         (iteration 4, guides tiles)
  [INFO DRT-0199]   Number of violations = 1.         (iteration 5, guides tiles)
  [INFO DRT-0199]   Number of violations = 0.         (iteration 6, stubborn tiles)
  [INFO DRT-0267] cpu time = 32:17:32, elapsed time = 02:54:48, memory = 33482.78 (MB), peak = 40124.12 (MB)

.. list-table:: Router iterations, fourth pass, twelve threads
   :header-rows: 1

   * - iteration
     - markers after it
     - elapsed
   * - 0 (initial)
     - 26,226
     - 41 min 44 s
   * - 1
     - 2,874
     - 69 min 43 s
   * - 2
     - 1,668
     - 40 min 21 s
   * - 3
     - 41
     - 19 min 31 s
   * - 4 to 6
     - 0
     - 2 min 56 s
   * - whole route, with pin access and guides
     - 0
     - 2 h 54 min 48 s, peak 40.1 GB

The wire is 878,419 um (M2 119,384, M3 252,151, M4 250,893, M5 125,398,
M6 114,012, M7 16,578) with 1,094,882 vias. The route fits the three hours
that a session can give it, but its peak of 40.1 GB leaves about 7 GB of the
machine's 47: what takes the memory was not found. The power grid is not
the cause by count (about 12,500 via stacks from the M2 rails to the M5
straps on each net, and 1,100 rails a net); the gcells are 0.57 um, so the
router reads 1.14 million guides.

The router reads 4,004,438 V1 shapes (DRT-0033, region query): these are
the cuts of the via arrays that join the M1 and M2 rails along their whole
length, about 1,800 a rail. They are fixed shapes in every worker of every
iteration; whether they are what takes the memory was not measured. A
sparser cut pitch between the rails is the first thing to try at the next
grid change, since it changes the grid and therefore the whole layout.

ECO stage on the routed database (commits fefcbb0 to 7f2aab0)
-------------------------------------------------------------

On the routed database, with parasitics extracted in the stage (func mode,
flow settings)::

  setup WNS -32.7 ps TNS -326.4 ps (slow)
  hold WNS -31.0 ps TNS -82.6 ps (fast)

The first version of the stage made its edits in seven minutes (205 cells to
SLVT, 5 slew buffers and 1 resize, 64 hold buffers at 60 pins, 163 cells
new, moved or resized, 350 nets to reroute) and ran the router on the
database with those nets' wires destroyed. The router kept the other nets'
wires as their initial routing, yet its first iteration reported 1,232,749
markers at 40%, most of them boxes of 18 by 36 nm on M2 and M3 of single
nets that the ECO had not touched, and had reached 42.7 GB of the machine's
47 after 18 minutes. It was stopped. Why the kept wires read as markers was
not found.

The stage now keeps every wire (flow/eco.tcl): SLVT swaps for setup as
before, and for hold each LVT or SLVT cell of a failing hold path goes to the
next slower flavour where its setup slack at SS stays above 20 ps. Buffers
and the reroute come back with FLOW_ECO_REROUTE=1. A check in the stage fails
it if any net lost its wires (seen to fail on a stand-in list of one net)::

  setup round 1: 174 cells swapped to SLVT      (rounds 2 to 8: 5, 5, 3, 3, 4, 5, 6)
  hold round 1: 60 endpoints under 5.0 ps, 130 cells swapped to a slower flavour
  hold round 2: 28 endpoints under 5.0 ps, 35 cells swapped to a slower flavour
  hold round 3: 13 endpoints under 5.0 ps, 0 cells swapped to a slower flavour
  eco: 0 cells new, moved or resized, 0 nets to reroute

The setup rounds still found cells to swap in the eighth and last round. A
trial of the stage in a build folder of its own, which also swapped the
driver of each net with a pin over the slew limit to SLVT, mended 7 of the 40
slew pins of the flow's report and left setup and hold as they were; it is
not in the stage. The
fillers went in after it (791,102 instances), so the final database has no
decap. The stage took 7 minutes and the fill 2.

Final database, flow report (commit 7f2aab0)
--------------------------------------------

The flow's report on the final database (func mode, extracted parasitics)::

  setup WNS -5.4 ps TNS -20.8 ps (slow)
  hold WNS -25.4 ps TNS -37.2 ps (fast)
  Design area 26907 um^2 53% utilization.

and 40 pins over the 320 ps slew limit (22.3 ps at most, at place16677/A and
the tracker's key_page[8] flops), none over capacitance or fanout. The worst
hold path in the stage's report before the edits runs from a translation-word
flop on slice 2's gated clock (clock at the flop 244 ps) to a translation flop
on the register tree whose leaf buffer clkbuf_leaf_473 drives 78.8 ps (clock
362 ps): the gated and ungated branches differ by 118 ps after routing, and the
path already holds four hold buffers from the tree stage. Threshold swaps
cannot give a path like this 30 ps; it needs the buffers that the reroute
would have placed, or the tree's leaf balanced. The layout picture of this
database is runs/layout_final.png (make build/flow/6_final.png).

Project checks on the final database (commit 7f2aab0)
-----------------------------------------------------

``make own-checks`` on the final netlist and database. The scan shift
through all eight chains, with the chains read from the STIL::

  chain 0: 1746 flops, 1774 shift cycles compared, 0 mismatches
  ...
  chain 7: 1745 flops, 1775 shift cycles compared, 0 mismatches

The reset X check and the BIST runs through the TAP, from the ICL and PDL::

  BIST_STATUS 0x003: done 1 pass 1 fail flags 000000000     (all nine macros pass)
  BIST_STATUS 0x011: done 1 pass 0 fail flags 000000100     (fault in slice 2's tag macro)
  BIST_STATUS 0x081: done 1 pass 0 fail flags 000100000     (fault in slice 1's translation macro)
  BIST_STATUS 0x401: done 1 pass 0 fail flags 100000000     (fault in the context macro)

each with NETSIM PASS; ``make netsim-broken`` fails each damaged input as it
must (chain length, swapped cells, wrong BIST_STATUS opcode, stuck fail flag,
undriven control output). ``make check-targets``: all targets met, with 53.3%
utilization, 16.27% SLVT cells (16,411 of 100,866), hold buffers 3.92% of
cell area (7,562), chains of 1,745 and 1,746 flops, 18 of 13,956 hops over
20 um.

Hand-off views of the final database (commit 7f2aab0)
-----------------------------------------------------

``make views`` built the GDS copy, the abstract LEF (read back: 287.000 x
179.400 um, 521 pins, pin shapes M4 115, M5 404, M9 11), the netlists, SPEF,
each mode's SDC and the Liberty models of the five modes at SS and FF.
``make views-check`` timed each model with its mode's port budgets against
the flat run::

  func_SS: OPEN 519 ports, largest difference 0.715 ps (ats_req_page[11] setup) outside 201 open port checks
  shift_FF: OPEN 519 ports, largest difference 0.716 ps (ats_req_page[11] setup) outside 45 open port checks
  tap_SS: OPEN 519 ports, largest difference 0.715 ps (ats_req_page[11] setup) outside 13 open port checks

Every port is within 0.72 ps of the flat run in all ten models apart from the
four named limits of the model writer, which stay open as in runs/010: output
hold from the latest arrival (up to 204.5 ps at SS, dma_rsp_valid), reset
recovery under a bound that ignores clock latency (up to 448.3 ps), scan_out
setup where the buffers stand up to 75 um from the pins (up to 67.1 ps), and
ahb_hwdata in shift behind the clock gate that scan_en holds open.

Sign-off run of the final database (commit 7f2aab0)
---------------------------------------------------

``signoff run signoff/atc.toml -j 13`` on the final database and GDS, in
build/signoff/atc, started at the GDS's completion (02:05) and had not ended
two hours later, when this pass had to land: its routing check was in the
second of its tiles and its ir check on VDD, and the timing checks (slack,
clocks, electrical, sdc, constrained, exceptions, corners, parasitics) and
crossings had not printed their lines. The landing stops the run, so it has
no verdict. The checks that had reported::

  PASS  lock, design, size, structure, bench, coverage, mutants, placement, equiv, gatesim, rtl, grid, power, macros
  FAIL  lvs          6 of 8 items passed
          fail gds/wires: 17 wires, vias or pins of the database are missing from the GDS: on M2 at 104.874 21.555 um, ...
          fail pending/shorts: nothing fails under the pending row atc:lvs:shorts: remove the row
  FAIL  drc          rule/V1.M2.EN.2 28659, rule/M3.S.6 1221, rule/M2.S.6 236, rule/V1.S.3 6, rule/M4.S.2 2 (105 of 522 windows)

The timing reports that the run had written, read for the worst slack of
each mode and corner (sign-off settings: 5% OCV, 10% on the macros, the
locked uncertainties; capture at FF and tap at SS had not been written)::

  func     SS setup -5.4 ps   SS hold -0.6 ps    FF setup +172.6 ps  FF hold -25.4 ps
  capture  SS setup -5.4 ps   SS hold -0.6 ps
  bist     SS setup -5.4 ps   SS hold -0.6 ps    FF setup +172.6 ps  FF hold -25.4 ps
  shift    SS setup +642.6 ps SS hold -38.7 ps   FF setup +751.3 ps  FF hold -26.5 ps
  tap                                            FF setup +751.3 ps  FF hold -25.4 ps

against -61.9 ps of setup, -14.1 ps of hold in func mode and -444 ps of hold in
shift mode in runs/010. The shift misses are no longer the crossing paths of
the test clock mux: the worst three are scan_in[0] to scan_in[2] into the
first flop of their chains, whose clock arrives up to 39 ps after the port
budget's reference, and they need delay on the scan_in branch. The func
misses at FF are the translation registers behind slice 2's gated clock
(above). Slew: 34 pins over the limit at FF and 8 at SS; capacitance: none.

The routing check of the run reads the database back from DEF, and its first
tile reported 10,000 Min Area markers (9,092 on M2) and 1,828 corner spacing
markers where the router had finished with none; the first Min Area marker is
a bare 28 x 18 nm M2 pad between a V1 and a V2. The cause was found after the
run, by writing a DEF of each database and counting the router's patches
(RECT shapes in the nets' routing)::

  router's snapshot after iteration 5 (drt_iter5.odb)   190,147
  routed database (5_2_route.odb)                       190,147
  5_2_route.odb after extract_parasitics in a session        0
  ECO stage's output (5_3_eco.odb)                           0
  final database (6_final.def)                               0

The extractor rewrites the wires of the database that it reads and drops the
patches, and the ECO stage extracted in the session that writes its edited
database. The min-area patches on stacked via pads are what the routing
check's Min Area markers, the drc's V1.M2.EN.2 markers at bare pads and
probably the 17 shapes missing from the GDS (3 nm route segments with an
extension of 0, whose patch was dropped) lack. The third pass's ECO edits
never reached its final database, which is why it had none of these markers.
The ECO stage now extracts in a session of its own (flow/eco_extract.tcl),
which writes only the SPEF. Built with it in a build folder of its own, the
final DEF holds all 190,147 patches and the stage made the same edits (same
parasitics, same swaps); that database has not yet had a sign-off run. The
first version of the stage fed its reroute the database that its extraction
had stripped, so the 1.2 million markers of that incremental route were most
likely these bare pads too; the reroute has not been tried again.

Not run or not done in this pass
--------------------------------

- No reroute after the route: the ECO's buffer edits are off, so the hold
  misses at FF, the scan_in hold misses in shift and the slew pins stay.
- The sign-off run judged the database without the router's patches; the
  extraction fix has not been judged by a sign-off run.
- What takes the router's 40 GB was not measured.
- The timed shift simulation with SDF was not run again (it did not finish at
  either corner on runs/010).
- The sign-off run did not end: no verdict, and no routing, ir, slack,
  clocks, electrical, sdc, constrained, exceptions, corners, parasitics or
  crossings line. runs/signoff.csv is not renewed.
