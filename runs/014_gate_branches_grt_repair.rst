Clock gate branches, repair on global-route parasitics, one route
===================================================================

The routed design of runs/013 (commit 25ffaf1) missed three targets, and
each rested on the ECO stage's swaps with nothing in hand, because the flow
repaired nothing on global-route parasitics:

- hold -28.9 ps at FF: slice 2's translation registers, clocked early
  through their clock gate, into registers behind a late leaf of the
  register tree;
- setup -1.8 ps at SS: the install buffer's ``cancel`` bits at the far end
  of a BUFx10 net with 48 loads;
- slew: 7 pins over 320 ps at SS.

This record puts a fix at each cause into the flow before the route,
judges the whole at global route, and routes once. The synthesis, floorplan
and placement are those of commit 25ffaf1 (their inputs did not change; the
stages were not run again), and every stage from the scan stitching on ran
again.

Causes, read on the database of runs/013
----------------------------------------

Clock gates. The tree builder puts the 465 clock gates on a tree of their
own, its tree "for macros" (``CTS-0011``: 465 sinks), and the 3,628
ungated registers on the register tree. A script read each gate's registers
on the tree stage's database of runs/013, at FF on placement parasitics:
their mean arrival lay from 23.9 ps before to 30.3 ps after the mean of all
registers, and the slices' translation and hold gates were among the
earliest (slice 2's translation gate -24 ps, slice 3's hold gate -23 ps).

Hold loss from global route to extraction. Endpoint by endpoint, on the
global-route database (global-route parasitics) and on the routed database
with the ECO stage's extraction, 18,180 endpoints under 40 ps of hold
slack in both: extraction read hold worse than global route by a median
of 1.9 ps, 5.7 ps at the 95th percentile, 12.0 ps at the 99th and 20.8 ps
at the 99.9th. Of the 37 endpoints that failed on extracted parasitics, 2
had more than 10 ps at global route; the rest failed at global route
already, where nothing repaired them. Setup read +1.2 ps after the hold
stage on placement parasitics, -31.6 ps at global route and -31.2 ps on
extracted parasitics: setup was lost between placement and global route,
and not in the route.

Slew. All 7 pins lie on one net, ``u_core.s5_page[8]``, which an INVx1
(``_085236_``) drives to six loads: ``place16677``, the ``key_page[8]``
registers of tracker keys 12 to 15 and ``_143127_``. The net was under the
limit when repair_design last saw it, at global route without margin.

Setup. ``place14317`` (BUFx10, 48 loads) is the end of a buffer tree from
``_154577_``, an unnamed scan flop of the tracker clocked with
``done_tail`` and ``done_order``; its loads include the install buffer's
``cancel`` logic. The register was not traced to its RTL signal here, and
no register copies were made (see "Not run or not done").

Changes (commits 0ec99d9 and 824acee)
------------------------------------------

Tree stage (``flow/cts.tcl``). Each clock gate's registers are found
through the buffers of its own tree, and their mean arrival at FF is
compared with the mean of the ungated registers. A gate more than 8 ps early
gets BUFx4 clock buffers in front of its clock pin, one for each 10 ps and
at most two a round, in up to four rounds. A late gate is reported by name
and left: moving a late gate's clock pin up one level of the tree, tried
first, put long wires on the upper nets and made the late gates later (up
to 48.4 ps), and its mix of database edits and ``insert_buffer`` stopped
the estimator (``EST-0104``). Measuring against the mean of all registers,
also tried first, chased the mean: each round's delays raised it, and 209
gates took 307 buffers. The stage now prints its checked figures in its
log: each macro's advance, the fabric flops' offset in shift and the gate
spread.

Global-route stage (``flow/grt.tcl``):

- repair_design with a slew margin of 15% and a capacitance margin of 10%,
  both corners loaded;
- hold rounds on global-route parasitics with a 15 ps margin, from the
  measured loss above: first at the endpoints, where a D pin's setup slack
  at SS less 10 ps pays for its buffers, then on the short branch, where
  the buffers go in front of the first cell input on the endpoint's
  shortest path whose setup slack pays for them all. The buffers are
  planned on global-route parasitics and inserted on placement parasitics,
  since with global-route parasitics active every ``insert_buffer``
  rerouted the dirty nets (FastRoute rebuilt its grid each time, seen in a
  stack trace) and the first round had not ended after 11 minutes. Each
  round ends with one incremental global route;
- setup repair with a margin of 10 ps, bounded at 600 moves;
- the hold rounds again after the setup repair.

Scan stitching (``flow/scan_chains.tcl``): each ``scan_out`` buffer stands
inside the core next to its pin, not beside the chain's last flop.

The hold buffer round of the hold stage moved into ``flow/timing.tcl``,
where both stages call it; it now decides every count on the timing before
its first buffer.

Trials at global route
----------------------

Every figure here is func mode with both corners loaded (setup at SS, hold
at FF), from the stage reports (``4_cts_timing.rpt``, ``5_1_grt_timing.rpt``
and ``5_1_grt_before_repair.rpt``, written before the hold and setup rounds
of the global-route stage).

The tree stage of the committed flow (commit 0ec99d9 and after) balanced
the gates in three rounds: 97 gates took 167 buffers, and the gated
registers' means went from -20.5 to +21.6 ps of the ungated registers' mean
to -7.9 to +21.6 ps, with 127 gates late by more than 8 ps. At the end of
the stage, after the macro taps and the test clock mux, they spread from
-7.7 to +37.5 ps. The stage's checks, from its log: the macros 48.4 to
70.7 ps ahead of the registers' mean at FF (301.5 ps), the fabric flops
8.3 ps from the core mean in shift.

.. list-table::
   :header-rows: 1

   * - stage
     - runs/013 (commit 25ffaf1)
     - this flow
   * - setup stage, end (slow corner alone)
     - +1.2 ps
     - +10.2 ps
   * - hold stage, first round
     - 4,352 endpoints under 15 ps, 7,477 buffers
     - 4,952 endpoints, 9,064 buffers
   * - after the hold stage, placement parasitics
     - setup +1.2 ps; hold -18.2 ps (TNS -160.5 ps)
     - setup -1.0 ps; hold -13.1 ps (TNS -349.7 ps)
   * - global route, before its repairs
     - setup -31.6 ps (TNS -1,996.3 ps); hold -17.1 ps (TNS -260.0 ps)
     - setup -33.5 ps (TNS -1,678.7 ps); hold -17.6 ps (TNS -457.5 ps)
   * - global route, end of the stage
     - as above (no repair)
     - setup +10.1 ps (TNS 0); hold +15.0 ps (TNS 0); no slew or
       capacitance violator; 54% utilization (27,098 um2)

With the gates balanced, the worst hold endpoint at global route before
the stage's repairs was no longer slice 2's ``translation[50]`` but
``u_tracker.c1_page[50]``, at about the same slack, fed from the
port ``ats_cpl_page[50]`` (minimum input delay 0 ps against the register
mean of 291.4 ps) through an AO21, and captured at 335.9 ps behind
``clkbuf_leaf_324``. The D pin had 1.2 ps of setup slack, so the endpoint
round could not mend it; the short-branch round put its buffers in front
of the AO21's input from the port, which had 226 ps.

The global-route stage's rounds, from its log:

.. list-table::
   :header-rows: 1

   * - round
     - endpoints found
     - buffers
   * - endpoint rounds 1 to 3, before setup repair
     - 478, 90, 89
     - 446, 1, 0
   * - short-branch rounds 1 and 2
     - 89, 20 short
     - 167, 19
   * - setup repair (633 s; 552 endpoints within the 10 ps margin)
     - ends at WNS +1.9 ps, no endpoint below zero
     - 26 buffers, 276 cells resized (208 to another flavour), 41 pin
       swaps, 2 clones, 1 buffer removed
   * - endpoint rounds after setup repair
     - 19, 9
     - 10, 0
   * - short-branch rounds after setup repair
     - 9, 1 short
     - 9, 1

Global route wrote no congestion report at any of its four calls: no
overflow.

Two trials came before this stage's form:

- The stage's first form, on the tree of runs/013 and with a hold margin of
  20 ps, found 6,893 endpoints and put 6,726 buffers in its first round
  (the hold stage leaves most endpoints between 15 and 20 ps on
  placement parasitics; 355 endpoints are under 15 ps at global route on
  that database). Its setup repair took 816 s and ended at setup +10.3 ps,
  while hold stayed at -17.2 ps, at the tracker endpoints that their D
  pins could not pay for. This gave the 15 ps margin, the short-branch
  round and the rounds after setup repair.
- A setup repair on the global-route database of runs/013 with
  ``-repair_tns 0`` and a margin of 25 ps (slow corner alone) took WNS from
  -31.6 to -5.7 ps in its first 143 moves, and then worked the one worst
  endpoint, an ICG enable, for over 1,000 moves at about 1.25 a second
  (-3.2 ps after 16 minutes, when it was stopped). This is what "minutes an
  endpoint" was: the repair reroutes after every move, and with
  ``-repair_tns 0`` it stays on one endpoint. The stage now repairs every
  endpoint in the margin, bounded at 600 moves.

Route, ECO and sign-off
-----------------------

The stages after global route ran on in the same ``make`` of commit
824acee (global route 01:23 to 01:50, GDS at 03:02). The route, at twelve
threads::

  [INFO DRT-0199]   Number of violations = 25943.
  [INFO DRT-0199]   Number of violations = 2747.
  [INFO DRT-0199]   Number of violations = 1633.
  [INFO DRT-0199]   Number of violations = 43.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 11:51:42, elapsed time = 01:05:38, memory = 33710.16 (MB), peak = 40176.53 (MB)

Zero markers after seven iterations in 1 h 6 min, at a peak of 40.2 GB
(runs/013: 41.0 GB), with nothing else running beside it after its first
minutes. The wire is 880,122 um with 1,106,564 vias (runs/013: 878,379 um,
1,094,837 vias).

The ECO stage swapped 5 cells to SLVT for setup and found no hold endpoint
under its 5 ps margin at FF or SS. On extracted parasitics, func mode:

.. list-table::
   :header-rows: 1

   * - report
     - runs/013
     - this run
   * - global route (``5_1_grt_timing.rpt``)
     - setup -31.6 ps; hold -17.1 ps
     - setup +10.1 ps; hold +15.0 ps
   * - before the ECO (``5_3_eco_before.rpt``)
     - setup -31.2 ps, TNS -398.9 ps; hold -34.5 ps
     - setup -3.8 ps, TNS -14.0 ps; hold +6.3 ps
   * - final (``6_final_timing.rpt``)
     - setup -1.8 ps; hold -28.9 ps
     - setup +4.7 ps; hold +6.3 ps; no slew violator

Setup fell by 13.9 ps from global route to extraction here, against
+0.4 ps in runs/013, and hold by 8.7 ps. The 10 ps setup margin at global
route was not enough for the aim of +10 ps before the ECO stage; the ECO
stage's five swaps made up the rest.

Sign-off run (commit 824acee)
-----------------------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=--record`` ran on that GDS
from 03:17, the sign-off command's checks taking 5,515 s. The run read
``signoff/pending`` as committed in 824acee, with the three rows of
runs/013. Its verdict::

  SIGNOFF FAIL atc (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

electrical failed only on its stale pending row (slew), and slack on its
stale setup row and on one hold endpoint in shift mode::

  fail hold/shift/FF: -0.011375 ns (at least 0), u_reg_bridge.acknowledge$_SDFFE_PP0P_/QN to u_reg_bridge.u_acknowledge_sync.stage1$_DFF_P_/D; 1 of 29685 endpoints miss, by 0.01137 ns in all
  fail hold/shift/TT: -0.006176 ns ...
  fail hold/shift/SS: -0.002064 ns ...

.. list-table::
   :header-rows: 1

   * - check
     - runs/013 (commit 25ffaf1)
     - this run (commit 824acee)
   * - setup at SS
     - -1.8 ps (func, capture, bist)
     - +4.7 ps, every mode met
   * - hold
     - -28.9 ps at FF in every mode, -10.8 ps at TT, -0.4 ps at SS
     - met in func, capture, bist and tap at every corner (func +9.4 ps at
       FF); shift -11.4 ps at FF, -6.2 ps at TT, -2.1 ps at SS, one endpoint
   * - slew
     - 7 pins over at SS
     - none over (worst at SS 282.7 ps, func)
   * - clock skew, port skew
     - 125.0 ps, 70.7 ps
     - 72.8 ps, 35.0 ps
   * - static drop
     - VDD 1.50%, VSS 1.25%
     - VDD 1.50% (9.47 mV), VSS 1.24% (7.82 mV), both at the clock buffer of
       slice 0's tag macro
   * - power
     - 52.3 mW
     - 52.8 mW
   * - cell area
     - 14,072.4 um2
     - 14,263 um2
   * - routing, drc, lvs, and every other class
     - pass
     - pass

The setup and slew rows are removed from ``signoff/pending`` as the run
said. The hold row is narrowed to shift mode with this run's figures.

The shift-mode miss is a path that no stage of the flow timed. In shift the
test clock mux puts the fabric flops on ``core_clk``, so the register
bridge's crossing from ``acknowledge`` to its synchronizer's first stage is
a path of one clock: a QN-to-D hop of 40 ps through one inverter, launched
at 264.5 ps and captured at 308.3 ps at FF through the mux and the fabric
tree. The hold stage and the global-route rounds time func mode with
``scan_en`` released and ``test_mode`` low, where that crossing is between
unrelated clocks, and the ECO stage times func mode. The next fix is a hold
round with ``test_mode`` high (shift mode's clocking) at global route; it
was not run.

The project's own checks ran after the command in the same ``make
signoff``: STIL written and its eight chains agree with the netlist trace;
scan shift, the reset X check and the four BIST runs through the TAP on the
final netlist print ``NETSIM PASS``; each damaged input of ``make
netsim-broken`` failed as it must. ``make check-targets`` missed one
target::

  FAIL target_utilization: 53.7% of 50443 um2 (limit: 52.5% to 53.5%)
  PASS target_slvt: 15.68%, 16207 of 103334 cells (limit: at most 35% of cells)
  PASS target_hold_buffers: 4.69%, 9177 buffers, 669.0 of 14263.0 um2 (limit: under 10% of cell area)
  PASS target_scan_hops: 18 of 13956 hops over 20 um (0.13%), longest 162.1 um (limit: under 1% of hops over 20 um)

The utilization rose from 53.3% with the hold stage's 9,177 buffers
(7,567 in runs/013) and the global-route stage's repairs. Every other
target passed (outline, macros, pins, power layers, chains, balance).
The ``scan_out`` buffers stand 1.3 to 1.5 um from their pins at global
route; the hops from the chains' last flops to them carry repeaters that
placement repair put in (up to 134 um in all).

Not run or not done
-------------------

- The fanout of ``place14317`` was not split at its source in the RTL: the
  register ``_154577_`` was not traced to its RTL signal, and no register
  copies were made. The specification's timing section says nothing new.
- No hold round times shift mode's clocking (``test_mode`` high), which
  left the one hold miss of the sign-off run.
- ``make views`` in the same ``make signoff`` ran its check, which failed in
  each of the ten models on one item "missing or over 2.0 ps", beside the
  note "the model_limits row on setup of scan_out* matches no difference":
  with the buffers at their pins, the largest difference of any port from
  the flat run is 1.18 ps (``scan_out[0]`` setup; 89.4 ps in runs/013). The
  failing item was not looked into further, and ``make signoff`` ended in
  error on it.
- Timed shift with SDF was not run.
- Late clock gates (up to 21.6 ps after the ungated mean when the gates are
  balanced, 37.5 ps at the end of the tree stage) were left to the hold
  stage.
- The tracker's input ports with a 0 ps minimum delay were mended by the
  short-branch round, not by a buffer placed at the port.
