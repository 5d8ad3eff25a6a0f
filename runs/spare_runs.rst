.. ====================================================================
.. spare_runs.rst
.. Placement, global route, routed and sign-off runs of the base
.. ====================================================================

==================================================
Runs spare_01 and spare_02: the spare-cell base
==================================================

The spare-cell base is release 1.3's design laid out again in release
1.3's outline, floorplan, macro places, pins and supply grid, with a
fixed cell at every signal pin and spare-cell islands
(flow/config_spare.mk, spare/spare.mk, flow/pin_cells.tcl,
flow/spare_cells.tcl). Both runs were made in the working build at
8 threads; the figures come from the flow's logs, make spare-check and
spare-check-routed, make spare-classes (slow corner) and make
spare-congestion (global route alone on a saved stage, overflow by
layer). spare_01 ran on the scripts of commit d49b143 with the pins
taken in order along each side; spare_02 is that commit.

1. Placement with the pin cells and the spare grid (spare_01)
=============================================================

Synthesis in build/spare/synth gave the same 82,942 cells as release
1.3. The pin cells were placed before global placement on the nearest
free sites of each pin: a buffer (sg13g2_buf_1, sg13g2_buf_8 on the two
clock pins) and a diode (sg13g2_antennanp) on each of the 109 inputs,
a buffer (sg13g2_buf_2) on each of the 117 outputs.

The first island placement moved every grid point of a 200 um grid
over the core to the nearest free place within 100 um and gave 83
islands: points on macros were moved to the macro's edge, next to the
islands of the neighbouring free points. Points that stand on a macro
or keep-out are now dropped, and the reach is made good by islands at
the farthest sampled site: 61 islands, farthest sampled site 199.1 um.
Since the sampling is 20 um along every third row, islands are added
until the farthest sample is 10 um inside the reach: 64 islands (40 on
grid points, 24 added). The standard-cell room lies in bands 240 to 300
um tall between the macro rows, where a Manhattan reach of 200 um needs
islands closer along a band than a square grid puts them, so the count
is above the 50 that the room's area gives. The planned figure is
stated as about 60.

The first rule for the spare flops' clock (the clock of most of the 16
nearest registers) gave clk_pix on every island, because the fabric's
registers stand among the pixel registers and are nowhere the most. An
island with at least 2 fabric registers among its 16 nearest now gets
one flop on each clock: 120 spare flops on clk_pix and 8 on clk_fab.

The pins beside segment 4's pin keep-out were farther from their cells
than 50 um, as the architecture foresaw. In spare_01 the south pins at
the core's east end also were: 14 pins past the core's edge share the
corner's sites, and those taken first in order along the edge left the
last ones 57 um away. spare_02 places the pins that stand farthest from
any free site first.

The table gives the distance from each pin to its cell per side, as
placed (Manhattan) and as routed (make spare-check, spare-check-routed).

.. list-table:: Table 1. Pin to pin cell, um (worst per side)
   :header-rows: 1

   * - Side
     - Pins
     - spare_01 placed
     - spare_01 routed
     - spare_02 placed
     - spare_02 routed
   * - west
     - 34
     - 69.0
     - 69.3
     - 69.4
     - 69.7
   * - south
     - 126
     - 56.8
     - 57.7 (htrans[0])
     - 39.1
     - 39.0
   * - east
     - 66
     - 25.5
     - 26.8
     - 26.5
     - 26.3

The 14 west pins below y = 901 um stand beside segment 4's 40 um pin
keep-out (x 15.4 to 809.8, y 883.9 to 923.9 um). Their nearest legal
sites lie 41.5 um above the lowest pin and 15.4 um in from the edge, and
their cells stack on the five rows above the keep-out. A pocket cleared
in those rows would not shorten them, since the 14 cell pairs span 47
um of one row. They carry a stated figure of 75 um (CE_PIN_DISTANCE_LONG);
every other pin is held to 50 um, and routed they reach 51.1 to 69.7 um.

The south pin area (rows from 15.1 to 50.7 um, x 2375.4 to 2501.4 um)
holds 3,724 um2 of free rows. In spare_02 the pin cells and diodes take
1,448 um2 and all cells 2,157 um2 as placed, a density of 0.579; routed,
with the tree and repair buffers, 0.809 (make spare-check-routed, not
judged there).

2. Global route (spare_01, spare_02)
====================================

Overflow by layer is the router's total congestion count. The first
route is the flow's global route before its repairs; the guide is what
the repairs' incremental route handed to detailed routing.

.. list-table:: Table 2. Global route overflow by layer (edges)
   :header-rows: 1

   * - Stage
     - compact_09 (release 1.3)
     - spare_01
     - spare_02
   * - Placement, global route alone
     - 0
     - n/a
     - 1 (Metal4)
   * - After the tree, global route alone
     - 4 (Metal3 1, TopMetal1 3)
     - n/a
     - 2 (Metal2 1, TopMetal1 1)
   * - Flow's first route
     - 6 (TopMetal1)
     - 0
     - 5 (Metal2 1, TopMetal1 4)
   * - Guide after the repairs
     - 1 edge over its adjusted capacity, tracks free
     - 2 edges over their adjusted capacity, tracks free
     - 1 edge over its adjusted capacity, tracks free

In spare_02 the TopMetal1 edges stand over the FIFO pair again. After
the tree the one left is at x 1864.8 to 1872.0 um, y 907 to 914 um,
over the top of the low FIFO macro beside a strap (capacity 1, usage
2). Its two nets are a slew buffer's output from the east column
(net13414, driver at 2422.6, 899.6 um, load at 1876.3, 926.1 um) and a
repair inverter in the FIFO pair's channel (net24514, driver at 1884.0,
688.0 um) driving six gates north of the macro. The Metal2 edge is in
the column east of the pair (x 2419 to 2426 um, y 907 to 914 um), the
tightest area of the first route (109% of what detailed routing can
fill, 0.1% of the die over 100%).

spare_01 reached zero at its first route with the same floorplan and
settings; the only difference is the order in which the pin cells took
their sites, which moved global placement. The remedy that release 1.3
left untried, keeping the drivers of such nets off the macro's shadow,
was not tried here either: the residue is one edge with free tracks in
both runs, and detailed routing finished with no violation.

3. Worst setup slack by class
=============================

.. list-table:: Table 3. Worst setup slack by class at the slow corner (ns)
   :header-rows: 1

   * - Class
     - compact_09 placed
     - compact_09 global route
     - spare_02 placed
     - spare_02 after the tree
     - spare_02 global route
   * - cand_ready into the FIFO output registers
     - +0.886
     - +1.003
     - +0.568
     - +1.062
     - +0.952
   * - Interpolator banks
     - +0.655
     - +0.511
     - +0.309
     - +0.924
     - +0.462
   * - Region map SRAM read
     - +0.533
     - +0.395
     - +0.533
     - +0.375
     - +0.322
   * - Reset recovery
     - +2.126
     - +1.101
     - +0.534
     - +2.540
     - +2.251
   * - pix_in_* inputs
     - +0.849
     - +1.147
     - +0.594
     - +0.680
     - +0.874

The placed figures are with ideal clocks. Every class has room, and
after the tree the region map's read path is the worst, as in release
1.3. spare_01
gave +0.533, +0.475 and +0.498 ns overall (placed, tree, global route).

4. Routed layout (spare_02)
===========================

.. image:: spare_02.png

The routed layout (flow/layout_picture.py on the routed DEF) keeps
release 1.3's floorplan. Placement by unit with the 64 islands (red
frames) and the pin cells (blue), and the congestion map (make
spare-pictures, PICTURE_RUN=spare_02):

.. image:: spare_02_units.png

.. image:: spare_02_congestion.png

Detailed routing ended with 0 violations and 0 antenna violations.
The hold repair on the extracted layout (flow/eco_hold.tcl) inserted
139 buffers and took hold from +0.058 to +0.089 ns; setup stayed at
+0.335 ns (flow figures, slow and fast corner). The placed-design
check passes every item on the placed layout and the routed items on
the routed one; the views by mode pass the views check.

.. code-block:: text

   PASS pin-nets        109 inputs with buffer (sg13g2_buf_1) and diode alone, 117 outputs with one driver
   PASS spare-islands   64 islands, planned about 60 (within 20%); kinds or counts wrong: 0 ; not fixed: 0
   PASS spare-ties      1920 spare inputs on their island's tie nets, 320 tie nets, at most 8 pins on one
   PASS spare-clocks    spare flops by clock: clk_pix 120 clk_fab 8; tied, floating, off a tree or driving: 0
   PASS spare-reach     worst 197.0 um (at most 200) from a row site to the nearest island
   PASS chains          9426 scan flops, 0 outside a chain; spare flops counted apart 128, on a chain 0
   PASS clk_pix  insertion 1.581 to 1.860 ns, skew 0.279 ns, 8721 registers
   PASS clk_fab  insertion 1.051 to 1.225 ns, skew 0.174 ns, 833 registers

The clock check counts the spare flops among the registers (8,721 on
clk_pix and 833 on clk_fab, against 8,601 and 825 functional ones).
Scan shift passes through all 16 chains with the 128 unused spare flops
counted apart (make spare-scan-sim); the four-state run passes (make
spare-x-sim); the layout netlist is equivalent to the patched RTL with
scan_en held at 0 (make spare-equiv).

5. Sign-off
===========

A whole sign-off run of spare_01's layout (working build,
signoff run signoff/compare_engine_spare.toml -j 7) passed 30 checks
and failed rebuilt, since no views of the base were built yet, and
record, since runs/signoff.csv had no row for it. The whole run on
spare_02 (working build of commit 0401efd, -j 8, --record) gave SIGNOFF
PASS with 31 checks passed; levels and faults did not apply, and record
wrote its 16 figures to runs/signoff.csv. Excerpts of its figures:

.. code-block:: text

   setup_slack_ns=0.344544 (func, slow corner); hold_slack_ns=0.077547 (fast corner, func and shift)
   power_mw=63.083 (typical corner, the bench's workload)
   drop/VDD 0.25433 % (3.05 mV at clkbuf_6_19_0_pin_net_clk_pix); drop/VSS 0.21183 % (2.54 mV)
   die_area_um2=3531392 die_width_um=2504.64 die_height_um=1409.94
   placed_cells=99948 cell_area_um2=1495924 utilisation_pct=73.64
   router_violations=0 drc_violations=0 antenna: 0 nets break a rule
   frozen: 4 of 4 items passed (ports, pins, pin order, outline against release 1.3's routed DEF)
   mutants 28 of 30 (93.3%), control 20 of 20; lines 99.42%, branches 99.31%
   bench latency 15 cycles, spread 0, 4 pixels per cycle

Table 4 sets the base beside release 1.3 (run compact_09).

.. list-table:: Table 4. Sign-off figures
   :header-rows: 1

   * - Figure
     - compact_09 (release 1.3)
     - spare_02
   * - Setup slack, slow corner (ns)
     - +0.386
     - +0.345
   * - Hold slack, fast corner (ns)
     - +0.058
     - +0.078
   * - Placed cells
     - 98,493
     - 99,948
   * - Cell area (um2), utilization
     - 1,476,865, 73.1%
     - 1,495,924, 73.6%
   * - Power, typical corner (mW)
     - 62.4
     - 63.1
   * - Static drop, VDD
     - 0.30%
     - 0.25%

The cell area grew by 19,059 um2 (1.3%): the islands' 18,700 um2 and
the diodes, less the port buffers that the pin cells replace. The
latency by pitch of the base's bench is in
runs/latency_by_pitch_spare.rst (15 cycles in every timed case, spread
0), written by make spare-latency-table from this run.

6. Not done
===========

- The remedy for the TopMetal1 edges over the FIFO pair (keeping the
  crossing nets' drivers off the macro's shadow) was not tried.
- The chip's antenna check was not run with the base's LEF.
- The negative cases of the placed-design check ran on the placed DEF
  only; the routed layout's items were not given a broken copy.
- The routed layout's setup repair used no margin for sign-off's RC, as
  in release 1.3; sign-off setup is +0.345 ns.
