Release run
===========

Release 1.0 of the block, on commit ee2fa88. Its flow inputs are those of
commit 739ab90 (runs/015): the later commits change only the documents,
``runs/``, ``signoff/pending`` (emptied at f77b9e0), and the scripts of the
views and of the timed shift simulation. Both runs below started on clean
clones of ee2fa88 beside the project's own folder, with ``build`` linked to
the build folder of runs/015; ``make`` found every flow stage's input
content unchanged and rebuilt none (``make build/flow/6_final.gds`` ran no
stage).

An earlier start of both runs on clones in another folder was stopped after
ten minutes, since the sign-off command found no locked limits beside them
(``N/A lock``); the runs below compared them (``PASS lock``).

Release run
-----------

``signoff run signoff/atc.toml --release -j 7 --out build/signoff/release``,
from 13:15, 1 h 21 min wall time, 11.8 GB peak::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        105 of 105 items passed, 1916 s
  PASS  electrical   31 of 31 items passed, 1914 s
  PASS  clocks       46 of 46 items passed, 4430 s
  PASS  routing      5 of 5 items passed, 4851 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS atc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 18 figures with ``runs/signoff.csv`` (of runs/015)
and found each within 2% (setup and hold within 2% of the period). No fault
is listed for the release bars (``N/A faults``).

Full make signoff
-----------------

``make signoff SIGNOFF_CORES=6 SIGNOFF_RECORD=--record`` beside it, from
13:15, 1 h 41 min in all::

  SIGNOFF PASS atc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` again with the same figures (no line
changed). Both runs gave the same figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS
     - +5.0 ps (func and capture), bist +12.3 ps, shift and tap +638.2 ps
   * - setup at TT, FF
     - +110.6 ps, +159.5 ps
   * - hold
     - +6.7 ps at FF, +15.7 ps at TT, +20.2 ps at SS, in every mode
   * - slew
     - none over 320 ps; worst 318.1 ps at SS
       (``u_core.g_slice[1].u_slice.match[0]/SI``), 285.6 ps at FF
   * - clocks
     - skew 72.7 ps, port register skew 34.2 ps (limit 44.4 ps), clock slew
       40.7 ps; ``core_clk`` mean arrival 479.4 ps at SS, 290.7 ps at FF
   * - static drop at 52.8 mW, SS
     - VDD 1.49% (9.41 mV), VSS 1.24% (7.81 mV), limit 2.4%
   * - power
     - 52.76 mW, of which the macros 31.53 mW, leakage 3.56 mW
   * - area, wire
     - cells 14,071.4 um2 (macros 12,640.3 um2 beside them), core
       50,443.1 um2, die 51,487.8 um2; 878,129 um of wire, 1,093,723 vias,
       none on M1, M8 or M9
   * - drc, lvs
     - 0 violations in the 105 sampled windows; lvs traced clean
   * - function
     - bench 17 of 17; lines 99.4%, branches 99.6%; mutants 29 of 30, 19 of
       20 in control logic; gatesim 24 of 24

Own checks and targets (same make signoff)
------------------------------------------

``make own-checks``: the STIL file written from the final database, its
eight chains (1,746 cells on chains 0 to 2, 1,745 on chains 3 to 7, one
lockup latch after cell 1,648 of chain 0) agreeing with the netlist trace;
scan shift (0 mismatches, 0 of 13,963 cells out of place), the reset
X check (1,150 samples of 10 control outputs) and the four BIST runs
through the TAP (0x003, and 0x011, 0x081 and 0x401 naming the tag macro
of slice 2, the translation macro of slice 1 and the context macro) print
``NETSIM PASS``; each damaged input of ``make netsim-broken`` failed as it
must. ``make check-targets``::

  PASS target_utilization: 53.3% of 50443 um2 (limit: 52.5% to 53.5%)
  PASS target_outline: 287.00 x 179.40 um, 1.60:1 (limit: 1.5:1 to 1.7:1, long side north)
  PASS target_slvt: 16.14%, 16246 of 100632 cells (limit: at most 35% of cells)
  PASS target_hold_buffers: 3.74%, 7129 buffers, 526.0 of 14071.4 um2 (limit: under 10% of cell area)
  PASS target_scan_balance: longest 1746, mean 1745.4, 0.04% over (1746 1746 1746 1745 1745 1745 1745 1745) (limit: longest within 2% of the mean)
  PASS target_scan_hops: 18 of 13956 hops over 20 um (0.13%), longest 162.1 um (limit: under 1% of hops over 20 um)

The macro clock advance is not remeasured here: the tree stage did not run
again after commit 824acee, and its log on this database gives 48.4 to
70.7 ps at FF (limit at least 40 ps).

Views
-----

``make views`` (same make signoff): every view written, the LEF read back
(287.000 x 179.400 um, 521 pins), and ``make views-check`` OPEN in all ten
models, every port within 1.19 ps of the flat run outside the three limit
rows (largest ``scan_out[4]`` setup at FF, 1.186 ps). The limit rows read
output hold up to 205.4 ps (``dma_rsp_valid``, SS), reset recovery up to
450.7 ps (``fab_rst_n``, shift, SS), and no ``ahb_hwdata`` arc in shift.
``make views-check-damaged`` afterwards on the same checkout: the model with
the ``tdi`` setup arc changed failed, 778.8 ps apart, as it must.

New in this release, ``make views`` also wrote ``output_hold.rst``: the
earliest clock-to-output of every output in the flat run at FF and SS
against the models' (1,140 port entries in 60 groups of outputs and modes;
the models later by up to 205.4 ps). The integration notes carry it.

The shift models have no arc at ``scan_out[1]``, ``[2]``, ``[6]`` and
``[7]``: OpenSTA times no path to them in shift, since the last flop of
each of those chains is behind a clock gate that ``scan_en`` holds open
(read with ``report_checks -unconstrained`` and ``get_fanin`` on the flat
run of shift at FF: no path; the startpoint of ``scan_out[1]`` is
``u_core.u_pending.g_slot[25].slot_tag[5]``). The views check passes it,
since the flat run has no path either.

Timed shift with SDF
--------------------

``make netsim-shift-sdf`` simulates the shift through every chain on the
final netlist with the SDF of the final database, at FF (early delays,
where hold in the placement-ordered hops is tightest) and at SS (late
delays). Icarus takes the kit models' path delays but none of their timing
checks, so a hop fails only when its data outruns or trails the clock
outright.

The runs of runs/010 never finished: Icarus looks each SDF entry up among
all the children of the flat top, and the 263,000 net delays alone were
estimated at hours. Three changes followed, each after a run here:

- ee2fa88: the net delays (INTERCONNECT entries) are written into a copy of
  the netlist of each corner as delayed wires, one before each input pin an
  entry names (261,085 pins and 198 output ports; 1,224 entries to the
  macros' bus pins, joined by concatenation, left out). The first runs, FF
  and SS side by side from 13:14 and 13:31, read no cell delay: Icarus's
  SDF reader stopped at the emptied top cell (``Invalid/malformed delay
  type``) and at the COND entries (``Invalid/malformed COND``), and the
  check failed them for it (``did not take the whole SDF``). With net
  delays and no cell delays the shift failed in every chain, which shows
  the simulation is sensitive to the delays.
- 5f5c44a: COND entries (205,156) and the emptied top cell left out; the
  12,230 paths given only under COND kept as plain entries at their
  extreme. These runs (from 14:37) read the cell SDF at about 0.15 MB a
  minute: 7.3 of 18.7 MB at FF after about 54 min. They were stopped, since
  the annotation alone would have taken about two hours.
- 203daaf: the cells in groups of 300 (2,995 groups, the nine macros in the
  top), the SDF instance paths and the bench's cell probes moved to match.
  ``make netsim-shift-sdf-FF`` and ``-SS`` with ``NETSIM_SDF_DIR`` set to a
  folder of their own, side by side from 15:26: the whole cell SDF was read
  in about 15 minutes, with no SDF error.

Both passed, each with one full load and unload of every chain (18.5 us of
simulation): SS ended at 17:17 (110 min for the make target, of which
about 15 min reading the SDF), FF at 17:25 (119 min). Each log::

  test_setup: 6 TDO bits compared
  chain 0: 1746 flops, 1774 shift cycles compared, 0 mismatches
  ...
  chain 7: 1745 flops, 1775 shift cycles compared, 0 mismatches
  cells: 13963 checked at 16 cycles each, 0 out of place
  NETSIM PASS

with ``scan_out`` changing 373.8 to 517.5 ps after the ``core_clk`` edge at
FF and 654.9 to 858.5 ps at SS, well before the next strobe (1 ns into the next 5 ns shift
cycle); no SDF error at either corner. Left out of these runs: the timing
checks of the kit models (Icarus takes none), the net delays to the
macros' bus pins, and the COND entries beyond their one plain entry.

