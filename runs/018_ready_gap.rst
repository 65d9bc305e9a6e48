Lookup port closure bound
=========================

The interface specification (DMA lookup channel) lets ``dma_req_ready`` drop
for up to two cycles at a time while other operations take the pipeline
slot. Under full-rate hits with a doorbell whose probes missed and
installed, it stayed low for three or four cycles in a row. This record
holds the mend of the arbiter (commit b19acff), its tests, and the new
layout of the changed RTL.

Cause
-----

``atc_arbiter`` set the admission flop behind ``dma_req_ready`` from
``head_valid`` and the waiting requests alone: with a lookup at S1 it closed
if any read-modify-write pass, due probe or retry waited, and with S1 free if
two did. It counted the request granted in the current cycle as still
waiting, since the wants stay high in their grant cycle, and it did not know
whether a lookup transferred at the edge, so it did not see that a ready
already low leaves the next slot free. A write pass, the next install's read
pass that may follow it at once, and the probe's reserved slot then closed
the port for three or four cycles.

Mend
----

The admission flop now counts the waiting requests (0 to 3) against the free
S1 slots of this cycle (free without a lookup at S1) and the next (free
unless a lookup transfers at this edge, ``head_taken``), and it opens after
two closed cycles whatever waits. Both outcomes of the transfer are formed
first, so ``dma_req_valid`` is at the end of the path into the flop, as it
already was through the answer room.

Tests
-----

The bench monitor fails a third cycle in a row with a lookup offered and
``dma_req_ready`` low while the core is up, no BIST run owns the port and at
most six lookups are unanswered. The ``prefetch`` run ends with 40 doorbells
whose eight probes miss and install under full-rate hits (host answering 2
to 10 cycles after each request). Built by hand with the sign-off command's
Verilator line:

.. list-table::
   :header-rows: 1

   * - arbiter
     - ``prefetch`` run
   * - before the mend (commit 2372dd5), with the new bench
     - ``BENCH FAIL cycle 10782: dma_req_ready low 3 cycles in a row with a
       lookup offered and 4 unanswered (bound 2)``, and three more such lines
       before the run stopped
   * - after the mend (commit b19acff)
     - ``ready gaps: 40 rounds, 320 probe requests, port closed 937 of 5119
       offered cycles, at most 2 in a row``; BENCH PASS

The first form of the mend wrote the free slot of this cycle as
``2'(~head_valid)``, which widens ``head_valid`` before the inversion and
reads 2 or 3, so the port never closed: the new phase failed on it (16 of
320 probe requests, no closure, doorbells held for 4,000 cycles behind a
probe that never got its slot). It was corrected before the commit.

``make -C formal ready-gap`` proves at the arbiter, for every sequence of its
inputs, that the admission flop is not low for a third cycle in a row when
the answer room was there (k-induction, PASS). On the arbiter before the
mend the same property fails at step 3 (``make -C formal ready-gap-before``),
and the ``prefetch`` run fails as above (``make -C formal
ready-gap-broken``). A probe by hand with the opening after two closed
cycles removed passed ``prefetch``, ``workload``, ``inval``, ``tracker``,
``replace`` and ``random`` with seeds 1 to 3, and failed the property at
step 3: only the proof kills that change.

``make function`` on b19acff (``signoff run --only
lock,design,bench,coverage,mutants -j 8``): SIGNOFF PARTIAL with all five
checks passed; the twelve runs pass, lines 99.4% and branches 99.6%, mutants
30 of 30 (2 more proved equivalent) and 19 of 20 in control logic, the
survivor being the ``start_q`` mutant that ``make formal`` proves
equivalent. No run other than ``prefetch`` closed the port more than once in
a row.

Tracker depth
-------------

The ``workload`` run on b19acff with only ``TRACKER_DEPTH`` changed in the
package, built by hand as above:

.. list-table::
   :header-rows: 1

   * - depth
     - misses completed in 1,024 cycles (host at 256 cycles)
     - miss rate (goal 95%)
   * - 32
     - 125
     - 97%
   * - 40
     - 154
     - 96%
   * - 48
     - 146
     - 76%

About 36 to 39 misses per 256 cycles whatever the depth: installs, one
read-modify-write at a time, cap the rate.

CI
--

``.ci/run`` on a fresh clone of commit 249edc6 with an empty HOME passed in
15 min 0 s, with the flow's detailed route running beside it, and on a fresh
clone of commit f677611 (the sign-off records and the pending row) in
14 min 49 s.

Layout of the changed RTL
-------------------------

``make gds`` from the RTL of commit b19acff, every stage at the pinned four
threads, from 17:43 to 21:25 (3 h 41 min); the ECO stage ran with the
clock-buffer swap of commit 5451698, which was written while the route ran.
Func mode with both corners loaded, from the stage reports:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
   * - placement, ideal clocks (``3_place_timing.rpt``)
     - +4.5 ps
     -
   * - clock tree and its repair (``4_cts_timing.rpt``)
     - -46.8 ps (TNS -5,474.8 ps)
     - +0.6 ps
   * - global route, before its repairs
     - -89.4 ps (TNS -32,859.1 ps)
     - -8.1 ps
   * - global route, end of the stage
     - -11.1 ps (TNS -46.6 ps); no overflow
     - +15.0 ps
   * - routed, extracted (``5_3_eco_before.rpt``)
     - -14.8 ps (TNS -57.2 ps)
     - -2.4 ps
   * - final database (``6_final_timing.rpt``)
     - +4.3 ps
     - +3.0 ps

Global route started from a setup far worse than in runs/015 (-27.7 ps),
and its setup repair took 58 minutes (2,088 endpoints; 13 minutes there).
It ended short on host input paths alone: ``ats_req_ready`` into the
tracker's state and request registers and ``inv_req_page`` into the
invalidation engine's mask. Their cells are SLVT already; the input budget
of 445 ps counts from the registers' mean clock arrival (562.1 ps at SS, a
register behind a slice's hold-register gate), and the capturing registers
hang on the ungated tree at about 450 ps. The worst path at global route
(``ats_req_ready`` to ``u_tracker.state[15][0]``) had 297 ps of logic
against that 112 ps earlier capture.

The detailed route took seven iterations (25,829, 2,900, then 4 and 0
markers at the end), 1 h 19 min with a 40.9 GB peak, 904,294 um of wire.
The ECO stage swapped 41 cells to SLVT (two rounds), then the new clock step
swapped the leaf buffer ``clkbuf_leaf_375_core_clk_regs`` from
``BUFx8_ASAP7_75t_L`` to the RVT twin: ``u_inv.inv_mask[43]`` from -2.0 to
+6.0 ps, the worst setup from -2.0 to +3.4 ps, hold unchanged at -2.4 ps.
The hold rounds swapped 28 cells to slower flavours. No wire moved.

Own checks and views
--------------------

``make own-checks`` on the final database, beside the sign-off run (27 min,
all passed): the STIL of eight chains (1,746 or 1,745 cells, one lockup
latch); the shift through all eight chains with 0 mismatches, the reset X
check and the four BIST runs on the final netlist, and every damaged input
of ``make netsim-broken`` failed as it must; the capture patterns, 508 of
them, on the final netlist against the synthesis netlist: 6,896,713 bits
compared, 293,519 masked (macro read data), 0 differ, 0 unknown, and the
three damaged inputs failed as they must; ``make check-targets``: all met
(utilization 53.4%, SLVT 14.66% of 100,820 cells, hold buffers 3.47% of the
cell area, 0.13% of scan hops over 20 um); ``make gate-case``,
``make gate-timing`` (0 of 13,964 scan inputs untimed in both readings) and
``make gate-timing-broken`` (10,286 untimed, failed as it must); ``make
formal`` (``prefetch-start`` and ``ready-gap`` proved) and ``make
formal-broken`` (all four failed as they must).

``make views`` (28 min): all ten models PASS in the views check, setup
within 1.173 ps of the flat run and hold on the min models within 0.499 ps;
the LEF read back with 521 pins. The tree stage's figures on this layout:
macros 51.6 to 73.2 ps ahead of the registers' mean at FF, fabric flops
6.0 ps from the core mean in shift, 44 clock gates delayed with 69 buffers.

Sign-off
--------

``signoff run signoff/atc.toml -j 8 --record`` on the final database of this
layout (commit 5451698; 1 h 42 min, beside the own checks and views)::

  SIGNOFF FAIL atc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failure, in every mode::

  fail slew/func/TT: 61.512 ps (at most 60), u_core.u_tracker.g_key[14].key_page[3]$_DFF_P_/CLK; 1 of 14066 pins over

The pin is the farthest of the ten registers on ``clkbuf_3_3_0`` of the
``g_key[14]`` gate's branch (``BUFx12_ASAP7_75t_L``), the same cells before
and after the ECO stage. The flow's tree stage and repairs read only the SS
and FF views, and the sign-off clock slew limit is read at TT. The row stands
in ``signoff/pending``; no fix was run in this session.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - release 1.0.1 (runs/017)
   * - setup at SS
     - +4.3 ps (func, capture, bist)
     - +5.0 ps
   * - hold
     - +0.3 ps at FF (func, capture), every mode and corner met
     - +6.6 ps
   * - worst data slew
     - 313.7 ps at SS
     - 313.6 ps
   * - clock slew at TT
     - 61.5 ps, one pin over 60
     - met
   * - clock skew, port register skew
     - 90.1 ps, 24.4 ps
     - 72.5 ps, 34.2 ps
   * - static drop at the bumps (position a)
     - 1.44% VDD, 1.16% VSS at 52.83 mW
     - 1.41%, 1.14% at 52.75 mW
   * - wire, utilization
     - 904,295 um, 53.4%
     - 878,129 um, 53.3%
   * - mutants
     - 30 of 30 (2 more equivalent), 19 of 20 in control logic
     - the same

``runs/signoff.csv`` was renewed by ``--record`` from this run. No
``--release`` run was made of this layout, so release 1.0.1 remains the last
release.
