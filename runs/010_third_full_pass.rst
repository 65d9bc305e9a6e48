Third full pass: a route stopped after its first repair iteration, final views, GDS and the first full sign-off run
===================================================================================================================

This pass starts from the global-routed database of the second pass
(runs/009, commit f3af66a: every stage's inputs unchanged, so ``make`` reran
none of them) and takes it through detailed routing, final views, GDS and a
full run of ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout.
The route stage was stopped after its first repair iteration to leave time
for sign-off, so this pass is dirty by design: what it gives is the first
complete run of every check on a routed layout.

Detailed route (commit 9a4552a)
-------------------------------

The route stage now writes the router's database after every iteration
(``detailed_route_debug -snapshot_dir`` with the ``DRT snapshot`` debug
level; the router writes nothing without the debug level, which a run on a
small test design showed first). ``make route-stop ROUTE_STOP_ITER=N`` then
makes the database of iteration N the routed database, counts the markers
of each iteration from the router's console and refuses a database in which
a signal net has no wires; it failed as it should on a missing iteration, on
a console without counts and on an unrouted database of the small design.

The router repeats exactly at twelve threads: the initial iteration gave the
same 32,671 markers as in runs/009. The router's own lines::

  [INFO DRT-0199]   Number of violations = 32671.
  [INFO DRT-0267] cpu time = 11:43:46, elapsed time = 01:04:04, memory = 34815.93 (MB), peak = 38049.04 (MB)
  [INFO DRT-0199]   Number of violations = 5238.
  Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
  Corner Spacing       0      1      0      0      0      0      0      0      0      0
  CutSpcTbl            0      0      0    118      0     51      0     10      0      2
  EOL                  0    418     50      0     48      0      3      0      3      0
  Metal Spacing       58    137    624      0    105      0      9      0      2      0
  Recheck              5    499    361      0     38      0      0      0      0      0
  Short                0    170     80      3     56      0      4      0      0      0
  eolKeepOut           0   1962    173      0    224      0     12      0     12      0
  [INFO DRT-0267] cpu time = 17:26:00, elapsed time = 01:43:50, memory = 37002.22 (MB), peak = 42250.04 (MB)

The first repair iteration took the markers from 32,671 to 5,238 (84% fewer)
in 104 minutes, at a peak of 42.3 GB of the machine's 47. The router was
stopped when the second repair iteration began, and ``make route-stop
ROUTE_STOP_ITER=1`` kept iteration 1::

  route-stop: iteration 1 kept, 5238 markers

Wire length is 830,241 um (M2 156,332, M3 261,658, M4 202,244, M5 99,028,
M6 97,325, M7 13,651; nothing on M1, M8 or M9) with 1,146,207 vias.

Final views and extraction
--------------------------

The final stage (6 minutes) wrote the database, DEF and netlists before
extraction, extracted 102,028 nets and read the SPEF back for each corner.
On the extracted parasitics, func mode::

  setup WNS -61.9 ps TNS -5888.5 ps (slow)
  hold WNS -9.5 ps TNS -92.2 ps (fast)

Setup is 3.8 ps better than on global-route parasitics (-65.7 ps) and TNS
fell from -10.1 to -5.9 ns; hold moved from -10.7 to -9.5 ps. The five worst
setup paths are still the register bridge's ``reg_address`` (fabric clock)
into function-table clock-gate enables under the crossing's one-period
maximum delay (-61.9 to -52.7 ps); the next ones are core paths into the
slices' translation registers (-42.1 ps) and the BIST background into a tag
macro (-39.8 ps).

The worst setup path, from the final stage's timing report::

  Startpoint: u_reg_bridge.reg_address[0]$_DFF_P_
              (rising edge-triggered flip-flop clocked by fab_clk)
  Endpoint: u_core.u_func_table.g_row[42].u_gate.u_icg
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: path delay
  Path Type: max
  Corner: slow
  
  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                  20.9    0.0    0.0 ^ u_reg_bridge.reg_address[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       2    5.1   74.2   90.2   90.2 ^ u_reg_bridge.reg_address[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      17   37.2   81.1   40.1  130.2 v _157983_/Y (INVx8_ASAP7_75t_R)
      22   22.4   27.6   85.1  215.4 v place12656/Y (BUFx24_ASAP7_75t_L)
      85   76.9   59.1   72.0  287.3 v wire24554/Y (BUFx24_ASAP7_75t_R)
       1    2.2   27.1  123.8  411.1 v _110148_/Y (OA211x2_ASAP7_75t_L)
       1    0.7   19.4   40.6  451.7 v _110155_/Y (OA33x2_ASAP7_75t_SL)
       1    1.4   19.0   21.3  473.1 v _110156_/Y (AND3x1_ASAP7_75t_SL)
       3    3.3   42.4   23.2  496.2 ^ _110157_/Y (OAI21x1_ASAP7_75t_SL)
       4    5.4   47.3   28.3  524.5 v _110634_/Y (NAND2x1_ASAP7_75t_SL)
      10   12.3  106.2   95.0  619.6 v _110952_/Y (OR5x1_ASAP7_75t_SL)
      33   32.8   56.9   44.6  664.2 v place10251/Y (BUFx6f_ASAP7_75t_SL)
       2    1.2   47.0   60.2  724.3 ^ _115105_/Y (NAND3x2_ASAP7_75t_SL)
      38   32.2  123.5   59.5  783.8 ^ place10203/Y (BUFx3_ASAP7_75t_SL)
       1    6.5   77.5   86.1  869.9 ^ _115418_/Y (AO221x1_ASAP7_75t_SL)
                  78.0    3.5  873.4 ^ u_core.u_func_table.g_row[42].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                               873.4   data arrival time
  
                        888.9  888.9   max_delay
                        -77.4  811.5   library setup time
                               811.5   data required time
  -------------------------------------------------------------------------
                               811.5   data required time
                              -873.4   data arrival time
  -------------------------------------------------------------------------
                               -61.9   slack (VIOLATED)
  

The worst hold path is an input port
(``inv_req_page[35]``) into ``u_inv.inv_mask``. The stage's report also
lists pins over the 320 ps slew limit by up to 38.2 ps, since nothing was
repaired after the tree.

GDS
---

The GDS stage streamed the DEF with the three flavours' cell GDS in
1.5 minutes; only the macro, which ships without layout, is empty::

  [WARNING] LEF Cell 'fakeram_256x128' ignored. Matches GDS_ALLOW_EMPTY.
  [INFO] No orphan cells in the final layout

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` ran from a clean checkout of
commit 4b33233 (build/ linked to the shared build folder, so that only the
stages whose inputs changed ran: the final views and the GDS) on ten cores.
The command took 114 minutes (13:20 to 15:14), most of it in the
routing check's tiles and the timing audits of each mode. The verdict and each check, as the command
printed them::

  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 102 s
  PASS  structure    7 of 7 items passed, 118 s
  PASS  bench        17 of 17 items passed, 157 s
  PASS  placement    4 of 4 items passed, 209 s
  PASS  grid         7 of 7 items passed, 220 s
  PASS  coverage     3 of 3 items passed, 278 s
  PASS  crossings    15 of 15 items passed, 476 s
  PASS  equiv        6 of 6 items passed, 672 s
  PASS  macros       7 of 7 items passed, 1170 s
  FAIL  lvs          6 of 7 items passed, 1259 s
  PASS  gatesim      24 of 24 items passed, 1647 s
  PASS  power        5 of 5 items passed, 1976 s
  PASS  parasitics   3 of 3 items passed, 2026 s
  FAIL  electrical   0 of 31 items passed, 2027 s
  FAIL  slack        89 of 105 items passed, 2042 s
  PASS  corners      20 of 20 items passed, 2043 s
  FAIL  ir           0 of 2 items passed, 2462 s
  PASS  mutants      2 of 2 items passed, 2755 s
  FAIL  drc          3 of 12 items passed, 2831 s
  PASS  rtl          7 of 7 items passed, 3143 s
  FAIL  routing      3 of 30 items passed, 6179 s
  PASS  exceptions   3 of 3 items passed, 6738 s
  FAIL  clocks       43 of 46 items passed, 6740 s
  FAIL  constrained  32 of 40 items passed, 6742 s
  FAIL  sdc          44 of 49 items passed, 6743 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL atc (not signed off): 18 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, sdc, constrained; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run wrote runs/signoff.csv (``--record``), so the next full run's
record check compares its figures with these. Its main figures: power
81.0 mW at SS (60.3 mW of it the macros'), cell area 14,031.5 um2,
utilization 53.3%, wire 830,241 um, setup slack -61.9 ps, hold slack
-444 ps (shift mode).

What failed, and why:

* **lvs** (176 shorts, among them VDD to VSS) and **drc** (M4 bends and
  spacing, M5 and M6 spacing, V3 width, V4 to V6 spacing, in the 105 of 522
  windows that the deck sampled) are the markers that the stopped route left;
  the router still had 170 M2, 80 M3 and 56 M4 shorts after iteration 1.
  The one V6 spacing marker at (223.22, 170.38) may come from the grid's
  M6 to M7 via arrays, as the command's hint says; it has not been looked at.
* **routing**: the router's checker, run afresh, found 4,168 markers in 27
  rules (M2 end-of-line keep-out 1,962, M3 spacing 585, M2 end-of-line
  spacing 418, M2 shorts 171 among them) and 291 shorts; no open.
* **clocks**: in shift mode the register of ``ahb_hrdata[28]`` is clocked
  431 ps after the port registers' mean at SS, against 250 ps.
* **sdc** and **constrained**: the scan ports have budgets only in shift
  mode. In the other four modes ``scan_in`` has no input delay and
  ``scan_out`` no output delay, and no ``[[timing.port]]`` entry gives
  ``scan_out`` a load; ``scan_in[0]`` to ``scan_in[3]`` also reach logic
  with no input buffer (an item of electrical). The placed database of the
  early check had no scan ports yet, so these show only now.
* **slack**: setup -61.9 ps at SS in func, capture and bist mode, on the
  register bridge's ``reg_address`` into the function-table clock gates
  (423 endpoints, 5.9 ns in all, in func mode); hold -14.1 ps at FF in func
  and capture mode, from the ``inv_req_page`` and ``ats_cpl_tag`` inputs
  into core registers (42 endpoints). In shift mode hold misses by up to
  444 ps at SS (37 endpoints), from ``u_reg_bridge.acknowledge`` into the
  first stage of its synchroniser and from ``response_rdata`` into the AHB
  read data: in shift mode both domains run on the shift clock, so their
  functional crossing paths are timed as paths of one clock, and no stage
  repairs hold in shift mode.
* **electrical**: up to 73 pins over the 320 ps slew limit (FF) and one
  output over its capacitance limit (``_085673_/Y``, 26.3 fF against
  23.0 fF), in every mode: nothing repairs slew or capacitance after the
  tree.
* **ir**: static drop 4.45% on VDD (28.0 mV, at the clock buffer of the
  slice 1 tag macro near the south edge) and 3.28% on VSS (20.7 mV, at the
  same macro) against 2.4%, at 81.0 mW, with each rail fed over its M9
  straps, at SS. Of that power 60.3 mW is the macros': Liberty gives each
  about 3.2 mW in the workload (power/instances.tsv of the run), and the
  specification's limit of 3.5 mW a macro is added to that, since the
  command adds ``macro_mw`` to each instance, so each macro counts 6.7 mW
  where the specification's Power grid and IR drop section assumes 3.5 mW.
  The drop is therefore judged at more macro current than the specification
  asks for; how much of the miss that accounts for has not been measured.
  The drop is worst at the south edge, where the macros' own rails and the
  thin M5 straps over them carry the current.

The lock check printed N/A because the clean checkout's folder has no lock
beside it; ``signoff lock`` in the working checkout printed ``LOCK PASS``.

The project's own scripts on the final netlist and database (``make
own-checks``) all passed: scan shift through all eight chains (0
mismatches), the reset X check, BIST through the TAP with every macro
passing (``BIST_STATUS 0x003 ... fail flags 000000000``) and with the bridge
fault in the slice 2 tag macro (``BIST_STATUS 0x011 ... fail flags
000000100``), and every target of ``make check-targets`` on 6_final.odb::

  PASS target_utilization: 53.3% of 50443 um2 (limit: 52.5% to 53.5%)
  PASS target_outline: 287.00 x 179.40 um, 1.60:1 (limit: 1.5:1 to 1.7:1, long side north)
  PASS target_slvt: 13.73%, 13805 of 100556 cells (limit: at most 35% of cells)
  PASS target_hold_buffers: 3.97%, 7643 buffers, 557.2 of 14031.5 um2 (limit: under 10% of cell area)
  PASS target_scan_balance: longest 1739, mean 1738.2, 0.04% over (1739 1739 1738 1738 1738 1738 1738 1738) (limit: longest within 2% of the mean)
  PASS target_scan_hops: 24 of 13899 hops over 20 um (0.17%), longest 97.1 um (limit: under 1% of hops over 20 um)

Not run in this pass
--------------------

Rerunning ``detailed_route`` on a database of an earlier iteration does not
resume the route: on the small test design it ran pin access, track
assignment and the initial iteration again and reached the same counts as a
fresh run, so a stopped route cannot be continued from its snapshot.

The timing ECO (``make eco``) was not run: it ends in a detailed route,
and a route of this size needs hours at each repair iteration, so it waits
for a converged route. The route stage's full run (64 iterations) has not
been run to the end; ``make`` on a fresh machine would run it, and its
result will differ from this stopped one.
