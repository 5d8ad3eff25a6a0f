.. ====================================================================
.. release_1_5.rst
.. Release 1.5 of the compare engine: the metal-only ECO
.. ====================================================================

==============================
Release 1.5
==============================

1. Release
==========

Release 1.5 of the compare engine is commit 6fe527c: the metal-only ECO
on release 1.4's routed database in which a pixel under test at code
255 never hits (Compare engine architecture, section 13). Its layout is
that of run bad_pixel_01; the clean build below gave the same routed
DEF and netlist as the working build of that run (sha256 bc0d152dfc53
and 6f47817da893, eco/release_1_5.sha256) and the committed views byte
for byte. Its hand-off views are the LEF (release 1.4's byte for byte)
and the four Liberty files in views/bad_pixel/; doc/spares_bad_pixel.rst
lists the spares in use and those left, and the integration notes,
section 12, the masks that changed. Releases 1.0 to 1.4 are unchanged:
their routed DEF and netlist keep their hashes.

2. Clean-checkout sign-off
==========================

main at commit fb358f9 was cloned into a new folder beside the
project's usual one, with an empty build folder, and ``make signoff``
ran with an empty HOME and SIGNOFF_CORES=12 (the layouts at their
pinned 8 threads). It rebuilt and signed off releases 1.0 to 1.4 (111
minutes), then stopped in release 1.5's own checks: the netlist check
read the synthesized patched RTL, which nothing before it had built in
a clean build (exit 2). Commit 6fe527c makes the check and signoff-bad
depend on that synthesis. It was pulled into the same build, and ``make
signoff-bad`` ran there with another empty HOME (27 minutes, exit 0):
it synthesized the patched copy, rebuilt the ECO stage's inputs as up
to date, ran every own check of release 1.5 and its whole sign-off.
make signoff was not run again from the start on commit 6fe527c, since
its first part is unchanged by that commit and a second run did not fit
the session.

The six verdict lines::

    SIGNOFF PASS compare_engine: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS compare_engine_care_mask: 33 passed; not applicable: levels
    SIGNOFF PASS compare_engine_140: 32 passed; not applicable: levels, faults
    SIGNOFF PASS compare_engine_compact: 32 passed; not applicable: levels, faults
    SIGNOFF PASS compare_engine_spare: 32 passed; not applicable: levels, faults
    SIGNOFF PASS compare_engine_bad_pixel: 33 passed; not applicable: levels

Release 1.1's configuration now runs its twelve hand-made faults, and
all were caught. Release 1.5's own checks (lines as printed, cut)::

    bad-bench-released: the patched bench fails on release 1.4's RTL in pitches bubbles random back2back resets
    6_final.def: OK     (release 1.4 before the stage, and 1.0 to 1.5 at the end, each with its 6_final.v: OK)
    nets: 85 new, 62 changed, 0 removed, 99725 unchanged
    bad-check-def-negative: the moved wire failed, as expected
    bad-fanout-negative: the stage stopped on a net at 9, as expected
    bad-check-goals: the configuration's goal is the change list's
    PASS spare-use     53 cells listed; in use: inv 6, buf 11, nand 6, nor 15, aoi 2, oai 5, mux 4, flop 4
    PASS spare-ties    1812 spare inputs on their island's tie nets, 320 tie nets, at most 8 pins on one (limit 8)
    PASS spare-clocks  spare flops by clock: clk_pix 120 clk_fab 8; 4 in use, each held to an ungated clk_pix leaf and a load on Q
    PASS chains        9430 scan flops, 0 outside a chain, 0 other flops
    bad-check-negative: every case failed its items, as expected
    PASS clk_pix  insertion 1.581 to 1.860 ns (at most 2.50), skew 0.279 ns (at most 0.50), 8721 registers
    PASS clk_fab  insertion 1.051 to 1.225 ns (at most 2.50), skew 0.174 ns (at most 0.50), 833 registers
    bad-same-lef: the ECO's LEF equals release 1.4's
    VIEWS PASS     (function mode, shift mode)
    bad-check-views failed on release 1.4's views, as expected
    bad-compare-views failed on the broken copy, as expected
    SCAN PASS
    bad-check-scan-sim-negative: the scan simulation failed on both broken copies, as expected
    XCHECK PASS
    equiv: PASS, .../bad_pixel/6_final.v is equivalent to the RTL
    changed layers: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing
    bad-check-gds-negative: the moved cell failed the compare, as expected
    bad-check-spare-table: doc/spares_bad_pixel.rst is the ECO's

The negative cases print their own failing lines on the way, which is
the expected result.

3. Record and release sign-off
==============================

``signoff run signoff/compare_engine_bad_pixel.toml --release`` ran next
on that build with another empty HOME (-j 14, 17 minutes, exit 0). A
first call with --release and --record together was refused by
sign-off (release runs compare with the record). The open-items list
holds no row, and the record item compared the clean build's figures
with the committed row of runs/signoff.csv, written by run
bad_pixel_01's working build::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        42 of 42 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  clocks       16 of 16 items passed, 327 s
    PASS  frozen       8 of 8 items passed, 421 s
    PASS  lvs          12 of 12 items passed, 862 s
    PASS  drc          3 of 3 items passed, 884 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       4 of 4 items passed, 46 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS compare_engine_bad_pixel: 33 passed; not applicable: levels

``signoff run signoff/compare_engine_bad_pixel.toml --record`` then ran
on the same build with another empty HOME (-j 14, 17 minutes, SIGNOFF
PASS with record not applicable). It rewrote runs/signoff.csv, and the
file came out the same as the committed one, so release 1.5's committed
figures are those of the clean build.

4. Continuous integration
=========================

.ci/run on a clean clone of commit bbe4cf0, with an empty HOME, passed
in 1,160 s (19.3 minutes), run alone on the machine. Its ECO lane
rebuilt release 1.5's layout, whose DEF and netlist hashes matched, with
those of releases 1.0, 1.1 and 1.4.

5. Not run
==========

The chip's antenna check with release 1.5's GDS was not run. make
signoff did not run from the start on the release commit itself (see
section 2).
