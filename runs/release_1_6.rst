.. ====================================================================
.. release_1_6.rst
.. Release 1.6 of the compare engine: the low-power respin
.. ====================================================================

==============================
Release 1.6
==============================

1. Release
==========

Release 1.6 of the compare engine is commit c628167: release 1.5's
function laid out anew from synthesis on, with the clock gates of the
third patch (eco/low_power.patch) and power recovery after routing, in
release 1.4's floorplan and release 1.5's outline, pins and pin order
(Compare engine architecture, section 14). Its layout is that of run
low_power_03 (runs/low_power_03.rst). The clean build below gave the
same routed DEF and netlist as the working build of that run (sha256
42ea37d972ae and 25465442d969, lowpower/release_1_6.sha256) and the
committed views in views/low_power/ byte for byte. Releases 1.0 to 1.5
are unchanged: their routed DEF and netlist keep their hashes.

2. Clean-checkout sign-off
==========================

main at commit a4c007e was cloned into a new folder beside the
project's usual one, with an empty build folder, and ``make signoff``
ran with an empty HOME and SIGNOFF_CORES=10 (the layouts at their
pinned 8 threads). It rebuilt and signed off releases 1.0 to 1.6 in
11,993 s (3.3 hours, exit 0). While it ran, the working build's run
with --record wrote release 1.6's rows of runs/signoff.csv (commit
c628167), and the clone was moved to that commit before release 1.6's
part; the commit changes runs/signoff.csv and two documents alone. The
hash checks of releases 1.0 to 1.5 passed in release 1.6's own checks
(make lp-check-release) as in the earlier releases' parts.

The seven verdict lines::

    SIGNOFF PASS compare_engine: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS compare_engine_care_mask: 33 passed; not applicable: levels
    SIGNOFF PASS compare_engine_140: 32 passed; not applicable: levels, faults
    SIGNOFF PASS compare_engine_compact: 32 passed; not applicable: levels, faults
    SIGNOFF PASS compare_engine_spare: 32 passed; not applicable: levels, faults
    SIGNOFF PASS compare_engine_bad_pixel: 33 passed; not applicable: levels
    SIGNOFF PASS compare_engine_low_power: 32 passed; not applicable: levels, faults

Release 1.6's own checks in that build (lines as printed, cut)::

    lp-check-floorplan-negative: release 1.3's DEF failed, as expected
    VIEWS PASS     (function mode, shift mode)
    bad-check-views failed on release 1.4's views, as expected
    lp-same-lef-negative: a LEF with a moved pin shape differs, as expected
    SCAN PASS
    XCHECK PASS
    equiv: PASS, .../low_power/6_final.v is equivalent to the RTL
    ASSERT PASS: 12 bench runs on the low-power RTL with its assertions
    lp-assert-sim-negative: the inverted assertion failed the run, as expected
    lp-tree-counts-negative: the cut register stopped the count, as expected
    6_final.def: OK   6_final.v: OK   (releases 1.0 to 1.5)

Its whole sign-off in make signoff compared its figures with the
committed record (record 18 of 18 passed)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        42 of 42 items passed, 210 s
    PASS  frozen       4 of 4 items passed, 411 s
    PASS  power        4 of 4 items passed, 696 s
    PASS  gatesim      24 of 24 items passed, 808 s
    PASS  lvs          12 of 12 items passed, 1146 s
    PASS  drc          3 of 3 items passed, 1298 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

3. Release sign-off
===================

``signoff run signoff/compare_engine_low_power.toml --release`` ran
next on that build with another empty HOME (-j 14, 1,148 s, exit 0).
The open-items list holds no row, and the record item compared the
clean build's figures with the committed rows of runs/signoff.csv::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  slack        42 of 42 items passed, 184 s
    PASS  frozen       4 of 4 items passed, 414 s
    PASS  gatesim      24 of 24 items passed, 642 s
    PASS  power        4 of 4 items passed, 654 s
    PASS  lvs          12 of 12 items passed, 1062 s
    PASS  drc          3 of 3 items passed, 1075 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS compare_engine_low_power: 32 passed; not applicable: levels, faults

4. Continuous integration
=========================

.ci/run on a clean clone of commit cd17d7e, with an empty HOME, passed
in 1,717 s (28.6 minutes), with release 1.6's lane. It was not run
alone: the working build's whole sign-off run of release 1.6 with
--record (six threads, lower priority) ran beside it, so the time is an
upper bound. That sign-off run was stopped by the out-of-memory killer
and was made again afterwards alone. A first .ci/run, on commit
c3f0c05, failed in release 1.6's routed run, whose goals lacked the
power figures; commit cd17d7e adds the power check to that run.

5. Not run
==========

The chip's antenna check with release 1.6's LEF and GDS was not run.
CI was not timed alone with release 1.6's lane. The run with --record
was made on the working build, not on the clean build; the clean
build's whole runs compared their figures with it and passed.
