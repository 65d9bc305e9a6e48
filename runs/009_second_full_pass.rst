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

The first repair iteration reached 10% in 6.5 minutes, so it would have run
about an hour, and the one after it as long. The density of the rows is
therefore not the main cause. What the two passes share, and the stock flow
of the kit does not, is the fill placed before routing: 163,864 cells, whose
decap cells carry M1 obstructions. Whether that is the cause has not been
tested. It is the first thing to try in the next pass, with fill after the
route as the kit's flow does it. The run was
stopped, and the route stage now ends after its first iteration
(``-droute_end_iter 1``), so this pass is dirty by design.
