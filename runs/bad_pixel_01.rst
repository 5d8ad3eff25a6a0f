.. ====================================================================
.. bad_pixel_01.rst
.. Metal-only ECO of release 1.5 on the spare-cell base
.. ====================================================================

====================================================
Run bad_pixel_01: metal-only ECO, bad-pixel code
====================================================

Release 1.5 makes code 255 of a pixel under test a bad pixel that never
hits, in the metal layers of release 1.4 alone. The ECO stage (make
bad-layout: flow/eco_bad_pixel.tcl, flow/eco_held_route.tcl,
flow/eco_splice.py) starts from release 1.4's routed database as make
rebuilds it, after its DEF and netlist hashes are checked (make
check-release-1-4). The run was made in the working build at 8 threads;
the stage takes about 45 s. The trials that decided the stage's form
are in section 2, and the figures of the final form in sections 3 to 5.

1. Mapping onto the spares
==========================

The sorters' pixel_out registers leave their Q_N pins open in the base,
all 32 of them, so each lane's flag is a NOR tree on Q_N and no
pixel_out net gains a load: four NOR2-type cells for the bit pairs (a
NOR2, or an OAI21 with B1 moved to the island's tie-high), two
NAND2-type cells for the nibbles (a NAND2, or an AOI21 with B1 left on
its tie-low) and a last NOR2, whose output is 1 for code 255. The cells
are taken from the islands nearest the lane's pixel registers.

The hit registers stand at the east edge, 800 to 1,400 um from the
sorters (Table 1), so the flag register and the MUX2 are taken from the
islands nearest the hit register, and the flag crosses the die through
spare buffers (or an inverter pair where no buffer is free), one every
450 um at most (CE_ECO_REPEAT_SPAN). The flag register is a spare
sg13g2_sdfrbp_1 on a clk_pix leaf. Its D comes from the tree, its
RESET_B moves from the island's tie-high to the nearest branch of the
pixel reset tree that serves defect_compare's valid_out register and has
room for a load, its SCE to the nearest scan_en branch with room, and
it is spliced into the nearest link between two clk_pix scan flops
whose net has no wiring above Metal4. The MUX2 passes the old hit D on
A0 for a flag of 0 and its tie-low A1 for a flag of 1.

.. list-table:: Table 1. Lanes (run bad_pixel_01, eco_cells.tsv)
   :header-rows: 1

   * - Lane
     - Pixel registers (um)
     - Hit register (um)
     - Flag register
     - MUX2
     - Repeaters
     - Spares in use
   * - 0
     - 1439, 495
     - 2404, 403
     - spare_11_flop_0
     - spare_58_mux_0
     - 2
     - 11
   * - 1
     - 1190, 590
     - 2448, 520
     - spare_58_flop_0
     - spare_25_mux_0
     - 4
     - 13
   * - 2
     - 1641, 601
     - 2399, 399
     - spare_11_flop_1
     - spare_10_mux_0
     - 4 (one inverter pair)
     - 13
   * - 3
     - 1048, 603
     - 2458, 493
     - spare_58_flop_1
     - spare_42_mux_0
     - 5 (two inverter pairs)
     - 16

The four lanes use 53 spare cells from 22 of the 64 islands: 15 NOR2, 5
OAI21 as NOR2, 6 NAND2, 2 AOI21 as NAND2, 11 buffers, 6 inverters, 4
MUX2 and 4 flops. The plan's six or seven islands assumed the flag
register beside the sorter; on this layout the repeaters and the east
islands add the rest. 124 spare flops are left unused. The spare table
of release 1.5 (make bad-spare-table) lists every cell in use and the
cells left by island.

Every net that gains a pin stays within the kit's fanout limit of 8:
the four reset branches and the four scan_en branches reach 8 or less
(eco_nets.tsv lists each changed net with its fanout). The stage stops
on a net above the limit, seen once with the valid_difference
register's reset net (8 loads) forced on lane 0 (make
bad-fanout-negative):

.. code-block:: text

   ECO FAIL net20398 has a fanout of 9 (limit 8)

2. Routing with held nets
=========================

The patched DEF has the change list's nets unrouted: 85 new nets and 62
changed ones (tie nets that lose or gain pins, the four old hit D nets,
four reset and four scan_en branches, four chain links). A scratch
session reads it, makes each of the 99,660 other nets with wiring a
special net with its 1,514,245 shapes as special wires, and routes the
147 nets on Metal1 to Metal4 (global route, then detailed route at seed
1). Their wiring is spliced into the patched DEF, from which the ECO's
database is read; the flow's final report and GDS merge then run on it.
Five trials decided this form.

- a. The first route left 5 shorts on Metal2 at the output pins of four
  spare buffers and a MUX2. Those pins are open in the base, so its
  router had run Metal2 over them. A spare whose pin the router finds
  blocked is now avoided in a next round (up to six rounds).
- b. With the rounds alone, each round found the next buffer blocked
  (5, 1, 1 and 1 violations in four rounds). The stage now leaves out
  a buffer, inverter, MUX2 or flop whose output strip lies under
  another net's Metal2 or Via1 before it chooses (17 buffers, 10 flops
  and 13 MUX2 of the base), and the final form routed in its first
  round.
- c. The held nets had been read with the wire-path walk, which skips
  the router's patch rectangles: 99,059 min-area marks on held nets,
  and the extracted layout had 12 nets touching another net's metal
  (6 ECO nets against 6 held ones, two of them clock leaves). The held
  shapes now come from the wire-shape walk, patches included, and the
  route has no violation.
- d. Lane 3's last hop found no free buffer within 450 um (FLW-0979).
  An inverter pair serves as a repeater too.
- e. The first ECO LEF held the same pins as release 1.4's, with VDD and
  VSS first, because the DEF reader made the ports in the DEF's order.
  The splice puts the supply pins last, and the LEF is byte-equal (make
  bad-same-lef).

One chain link chosen by the first form (lane 2) had Metal5 wiring, so
the mask compare showed Metal5 and Via4 losing 26.6 um2. Existing nets
with wiring above Metal4 are no longer chosen, and the stage stops on
one that changes anyway. The route reports:

.. code-block:: text

   Changed nets: 85 new, 62 changed
   Held nets: 99660 as special wiring (1514245 shapes), 147 nets to route
   Routing violations: 0 on the ECO's nets, spares under them:
   nets: 85 new, 62 changed, 0 removed, 99725 unchanged
   ECO DEF PASS

The last two lines are make bad-check-def, which compares the ECO's DEF
with release 1.4's: cells, pins and supplies equal, and every other net
entry equal. It fails on a copy with one wire moved by a track (make
bad-check-def-negative).

.. image:: bad_pixel_01.png

The picture (make bad-picture) shows the used spares by lane, the
sorters' pixel_out registers, the hit registers and the wiring of the
change list over release 1.4's placement.

3. Masks
========

The layer compare of the two GDS files (make bad-check-gds,
flow/compare_gds.py) finds the same 250,719 placements and 411 equal
cell definitions, and changes on seven masks alone:

.. code-block:: text

   Metal1.drawing 8/0  added 15.257 um2    removed 3.515 um2
   Metal2.drawing 10/0 added 505.588 um2   removed 43.459 um2
   Via1.drawing   19/0 added 4.989 um2     removed 2.751 um2
   Via2.drawing   29/0 added 12.664 um2    removed 6.925 um2
   Metal3.drawing 30/0 added 2617.735 um2  removed 113.205 um2
   Via3.drawing   49/0 added 10.180 um2    removed 0.361 um2
   Metal4.drawing 50/0 added 1551.541 um2  removed 21.928 um2
   GDS COMPARE PASS: front-end layers and placements unchanged

The compare fails on a copy of release 1.4's GDS with one inverter
moved by 5 um (make bad-check-gds-negative).

4. Slack of the change
======================

Table 2 gives the paths of the change and the hit registers' worst
slack before and after, in function mode with the flow's extracted SPEF
for both corners (make bad-timing). Sign-off's own slack check judges
the layout (section 5).

.. list-table:: Table 2. Slack of the change (ns)
   :header-rows: 1

   * - Path
     - Release 1.4
     - Release 1.5
   * - pixel_out to flag register, setup, slow
     - no path
     - +2.732
   * - pixel_out to flag register, hold, fast
     - no path
     - +0.589
   * - Flag register to hit, setup, slow
     - no path
     - +5.359
   * - Flag register to hit, hold, fast
     - no path
     - +0.336
   * - Into the hit registers, setup, slow
     - +2.830
     - +1.146
   * - Into the hit registers, hold, fast
     - +0.270
     - +0.336

The hit registers' setup slack falls by 1.684 ns, the old D's way to the
MUX2 and back (the worst path is lane 1's before and lane 3's after).
Table 3 gives the worst setup slack by class beside spare_02.

.. list-table:: Table 3. Worst setup slack by class at the slow corner (ns)
   :header-rows: 1

   * - Class
     - spare_02
     - bad_pixel_01
   * - cand_ready into the FIFO output registers
     - +1.064
     - +1.067
   * - Interpolator banks
     - +0.507
     - +0.506
   * - Region map SRAM read
     - +0.335
     - +0.332
   * - Reset recovery
     - +2.439
     - +2.421
   * - pix_in_* inputs
     - +0.796
     - +0.795
   * - All paths
     - +0.335
     - +0.332

5. Checks and sign-off
======================

The project's own checks on the ECO's layout passed (working build of
commit bbe4cf0, 4 threads each): the placed-design check with the
change list's used spares (make bad-check-routed) and its ten negative
cases (make bad-check-negative), scan shift through all 16 chains with
the four flag flops on chain 2 and 124 unused spare flops counted apart
(make bad-check-scan-sim and its two broken copies), the four-state run
(make bad-x-sim), equivalence of the layout netlist with the
resynthesized patched RTL, scan_en held at 0 (make bad-equiv), the
netlist check (make bad-check-netlists), the clock check (make
bad-check-clocks), the views check by mode and its negative case on
release 1.4's views, the view compare with release 1.4's (154 new arcs,
all expected, none removed, 241 moved figures listed) and the LEF
compare (make bad-same-lef).

.. code-block:: text

   PASS spare-use     53 cells listed; in use: inv 6, buf 11, nand 6, nor 15, aoi 2, oai 5, mux 4, flop 4
   PASS spare-ties    1812 spare inputs on their island's tie nets, 320 tie nets, at most 8 pins on one (limit 8)
   PASS spare-clocks  spare flops by clock: clk_pix 120 clk_fab 8; 4 in use, each held to an ungated clk_pix leaf and a load on Q
   PASS chains        9430 scan flops, 0 outside a chain, 0 other flops
   PASS clk_pix  insertion 1.581 to 1.860 ns (at most 2.50), skew 0.279 ns (at most 0.50), 8721 registers
   PASS clk_fab  insertion 1.051 to 1.225 ns (at most 2.50), skew 0.174 ns (at most 0.50), 833 registers
   XCHECK PASS
   SCAN PASS
   equiv: PASS, .../bad_pixel/6_final.v is equivalent to the RTL

The clock check first read the stage's patched database (release 1.4's
with the ECO's netlist edits). On the database read back from the ECO's
spliced DEF, the same placement estimated the clock trunk 0.3 to 0.6 ns
longer (insertion 1.895 to 2.472 ns, skew 0.577 ns, a failure). The
cause, found later (release 1.6's work), is that a DEF carries no
routing-layer ranges. Without them the placement estimate prices the
384 trunk nets by the clock wire RC of the kit's RC settings, 15.19 pF
of wire against 12.69 pF by layer, while the 1,326 leaf nets are priced
alike in both databases. Release 1.4's own DEF read back gives the same
failing figures. The check now reads the hand-off DEF with the flow's
ranges set again, and gives the figures above, equal to the patched
database's to the picosecond. Sign-off's clock check on the extracted
layout passes.

A first whole sign-off of the stage's first form (before the Metal5
rule) passed 32 checks and failed record alone, since runs/signoff.csv
had no row for the configuration. The whole run on the final form
(working build of commit bbe4cf0, -j 8, --record) gave SIGNOFF PASS
with 32 checks passed; levels did not apply, and record wrote 16
figures to runs/signoff.csv. It took 22 min.

.. code-block:: text

   setup_slack_ns=0.341356 (func, slow corner); hold_slack_ns=0.077546 (fast corner, func and shift)
   frozen: ports, pins, pin_order, outline, base_layers, clock_tree, layer/TopMetal1, layer/TopVia1: 0 changes
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=147 (goal at most 147)
   power_mw=63.13 (typical corner, the bench's workload)
   drop/VDD 0.254 % (3.05 mV); drop/VSS 0.212 % (2.54 mV)
   router_violations=0 drc_violations=0; antenna: 0 nets break a rule; lvs 12 of 12
   mutants 28 of 30 (93.3%), control 20 of 20; faults 4 of 4 caught
   bench latency 15 cycles, spread 0, 4 pixels per cycle; synth_cells=83038

Table 4 sets release 1.5 beside release 1.4 (run spare_02).

.. list-table:: Table 4. Sign-off figures
   :header-rows: 1

   * - Figure
     - spare_02 (release 1.4)
     - bad_pixel_01
   * - Setup slack, slow corner (ns)
     - +0.345
     - +0.341
   * - Hold slack, fast corner (ns)
     - +0.078
     - +0.078
   * - Placed cells, cell area (um2)
     - 99,948, 1,495,924
     - 99,948, 1,495,924
   * - Power, typical corner (mW)
     - 63.1
     - 63.1
   * - Static drop, VDD
     - 0.25%
     - 0.25%
   * - Wire length (um)
     - 4,930,560
     - 4,952,949

The latency by pitch of the ECO's bench is in
runs/latency_by_pitch_bad_pixel.rst (make bad-latency-table from this
run): all 21,762 timed records left 15 cycles after the pixel four
pitches ahead, at 22 pitches from 64 to 2040 pixels, spread 0.

6. Not checked
==============

- The chip's antenna check was not run with the ECO's GDS (sign-off's
  antenna check passed on the block).
- The flag registers' reset value is not visible at the ports, since
  the flags load every cycle; it rests on equivalence and the four-state
  run.
- The view compare with release 1.4 lists moved figures without judging
  them; the views check judges them against the block.
- Setup repair was not needed, and the stage has no timing repair of
  its own: a miss would stop at sign-off.
