.. ====================================================================
.. route_07.rst
.. Layout with the constraints read after the scan swap
.. ====================================================================

=====================================
Run route_07: the signed-off layout
=====================================

1. Change from route_06
=======================

The clean build of CI stopped at the placed slack check on route_06's
flow (-1.434 ns, 381 clk_pix and 37 clk_fab endpoints)::

    Startpoint: u_config_sync.held_coef[2]$_DFFE_PP_
    Endpoint: u_config_sync.applied_coef[2]$_DFFE_PP_
              -1.43   slack (VIOLATED)

The scan swap destroys and recreates every flop, and the copy of the
constraints that the floorplan step writes left out every exception
named by register clock pins, so the crossing bounds were missing until
the clock tree step read the committed constraints again. Placement
repair timed the crossings as transfers of 0.01 ns. The swap now reads
the constraints again (commit 6a0aab5), and the placed slack is +0.533
ns. Run route_07 is the layout of that commit, and the one that the
README's figures describe.

.. image:: route_07.png

2. Sign-off
===========

The whole sign-off ran once, with --record::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  bench        16 of 16 items passed, 23 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  crossings    12 of 12 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 167 s
    PASS  electrical   19 of 19 items passed, 169 s
    PASS  slack        42 of 42 items passed, 171 s
    PASS  corners      12 of 12 items passed, 176 s
    PASS  grid         7 of 7 items passed, 185 s
    PASS  exceptions   3 of 3 items passed, 348 s
    PASS  clocks       16 of 16 items passed, 348 s
    PASS  constrained  19 of 19 items passed, 348 s
    PASS  sdc          23 of 23 items passed, 377 s
    PASS  macros       15 of 15 items passed, 500 s
    PASS  power        4 of 4 items passed, 582 s
    PASS  lvs          12 of 12 items passed, 936 s
    PASS  routing      6 of 6 items passed, 973 s
    PASS  drc          3 of 3 items passed, 977 s
    PASS  rtl          7 of 7 items passed, 1053 s
    PASS  gatesim      24 of 24 items passed, 1058 s
    PASS  mutants      2 of 2 items passed, 1099 s
    PASS  ir           2 of 2 items passed, 1174 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compar
    SIGNOFF PASS compare_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Table 1 compares it with route_06.

.. list-table:: Table 1. Sign-off figures
   :header-rows: 1

   * - Figure
     - route_06
     - route_07
   * - Setup slack (func, slow)
     - +0.420 ns
     - +0.276 ns
   * - Hold slack (worst mode and corner)
     - +0.044 ns
     - +0.028 ns
   * - Placed cells (before the tree, after routing)
     - 95,904, 98,271
     - 95,224, 98,862
   * - Cell area, share of the core
     - 1,476,415 um2, 65.5%
     - 1,477,865 um2, 65.6%
   * - Wire, vias
     - 4.94 m, 717,705
     - 4.93 m, 721,266
   * - Global route overflow, router violations, DRC
     - 7, 0, 0
     - 2, 0, 0
   * - Power in the workload, static IR drop
     - 62.8 mW, 0.19%
     - 63.5 mW, 0.20% (2.4 mV)
   * - Clock skew, latency, slew (sign-off)
     - 0.218 ns, 1.66 ns, 62 ps
     - 0.167 ns, 1.81 ns, 55 ps

The project's own checks pass on the same layout: make check,
check-clocks (clk_pix 1.65 to 1.99 ns, skew 0.34 ns; clk_fab 0.98 to
1.11 ns, skew 0.13 ns), check-netlists, scan-sim, x-sim and equiv.

3. Bench after the run
======================

The bench gained a check of the cycle at which PIX_RESET clears after a
pixel reset (run test=resets,seed=9), which catches the mutant that
drops the reset of the pixel reset synchronizer's first stage. The
whole sign-off above ran the bench before that change. Bench, mutants,
coverage and gatesim ran again on the bench of commit bd922a2, on the
route_07 netlists::

    PASS  bench        16 of 16 items passed, 21 s
    PASS  coverage     3 of 3 items passed, 31 s
    PASS  mutants      2 of 2 items passed, 308 s
    PASS  gatesim      24 of 24 items passed, 364 s

Mutants are then 28 of 30 and 20 of 20 in control logic. The two
other survivors change no output. Bit 1 of the magnitude is never
decisive, because the threshold compares only bits 10 to 3. The group-0
window read at run start serves a group without a valid lane, and group
1 takes entry 0 from its register. Sign-off's own proofs of both did not
finish in their time, so they stay listed as survivors.
