.. ====================================================================
.. release_1_4.rst
.. Release 1.4 of the compare engine: the spare-cell base
.. ====================================================================

==============================
Release 1.4
==============================

1. Release
==========

Release 1.4 of the compare engine is commit 7410655: the spare-cell
base, release 1.3's design laid out again in release 1.3's outline,
floorplan, macro places, pins and supply grid, with a fixed cell at
every signal pin, 64 spare-cell islands and Liberty views by mode that
carry the resets' checks and arcs (Compare engine architecture,
section 12). Its layout is that of run spare_02 (commit 0401efd);
between that commit and the release only records and documents
changed, and the clean build below gave the same routed DEF and netlist
as the working build of run spare_02 (sha256 fe98adac648e and
a6ae93f9b955) and the committed views byte for byte. Its hand-off views
are the LEF and the four Liberty files in views/spare/;
doc/pins_spare.rst lists each pin's place and antenna figures beside
release 1.3's, and doc/spares_base.rst each island. Releases 1.0 to 1.3
are unchanged: their routed DEF and netlist keep their hashes (make
check-release, check-release-1-1, check-release-1-2, check-release-1-3).

2. Clean-checkout sign-off
==========================

main at commit 7410655 was cloned into a new folder beside the
project's usual one, with an empty build folder, and ``make signoff``
ran once with an empty HOME (149 minutes, exit 0). It rebuilt and
signed off releases 1.0 to 1.3 as before, then synthesized the patched
copy for the base, laid it out, ran its own checks and its whole
sign-off. All five ended with SIGNOFF PASS and their figures within the
record. The base's own checks and the release hashes (lines as
printed, cut at 150 characters)::

    PASS utilization            0.725 of the core (floorplan 0.69, stated ceiling 0.78)
    PASS cells                  96581 standard cells placed, planned about 96300 (within 10%)
    PASS pin-nets               109 inputs with buffer (sg13g2_buf_1) and diode alone, 117 outputs with one driver
    PASS pin-distance           routed length of the pin net, um: east 66 pins worst 26.3 (cand_data[25]) mean 19.8 limit 50, south 126 pins worst 39.0
    PASS south-density          rows in x 2375.4 to 2501.4, y 15.1 to 50.7 um: free 3724 um2, cells 2157 um2 (pin cells and diodes 1448), density 0.579
    PASS spare-islands          64 islands, planned about 60 (within 20%); kinds or counts wrong: 0 ; not fixed: 0
    PASS spare-ties             1920 spare inputs on their island's tie nets, 320 tie nets, at most 8 pins on one (limit 8); wrong: 0
    PASS spare-clocks           spare flops by clock: clk_pix 120 clk_fab 8; tied, floating, off a tree or driving: 0
    PASS spare-keep-outs        11 blockages, 11 macros, fifo region 2431.94 615.45 2489.28 738.68; island cells inside: 0
    PASS spare-reach            worst 197.0 um (at most 200) from a row site to the nearest island, at 1575.9 795.7 um
    spare-check-negative: every case failed its item, as expected
    PASS clk_pix  insertion 1.581 to 1.860 ns (at most 2.50), skew 0.279 ns (at most 0.50), 8721 registers, mean late 1.801 ns
    PASS clk_fab  insertion 1.051 to 1.225 ns (at most 2.50), skew 0.174 ns (at most 0.50), 833 registers, mean late 1.196 ns
    VIEWS PASS     (function mode)
    VIEWS PASS     (shift mode)
    spare-check-views failed on the release 1.3 reset groups, as expected
    SCAN PASS
    XCHECK PASS
    equiv: PASS, .../spare/6_final.v is equivalent to the RTL
    spare-check-pin-table: doc/pins_spare.rst is the committed LEF's
    6_final.def: OK     (releases 1.0, 1.1, 1.2 and 1.3, each with its 6_final.v: OK)

The negative cases print their own failing lines on the way, which is
the expected result. The verdict lines of the five sign-offs::

    SIGNOFF PASS compare_engine: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS compare_engine_care_mask: 32 passed; not applicable: levels, faults
    SIGNOFF PASS compare_engine_140: 32 passed; not applicable: levels, faults
    SIGNOFF PASS compare_engine_compact: 32 passed; not applicable: levels, faults
    SIGNOFF PASS compare_engine_spare: 32 passed; not applicable: levels, faults

3. Record and release sign-off
==============================

``signoff run signoff/compare_engine_spare.toml --record`` ran next on
that build with another empty HOME (20 minutes, SIGNOFF PASS with
record not applicable). It rewrote runs/signoff.csv, and the file came
out the same as the committed one, so the base's committed figures are
those of the clean build. ``signoff run
signoff/compare_engine_spare.toml --release`` then ran with another
empty HOME (20 minutes, exit 0). The open-items list holds no row::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  antenna      1 of 1 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  crossings    12 of 12 items passed, 218 s
    PASS  parasitics   3 of 3 items passed, 219 s
    PASS  electrical   19 of 19 items passed, 221 s
    PASS  slack        42 of 42 items passed, 224 s
    PASS  corners      12 of 12 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 227 s
    PASS  macros       15 of 15 items passed, 245 s
    PASS  constrained  19 of 19 items passed, 404 s
    PASS  clocks       16 of 16 items passed, 404 s
    PASS  exceptions   3 of 3 items passed, 404 s
    PASS  sdc          23 of 23 items passed, 405 s
    PASS  frozen       4 of 4 items passed, 409 s
    PASS  mutants      2 of 2 items passed, 490 s
    PASS  power        4 of 4 items passed, 684 s
    PASS  gatesim      24 of 24 items passed, 686 s
    PASS  routing      6 of 6 items passed, 707 s
    PASS  ir           2 of 2 items passed, 954 s
    PASS  lvs          12 of 12 items passed, 1092 s
    PASS  drc          3 of 3 items passed, 1145 s
    PASS  rtl          7 of 7 items passed, 1212 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS compare_engine_spare: 32 passed; not applicable: levels, faults

4. Continuous integration
=========================

.ci/run on a clean clone of commit 7410655, with an empty HOME, passed
in 2,255 s (37.6 minutes) while the clean build above ran on the same
machine. Its four lanes ran the base's pin-table check, flow to GDS,
placed-design check, early and routed sign-off runs and equivalence
beside the other levels, and the release 1.0 to 1.3 hashes were
unchanged.

5. Not run
==========

The chip's antenna check with the base's LEF was not run. CI was not
timed alone on this commit.
