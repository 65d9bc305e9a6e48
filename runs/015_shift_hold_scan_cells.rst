Shift clocking in the hold rounds, hold cells on the scan inputs
=================================================================

The sign-off run of runs/014 (commit 824acee) failed one hold endpoint in
shift mode, and ``make check-targets`` missed utilization:

- hold in shift mode: ``u_reg_bridge.acknowledge`` to
  ``u_reg_bridge.u_acknowledge_sync.stage1``, -11.4 ps at FF, -6.2 ps at TT,
  -2.1 ps at SS, one endpoint of 29,685;
- utilization 53.7% of the core on the final database, against 52.5% to
  53.5%;
- ``make views-check`` failed each of the ten models on one item, beside
  the ``scan_out`` model-limit row that no longer matched a difference.

This record fixes each at its cause. The synthesis, floorplan, placement,
scan stitching, tree and setup stages are those of commit 824acee (their
inputs did not change, and they were not run again); the hold stage and
every stage after it ran again, on commit 739ab90.

Causes
------

Hold in shift. In shift and TAP access ``test_mode`` is high and the test
clock mux puts the fabric flops on ``core_clk``, so a crossing from a core
register into the fabric becomes a path of one clock. The functional
constraints hold ``test_mode`` low and cut the mux's test input, and every
hold round of the flow (hold stage, global route, ECO) timed the functional
constraints, so none of them saw the crossing. On the global-route database
of runs/014, on placement parasitics, the endpoint read -14.4 ps at FF with
``test_mode``'s case value and the cut released (a 40 ps QN-to-D hop through
one inverter, captured 47.7 ps later through the mux and the fabric tree),
and releasing them raised the endpoints under 15 ps from 3 to 55.

Utilization. The hold stage of runs/014 put 9,177 BUFx2 in front of 4,122
endpoints: 3,474 of them were scan inputs, at 2.3 buffers each on average,
and their buffers were most of the 669 um2. A scan input's only setup check
is the 5 ns shift cycle, so it can take a slower cell. The kit's hold
buffers HB1xp67 to HB4xp67 give about 16 to 39 ps at FF (20 ps input slew,
0.72 fF, less the 5% early derate) in 0.058 to 0.102 um2, where a BUFx2
gives about 19 ps in 0.073 um2 (Liberty tables of the kit's RVT INVBUF
library at FF).

Views check. With the ``scan_out`` buffers at their pins (runs/014), the
largest difference of ``scan_out`` setup from the flat run is 1.18 ps, so
the model-limit row for it matched nothing, and the check fails a limit row
that matches no difference.

Changes
-------

- Hold stage (``flow/cts_hold.tcl``): a first round gives each scan input
  short of the 15 ps margin one hold cell, the smallest of HB1xp67 to
  HB4xp67 whose delay (15, 22, 28 and 35 ps, about 10% under the tables)
  covers the shortfall, or up to three HB4xp67 for a larger one. The BUFx2
  rounds follow as before for what is left and for every D pin.
- Global-route stage (``flow/grt.tcl``): after each pass of functional hold
  rounds (before and after the setup repair), the same rounds run again
  under shift clocking: ``test_mode``'s case value and the cut of the mux's
  test input are released, so both clocks reach the fabric flops and a
  round judges func and shift clocking together. Setup is not repaired in
  that state, since ``core_clk`` would also time the fabric's own paths at
  888.9 ps (worst setup -681 ps there).
- ECO stage (``flow/eco.tcl``): its hold swap rounds run under the same
  release.
- ``scripts/views/model_limits``: the ``scan_out`` row is removed. ``make
  views-check`` on the final database of runs/014 then gives OPEN in all
  ten models, every port within 1.18 ps outside the three remaining rows
  (commit 66c641b).
- ``make check-targets`` counts the hold buffers of the global-route and
  ECO stages too (``grt_hold``, ``eco_hold``); it had counted only the hold
  stage's (runs/014: 9,830 buffers and 5.02% of the cell area, not 9,177
  and 4.69%).

Hold stage and global route
---------------------------

Func mode with both corners loaded (setup at SS, hold at FF), from the
stage logs and reports.

.. list-table::
   :header-rows: 1

   * - stage
     - runs/014 (commit 824acee)
     - this run (commit 739ab90)
   * - hold stage, scan round
     - none
     - 3,655 scan inputs under 15 ps, 4,042 hold cells (2,113 HB1xp67,
       441 HB2xp67, 431 HB3xp67, 1,057 HB4xp67)
   * - hold stage, BUFx2 rounds
     - 4,952 endpoints, 9,064 buffers; 178, 113; 74, 0
     - 1,383 endpoints, 2,348 buffers; 139, 66; 74, 0
   * - hold stage cells
     - 9,177 BUFx2, 669.0 um2
     - 6,456 cells, about 477 um2; design area 26,843 um2 (27,035)
   * - after the hold stage, placement parasitics
     - setup -1.0 ps; hold -13.1 ps (TNS -349.7 ps)
     - the same
   * - global route, before its repairs
     - setup -33.5 ps (TNS -1,678.7 ps); hold -17.6 ps (TNS -457.5 ps)
     - setup -27.7 ps (TNS -1,592.7 ps); hold -17.8 ps (TNS -441.7 ps)
   * - functional hold rounds before setup repair
     - endpoints 478, 90, 89 / buffers 446, 1, 0; branch 167, 19
     - endpoints 477, 86 / buffers 407, 0; branch 165, 22
   * - shift-clocking hold rounds before setup repair
     - none
     - endpoints 63, 9 / buffers 56, 0; branch 8, 2
   * - setup repair
     - 633 s
     - 784 s, 505 endpoints in the 10 ps margin, 28 buffers, 307 cells
       resized (252 to another flavour), 45 pin swaps, 2 clones
   * - hold rounds after setup repair
     - endpoints 10, 0; branch 9, 1
     - endpoints 8, 0; branch 5, 0; shift clocking 0
   * - global route, end of the stage
     - setup +10.1 ps; hold +15.0 ps; no overflow
     - setup +10.5 ps; hold +15.0 ps; no overflow (no congestion report
       written at any call)
   * - utilization at global route (``scripts/check_targets.tcl``)
     - 53.7%
     - 53.3%

On the global-route database, on placement parasitics, the register
bridge's crossing reads +21.2 ps under shift clocking at FF (three
``grt_hold`` buffers after the inverter), from -14.4 ps.

Route, ECO and final database
-----------------------------

The stages after global route ran in one ``make build/flow/6_final.gds`` of
the same scripts (global route 05:49 to 06:19, routed database at 07:40,
GDS at 07:46). The route, at twelve threads::

  [INFO DRT-0199]   Number of violations = 26024.
  [INFO DRT-0199]   Number of violations = 3170.
  [INFO DRT-0199]   Number of violations = 1733.
  [INFO DRT-0199]   Number of violations = 58.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 14:06:22, elapsed time = 01:17:05, memory = 33418.53 (MB), peak = 41358.05 (MB)

Zero markers after seven iterations in 1 h 17 min (runs/014: 1 h 6 min),
878,128 um of wire and 1,093,723 vias. The peak of 41.4 GB (runs/014:
40.2 GB, runs/013: 41.0 GB) was reached in the first repair iteration,
which left 3,170 markers against runs/014's 2,747; what takes the router's
memory was not found. Light jobs ran beside the route's first minutes (a
timing script and the target check on the global-route database, two
threads each).

The ECO stage found nothing to do: no setup endpoint under its 2 ps target
and no hold endpoint under 5 ps at FF or SS, with shift clocking released
(``hold round 1: 0 endpoints``). On extracted parasitics, func mode:

.. list-table::
   :header-rows: 1

   * - report
     - runs/014 (commit 824acee)
     - this run (commit 739ab90)
   * - global route (``5_1_grt_timing.rpt``)
     - setup +10.1 ps; hold +15.0 ps
     - setup +10.5 ps; hold +15.0 ps
   * - before the ECO (``5_3_eco_before.rpt``)
     - setup -3.8 ps, TNS -14.0 ps; hold +6.3 ps
     - setup +5.0 ps; hold +6.7 ps
   * - final (``6_final_timing.rpt``)
     - setup +4.7 ps (5 SLVT swaps); hold +6.3 ps
     - setup +5.0 ps (no edit); hold +6.7 ps

Setup fell by 5.5 ps from global route to extraction here (13.9 ps in
runs/014), and hold by 8.3 ps.

Sign-off runs (commit f77b9e0)
------------------------------

First ``signoff run signoff/atc.toml --only slack -j 12 --out
build/signoff/slack`` on the final database, with the shift-mode hold row
still in ``signoff/pending`` (commit 739ab90)::

  FAIL  slack        105 of 106 items passed, 1360 s
          fail pending/hold/shift/*: nothing fails under the pending row atc:slack:hold/shift/*: remove the row

The row was removed (commit f77b9e0, ``signoff/pending`` now empty), and
``make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=--record`` ran from 08:16 on
the clean checkout of f77b9e0, the sign-off command taking 4,723 s. Its
verdict::

  SIGNOFF PASS atc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - runs/014 (commit 824acee)
     - this run (commit f77b9e0)
   * - setup at SS
     - +4.7 ps, every mode
     - +5.0 ps (func and capture; bist +12.3 ps, shift and tap +638.2 ps)
   * - hold
     - shift -11.4 ps at FF, -6.2 ps at TT, -2.1 ps at SS at one endpoint;
       every other mode met (func +9.4 ps at FF)
     - met in every mode and corner: +6.7 ps at FF, +15.7 ps at TT,
       +20.2 ps at SS (the same endpoints in every mode)
   * - the shift-mode endpoint of runs/014
     - -11.4 ps at FF
     - not among the worst (shift at FF: ``u_core.s5_tag[6]`` to
       ``u_pending.g_slot[21].slot_tag[6]``, +6.7 ps)
   * - slew
     - none over (worst 282.7 ps at SS)
     - none over; worst 318.1 ps at SS (limit 320 ps), at
       ``u_core.g_slice[1].u_slice.match[0]/SI``
   * - clock skew, port skew
     - 72.8 ps, 35.0 ps
     - 72.7 ps, 34.2 ps
   * - static drop at 52.8 mW
     - VDD 1.50%, VSS 1.24%
     - VDD 1.49% (9.41 mV), VSS 1.24% (7.81 mV), at the clock buffer of
       slice 0's tag macro
   * - cell area, wire
     - 14,263 um2, 880,122 um
     - 14,071.4 um2, 878,129 um
   * - every other class
     - pass
     - pass

``runs/signoff.csv`` is renewed from this run with ``--record``.

The project's own checks ran after the command in the same ``make
signoff``: STIL written from the final database, its eight chains
(1,746, 1,746, 1,746 and five of 1,745 cells, one lockup latch) agreeing
with the netlist trace; scan shift, the reset X check and the four BIST
runs through the TAP on the final netlist print ``NETSIM PASS``; each
damaged input of ``make netsim-broken`` failed as it must. ``make
check-targets`` met every target::

  PASS target_utilization: 53.3% of 50443 um2 (limit: 52.5% to 53.5%)
  PASS target_slvt: 16.14%, 16246 of 100632 cells (limit: at most 35% of cells)
  PASS target_hold_buffers: 3.74%, 7129 buffers, 526.0 of 14071.4 um2 (limit: under 10% of cell area)
  PASS target_scan_hops: 18 of 13956 hops over 20 um (0.13%), longest 162.1 um (limit: under 1% of hops over 20 um)

``make views`` wrote the views, and ``make views-check`` gave OPEN in all
ten models: every port within 1.19 ps of the flat run outside the three
model-limit rows (largest ``scan_out[4]`` setup at FF, 1.186 ps); the
block's derates move those slacks by up to 63.6 ps at SS and 39.2 ps at
FF.

Not run or not done
-------------------

- ``signoff run --release`` was not run on this database.
- Timed shift with SDF was not run (the SDF annotation of the net delays
  takes hours in Icarus, runs/010).
- The fanout of ``place14317`` was not split at its source in the RTL;
  setup is met without it.
- The worst slew at SS is 318.1 ps against the 320 ps limit: 1.9 ps in
  hand, on a scan input. It was not traced further.
- The shift-clocking rounds release ``test_mode`` over the whole design,
  so their setup check on a D pin includes core_clk paths through the
  fabric at 888.9 ps that no mode times; a D pin on the fabric's own paths
  may therefore be refused buffers that it could pay for. In this run the
  first shift-clocking endpoint round refused 9 D pins, all of them the
  invalidation engine's ``inv_mask`` registers of the core (setup slack
  -1.4 to 35.6 ps against 10 ps plus 30 ps a buffer), and the short-branch
  rounds after it mended them (8 and 2 buffers); the functional rounds
  before them cover the fabric's own paths.
- The hold cell delays of the scan round are estimates from the tables;
  1,383 endpoints (scan inputs among them) still took BUFx2 in the stage's
  first BUFx2 round.
