Clock tree with measured macro taps
===================================

The tree stage (``flow/cts.tcl``) takes the nine macro clock pins off
``core_clk``, builds the register tree with BUFx4 to BUFx12 on M5 and above,
and then gives each macro a BUFx12 beside its clock pin. In the first version
that buffer hung on the root, and the macros were clocked far too early at the
slow corner, so the write data into the macros failed setup.

The tree builder puts the 464 clock gates on a tree of their own, as it does
for macros (``CTS-0011 Clock net "core_clk" for macros has 464 sinks``), six
levels deep, and the 3,616 ungated registers on one of six to seven levels::

  [INFO CTS-0098] Clock net "core_clk"
  [INFO CTS-0099]  Sinks 464
  [INFO CTS-0102]  Path depth 6 - 6
  [INFO CTS-0098] Clock net "core_clk_regs"
  [INFO CTS-0099]  Sinks 3616
  [INFO CTS-0102]  Path depth 6 - 7

Clock latency by sink group, before any repair (ps):

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - FF mean (min to max)
     - SS mean (min to max)
   * - ungated registers
     - 3,616
     - 283 (268 to 319)
     - 501 (474 to 541)
   * - registers behind a clock gate
     - 10,200
     - 314 (257 to 342)
     - 543 (457 to 583)
   * - macros, buffer on the root
     - 9
     - 240 (222 to 259)
     - 360 (340 to 380)

Of the 1,072 failing setup endpoints at the macros' write pins, the worst was
-169 ps, and they held 93.6 ns of the 98.1 ns TNS. All other groups together
held 4.5 ns: the install buffer, pending buffer, way slices, tracker and the
clock-gate enables (the worst of those -9 ps).

Fix: each macro's buffer now taps the register tree at the buffer output whose
fast-corner arrival puts the macro about 57 ps ahead of the registers' mean,
with branch wire counted at 0.2 ps/um. The tap is measured after it is
connected, and each macro that lands outside 45 to 70 ps moves its wanted
arrival by its miss and takes another tap, for up to four rounds. The stage
fails if a macro is less than 40 ps ahead.

.. list-table::
   :header-rows: 1

   * - version
     - macro advance at FF (ps)
   * - buffer on the root output
     - 43 to 74 (first tree), 92 to 109 (``-balance_levels``)
   * - one tap per macro within 60 um, one correction
     - 48 to 153 (four macros found no near tap)
   * - any tap, distance weighted, one correction
     - 30 to 67
   * - as committed, up to four corrections
     - 46 to 59 (commit 7a3f167, ``build/flow/4_cts_clock.rpt``); 85 to 105 at
       SS, against a register mean of 507.9 ps there

With the taps in place the setup repair started from WNS -152 ps and TNS
-58 ns over 1,988 endpoints, the worst at clock-gate enables in the pending
buffer and tracker. Those gates sit on the earlier gate tree, so their enables
lose the gates' own insertion. Hold at FF before repair was -64 ps, with 497
failing endpoints (TNS -7.2 ns), 310 of them inside the core.

A full timing update of the placed tree took 66 s with both corners loaded and
32 s with the slow corner alone, and setup repair with both corners finished
no pass in 15 minutes. Setup repair therefore runs with the slow corner alone
and hold repair with both. The gated and ungated registers still differ by
about 30 ps at FF, which the tree builder does not balance. That is left open.
