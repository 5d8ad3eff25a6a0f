.. ====================================================================
.. release_1_7.rst
.. Release 1.7 of the compare engine: the handshake mend
.. ====================================================================

==============================
Release 1.7
==============================

1. Release
==========

Release 1.7 of the compare engine is commit 376bd15: release 1.6 with
the apply and map-access handshake mended by a fourth patch
(eco/handshake.patch), laid out anew by release 1.6's flow and settings
in release 1.4's floorplan and release 1.6's outline, pins and pin
order. Its layout is that of run handshake_01 (runs/handshake_01.rst).
The clean build below gave the same routed DEF and netlist as the
working build of that run (sha256 a9d40c52f26b and d2100921d3c4,
handshake/release_1_7.sha256) and the committed views in
views/handshake/ byte for byte. Releases 1.4 and 1.6, whose floorplan
and boundary it reads, kept their hashes. Release 1.6's RTL fails the
release's bench (reset_map, 72 of 72 handshake cases), and release
1.7's passes it.

2. Clean-checkout build and record
==================================

main at commit 62faab6 was cloned into a new folder, and .ci/run ran
there with an empty HOME, alone on the machine: it passed in 1,673 s
(exit 0) and checked the hashes of releases 1.0, 1.1, 1.4, 1.6 and 1.7.
In the same build, with an empty HOME, make ran every prerequisite of
make signoff-hs (334 s, exit 0), whose lines read (cut)::

    hs-bench-released: the patched bench fails on release 1.6's RTL in reset_map
    PASS cells                  89744 standard cells placed, planned about 96300 (within 10%)
    VIEWS PASS     (function mode, shift mode)
    bad-check-views failed on release 1.4's views, as expected
    hs-same-lef: the LEF equals release 1.6's but for 503 changed antenna lines
    hs-same-lef-negative: a LEF with a moved pin shape differs, as expected
    SCAN PASS
    XCHECK PASS
    equiv: PASS, .../handshake/6_final.v is equivalent to the RTL
    ASSERT PASS: 12 bench runs on release 1.7's RTL with its assertions
    6_final.def: OK   6_final.v: OK   (releases 1.4 and 1.6)

Then ``signoff run signoff/compare_engine_handshake.toml --record``
(-j 10, 1,340 s, exit 0) wrote release 1.7's rows of runs/signoff.csv,
committed as commit 376bd15 with make hs-latency-table's table from
that run (runs/latency_by_pitch_handshake.rst)::

    SIGNOFF PASS compare_engine_handshake: 30 passed; not applicable: lock, levels, faults, record

The lock was not applicable in that run because the clone's folder had
no copy of the locked files beside it; the release run below had one
and passed it.

3. Release sign-off
===================

``signoff run signoff/compare_engine_handshake.toml --release`` ran
next on that build, moved to commit 376bd15 (which adds the rows and
documents alone), with another empty HOME (-j 14, 1,196 s, exit 0).
The open-items list holds no row, and the record item compared the
clean build's figures with the committed rows of runs/signoff.csv::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  slack        42 of 42 items passed, 200 s
    PASS  crossings    12 of 12 items passed, 237 s
    PASS  mutants      2 of 2 items passed, 297 s
    PASS  frozen       4 of 4 items passed, 393 s
    PASS  power        4 of 4 items passed, 632 s
    PASS  gatesim      24 of 24 items passed, 675 s
    PASS  lvs          12 of 12 items passed, 1105 s
    PASS  drc          3 of 3 items passed, 1121 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS compare_engine_handshake: 32 passed; not applicable: levels, faults

In the same build, ``signoff run --only lock,crossings`` on the
configurations of releases 1.0, 1.1, 1.4 and 1.6, which now take their
handshake crossings from signoff/compare_engine_crossings_1_6.toml,
passed each (crossings 12 of 12). The same run on the configurations
of releases 1.2, 1.3 and 1.5 passed in the working build at commit
1bae791, after make grade-final (release 1.2's hashes checked),
make compact-final and make bad-synth.

4. Not run
==========

make signoff was not run whole on the clean clone: it would rebuild and
sign off releases 1.0 to 1.4 as well. CI rebuilt their layouts with
their hashes and ran the sign-off subsets that it holds for releases
1.0, 1.1, 1.4 and 1.5, and the crossings check passed on the
configurations of releases 1.0 to 1.6 after the handshake crossings
moved to a file of their own (section 3); their other checks were not
run again. The chip's antenna check with release 1.7's LEF and GDS was not
run.
