Long leaves bounded in the tree stage
=====================================

The layout of runs/018 failed sign-off on one item, the clock slew at TT at
``u_core.u_tracker.g_key[14].key_page[3]$_DFF_P_/CLK`` (61.5 ps against
60 ps), and runs/019 traced it to a leaf whose one far register sat 63 um
from its buffer. This record holds the tree-stage fix and a new layout built
with it from the same RTL (b19acff), and that layout's sign-off.

Tree stage
----------

Two changes in ``flow/cts.tcl`` (commit 20b23e3):

- The long-leaf rule of runs/019 is on by default at 40 um
  (``FLOW_TREE_LEAF_SPAN`` in ``flow/flow.mk``, part of the tree stage's
  stamp): right after the tree is built, every leaf buffer whose farthest
  register lies more than 40 um from it moves to the centre of its
  registers' bounding box.
- The macro taps are chosen again after the stage's legalization, from tap
  arrivals measured on the legal placement, and each round of the tap
  choice is logged. In runs/019 the taps had settled inside the 45 to 70 ps
  window before legalization, and legalization of the moved buffers then
  left slice 3's tag macro 39.5 ps ahead, under the stage's own 40 ps
  check. Changing a tap moves no cell.

The tree stage alone, from the stitched placement of runs/018, each in a
folder of its own at four threads:

.. list-table::
   :header-rows: 1

   * - span
     - leaves moved
     - tap rounds before / after legalization
     - macros ahead of the registers' mean at FF
   * - 40 um
     - 22 (as in runs/019)
     - 3 / 2; after legalization slice 2's two macros (41.8, 42.0 ps) and
       slice 3's tag macro (39.5 ps) took other taps
     - 45.3 to 57.0 ps; stage passed (8 min 38 s)
   * - 50 um
     - 12
     - the same rounds and moves
     - 45.3 to 57.0 ps; stage passed (8 min 49 s)
   * - off
     - 0
     - 4 / 4; slice 0's tag macro swung between 73.2 and 43.0 ps in both
       loops, since no tap lies between
     - 42.4 to 67.0 ps; stage passed (10 min 6 s)

With the rule off the stage no longer writes the tree of runs/018, since
the taps are now chosen a second time. The swing of the off case is a
weakness of the tap choice: where no tap puts a macro inside the window, it
ends at whichever tap its last round took, and only the 40 ps check bounds
it. It did not occur at 40 um.

``scripts/leaf_span.py`` on the new ``4_1_tree.odb``: of 2,219 leaf buffers
that drive registers, 46 reach farther than 30 um, 5 farther than 40 um and
none farther than 50 um (runs/018: 59, 22 and 9). The five over 40 um are
``g_key[14]``'s ``clkbuf_3_3_0`` (44.4 um, with registers on both sides
now), ``g_key[12]``'s (43.0 um), a leaf of slice 2's ``translation_clk``
(41.4 um) and two one- and two-register leaves of the ungated tree (49.2
and 44.8 um), which later steps of the stage (gate delays, the test clock
mux) leave longer than the rule saw them; the one at 49.2 um was 49.4 um in
runs/018 too.

Flow
----

``make gds`` (four threads) from the tree stage on. The tree stage's database,
log and clock report were copied from the 40 um run above (the committed
``flow/cts.tcl`` at the same setting) and its stamp written by make, so make
started at the restitch; 2 h 45 min from there to the GDS. Func mode, both
corners loaded, from the stage reports:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - runs/018
   * - clock tree and its repair (``4_cts_timing.rpt``)
     - -22.4 ps (TNS -1,279.4 ps)
     - -9.0 ps
     - -46.8 / +0.6 ps
   * - global route, before its repairs
     - -85.2 ps (TNS -12,764.6 ps)
     - -11.4 ps
     - -89.4 / -8.1 ps
   * - global route, end of the stage
     - -1.2 ps (TNS -1.2 ps)
     - +15.0 ps
     - -11.1 / +15.0 ps
   * - routed, extracted (``5_3_eco_before.rpt``)
     - -9.3 ps (TNS -35.2 ps)
     - +1.8 ps
     - -14.8 / -2.4 ps
   * - final database (``6_final_timing.rpt``)
     - +3.5 ps
     - +2.3 ps
     - +4.3 / +3.0 ps

The hold miss after the tree stage is on slice 2's translation registers,
whose gated leaves moved nearer their registers and so are clocked earlier
than the ungated capture registers (-9.0 ps at
``translation[9]``); global route's hold rounds mended it. Global route's
setup repair took about 50 minutes from -85.2 ps (1,125 endpoints). The
detailed route took seven iterations (25,922, 2,946, 1,629, 17, 1, 1, then
0 markers), 1 h 9 min with a 40.9 GB peak, 903,171 um of wire. The ECO
stage swapped 47 cells to SLVT (eight rounds), no clock buffer, and 2 cells
to slower flavours for hold. No wire moved.

The flow's reports on the routed extraction (``5_3_eco_before.rpt``) and on
the final database list 15 data pins over 320 ps on one net (``net17188``,
a ``BUFx10`` driving 96 loads, up to 328.1 ps); the stage reports at global
route list none. A session with only the SS views and the final SPEF reads
306.9 ps at the worst of them; the sign-off run below reads 328.1 ps at FF.

Clock slew at TT on the final database
--------------------------------------

A session with only the TT views and the final SPEF, before sign-off: the
highest register or gate clock pin reads 56.26 ps (slice 0's
``u_translation.bist_fail``), then 50.10 ps (slice 2's hold gate), then
40.1 ps and less. The ``g_key[14]`` leaf's registers read at most 40.1 ps
(61.5 ps at the far one in runs/018).

Sign-off
--------

``signoff run signoff/atc.toml -j 8 --record`` on the final database of this
layout (the files of commit 20b23e3, with ``signoff/pending`` emptied; 1 h 24 min, beside
the own checks and views)::

  SIGNOFF FAIL atc (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check passes (46 of 46 items; clock slew 56.264 ps at TT). The
one failure, in every mode::

  fail slew/func/FF: 15 pins over; worst _090214_/C 0.3281 ns (at most 0.32), _090209_/B 0.328 ns (at most 0.32)

All 15 pins are loads of ``net17188``, driven by ``place17190``
(``BUFx10_ASAP7_75t_SL``, a repair buffer of placement) with 96 loads,
18.8 fF of wire and 95.9 fF in all at FF; the same pins read 306.9 ps at SS.
The routed extraction before the ECO stage already read the same 328.1 ps
on the same 15 pins (``5_3_eco_before.rpt``), and the ECO stage changed
neither the driver nor any of the 96 loads (their cells compared between
``5_2_route.odb`` and ``6_final.odb``); global route's ``repair_design``
(15% margin) found no pin over on its estimate, so the detailed route's wire
made it. A session on ``5_1_grt.odb``, routed globally again with the
stage's layers and adjustments and timed at FF on global-route parasitics
(1 min 49 s), reads 262.2 ps at the worst load, with 23.1 fF of wire and
100.2 fF in all: under the 272 ps that the 15% margin aims at, and 20% under
the routed figure, though the routed net has less capacitance. The routed
wire's resistance, not its load, makes the difference; its layers were not
read. Swaps in an FF session on the final database (the second and third
rows cumulative):

.. list-table::
   :header-rows: 1

   * - change
     - worst pin of ``net17188``
     - pins over 320 ps
   * - none
     - 328.1 ps
     - 15
   * - the 24 SLVT loads to LVT
     - 325.2 ps
     - 12
   * - and every load to RVT
     - 314.8 ps
     - 0
   * - driver ``BUFx12f`` SLVT instead (wider cell, would need new wires)
     - 311.3 ps
     - 0
   * - driver ``BUFx16f`` SLVT instead (wider cell, would need new wires)
     - 306.9 ps
     - 0

Setup at SS is +3.5 ps, so the RVT loads were not tried for timing, and no
swap that keeps every wire leaves room under the limit. The row stands in
``signoff/pending``. Next: split the net's loads before routing (a fanout
bound or a second buffer in global route's repair), or repair it on the
routed parasitics with a reroute, then every later stage and a sign-off run
again. Not run in this session: a full rerun from global route
takes about 2 h 30 min and sign-off 1 h 25 min more.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - runs/018
   * - setup at SS
     - +3.5 ps (func, capture, bist)
     - +4.3 ps
   * - hold
     - +2.3 ps at FF (every mode), every mode and corner met
     - +0.3 ps
   * - data slew
     - 328.1 ps at FF, 15 pins over 320 (306.9 ps at SS)
     - 313.7 ps at SS, none over
   * - clock slew at TT
     - 56.3 ps, met
     - 61.5 ps, one pin over 60
   * - clock skew, port register skew
     - 82.6 ps, 44.4 ps
     - 90.1 ps, 24.4 ps
   * - static drop at the bumps (position a)
     - 1.43% VDD, 1.18% VSS at 52.65 mW
     - 1.44%, 1.16% at 52.83 mW
   * - wire, utilization
     - 903,171 um, 53.3%
     - 904,295 um, 53.4%
   * - mutants
     - 30 of 30 (2 more equivalent), 19 of 20 in control logic
     - the same

``runs/signoff.csv`` was renewed by ``--record`` from this run. No
``--release`` run was made, so release 1.0.1 remains the last release.
``make bump-sites`` on the final database left the four bump files
unchanged.

Own checks and views
--------------------

``make own-checks`` on the final database, beside the sign-off run
(34 min, all passed): the shift through all eight chains (0 mismatches), the
reset X check, the four BIST runs through the TAP, the capture patterns
(508 patterns, 6,896,713 bits compared, 0 differ, 0 unknown), every damaged
input rejected, ``check-targets`` (utilization 53.3%, SLVT 14.80% of 100,618
cells, hold buffers 3.40% of cell area, scan hops 0.13% over 20 um),
``gate-case``, ``gate-timing`` (0 of 13,964 scan inputs untimed in both
readings; the raw reading 10,286, failing as it must), ``formal`` and
``formal-broken``.

``make views``: all ten models PASS in the views check, setup within
1.173 ps of the flat run and hold on the min models within 0.497 ps; the LEF
read back with 521 pins. ``doc/integration_output_hold.rst`` was not renewed
from this database: the integration notes stay those of release 1.0.1.

CI
--

``.ci/run`` on a fresh clone of commit 20b23e3 (the tree-stage change) with
an empty HOME passed in 15 min 23 s, and on commit 15e18d2 (this record's
first form) in 16 min 21 s; the later commits change only this record, the
README and ``signoff/pending``.
