# Compare engine

The compare engine is one channel of a patterned-wafer inspection image
processor. It takes 8-bit pixels, four per cycle, on a valid/ready stream
at 127.5 MHz, compares every pixel with the median of eight interpolated
copies of itself taken one to four repeat pitches ahead and behind, and
sends the pixels whose difference reaches the region map's threshold as
64-bit candidate records. An AHB-Lite target on a 100 MHz fabric clock
loads the pitch, the coefficients and the map. The block is one flat level
on IHP SG13G2 with 11 SRAM macros of the new memory release: eight
single-port 256x64 line segments, a single-port 512x32 region map and two
two-port 256x32 FIFO halves. A speed grade of the same design runs the
pixel clock at 140 MHz in the same outline (release 1.2, below), and a
compact derivative lays release 1.1's design out in a smaller outline
(release 1.3, below).

![Routed layout of run route_08](runs/route_08.png)

The picture is the routed layout of run route_08: segment rows along the
north and south edges, segments 4 and 5 back to back at the west edge,
the region map beside them and the FIFO pair at the east edge.
runs/route_08.rst shows the placement by unit and the congestion map.

## Status

The design is signed off, as release 1.0, as release 1.1, as the speed
grade 140 MHz, release 1.2, and as the compact derivative in an outline
9.9% smaller, release 1.3 (below), each from a clean checkout with
`signoff run --release` ending SIGNOFF PASS.
For release 1.0, `make signoff` on a clean checkout of commit 72b04c5,
with an empty build folder, rebuilt every stage to GDS, ran the
project's own checks and then the whole `signoff run`, which ended with
SIGNOFF PASS and its figures within the record (run route_08). Every
figure in the first table comes from that run unless the row names
another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Pixel clock, slow corner | 7.843 ns | setup slack +0.228 ns (sign-off, extracted, 5% derates) | route_08 |
| Hold, every mode and corner | 0 ns or better | +0.072 ns (shift, fast corner); +0.085 ns in func | route_08 |
| Throughput | 4.0 pixels per cycle | 4.000 | route_08, bench run workload |
| Latency after the pixel four pitches ahead | constant, at most 15, at every pitch | 15 for every timed record at 17 pitches from 64 to 2040, spread 0 | route_08, runs/latency_by_pitch.rst |
| Cells as placed | about 105,000 | 95,112 before the tree and repair, 99,492 after routing | route_08, make check |
| Macros | 11 of the new release | 11, no withdrawn macro in either netlist, the GDS or the views | route_08, make check-netlists |
| Die | 1.6:1, 62% start, within 7 mm2; locked outline at most 3,930,000 um2 | 2504.6 x 1568.7 um (1.597), 3,929,029 um2, 62% at the floorplan | route_08, goals |
| Routing | Metal1 to TopMetal1, clean | 0 router violations, 0 DRC, LVS clean, antennas clean | route_08 |
| Clock trees | insertion at most 2.5 ns, skew at most 0.5 ns | clk_pix 1.73 to 2.08 ns (skew 0.35), clk_fab 1.05 to 1.22 ns (skew 0.16), over every clock sink as the check then counted; over the registers alone, as make check-clocks now counts them, clk_pix 1.78 to 2.08 ns (skew 0.30) | route_08, make check-clocks |
| Static IR drop | 3% per rail | 0.20% (2.44 mV) on VDD, 0.17% on VSS, at 63.9 mW | route_08 |
| Scan | full scan, 16 chains | 9,426 scan flops in 16 chains, shift simulated through each | route_08, make scan-sim |
| Coverage | 90% of lines and branches | 99.42%, 99.31% | route_08 |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 | route_08 |
| Equivalence | layout netlist equal to the RTL | proved (scan_en held at 0) | route_08, make equiv |
| Hand-off views | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC | built per corner; committed LEF and Liberty equal the rebuilt ones; Liberty arcs within 4.2 ps of the block | route_08, make views, make check-views |

### Release 1.1

Release 1.1 makes threshold 255 mask its position, so that scribe lines,
alignment marks and test structures never report a defect
(specification, section 2.5). It is a functional ECO on the release 1.0
layout: the RTL, model, bench and case changes are one patch
(eco/care_mask.patch) that make applies to a copy under build/, and the
layout change is a script on the released routed database
(flow/eco_care_mask.tcl). Its sign-off configuration is
signoff/compare_engine_care_mask.toml, with the same locked limits, a
[frozen] table against the release 1.0 DEF and goals of its own. The
table gives release 1.1 beside release 1.0. The 1.1 figures come from
run eco_01 (working build of commit 4b8ad6d, whole sign-off PASS,
runs/eco_01.rst), whose figures the clean-checkout run release_1_1 of
commit 1142349 repeated, and the 1.0 figures from run route_08.

| Target | Specification | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Pixel clock, slow corner | 7.843 ns | setup slack +0.228 ns | +0.228 ns |
| Hold, every mode and corner | 0 ns or better | +0.072 ns (shift, fast) | +0.072 ns (shift, fast) |
| Throughput | 4.0 pixels per cycle | 4.000 | 4.000 |
| Latency after the pixel four pitches ahead | constant, at most 15 | 15 at 17 pitches, spread 0 | 15 at 19 pitches, spread 0 (runs/latency_by_pitch_1_1.rst) |
| Cells as placed | about 105,000 | 99,492 after routing | 99,515 after the ECO |
| Die, outline | at most 3,930,000 um2 | 3,929,029 um2 | 3,929,029 um2, frozen |
| Routing | clean | 0 router violations, 0 DRC, LVS and antennas clean | the same |
| Clock trees | insertion at most 2.5 ns, skew at most 0.5 ns | clk_pix 1.73 to 2.08 ns | the same tree, frozen |
| Static IR drop | 3% per rail | 0.20% at 63.9 mW | 0.20% at 63.9 mW |
| Coverage | 90% of lines and branches | 99.42%, 99.31% | 99.42%, 99.31% |
| Mutants | 85% of all, 70% of control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Equivalence | layout netlist equal to its RTL | proved | proved against the patched RTL |
| ECO size | set from the patch: added at most 191, removed 170, moved 0, nets routed again 516 | | 176, 153, 0, 471 |
| Hand-off views | LEF, Liberty at both corners | views/ | views/care_mask/ (LEF equal to 1.0's) |

### Speed grade 140 MHz (release 1.2)

The speed grade runs the pixel clock at 140 MHz (7.142 ns), 560
Mpixel/s a channel, for the tool's faster scan option. It is release
1.1's design (the released RTL with eco/care_mask.patch applied to a
copy) laid out again at the shorter period inside release 1.1's outline,
with its pins, macros and supply straps, so that it drops into the
chip's floorplan in place of release 1.1 (specification, section 11).
It is a flow variant (grade/grade_140.mk, flow/config_140.mk) with its
own sign-off configuration, signoff/compare_engine_140.toml, which
includes the grade's locked limits and freezes ports, pins, pin order
and outline against release 1.1's routed DEF. Three changes carry the
shorter period: the region map's clock pin leaves the tree 0.40 ns
early, the candidate output registers take their clock 0.13 ns late,
and the routed layout's repair stage repairs setup on its extracted
wires (runs grade_01 to grade_05). The table gives the grade beside
release 1.1. The grade's figures come from run grade_05 (working build
of commit 2c061c9, the layout of commit 910fa2f, whole sign-off PASS, runs/grade_05.rst), whose figures the clean-checkout run release_1_2 of commit
76abc5c repeated,
and release 1.1's from run eco_01 and route_08.

| Target | Specification | Release 1.1 | Speed grade 140 MHz |
|---|---|---|---|
| Pixel clock, slow corner | 7.843 ns (1.1); 7.142 ns (grade) | setup slack +0.228 ns | setup slack +0.075 ns |
| Hold, every mode and corner | 0 ns or better | +0.072 ns (shift, fast) | +0.071 ns (fast corner) |
| Throughput | 4.0 pixels per cycle | 4.000 (510 Mpixel/s) | 4.000 (560 Mpixel/s) |
| Latency after the pixel four pitches ahead | constant, at most 15 | 15 at 19 pitches, spread 0 | 15 for all 20,500 timed records at 19 pitches from 64 to 2040, spread 0 (runs/latency_by_pitch_140.rst) |
| Port budgets | absolute: pix_in_* 5.10, cand_* 3.53, h* 5.0, others 3.1 ns | met | met (cand_ready worst class of run grade_03, met from grade_04) |
| Cells | about 105,000 | 99,515 after the ECO | 96,056 placed before the tree (make grade-check); 83,455 synthesized |
| Die, outline | at most 3,930,000 um2; release 1.1's outline | 3,929,029 um2 | 3,929,029 um2, outline, pins and order frozen to release 1.1 |
| Starting utilization | the grade's own figure | 0.62 | 0.620 (0.646 as placed) |
| Routing | clean | 0 router violations, 0 DRC, LVS and antennas clean | the same |
| Clock trees | insertion at most 2.5 ns, skew at most 0.5 ns | clk_pix registers 1.78 to 2.08 ns (skew 0.30) | registers 1.72 to 2.12 ns (skew 0.41); region map pin -0.40 ns (stated window -0.55 to -0.25) |
| Static IR drop | 3% per rail | 0.20% at 63.9 mW | 0.21% (2.53 mV) on VDD, 0.16% on VSS, at 65.8 mW |
| Coverage | 90% of lines and branches | 99.42%, 99.31% | 99.42%, 99.31% |
| Mutants | 85% of all, 70% of control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 (the same two survivors) |
| Equivalence | layout netlist equal to its RTL | proved against the patched RTL | proved against the patched RTL (make grade-equiv) |
| Hand-off views | LEF, Liberty at both corners | views/care_mask/ | views/grade_140/: LEF equal to release 1.1's but for the antenna figures of 223 of 228 pins (make grade-same-lef) |

### Compact derivative (release 1.3)

The compact derivative is release 1.1's design (the released RTL with
eco/care_mask.patch applied to a copy, the same bench and function) at
the standard grade, laid out again in an outline of at most 3,536,000
um2, so that each of the chip's eight channels gives up 0.39 mm2. It is
a flow variant (compact/compact.mk, flow/config_compact.mk) with its
own sign-off configuration, signoff/compare_engine_compact.toml, which
includes the derivative's locked limits and freezes ports and pin order
against release 1.1's routed DEF. Its floorplan is designed again: the
pixel under test's logic beside the west pair instead of over it, the
region map east of that logic, the sorters under the map's pin line,
the FIFO pair 80 um off the east edge with a wider channel and a small
region for the candidate output registers at the cand_* pins (runs
compact_01 to compact_09, runs/compact_runs.rst). The table gives the
derivative beside release 1.1. The derivative's figures come from run
compact_09 (the layout of commit 8bef95f in the working build; sign-off
figures from the whole sign-off runs on that layout: SIGNOFF PASS with
--record; runs/compact_runs.rst, sections 5 and 6), which the clean
build and release sign-off of release 1.3 (commit 3229f77,
runs/release_1_3.rst) gave again with the same DEF and netlist;
release 1.1's from runs eco_01 and route_08.

| Target | Specification | Release 1.1 | Compact derivative |
|---|---|---|---|
| Die | at most 3,930,000 um2 (1.1); at most 3,536,000 um2, no wider than 2,504.64 um and no taller than 1,568.70 um (derivative) | 3,929,029 um2 | 2504.64 x 1409.94 um, 3,531,392 um2: 389,637 um2 (9.9%) less, 3.12 mm2 over eight channels |
| Pixel clock, slow corner | 7.843 ns | setup slack +0.228 ns | setup slack +0.386 ns (region map read), sign-off |
| Hold, every mode and corner | 0 ns or better | +0.072 ns (shift, fast) | +0.058 ns (fast corner, both modes), sign-off |
| Throughput, latency | 4.0 pixels per cycle; constant, at most 15 cycles | 4.000; 15 at 19 pitches, spread 0 | 4.000; 15 for all 20,514 timed records, spread 0 (runs/latency_by_pitch_compact.rst) |
| Starting utilization, aspect | the derivative's own figures | 0.62, 1.597 | 0.690, 1.776 (stated in flow/config_compact.mk); 0.718 as placed (ceiling 0.78) |
| Cells | about 105,000 (the derivative's own planned figure) | 99,515 after the ECO | 95,040 placed in run compact_09 (94,957 to 95,129 in runs compact_01 to compact_08) (planned 95,000, make compact-check); 82,942 synthesized |
| Routing | clean, no global route overflow before detailed routing | clean | 0 router violations and 0 antenna violations; the first global route left 6 edges on TopMetal1, the guide after repair 1 edge over its adjusted capacity with tracks free (see open items) |
| Clock trees | insertion at most 2.5 ns, skew at most 0.5 ns | clk_pix registers 1.78 to 2.08 ns (skew 0.30) | clk_pix registers 1.63 to 1.93 ns (skew 0.30), every SRAM pin within -0.056 to +0.023 ns; clk_fab 0.98 to 1.12 ns (skew 0.14) (make compact-check-clocks) |
| Static IR drop | 3% per rail | 0.20% at 63.9 mW | 0.30% (3.6 mV) on VDD, 0.25% on VSS, at 62.4 mW, sign-off |
| Equivalence | layout netlist equal to its RTL | proved against the patched RTL | proved against the patched RTL, scan_en held at 0 (make compact-equiv on run compact_09) |
| Hand-off views | LEF, Liberty at both corners | views/care_mask/ | views/compact/ (make compact-views; make compact-check-views: VIEWS PASS) |

RTL freeze: the RTL is frozen as of commit 1ee2a0b; its files last
changed in commit 1bfd0b8. A later RTL change must name the report,
review finding or failing test that needs it.

The block is one flat level, so flat timing across a hierarchy does not
apply: sign-off times the whole block at once.

## Release

Release 1.0 is commit 72d4620. `signoff run --release` on a clean
checkout of that commit, after `make ci` on the same build with an
empty HOME, ended with SIGNOFF PASS, nothing open, and every own check
passing (runs/release_1_0.rst). Its layout and figures are those of run
route_08, which the targets table gives. The hand-off views are the LEF
and Liberty files in views/, and make views rebuilds them with the GDS,
netlist, SPEF and SDC. What is closed and what stays open is listed
below; no open item is a sign-off miss.

Release 1.1 is commit 1142349. `make signoff` on a clean checkout of
that commit, with an empty build folder and an empty HOME, rebuilt and
signed off both releases (SIGNOFF PASS for compare_engine and for
compare_engine_care_mask, every own check passing, the ECO's DEF and
netlist byte-identical to run eco_01's), and `signoff run --release` on
the ECO's configuration then ended with SIGNOFF PASS, nothing open
(runs/release_1_1.rst). Its hand-off views are the LEF and Liberty
files in views/care_mask/, and make eco-views rebuilds them with the
GDS, netlist, SPEF and SDC.

Release 1.2, the speed grade 140 MHz, is commit 76abc5c. `make signoff`
on a clean checkout of that commit, with an empty build folder and an
empty HOME, rebuilt and signed off all three configurations (SIGNOFF
PASS for compare_engine, compare_engine_care_mask and
compare_engine_140, every own check passing, the release 1.0 and 1.1
DEF and netlist unchanged, the grade's byte-identical to run
grade_05's), and `signoff run signoff/compare_engine_140.toml
--release` then ended with SIGNOFF PASS, nothing open
(runs/release_1_2.rst). Its hand-off views are the LEF and Liberty
files in views/grade_140/, and make grade-views rebuilds them with the
GDS, netlist, SPEF and SDC. .ci/run passed on a clean clone of the same
commit in 35.9 minutes.

Release 1.3, the compact derivative, is commit 3229f77. `make signoff`
on a clean checkout of that commit, with an empty build folder and an
empty HOME, rebuilt and signed off all four configurations in 111
minutes (SIGNOFF PASS for compare_engine, compare_engine_care_mask,
compare_engine_140 and compare_engine_compact, every own check passing,
the release 1.0, 1.1 and 1.2 DEF and netlist unchanged, the
derivative's byte-identical to run compact_09's), and `signoff run
signoff/compare_engine_compact.toml --release` then ended with SIGNOFF
PASS, nothing open, in 18 minutes (runs/release_1_3.rst). Its hand-off
views are the LEF and Liberty files in views/compact/, and make
compact-views rebuilds them with the GDS, netlist, SPEF and SDC;
doc/pins_compact.rst gives each pin's place and antenna figures.

What is closed: the specification, reference model, RTL, testbench,
constraints by mode, floorplan, scan, clock trees, routing, hold repair
on the routed layout, GDS and the hand-off views, with sign-off passing
on a clean rebuild; and the release 1.1 ECO (patch, cases, ECO stage,
its configuration, views and records), signed off from a clean checkout
with --release; and the speed grade 140 MHz (flow variant, constraints
by variable, configuration, clock changes, views and records), signed
off from a clean checkout with --release; and the compact derivative
(flow variant, floorplan, configuration, views, pin table and records),
signed off from a clean checkout with --release. The open-items list,
tb/pending (locked, with the rows that the project may narrow or drop),
holds no item.

What is open or not checked, each with its reason and the run that shows it:

- Two mutants survive (route_08, mutants): bit 1 of the difference's
  magnitude, which the threshold compare never reads, and the group-0
  map read at run start, whose group has no valid lane. Both are argued
  to change no output (runs/route_07.rst); sign-off's own proofs of them
  did not finish in their time, so they stay listed as survivors.
- The decks ran without the kit's extra rules and without the density
  rules (route_08, drc; the configuration sets extra_rules = false, and
  a release run of a block this size leaves the extra rules out too).
  The block holds no fill, which is the chip's.
- LVS takes the SRAMs as black boxes and compares only their pins
  (route_08, lvs).
- The rtl check rests 1,089 of 31,407 compare points of the
  interpolator arithmetic on 20,000 random cycles, not on a proof
  (route_08, rtl).
- The supply feed points assume the chip's TopMetal2 straps at a pitch
  of 151.2 um per net, as the integration notes state; chip integration
  must confirm it (route_08, ir).
- The gate-level runs of the project start both resets together from X;
  each reset alone and scan capture cycles are not simulated (route_08,
  make x-sim and make scan-sim). An unwritten region map lets X reach
  the outputs in simulation, so software writes every map entry of the
  repeat cell before the first run.
- The plan's early clock branch for the SRAM clock pins was not built
  (design review, Table 5, C1). The macro clock pins are on the common
  tree, and timing passes without the branch (route_08, slack).
- The Liberty views time rst_pix_n and rst_fab_n as data, tighter than
  the block, and hold no on-chip derate; htrans[0] has no arc. The
  views check does not judge antenna figures, pin capacitance, slew
  limits, power or clock insertion (route_08, make check-views).
- The benches that hold cand_ready low (random, backpressure) time no
  latency, and the run reset_map finishes no case
  (runs/latency_by_pitch.rst).

Open for the release 1.1 ECO (runs/eco_01.rst):

- Sign-off's mutant draw placed no mutant in the new term of the hit
  expression. Twelve hand-made mutants of it failed the bench once, but
  they are not in any make target.
- The ECO stage's timing repair after extraction runs only on a miss,
  which did not happen, so it has not been seen to work.
- The router rerouted wires of six clock nets near the change, and 142
  nets in all have other wiring; sign-off's frozen clock_tree item
  compares cells, places and sinks, not wires. The slow Liberty view
  moved by up to 27 ps (rst_pix_n constraint).
- Fill cells that the new cells displaced (805, with 755 new ones in
  freed sites) are not listed under [frozen] except, since sign-off's
  placement item does not count fill.
- CI runs the patched bench, mutants and coverage, the negative bench
  on the released RTL, the ECO stage through detailed routing and GDS,
  and its equivalence. It leaves out the ECO's views and their check,
  its scan and four-state simulations and its whole sign-off, which
  make signoff runs.

Open for the speed grade 140 MHz (runs grade_01 to grade_05):

- The grade's mutants give release 1.0's figures and the same two
  survivors, and its rtl check rests 1,088 of 31,407 compare points of
  the interpolator arithmetic on 20,000 random cycles, not on a proof
  (grade_05, mutants and rtl).
- The candidate output registers run on a clock 0.13 ns after the
  registers' mean and the region map's clock pin 0.40 ns before it, on
  purpose. Sign-off's clock and port-register checks pass; the chip's
  top sees them only through the Liberty views, whose limits below
  stand for the grade as well.
- The plan's balanced tree for the synchronized pixel reset was not
  built: the reset class kept +0.69 ns at sign-off without it
  (grade_05), so its 39-cell path stays as repair left it.
- The routed layout's setup repair works on the flow's nominal
  extraction with a 0.15 ns margin for sign-off's maximum RC; it was
  seen to close the last 0.035 ns once (grade_05), on this layout only.
- The grade's flow keeps release 1.1's die, core, macros and pins from
  release 1.1's routed DEF, so it needs release 1.0 and the ECO built
  first; make does so.
- CI runs the grade's flow to GDS, its early and routed sign-off runs
  and its equivalence. It leaves out the grade's views and their
  checks, its LEF compare, its clock check, its scan and four-state
  runs, its mutants and coverage and its whole sign-off, which make
  signoff runs.
- The pins' antenna figures changed on 223 of 228 pins; the chip's
  antenna check has not been run with the grade's LEF (integration
  notes, section 9).

Open for the compact derivative (runs compact_01 to compact_09):

- The derivative's figures were recorded with --record from a whole
  sign-off run in the working build (runs/compact_runs.rst, section
  6); the clean build of release 1.3 met the record, but its own
  figures were not recorded again.
- Detailed routing did not start with no overflow: the first global
  route left 6 edges on TopMetal1 in two columns over the FIFO pair,
  where a supply strap leaves one track and two nets cross the macro,
  and after the repairs the guide had one edge over its adjusted
  capacity, by one track with tracks free (compact_09). The router
  finished without a violation. Three edge gaps of the FIFO pair and
  four region variants were tried before, and TopMetal1 adjustments of
  0.05 and 0 at global route after (compact_10: the same edges at
  0.05; at 0 the router counts the straps' tracks as free, so that
  zero was not taken). Keeping the two nets off the macro was not
  tried (runs/compact_runs.rst, section 2).
- The placed design holds the fabric's scan chains at 35 and 36 um a
  link in 80 um strips, near the 40 um target; the pixel chain 8 has
  38 um (make compact-check, compact_09).
- The tie cells are not shared: release 1.0's layout holds 3,519, not
  the plan's 10,700, and sharing would save about 1% of the room.
- The chip's antenna check has not been run with the derivative's
  LEF. Its inputs state cumulative antenna ratios up to 4,897
  (hwdata[28]; release 1.1 up to 2,491), listed pin by pin with each
  pin's place in doc/pins_compact.rst (integration notes, section 10).
- The routed layout's setup repair runs without a margin for sign-off's
  maximum RC: the derivative's timing had room (+0.386 ns at sign-off),
  so no margin was derived from the RC ratio and the repair on
  sign-off's RC was not needed.
- Hold at sign-off is +0.058 ns (fast corner), the smallest margin of
  the derivative.
- CI runs the derivative's pin-table check, its flow to GDS, its
  placed-design check, its early and routed sign-off runs and its
  equivalence, in a lane beside the function levels and the other
  layouts. It leaves out its views and their check, its clock check,
  its scan and four-state runs and its whole sign-off, which make
  signoff runs. .ci/run passed on a clean clone of commit 8bef95f in
  33.7 minutes, against an aim of about 30, with a whole sign-off run
  of the derivative at -j 4 on the same machine at the same time; the
  clean clone built the derivative's DEF and netlist byte-identical to
  run compact_09. The CI run of commit 5729635 passed in 1,883 s (31.4
  minutes), and .ci/run on a clean clone of commit e5fd515 in 2,088 s
  (34.8 minutes) beside the release 1.3 sign-off (runs/release_1_3.rst,
  section 4), against the aim of about 30.
- Release 1.0's open items stand for the derivative too (two mutant
  survivors, the rtl check resting 1,088 of 31,407 compare points on
  random cycles, decks without extra rules and density, SRAMs as black
  boxes in LVS, the TopMetal2 pitch assumption, the Liberty view
  limits).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top compare_engine |
| tb/ | Self-checking top-level testbench |
| model/ | Bit-exact reference model and its test |
| tests/ | Bench cases (tests/cases/, generated by gen_cases.py), gate-level testbenches, the latency table script |
| constraints/ | SDC by mode: func, shift, and the flow's own |
| flow/ | Layout settings and hooks: floorplan, macros, regions, pins, grid, scan, hold repair, checks, views, pictures |
| views/ | Committed hand-off LEF and Liberty views, generated by make views; views/care_mask/ holds release 1.1's, generated by make eco-views, views/grade_140/ the speed grade's, generated by make grade-views, and views/compact/ the compact derivative's, generated by make compact-views |
| eco/ | The release 1.1 patch, its make include, the copy's design description and the release 1.0 and 1.1 hashes |
| grade/ | The speed grade's make include, the script that writes its design description and the release 1.2 hashes |
| compact/ | The compact derivative's make include |
| tools/ | Tool-specific commands, synthesis script and versions (tools/README.rst) |
| signoff/ | Sign-off configuration, locked limits and open items |
| doc/ | Specification, interface, design review, memory plan, integration notes |
| runs/ | Run table, run records, pictures and sign-off figures |

## Tools

The project needs the installed `signoff` command for sign-off, the kit
IHP SG13G2 in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, OpenROAD and KLayout, and the synthesis, layout, simulation
and equivalence tools named in tools/README.rst.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: release 1.0's flow to GDS and the release 1.1 ECO to GDS with the model test and patched cases; then three lanes side by side: sign-off of the RTL of releases 1.0 and 1.1 (lock, design, bench, mutants, coverage) and the negative bench; release 1.0's placed-design, slack and clock checks, views and their check, netlist check, early and routed sign-off runs, equivalence and gate-level runs, the ECO's equivalence and the speed grade (flow to GDS, early and routed sign-off runs, equivalence); the compact derivative (flow to GDS, placed-design check, early and routed sign-off runs, equivalence); then the release 1.0, 1.1 and 1.2 hashes |
| `make final` | Synthesis, floorplan, placement, clock tree, routing with hold repair, and GDS, each stage saved under build/ |
| `make check` | The placed design against the floorplan, cell count and scan targets |
| `make check-clocks`, `make check-netlists` | Clock insertion and skew; the memory set of the netlists, GDS and views |
| `make scan-sim`, `make x-sim`, `make equiv` | Scan shift through every chain, reset from X, equivalence with the RTL |
| `make views`, `make check-views` | Hand-off views (GDS, LEF, Liberty and SDC per corner, netlist, SPEF at max and min RC), and their check against the routed block |
| `make signoff` | Every level from a clean checkout to GDS, the views, the own checks, then the whole sign-off, for release 1.0, the release 1.1 ECO, the speed grade and the compact derivative |
| `make compact-final`, `make compact-check`, `make compact-check-negative`, `make compact-check-clocks`, `make compact-views`, `make compact-check-views`, `make compact-check-netlists`, `make compact-scan-sim`, `make compact-x-sim`, `make compact-equiv` | The compact derivative: synthesis to GDS in its own outline, its own checks (the stated 1.6:1 must fail the placed-design check) and views |
| `make compact-grt`, `make compact-classes`, `make compact-congestion`, `make compact-early`, `make compact-routed`, `make compact-power-sources`, `make check-release-1-2` | Judging a stage of the derivative (global route, slack by class, overflow by layer), its sign-off subsets and feed points; the release 1.2 DEF and netlist must be unchanged |
| `make eco` | Release 1.1: patched copy, its case and model checks, synthesis, the ECO stage on the released database, GDS and views |
| `make eco-equiv`, `make eco-check-views`, `make eco-same-lef`, `make eco-scan-sim`, `make eco-x-sim`, `make eco-check-netlists`, `make eco-check-clocks` | The own checks on the ECO layout |
| `make eco-bench-released`, `make check-release` | The patched bench must fail on the released RTL; the release 1.0 DEF and netlist must be unchanged |
| `make eco-latency-table`, `make eco-picture` | Latency by pitch of the ECO's bench, and the picture of its changes |
| `make grade-final`, `make grade-check`, `make grade-check-clocks`, `make grade-views`, `make grade-check-views`, `make grade-same-lef`, `make grade-check-netlists`, `make grade-scan-sim`, `make grade-x-sim`, `make grade-equiv` | The speed grade: synthesis at 7.142 ns to GDS in release 1.1's outline, and its own checks and views |
| `make grade-same-lef-negative`, `make grade-check-clocks-negative`, `make check-release-1-1` | A moved pin must fail the LEF compare, the early region map pin must fail the common tree's window; the release 1.1 DEF and netlist must be unchanged |
| `make grade-function`, `make grade-early`, `make grade-routed`, `make grade-latency-table`, `make grade-antenna-table` | Sign-off subsets of the grade, its latency by pitch and the table of its changed antenna figures |
| `make timing-classes`, `make latency-table`, `make pictures-routed` | Records of a sign-off run: worst paths by class, latency by pitch, placement by unit and congestion |
| `make power-sources` | Supply feed points of the sign-off configuration from the routed layout |

`make ci` is what continuous integration runs (`.ci/run`).
