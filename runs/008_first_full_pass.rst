First full pass: repair after the tree, global and detailed route
=================================================================

This run takes the third placement (runs/006) through scan stitching, the
clock tree (runs/007), setup and hold repair, global and detailed routing,
fill and the final views. Every stage ran in ``build/flow`` from the committed
scripts, each restarting from the database of the stage before it.

Setup repair
------------

With the slow corner alone loaded, ``repair_timing -setup`` on the restitched
tree started from 2,800 failing endpoints and ended with none::

     0* | ... |  -167.081 |  -28697.3 |  -61581.7 |  2800 | u_core.u_pending.g_slot\[16\].u_gate.u_icg/ENA
  final | ... |    11.489 |  -13058.6 |       0.0 |     0 |
  [INFO RSZ-0051] Resized 923 instances: 148 up, 0 up match, 0 down, 775 VT

It took 29 minutes, mostly in moves of LVT cells to SLVT.

Hold repair
-----------

``repair_timing -hold`` found 4,866 endpoints with the scan enable released
(worst -110 ps at an SI pin). It recomputes the worst slack after every
buffer, and its first pass had not ended after 30 minutes, so it was
stopped. The tree stage now inserts BUFx2 buffers in front of each endpoint
short of 15 ps at FF, up to four a round, bounded on D pins by their setup
slack, and times the design once a round::

  hold round 1: 1575 endpoints under 15.0 ps, 6300 buffers
  hold round 2: 68 endpoints under 15.0 ps, 272 buffers
  hold round 3: 0 endpoints under 15.0 ps, 0 buffers

Hold at FF then read -0.1 ps, and the 6,572 buffers are 3.4% of the cell
area. Setup at SS fell from +11.5 ps to -96.1 ps (TNS -4.6 ns). The worst
paths run from the S4 operation register through eight hold buffers into the
translation capture flops of slice 0, whose D pins also take the macro's read
data.

The cause was in the script. OpenSTA's ``get_property`` gives slacks in the
session's units (ps), and ``find_timing_paths -slack_max`` takes them so, but
the stage converted both as if they were seconds. The margin was therefore
0 ps instead of 15, every failing endpoint got the full four buffers, and the
bound by setup slack never acted. With the units mended (commit after
d4d52c2), the same stage on the same setup-repaired database gave::

  hold round 1: 4872 endpoints under 15.0 ps, 8308 buffers
  hold round 2: 395 endpoints under 15.0 ps, 243 buffers
  hold round 3: 264 endpoints under 15.0 ps, 1 buffers
  hold round 4: 263 endpoints under 15.0 ps, 0 buffers

.. list-table::
   :header-rows: 1

   * - hold stage
     - setup at SS
     - hold at FF
     - hold buffers
   * - as first run (bc4e5d8)
     - -96.1 ps, TNS -4.6 ns
     - -0.1 ps
     - 6,572, 3.4% of cell area
   * - units mended
     - -6.6 ps, TNS -8.5 ps
     - -19.8 ps, TNS -0.37 ns
     - 8,552, 4.4% of cell area

The 263 endpoints left are D pins whose setup slack does not pay for another
buffer. Their short path comes in through a select or enable while the long
one comes from a macro, so a buffer belongs on the short branch and not at
the pin. That is left for the next run. Global route of that database gave
setup -54.2 ps (TNS -8.3 ns) and hold -17.7 ps (TNS -0.41 ns) on global-route
parasitics, against -104.8 ps and -10.3 ps from the first hold stage. The
detailed route below still comes from the first hold stage.

Global route
------------

Global route (M2 to M7, M2 derated by 0.50, M3 by 0.35, the rest by 0.20) ran
without overflow in about five minutes. A separate ``pin_access`` step before
it had taken 18 minutes and was dropped. ``repair_timing -hold`` on
global-route parasitics reroutes the dirty nets after every buffer
(``updateDirtyRoutes`` under ``repairEndHold`` in a stack sample) and was
stopped, so the route stage repairs only slew and capacitance. On
global-route parasitics setup read -104.8 ps (TNS -12.9 ns) and hold -10.3 ps
(TNS -0.36 ns), with three scan output buffers over the slew limit by up to
12 ps.

Fill
----

``filler_placement`` with the RVT fill cells alone stopped with
``DPL-0050 No fillers found for LVTN``, since each flavour has its own
implant. Every flavour's fill is offered now.

Detailed route
--------------

The router (8 threads, M2 to M7, on the database of the first hold stage)
took 1 h 48 min and 31 GB for its first iteration, and ended it with 33,572
markers, two thirds of them on M2::

  [INFO DRT-0199]   Number of violations = 33572.
  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5 ...
  EOL                  0      0   1851      0    244      0    198      0     15
  Metal Spacing      116      0    706      0   1762      0    933      0    185
  Short                0      1   1895     58    549     23    708     58    253
  eolKeepOut           0      0  11502      0    845      0    913      0    102
  Total wire length = 829183 um.

The later iterations did not finish before the session ended, so their result
is not known. At 67.8% utilization with about 100,000 cells the M2 pin access
is crowded. The outline proposed for 53% gives about 28% more area, which is
the main remedy, and M2 can be derated further in global route.

Own scripts on the tree netlist
-------------------------------

``make netsim`` on the netlist written from the tree database (first hold
stage, with its 6,572 hold buffers) passed all three simulations in 4.5
minutes: the chain trace found eight chains of 1,739, 1,739 and six of 1,738
flops with one lockup latch, each shifted 1,755 or 1,756 cycles without a
mismatch; no control output was unknown after reset; BIST through the TAP
passed, and the bridge in the slice 2 tag macro read back
``BIST_STATUS 0x011 ... fail flags 000000100``. ``make check-targets`` on the
same database passed every target but utilization (67.8%) and the routing
precondition, since it holds no routed net.

Not run in this pass
--------------------

The detailed route had not finished when this record was written, so there
is no routed or filled database, no GDS, no run of ``make signoff`` and no
extracted timing. The final netlist checks of the sign-off command (gatesim,
equivalence, structure, crossings) were run with the database of an earlier
stage in place of the final one: gatesim (24 of 24 items, on the synthesis
netlist and that of the setup-repaired tree), equivalence (6 of 6) and
structure (7 of 7, with the listed unused ports) on the setup-repaired tree,
and crossings (every mode) on the restitched tree.
