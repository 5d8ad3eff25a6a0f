.. ====================================================================
.. low_power_03.rst
.. Run low_power_03: release 1.6, the low-power respin
.. ====================================================================

==================================================
Run low_power_03: release 1.6, the low-power respin
==================================================

Run low_power_03 is the layout of commit d2bf14f in the working build
(make lp-final at 8 layout threads): the released RTL with the mask,
bad-pixel and clock-gating patches, synthesized and laid out in release
1.4's floorplan with release 1.5's outline, pins and pin order. The
trials that gave each measure its gain and the runs that failed before
it are in runs/low_power_runs.rst.

1. Layout
=========

Synthesis gave 76,671 cells, 9,430 of them registers, and 146 clock
gates (release 1.5's 63 and 83 of the third patch). The floorplan
states a starting utilization of 0.67 of release 1.4's core, which the
respin's own area gives, and the placed-design check reads 89,599
cells and 0.708 as placed. The repair stage after routing repaired
setup to 0.40 ns on the extracted parasitics, downsized 2,425 cells on
paths with more slack (95 up), added 306 hold cells in function mode
and 2 in shift mode. The table gives the stage's slack from its log
(flow's nominal extraction, slow corner for setup, fast for hold).

====================================  ==========  =========
Point of the repair stage             Setup (ns)  Hold (ns)
====================================  ==========  =========
Before (detailed route)                   +0.221     +0.043
After setup repair and recovery           +0.401     +0.077
After hold repair, function mode          +0.392     +0.104
After hold repair, shift mode             +5.771     +0.095
====================================  ==========  =========

The floorplan compare found die, rows, macros, pin cells, the 1,152
spare cells and the supply wiring equal to release 1.4's on the placed
and the routed DEF (make lp-check-floorplan), and release 1.3's DEF
failed it on pin cells and spare cells (make
lp-check-floorplan-negative).

2. Power
========

Sign-off's power check on the whole workload run gives 33.222 mW
against release 1.5's 63.130 mW (run bad_pixel_01), 47.4% less, and the
run lasts 99,607.035 ns in both. The goal is at most 53.6 mW. The table
gives the groups (make lp-breakdown; the whole tables by unit and
phase are runs/power_breakdown_low_power.rst and
runs/power_breakdown_bad_pixel.rst).

=============  ===========  ===========  =========  =========  ===========  ===========
Group          1.5 (mW)     1.6 (mW)     1.5 idle   1.6 idle   1.5 stream   1.6 stream
=============  ===========  ===========  =========  =========  ===========  ===========
internal            49.670       24.606     34.998      4.236      136.313      121.545
switching           13.440        8.595      7.199      2.070       33.424       29.492
leakage              0.021        0.020      0.021      0.020        0.021        0.021
clock network       15.198        7.485     13.050      4.055       22.078       18.433
sequential          37.527       15.893     29.031      2.158       67.943       55.174
combinational        6.449        5.888      0.115      0.091       26.696       24.409
macro                3.956        3.956      0.022      0.022       53.042       53.041
total               63.130       33.222     42.217      6.326      169.759      151.058
=============  ===========  ===========  =========  =========  ===========  ===========

The idle window runs from 0 to 75,707.367 ns and the streaming window
to 99,410.935 ns; the tail after it (196 ns) is left out of the table.

Most of the saving comes while idle: X = 35.9 mW saved in the idle
phases (resets, configuration, map load) and Y = 18.7 mW while
streaming, so 0.762 X + 0.238 Y = 31.8 mW against the 9.5 mW asked.
That sum exceeds the whole run's 29.9 mW because the windows' energies
do not add up to the whole run's. The gated segment registers draw
3.93 mW over the run against 15.63 mW ungated in release 1.5,
config_sync 0.18 against 4.13 mW, the FIFO and packer 0.95 against 3.26
mW and the region map 0.53 against 1.72 mW. The clock tree ahead of
the gates draws 3.07 mW on clk_pix (release 1.5: 11.17 mW) and the
branches behind them 3.43 mW (2.10 mW), since most of the tree now
lies behind a gate. The ungated registers left draw 1.93 mW weighted
over the phases, which bounds what more register gating could add.

The 2,316 hold cells draw 0.190 mW (make lp-hold-chains); 1,609 of
them stand in chains of two to six.

3. Measures and their gains
===========================

The table is make lp-gains over the trials of runs/low_power_runs.rst
and this run, each the power of the trial before less its own.

============================================  ==========  =========
Measure                                       Power (mW)  Gain (mW)
============================================  ==========  =========
Release 1.5's RTL in the respin's flow             63.94
Bank gates (group gates held open)                 35.54      28.40
Group gates in the segments and region map         33.27       2.27
Power recovery after routing                       33.22       0.05
============================================  ==========  =========

4. Clock trees
==============

The clock check on the database read from the hand-off DEF (make
lp-check-clocks, every register, gated ones included) gives the slow
corner's figures below, beside release 1.5's.

=======  ======================  ==========  ======================  ==========
Clock    1.5 insertion (ns)      1.5 skew    1.6 insertion (ns)      1.6 skew
=======  ======================  ==========  ======================  ==========
clk_pix  1.581 to 1.860          0.279       1.924 to 2.275          0.351
clk_fab  1.051 to 1.225          0.174       1.317 to 1.499          0.182
=======  ======================  ==========  ======================  ==========

The SRAM clock pins lie within -0.025 to +0.050 ns of the registers'
mean. make lp-tree-counts counts the drivers of each tree from the
routed netlists. Every clock net keeps to the fanout of 8 (sign-off's
electrical check).

=======  =======  =========  ===========  ==========  ===========  ======
Clock    Release  Registers  Leaf driv.   Upper buf.  Upper gates  Levels
=======  =======  =========  ===========  ==========  ===========  ======
clk_pix  1.5          8,721        1,195         291           63      10
clk_pix  1.6          8,725        1,286         474          142      12
clk_fab  1.5            833          131          28            0       6
clk_fab  1.6            833          118          50            4       9
=======  =======  =========  ===========  ==========  ===========  ======

The tree has more drivers and levels than release 1.5's, not fewer, as
the plan's tree measure expected: each gate starts a subtree of its
own, and the leaves behind 146 gates are less full. Its power still
fell from 15.20 to 7.49 mW, because the branches behind the gates stop
while their banks hold.

5. Slack by class
=================

The table gives the worst slack (ns) of each class of endpoints in
sign-off's timing sessions of run bad_pixel_01 (release 1.5, from a
slack run of this build) and of this run: setup in function mode at
the slow corner, hold in function and in shift mode at the fast
corner. make timing-classes with TIMING_GATE_CLASS=1 wrote them, with
the clock gates' enable paths as a class of their own
(runs/bad_pixel_01_classes.rst, runs/low_power_03_classes.rst).

==========================  =========  =========  ========  ========  ==============  ==============
Class                       1.5 setup  1.6 setup  1.5 hold  1.6 hold  1.5 shift hold  1.6 shift hold
==========================  =========  =========  ========  ========  ==============  ==============
Segment SRAM read               1.693      1.645     1.724     1.713           1.724           1.713
Region map SRAM read            0.341      0.402     2.181     2.150           2.181           2.150
Candidate FIFO SRAM read        1.569      1.600     1.767     1.753           1.767           1.753
SRAM inputs                     5.731      5.446     0.077     0.099           0.077           0.099
Interpolator banks              0.386      0.279     0.141     0.168           0.141           0.168
Sorters                         1.325      1.007     0.102     0.101           0.102           0.101
Compare and packer              0.659      1.642     0.135     0.109           0.135           0.109
Fabric side                     6.607      7.234     0.165     0.129           0.165           0.129
Crossing bounds                 5.257      5.659                                                    
Reset recovery and removal      1.330      0.403     0.259     0.275           0.139           0.095
pix_in_* inputs                 0.655      0.526     0.154     0.125           0.154           0.125
pix_in_* outputs                0.950      0.490     0.518     0.661           0.518           0.661
cand_* inputs                   0.938      0.338     0.193     0.188           0.193           0.188
cand_* outputs                  3.137      3.149     0.172     0.175           0.172           0.175
h* inputs                       0.932      0.336     0.232     0.200           0.232           0.200
h* outputs                      2.856      2.801     0.218     0.151           0.218           0.151
run_* inputs                    1.142      1.127     0.333     0.410           0.333           0.410
run_* outputs                   3.082      2.885     0.383     0.470           0.383           0.470
Scan shift                      1.682      1.198     0.097     0.092           0.097           0.092
Clock gate enables              3.736      0.882     0.299     0.271           0.299           0.271
Other                           1.201      1.190     0.120     0.106           0.120           0.089
Scan enable                                                                    0.883           0.848
==========================  =========  =========  ========  ========  ==============  ==============

The interpolator banks bind setup (+0.279 ns against +0.386 ns), since
the downsizing took slack down to the margin of 0.40 ns on the nominal
extraction; the region map read, which bound release 1.5, has +0.402
ns. The clock gate enables have +0.882 ns of setup and +0.271 ns of
hold. Reset recovery falls from +1.330 to +0.403 ns, because the shift
mode's hold pass put two delay cells on the pixel reset's trunk ahead
of u_clear_pix.

6. Checks and sign-off
======================

make signoff-lp ran every own check of release 1.6 on this layout
before the whole sign-off. Their lines, as printed (cut)::

    PASS rows/macros/pin-cells/spare-cells/grid-VDD/grid-VSS   (floorplan compare, placed and routed)
    lp-check-floorplan-negative: release 1.3's DEF failed, as expected
    PASS cells                  89599 standard cells placed, planned about 96300 (within 10%)
    PASS chains                 9430 scan flops, 0 outside a chain, 0 other flops
    0 failed                    (placed-design check, placed and routed DEF)
    PASS clk_pix  insertion 1.924 to 2.275 ns (at most 2.50), skew 0.351 ns (at most 0.50), 8725 registers
    PASS clk_fab  insertion 1.317 to 1.499 ns (at most 2.50), skew 0.182 ns (at most 0.50), 833 registers
    VIEWS PASS                  (function mode, shift mode; the negative case failed on release 1.4's views)
    lp-same-lef: the respin's LEF equals release 1.5's but for 564 changed antenna lines
    lp-same-lef-negative: a LEF with a moved pin shape differs, as expected
    PASS .../low_power/6_final.gds: 8 RM_IHPSG13_1P_256x64_c2_bm_bist, 1 RM_IHPSG13_1P_512x32_c2_bm_bist, 2 RM_IHPSG13_2P_256x32_c2_bm_bist
    SCAN PASS                   (16 chains, 614 or 615 flops on clk_pix, 412 or 413 on clk_fab)
    XCHECK PASS
    equiv: PASS, .../low_power/6_final.v is equivalent to the RTL
    ASSERT PASS: 12 bench runs on the low-power RTL with its assertions
    lp-assert-sim-negative: the inverted assertion failed the run, as expected
    lp-phases-respin: the respin's phase times are release 1.5's
    lp-tree-counts-negative: the cut register stopped the count, as expected

The equivalence ran with scan_en held at 0 against the patched RTL
(EQUIVALENT, registers free). The hashes of releases 1.0 to 1.5 were
checked in the same make (make lp-check-release).

The whole sign-off (signoff run signoff/compare_engine_low_power.toml
-j 8) then passed 31 checks and failed one, the record, because
runs/signoff.csv had no row for the configuration before a run with
--record::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  bench        16 of 16 items passed, 39 s
    PASS  electrical   19 of 19 items passed, 193 s
    PASS  slack        42 of 42 items passed, 202 s
    PASS  frozen       4 of 4 items passed, 366 s
    PASS  power        4 of 4 items passed, 610 s
    PASS  drc          3 of 3 items passed, 1124 s
    PASS  gatesim      24 of 24 items passed, 1192 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=33.222 period_ns=7.843 setup_slack_ns=0.27897 hold_slack_ns=0.088577 ...
    SIGNOFF FAIL compare_engine_low_power (not signed off): 31 passed; failed: record; not applicable: levels, faults

``signoff run signoff/compare_engine_low_power.toml --record`` then ran
on the same layout in the working build (commit cd17d7e, -j 8) and
wrote the configuration's 16 figures into runs/signoff.csv::

    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS compare_engine_low_power: 31 passed; not applicable: levels, faults, record

A first call of it, beside a CI run, was stopped by the machine's
out-of-memory killer after 716 s (exit 137) and left no figure.

The gate-level runs (gatesim) include reset_map and reset_apply on
files.synth and on the final netlist. Release 1.6's record and its
release sign-off from a clean build are in runs/release_1_6.rst.

7. Not checked
==============

- No power estimate before routing judged the measures; each was
  judged on a routed trial.
- The third patch's assertions run only in make lp-assert-sim, outside
  sign-off's bench.
- The bench does not hold request_pending in the region map's gate or
  ram_clear in the segment gates (make lp-gate-probes, see
  runs/low_power_runs.rst).
- Four mutants survive (26 of 30 caught): release 1.0's bit 1 of the
  difference's magnitude, the inverted clock of config_registers'
  write gate, ram_clear stuck at 0 in line segment 1, and the region
  map's address load on load_delay[0] stuck off. The bench is locked
  and was not extended.
- cand_data between records was not compared with release 1.5's.
- The chip's antenna check was not run with this LEF.
- The pictures runs/low_power_03.png, low_power_03_units.png,
  low_power_03_congestion.png and low_power_03_gated_banks.png (with
  bad_pixel_01_gated_banks.png beside it) are made by make lp-pictures
  from this run's layout.
