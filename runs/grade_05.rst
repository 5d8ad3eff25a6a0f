.. ====================================================================
.. grade_05.rst
.. Whole sign-off of the 140 MHz speed grade
.. ====================================================================

==================================================
Run grade_05: whole sign-off of the speed grade
==================================================

1. Change from grade_04
=======================

- The candidate output registers take one buffer of the tree's kind on
  each of their 16 leaf nets, with the target offset lowered to
  +0.10 ns: one round reached +0.126 ns (1.951 to 2.093 ns), and the
  second buffer in series of run grade_04 is gone.
- The routed layout's repair stage repairs setup to 0.15 ns on its
  extracted wires before the hold repair.

This is the layout of commit 910fa2f. The early branch took the region
map's clock pin from 1.908 to 1.553 ns, as in run grade_02. The tree's
repair ended at +0.10 ns setup and hold, global route at an overflow of
22 tracks on 22 gcell edges. After detailed routing the repair stage
read -0.012 ns setup (16 endpoints, worst at cand_data[56]) on its
extracted wires; four resized gates took it to +0.139 ns, and the hold
repair (175 buffers, 74 resized cells) to +0.090 ns hold. 349 nets were
routed again, with no router violation.

.. image:: grade_05.png

The picture is the routed layout (flow/layout_picture.py on the routed
DEF): release 1.1's macro places, the FIFO pair at the east edge with
the cand_* pins between them. Placement by unit and the congestion map
of the routed layout (make pictures-routed with PICTURE_RUN=grade_05):

.. image:: grade_05_units.png

.. image:: grade_05_congestion.png

2. Own checks
=============

On the working build of commit 2c061c9, which carries this layout:

::

    PASS utilization            0.646 of the core (floorplan 0.62, repair adds at most 0.10)
    PASS die                    2504.6 x 1568.7 um, aspect 1.597, 3.929 mm2
    PASS cells                  96056 standard cells placed, planned about 105000 (within 10%)
    PASS pin-sides              pix_in_* west over the west pair, cand_* east, others south east of the south row
    PASS chains                 9426 scan flops, 0 outside a chain, 0 other flops
    PASS clk_pix  insertion 1.715 to 2.124 ns (at most 2.50), skew 0.409 ns (at most 0.50), 8601 registers, mean late 1.968 ns
    PASS clk_pix  SRAM pin u_region_map.u_ram.u_macro/A_CLK  late 1.563 ns, offset -0.404 ns (stated -0.55 to -0.25)
    PASS clk_fab  insertion 0.990 to 1.114 ns (at most 2.50), skew 0.124 ns (at most 0.50), 825 registers, mean late 1.104 ns
    LEF PASS: 228 pins, size, shapes, layers, order and obstructions equal; antenna figures apart
    VIEWS PASS
    SCAN PASS
    XCHECK PASS
    equiv: PASS, .../grade_140/6_final.v is equivalent to the RTL

The other twelve SRAM clock pins lie -0.056 to +0.006 ns from the
registers' mean. The grade's die, core, macros and pins equal release
1.1's DEF: the PINS sections differ only in the status FIXED, which
the pin step gives the placed pins, against PLACED.

3. Sign-off
===========

The first whole sign-off (signoff run signoff/compare_engine_140.toml,
working build of commit 2c061c9) passed 31 checks and failed record,
since runs/signoff.csv had no row for the grade::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for compare_engine_140: run once with --record, and commit it

A second whole run of the same build with --record wrote the grade's
16 main figures (commit d86ed2b) and ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  bench        16 of 16 items passed, 47 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  placement    3 of 3 items passed, 117 s
    PASS  antenna      1 of 1 items passed, 145 s
    PASS  grid         7 of 7 items passed, 194 s
    PASS  parasitics   3 of 3 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  electrical   19 of 19 items passed, 226 s
    PASS  crossings    12 of 12 items passed, 230 s
    PASS  slack        42 of 42 items passed, 231 s
    PASS  corners      12 of 12 items passed, 237 s
    PASS  coverage     3 of 3 items passed, 285 s
    PASS  frozen       4 of 4 items passed, 392 s
    PASS  macros       15 of 15 items passed, 424 s
    PASS  clocks       16 of 16 items passed, 466 s
    PASS  constrained  19 of 19 items passed, 466 s
    PASS  exceptions   3 of 3 items passed, 466 s
    PASS  sdc          23 of 23 items passed, 467 s
    PASS  power        4 of 4 items passed, 714 s
    PASS  rtl          7 of 7 items passed, 1142 s
    PASS  routing      6 of 6 items passed, 1152 s
    PASS  gatesim      24 of 24 items passed, 1176 s
    PASS  drc          3 of 3 items passed, 1254 s
    PASS  mutants      2 of 2 items passed, 1294 s
    PASS  ir           2 of 2 items passed, 1486 s
    PASS  lvs          12 of 12 items passed, 1540 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS compare_engine_140: 31 passed; not applicable: levels, faults, record

Table 1 gives the grade's figures beside release 1.1's (run eco_01) and
release 1.0's (run route_08).

.. list-table:: Table 1. Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (route_08)
     - Speed grade (grade_05)
   * - Period of clk_pix
     - 7.843 ns
     - 7.142 ns
   * - Setup slack (func, slow)
     - +0.228 ns
     - +0.075 ns
   * - Hold slack (worst mode and corner)
     - +0.072 ns (shift, fast)
     - +0.071 ns (func and shift, fast)
   * - Cells placed before the tree, at sign-off
     - 95,112, 99,492
     - 96,056, 99,208 (83,455 synthesized)
   * - Cell area, share of the core with the macros
     - 1,487,100 um2, 65.8%
     - 1,482,082 um2, 65.7%
   * - Wire, vias
     - 4.91 m, 723,811
     - 5.02 m, 726,917
   * - Power in the workload, static IR drop
     - 63.9 mW, 0.20% (2.44 mV) on VDD
     - 65.8 mW (16.6 mW of it in the clock), 0.21% (2.53 mV) on VDD, 0.16% on VSS
   * - Clock skew, latency, slew (sign-off)
     - 0.182 ns, 1.89 ns, 56 ps
     - 0.212 ns, 1.86 ns, 67 ps
   * - Mutants, coverage
     - 28 of 30, 20 of 20; 99.42%, 99.31%
     - 28 of 30, 20 of 20; 99.42%, 99.31%
   * - Latency by pitch
     - 15 cycles, 17 pitches
     - 15 cycles for all 20,500 timed records, 19 pitches from 64 to
       2040 (runs/latency_by_pitch_140.rst)

The two mutant survivors are release 1.0's: bit 1 of the difference's
negation in defect_compare and the region map's load_delay[0] stuck at
0, which the README lists among the open items.

4. Margins by class
===================

make timing-classes timed this run's layout, Liberty views and
parasitics again, one mode and corner a session, with the grade's mode
variables; its worst figures equal sign-off's (setup +0.074663 ns at
func slow, hold +0.071311 ns at func fast). The whole table is
runs/grade_05_classes.rst. Table 2 gives the classes of the closure
plan at func, slow corner, beside run route_08.

.. list-table:: Table 2. Worst setup by class, func, slow corner (ns)
   :header-rows: 1

   * - Class
     - route_08 at 7.843 ns
     - Estimate at 7.142 ns (route_08 less 0.701 ns; the plan's for
       the first four)
     - grade_05 at 7.142 ns
     - Main parts of the grade's path
   * - cand_* inputs (cand_ready)
     - +0.228
     - -0.47
     - +0.075
     - 3.56 input delay with driver, 16 cells 2.67, wire 0.18; capture
       latency 1.86 against the reference's 1.95
   * - Interpolator banks
     - +0.287
     - -0.41
     - +0.127
     - 0.41 clock to output, 32 cells 5.99 from a coefficient register
   * - Region map SRAM read
     - +0.507
     - -0.19
     - +0.152
     - 6.75 SRAM access from a macro clock at 1.51, capture at 1.71
   * - Reset recovery
     - +0.599
     - -0.10
     - +0.691
     - 39 cells 5.37, wire 0.11, from the pixel reset synchronizer
   * - pix_in_* inputs
     - +1.040
     - +0.34
     - +0.326
     - 5.35 input delay with driver, 2 cells 0.57
   * - run_* inputs
     - +1.428
     - +0.73
     - +0.619
     - 3.12 input delay with driver, 12 cells 2.43
   * - Sorters
     - +1.259
     - +0.56
     - +0.657
     - 29 cells 5.15
   * - Candidate FIFO SRAM read
     - +1.502
     - +0.80
     - +0.862
     - 5.59 SRAM access
   * - Segment SRAM read
     - +1.636
     - +0.94
     - +0.934
     - 5.48 SRAM access
   * - h* inputs (clk_fab, 10 ns)
     - +1.140
     - +1.14
     - +1.242
     - 5.07 input delay with driver, 21 cells 2.80
   * - cand_* outputs
     - +2.990
     - +2.29
     - +1.842
     - 3.53 output delay, 0.57 clock to output (0.41 in route_08),
       2 cells 0.83

The plan's estimates missed in both directions: the region map and
cand_ready needed the clock changes above, while the banks, synthesized
at the grade's period and repaired after routing, came out 0.54 ns
better than estimated. The reset class kept 0.69 ns without the
balanced tree that the plan named.
