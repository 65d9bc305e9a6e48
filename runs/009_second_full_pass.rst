Second full pass: the 53% outline, a one-iteration route and sign-off
=====================================================================

This pass takes the same synthesis netlist (frozen RTL, 8a00402) through the
whole flow in the outline proposed from the first pass, 287.0 x 179.4 um
(core 284.84 x 177.24 um). Every stage ran with ``make`` in ``build/flow``
from the committed scripts, at four threads except the router (twelve).

Outline and placement
---------------------

With the larger core the placer's density fell to its floor of 0.60, and the
placed database passes every floorplan target (``make check-floorplan`` on the
stitched database)::

  PASS floorplan_utilization: 50.8% of 50443 um2 (limit: at most 53.0%)
  PASS floorplan_outline: 287.00 x 179.40 um, 1.60:1 (limit: 1.5:1 to 1.7:1, long side north)
  PASS floorplan_scan_hops: 46 of 13899 hops over 20 um (0.33%), longest 81.6 um (limit: under 1% of hops over 20 um)

Placement ended at +9.0 ps of setup at SS, as in the first pass. The stages
took 2 min (floorplan, scan swap, grid), 14 min (placement), 10 min (tree),
30 min (setup repair), 16 min (hold) and 7 min (global route).

Tree, repair and global route
-----------------------------

The macros are clocked 51.0 to 60.7 ps ahead of the registers' mean (282.3 ps
at FF). Setup repair on the tree started from 2,228 failing endpoints at
-216.5 ps and ended at -8.4 ps with 46 left. The hold stage inserted 7,643
buffers in three rounds and left 129 endpoints under its 15 ps margin::

  hold round 1: 4535 endpoints under 15.0 ps, 7468 buffers
  hold round 2: 287 endpoints under 15.0 ps, 171 buffers
  hold round 3: 133 endpoints under 15.0 ps, 4 buffers
  hold round 4: 129 endpoints under 15.0 ps, 0 buffers

Global route had no overflow. On its parasitics the worst setup paths run
from the bridge's ``reg_address`` register (fabric clock) to the enable of a
function-table clock gate under the crossing's one-period maximum delay.

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS (ps)
     - TNS (ns)
     - hold at FF (ps)
     - hold TNS (ns)
   * - tree, hold repaired (first pass)
     - -6.6
     - -0.01
     - -19.8
     - -0.37
   * - global route (first pass)
     - -54.2
     - -8.3
     - -17.7
     - -0.41
   * - tree, hold repaired (this pass)
     - -8.4
     - -0.07
     - -9.6
     - -0.14
   * - global route (this pass)
     - -65.7
     - -10.1
     - -10.7
     - -0.19

Detailed route
--------------

The router's first iteration took 65 minutes on twelve threads (37.7 GB at
its peak) and left nearly as many markers as at 67.8% utilization::

  [INFO DRT-0199]   Number of violations = 32671.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5 ...
  EOL                  0   1824      0    263      0    181      0     25
  Metal Spacing      148    708      0   1662      0    938      0    140
  Short                0   1896     60    476     23    739     35    151
  eolKeepOut           0  11583      0    943      0    869      0    111

That run was stopped in its first repair iteration, and the route stage was
given ``-droute_end_iter 1`` so as to end, dirty, after the first iteration.
That setting still runs the first repair iteration (the count includes it),
which reached half of the die after 46 minutes with 24,266 markers, at
42 GB. It was stopped there too, because the final views, the GDS and the
sign-off run could not have followed in the time left. The stage is back
at 64 iterations.

The markers do not come from the density of the rows, since the first pass
at 67.8% gave nearly the same count. The fill placed ahead of the router
(163,864 cells, whose decap cells carry M1 obstructions) makes little
difference as far as it was measured. Without fill, on the same database,
the initial iteration reached 30% of the die in the same time with 7,131
markers, against 7,122 with fill, and was then stopped. A 25 s profile of that run spends 15% of
its samples in ``frLayer::getMinSpacingValue`` and most of the rest in the
maze search and its cost updates, so no single net or step stands out. The
count alone is not unusual for the kit. The OpenROAD issue "asap7 cva6 runs
slower and slower in detailed routing" shows 61,502 markers after the first
iteration of that design, and 1,502 after the fifth. The run time is what
has to come down. A third run, without fill and with the supply straps on
M7 to M9 and their vias taken off (1,218 shapes), reached 30% of the die in
8 min 50 s with 7,131 markers, against 7,131 in 7 min 46 s with the straps,
so those straps are not the cause either. The next pass should look at the
router's own settings and at the pin access of the smallest cells, which the
profile cannot tell apart from the rest.

Timing ECO
----------

``flow/eco.tcl`` is written for the routed database. It extracts the
parasitics, swaps every LVT or RVT cell on a setup path short of 2 ps to its
SLVT twin (the flavours share one layout), and gives each hold miss its
delay buffers at the latest pin of its path whose setup slack at SS pays for
them, rather than at the D pin. It then removes the fill, legalizes, destroys
the wires of every net on a new or moved cell, fills again, routes globally
and runs the router. Without a routed database it was run only on the
global-routed database of the first pass, with placement parasitics and the
router left out: 42 cells swapped in the first round and none in the second,
and 957 buffers at 853 pins for 853 endpoints, with every endpoint finding a
pin that pays for its buffers, and 4,795 nets to reroute. Incremental global
routing (``global_route -start_incremental``) stopped with ``EST-0104
inconsistent parasitics state`` in that session, so the stage routes the
whole design globally again. Whether the router then keeps the untouched
nets' wires has not been seen. The stage stays outside the chain to the GDS
until it has run on a routed database.

Not run in this pass
--------------------

There is no routed database, so nothing after the route stage ran: the
final views, extraction, the GDS, ``make signoff`` with the full sign-off
run and the project's own checks on the final netlist, and the timing ECO on
a routed database. ``make check-targets`` on the global-routed database
failed as a whole because no net is routed, and met every target it
measures::

  FAIL check_targets: build/flow/5_1_grt.odb has no routed signal net
  PASS target_utilization: 53.3% of 50443 um2 (limit: 52.5% to 53.5%)
  PASS target_slvt: 13.73%, 13805 of 100556 cells (limit: at most 35% of cells)
  PASS target_hold_buffers: 3.97%, 7643 buffers, 557.2 of 14031.5 um2 (limit: under 10% of cell area)
  PASS target_scan_hops: 24 of 13899 hops over 20 um (0.17%), longest 97.1 um (limit: under 1% of hops over 20 um)

The standard cells take 14,031.5 um2 (100,556 cells) with 169 um2 of taps
and 12,640 um2 of macros, so the 287.0 x 179.4 um outline gives 53.3%, inside
the target's band of 52.5% to 53.5%.
