Leaf clustering, fanout limit and the scan inputs' hold, judged at global route
===============================================================================

The routed design of runs/012 missed three targets, each by a cell or a
tree change that the ECO stage, which keeps every wire, cannot make:

- setup -3.6 ps at SS: four endpoints behind a BUFx10 with 48 loads;
- hold -25.4 ps at FF in func mode: a tree leaf (``clkbuf_leaf_473``) whose
  sinks lie 38 um apart, with 78.8 ps of leaf delay; and -28.8 ps at SS in
  shift mode, from ``scan_in[0]`` into the first flop of chain 0;
- slew: 33 pins over 320 ps at FF, the worst on a net that a BUFx10 drives
  to 90 loads.

Each fix below was put into the flow before the route and judged at global
route (``5_1_grt_timing.rpt``, func mode, global-route parasitics), against
the same stage of runs/011 and runs/012 (setup WNS -31.6 ps, TNS -1,993 ps
at SS; hold WNS -17.1 ps at FF). Each variant ran in a folder of its own at
four threads, from the same synthesis; the build folder of runs/012 had been
lost with the machine, so every stage ran again.

Scan inputs in the hold stage (commit 25ffaf1)
----------------------------------------------

The functional constraints give ``scan_in`` only a maximum delay
(``constraints/atc_scan_held.sdc``), so the hold stage after the tree, which
reads them, never timed hold from the scan inputs. It now gives them the
tester's minimum input delay of shift mode, as the ECO stage already did.
The first hold round found 4,352 endpoints and put in 7,477 buffers (4,350
and 7,472 before); the later rounds were as before (87, 3 and 0 buffers).
Global route: setup -31.6 ps (TNS -1,996.3 ps), hold -17.1 ps (TNS
-260.0 ps), as before. This variant is the one routed below.

Fanout limit of 32 before placement repair
------------------------------------------

``set_max_fanout 32`` ahead of ``buffer_ports`` and ``repair_design`` in
``flow/place.tcl``: the repair found 600 fanout violations and put 1,416
buffers on 605 nets. At global route:

.. list-table::
   :header-rows: 1

   * - variant
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - scan inputs in the hold stage (routed below)
     - -31.6
     - -1,996.3
     - -17.1
     - -260.0
   * - and the fanout limit
     - -52.3
     - -11,101.8
     - -26.2
     - -493.7
   * - and the fanout limit and a leaf diameter of 20 um, without the scan
       inputs' change (run before the machine was replaced; logs lost)
     - -49.7
     - -8,069.7
     - -13.3
     - -525.5

The worst path with the limit runs from ``u_core.s4_op[2]`` to slice 2's
``translation[19]`` through ``place14158`` (BUFx10, 7 loads) and then
``fanout17873``, a BUFx3 that the fanout repair put in to drive 32 loads
(37.6 fF, 163.8 ps of slew, 83.4 ps of delay). The repair splits a net with
weak buffers, and the setup repair after the tree did not mend them; the
hold stage then found 4,651 endpoints in place of 4,352. A limit set this
way trades the one slow net of runs/012 for hundreds, and was dropped.

Leaf cluster diameter
---------------------

``-sink_clustering_max_diameter 20`` alone in ``flow/cts.tcl``. With its
own choice the tree builder clusters the 3,628 register-tree sinks in groups
of up to 10 within 50 um (485 clusters). Given only the diameter, it chose
groups of 30 within 20 um (164 clusters), larger leaves than before. On the
placement without the fanout limit the tree stage then stopped at its own
check: slice 2's tag macro was clocked less than 40 ps ahead of the
registers after the four rounds of tap choice. With the fanout limit as
well, the tree passed (fabric flops 9.3 ps from the core mean in shift), and
the hold miss at global route fell to -13.3 ps, but with the limit's setup
loss.

With groups of up to 10 within 20 um (``-sink_clustering_size 10
-sink_clustering_max_diameter 20``), on the placement of commit 25ffaf1 and
while the route below ran beside it, the tree stage passed (fabric flops
14.4 ps before the core mean in shift), and setup improved but hold did not:

.. list-table::
   :header-rows: 1

   * - stage
     - commit 25ffaf1
     - leaves of 10 within 20 um
   * - after the hold stage, placement parasitics
     - setup +1.2 ps; hold -18.2 ps (TNS -160.5 ps)
     - setup -12.6 ps; hold -31.3 ps (TNS -808.4 ps)
   * - hold stage, first round
     - 4,352 endpoints, 7,477 buffers
     - 4,449 endpoints, 7,827 buffers
   * - hold stage, last round
     - 132 endpoints left under 15 ps
     - 194 endpoints left under 15 ps
   * - global route
     - setup -31.6 ps (TNS -1,996.3 ps); hold -17.1 ps (TNS -260.0 ps)
     - setup -25.7 ps (TNS -1,170.7 ps); hold -43.4 ps (TNS -1,516.7 ps)

The worst hold paths of the smaller leaves are input ports
(``ats_cpl_page[50]`` and others into ``u_core.u_tracker.c1_page``), whose
budget is referred to the core registers' mean arrival (298 ps at FF here)
while their capture leaf ``clkbuf_leaf_255`` arrives at 363 ps. The hold
stage gives a D pin buffers only where its setup slack at SS pays for them,
and these inputs have little (445 ps of the 889 ps cycle is the host's), so
they stay short. The smaller leaves moved the tracker's registers later in
the tree; they do not remove the skew that sets hold, they move it. No leaf
setting was taken into the flow.

Route, ECO and final database (commit 25ffaf1)
----------------------------------------------

The flow of commit 25ffaf1 ran from synthesis to the GDS with ``make gds``
in 2 h 10 min (synthesis 19:17, GDS 21:27), with the other variants beside
it up to global route. The tree was the same as in runs/012 (fabric flops
14.0 ps from the core mean in shift). The route, at twelve threads::

  [INFO DRT-0199]   Number of violations = 26116.
  [INFO DRT-0267] cpu time = 03:31:23, elapsed time = 00:19:21, memory = 31800.69 (MB), peak = 35817.65 (MB)
  [INFO DRT-0199]   Number of violations = 2925.
  [INFO DRT-0267] cpu time = 05:54:13, elapsed time = 00:31:51, memory = 36487.66 (MB), peak = 40988.28 (MB)
  [INFO DRT-0199]   Number of violations = 1764.
  [INFO DRT-0199]   Number of violations = 31.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 13:25:34, elapsed time = 01:14:05, memory = 33925.98 (MB), peak = 40988.28 (MB)

Zero markers after five iterations (runs/012: seven), in 1 h 14 min with
the leaf variant's stages beside it for the first 55 minutes, at a peak of
41.0 GB of 47. The wire is 878,379 um with 1,094,837 vias, within 0.3% of
runs/011's.

The ECO stage swapped 269 cells to SLVT for setup in eleven rounds (the
twelfth found none) and 184 to a slower flavour for hold (148, 36, then
none), with no new cell and no net to reroute. On extracted parasitics,
func mode, before and after it:

.. list-table::
   :header-rows: 1

   * - report
     - setup at SS
     - hold at FF
   * - before the ECO (``5_3_eco_before.rpt``)
     - -31.2 ps, TNS -398.9 ps
     - -34.5 ps, TNS -117.2 ps
   * - final (``6_final_timing.rpt``)
     - -1.8 ps, TNS -6.0 ps
     - -28.9 ps, TNS -45.6 ps

The setup misses are the four ``u_install_buffer.cancel`` endpoints of
runs/012, from ``_154577_`` through ``place14317`` (BUFx10, 48 loads,
60.2 fF) and a 106.9 ps AO221x1 at the far end of that net, every cell of
the path already SLVT. The hold miss is runs/012's too: slice 2's
``translation_word[114]``, clocked at 240.8 ps at FF through the slice's
translation clock gate, which hangs on a leaf of the macro tree, into
``translation[50]``, clocked at 362.2 ps through ``clkbuf_leaf_473`` of the
register tree (78.9 ps of leaf delay). The launch is early because its gate
sits on the macro tree, and the capture late because of the long leaf; four
hold buffers already stand on the path.

Sign-off run (commit 25ffaf1)
-----------------------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=--record`` ran on that GDS
from 21:32 to 23:17, the sign-off command's own checks taking 5,033 s. Its
verdict::

  SIGNOFF FAIL atc (not signed off): 23 passed; failed: clocks, sdc, constrained; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

clocks, sdc and constrained failed only on their stale pending rows
("nothing fails under the pending row ...: remove the row"): the shift-mode
port skew, the scan ports' loads and the scan ports' input and output
delays. Those four rows are removed. The run's figures are now
runs/signoff.csv (``--record``, which renews the file and compares nothing).

.. list-table::
   :header-rows: 1

   * - check
     - runs/012 (commit 147830a, unfinished run)
     - this run (commit 25ffaf1)
   * - setup at SS, func, capture and bist
     - -3.6 ps, 4 endpoints
     - -1.8 ps, 4 endpoints, TNS -6.0 ps
   * - hold at FF
     - -25.4 ps (func, capture, bist, shift)
     - -28.9 ps in every mode (func and capture 59 endpoints, bist 37,
       shift 13, tap 5)
   * - hold at TT
     - -6.9 ps (func)
     - -10.8 ps in every mode
   * - hold at SS
     - -0.6 ps (func); -28.8 ps (shift, scan_in[0])
     - -0.4 ps (func and capture, ``inv_req_page[28]``); shift +3.3 ps
   * - slew
     - 33 pins over at FF, 7 at SS
     - none over at FF; 7 at SS in every mode (worst ``place16677/A``,
       341.3 ps)
   * - static drop
     - within 2.4% (figures lost)
     - VDD 1.50% (9.43 mV), VSS 1.25% (7.85 mV), both at the clock buffer
       of slice 0's tag macro
   * - routing, drc, lvs
     - drc and lvs pass; routing not reached
     - pass (drc on 105 of 522 windows, 60,917 markers in 17 rules that the
       check does not judge)
   * - power
     - not read
     - 52.3 mW (macros 31.5 mW)

The scan inputs' minimum delay in the hold stage removed the shift-mode miss
at SS. The project's own checks passed on the final netlist: STIL written
and its eight chains agree with the netlist trace, scan shift, reset X
check and the four BIST runs through the TAP (``NETSIM PASS``), each damaged
input of ``make netsim-broken`` failed as it must, and every target of
``make check-targets`` passed (utilization 53.3%, SLVT 16.32%, hold buffers
3.92% of cell area, longest chain 0.04% over the mean, 0.13% of hops over
20 um). ``make views`` built every view; its check is open on the same
limits of the model writer as in runs/011, with every other port within
0.72 ps of the flat run.

Open, with their attempts
-------------------------

Setup (-1.8 ps), hold (-28.9 ps at FF) and slew (7 pins at SS) stay in
signoff/pending with their causes. Each has had three attempts that missed:
swaps that keep every wire (runs/011 to runs/013), buffers with an ECO
reroute (runs/012, which did not converge in the time of a full route),
and a change before the route (the fanout limit for setup and slew, the
leaf clustering for hold, this record). The hold path's cause is now
plain: the slice's translation clock gate hangs on the macro tree, which
runs ahead of the registers by design, so its registers launch early into
registers of the register tree. Hanging the slices' clock gates on the
register tree, or balancing their branch at the tree stage as the test
clock mux is balanced, is the next fix; it was not run.

Not run or not done
-------------------

- The leaf variants and the fanout limit were judged at global route only;
  none was routed.
- The ECO reroute of hold and slew buffers was not run again.
- The STA-1111 warnings that name ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``
  do not mean that the 250407 file is read: the kit's 211120 file, the one
  that the platform configuration and ``flow/libs.tcl`` name, gives its
  library that name inside. runs/012's account of the old glob stands.
- Timed shift simulation with SDF was not run on this netlist.
