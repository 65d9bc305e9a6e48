Slew margin of global route's repair
====================================

The layout of runs/020 failed sign-off on one item, the slew limit at FF:
15 data pins of ``net17188`` (a ``BUFx10`` SLVT with 96 loads) read
328.1 ps against 320 ps on the routed extraction, where global route's
``repair_design``, with a 15% margin, had read 262.2 ps. This record holds
the measurement behind a new margin, the layout built with it from the same
RTL (b19acff) and tree stage (20b23e3), and its sign-off.

Estimate against routed slew
----------------------------

Two FF sessions on the databases of runs/020, each with
``set_max_transition 150`` and ``report_check_types -max_slew -violators``:
``5_1_grt.odb`` routed globally again with the stage's layers and
adjustments and timed on global-route parasitics (6,763 pins over 150 ps),
and ``6_final.odb`` with the flow's SPEF (8,227 pins over 150 ps). Joined
pin by pin, the routed slew over the estimate:

.. list-table::
   :header-rows: 1

   * - estimate at global route
     - pins
     - largest routed / estimate
     - largest routed slew
   * - 150 to 175 ps
     - 2,809
     - 1.565
     - 263.1 ps
   * - 175 to 200 ps
     - 1,893
     - 1.537
     - 294.1 ps
   * - 200 to 218 ps
     - 595
     - 1.365
     - 280.4 ps
   * - 218 to 240 ps
     - 187
     - 1.295
     - 303.3 ps
   * - 240 to 272 ps
     - 47
     - 1.282
     - 328.1 ps
   * - over 272 ps
     - 10
     - 0.832
     - 231.7 ps

Over all 1,377 pins that routed over 200 ps, the factor was 1.13 at the
median, 1.36 at the 95th percentile and 1.57 at most. The largest factors
come on pins that the estimate puts low; above 218 ps no factor exceeded
1.30. The 10 pins over 272 ps at the end of the stage lie above the
repair's aim; these sessions do not tell whether the repair left them or
the stage's later edits (hold buffers, setup repair) raised them. They
routed at 231.7 ps at most. The estimate here comes from a fresh global
route of the stage's database, not from the stage's own incremental
routing, so it is near the figures that the stage's repair reads, not
equal to them.

``repair_design`` alone at the start of the stage, on a copy of the stage's
first global route from the tree-stage database of runs/020 (global route
parasitics, both corners, no incremental route; four threads, about 6 min
each):

.. list-table::
   :header-rows: 1

   * - margin
     - slew misses found
     - buffers / nets
     - worst setup at SS after it
   * - 25%
     - 42
     - 72 / 40
     - -85.2 ps
   * - 32%
     - 86
     - 128 / 71
     - -85.2 ps
   * - 36%
     - 150
     - 220 / 123
     - -106.8 ps
   * - 40%
     - 245
     - 353 / 195
     - -120.4 ps (-124.8 ps in the stage itself)

The 32% margin is the largest tried that left the worst setup slack
unchanged, and it covers every factor seen above 200 ps. ``flow/grt.tcl``
(commit 23ec23a) repairs with it at the start of the stage, as before, and
once more after the stage's last hold round, since the stage's later edits
can raise a net's slew again (the 10 pins over 272 ps above). The stage's
comment gives as the reason that ``repair_timing`` holds slew to the limit
and not to the margin; that reading of the tool was not confirmed from its
documentation or source. Not covered: a pin that the estimate puts under
217.6 ps and that routes more than 1.47 times higher; in runs/020 such
factors came only on pins estimated under 200 ps.

Flow
----

``make gds`` (four threads) from the global-route stage on, from the
tree-stage database of runs/020 (same RTL b19acff, same tree stage
20b23e3): 2 h 50 min. A first start of the stage at 40% was stopped after
its first repair, which had left -124.8 ps. Func mode, both corners loaded,
from the stage reports:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - runs/020
   * - global route, after its first slew repair
     - -85.2 ps (TNS -12,863.7 ps)
     - -11.4 ps
     - -85.2 / -11.4 ps
   * - global route, end of the stage
     - -12.6 ps (TNS -119.9 ps)
     - +15.0 ps
     - -1.2 / +15.0 ps
   * - routed, extracted (``5_3_eco_before.rpt``)
     - -4.2 ps (TNS -10.2 ps)
     - +1.8 ps
     - -9.3 / +1.8 ps
   * - final database (``6_final_timing.rpt``)
     - +3.0 ps
     - +2.3 ps
     - +3.5 / +2.3 ps

The first repair found 86 slew misses and inserted 128 buffers in 71 nets
(25 cells resized). The hold rounds before setup repair added 491 buffers.
Setup repair took 53 min from -85.2 ps (1,087 endpoints) to its own
+10.0 ps, with 819 cells resized (640 of them to a faster flavour), 48
buffers, 74 pin swaps and one clone; the hold rounds after it added 39
buffers. The second slew repair found 2 misses and inserted 2 buffers, one of
them ``load_slew25417`` (``BUFx16f`` RVT) on the select net of the install
answer registers, which left the stage's worst paths at -12.6 ps through its
79.4 ps. The route gained on these paths, and the ECO stage swapped that
buffer to SLVT among its 28 swaps (four rounds: 24, 3, 1, 0); no clock
buffer, and 2 cells to slower flavours for hold. No wire moved in the ECO
stage.

The detailed route took seven iterations (25,736, 2,854, 1,534, 26, 3, 3,
then 0 markers), 1 h 21 min with a 40.2 GB peak, 903,132 um of wire. The
flow's report on the routed extraction (``5_3_eco_before.rpt``, both
corners) lists no slew, capacitance or fanout violator; in runs/020 it
listed the 15 pins.

An FF session on the final database with the flow's SPEF (the session of
the comparison above): worst data slew 253.0 ps, at scan enable pins of the
pending buffer; 15 pins over 250 ps, none over 280 ps (runs/020: 149 over
250 ps, 58 over 280 ps, 37 over 300 ps, 15 over 320 ps). The loads of the
old ``net17188`` read under 150 ps.

Sign-off
--------

``signoff run signoff/atc.toml -j 8 --record`` on the final database of this
layout (the files of commit 23ec23a, with ``signoff/pending`` emptied;
1 h 34 min, beside the own checks, the views and a CI run)::

  SIGNOFF PASS atc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - runs/020
   * - setup at SS
     - +3.05 ps (func and capture; bist +3.19 ps)
     - +3.5 ps
   * - hold
     - +2.3 ps at FF (every mode), every mode and corner met
     - +2.3 ps
   * - data slew
     - 265.5 ps at SS, 253.0 ps at FF (scan enable pins of the pending
       buffer), 241.4 ps at TT; none over 320 ps
     - 328.1 ps at FF, 15 pins over
   * - clock slew at TT
     - 56.3 ps, met
     - 56.3 ps
   * - clock skew, port register skew
     - 82.6 ps, 45.0 ps
     - 82.6 ps, 44.4 ps
   * - static drop at the bumps (position a)
     - 1.43% VDD, 1.18% VSS at 52.66 mW
     - 1.43%, 1.18% at 52.65 mW
   * - wire, cell area
     - 903,133 um, 14,078.6 um2
     - 903,171 um, 14,061.5 um2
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
(27 min, all passed): the shift through all eight chains (0 mismatches), the
reset X check, the four BIST runs through the TAP, the capture patterns
(508 patterns, 6,896,713 bits compared, 0 differ, 0 unknown), every damaged
input rejected, ``check-targets`` (utilization 53.4%, SLVT 14.73% of 100,719
cells, hold buffers 3.39% of cell area, scan hops 0.13% over 20 um),
``gate-case``, ``gate-timing`` (0 of 13,964 scan inputs untimed in both
readings; the raw reading 10,286, failing as it must), ``formal`` and
``formal-broken``.

``make views`` (25 min): all ten models PASS in the views check, setup within
1.173 ps of the flat run and hold on the min models within 0.511 ps; the LEF
read back with 521 pins. ``doc/integration_output_hold.rst`` was not renewed
from this database: the integration notes stay those of release 1.0.1.

CI
--

``.ci/run`` on a fresh clone of commit 23ec23a with an empty HOME, beside
the sign-off run: passed in 12 min 52 s; on commit 6672761 (this record's
first form), with the machine otherwise idle, in 17 min 33 s. The later
commits change only this
record, the README, the runs table, ``runs/signoff.csv``, the layout picture
and ``signoff/pending``.

Weaknesses
----------

- The second slew repair at the end of the stage is not timing-driven and
  no setup repair follows it in the stage: here it put a ``BUFx16f`` RVT on
  the install answer select net and left -12.6 ps at global route, which
  the route and the ECO stage's SLVT swaps made good.
- The margin rests on one layout's ratios.
- The worst data slew at FF is now 253.0 ps, on scan enable pins whose net
  the fresh global route of the comparison session put at 255.8 ps at the
  end of the stage, above the repair's 217.6 ps; the stage's second repair
  found only 2 misses and did not buffer it. Why was not read; the stage
  holds ``scan_en`` at 0 by case analysis, which may keep that net from
  the repair. 226 scan enable pins and 65 other pins read over 217.6 ps in
  that session.
- Hold at FF stays thin, +2.3 ps.
