.. ====================================================================
.. eco_01.rst
.. Functional ECO of release 1.1 on the release 1.0 layout
.. ====================================================================

==================================================
Run eco_01: threshold 255 masks its position
==================================================

1. Change
=========

Release 1.1 makes threshold 255 mask its position (specification,
section 2.5). The change is one patch (eco/care_mask.patch) applied to
a copy of the released sources under build/, and a script on the
released routed database (flow/eco_care_mask.tcl). rtl/, tb/, model/
and tests/ are as released, and make check-release finds the routed DEF
and netlist of release 1.0 unchanged after the ECO's targets ran.

The replaced cone is the fan-in of the four hit registers in
defect_compare, from the registers difference8 (48 bits), the region
map's threshold (32 bits) and lane_valid (4 bits). Synthesis of the
patched RTL gives it 174 cells, against 170 in the released netlist.
153 released cone cells read nothing once the hit registers take the
new cone, and the stage removed them. The other 17 (inverters and
gates on lane_valid and the difference's sign) also feed the DIFF
fields and stay.

The run is the working build of commit 4b8ad6d. Its sign-off
configuration is signoff/compare_engine_care_mask.toml.

2. First attempt
================

The first ECO layout connected the new cone directly to the register
outputs at its edge. Sign-off's electrical check then failed fanout in
every mode and corner::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst
      u_defect_compare.difference8[3][11]$_DFF_P_/Q 10 (at most 8),
      u_defect_compare.difference8[0][11]$_DFF_P_/Q 9 (at most 8)

The sign bit of each difference feeds the magnitude of the new cone in
more places than in the old one. The stage now puts a buffer in front
of the new loads of any edge net that they take over the kit's fanout
limit of 8: two sg13g2_buf_2, one on each of these nets.

3. The ECO stage
================

The stage reads the released 6_final.odb and the extracted parasitics,
copies the cone into the database under new names (eco_cm_*), connects
the hit registers' D pins to it, removes the dead gates, and places the
new cells at the mean place of the cells that they connect to. Every
other cell is locked for the legalization. Fill is taken out and put
back, so 805 fill cells gave way and 755 were added in freed sites. The
nets whose pins changed or whose cells moved are routed again, first by
an incremental global route, then by the detailed router.

.. list-table:: Table 1. Changes of the ECO stage
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Count
     - Note
   * - Cells added
     - 176
     - 174 of the cone and 2 fanout buffers
   * - Cells removed
     - 153
     - listed under [frozen] except
   * - Cells resized
     - 0
     -
   * - Cells moved
     - 0
     - one new cell was legalized 60.8 um from its place (DPL-9537)
   * - Nets routed again by the stage
     - 273
     - sign-off counts 471 nets whose wiring differs
   * - Incremental global route
     - 0 overflow
     - on Metal2 to TopMetal1, 20,664 um of new wire
   * - Router violations
     - 0
     - 81 after the first iteration, 0 after the twelfth
   * - Antenna violations
     - 0
     - the router found one and put in a jumper
   * - Wall time
     - 30 s
     - stage 11 s, final report 5 s, GDS merge 14 s

Timing was repair-free. The hit paths are short (a magnitude compare
after the difference registers), so the stage's timing repair after
extraction, which runs only on a miss, did not run. Table 2 gives the
worst paths into the hit registers in the flow's own timing (flow
constraints, no derates) and the whole block's worst paths at sign-off.

.. list-table:: Table 2. Setup and hold before and after the ECO (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Paths
     - Release 1.0
     - At global route
     - After the ECO
     - Source
   * - Hit registers, setup, slow corner
     - 4.686
     - 3.891
     - 3.806
     - flow
   * - Hit registers, hold, slow corner
     - 0.710
     - 0.742
     - 0.727
     - flow
   * - Hit registers, setup, fast corner
     - 6.415
     - 6.066
     - 6.032
     - flow
   * - Hit registers, hold, fast corner
     - 0.261
     - 0.272
     - 0.267
     - flow
   * - Block, setup, func slow
     - +0.228
     -
     - +0.228
     - sign-off
   * - Block, setup, func fast
     - +1.965
     -
     - +1.964
     - sign-off
   * - Block, hold, func slow
     - +0.216
     -
     - +0.216
     - sign-off
   * - Block, hold, func fast
     - +0.085
     -
     - +0.085
     - sign-off
   * - Block, hold, shift fast
     - +0.072
     -
     - +0.072
     - sign-off

Of the nets that both layouts hold, 142 have other wiring after the
ECO. Six of them are clock nets near the change (clknet_0__000769_,
clknet_3_1_0_clk_pix, clknet_leaf_0__000769_, clknet_leaf_1__000770_,
clknet_leaf_480_clk_pix and clknet_leaf_486_clk_pix), which the router
moved although no clock pin changed. Sign-off's clock_tree item, which
compares the tree's cells, places and sinks, passes. The slow Liberty
view moved by up to 27 ps on the rst_pix_n constraint and by under 5 ps
elsewhere.

The block's worst paths are the same paths as in release 1.0 (cand_ready
into the FIFO output registers for setup, rst_pix_n into the pixel
reset synchronizer for hold), which the ECO does not touch.

.. image:: eco_01.png

The picture was drawn by make eco-picture from the change list of this
run. The new cells (blue) sit in the strip of the released cone west of
the FIFO macros and beside the hit registers north of them. The places
of the removed cells are in orange and the wires of the nets routed
again in green.

4. Sign-off
===========

The whole run of signoff/compare_engine_care_mask.toml, with --record,
gave::

    PASS  frozen       7 of 7 items passed, 429 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  rtl          7 of 7 items passed, 1332 s
    PASS  bench        16 of 16 items passed, 47 s
    PASS  mutants      2 of 2 items passed, 1063 s
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  gatesim      24 of 24 items passed, 819 s
    PASS  slack        42 of 42 items passed, 225 s
    PASS  drc          3 of 3 items passed, 1078 s
    PASS  lvs          12 of 12 items passed, 1062 s
    PASS  antenna      1 of 1 items passed, 117 s
    PASS  ir           2 of 2 items passed, 1104 s
    figures: ... cells_added=176 cells_removed=153 cells_resized=0
      cells_moved=0 nets_rerouted=471 setup_slack_ns=0.22776
      hold_slack_ns=0.071524 power_mw=63.931
    SIGNOFF PASS compare_engine_care_mask: 31 passed; not applicable: levels, faults, record

Its goals were set before the run from the patch's size (the
configuration derives them): at most 191 cells added (the patched cone
plus a tenth), 170 removed (the released cone), 0 moved and 516 nets
routed again (twice the cone's 174 nets and 84 edge nets, since the
router moves neighbours too). The result was 176, 153, 0 and 471.

The project's own checks on the ECO layout passed: make eco-equiv
(netlist equal to the patched RTL), eco-check-views (VIEWS PASS),
eco-same-lef (the LEF equals release 1.0's byte for byte),
eco-check-netlists, eco-check-clocks (clk_pix 1.726 to 2.075 ns, skew
0.349 ns), eco-scan-sim (16 chains) and eco-x-sim. make
eco-bench-released ran the patched bench on the released RTL: the runs
pitches, bubbles and random failed, each on a masked case::

    fail run/test=pitches,seed=2,cases=cases: BENCH FAIL mask_int: record 0 of 23 is
      804020100f000130, expected 804020100c000130 (group 142)

5. Not checked
==============

The mutants of sign-off's draw placed none in the new term of the hit
expression. Twelve hand-made mutants of that term, run once outside the
project, each failed the runs pitches, bubbles and random, but they are
not part of any make target. The fill cells that the new cells
displaced are not listed under [frozen] except, because sign-off's
placement item does not count fill. The stage's timing repair after
extraction is written but did not run here, so it has not been seen to
work.
