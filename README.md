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
two-port 256x32 FIFO halves. Because the block is one flat level, flat
timing across a hierarchy does not apply, and sign-off times the whole
block at once.

The same design is built in eight releases. Release 1.0 is the standard
grade, and release 1.1 adds a functional ECO in which threshold 255 masks
its position. Release 1.2 is a speed grade at 140 MHz in release 1.1's
outline, and release 1.3 is a compact derivative in an outline 9.9%
smaller. Release 1.4 is the spare-cell base of the compact derivative,
and release 1.5 is a metal-only ECO on its masks in which a pixel at
code 255, reserved for a pixel that the front end could not correct,
never hits. Release 1.6 is a low-power respin of release 1.5's
function, laid out anew from synthesis on in the same outline and pins,
with clock gates on the registers that hold in most cycles. Release 1.7
mends release 1.6's apply and map-access handshake, which let a request
take the answer of an earlier one that a fabric reset had cut while
clk_pix was stopped, and is laid out anew by release 1.6's flow.
Each release is described, with its open items, in
[doc/release_notes.rst](doc/release_notes.rst).

![Routed layout of run route_08](runs/route_08.png)

The picture is the routed layout of run route_08: segment rows along the
north and south edges, segments 4 and 5 back to back at the west edge,
the region map beside them and the FIFO pair at the east edge.
runs/route_08.rst shows the placement by unit and the congestion map.

## Targets

The table gives every target against each release. Every figure names
the run that gave it. Setup slack is sign-off's, at the slow corner with
extracted parasitics and 5% derates. The speed grade's period is 7.142
ns, and the die goal of releases 1.3 to 1.7 is their own (at most
3,536,000 um2, no wider than 2,504.64 um and no taller than 1,568.70
um). Releases 1.6 and 1.7 also hold sign-off setup slack at +0.10 ns or more.

| Target | Specification | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 | 1.6 | 1.7 |
|---|---|---|---|---|---|---|---|---|---|
| Pixel clock, slow corner | 7.843 ns (1.2: 7.142 ns) | setup slack +0.228 ns (route_08) | +0.228 ns (eco_01) | +0.075 ns (grade_05) | +0.386 ns, region map read (compact_09) | +0.345 ns, region map read (spare_02) | +0.341 ns, region map read (bad_pixel_01) | +0.279 ns, interpolator banks (low_power_03) | +0.306 ns, AHB read data (handshake_01) |
| Hold, every mode and corner | 0 ns or better | +0.072 ns (shift, fast corner), +0.085 ns in func (route_08) | +0.072 ns, shift, fast (eco_01) | +0.071 ns, fast (grade_05) | +0.058 ns, fast, both modes (compact_09) | +0.078 ns, fast, both modes (spare_02) | +0.0775 ns, fast, both modes (bad_pixel_01) | +0.089 ns, shift, fast corner (low_power_03) | +0.082 ns, fast corner, both modes (handshake_01) |
| Throughput | 4.0 pixels per cycle | 4.000 in the bench's workload (route_08) | 4.000, 510 Mpixel/s (eco_01) | 4.000, 560 Mpixel/s (grade_05) | 4.000 (compact_09) | 4.000 (spare_02) | 4.000 (bad_pixel_01) | 4.000 (low_power_03) | 4.000 (handshake_01) |
| Latency after the pixel four pitches ahead | constant, at most 15 cycles, at every pitch | 15 for every timed record at 17 pitches from 64 to 2040, spread 0 (route_08, runs/latency_by_pitch.rst) | 15 at 19 pitches, spread 0 (eco_01, runs/latency_by_pitch_1_1.rst) | 15 for all 20,500 timed records at 19 pitches, spread 0 (grade_05, runs/latency_by_pitch_140.rst) | 15 for all 20,514 timed records, spread 0 (compact_09, runs/latency_by_pitch_compact.rst) | 15 at every timed case, spread 0 (spare_02, runs/latency_by_pitch_spare.rst) | 15 for all 21,762 timed records at 22 pitches, spread 0 (bad_pixel_01, runs/latency_by_pitch_bad_pixel.rst) | 15 for all 21,762 timed records at 22 pitches, spread 0 (low_power_03, runs/latency_by_pitch_low_power.rst) | 15 for all 23,710 timed records at 22 pitches, spread 0 (handshake_01, runs/latency_by_pitch_handshake.rst) |
| Port budgets | pix_in_* 5.10, cand_* 3.53, h* 5.0, others 3.1 ns | met (route_08) | met (eco_01) | met from grade_04 on (grade_05) | met (compact_09) | met (spare_02) | met (bad_pixel_01) | met (low_power_03) | met (handshake_01) |
| Cells | about 105,000 as placed (1.3: its own planned figure) | 95,112 placed before the tree and repair, 99,492 after routing (route_08, make check) | 99,515 after the ECO (eco_01) | 96,056 placed before the tree, 83,455 synthesized (grade_05, make grade-check) | 95,040 placed, planned 95,000, 82,942 synthesized (compact_09, make compact-check) | 99,948 placed at sign-off, 96,581 before the tree, planned 96,300, with 64 spare islands of 18 cells (spare_02, make spare-check) | release 1.4's, none added, removed, resized or moved, 53 spares in use from 22 islands (bad_pixel_01) | 89,599 placed before the tree, 76,671 synthesized with 146 clock gates, release 1.4's 64 spare islands, none in use (low_power_03, make lp-check-placed) | 89,744 placed before the tree, 76,809 synthesized with 146 clock gates, release 1.4's 64 spare islands, none in use (handshake_01, make hs-check-placed) |
| Macros | 11 of the new release | 11, no withdrawn macro in either netlist, the GDS or the views (route_08, make check-netlists) | 11 in the GDS (release_1_1, make eco-check-netlists) | 11 in the GDS (release_1_2, make grade-check-netlists) | 11 in the GDS (release_1_3, make compact-check-netlists) | 11 in the GDS and views (spare_02, make spare-check-netlists) | release 1.4's 11, base layers frozen (bad_pixel_01) | 11 in the GDS and views (low_power_03, make lp-check-netlists) | 11 in the GDS and views (handshake_01, make hs-check-netlists) |
| Die | 1.6:1, 62% start, within 7 mm2; locked outline at most 3,930,000 um2 | 2504.6 x 1568.7 um (1.597), 3,929,029 um2 (route_08, goals) | 3,929,029 um2, frozen (eco_01) | 3,929,029 um2, outline, pins and order frozen to release 1.1 (grade_05) | 2504.64 x 1409.94 um, 3,531,392 um2, 389,637 um2 (9.9%) less than 1.1 (compact_09) | release 1.3's outline, pins and order, frozen (spare_02) | release 1.4's outline, pins and order, frozen (bad_pixel_01) | release 1.5's outline, pins and order, frozen, in release 1.4's floorplan (low_power_03, make lp-check-floorplan) | release 1.6's outline, pins and order, frozen, in release 1.4's floorplan (handshake_01, make hs-check-floorplan) |
| Starting utilization, aspect | 62%, 1.6:1 (1.2 and 1.3: their own figures) | 0.62, 1.597 (route_08) | 0.62, frozen (eco_01) | 0.620, 0.646 as placed (grade_05) | 0.690, 1.776, 0.718 as placed, ceiling 0.78 (compact_09) | 0.690, 1.776, 0.725 as placed (spare_02) | release 1.4's placement, frozen (bad_pixel_01) | 0.67, 1.776, 0.708 as placed (low_power_03) | 0.67, 1.776, 0.708 as placed (handshake_01) |
| Routing | Metal1 to TopMetal1, clean | 0 router violations, 0 DRC, LVS and antennas clean (route_08) | the same (eco_01) | the same (grade_05) | 0 router violations, 0 antenna violations, 6 edges over on TopMetal1 at the first global route (compact_09, open) | 0 router violations, 0 DRC, LVS and antennas clean; 5 edges at the first global route, 1 over its adjusted capacity with tracks free after the repairs (spare_02, open) | 147 nets routed on Metal1 to Metal4, 0 violations, shorts or opens and 0 DRC, LVS and antennas clean (bad_pixel_01) | 0 router violations, 0 DRC, LVS and antennas clean (low_power_03) | 0 router violations, 0 DRC, LVS and antennas clean (handshake_01) |
| Clock trees | insertion at most 2.5 ns, skew at most 0.5 ns | clk_pix registers 1.78 to 2.08 ns (skew 0.30), clk_fab 1.05 to 1.22 ns (skew 0.16) (route_08, make check-clocks) | the same tree, frozen (eco_01) | clk_pix registers 1.72 to 2.12 ns (skew 0.41), region map pin -0.40 ns in its window of -0.55 to -0.25 ns (grade_05, make grade-check-clocks) | clk_pix registers 1.63 to 1.93 ns (skew 0.30), SRAM pins -0.056 to +0.023 ns, clk_fab 0.98 to 1.12 ns (skew 0.14) (compact_09, make compact-check-clocks) | clk_pix registers 1.58 to 1.86 ns (skew 0.28), SRAM pins -0.050 to -0.011 ns, clk_fab 1.05 to 1.23 ns (skew 0.17), spare flops counted (spare_02, make spare-check-clocks) | release 1.4's tree, frozen (bad_pixel_01) | clk_pix registers 1.924 to 2.275 ns (skew 0.351), gated ones included, SRAM pins -0.025 to +0.050 ns, clk_fab 1.317 to 1.499 ns (skew 0.182) (low_power_03, make lp-check-clocks on the hand-off DEF) | clk_pix registers 2.042 to 2.386 ns (skew 0.343), gated ones included, SRAM pins -0.082 to -0.021 ns, clk_fab 1.295 to 1.478 ns (skew 0.182) (handshake_01, make hs-check-clocks on the hand-off DEF) |
| Static IR drop | 3% per rail | 0.20% (2.44 mV) on VDD, 0.17% on VSS, at 63.9 mW (route_08) | 0.20% at 63.9 mW (eco_01) | 0.21% (2.53 mV) on VDD, 0.16% on VSS, at 65.8 mW (grade_05) | 0.30% (3.6 mV) on VDD, 0.25% on VSS, at 62.4 mW (compact_09) | 0.25% (3.05 mV) on VDD, 0.21% on VSS, at 63.1 mW (spare_02) | 0.25% (3.05 mV) on VDD, 0.21% on VSS, at 63.1 mW (bad_pixel_01) | 0.15% (1.81 mV) on VDD, 0.11% on VSS, at 33.2 mW (low_power_03) | 0.15% (1.77 mV) on VDD, 0.14% on VSS, at 33.1 mW (handshake_01) |
| Power on the workload run | 1.6 and 1.7: at most 53.6 mW, the run at most 100.5 us (sign-off's power check, typical corner, whole run) | 63.9 mW (route_08) | 63.9 mW (eco_01) | 65.8 mW (grade_05) | 62.4 mW (compact_09) | 63.1 mW (spare_02) | 63.13 mW, 99.6 us (bad_pixel_01) | 33.22 mW, 99.6 us, 47.4% less than 1.5 (low_power_03, runs/power_breakdown_low_power.rst) | 33.06 mW, 99.6 us, one clk_pix cycle longer than 1.6 (handshake_01) |
| Scan | full scan, 16 chains | 9,426 scan flops in 16 chains, shift simulated through each (route_08, make scan-sim) | SCAN PASS (release_1_1, make eco-scan-sim) | 9,426 scan flops in chains, SCAN PASS (release_1_2, make grade-check, make grade-scan-sim) | all 16 chains shift (compact_09, make compact-scan-sim) | all 16 chains shift, 128 unused spare flops counted apart (spare_02, make spare-scan-sim) | 9,430 scan flops, the 4 flag flops on chain 2, 124 unused spare flops apart, all 16 chains shift (bad_pixel_01, make bad-check-scan-sim) | 9,430 scan flops in 16 chains through 146 clock gates, all 16 shift (low_power_03, make lp-scan-sim) | 9,434 scan flops in 16 chains through 146 clock gates, all 16 shift (handshake_01, make hs-scan-sim) |
| Coverage | 90% of lines and branches | 99.42%, 99.31% (route_08) | 99.42%, 99.31% (eco_01) | 99.42%, 99.31% (grade_05) | 99.42%, 99.31% (compact_09) | 99.42%, 99.31% (spare_02) | 99.43%, 99.32% (bad_pixel_01) | 99.42%, 97.74% (low_power_03) | 99.43%, 97.78% (handshake_01) |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 20 of 20 (route_08) | 28 of 30, 20 of 20 (eco_01) | 28 of 30, 20 of 20, the same two survivors (grade_05) | 28 of 30, 20 of 20 (compact_09) | 28 of 30, 20 of 20 (spare_02) | 28 of 30, 20 of 20 (bad_pixel_01) | 26 of 30 (86.7%), 20 of 20; four survivors listed in the release notes (low_power_03) | 26 of 30 (86.7%), 20 of 20; release 1.6's four survivors (handshake_01) |
| Equivalence | layout netlist equal to its RTL | proved, scan_en held at 0 (route_08, make equiv) | proved against the patched RTL (eco_01) | proved against the patched RTL (grade_05, make grade-equiv) | proved against the patched RTL, scan_en held at 0 (compact_09, make compact-equiv) | proved against the patched RTL, scan_en held at 0 (spare_02, make spare-equiv) | proved against the patched RTL, scan_en held at 0 (bad_pixel_01, make bad-equiv) | proved against the patched RTL, scan_en held at 0 (low_power_03, make lp-equiv) | proved against the patched RTL, scan_en held at 0 (handshake_01, make hs-equiv) |
| Hand-off views | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC | views/, committed LEF and Liberty equal the rebuilt ones, Liberty arcs within 4.2 ps of the block (route_08, make check-views) | views/care_mask/, LEF equal to 1.0's (eco_01) | views/grade_140/, LEF equal to 1.1's but for the antenna figures of 223 of 228 pins (grade_05, make grade-same-lef) | views/compact/, VIEWS PASS (compact_09, make compact-check-views) | views/spare/ (LEF, Liberty by mode), VIEWS PASS in both modes (spare_02, make spare-check-views) | views/bad_pixel/, LEF equal to 1.4's, VIEWS PASS by mode (bad_pixel_01, make bad-check-views) | views/low_power/, LEF equal to 1.5's but for 564 antenna lines, VIEWS PASS by mode (low_power_03, make lp-check-views, make lp-same-lef) | views/handshake/, LEF equal to 1.6's but for 503 antenna lines, VIEWS PASS by mode (handshake_01, make hs-check-views, make hs-same-lef) |

The clock row for release 1.0 counts the registers alone, as make
check-clocks counts them now. Over every clock sink, as the check
counted at the time, clk_pix spanned 1.73 to 2.08 ns (skew 0.35).

## Status

Releases 1.0 to 1.7 are signed off. Each was built from a clean
checkout of its commit, with `make ci` for release 1.0 and with `make
signoff` (SIGNOFF PASS at every configuration) for releases 1.1 to 1.4,
and `signoff run --release` on that build then ended with SIGNOFF PASS
and nothing open. Release 1.5's clean build ran make signoff on commit
fb358f9 through releases 1.0 to 1.4 and then, after the one-line fix of
commit 6fe527c, make signoff-bad in the same build (runs/release_1_5.rst);
its --release run passed with nothing open. The figures above come from
the runs and commits that the table gives, and each release run gave
them again.

| Release | Commit | Figures from | Layout commit | Record |
|---|---|---|---|---|
| 1.0 | 72d4620 | route_08 | 72b04c5 | runs/release_1_0.rst |
| 1.1 | 1142349 | eco_01 | 4b8ad6d | runs/release_1_1.rst |
| 1.2, speed grade 140 MHz | 76abc5c | grade_05 | 910fa2f (working build of 2c061c9) | runs/release_1_2.rst |
| 1.3, compact derivative | 3229f77 | compact_09 | 8bef95f | runs/release_1_3.rst |
| 1.4, spare-cell base | 7410655 | spare_02 | 0401efd | runs/release_1_4.rst |
| 1.5, metal-only ECO | 6fe527c | bad_pixel_01 | 2f5a748 (ECO stage; commit bbe4cf0 built run bad_pixel_01) | runs/release_1_5.rst |
| 1.6, low-power respin | c628167 | low_power_03 | d2bf14f | runs/release_1_6.rst |
| 1.7, handshake mend | 376bd15 | handshake_01 | 1457e7e (working build; the clean build of 62faab6 gave the same DEF and netlist) | runs/release_1_7.rst |

Release 1.6 is signed off. make signoff on a clean clone of commit
a4c007e, moved to commit c628167 (release 1.6's record rows) before
release 1.6's part, with an empty HOME, rebuilt and signed off releases
1.0 to 1.6 with SIGNOFF PASS at every configuration and the hashes of
releases 1.0 to 1.5 (3.3 hours), and ``signoff run --release`` on that
build ended with SIGNOFF PASS and nothing open (runs/release_1_6.rst).
Its layout is run low_power_03's, byte for byte. It draws 33.22 mW on
the workload run against the goal of 53.6 mW.

Release 1.7 is signed off. Its layout, run handshake_01, was rebuilt
byte for byte on a clean clone of commit 62faab6 with an empty HOME,
where .ci/run passed, make signoff-hs's own checks passed and
``signoff run --record`` ended with SIGNOFF PASS and wrote release
1.7's rows of runs/signoff.csv (commit 376bd15). ``signoff run
--release`` on that build, moved to commit 376bd15, ended with
SIGNOFF PASS and nothing open (runs/release_1_7.rst). It draws 33.06
mW on the workload run with setup slack of +0.306 ns, and the bench's
72 handshake cases pass, where release 1.6's RTL fails all of them.

Closed are the specification, reference model, RTL, testbench,
constraints by mode, floorplan, scan, clock trees, routing, hold repair
on the routed layout, GDS and the hand-off views, with sign-off passing
on a clean rebuild. The release 1.1 ECO, the speed grade, the compact
derivative, the spare-cell base, the metal-only ECO of release 1.5 and
the low-power respin of release 1.6 and the handshake mend of release 1.7 are closed in the same way, each with its flow variant,
configuration, views and records. The open-items list, tb/pending
(locked, with the rows that the project may narrow or drop), holds no
item.

The RTL is frozen as of commit 1ee2a0b, and its files last changed in
commit 1bfd0b8. A later RTL change must name the report, review finding
or failing test that needs it. Releases 1.1, 1.5, 1.6 and 1.7 change
the RTL only through their patches in eco/, applied to a copy; the
third patch of release 1.6 names the power breakdown of release 1.5 as
its reason, and the fourth patch of release 1.7 the bench cases that
fail on release 1.6's RTL (make hs-bench-released).

Releases 1.0 to 1.6 keep a fault of the apply and map-access
handshake: a fabric reset that cuts a request while clk_pix is stopped
lets the next request take its answer. Release 1.7 mends it.

make ci and make signoff no longer build release 1.5's metal-only ECO
stage (eco/bad_pixel.mk's make bad-layout and its checks, with
eco/bad_pixel_checks.mk, eco/bad_pixel_picture.mk, flow/eco_bad_pixel.tcl,
flow/eco_held_route.tcl, flow/eco_splice.py and flow/eco_def_compare.py),
which release 1.7 does not need, nor sign off releases 1.5 and 1.6,
whose sign-off and records read release 1.5's layout. These files stay
in the tree and run at commit e975084, where make
signoff rebuilds and signs off releases 1.0 to 1.6.

Open are the items that every release carries: two mutant
survivors argued to change no output, decks without the kit's extra
and density rules, SRAMs as black boxes in LVS, compare points of the
rtl check resting on random cycles, the assumed pitch of the chip's
TopMetal2 straps, and, up to release 1.3, Liberty views that time the
resets as data. The chip's antenna check has not been run with the LEF
of release 1.2, 1.3 or 1.4, which release 1.5 keeps. Each release's own open items are listed in its section of
[doc/release_notes.rst](doc/release_notes.rst).

## Tools

The project needs the installed `signoff` command for sign-off (only
SIGNOFF PASS counts as signed off), the kit IHP SG13G2 in `$PDK_ROOT`,
OpenROAD-flow-scripts in `$FLOW_HOME` with the project's hooks in flow/,
Verilator, OpenROAD and KLayout, and the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst),
which gives their versions and the step that each runs. The gate-level
runs use the simulator named there, and Verilator builds the bench
inside sign-off. CI (`.ci/run`)
installs make, python3, git, coreutils and patch from the distribution
and pytest through pip.

## Commands

The table gives the make targets.

| Command | What it does |
|---|---|
| `make ci` | The test command: release 1.0's flow to GDS, the release 1.1 ECO to GDS with the model test and patched cases, the spare-cell base to GDS and the patched copies of releases 1.6 and 1.7; then four lanes side by side: sign-off of the RTL of releases 1.0, 1.1, 1.5 and 1.7 (lock, design, bench, mutants, coverage for 1.0, 1.1 and 1.7) with the patched benches on the earlier RTL; release 1.0's placed-design, slack and clock checks, views and their check, netlist check, early and routed sign-off runs, equivalence and gate-level runs, and the ECO's equivalence; the base's pin-table check, placed-design check, early and routed sign-off runs and equivalence; release 1.6's layout and release 1.7's layout to GDS, floorplan compare, early and routed sign-off runs (with frozen and power) and equivalence with the RTL; then the release 1.0, 1.1, 1.4, 1.6 and 1.7 hashes |
| `make final` | Synthesis, floorplan, placement, clock tree, routing with hold repair, and GDS, each stage saved under build/ |
| `make check` | The placed design against the floorplan, cell count and scan targets |
| `make check-clocks`, `make check-netlists` | Clock insertion and skew; the memory set of the netlists, GDS and views |
| `make scan-sim`, `make x-sim`, `make equiv` | Scan shift through every chain, reset from X, equivalence with the RTL |
| `make views`, `make check-views` | Hand-off views (GDS, LEF, Liberty and SDC per corner, netlist, SPEF at max and min RC), and their check against the routed block |
| `make signoff` | Every level from a clean checkout to GDS, the views, the own checks, then the whole sign-off, for release 1.0, the release 1.1 ECO, the speed grade, the compact derivative, the spare-cell base and release 1.7 |
| `make compact-final`, `make compact-check`, `make compact-check-negative`, `make compact-check-clocks`, `make compact-views`, `make compact-check-views`, `make compact-check-netlists`, `make compact-scan-sim`, `make compact-x-sim`, `make compact-equiv` | The compact derivative: synthesis to GDS in its own outline, its own checks (the stated 1.6:1 must fail the placed-design check) and views |
| `make compact-pin-table`, `make compact-check-pin-table` | The derivative's pin table from the committed LEF, and the check that doc/pins_compact.rst is still that table |
| `make compact-grt`, `make compact-classes`, `make compact-congestion`, `make compact-early`, `make compact-routed`, `make compact-power-sources`, `make check-release-1-2` | Judging a stage of the derivative (global route, slack by class, overflow by layer), its sign-off subsets and feed points; the release 1.2 DEF and netlist must be unchanged |
| `make spare-final`, `make spare-check`, `make spare-check-routed`, `make spare-check-negative`, `make spare-check-clocks`, `make spare-views`, `make spare-check-views`, `make spare-check-views-negative`, `make spare-check-netlists`, `make spare-scan-sim`, `make spare-x-sim`, `make spare-equiv` | The spare-cell base: release 1.3's design to GDS with pin cells and spare islands, its own checks (pin nets, pin distances, spare grid, south pin area; nine negative cases) and its views by mode |
| `make spare-pin-table`, `make spare-check-pin-table`, `make spare-table`, `make spare-check-table`, `make spare-pictures`, `make check-release-1-3` | The base's pin table with release 1.3's antenna figures beside, its spare table, its pictures; the release 1.3 DEF and netlist must be unchanged |
| `make eco` | Release 1.1: patched copy, its case and model checks, synthesis, the ECO stage on the released database, GDS and views |
| `make eco-equiv`, `make eco-check-views`, `make eco-same-lef`, `make eco-scan-sim`, `make eco-x-sim`, `make eco-check-netlists`, `make eco-check-clocks` | The own checks on the ECO layout |
| `make eco-bench-released`, `make check-release` | The patched bench must fail on the released RTL; the release 1.0 DEF and netlist must be unchanged |
| `make eco-latency-table`, `make eco-picture` | Latency by pitch of the ECO's bench, and the picture of its changes |
| `make grade-final`, `make grade-check`, `make grade-check-clocks`, `make grade-views`, `make grade-check-views`, `make grade-same-lef`, `make grade-check-netlists`, `make grade-scan-sim`, `make grade-x-sim`, `make grade-equiv` | The speed grade: synthesis at 7.142 ns to GDS in release 1.1's outline, and its own checks and views |
| `make grade-same-lef-negative`, `make grade-check-clocks-negative`, `make check-release-1-1` | A moved pin must fail the LEF compare, the early region map pin must fail the common tree's window; the release 1.1 DEF and netlist must be unchanged |
| `make grade-function`, `make grade-early`, `make grade-routed`, `make grade-latency-table`, `make grade-antenna-table` | Sign-off subsets of the grade, its latency by pitch and the table of its changed antenna figures |
| `make bad`, `make bad-layout`, `make bad-check-def`, `make bad-check-goals`, `make bad-check-routed`, `make bad-check-negative`, `make bad-check-clocks`, `make bad-views`, `make bad-check-views`, `make bad-compare-lib`, `make bad-same-lef`, `make bad-check-netlists`, `make bad-check-scan-sim`, `make bad-x-sim`, `make bad-equiv`, `make bad-check-gds`, `make bad-check-spare-table` | Release 1.5: patched copy, synthesis, the metal-only ECO stage on release 1.4's routed database, GDS and views, and its own checks (change list, used spares, masks, views against release 1.4's); each check has a negative target |
| `make bad-bench-released`, `make bad-fanout-negative`, `make bad-timing`, `make bad-picture`, `make bad-latency-table`, `make check-release-1-4`, `make check-release-1-5` | The patched bench must fail on release 1.4's RTL, the stage must stop on a net at fanout 9; slack of the change, its picture, latency by pitch; the release 1.4 and 1.5 DEF and netlist hashes |
| `make lp-final`, `make lp-check-floorplan`, `make lp-check-floorplan-negative`, `make lp-check-placed`, `make lp-check-routed`, `make lp-check-clocks`, `make lp-views`, `make lp-check-views`, `make lp-check-views-negative`, `make lp-same-lef`, `make lp-same-lef-negative`, `make lp-check-netlists`, `make lp-scan-sim`, `make lp-x-sim`, `make lp-equiv`, `make lp-early`, `make lp-routed` | Release 1.6: the copy with the three patches, synthesis to GDS in release 1.4's floorplan, and its own checks (floorplan compare with release 1.4's routed DEF, placed-design check, clock check on the database read from the hand-off DEF, views by mode, LEF compare with release 1.5's apart from antenna lines); each check has a negative target |
| `make lp-assert-sim`, `make lp-assert-sim-negative`, `make lp-gate-probes`, `make lp-phases-respin`, `make lp-tree-counts`, `make lp-tree-counts-negative`, `make lp-check-release`, `make signoff-lp` | The bench on release 1.6's RTL with its assertions, the probes of the group gates' enables, the workload's phase times against release 1.5's, the tree's driver counts, the hashes of releases 1.0 to 1.5, and every check with the whole sign-off |
| `make lp-breakdown-base`, `make lp-breakdown`, `make lp-breakdown-negative`, `make lp-trials`, `make lp-gains`, `make lp-pictures`, `make lp-gated-banks-negative`, `make lp-latency-table` | Power by group, unit and phase of releases 1.5 and 1.6 from sign-off's power check over the workload and its windows, the trial layouts and each measure's gain, the pictures of the layout and of the gated banks, latency by pitch |
| `make hs-final`, `make hs-check-floorplan`, `make hs-check-placed`, `make hs-check-routed`, `make hs-check-clocks`, `make hs-views`, `make hs-check-views`, `make hs-check-views-negative`, `make hs-same-lef`, `make hs-same-lef-negative`, `make hs-check-netlists`, `make hs-scan-sim`, `make hs-x-sim`, `make hs-equiv`, `make hs-early`, `make hs-routed` | Release 1.7: the copy with the four patches, synthesis to GDS by release 1.6's flow in release 1.4's floorplan, and the same own checks as release 1.6's, with the LEF compared to release 1.6's |
| `make hs-function`, `make hs-bench-released`, `make hs-assert-sim`, `make hs-pictures`, `make hs-latency-table`, `make hs-check-release`, `make check-release-1-6`, `make check-release-1-7`, `make signoff-hs` | Release 1.7's RTL levels of sign-off, the patched bench on release 1.6's RTL (it must fail in run reset_map alone), the bench with assertions, the pictures, latency by pitch, the hashes of releases 1.4 and 1.6 that it reads and its own, and every check with the whole sign-off |
| `make timing-classes`, `make latency-table`, `make pictures-routed` | Records of a sign-off run: worst paths by class, latency by pitch, placement by unit and congestion |
| `make power-sources` | Supply feed points of the sign-off configuration from the routed layout |

`make ci` is what continuous integration runs (`.ci/run`). It aims at
about 30 minutes: .ci/run on a clean clone of commit 62faab6, with an
empty HOME and run alone, passed in 1,673 s (27.9 minutes). The release
1.7 lane is the last to end, since it lays out release 1.6 and then
release 1.7, and its routed run holds the power check. The whole `signoff run` of every
configuration runs only in `make signoff`, outside CI, and so do the
speed grade's and the compact derivative's flows and these own checks:

| Release | Checks that run only in `make signoff` |
|---|---|
| 1.0 | none besides the whole sign-off |
| 1.1 | The ECO's views and their check, LEF compare, clock check, netlist check, scan and four-state runs |
| 1.2 | The grade's placed-design check, clock check, views and their check, LEF compare and its negative case, netlist check, scan and four-state runs |
| 1.3 | The derivative's negative placed-design case, clock check, views and their check, netlist check, scan and four-state runs |
| 1.2, 1.3 | Every target: the flow to GDS, its checks, views and hashes |
| 1.4 | The base's placed-design check on the routed layout, its negative cases, clock check, views and their check with its negative case, netlist check, spare-table check, scan and four-state runs |
| 1.6 | At commit e975084: the floorplan compare's negative case, the placed-design check on the placed and routed DEF, clock check, views and their check with its negative case, LEF compare and its negative case, netlist check, scan and four-state runs, the bench with assertions and its negative case, the phase times, the tree counts and their negative case, the hashes of releases 1.0 to 1.5, and the whole sign-off |
| 1.5 | At commit e975084: the placed-design check with the used spares and its negative cases, the DEF compare's and the fanout stop's negative cases, the mask compare's negative case, clock check, views, their check and compare with release 1.4's and their negative cases, LEF compare, netlist check, scan and four-state runs, spare-table check, the RTL's mutants and coverage, and the hand-made faults |
| 1.7 | The placed-design check on the placed and routed DEF, clock check, views and their check with its negative case, LEF compare and its negative case, netlist check, scan and four-state runs, the bench with assertions, the hashes of releases 1.4 and 1.6, and the whole sign-off |

## Layout of the repository

The table gives the folders.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top compare_engine |
| tb/ | Self-checking top-level testbench and the open-items list |
| model/ | Bit-exact reference model and its test |
| tests/ | Bench cases (tests/cases/, generated by gen_cases.py), gate-level testbenches, the latency table script |
| constraints/ | SDC by mode: func, shift, and the flow's own |
| flow/ | Layout settings and hooks: floorplan, macros, regions, pins, grid, scan, hold repair, checks, views, pictures |
| views/ | Committed hand-off LEF and Liberty views, generated by make views; views/care_mask/ holds release 1.1's, generated by make eco-views, views/grade_140/ the speed grade's, generated by make grade-views, and views/compact/ the compact derivative's, generated by make compact-views, views/spare/ the spare-cell base's LEF and Liberty by mode, generated by make spare-views, views/bad_pixel/ release 1.5's, generated by make bad-views, views/low_power/ release 1.6's, generated by make lp-views, and views/handshake/ release 1.7's, generated by make hs-views |
| eco/ | The release 1.1, 1.5, 1.6 and 1.7 patches, the make includes of releases 1.1 and 1.5, hand-made faults (eco/faults/), the copy's design description and the release 1.0, 1.1 and 1.5 hashes |
| grade/ | The speed grade's make include, the script that writes its design description and the release 1.2 hashes |
| compact/ | The compact derivative's make include and the release 1.3 hashes |
| spare/ | The spare-cell base's make includes (flow, checks, views by mode) and the release 1.4 hashes |
| lowpower/ | Release 1.6's make includes (flow, checks, views, power breakdown, trials, pictures) and the workload's phase probe |
| handshake/ | Release 1.7's make include (copy, bench on release 1.6's RTL, layout, checks, views, records) and the release 1.7 hashes |
| tools/ | Tool-specific commands, synthesis script and versions (tools/README.rst) |
| signoff/ | Sign-off configurations and locked limits |
| doc/ | Specification, interface, design review, memory plan, integration notes, release notes, pin tables, spare table |
| runs/ | Run table, run records, pictures and sign-off figures |
