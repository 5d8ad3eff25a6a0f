.. ====================================================================
.. release_1_1.rst
.. Release 1.1 of the compare engine
.. ====================================================================

==============================
Release 1.1
==============================

1. Release
==========

Release 1.1 of the compare engine is commit 1142349. It is release 1.0
(commit 72d4620) with the functional ECO of run eco_01: threshold 255
masks its position (specification, section 2.5). Between eco_01 (commit
4b8ad6d) and the release only the patch's copy of the latency table
script, the make targets of the latency table and a second check of the
release 1.0 hashes changed; no stage input, RTL, bench, constraint or
sign-off setting did. The hand-off views of release 1.1 are the LEF and
Liberty files in views/care_mask/.

2. Clean-checkout sign-off
==========================

main at commit 1142349 was cloned into a new folder with an empty build
folder, and ``make signoff`` ran once with an empty HOME (47 minutes,
exit 0). It rebuilt release 1.0 to GDS, ran its own checks and its
whole sign-off, then built release 1.1 from the patch and the ECO stage
and ran the ECO's own checks and whole sign-off. Both ended with SIGNOFF
PASS and their figures within the record. The routed DEF and netlist of
the ECO were byte-identical to those of the working build of run
eco_01, and those of release 1.0 matched its hashes before and after
the ECO's targets (make check-release, make eco-check-release)::

    SIGNOFF PASS compare_engine: 31 passed; not applicable: frozen, levels, faults
    eco-cases: the patched cases are the generator's
    102 passed
    eco-bench-released: the patched bench fails on the released RTL in pitches bubbles random
    ECO cells added 176, removed 153
    ECO nets routed again 273
    PASS clk_pix  insertion 1.726 to 2.075 ns (at most 2.50), skew 0.349 ns (at most 0.50)
    VIEWS PASS
    eco-same-lef: the ECO's LEF equals release 1.0's
    PASS .../care_mask/6_final.gds: 8 RM_IHPSG13_1P_256x64_c2_bm_bist, 1 RM_IHPSG13_1P_512x32_c2_bm_bist, 2 RM_IHPSG13_2P_256x32_c2_bm_bist
    SCAN PASS
    XCHECK PASS
    equiv: PASS, .../care_mask/6_final.v is equivalent to the RTL
    6_final.def: OK
    6_final.v: OK
    PASS  frozen       7 of 7 items passed, 386 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS compare_engine_care_mask: 32 passed; not applicable: levels, faults

The negative bench on the released RTL (make eco-bench-released) shows
its own failing run on the way, which is the expected result::

    FAIL  bench        13 of 16 items passed, 18 s

3. Release sign-off
===================

``signoff run signoff/compare_engine_care_mask.toml --release`` then
ran on that build. The release bars leave nothing open
(signoff/pending lists no item)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  bench        16 of 16 items passed, 31 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  antenna      1 of 1 items passed, 123 s
    PASS  placement    3 of 3 items passed, 187 s
    PASS  parasitics   3 of 3 items passed, 196 s
    PASS  electrical   19 of 19 items passed, 199 s
    PASS  slack        42 of 42 items passed, 204 s
    PASS  corners      12 of 12 items passed, 211 s
    PASS  grid         7 of 7 items passed, 215 s
    PASS  crossings    12 of 12 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  coverage     3 of 3 items passed, 245 s
    PASS  macros       15 of 15 items passed, 312 s
    PASS  constrained  19 of 19 items passed, 369 s
    PASS  clocks       16 of 16 items passed, 369 s
    PASS  exceptions   3 of 3 items passed, 369 s
    PASS  sdc          23 of 23 items passed, 370 s
    PASS  frozen       7 of 7 items passed, 372 s
    PASS  power        4 of 4 items passed, 788 s
    PASS  routing      6 of 6 items passed, 840 s
    PASS  lvs          12 of 12 items passed, 1015 s
    PASS  gatesim      24 of 24 items passed, 1058 s
    PASS  mutants      2 of 2 items passed, 1099 s
    PASS  rtl          7 of 7 items passed, 1156 s
    PASS  ir           2 of 2 items passed, 1224 s
    PASS  drc          3 of 3 items passed, 1307 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS compare_engine_care_mask: 32 passed; not applicable: levels, faults
    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    note: density was not checked

The run took 22 minutes. The decks left out the kit's extra rules, as a
release of over 10,000 cells does, and the density rules; the two
mutant survivors of release 1.0 stand as before (README, open items).

4. Continuous integration
=========================

.ci/run ran on a second clean clone of commit 1142349 with an empty
HOME: make ci, 18.5 minutes, exit 0. It ran release 1.0's checks, the
release 1.0 hashes, the patched cases and model tests, the sign-off of
the patched RTL (lock, design, bench, mutants, coverage), the negative
bench on the released RTL, the ECO stage to GDS, its equivalence and
the release 1.0 hashes again. A whole sign-off ran beside it on the
machine at the time.
