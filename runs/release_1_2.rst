.. ====================================================================
.. release_1_2.rst
.. Release 1.2 of the compare engine: the 140 MHz speed grade
.. ====================================================================

==============================
Release 1.2
==============================

1. Release
==========

Release 1.2 of the compare engine is commit 76abc5c: the speed grade
140 MHz, release 1.1's design laid out again at a 7.142 ns pixel clock
inside release 1.1's outline, with its pins, macros and supply straps
(specification, section 11). Its layout is that of run grade_05 (commit
910fa2f); between that commit and the release only views, records,
documents, the tools' table, make targets outside the stages and the
open-items list changed, and the clean build below gave the same routed
DEF and netlist as the working build of run grade_05 (sha256 826141124e99
and ff354e28c7d9). Its hand-off views are the LEF and Liberty files in
views/grade_140/. Releases 1.0 and 1.1 are unchanged: their routed DEF
and netlist keep their hashes (make check-release, check-release-1-1).

2. Clean-checkout sign-off
==========================

main at commit 76abc5c was cloned into a new folder with an empty build
folder, and ``make signoff`` ran once with an empty HOME (82 minutes,
exit 0). It rebuilt release 1.0 to GDS and signed it off, rebuilt
release 1.1 from the patch and the ECO stage and signed it off, then
synthesized and laid out the speed grade, ran its own checks and its
whole sign-off. All three ended with SIGNOFF PASS and their figures
within the record. The grade's own checks and the release hashes::

    PASS utilization            0.646 of the core (floorplan 0.62, repair adds at most 0.10)
    PASS cells                  96056 standard cells placed, planned about 105000 (within 10%)
    PASS pin-sides              pix_in_* west over the west pair, cand_* east, others south east of the south row; layers Metal2 Metal3; wrong: 0
    PASS chains                 9426 scan flops, 0 outside a chain, 0 other flops
    PASS clk_pix  insertion 1.715 to 2.124 ns (at most 2.50), skew 0.409 ns (at most 0.50), 8601 registers, mean late 1.968 ns
    PASS clk_pix  SRAM pin u_region_map.u_ram.u_macro/A_CLK   late 1.563 ns, offset -0.404 ns (stated -0.55 to -0.25)
    PASS clk_fab  insertion 0.990 to 1.114 ns (at most 2.50), skew 0.124 ns (at most 0.50), 825 registers, mean late 1.104 ns
    VIEWS PASS
    LEF PASS: 228 pins, size, shapes, layers, order and obstructions equal; antenna figures apart
    grade-same-lef-negative: the moved pin failed the check, as expected
    PASS .../grade_140/6_final.gds: 8 RM_IHPSG13_1P_256x64_c2_bm_bist, 1 RM_IHPSG13_1P_512x32_c2_bm_bist, 2 RM_IHPSG13_2P_256x32_c2_bm_bist
    SCAN PASS
    XCHECK PASS
    equiv: PASS, .../grade_140/6_final.v is equivalent to the RTL
    6_final.def: OK     (release 1.0)
    6_final.v: OK
    6_final.def: OK     (release 1.1)
    6_final.v: OK

and the verdict lines of the three sign-offs::

    SIGNOFF PASS compare_engine: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS compare_engine_care_mask: 32 passed; not applicable: levels, faults
    PASS  frozen       4 of 4 items passed, 347 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS compare_engine_140: 32 passed; not applicable: levels, faults

3. Release sign-off
===================

``signoff run signoff/compare_engine_140.toml --release`` then ran on
that build with an empty HOME. The open-items list holds no row::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  bench        16 of 16 items passed, 32 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  antenna      1 of 1 items passed, 100 s
    PASS  placement    3 of 3 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  crossings    12 of 12 items passed, 186 s
    PASS  grid         7 of 7 items passed, 186 s
    PASS  parasitics   3 of 3 items passed, 213 s
    PASS  electrical   19 of 19 items passed, 214 s
    PASS  slack        42 of 42 items passed, 217 s
    PASS  corners      12 of 12 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 313 s
    PASS  frozen       4 of 4 items passed, 342 s
    PASS  constrained  19 of 19 items passed, 425 s
    PASS  exceptions   3 of 3 items passed, 425 s
    PASS  clocks       16 of 16 items passed, 425 s
    PASS  sdc          23 of 23 items passed, 426 s
    PASS  macros       15 of 15 items passed, 541 s
    PASS  power        4 of 4 items passed, 675 s
    PASS  routing      6 of 6 items passed, 855 s
    PASS  gatesim      24 of 24 items passed, 1015 s
    PASS  drc          3 of 3 items passed, 1154 s
    PASS  ir           2 of 2 items passed, 1167 s
    PASS  mutants      2 of 2 items passed, 1174 s
    PASS  lvs          12 of 12 items passed, 1308 s
    PASS  rtl          7 of 7 items passed, 1529 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS compare_engine_140: 32 passed; not applicable: levels, faults

The run noted that the kit's extra DRC rules were not run, as for a
release of over 10,000 cells, and listed the two mutant survivors of
release 1.0 (bit 1 of the difference's negation, the region map's
load_delay[0] stuck at 0), which the bars allow.

4. Continuous integration
=========================

.ci/run on another clean clone of commit 76abc5c, with HOME unset,
passed in 35.9 minutes (while the clean-checkout sign-off above ran
beside it). Its speed-grade part built the grade to GDS with the same
DEF and netlist, and passed the early sign-off run, the routed subset
(placement, macros, grid, routing, constrained, sdc, exceptions, slack,
bench and goals), the grade's equivalence and the release 1.0 and 1.1
hashes.
