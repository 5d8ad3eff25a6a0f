.. ====================================================================
.. route_06.rst
.. Layout and sign-off after the route_05 fixes
.. ====================================================================

=================================
Run route_06: sign-off passes
=================================

1. Changes from route_05
========================

Run route_06 is the layout of commit 8888b07, built from a clean build
folder in about four minutes on eight threads. It differs from route_05
in four ways: the second scan stitch feeds the port buffers, the reset
synchronizers stand in a region beside the south pins, the layout
constraints hold the test inputs 0.9 ns early, and design.json describes
rst_fab_n as an asynchronous reset. A rebuild after a settings change
that does not touch the layout (commit f3db661) wrote the same routed
netlist, byte for byte.

.. image:: route_06.png

2. Sign-off
===========

The whole sign-off ran once, with --record, and passed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        16 of 16 items passed, 42 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  placement    3 of 3 items passed, 78 s
    PASS  antenna      1 of 1 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  grid         7 of 7 items passed, 170 s
    PASS  crossings    12 of 12 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  parasitics   3 of 3 items passed, 218 s
    PASS  electrical   19 of 19 items passed, 219 s
    PASS  slack        42 of 42 items passed, 222 s
    PASS  corners      12 of 12 items passed, 226 s
    PASS  macros       15 of 15 items passed, 418 s
    PASS  constrained  19 of 19 items passed, 425 s
    PASS  clocks       16 of 16 items passed, 425 s
    PASS  exceptions   3 of 3 items passed, 426 s
    PASS  sdc          23 of 23 items passed, 426 s
    PASS  routing      6 of 6 items passed, 654 s
    PASS  power        4 of 4 items passed, 664 s
    PASS  rtl          7 of 7 items passed, 924 s
    PASS  gatesim      24 of 24 items passed, 965 s
    PASS  ir           2 of 2 items passed, 1025 s
    PASS  lvs          12 of 12 items passed, 1102 s
    PASS  mutants      2 of 2 items passed, 1114 s
    PASS  drc          3 of 3 items passed, 1336 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compar
    SIGNOFF PASS compare_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Table 1 gives the figures before and after.

.. list-table:: Table 1. Sign-off figures
   :header-rows: 1

   * - Figure
     - route_05
     - route_06
   * - Setup slack (func, slow)
     - +0.356 ns
     - +0.420 ns
   * - Hold slack (worst mode and corner)
     - -0.141 ns (shift, slow)
     - +0.044 ns (fast)
   * - Placed cells
     - 97,661
     - 98,271
   * - Cell area, share of the core
     - 1,470,450 um2, 65.4%
     - 1,476,415 um2, 65.5%
   * - Wire, vias
     - 4.91 m, 715,518
     - 4.94 m, 717,705
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Power in the workload
     - 62.6 mW
     - 62.8 mW
   * - Static IR drop
     - 0.18% (2.1 mV)
     - 0.19% (2.3 mV)
   * - Clock skew, latency, slew
     - n/a
     - 0.218 ns, 1.66 ns, 62 ps
   * - Coverage, lines and branches
     - 99.4%, 99.3%
     - 99.4%, 99.3%
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

3. What it leaves out
=====================

The decks ran without the kit's extra rules (decks.extra_rules is
false for a design of this size), and density was not checked. LVS
treats the kit's SRAMs as black boxes. The rtl check proved 8,337 of
9,426 next states and every output; 1,090 of 31,407 compare points, all
in the interpolator arithmetic, rest on 64 random runs of 20,000
cycles. The power sources are the crossings of the chip's TopMetal2
straps assumed in the integration notes. Three mutants survive: the low
magnitude bits of the difference, the first stage of the pixel reset
synchronizer without its reset, and the group-0 map read in the
warm-up.
