# Wainwright-ATC address translation cache

`atc` is the device address translation cache of a 64-function PCIe network
controller. The DMA hub sends one lookup per clock and gets hits back in six
cycles; misses become PCIe ATS translation requests to the host interface,
whose completions are installed in 256 hashed buckets of eight ways. The host
can invalidate translations at any time, and software programs function ranges
and descriptor rings over AHB-Lite. The block is one flat design on ASAP7 at
1.125 GHz with nine `fakeram_256x128` macros, full scan, clock gating, an
IEEE 1149.1 TAP and an at-speed March C- BIST of all nine macros.

![final database of the current RTL](runs/layout_final.png)

The picture shows the final database of the current RTL (runs/021, `make
build/flow/6_final.png`): macros in blue at the south, clock buffers in
magenta, hold buffers in cyan, other cells in green, the M8 straps across and
the M9 straps drawn solid in red, each column a bundle of five. Signal wires
are not drawn.

## Status

The RTL has changed once since release 1.0.1: the arbiter's admission flop,
which drives `dma_req_ready`, counts the waiting requests against the free
S1 slots of this cycle and the next and opens after two closed cycles, so
that the lookup port closes for other operations at most two cycles in a row
as the interface specification says (commit b19acff; before, a write pass,
the next install's read pass and a due probe held it low for three or four
cycles). The bench fails a longer closure, the `prefetch` run drives that mix
under full-rate hits, and `make formal` proves the bound at the arbiter
(runs/018). The first layout of that RTL (runs/018) failed sign-off on the
clock slew at TT at one register 63 um from its leaf buffer (61.5 ps against
60 ps; cause and fixes tried in runs/019). The tree stage now moves every
leaf buffer whose farthest register lies more than 40 um away to the centre
of its registers, and chooses the macro taps again after its legalization
(commit 20b23e3, `FLOW_TREE_LEAF_SPAN`). The layout built anew with it
(runs/020) met the clock slew at TT but failed the slew limit at FF at 15
data pins of one 96-load net (328.1 ps against 320 ps), where global route's
repair, with a 15% margin, had read 262.2 ps. Measured pin by pin on that
layout, the routed slew exceeded global route's estimate by up to 1.37 times
where the estimate read over 200 ps, so the global-route stage now repairs
slew with a 32% margin, and once more after its last edits (commit 23ec23a).
The layout built anew with it from the global-route stage (runs/021, same
RTL and tree stage) is signed off: `signoff run signoff/atc.toml` on it gave
SIGNOFF PASS with 28 checks passed, and `signoff/pending` is empty. Setup is
+3.05 ps at SS, hold is met in every mode and corner (+2.3 ps at FF), the
worst data slew is 265.5 ps at SS and 253.0 ps at FF, and the clock slew at
TT 56.3 ps; `make own-checks` and `make views` pass on it (all ten models
PASS). Release 1.0.1 (below) remains the last release: no `--release` run was made
of the new layout, and the integration notes and their output hold table
still give the figures of release 1.0.1's database.

Release 1.0.1 is made on commit 7721b78 (runs/017): `signoff run signoff/atc.toml --release`
on a clean checkout gave SIGNOFF PASS with 29 checks passed and the record
check within 2% of `runs/signoff.csv`, and the full `make signoff` on another
gave SIGNOFF PASS with 28, its views all PASS, and every own check up to
`make gate-timing`, whose reading of the flow's hold rounds lacked the scan
inputs' input delay; with that fixed (commits 47592d2 and e34e3d2) the
remaining own checks passed on the same database.
The layout is that of release 1.0 with one stage added on the routed
database, which makes each M9 strap a bundle of five 2 um straps; setup
+5.0 ps at SS, hold met in every mode and corner (+6.6 ps at FF), no pin
over the slew limit (worst 313.6 ps at SS against 320 ps), and clocks,
routing, drc, lvs, crossings, gatesim, equiv and the rest pass;
`signoff/pending` was empty at that release. Release 1.0 was signed off on commit ee2fa88
(runs/016). `doc/release.rst` lists the deliverables of both, how to rebuild
each, the tools and what stays open.

Release 1.0.1 fixes five items of the hand-off, each shown before and after
in runs/017:

- the ir check feeds each rail at its bumps (`scripts/ir/bump_sites.tcl`),
  in two positions of the bump array, instead of over the whole M9 straps.
  One feed point a bump read 3.86% on VDD on the release layout; with the M9
  bundles and each bump landing over a 16 um pad the drop is 1.41% on VDD
  and 1.14% on VSS in the signed-off position (1.35% and 1.37% in the other),
  against 2.4%. One point a bump still reads 3.02%, so the chip's bumps must
  cover the bundle;
- `make views` writes a min model beside each Liberty model, with the flat
  run's earliest clock-to-output, and the reset inputs' check arcs hold the
  block's bound; the views check times hold on the min models;
- the project's timing sessions keep `scan_en`'s case value off the clock
  gates, through which OpenSTA passes no rising edge while their enable is
  held at 1 (`tests/gate_case`), so the shift models have every arc and
  `make gate-timing` finds every scan input timed in shift;
- the bench bounds how far a queued waiting answer can be passed over, which
  kills the pending buffer's surviving mutant, and `make formal` proves the
  other survivor equivalent;
- the STIL carries 508 stuck-at patterns, which `make netsim-capture` runs on
  the final netlist against the synthesis netlist with 0 mismatches.

The fixes of runs/015, each at a cause read on runs/014:

- the global-route stage's hold rounds, and the ECO stage's hold swaps,
  also time shift clocking (`test_mode`'s case value and the test clock
  mux's cut released), which mended the shift-mode hold miss of runs/014
  (-11.4 ps at FF);
- the hold stage gives each short scan input one kit hold cell (HB1xp67
  to HB4xp67) sized to its shortfall before the BUFx2 rounds: hold-stage
  cells from 9,177 BUFx2 (669 um2) to 6,456 cells (about 477 um2), and
  utilization from 53.7% to 53.3%;
- the `scan_out` model-limit row is removed from the views check, since
  the buffers stand at their pins.

The fixes of runs/014 (still in the flow), each at a cause read on runs/013:

- the tree stage delays each clock gate whose registers arrive more than
  8 ps before the ungated registers (97 gates, 167 buffers);
- the global-route stage repairs on global-route parasitics: slew with a
  15% margin (32%, and a second round at the stage's end, since runs/021), hold with a 15 ps margin set from the measured loss between
  global route and extraction (at the endpoint, or on the short branch where
  the endpoint's setup slack cannot pay), and setup with a 10 ps margin,
  bounded in moves;
- the `scan_out` buffers stand at their pins.

Global route went from setup -31.6 ps and hold -17.1 ps (runs/013) to
setup +10.1 ps and hold +15.0 ps, with no overflow, and the route reached
zero markers in 1 h 6 min.

The fourth pass put the fixes for the third pass's misses into one synthesis
and layout. The RTL was frozen at commit 8a00402, and two changes have
followed at commit 58b41f1. The register bridge copies the held address,
write flag and write data into core flops on the synchronized request, since
the held address fanning out into the function-table clock gates was the
worst setup path of the routed design. The install buffer grants its oldest
waiting entry instead of its lowest, since one install in the `replace` run
waited 13,624 edges for its grant behind later ones. The placement spreads
the logic over the whole core (density 0.49 in place of a floor of 0.60), the
router reads no fill, the power grid's M8 straps run at 12.5 um, the fabric
flops are clocked at the core registers' mean in shift (14.0 ps off, from
about 430 ps), and the scan ports have their constraints, loads and input
buffers in every mode.

| item | state |
|---|---|
| specification, interface specification, review table | written; each review row names the run or model that covers it |
| Murphi protocol models | pass, and each fix turned off gives its counterexample (`make model`, `make -C murphi broken`) |
| RTL | complete, frozen at 8a00402 with two changes after it at 58b41f1 (register bridge, install buffer grant) and one at b19acff (the lookup port's admission rule, runs/018), `TRACKER_DEPTH` 16 from the first synthesis count (runs/001) |
| testbench | all twelve runs pass on the RTL and, from three random starts and from all ones, on the synthesis netlist and the final netlist (sign-off gatesim, runs/021, runs/020, runs/018 and runs/017); the `tracker` run fills every answer slot and the bench bounds how many later answers pass a queued waiting answer; the bench fails a lookup port closure of more than two cycles in a row, and the `prefetch` run ends with full-rate hits while probes miss and install (runs/018); `make formal` proves that bound at the arbiter |
| mutants | 30 of 30 caught, 2 more proved equivalent by the check, 19 of 20 in control logic, in the sign-off runs of runs/021, runs/020 and runs/018 and the release run of runs/017 (bar 26; bar 14 in control logic), in CI; the surviving `start_q` mutant is proved equivalent (`make formal`) |
| coverage | 99.4% of lines and 99.6% of branches (bar 90%), in CI |
| outline | 287.0 x 179.4 um, 1.60:1, long side north, from the routed area of the first pass |
| scan | eight chains of 1,745 or 1,746 flops, one lockup latch, 0.13% of hops over 20 um after reordering on the tree (runs/021, runs/020, runs/018), the `scan_out` buffers at their pins (runs/014) |
| clock tree | built; the tree stage delays clock gates whose registers arrive more than 8 ps before the ungated registers (97 gates, 167 buffers) and prints its checked figures: macros 48.4 to 70.7 ps ahead of the registers' mean at FF, fabric flops 8.3 ps from the core mean in shift (runs/014, and the same in the rebuild of runs/017); clock skew 82.6 ps and port register skew 45.0 ps in the sign-off run of runs/021 (82.6 and 44.4 ps in runs/020, 90.1 and 24.4 ps in runs/018, 72.5 and 34.2 ps in the release run of runs/017); on that layout 22 leaf buffers whose farthest register lay over 40 um away moved to the centre of their registers (`FLOW_TREE_LEAF_SPAN`), macros 45.3 to 57.0 ps ahead at FF after the taps were chosen again on the legal placement, fabric flops 12.4 ps from the core mean in shift, and 35 gates delayed with 52 buffers |
| timing | sign-off run of runs/021 on the layout of the current RTL: SIGNOFF PASS; setup +3.05 ps at SS, hold met in every mode and corner (+2.3 ps at FF), clock slew at TT met (56.3 ps), worst data slew 265.5 ps at SS and 253.0 ps at FF; runs/020: setup +3.5 ps, hold +2.3 ps, 15 data pins of one net over the slew limit at FF (328.1 ps against 320); runs/018 (the first layout of this RTL): setup +4.3 ps, hold +0.3 ps, one clock pin over the clock slew limit at TT (61.5 ps); release 1.0.1 (runs/017): setup +5.0 ps, hold +6.6 ps, clock slew met |
| routing | global route without overflow; detailed route to the end with no router marker: seven iterations in runs/021 (1 h 21 min, peak 40.2 GB), in runs/020 (1 h 9 min, peak 40.9 GB), in runs/018 (1 h 19 min, peak 40.9 GB), in runs/015 (1 h 17 min, peak 41.4 GB of 47) and in runs/014 (1 h 6 min, 40.2 GB); sign-off routing, drc and lvs pass (runs/015); what takes the router's memory is not found |
| timing ECO | `flow/eco_extract.tcl`, `flow/eco.tcl` and `flow/eco_route.tcl` (`make eco`), a stage of the chain to the GDS. `FLOW_ECO_CLOCK=1` puts the clock slew step at TT (`flow/eco_clock.tcl`: leaf buffers of registers over 57 ps moved to the centre of their registers, then their nets rerouted) ahead of it; its reroute did not converge (runs/019), so it is off by default; it runs at commit b8808ee and later with `FLOW_ECO_CLOCK=1`, and the layouts of runs/020 and runs/021 do not need it. By default it keeps every wire: SLVT swaps for setup, then a capture clock buffer swapped to a slower flavour where a setup path still misses (one leaf buffer in runs/018, after 41 SLVT swaps; 28 hold swaps; in runs/020 47 SLVT swaps, no clock buffer, 2 hold swaps; in runs/021 28 SLVT swaps, no clock buffer, 2 hold swaps), and slower flavours for hold at FF and SS, then fill (269 and 184 cells in runs/013; 5 and none in runs/014 and none in runs/015, where the global-route stage repairs; its hold swaps also time shift clocking from runs/015). `FLOW_ECO_REROUTE=1` adds slew and hold buffers and reroutes their nets; that run had 3,399 router markers after its first iteration of 55 min and was stopped (runs/012) |
| utilization | 53.4% of the core on the final database, within the target of 52.5% to 53.5% (`make check-targets`, runs/021; 53.3% in runs/020, 53.4% in runs/018, 53.3% in runs/015 and runs/017) |
| power grid | M1/M2 rails, M5 to M7 straps, M8 at 12.5 um and M9 at the bump pitch, each M9 strap made five 2 um straps on the routed database (`flow/straps.tcl`); sign-off ir check fed at the bumps, each over a 16 um pad: 1.43% on VDD and 1.18% on VSS at 52.7 mW, against 2.4% (runs/021 and runs/020; 1.44% and 1.16% in runs/018, 1.41% and 1.14% in runs/017); one point a bump read 3.02% on VDD on release 1.0.1's layout |
| hand-off views | `make views`: GDS, abstract LEF, netlists, SPEF, each mode's SDC, Liberty models of the five modes at SS and FF and a min model beside each for hold, and the table of each output's earliest clock-to-output in the flat run against the min models', which `doc/integration.rst` carries; `make views-check` holds each port within 2 ps of the flat run, hold on the min models, and `scripts/views/model_limits` has no row; on the database of runs/021 all ten models PASS, setup within 1.17 ps and hold on the min models within 0.51 ps (runs/020 and runs/018 within 1.17 and 0.50 ps; runs/017: 1.19 and 0.48 ps); the shift models have every arc |
| test descriptions | STIL of the chains with 508 stuck-at patterns (`make stil`), ICL of the TAP and PDL of the BIST in `doc/`; on the final netlist (runs/021, runs/020 and runs/018, and runs/017 for release 1.0.1) the shift through all eight chains, the reset X check, the four BIST runs and the capture patterns pass, and `make netsim-broken` rejects each damaged input; the timed shift with SDF (`make netsim-shift-sdf`) passed at FF and SS on the layout of release 1.0, without the kit models' timing checks (runs/016), and was not run again |
| integration notes | `doc/integration.rst` and `doc/test.rst` |
| CI | `make ci`: function checks beside the flow to global placement, early check (on 12 cores), floorplan and scan targets on the stitched global placement, and `make gate-case`; 12 min 52 s for `.ci/run` on a fresh clone of commit 23ec23a with an empty HOME beside the sign-off run and 17 min 33 s on 6672761 (runs/021), 15 min 23 s for `.ci/run` on a fresh clone of commit 20b23e3 with an empty HOME and 16 min 21 s on 15e18d2 (runs/020), 14 min 3 s for `.ci/run` on a fresh clone of commit 2fc0e27 with an empty HOME (runs/019; 15 min 26 s on b8808ee), 14 min 49 s on f677611 (runs/018; 15 min 0 s on 249edc6 while the detailed route shared the machine), 16 min 15 s on commit 7721b78 beside the release runs (13 min 13 s on commit 5f5c44a, idle), within the 20-minute aim |

## Targets and results

The figures are from the sign-off run of runs/021 on the layout of the
current RTL (`signoff run signoff/atc.toml` on commit 23ec23a, the RTL of
b19acff: SIGNOFF PASS) unless another run is named; release 1.0.1's are in runs/017. Timing is with 5% OCV, 10% on the
macros and 25 ps of setup uncertainty. runs/README.rst has the table of runs,
and runs/signoff.csv the run's recorded figures.

| target | specification | measured | run |
|---|---|---|---|
| lookup rate, all hits | at least 100% | 100% | `test=workload`, sign-off bench check, runs/021 |
| miss rate per round trip | at least 95% of the depth | 100% at depth 16 | `test=workload`, sign-off bench check, runs/021 |
| hit latency | at most 6 cycles | 6 | `test=workload`, sign-off bench check, runs/021 |
| lookup port closed for other operations | at most two cycles in a row | at most 2 (937 of 5,119 offered cycles closed in the `prefetch` run's full-rate phase) | bench monitor, `make function` on b19acff, runs/018; proved at the arbiter (`make formal`) |
| core clock at SS | 888.889 ps | WNS +3.05 ps (func and capture; bist +3.19 ps; every mode met), on extracted parasitics: met | sign-off slack check, runs/021 |
| hold at FF | met | met in every mode at FF, TT and SS (+2.3 ps at FF) | sign-off slack check, runs/021 |
| clock slew at TT | at most 60 ps | 56.3 ps: met (61.5 ps at one pin on the layout of runs/018) | sign-off clocks check, runs/021 |
| macro clock advance at FF | at least 40 ps | 45.3 to 57.0 ps | tree stage log of the runs/020 layout, whose tree runs/021 keeps |
| utilization on the routed database | 52.5% to 53.5% | 53.4% | `make check-targets` on the final database, runs/021 |
| outline | near 1.6:1, long side north | 287.0 x 179.4 um, 1.60 | `make check-targets` on the same database |
| SLVT share of cells | at most 35% | 14.7% (14,839 of 100,719 cells) | `make check-targets` on the same database |
| hold buffers | under 10% of cell area | 3.4% (6,795 cells of the hold, global-route and ECO rounds, 477.7 um2) | `make check-targets` on the same database |
| scan chains | eight, longest within 2% of the mean, under 1% of hops over 20 um | eight, 0.03% over the mean, 0.13% of hops | `make check-targets` on the same database |
| static IR drop | 2.4% at the workload's power, bumps at 50 um | 1.43% on VDD, 1.18% on VSS at 52.7 mW, fed at the bumps over 16 um pads (position a) | sign-off ir check, runs/021 |
| slew | at most 320 ps | 265.5 ps at SS, 253.0 ps at FF: met (328.1 ps at FF at 15 pins of one net in runs/020) | sign-off electrical check, runs/021 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface specification, the protocol models chapter, the verification plan, the review table, the test document with the ICL and PDL, the integration notes (with the output hold table that `make views` writes) and the release notes |
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | the project's model of the `fakeram_256x128` macro |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `murphi/` | Murphi models of the tracker protocol (`make model`) |
| `constraints/` | one SDC per mode, arranged by clock and interface |
| `flow/` | synthesis, floorplan, scan swap and stitching, power grid, placement, clock tree, repair, routing and final views (`flow/flow.mk`) |
| `scripts/` | the project's own target checks, netlist simulations (scan shift, reset X check, BIST through the TAP), the STIL writer and ICL/PDL reader, the hand-off views and their check, and the drop estimate |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/` | test inputs written by the project, and the smallest case of the timer's fault on a clock gate held open |
| `formal/` | the equivalence proof of a mutant, the proof of the lookup port's closure bound, and the failing runs of the mutants and of the admission rule before its mend |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts, all as installed on the build machine, and Debian's
`rumur` for the protocol models.

## Commands

The test command, which `.ci/run` calls after installing what it needs, is
`make ci`.


| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/atc.toml --only lock,design,bench,coverage,mutants`, and beside it the flow through global placement, whose chains are stitched in `build/flow/ci` for `signoff run --early` and the floorplan and scan check |
| `make bench` | the testbench on the RTL, through `signoff` |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement and placement repair into `build/flow` |
| `make gds` | every stage to the routed database, the ECO stage, the M9 straps stage and the GDS |
| `make route-stop ROUTE_STOP_ITER=N` | makes the router's database after iteration N the routed database, when the route stage has to be stopped; the stop is written to `build/flow/5_2_route.stopped` |
| `make eco` | the timing ECO on the routed database, a stage of the chain to the GDS: extraction in a session of its own, SLVT swaps for setup, slower flavours for hold, fill; with `FLOW_ECO_REROUTE=1` slew and capacitance repair, hold buffers and the reroute of the touched nets instead of the hold swaps; with `FLOW_ECO_CLOCK=1` the clock slew step at TT and its reroute first (did not converge, runs/019) |
| `make congestion-map`, `make marker-map` | pictures of the global route's guide demand on M2 to M4 and of the detailed router's markers, into `build/flow` |
| `make views` | the hand-off views from the final database into `build/views`, and `make views-check` on their timing models |
| `make stil` | the STIL description of the chains from the final database, into `build/test` |
| `make signoff` | the GDS, then `signoff run signoff/atc.toml` with every check, then the project's own scripts (`make own-checks`) and the hand-off views (`make views`) |
| `make netsim NETLIST=...` | the scan shift, reset X check and BIST simulations of a netlist |
| `make netsim-shift-sdf` | the shift through every chain on the final netlist with the SDF of the final database at FF and SS, net delays as delayed wires of a netlist copy (outside CI and `make signoff`, three-hour limit a corner) |
| `make views-check-damaged` | the views check on a model with one arc changed and on a min model with one arc made later, each of which must fail |
| `make netsim-capture`, `make netsim-capture-broken` | the STIL's stuck-at patterns on the final netlist against the synthesis netlist, and three damaged inputs that must fail |
| `make gate-case`, `make gate-timing`, `make gate-timing-broken` | the timer's fault on a clock gate held open, in two flops; every scan input timed in shift by the project's sessions and the flow's hold reading; the shift constraints read as written, which must fail |
| `make formal`, `make formal-broken` | the equivalence proof of the surviving `start_q` mutant and the proof of the lookup port's closure bound at the arbiter; the runs that must fail with the two mutants that survived release 1.0, and the bench run and the bounded proof that must fail on the arbiter's admission rule before its mend |
| `make bump-sites` | the bump sites of the ir check, written into `signoff/` from the final database |
| `make ir-estimate` | a static drop estimate of a grid variant on an earlier run's routed database (outside every other target) |
| `make model` | the Murphi protocol models (outside CI) |

`build/` holds every generated file and is never committed.
