.. ====================================================================
.. release_1_0.rst
.. Release 1.0 of the compare engine
.. ====================================================================

==============================
Release 1.0
==============================

1. Release
==========

Release 1.0 of the compare engine is commit 72d4620. Its layout is
that of run route_08 (commit 72b04c5). Between the two commits only
documents, record scripts and their make targets changed (worst paths
by class, port timing, latency table); no stage input, RTL, bench,
constraint or sign-off setting did, and the clean build of 72d4620 gave
the same cells, slack and figures. The views in views/ are the release's hand-off LEF and
Liberty files.

2. Release sign-off
===================

main at commit 72d4620 was cloned into a new folder with an empty build
folder. The continuous integration script ran there with an empty HOME
(.ci/run, that is make ci, 22 minutes, exit 0), and then
``signoff run signoff/compare_engine.toml --release`` on that build.
The release bars leave nothing open (signoff/pending lists no item),
and the decks leave out the kit's extra rules, as a release of over
10,000 cells does::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        16 of 16 items passed, 49 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  placement    3 of 3 items passed, 74 s
    PASS  antenna      1 of 1 items passed, 100 s
    PASS  grid         7 of 7 items passed, 137 s
    PASS  crossings    12 of 12 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 191 s
    PASS  parasitics   3 of 3 items passed, 197 s
    PASS  electrical   19 of 19 items passed, 198 s
    PASS  slack        42 of 42 items passed, 205 s
    PASS  corners      12 of 12 items passed, 210 s
    PASS  macros       15 of 15 items passed, 411 s
    PASS  constrained  19 of 19 items passed, 425 s
    PASS  exceptions   3 of 3 items passed, 425 s
    PASS  clocks       16 of 16 items passed, 425 s
    PASS  sdc          23 of 23 items passed, 425 s
    PASS  power        4 of 4 items passed, 564 s
    PASS  routing      6 of 6 items passed, 958 s
    PASS  lvs          12 of 12 items passed, 1066 s
    PASS  rtl          7 of 7 items passed, 1066 s
    PASS  gatesim      24 of 24 items passed, 1123 s
    PASS  ir           2 of 2 items passed, 1172 s
    PASS  mutants      2 of 2 items passed, 1228 s
    PASS  drc          3 of 3 items passed, 1509 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS compare_engine: 31 passed; not applicable: frozen, levels, faults

3. Own checks
=============

The own checks ran in make ci on the same build, and each passed:

.. list-table:: Table 1. Own checks on the release build
   :header-rows: 1

   * - Check
     - Result
   * - make model-test
     - 80 passed
   * - make check
     - 0 failed (95,112 cells as placed, pins on their edges, 16 chains)
   * - make check-slack
     - PASS, placed worst slack +0.533 ns (setup), +0.017 ns (hold)
   * - make check-clocks
     - clk_pix 1.726 to 2.075 ns (skew 0.349), clk_fab 1.054 to 1.218 ns
       (skew 0.164), both PASS
   * - make views, make check-views
     - VIEWS PASS, committed views equal the rebuilt ones
   * - make check-netlists
     - PASS on both netlists, the GDS and the six view files
   * - make function, make early, make routed
     - SIGNOFF PARTIAL with every check that ran passing (5, 4 and 10
       checks), goals 4 of 4
   * - make equiv
     - The routed netlist is equivalent to the RTL (scan_en held at 0)
   * - make scan-sim, make x-sim
     - SCAN PASS, XCHECK PASS

4. Closed and open
==================

Closed: the block signs off on the new memory release with no withdrawn
macro in either netlist, the GDS or the views (make check-netlists),
and the bench shows the latency at 15 cycles after the pixel four
pitches ahead at every pitch that it runs, from 64 to 2040 pixels
(runs/latency_by_pitch.rst). The open items, each with its reason, are
in the README: two mutant survivors argued unobservable, the decks
without extra and density rules, SRAM black boxes in LVS, 1,089 compare
points of the rtl check on random cycles, the assumed TopMetal2 pitch,
gate-level runs without single resets or scan capture, the unbuilt
early SRAM clock branch, and the limits of the Liberty views.
