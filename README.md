# Wainwright-ATC address translation cache

`atc` is the device address translation cache of a 64-function PCIe network
controller. The DMA hub sends one lookup per clock and gets hits back in six
cycles; misses become PCIe ATS translation requests to the host interface,
whose completions are installed in 256 hashed buckets of eight ways. The host
can invalidate translations at any time, and software programs function ranges
and descriptor rings over AHB-Lite. The block is one flat design on ASAP7 at
1.125 GHz with nine `fakeram_256x128` macros, full scan, clock gating, an
IEEE 1149.1 TAP and an at-speed March C- BIST of all nine macros.

![layout after the clock tree and hold repair](runs/layout_tree.png)

The picture shows the database of the first full pass after the clock tree
and the mended hold stage (runs/008): macros in blue at the south, clock
buffers in magenta, hold buffers in cyan, other cells in green and the M8 and
M9 straps across.

## Status

The block is not signed off. The second full pass (runs/009) put the design
into the outline derived from the first pass, 287.0 x 179.4 um, and took it
through scan stitching, the clock trees, setup and hold repair and global
route, where every target that the project's scripts measure is met,
utilization included (53.3%). Detailed routing has not finished. Its first
iteration took 65 minutes on twelve threads and left 32,671 markers, two
thirds on M2, and the first repair iteration had reached half of the die
after 46 minutes with 24,266. So there is still no routed database, GDS,
extracted timing or full sign-off run, and `make signoff` has not run to the
end. The RTL is frozen at commit 8a00402 (no RTL file has changed since).

| item | state |
|---|---|
| specification, interface specification, review table | written; each review row names the run or model that covers it |
| Murphi protocol models | pass, and each fix turned off gives its counterexample (`make model`, `make -C murphi broken`) |
| RTL | complete and frozen at 8a00402, `TRACKER_DEPTH` 16 from the first synthesis count (runs/001) |
| testbench | all twelve runs pass on the RTL and, from random starts, on the synthesis netlist and that of the setup-repaired tree |
| mutants | 29 of 30 caught (bar 26), 19 of 20 in control logic (bar 14), in CI |
| coverage | 99.4% of lines and 99.6% of branches (bar 90%), in CI |
| outline | 287.0 x 179.4 um, 1.60:1, long side north, from the routed area of the first pass |
| scan | eight chains of 1,738 or 1,739 flops, one lockup latch, 0.17% of hops over 20 um after reordering on the tree |
| clock tree | built; macros clocked 51.0 to 60.7 ps ahead of the registers at FF (runs/009) |
| timing | after global route -65.7 ps of setup at SS (TNS -10.1 ns) and -10.7 ps of hold at FF (runs/009); the worst paths are the register bridge's address into the function-table clock gates |
| routing | global route without overflow; detailed route not finished (runs/009) |
| timing ECO | `flow/eco.tcl` (`make eco`): SLVT swaps on failing setup paths and hold buffers at the latest pin of each failing path whose setup slack pays for them, then fill and the router. It is outside the chain, since it has run only on a global-routed database of the first pass, with the router left out |
| utilization | 53.3% of the core on the global-routed database, which detailed routing does not change |

## Targets and results

The bench figures are from the sign-off bench check on commit bc4e5d8. The
layout figures are func mode with 5% OCV, 10% on the macros and 25 ps of
setup uncertainty, from the stage and commit named; runs/README.rst has the
table of runs.

| target | specification | measured | run |
|---|---|---|---|
| lookup rate, all hits | at least 100% | 100% | `test=workload` |
| miss rate per round trip | at least 95% of the depth | 100% | `test=workload` |
| hit latency | at most 6 cycles | 6 | `test=workload` |
| core clock at SS | 888.889 ps | WNS -65.7 ps, TNS -10.1 ns on global-route parasitics | runs/009, commit f3af66a |
| hold at FF | met | WNS -10.7 ps, TNS -0.19 ns on global-route parasitics | runs/009, commit f3af66a |
| macro clock advance at FF | at least 40 ps | 51.0 to 60.7 ps | runs/009, commit f3af66a |
| utilization on the routed database | 53% | 53.3% after global route (not yet detail-routed) | `make check-targets` on the global-routed database, which fails as a whole there since no net is routed, runs/009, commit f3af66a |
| outline | near 1.6:1, long side north | 287.0 x 179.4 um, 1.60 | `make check-targets` on the same database |
| SLVT share of cells | at most 35% | 13.7% | `make check-targets` on the same database |
| hold buffers | under 10% of cell area | 4.0% (7,643 buffers) | `make check-targets` on the same database |
| scan chains | eight, longest within 2% of the mean, under 1% of hops over 20 um | eight, 0.04% over the mean, 0.17% of hops | `make check-targets` on the same database |
| static IR drop | 2.4% at the workload's power | not yet run | |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface specification, the protocol models chapter, the verification plan and the review table |
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | the project's model of the `fakeram_256x128` macro |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `murphi/` | Murphi models of the tracker protocol (`make model`) |
| `constraints/` | one SDC per mode, arranged by clock and interface |
| `flow/` | synthesis, floorplan, scan swap and stitching, power grid, placement, clock tree, repair, routing and final views (`flow/flow.mk`) |
| `scripts/` | the project's own target checks and netlist simulations (scan shift, reset X check, BIST through the TAP) |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | test inputs written by the project |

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
| `make ci` | the test command: `signoff run signoff/atc.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check on the stitched database |
| `make bench` | the testbench on the RTL, through `signoff` |
| `make place` | synthesis, floorplan, scan swap, power grid and placement into `build/flow` |
| `make gds` | every stage to the routed, filled database and its GDS |
| `make eco` | the timing ECO on the routed database, outside the chain to the GDS |
| `make signoff` | the GDS, then `signoff run signoff/atc.toml` with every check, then the project's own scripts (`make own-checks`) |
| `make netsim NETLIST=...` | the scan shift, reset X check and BIST simulations of a netlist |
| `make model` | the Murphi protocol models (outside CI) |

`build/` holds every generated file and is never committed.
