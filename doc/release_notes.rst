.. ====================================================================
.. release_notes.rst
.. Releases of the compare engine and their open items
.. ====================================================================

==========================================
Compare engine release notes
==========================================

1. Release 1.0
==============

1.1 Release
-----------

Release 1.0 is the compare engine at the standard grade (127.5 MHz
pixel clock) in a die of 2504.64 x 1568.70 um. It is commit 72d4620,
and its layout and figures are those of run route_08 (commit 72b04c5).
``make signoff`` on a clean checkout of commit 72b04c5, with an empty
build folder, rebuilt every stage to GDS, ran the project's own checks
and then the whole ``signoff run``, which ended with SIGNOFF PASS and
its figures within the record. ``signoff run --release`` on a clean
checkout of commit 72d4620, after ``make ci`` on the same build with an
empty HOME, ended with SIGNOFF PASS, nothing open and every own check
passing (runs/release_1_0.rst).

The hand-off views are the LEF and Liberty files in views/. make views
rebuilds them with the GDS, netlist, SPEF and SDC. No open item below
is a sign-off miss.

1.2 Open items
--------------

Each item gives its reason and the run that shows it.

- Two mutants survive (route_08, mutants). One is bit 1 of the
  difference's magnitude, which the threshold compare never reads. The
  other is the group-0 map read at run start, whose group has no valid
  lane. Both are argued to change no output (runs/route_07.rst).
  Sign-off's own proofs of them did not finish in their time, so they
  stay listed as survivors.
- The decks ran without the kit's extra rules and without the density
  rules (route_08, drc). The configuration sets extra_rules = false,
  and a release run of a block this size leaves the extra rules out
  too. The block holds no fill, which is the chip's.
- LVS takes the SRAMs as black boxes and compares only their pins
  (route_08, lvs).
- The rtl check rests 1,089 of 31,407 compare points of the
  interpolator arithmetic on 20,000 random cycles, not on a proof
  (route_08, rtl).
- The supply feed points assume the chip's TopMetal2 straps at a pitch
  of 151.2 um per net, as the integration notes state. Chip
  integration must confirm it (route_08, ir).
- The gate-level runs of the project start both resets together from
  X. Each reset alone and the scan capture cycles are not simulated
  (route_08, make x-sim and make scan-sim). An unwritten region map
  lets X reach the outputs in simulation, so software writes every map
  entry of the repeat cell before the first run.
- The plan's early clock branch for the SRAM clock pins was not built
  (design review, section 5, C1). The macro clock pins are on the
  common tree, and timing passes without the branch (route_08, slack).
- The Liberty views time rst_pix_n and rst_fab_n as data, which is
  tighter than the block, and hold no on-chip derate. htrans[0] has no
  arc. The views check does not judge antenna figures, pin
  capacitance, slew limits, power or clock insertion (route_08, make
  check-views).
- The benches that hold cand_ready low (random, backpressure) time no
  latency, and the run reset_map finishes no case
  (runs/latency_by_pitch.rst).
- A fabric reset that cuts an apply or map access while clk_pix is
  stopped lets the next request take its answer (mended in release 1.7).

2. Release 1.1
==============

2.1 Change
----------

Release 1.1 makes threshold 255 mask its position, so that scribe
lines, alignment marks and test structures never report a defect
(specification, section 2.5). It is a functional ECO on the release
1.0 layout. The RTL, model, bench and case changes are one patch
(eco/care_mask.patch) that make applies to a copy under build/, and
the layout change is a script on the released routed database
(flow/eco_care_mask.tcl). Its sign-off configuration is
signoff/compare_engine_care_mask.toml, with the same locked limits, a
[frozen] table against the release 1.0 DEF and goals of its own.

The figures of release 1.1 come from run eco_01 (working build of
commit 4b8ad6d, whole sign-off PASS, runs/eco_01.rst). Table 1 gives
the size of the ECO against the goals that were set from the patch.

.. list-table:: Table 1. ECO size (run eco_01)
   :header-rows: 1

   * - Item
     - Goal
     - Measured
   * - Cells added
     - at most 191
     - 176
   * - Cells removed
     - 170
     - 153
   * - Cells moved
     - 0
     - 0
   * - Nets routed again
     - 516
     - 471

2.2 Release
-----------

Release 1.1 is commit 1142349. ``make signoff`` on a clean checkout of
that commit, with an empty build folder and an empty HOME, rebuilt and
signed off both releases. It gave SIGNOFF PASS for compare_engine and
for compare_engine_care_mask with every own check passing, and the
ECO's DEF and netlist were byte-identical to those of run eco_01.
``signoff run --release`` on the ECO's configuration then ended with
SIGNOFF PASS and nothing open (runs/release_1_1.rst). The clean-checkout
run release_1_1 repeated the figures of run eco_01.

The hand-off views are the LEF and Liberty files in views/care_mask/,
and make eco-views rebuilds them with the GDS, netlist, SPEF and SDC.

2.3 Open items
--------------

The open items of the ECO are recorded in runs/eco_01.rst.

- Sign-off's mutant draw placed no mutant in the new term of the hit
  expression. Twelve hand-made mutants of it failed the bench once, but
  they are not in any make target.
- The ECO stage's timing repair after extraction runs only on a miss,
  which did not happen, so it has not been seen to work.
- The router rerouted wires of six clock nets near the change, and 142
  nets in all have other wiring. Sign-off's frozen clock_tree item
  compares cells, places and sinks, not wires. The slow Liberty view
  moved by up to 27 ps (rst_pix_n constraint).
- The fill cells that the new cells displaced (805, with 755 new ones
  in freed sites) are not listed under [frozen] except, because
  sign-off's placement item does not count fill.
- CI runs the patched bench, mutants and coverage, the negative bench
  on the released RTL, the ECO stage through detailed routing and GDS,
  and its equivalence. It leaves out the ECO's views and their check,
  its scan and four-state simulations and its whole sign-off, which
  make signoff runs.
- A fabric reset that cuts an apply or map access while clk_pix is
  stopped lets the next request take its answer (mended in release 1.7).

3. Release 1.2, speed grade 140 MHz
===================================

3.1 Design
----------

The speed grade runs the pixel clock at 140 MHz (7.142 ns), 560
Mpixel/s a channel, for the tool's faster scan option. It is release
1.1's design (the released RTL with eco/care_mask.patch applied to a
copy) laid out again at the shorter period inside release 1.1's
outline, with its pins, macros and supply straps, so that it drops into
the chip's floorplan in place of release 1.1 (specification, section
11). It is a flow variant (grade/grade_140.mk, flow/config_140.mk) with
its own sign-off configuration, signoff/compare_engine_140.toml, which
includes the grade's locked limits and freezes ports, pins, pin order
and outline against release 1.1's routed DEF.

Three changes carry the shorter period. The region map's clock pin
leaves the tree 0.40 ns early, the candidate output registers take
their clock 0.13 ns late, and the repair stage of the routed layout
repairs setup on its extracted wires (runs grade_01 to grade_05).
cand_ready, the worst class of run grade_03, meets its budget from run
grade_04 on.

The grade's figures come from run grade_05 (working build of commit
2c061c9, the layout of commit 910fa2f, whole sign-off PASS,
runs/grade_05.rst). The clean-checkout run release_1_2 repeated them.

3.2 Release
-----------

Release 1.2 is commit 76abc5c. ``make signoff`` on a clean checkout of
that commit, with an empty build folder and an empty HOME, rebuilt and
signed off all three configurations. It gave SIGNOFF PASS for
compare_engine, compare_engine_care_mask and compare_engine_140 with
every own check passing. The release 1.0 and 1.1 DEF and netlist were
unchanged, and the grade's were byte-identical to those of run
grade_05. ``signoff run signoff/compare_engine_140.toml --release``
then ended with SIGNOFF PASS and nothing open (runs/release_1_2.rst).
.ci/run passed on a clean clone of the same commit in 35.9 minutes.

The hand-off views are the LEF and Liberty files in views/grade_140/,
and make grade-views rebuilds them with the GDS, netlist, SPEF and SDC.
The LEF equals release 1.1's apart from the antenna figures of 223 of
its 228 pins (make grade-same-lef).

3.3 Open items
--------------

The open items of the grade come from runs grade_01 to grade_05.

- The grade's mutants give release 1.0's figures and the same two
  survivors. Its rtl check rests 1,088 of 31,407 compare points of the
  interpolator arithmetic on 20,000 random cycles, not on a proof
  (grade_05, mutants and rtl).
- The candidate output registers run on a clock 0.13 ns after the
  registers' mean and the region map's clock pin 0.40 ns before it, on
  purpose. Sign-off's clock and port-register checks pass. The chip's
  top sees them only through the Liberty views, whose limits in release
  1.0's open items stand for the grade as well.
- The plan's balanced tree for the synchronized pixel reset was not
  built. The reset class kept +0.69 ns at sign-off without it
  (grade_05), so its 39-cell path stays as repair left it.
- The routed layout's setup repair works on the flow's nominal
  extraction with a 0.15 ns margin for sign-off's maximum RC. It was
  seen to close the last 0.035 ns once (grade_05), on this layout only.
- The grade's flow takes release 1.1's die, core, macros and pins from
  release 1.1's routed DEF, so it needs release 1.0 and the ECO built
  first. make does so.
- CI runs the grade's flow to GDS, its early and routed sign-off runs
  and its equivalence. It leaves out the grade's views and their
  checks, its LEF compare, its clock check, its scan and four-state
  runs, its mutants and coverage and its whole sign-off, which make
  signoff runs.
- The pins' antenna figures changed on 223 of 228 pins. The chip's
  antenna check has not been run with the grade's LEF (integration
  notes, section 9).
- A fabric reset that cuts an apply or map access while clk_pix is
  stopped lets the next request take its answer (mended in release 1.7).

4. Release 1.3, compact derivative
==================================

4.1 Design
----------

The compact derivative is release 1.1's design (the released RTL with
eco/care_mask.patch applied to a copy, the same bench and function) at
the standard grade, laid out again in an outline of at most 3,536,000
um2, so that each of the chip's eight channels gives up 0.39 mm2
(3.12 mm2 over the eight). It is
a flow variant (compact/compact.mk, flow/config_compact.mk) with its
own sign-off configuration, signoff/compare_engine_compact.toml, which
includes the derivative's locked limits and freezes ports and pin
order against release 1.1's routed DEF.

Its floorplan is designed again. The logic of the pixel under test
stands beside the west pair instead of over it, and the region map
stands east of that logic. The sorters lie under the map's pin line.
The FIFO pair stands 80 um off the east edge with a wider channel, and
a small region holds the candidate output registers at the cand_* pins
(runs compact_01 to compact_09, runs/compact_runs.rst). Run compact_09
placed 95,040 cells, and runs compact_01 to compact_08 placed 94,957 to
95,129. Its starting utilization (0.690) and aspect ratio (1.776) are
stated in flow/config_compact.mk.

The derivative's figures come from run compact_09, the layout of
commit 8bef95f in the working build. Its sign-off figures come from the
whole sign-off runs on that layout, the last with --record on the
working build of commit f4faad2 (runs/compact_runs.rst, sections 5 and
6). The clean build and release sign-off of release 1.3 gave them again
with the same DEF and netlist.

4.2 Release
-----------

Release 1.3 is commit 3229f77. ``make signoff`` on a clean checkout of
that commit, with an empty build folder and an empty HOME, rebuilt and
signed off all four configurations in 111 minutes. It gave SIGNOFF PASS
for compare_engine, compare_engine_care_mask, compare_engine_140 and
compare_engine_compact with every own check passing. The release 1.0,
1.1 and 1.2 DEF and netlist were unchanged, and the derivative's were
byte-identical to those of run compact_09. ``signoff run
signoff/compare_engine_compact.toml --release`` then ended with
SIGNOFF PASS and nothing open, in 18 minutes (runs/release_1_3.rst).

The hand-off views are the LEF and Liberty files in views/compact/,
and make compact-views rebuilds them with the GDS, netlist, SPEF and
SDC. doc/pins_compact.rst gives each pin's place and antenna figures.

4.3 Open items
--------------

The open items of the derivative come from runs compact_01 to
compact_10 and from the release record.

- The derivative's figures were recorded with --record from a whole
  sign-off run in the working build (runs/compact_runs.rst, section 6).
  The clean build of release 1.3 met the record, but its own figures
  were not recorded again.
- Detailed routing did not start with no overflow. The first global
  route left 6 edges on TopMetal1 in two columns over the FIFO pair,
  where a supply strap leaves one track and two nets cross the macro.
  After the repairs the guide had one edge over its adjusted capacity,
  by one track with tracks free (compact_09). The router finished
  without a violation. Three edge gaps of the FIFO pair and four
  region variants were tried before, and TopMetal1 adjustments of 0.05
  and 0 at global route after (compact_10). At 0.05 the same edges
  remained, and at 0 the router counts the straps' tracks as free, so
  that zero was not taken. Keeping the two nets off the macro was not
  tried (runs/compact_runs.rst, section 2).
- The placed design holds the fabric's scan chains at 35 and 36 um a
  link in 80 um strips, near the 40 um target. The pixel chain 8 has
  38 um (make compact-check, compact_09).
- The tie cells are not shared. Release 1.0's layout holds 3,519, not
  the plan's 10,700, and sharing would save about 1% of the room.
- The chip's antenna check has not been run with the derivative's LEF.
  Its inputs state cumulative antenna ratios up to 4,897 (hwdata[28],
  against up to 2,491 in release 1.1), listed pin by pin with each
  pin's place in doc/pins_compact.rst (integration notes, section 10).
- The routed layout's setup repair runs without a margin for
  sign-off's maximum RC. The derivative's timing had room (+0.386 ns at
  sign-off), so no margin was derived from the RC ratio and the repair
  on sign-off's RC was not needed.
- Hold at sign-off is +0.058 ns (fast corner), the smallest margin of
  the derivative.
- CI runs the derivative's pin-table check, its flow to GDS, its
  placed-design check, its early and routed sign-off runs and its
  equivalence, in a lane beside the function levels and the other
  layouts. It leaves out its views and their check, its clock check,
  its scan and four-state runs and its whole sign-off, which make
  signoff runs.
- CI runs longer than its aim of about 30 minutes. .ci/run passed on a
  clean clone of commit 8bef95f in 33.7 minutes, with a whole sign-off
  run of the derivative at -j 4 on the same machine at the same time,
  and that clone built the derivative's DEF and netlist byte-identical
  to run compact_09. The CI run of commit 5729635 passed in 1,883 s
  (31.4 minutes), and .ci/run on a clean clone of commit e5fd515 in
  2,088 s (34.8 minutes) beside the release 1.3 sign-off
  (runs/release_1_3.rst, section 4).
- Release 1.0's open items stand for the derivative too: the two mutant
  survivors, the rtl check resting 1,088 of 31,407 compare points on
  random cycles,
  the decks without extra and density rules, the SRAMs as black boxes
  in LVS, the TopMetal2 pitch assumption and the limits of the Liberty
  views.
- A fabric reset that cuts an apply or map access while clk_pix is
  stopped lets the next request take its answer (mended in release 1.7).

5. Release 1.4, spare-cell base
===============================

5.1 Design
----------

The chip takes the compact derivative into its base tape-out. A base
that goes to masks needs spare cells, so that a late logic fix can be
made in the metal layers alone, and its pins must look the same to the
chip whatever the block's placement does. Release 1.4 is release 1.3's
design (the released RTL with eco/care_mask.patch applied to a copy,
at 7.843 ns) laid out again in release 1.3's outline, floorplan, macro
places and supply grid (Compare engine architecture, section 12). The
function, the bench and the netlist's logic do not change, and the
DEF and netlist of releases 1.0 to 1.3 stay byte-identical.

Three changes are made to the layout:

- Spare-cell islands are placed as fixed instances before global
  placement, on a grid about 200 um apart over the standard-cell area.
  Each island holds inverters, a buffer, NAND2, NOR2, AOI21, OAI21,
  MUX2 and XOR2 cells and two scan flip-flops with reset
  (sg13g2_sdfrbp_1), with its own tie cells. The spare flip-flops take
  the clock of the registers around them and stay out of the scan
  chains while unused.
- A fixed cell stands at every signal pin. Every input pin drives one
  buffer with an antenna diode cell beside it, and every output pin is
  driven by a buffer or by its output register. The flow's automatic
  port buffering is off in this variant, so each pin net holds only
  these cells.
- The timing views carry recovery and removal checks on the reset
  pins instead of data arcs, per mode where one Liberty file cannot
  carry both.

The base keeps every limit of release 1.3, and its locked limits
(signoff/compare_engine_spare.limits.toml) are release 1.3's,
unchanged. It is the flow variant spare, built in build/spare (make
spare-final) and signed off with signoff/compare_engine_spare.toml
(make signoff-spare). That configuration freezes ports, pins, pin order
and outline against release 1.3's routed DEF, so the chip sees the
same LEF shape and pin places and only the antenna figures change.
The findings of its design review and the checks that are to cover
them are given in the design review, section 9.

5.2 Status
----------

Run spare_02 (working build of commit 0401efd) placed 64 islands of 18
cells (1,152 cells) and a fixed cell at each of the 226 signal pins,
routed with no violation, and gave SIGNOFF PASS in a whole sign-off run
with --record: setup +0.345 ns, hold +0.078 ns, 63.1 mW, 73.6% of the
core (runs/spare_runs.rst). The placed-design check, its negative
cases, the clock check, the views check in both modes, the netlist
check, scan shift, the four-state run and equivalence pass there.

Release 1.4 is commit 7410655. ``make signoff`` on a clean checkout of
that commit, with an empty build folder and an empty HOME, rebuilt and
signed off all five configurations in 149 minutes, with every own check
passing; the base's routed DEF and netlist were byte-identical to run
spare_02's and the release 1.0 to 1.3 hashes unchanged. A whole run
with --record on that build then rewrote runs/signoff.csv with the same
figures as the committed row (20 minutes), and ``signoff run
signoff/compare_engine_spare.toml --release`` ended with SIGNOFF PASS
and nothing open (runs/release_1_4.rst).

5.3 Open items
--------------

- The islands came to 64, not about 50: the standard-cell room lies in
  bands 240 to 300 um tall between the macro rows, where a reach of
  200 um needs islands closer along a band than a 200 um grid puts
  them. The stated count is about 60.
- The 14 west pins below y = 901 um stand 51.1 to 69.7 um (routed)
  from their cells, against 50 um on every other pin. They carry a
  stated figure of 75 um, because segment 4's pin keep-out leaves their
  nearest legal sites 41.5 um above the lowest of them.
- Detailed routing did not start with no overflow. The first global
  route left 5 edges (4 on TopMetal1 over the low FIFO macro beside a
  strap, 1 on Metal2 in the column east of the pair); after the
  repairs the guide had one edge over its adjusted capacity, with
  tracks free. Run spare_01, with the pin cells taken in another order,
  had none at its first route. Keeping the crossing nets' drivers off
  the macro's shadow was not tried.
- The density of the south pin area is 0.579 as placed and 0.809
  routed, with the tree's and repair's buffers; the routed figure is
  reported and not judged.
- The views of rst_pix_n leave out its shift-mode check against clk_fab
  (the status synchronizer) and the asynchronous output arcs in shift
  mode, and those of rst_fab_n its clear arcs to hreadyout and hresp
  (integration notes, section 11). Release 1.5's views carry them, and
  rst_fab_n's arcs there reach 35 outputs (integration notes, section
  12).
- The chip's antenna check has not been run with the base's LEF.
- The negative cases of the placed-design check ran on the placed DEF;
  the routed layout's items were seen to pass only.
- The routed layout's setup repair runs without a margin for
  sign-off's maximum RC, as in release 1.3.
- The next metal-only change, which the design review names as the
  last test of the spare flops, has not been made.
- CI runs longer than its aim of about 30 minutes: .ci/run passed on
  a clean clone of commit 7410655 in 2,255 s (37.6 minutes), beside the
  release build, with four lanes of four sign-off threads. The base's
  negative cases, routed check, clock check, views, scan and four-state
  runs and whole sign-off run only in make signoff.
- Release 1.3's open items stand for the base too, but for the
  antenna ratios of its inputs and the Liberty views' reset arcs.
- A fabric reset that cuts an apply or map access while clk_pix is
  stopped lets the next request take its answer (mended in release 1.7).

6. Release 1.5, metal-only ECO
==============================

6.1 Design
----------

Release 1.5 makes a pixel under test at code 255 never hit. The front
end reserves that code for a pixel that its bad-pixel correction could
not replace, and clips every corrected pixel at 254 (specification,
section 2.5). The change is a metal-only ECO on release 1.4's routed
database, so that the chip keeps the base's masks below Metal1
(Compare engine architecture, section 13). Ports, registers,
throughput and latency do not change, and the DEF and netlist of
releases 1.0 to 1.4 stay byte-identical.

The RTL, model, bench and case changes are one patch
(eco/bad_pixel.patch), which make applies to a copy after
eco/care_mask.patch. In defect_compare each lane gains a flag register
on the ungated pixel clock, loaded in each cycle with ``pixel ==
8'hFF``, and the hit term gains the flag. The layout change is a stage
on release 1.4's routed database (flow/eco_bad_pixel.tcl,
flow/eco_held_route.tcl, flow/eco_splice.py), which first checks the
hashes of release 1.4's DEF and netlist. It reconnects 53 spare cells
from 22 of the 64 islands and routes only the 147 nets of its change
list, on Metal1 to Metal4. No cell is added, removed, resized or moved,
and the LEF equals release 1.4's byte for byte (run bad_pixel_01).

Its sign-off configuration, signoff/compare_engine_bad_pixel.toml,
includes release 1.4's locked limits. It freezes ports, pins, pin
order, outline, base layers and clock tree against release 1.4's
routed DEF, with the layers TopMetal1 and TopVia1, and its goals hold
cells added, removed, resized and moved at 0 and nets rerouted at the
change list's 147. make bad-layout builds the ECO as the flow variant
bad_pixel, with its patched copy in build/bad_pixel, and make
signoff-bad signs it off. The findings of its design review and their
covers are given in the design review, section 10. The integration
notes, section 12, give what changes for the chip.

6.2 Status
----------

Release 1.5 is commit 6fe527c. Its layout is that of run bad_pixel_01
(runs/bad_pixel_01.rst), whose whole sign-off gave SIGNOFF PASS. On a
clean clone with an empty build folder and an empty HOME, make signoff
on commit fb358f9 signed off releases 1.0 to 1.4 and stopped at release
1.5's netlist check, which read a synthesis that no earlier step had
built. Commit 6fe527c adds that dependence; make signoff-bad in the same
build then passed every own check of release 1.5 and its whole sign-off,
with the ECO's DEF and netlist hashes equal to the working build's, and
signoff run --release ended with SIGNOFF PASS and nothing open
(runs/release_1_5.rst). make signoff was not run again from the start
on commit 6fe527c.

6.3 Open items
--------------

- The plan expected about 36 logic cells and 4 flops from six or seven
  islands. Run bad_pixel_01 uses 53 cells from 22 islands, because the
  hit registers stand 800 to 1,400 um east of the sorters in this
  layout and the flags need 17 repeater cells (buffers and inverter
  pairs) at most 450 um apart.
- The compare of the Liberty views with release 1.4's lists 241 moved
  figures and 24 changed table grids without judging them (make
  bad-compare-lib). The views check judges the figures against the
  block, but no limit applies to their move from release 1.4.
- The compare lets a figure on the pins whose nets the ECO reroutes
  (rst_pix_n and scan_en) move by up to 50 ps. That allowance is a
  chosen figure, below the 0.1 to 0.2 ns of one buffer at the slow
  corner, and not derived from a limit.
- The hand-made faults in eco/faults/ name the patched copy under
  build/. They apply in sign-off's copy of the design, where the bench
  caught all 16 (release 1.1's 12 in 268 s and release 1.5's 4 in
  148 s, at -j 4), but not by hand in a working tree whose build/ is a
  symbolic link.
- The reset value of the flag registers (0) is not visible at the
  ports, because a flag is loaded again in each cycle before a valid
  group reads it. It rests on equivalence with the patched RTL and on
  the four-state run (make bad-equiv, make bad-x-sim).
- Release 1.1's masked cases now test the mask only on the dark side,
  because a pixel under test at 255 no longer hits. mask_int gives 15
  records instead of 23, and mask_frac 28 instead of 48.
- In release 1.4's routing the output pins of 17 buffers, 10 flops and
  13 MUX2 cells lie under another net's Metal2 or Via1. The stage does
  not choose them, and a later fix has fewer free spares than the spare
  table lists.
- Release 1.4's open items stand for release 1.5. The first global
  route of the base left edges over capacity on TopMetal1, and one over
  its adjusted capacity after the repairs. The islands came to 64, not
  about 50. The density of the south pin area (0.809 routed) is
  reported and not judged. The chip's antenna check has not been run
  with the base's LEF, which release 1.5 keeps. The routed layout's
  setup repair runs without a margin for sign-off's maximum RC. The
  base's routed items pin-distance and south-density now have broken
  routed copies (make bad-check-negative), but the south-density case
  is held to a ceiling of 1.00, since the routed base already exceeds
  the placed ceiling of 0.78.
- The ECO's database is read back from its spliced DEF. On it, the
  placement estimate of the clock trunk first read 0.3 to 0.6 ns longer
  than on release 1.4's database, and the project's clock check failed
  skew there (0.577 ns). The cause is the DEF, which carries no
  routing-layer ranges: without them the estimate prices the trunk nets
  by the clock wire RC of the kit's RC settings (about 20% more
  capacitance than the layers that carry them), and release 1.4's own
  DEF read back gives the same failing figures. The check now reads the
  hand-off DEF with the flow's ranges set again and gives release 1.4's
  figures (clk_pix 1.581 to 1.860 ns, skew 0.279 ns; clk_fab 1.051 to
  1.225 ns, skew 0.174 ns), the same as on the stage's patched database.
  Why the trunk pricing follows the signal-layer range alone is not
  known.
- CI no longer builds releases 1.2 and 1.3 (.ci/run passed in 1,160 s on
  a clean clone of commit bbe4cf0, run alone); make signoff builds, checks
  and signs off all six releases.
- A fabric reset that cuts an apply or map access while clk_pix is
  stopped lets the next request take its answer (mended in release 1.7).

7. Release 1.6, low-power respin
================================

7.1 Design
----------

Release 1.6 has release 1.5's function and draws 15% or more less power
on the workload run: at most 53.6 mW against release 1.5's 63.13 mW
(Compare engine architecture, section 14). It is a new layout, from
synthesis on, of the released RTL with the mask and bad-pixel patches
and a third patch (eco/low_power.patch) that adds 83 clock gates: bank
gates on the registers that hold in most cycles and a group gate in
each line segment and in the region map (specification, section 10.3).
After routing, the repair stage downsizes cells on paths with slack to
a setup margin of 0.40 ns on the extracted parasitics, then repairs
hold in function and in shift mode while keeping 0.20 ns of setup
margin.

The layout keeps release 1.4's floorplan (die, rows, macros, pin cells,
spare islands and supply grid, compared by make lp-check-floorplan) and
release 1.5's outline, pins and pin order. Its sign-off configuration,
signoff/compare_engine_low_power.toml, includes the locked limits
signoff/compare_engine_low_power.limits.toml: release 1.4's limits with
the power goal, a bound of 100.5 us on the workload run and a setup
slack of at least +0.10 ns. make lp-final builds the layout as the flow
variant low_power, with its patched copy in build/low_power, and make
signoff-lp signs it off. The findings of its design review and their
covers are given in the design review, section 11. The integration
notes, section 13, give what changes for the chip.

7.2 Status
----------

Release 1.6 is commit c628167. Its layout is that of run low_power_03
(commit d2bf14f, runs/low_power_03.rst), which draws 33.22 mW on the
workload run, 47.4% less than release 1.5, with the run's length
unchanged (99,607 ns) and setup slack of +0.279 ns at sign-off. On a
clean clone with an empty build folder and an empty HOME, make signoff
rebuilt and signed off releases 1.0 to 1.6, each with SIGNOFF PASS,
with the same DEF, netlist and views of release 1.6 as the working
build, and signoff run --release ended with SIGNOFF PASS and nothing
open (runs/release_1_6.rst). The figures were recorded with --record
from the working build and compared by the clean build's runs.

The hand-off views are the LEF and the Liberty files by mode and
corner in views/low_power/. make lp-views rebuilds them with the GDS,
netlist, SPEF and SDC.

7.3 Open items
--------------

- The tree has more levels and drivers than release 1.5's, where the
  plan expected fewer upper levels. clk_pix has 1,286 leaf drivers and
  474 buffers and 142 gates above them in 12 levels (release 1.5: 1,195,
  291 and 63 in 10), and clk_fab 118 leaf drivers and 50 buffers and 4
  gates above them in 9 levels (131, 28, 0 and 6), as make
  lp-tree-counts counts them. Its insertion is longer (clk_pix 1.924 to
  2.275 ns, skew 0.351 ns) but within the limits. The flow does not
  place a gated bank together beyond what the placer does on its own.
  The clock group still fell from 15.20 to 7.48 mW, because the gates
  stop the branches below them.
- Each measure was judged on a routed layout of its own (the trials of
  runs/low_power_runs.rst), not by a power estimate at placement or
  after the tree, as the plan asked. The whole flow takes under three
  minutes, and sign-off's power check five.
- Power recovery after routing saved 0.06 mW (33.27 to 33.22 mW).
  Hold repair was left as the flow makes it: 2,316 hold cells (release
  1.5: 1,467), of which 1,156 are delay cells, and 1,609 stand in
  chains of two to six cells that fewer delay cells could replace
  (make lp-hold-chains). All hold cells together draw 0.19 mW on the
  workload run, so no chain was replaced.
- Sign-off builds the bench in Verilator without its assertions. The
  third patch's assertions run in make lp-assert-sim alone (12 runs in
  the team's simulator), which make signoff runs and CI does not.
- The bench does not hold two terms of the group gates' enables: with
  request_pending taken out of the region map's gate, or ram_clear out
  of the segment gate, every bench run passes (make lp-gate-probes).
  The map gate's ram_clear term is held (runs resets and test_mode
  fail without it). The plan's failing case for request_pending (a
  slower handshake) is covered by the run's length and the phase times
  alone.
- Four mutants of the respin's RTL survive the locked bench (26 of 30
  caught, at least 85% asked; 20 of 20 in control). Bit 1 of the
  difference's magnitude is release 1.0's survivor. The three new ones
  are the clock of config_registers' write gate inverted at the cell
  (the bank then loads on the falling edge, half a cycle early, which a
  bench without delays may not see; argued, not proved); ram_clear
  stuck at 0 in line segment 1, as the probes found for the segment
  gate's term; and the region map's address load on load_delay[0]
  stuck off. None was proved to change no output. The bench is locked
  and was not extended, so they stand as listed misses (mutants.csv of
  the sign-off run).
- The shift mode's hold pass fixed u_clear_pix's first stage by two
  delay cells (1.24 ns) on the pixel reset's trunk, which every reset
  recovery path in function mode crosses. Reset recovery slack fell
  from +1.330 to +0.403 ns. A delay cell at that stage's D pin alone
  would have served.
- cand_data while cand_valid is low was not compared with release
  1.5's. Its registers now load only with a record, so the value
  between records may differ; the interface defines cand_data only with
  cand_valid high, and equivalence proves the layout against the
  patched RTL, not against release 1.5's RTL.
- The windows' energies do not add up to the whole run's (3,202 against
  2,451 nJ of internal power), because the macros' and registers'
  Liberty power depends on pin states. The phase figures are each
  window's mean, and only the whole run is judged.
- lp_none, release 1.5's RTL in the respin's flow, draws 63.94 mW, 0.81
  mW above release 1.5's layout, with its own tree. The gains are taken
  from that trial, and the difference is not explained further.
- The placed cell count is 89,599 against the planned 96,300 of the base
  (within the check's 10%), because the gates take the enable
  multiplexers out of about 2,900 register bits.
- The first global route left 10 gcell edges over capacity by one
  track (2 vertical), as release 1.4's left 5. Detailed routing ended
  with no violation, and sign-off's routing check is clean.
- The chip's antenna check has not been run with release 1.6's LEF,
  whose antenna figures differ from release 1.5's on 564 lines.
- Release 1.5's open items that concern the base stand: decks without
  the kit's extra and density rules, SRAMs as black boxes in LVS, the
  assumed pitch of the chip's TopMetal2 straps.
- A fabric reset that cuts an apply or map access while clk_pix is
  stopped lets the next request take its answer (mended in release 1.7).

8. Release 1.7, handshake mend
==============================

8.1 Design
----------

Release 1.7 is release 1.6 with the apply and map-access handshake
mended (specification, section 6.4; design review, section 12). In
release 1.6 and every earlier release, a fabric reset that cut a
request while clk_pix was stopped left that request in the pixel
domain, and the next request took its answer: a map read returned
another entry, and a map write or an apply ended OKAY without being
carried out. A fourth patch (eco/handshake.patch) changes config_sync
alone. The pixel side keeps a busy level, synchronized into clk_fab
with a reset value of 1. The fabric raises a request only when it sees
neither the acknowledge nor the busy level, and after a fabric reset
it ends every request with ERROR until the busy level has read low.
The pixel side captures a request on the second edge that sees it. The
patch also adds 72 cases to the bench's reset_map run, which fail on
release 1.6's RTL (make hs-bench-released).

The layout is new, from synthesis on, by release 1.6's flow and
settings in release 1.4's floorplan and release 1.6's outline, pins and
pin order (make hs-final, flow variant handshake, copy in
build/handshake). A change on release 1.6's routed database was not
chosen, because the mend adds four registers in both clock domains,
two of them a synchronizer pair, and changes the enables of a clock
gate and of the fabric's state machine, while the flow takes under
three minutes from synthesis to GDS and gives a layout that sign-off
judges whole. Every mask changes, as from release 1.5 to 1.6. The
sign-off configuration, signoff/compare_engine_handshake.toml, includes
release 1.6's locked limits unchanged, holds release 1.6's routed DEF
as [frozen] and gives the handshake crossings their own reasons. make
signoff-hs signs it off.

8.2 Status
----------

Release 1.7 is commit 376bd15. Its layout is that of run handshake_01
(runs/handshake_01.rst), which draws 33.06 mW on the workload run with
setup slack of +0.306 ns and hold slack of +0.082 ns at sign-off, and
whose run is one clk_pix cycle longer than release 1.6's (99,614.879
ns). On a clean clone of commit 62faab6 with an empty build folder and
an empty HOME, .ci/run passed in 1,673 s and rebuilt the layout with the
hashes of handshake/release_1_7.sha256, make signoff-hs's own checks
passed, and signoff run --record ended with SIGNOFF PASS and wrote
release 1.7's rows of runs/signoff.csv. signoff run --release on that
build, moved to commit 376bd15, ended with SIGNOFF PASS and nothing open
(runs/release_1_7.rst).

The hand-off views are the LEF and the Liberty files by mode and
corner in views/handshake/. make hs-views rebuilds them with the GDS,
netlist, SPEF and SDC.

8.3 Open items
--------------

- The bench's cases take a map read as the first request. A cut apply
  or map write as the first request and a restart of clk_pix within a
  setup window are argued from the RTL (design review, section 12, H3
  and H4), not simulated.
- Most second requests of the cases end with ERROR at once, so the
  path in which the second request gives its own result ran for a few
  reads and applies per run and never for a write.
- make ci and make signoff no longer build release 1.5's metal-only ECO
  stage (eco/bad_pixel.mk, eco/bad_pixel_checks.mk,
  eco/bad_pixel_picture.mk and the flow's eco_bad_pixel.tcl,
  eco_held_route.tcl, eco_splice.py and eco_def_compare.py), which
  release 1.7 does not need, nor sign off releases 1.5 and 1.6, whose
  sign-off reads release 1.5's layout. These stay in the tree and run
  at commit e975084, whose make signoff rebuilds and signs off releases
  1.0 to 1.6.
- The chip's antenna check has not been run with release 1.7's LEF,
  whose antenna figures differ from release 1.6's on 503 lines.
- Release 1.6's open items on its design stand for release 1.7: the
  tree's levels and drivers (not counted again for release 1.7), the
  hold chains, the third patch's assertions run only in make
  hs-assert-sim, the two enable terms that the bench does not hold (the
  probes were not run again), the four surviving mutants (the same
  four, 26 of 30 caught), the delay cells on the pixel reset's trunk
  (not read again for release 1.7), cand_data between records, and the
  first global route's 10 edges over by one track. CI was timed alone for release 1.7, and --record
  ran on the clean build.
- make signoff was not run whole on the clean build, so releases 1.0 to
  1.4 were not signed off again with release 1.7. CI rebuilt their
  layouts with their hashes, and the crossings check passed on the
  configurations of releases 1.0 to 1.6 after their handshake crossings
  moved to a file of their own (runs/release_1_7.rst).
