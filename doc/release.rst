Release 1.0 of the address translation cache
=============================================

This note gives what release 1.0 of the ``atc`` block hands to chip
integration: the commit, the sign-off run, the views and test descriptions
and where ``make`` writes them, how each is made again from a clean
checkout, the tools, and what stays open. The integration notes
("Integration of the address translation cache") say how the chip places,
connects, powers, times and tests the block, and the test document ("Test of
the address translation cache") how a tester uses it.

Release commit and sign-off
---------------------------

Release 1.0 was signed off on commit ee2fa88, and the tag ``atc-1.0`` marks
the commit that adds this note and the run's record. Between the two, only
the documents, ``runs/`` and the timed shift simulation's scripts
(``scripts/netsim/sdf_sim.py``, ``scripts/netsim.mk``) change, which no
sign-off check, no flow stage and no view reads; ``git diff --stat ee2fa88
atc-1.0`` lists them. The layout is the final database of the flow as it
stands since commit 739ab90: no later commit changes an input of a flow
stage (``make`` rebuilds a stage only when the content of its inputs
changes, and on a clean checkout of ee2fa88 it rebuilt none).

.. list-table:: Sign-off of release 1.0 (runs/016)
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/atc.toml --release -j 7 --out build/signoff/release``
     - SIGNOFF PASS atc: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults (1 h 21 min)
   * - ``make signoff SIGNOFF_CORES=6 SIGNOFF_RECORD=--record``
     - SIGNOFF PASS atc: 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record; then every own check and ``make views``
       passed (1 h 41 min in all)
   * - ``make views-check-damaged``
     - the damaged model failed, as it must

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - figure
     - value
   * - setup at SS
     - +5.0 ps at 1.125 GHz (func and capture); bist +12.3 ps; shift and
       tap +638.2 ps
   * - hold
     - met in every mode: +6.7 ps at FF, +15.7 ps at TT, +20.2 ps at SS
   * - slew
     - none over 320 ps; worst 318.1 ps at SS
   * - clocks
     - skew 72.7 ps, port register skew 34.2 ps, clock slew 40.7 ps
   * - static drop at 52.8 mW, SS
     - VDD 1.49%, VSS 1.24%, against 2.4%
   * - area
     - die 287.0 x 179.4 um; cells 14,071.4 um2 besides nine macros;
       utilization 53.3% (``make check-targets``)
   * - routing
     - 878,129 um of wire on M2 to M7, 1,093,723 vias; drc and lvs pass

The sign-off command is the machine's ``signoff`` (version 1.6d), and only its
``SIGNOFF PASS`` is a sign-off. ``--release`` applies the release bars, under
which nothing may be open; ``signoff/pending`` is empty. The record of the
run, with the figures of both verdicts, is runs/016, and ``runs/signoff.csv``
holds the figures that later runs are compared against.

Deliverables
------------

Every deliverable is built by ``make`` from the committed files into
``build/``, which is never committed. The views come from the final database
``build/flow/6_final.odb`` and its GDS.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - deliverable
     - made by
     - content
   * - ``build/views/atc.gds``
     - ``make views``
     - the block's GDS. ``fakeram_256x128`` is the kit's abstract macro with
       no layout, so its cell is empty and the chip takes its layout from
       the kit.
   * - ``build/views/atc.lef``
     - ``make views``
     - abstract LEF: size, pins on their layers and places, and one
       obstruction over the block on each layer it uses
   * - ``build/views/atc.v``, ``build/views/atc_pg.v``
     - ``make views``
     - the final netlist without supply pins and physical cells, and with
       both
   * - ``build/views/atc_SS.spef``, ``build/views/atc_FF.spef``
     - ``make views``
     - the final extraction (one set of kit extraction rules, so the two hold
       the same parasitics)
   * - ``build/views/atc_<mode>.sdc``
     - ``make views``
     - the constraints of each of the five modes as signed off
   * - ``build/views/atc_<mode>_SS.lib``, ``build/views/atc_<mode>_FF.lib``
     - ``make views``
     - Liberty timing models of the five modes at SS and FF, each written in
       a session with one corner loaded, and checked port by port against
       the flat run (``make views-check``)
   * - ``build/views/output_hold.rst``
     - ``make views``
     - the earliest clock-to-output of every output group in the flat run at
       FF and SS against the models' clock-to-output, which the models give
       from the latest arrival; the integration notes carry the table
   * - ``build/views/NOTES.txt``
     - ``make views``
     - the database each view comes from (its sha256) and the check's
       verdict for each model
   * - ``build/test/atc.stil``
     - ``make stil``
     - STIL of the signals, the eight chains cell by cell, the timing, the
       scan procedures and the set-up through the TAP, from the final
       database
   * - ``doc/atc.icl``, ``doc/atc_bist.pdl``
     - committed
     - ICL of the TAP and its data registers, and PDL of the scan set-up,
       the BIST run and the status read; the BIST simulations retarget the
       PDL through the ICL

Rebuilding
----------

From a clean checkout of ``atc-1.0`` on a machine with the tools below:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - what it makes, and its time on the build machine
   * - ``make gds``
     - every flow stage from synthesis to the routed database, the timing
       ECO, fill and the GDS, into ``build/flow``, at pinned thread counts;
       several hours, of which the detailed route took 1 h 17 min at twelve
       threads and a peak of 41.4 GB of the machine's 47 GB (runs/015)
   * - ``make signoff SIGNOFF_CORES=N``
     - the GDS if missing, then ``signoff run signoff/atc.toml`` with every
       check into ``build/signoff/atc``, then ``make own-checks`` (STIL,
       the netlist simulations, the damaged inputs, the targets) and
       ``make views``
   * - ``signoff run signoff/atc.toml --release -j N --out build/signoff/release``
     - the release run
   * - ``make views``, ``make views-check``, ``make views-check-damaged``
     - the views and their check, and the check's rejection of a model with
       one arc changed
   * - ``make stil``
     - the STIL file
   * - ``make netsim``, ``make netsim-broken``
     - the scan shift, the four-state reset check and the BIST runs on the
       final netlist, and the damaged inputs that must fail
   * - ``make netsim-shift-sdf``
     - the shift through every chain with the SDF of the final database at
       FF and SS (outside CI and ``make signoff``)
   * - ``make ci``
     - the test command: the function checks and the flow to global
       placement with the early check

The flow's results repeat exactly at the pinned thread counts; a stage
whose inputs are unchanged is not run again.

Tools
-----

.. list-table::
   :header-rows: 1

   * - tool
     - version on the build machine
   * - ``signoff``
     - 1.6d
   * - OpenROAD
     - 26Q2
   * - Yosys with ``read_slang``
     - 0.69
   * - Verilator
     - 5.046
   * - Icarus Verilog
     - 13.0
   * - KLayout
     - 0.30.8
   * - ASAP7 platform of OpenROAD-flow-scripts
     - as installed under ``$FLOW_HOME/platforms/asap7``
   * - ``rumur`` (Murphi models, outside CI)
     - Debian's package

What stays open
---------------

Nothing of the sign-off is open: ``signoff/pending`` is empty. The
integration notes, section Open items, list what the chip has to allow for,
and the test document what was not tested. In short:

* The Liberty models read output hold up to 205.4 ps later than the flat run
  (the integration notes give each output group's earliest clock-to-output),
  the reset recovery arcs include clock latency that the bound leaves out,
  and the shift models have no arc at ``ahb_hwdata`` and at ``scan_out[1]``,
  ``[2]``, ``[6]`` and ``[7]``.
* ``fakeram_256x128`` has only a typical Liberty view and no layout, so
  macro timing, power and drop are estimates, and the chip takes the
  macro's layout from the kit.
* The drop figures feed each rail over its whole M9 straps; the drop along
  the straps between the chip's bumps is the chip's to add.
* The worst slew is 1.9 ps under its limit.
* 13 of 43,598 equivalence compare points rest on random simulation, and
  the comparison holds ``scan_en`` at 0; two mutants survive.
* No ATPG patterns exist, so capture is not simulated, and the STIL, ICL and
  PDL have been read only by the project's own scripts.
* The timed shift with SDF (``make netsim-shift-sdf``) passed at FF and SS,
  about two hours a corner, but Icarus takes none of the kit models' timing
  checks, so it shows no margin (runs/016).
* The detailed route peaks at 41.4 GB of the machine's 47 GB; what takes the
  memory was not found.
