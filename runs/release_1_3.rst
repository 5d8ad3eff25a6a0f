.. ====================================================================
.. release_1_3.rst
.. Release 1.3 of the compare engine: the compact derivative
.. ====================================================================

==============================
Release 1.3
==============================

1. Release
==========

Release 1.3 of the compare engine is commit 3229f77: the compact
derivative, release 1.1's design at the standard grade (7.843 ns pixel
clock) laid out again in an outline of 2504.64 x 1409.94 um (3,531,392
um2, 89.9% of release 1.1's die), with release 1.1's pins on each side
in their order and a floorplan of its own (specification, section 12).
Its layout is that of run compact_09 (commit 8bef95f); between that
commit and the release only records, documents, the pin table and its
check, the open-items text, judging targets outside the stages
(compact-congestion) and CI's lane order changed, and the clean build
below gave the same routed DEF and netlist as the working build of run
compact_09 (sha256 2540477b61b8 and 21c100cd4f3a). Its hand-off views
are the LEF and Liberty files in views/compact/; doc/pins_compact.rst
lists each pin's place and antenna figures. Releases 1.0, 1.1 and 1.2
are unchanged: their routed DEF and netlist keep their hashes (make
check-release, check-release-1-1, check-release-1-2).

2. Clean-checkout sign-off
==========================

main at commit 3229f77 was cloned into a new folder beside the
project's usual one, with an empty build folder, and ``make signoff``
ran once with an empty HOME (111 minutes, exit 0). It rebuilt release
1.0 to GDS and signed it off, rebuilt release 1.1 from the patch and
the ECO stage and signed it off, synthesized and laid out the speed
grade and signed it off, then synthesized the patched copy at the
standard grade, laid out the derivative, ran its own checks and its
whole sign-off. All four ended with SIGNOFF PASS and their figures
within the record. The derivative's own checks and the release hashes
(lines as printed; long paths shortened)::

    PASS utilization            0.718 of the core (floorplan 0.69, stated ceiling 0.78)
    PASS die                    2504.6 x 1409.9 um, aspect 1.776 (stated 1.776), 3.531 mm2 (at most 3.536), at most 2504.64 x 1568.70 um
    PASS cells                  95040 standard cells placed, planned about 95000 (within 10%)
    PASS orientation            11 macros, 4 of 8 segments in MX; facing a macro or turned: 
    PASS channels               flush, in a row, back to back or at least 30.0 um; narrower: 0 
    PASS keep-outs              pin halo 40.0 um; edges without a blockage: 0 , cells inside: 0
    PASS pin-sides              pix_in_* west over the west pair, cand_* east, others south east of the south row; layers Metal2 Metal3; wrong: 0 
    PASS routing-layers         signal layers Metal2-TopMetal1, supply pins on TopMetal1, shapes on TopMetal2: 0
    FAIL die                    2504.6 x 1409.9 um, aspect 1.776 (stated 1.600), 3.531 mm2 (at most 3.536), at most 2504.64 x 1568.70 um
    compact-check-negative: the stated 1.6:1 failed the die item, as expected
    PASS clk_pix  insertion 1.629 to 1.932 ns (at most 2.50), skew 0.304 ns (at most 0.50), 8601 registers, mean late 1.867 ns
    PASS clk_fab  insertion 0.980 to 1.119 ns (at most 2.50), skew 0.139 ns (at most 0.50), 825 registers, mean late 1.098 ns
    VIEWS PASS
    PASS .../compact/6_final.gds: 8 RM_IHPSG13_1P_256x64_c2_bm_bist, 1 RM_IHPSG13_1P_512x32_c2_bm_bist, 2 RM_IHPSG13_2P_256x32_c2_bm_bist
    SCAN PASS
    XCHECK PASS
    equiv: PASS, .../compact/6_final.v is equivalent to the RTL
    compact-check-pin-table: doc/pins_compact.rst is the committed LEF's
    6_final.def: OK     (release 1.0)
    6_final.v: OK
    6_final.def: OK     (release 1.1)
    6_final.v: OK
    6_final.def: OK     (release 1.2)
    6_final.v: OK

The negative case of the placed-design check (make
compact-check-negative) shows its own failing line on the way, which
is the expected result. The verdict lines of the four sign-offs::

    SIGNOFF PASS compare_engine: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS compare_engine_care_mask: 32 passed; not applicable: levels, faults
    SIGNOFF PASS compare_engine_140: 32 passed; not applicable: levels, faults
    SIGNOFF PASS compare_engine_compact: 32 passed; not applicable: levels, faults

3. Release sign-off
===================

``signoff run signoff/compare_engine_compact.toml --release`` then ran
on that build with another empty HOME (18 minutes, exit 0). The
open-items list holds no row::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  bench        16 of 16 items passed, 35 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  antenna      1 of 1 items passed, 108 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  parasitics   3 of 3 items passed, 174 s
    PASS  electrical   19 of 19 items passed, 177 s
    PASS  corners      12 of 12 items passed, 182 s
    PASS  slack        42 of 42 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 214 s
    PASS  macros       15 of 15 items passed, 216 s
    PASS  mutants      2 of 2 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  crossings    12 of 12 items passed, 225 s
    PASS  clocks       16 of 16 items passed, 365 s
    PASS  constrained  19 of 19 items passed, 366 s
    PASS  exceptions   3 of 3 items passed, 366 s
    PASS  sdc          23 of 23 items passed, 367 s
    PASS  frozen       2 of 2 items passed, 423 s
    PASS  gatesim      24 of 24 items passed, 588 s
    PASS  power        4 of 4 items passed, 638 s
    PASS  routing      6 of 6 items passed, 853 s
    PASS  ir           2 of 2 items passed, 920 s
    PASS  rtl          7 of 7 items passed, 990 s
    PASS  lvs          12 of 12 items passed, 1072 s
    PASS  drc          3 of 3 items passed, 1112 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS compare_engine_compact: 32 passed; not applicable: levels, faults

Its figures line::

    figures: bench_pixels_per_cycle=4 bench_latency_cycles=15 
    synth_cells=82942 die_area_um2=3.5314e+06 
    core_area_um2=3.4133e+06 cell_area_um2=1.4769e+06 
    wire_length_um=4.9528e+06 power_mw=62.433 period_ns=7.843 
    setup_slack_ns=0.3862 hold_slack_ns=0.057889 
    timed_endpoints=50977 exceptions=13 excepted_endpoints=1676 
    max_delays_ns=7.843 latency_spread_cycles=0

The run noted that the kit's extra DRC rules and the density rules were
not run, as for a release of over 10,000 cells, and listed the two
mutant survivors of release 1.0 (bit 1 of the difference's negation,
the region map's load_delay[0] stuck at 0), which the bars allow.

4. Continuous integration
=========================

.ci/run on another clean clone, of commit e5fd515 (which adds the pin
table's check to the derivative's lane), with HOME unset and at nice 5,
passed in 2,088 s (34.8 minutes) while the release sign-off above ran
beside it for its first 18 minutes. It built the derivative's DEF and
netlist byte-identical to run compact_09 (sha256 2540477b61b8 and
21c100cd4f3a) and passed the pin-table check, the placed-design check,
the early and routed sign-off runs of every layout and the release
1.0, 1.1 and 1.2 hashes. The CI run of commit 5729635, on the machine
alone, passed in 1,883 s (31.4 minutes).
