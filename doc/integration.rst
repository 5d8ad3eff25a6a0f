.. ====================================================================
.. integration.rst
.. Integration notes of the compare engine
.. ====================================================================

==========================
Integration notes
==========================

1. Block
========

The compare engine is one flat hard block, ``compare_engine``, of
2504.64 x 1568.70 um. It is timed whole at sign-off, so no flat timing
across a hierarchy applies inside it. Signal pins are on Metal2 and
Metal3, supply pins on TopMetal1, and TopMetal2 is left to the chip.
Figures in these notes come from run route_08 (the layout of release
1.0) unless a row names another source.

make views writes the hand-off views of the routed block, which Table 1
lists. Each corner is timed in a session of its own, with its own
extraction corner and the layout's constraints without the driving
cell, so that each corner keeps its own clock-to-output times. The LEF
and both Liberty files are committed in views/ and sign-off compares
them with a fresh build.

.. list-table:: Table 1. Hand-off views
   :header-rows: 1

   * - File
     - Contents
   * - compare_engine.gds
     - Layout with the kit's SRAM layouts merged (the sign-off GDS)
   * - compare_engine.lef
     - Abstract: size, pins, obstructions on Metal1 to TopMetal1
   * - compare_engine_slow.lib
     - Timing model at the slow corner (1.08 V, 125 C, max RC)
   * - compare_engine_fast.lib
     - Timing model at the fast corner (1.32 V, -40 C, min RC)
   * - compare_engine.v
     - Routed netlist without fill cells
   * - compare_engine_slow.spef, compare_engine_fast.spef
     - Parasitics at max RC and min RC (nominal capacitance times 1.12
       and 0.88)
   * - compare_engine_slow.sdc, compare_engine_fast.sdc
     - Constraints as the timer resolved them, readable without the
       sign-off installation

The timing models hold no on-chip variation. The chip's timing applies
its own derates to the block's arcs as to any cell; with the 5% of the
block's constraints the model's port timing matches the flat block
within 4.2 ps (make check-views).

Release 1.1 is the same block after a functional ECO (threshold 255
masks its position). make eco-views writes its views in the same way,
and its LEF and both Liberty files are committed in views/care_mask/.
Pins, outline and obstructions are frozen, so its LEF equals release
1.0's byte for byte (make eco-same-lef). Its slow Liberty file differs from
release 1.0's by up to 27 ps (the rst_pix_n constraint) and by under
5 ps elsewhere, because the router also rerouted wires of six clock
nets near the change. The chip must be timed with the views of the
release that it carries.

2. Pins
=======

Every interface lies on one edge. Table 2 lists the pins by edge, with
their layer and the span of their centres along the edge (x on the
south edge, y on the west and east edges).

.. list-table:: Table 2. Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - West
     - pix_in_data, pix_in_valid, pix_in_ready
     - 34
     - Metal3
     - 918.5 to 1339.4
   * - East
     - cand_data, cand_valid, cand_ready
     - 66
     - Metal3
     - 674.1 to 834.5
   * - South
     - hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hreadyout,
       hrdata, hresp
     - 86
     - Metal2
     - 2375.5 to 2501.3
   * - South
     - run_enable, run_busy, clk_pix, clk_fab, rst_pix_n, rst_fab_n
     - 6
     - Metal2
     - 2396.6 to 2483.0
   * - South
     - test_mode, scan_en, scan_in[15:0], scan_out[15:0]
     - 34
     - Metal2
     - 2461.9 to 2494.6
   * - Die
     - VDD, VSS
     - 33 straps each
     - TopMetal1
     - Section 5

3. Port timing
==============

Table 3 gives the port timing of the Liberty views, relative to the
block's clock pins. Each figure is read from the tables at a clock
transition of 0.05 ns, a data transition of 0.1 ns and a load of 20 fF
(flow/port_timing.py on the committed views). Setup and hold are the
worst of the group, clock to output the range over the group. The
figures include the block's clock insertion, which is why the inputs
need hold of up to 1.45 ns at the slow corner and some setups are
negative.

.. list-table:: Table 3. Port timing (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Setup slow
     - Hold slow
     - Output slow
     - Setup fast
     - Hold fast
     - Output fast
   * - pix_in_*
     - clk_pix
     - -0.571
     - 1.452
     - 2.869 to 2.914
     - -0.307
     - 0.627
     - 1.253 to 1.273
   * - cand_*
     - clk_pix
     - 1.810
     - 1.243
     - 2.359 to 2.897
     - 0.632
     - 0.562
     - 1.002 to 1.208
   * - h*
     - clk_fab
     - 2.389
     - 0.512
     - 1.759 to 2.856
     - 0.902
     - 0.234
     - 0.757 to 1.115
   * - run_*
     - clk_pix
     - 1.052
     - 0.909
     - 2.684 to 2.798
     - 0.314
     - 0.430
     - 1.115 to 1.152
   * - scan_in, scan_out
     - clk_pix
     - -0.355
     - 1.496
     - 2.402 to 3.939
     - -0.209
     - 0.641
     - 1.018 to 1.566
   * - scan_in, scan_out
     - clk_fab
     - -0.067
     - 0.628
     - 2.361 to 2.824
     - -0.061
     - 0.262
     - 0.942 to 1.120

The model times rst_pix_n and rst_fab_n as data against both clocks,
because it drops the exceptions that the block's constraints place on
the paths inside (set_max_delay through the reset synchronizers). Both
resets are asynchronous inputs at the chip, and the chip constrains
them as such. test_mode and scan_en are static in function and carry
the shift mode's arcs. htrans[0] has no arc because the block never
reads it.

4. Clocks and resets
====================

clk_pix (127.5 MHz) and clk_fab (100 MHz) are asynchronous. In scan
shift both run at 25 MHz from the tester. Table 4 gives the insertion
delay of each tree from its clock pin to the registers, for the chip's
clock balancing (make check-clocks, on placement estimates). The
Liberty views carry the extracted figures as their clock tree paths:
clk_pix 1.75 to 1.93 ns and clk_fab 1.05 to 1.10 ns at the slow corner,
0.75 to 0.83 ns and 0.45 to 0.48 ns at the fast corner.

.. list-table:: Table 4. Clock insertion (ns)
   :header-rows: 1

   * - Clock
     - Slow
     - Fast
     - Sinks
   * - clk_pix
     - 1.73 to 2.08
     - 0.84 to 1.04
     - About 8,600 registers and 13 macro clock pins
   * - clk_fab
     - 1.05 to 1.22
     - 0.50 to 0.60
     - About 830 registers

The macro clock pins are on the common clk_pix tree, reached 1.91 to
2.01 ns after the pin at the slow corner.

rst_pix_n may be asserted at any time and is synchronized inside the
block. rst_fab_n must be released synchronously to clk_fab by the
fabric's reset controller, as the AHB reset is. Each reset must be held
for at least 8 clk_fab cycles, which is 80 ns in func mode and 320 ns
in shift mode, and clk_pix must run during the power-up reset (Compare
engine specification, section 7.2). Either reset may come first, and
both must be asserted whenever test_mode changes.

Outputs of a domain in reset fall asynchronously when the reset is
asserted: pix_in_ready, cand_valid and run_busy for the pixel reset.
hreadyout stays high and hresp low during the fabric reset. Neighbouring
blocks must not take a falling pix_in_ready or cand_valid in the cycle of
a reset as a completed handshake.

The smallest hold margins at sign-off lie at port registers and at
SRAM input pins, all at the fast corner (run record route_08). Table 7
gives those at the ports, which count from the mean clock arrival at
the block's registers with an input delay of 0 ns at the earliest. A
chip clock that launches these inputs earlier than the block's own
arrival takes that time from the margin. The SRAM input pins lie
inside the block, with +0.085 ns in func.

.. list-table:: Table 7. Hold margins at port registers, fast corner
   :header-rows: 1

   * - Input
     - Register
     - Mode
     - Hold slack (ns)
   * - rst_pix_n
     - Pixel reset synchronizer, first stage (removal)
     - shift
     - +0.072
   * - rst_pix_n
     - SRAM drive reset synchronizer, first stage
     - shift
     - +0.080
   * - scan_in[2]
     - First flop of chain 2
     - shift
     - +0.092
   * - pix_in_data[7]
     - u_pixel_input.entry_word[7]
     - func
     - +0.107
   * - cand_ready
     - u_candidate_fifo.taken
     - func
     - +0.154
   * - hwdata[2]
     - u_config_registers.coef_table
     - func
     - +0.188

5. Test and scan
================

Scan is full scan with 16 chains, each of one clock, stitched by
location. Table 5 gives the chains. test_mode high bypasses both reset
synchronizers, so that the tester drives the resets directly. scan_en
high shifts and opens every clock gate. Both clocks come from the
tester at 25 MHz in shift.

.. list-table:: Table 5. Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Pins
   * - 0 to 13
     - clk_pix
     - 614 or 615
     - scan_in[k], scan_out[k]
   * - 14, 15
     - clk_fab
     - 412 or 413
     - scan_in[k], scan_out[k]

Every scan flop is on a chain (9,426 in all), and no chain ends on a
synchronizer's first stage. The scan outputs are low in the RTL and
driven by the last flop of each chain in the layout.

6. Power
========

The block's grid ends in TopMetal1 straps 4.4 um wide at a pitch of
75.6 um, which are its supply pins. They run north to south over the
core, from y = 14.9 um to y = 1553.8 um. The core's west edge is at
x = 15.36 um, the first VSS strap is centred 13.6 um inside it, and
every VDD strap lies 37.8 um east of a VSS strap, so the die's width of
2504.64 um holds 33 straps of each net.

The chip's TopMetal2 straps run east to west across these pins and feed
them through vias where they cross. The block is signed off with the
TopMetal2 straps that Table 6 gives. They repeat the TopMetal1 pattern
across the height, with the first VSS strap centred 13.6 um above the
core's south edge (y = 15.12 um). Within the die's height of 1568.7 um
this gives 11 VSS and 10 VDD straps, and every crossing of straps of one
net is a feed point. The sign-off configuration lists them as the
supply sources, written from the routed layout by make power-sources
(363 on VSS and 330 on VDD).

.. list-table:: Table 6. Supply straps on both sides of the boundary
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (um)
     - VSS centres (um)
     - VDD centres (um)
   * - TopMetal1 (block)
     - North-south
     - 75.6
     - x = 28.96 + 75.6 k
     - x = 66.76 + 75.6 k
   * - TopMetal2 (chip)
     - East-west
     - 151.2
     - y = 28.72 + 151.2 j
     - y = 104.32 + 151.2 j

The TopMetal2 pitch of 151.2 um is an assumption of the block, which
chip integration must confirm. A strap section between two feed points
(151.2 um, 0.72 ohm) drops at its middle 0.09 V for each ampere that it
draws, while each net shares the block's current among about 300 such
sections. A chip grid with closer TopMetal2 straps only lowers the drop.
A coarser grid, or one at other heights, needs the IR check run again
with its own crossings.

The static IR drop limit of 3% per rail is the block's share, and the
chip's own drop adds to it. The block's figures are in the run record
of route_08.

7. Physical verification
========================

The block's GDS passes the kit's DRC deck without its extra rules and
without the density rules. It holds no metal fill, so metal and active
density fill is the chip's. The block leaves the free area of its core
for fill: every layer from Metal1 to TopMetal1 carries only the block's
own wiring and grid, and TopMetal2 is empty. LVS compares the layout
with the routed netlist and takes the kit's SRAM macros as black boxes,
whose pins are compared and whose insides are the kit's.

8. Software
===========

The region map has no reset, so software writes every map entry of the
repeat cell before the first run. An unwritten entry gives an arbitrary
threshold in silicon, and an unknown one in gate-level simulation,
which then reaches the candidate stream and the input ready. After a
pixel reset the engine must be applied again. After a fabric reset,
applies and map accesses end with ERROR until STATUS reads PIX_RESET = 0,
and for longer while a stopped pixel clock holds a request from before
the reset. After a request time-out (a stopped pixel clock) they end
with ERROR until the pixel domain or the fabric has been reset. A map
write or apply that timed out may still be carried out when the pixel
clock restarts, so software repeats it once requests are accepted again.
The register map and every response are in the Compare engine
interface, sections 2 to 4.

From release 1.1 on, the map code 255 masks its position, which then
never reports a defect. Scribe lines, alignment marks and test
structures get 255. A recipe written for release 1.0 that used 255 to
report only the most extreme differences must use 254 instead, which
keeps a hit for ``|diff8|`` of 2032 and more. No register tells the
two releases apart, so a recipe must be written for the release that
the chip carries.

9. Speed grade 140 MHz
======================

The speed grade (release 1.2) is release 1.1's design laid out again at
a 7.142 ns pixel clock, for the tool's faster scan option. It takes
release 1.1's place in the chip's floorplan. Table 8 says which views
belong to which grade; the chip is timed and verified with the views of
the grade that it carries.

.. list-table:: Table 8. Views by grade
   :header-rows: 1

   * - Grade and release
     - Committed LEF and Liberty
     - Built by
   * - Standard grade, release 1.0
     - views/
     - make views
   * - Standard grade, release 1.1
     - views/care_mask/
     - make eco-views
   * - Speed grade 140 MHz, release 1.2
     - views/grade_140/
     - make grade-views (also GDS, netlist, SPEF and SDC)

What stays equal. The grade's LEF equals release 1.1's in the block's
size, pin names and their order, directions and uses, pin shapes and
layers, the TopMetal1 supply straps and the obstructions (make
grade-same-lef compares every line but the antenna statements). The
die and core outline, macro places and pins were taken from release
1.1's routed DEF, and sign-off holds ports, pins, pin order and outline
to it.

What changes. The pins' antenna figures follow the new routing: 223 of
the 228 pins carry other figures than in release 1.1. The table
"Antenna figures that changed from release 1.1 to the speed grade",
which make grade-antenna-table writes from the two committed LEF files,
lists each pin's statements before and after. The chip's antenna check
at the top must read the grade's LEF. The Liberty views carry the
grade's own arcs, timed with the grade's constraints (7.142 ns, the same
absolute port budgets as the standard grade).

Clocks. In the grade the region map's clock pin leaves the clk_pix tree
0.40 ns ahead of the registers (memory plan, section 3), and the 65
candidate output registers take their clock 0.13 ns after the
registers' mean, where release 1.0's took theirs 0.18 ns before it (run
route_08), so cand_* outputs leave later against the mean arrival and
still meet their 3.53 ns budget. The port budgets still count
from the mean clock arrival at the registers.

Power. Table 9 gives the supply power of each grade in the bench's
workload as sign-off computed it. The grid, straps and feed points are
those of section 6 in both grades.

.. list-table:: Table 9. Supply power by grade
   :header-rows: 1

   * - Grade
     - Power
     - Static IR drop (worst rail)
     - Run
   * - Standard grade, 127.5 MHz
     - 63.9 mW
     - 0.20%
     - route_08
   * - Speed grade, 140 MHz
     - 65.8 mW
     - 0.21%
     - grade_05

10. Compact derivative
======================

The compact derivative (release 1.3) is release 1.1's
design in a smaller outline. It takes release 1.1's place on the chip:
its die, 2504.64 x 1409.94 um (3,531,392 um2), is as wide as release
1.1's and 158.76 um lower, so it fits inside release 1.1's outline.

.. list-table:: Table 10. Views of the compact derivative
   :header-rows: 1

   * - Release
     - Committed LEF and Liberty
     - Built by
   * - Compact derivative
     - views/compact/
     - make compact-views (also GDS, netlist, SPEF and SDC)

Pins. The derivative keeps release 1.1's pin names, directions,
layers, shapes, sides and order on each side; sign-off freezes ports
and pin order against release 1.1's routed DEF. The south pins keep
their places. The 34 west pins (pix_in_*) stand between y = 883.94 and
1273.86 um (release 1.1: 917.96 to 1432.62 um, gaps wider than two
tracks scaled by 0.752), and the 66 east pins (cand_*) between y =
575.45 and 778.68 um, in the channel of the FIFO pair (gaps scaled by
1.355). The chip's wiring to the west and east pins must follow the
derivative's LEF, not release 1.1's. The table "Pins of the compact
derivative" (make compact-pin-table, from the committed LEF; make
compact-check-pin-table fails when it no longer matches) gives each of
the 226 signal pins with its edge, layer, centre, size and antenna
figures.

Antennas. The LEF's antenna figures follow the derivative's routing.
The largest cumulative area ratio that it states for an input is
4,897 (hwdata[28], on TopMetal1; release 1.1: 2,491 on scan_in[11]),
and 108 of the 109 inputs state one. The chip's antenna check has not
been run with the derivative's LEF; the chip must run it with these
figures before it takes the derivative.

Supply. The grid is release 1.1's: TopMetal1 straps, fed by the chip's
TopMetal2 straps at the pitch of section 6, with the same strap pitch
and offsets; the derivative's feed points (297 on VDD, 330 on VSS) are
in its sign-off configuration. In the bench's workload sign-off gave
62.4 mW at the typical corner and a static drop of 0.30% (3.6 mV) on
VDD and 0.25% on VSS (run compact_09), against 63.9 mW and 0.20% for
release 1.0 (run route_08).

11. Spare-cell base
===================

The spare-cell base (release 1.4) is release 1.3's design in release
1.3's outline, with the same die, pins, macro places and supply grid.
Sign-off freezes its ports, pin places, pin order and outline against
release 1.3's routed DEF, so the chip sees the same abstract shape. It
adds a fixed cell at every signal pin and 64 islands of spare cells,
and its Liberty views carry reset checks by mode. The memory plan is
unchanged. Figures in this section come from run spare_02.

.. list-table:: Table 11. Views of the spare-cell base
   :header-rows: 1

   * - View
     - Committed in
     - Built by
   * - LEF
     - views/spare/compare_engine.lef
     - make spare-views (also GDS, netlist, SPEF and SDC)
   * - Liberty, function mode
     - views/spare/compare_engine_func_slow.lib, compare_engine_func_fast.lib
     - make spare-views
   * - Liberty, shift mode
     - views/spare/compare_engine_shift_slow.lib, compare_engine_shift_fast.lib
     - make spare-views

Pin cells. Every input pin drives one buffer (sg13g2_buf_1, on clk_pix
and clk_fab sg13g2_buf_8) with an antenna diode (sg13g2_antennanp) on
the pin's net beside it, and every output pin is driven by one buffer
(sg13g2_buf_2). The cells are fixed, and the pin nets are dont_touch, so
each pin's net holds exactly its cell and diode. The routed length from
pin to cell is at most 50 um on every side, but for the 14 west pins
below y = 901 um, which stand beside segment 4's pin keep-out and reach
51.1 to 69.7 um (stated figure 75 um). Each pin's figure is in the
placed-design check's table (make spare-check-routed).

Antennas. With a diode on each input, every input pin states its gate
area (0.1807 um2), the diode's diffusion area (2.0154 um2) and a
cumulative area ratio of at most 77.9 (pix_in_data[31]). Release 1.3
stated up to 4,897 (hwdata[28], 862 um2 of TopMetal1 before its first
gate). The table "Pins of the spare-cell base" (make spare-pin-table;
make spare-check-pin-table fails when it no longer matches the LEF)
gives each pin's figures beside release 1.3's. The chip's antenna check
has not been run with this LEF.

Reset timing. Table 12 gives the reset checks and arcs of the views,
as the worst slack at the pin with no external delay (the views check
compares each with the block's own timing). A negative removal figure
is the time after the clock edge at the pin before which the reset must
not be released.

.. list-table:: Table 12. Reset checks and arcs by mode (ns)
   :header-rows: 1

   * - Pin, mode
     - Check or arc
     - Slow corner
     - Fast corner
   * - rst_fab_n, function mode
     - recovery against clk_fab (413 endpoints)
     - +2.553
     - +5.047
   * - rst_fab_n, shift mode
     - recovery against clk_fab
     - +18.753
     - +21.247
   * - rst_fab_n, both modes
     - removal against clk_fab
     - +0.219
     - +0.047
   * - rst_pix_n, function mode
     - clear arcs to cand_valid, pix_in_ready, run_busy (max)
     - 3.452, 4.409, 4.928
     - 1.390, 1.828, 1.958
   * - rst_pix_n, shift mode
     - recovery against clk_pix (1,334 endpoints)
     - +17.592
     - +20.928
   * - rst_pix_n, shift mode
     - removal against clk_pix
     - -1.218
     - -0.568

In function mode rst_pix_n enters the two pixel reset synchronizers and
has no check against either clock; its view also carries the clear
arcs to scan_out[6] and scan_out[13], whose chains end on registers
that it clears. In shift mode test_mode takes it past the synchronizers
to every pixel reset endpoint and to the clk_fab status synchronizer
(one endpoint). rst_fab_n clears or presets 35 outputs asynchronously
(hrdata[31:0], hresp and scan_out[14] cleared, hreadyout preset), and
rst_pix_n in shift mode clears cand_valid, pix_in_ready, run_busy,
scan_out[6] and scan_out[13] through the bypass. Release 1.4's views
leave out these asynchronous arcs and rst_pix_n's check against clk_fab
in shift mode. Release 1.5's views carry them (section 12). Inputs
without arcs: htrans[0] (not read) in both modes, and
test_mode in shift mode, where case analysis holds it.

Spare cells. 64 islands stand on a grid about 200 um apart over the
standard-cell area, none in a macro keep-out, a channel narrower than
30 um or the candidate FIFO region, and every standard-cell site lies
within 197 um (Manhattan, sampled every 5 um) of an island. An island
holds two sg13g2_inv_2, one sg13g2_buf_2, two sg13g2_nand2_2, two
sg13g2_nor2_2, one sg13g2_a21oi_1, one sg13g2_o21ai_1, one
sg13g2_mux2_1, one sg13g2_xor2_1 and two sg13g2_sdfrbp_1, with its own
four sg13g2_tielo and one sg13g2_tiehi (at most 8 pins each): 1,152
cells in all. doc/spares_base.rst lists each island's place and cells
(make spare-table writes it from the routed layout). The instances are
named spare_NN_KIND_K, so a metal-only change finds them by query: it
clears dont_touch, takes the cell's inputs off the island's tie nets
and wires them to the fix. The spare flops are clocked from the tree
by the domain around them (120 on clk_pix, 8 on clk_fab) and stay off
the chains; a fix that uses one connects its RESET_B to its domain's
reset tree and splices it into the nearest chain of its clock through
SCD, so full scan is kept.

12. Metal-only ECO (release 1.5)
================================

Release 1.5 is release 1.4 with one change of function, made in the
metal layers alone on release 1.4's routed database, so that the chip
keeps the base's masks below Metal1. From release 1.5 on, a pixel under
test at code 255 never gives a hit (Compare engine specification,
section 2.5). Ports, registers, throughput, latency and the memory plan
are those of release 1.4. Figures in this section come from run
bad_pixel_01.

Front end. The chip's front end must clip every corrected pixel at 254
and send code 255 only for a pixel that its bad-pixel correction could
not replace (Compare engine interface, section 1). A corrected pixel
that reaches the block at 255 loses its hit. The front end must be set
for the release that the chip carries, because no register tells release
1.5 from release 1.4.

Change. The ECO stage reconnects 53 of release 1.4's spare cells and
routes only the 147 nets of its change list: 85 new nets and 62 changed
ones (tie nets that lose or gain pins, the four old hit D nets, four
branches of the pixel reset tree, four branches of scan_en and four scan
chain links). No cell is added, removed, resized or moved, and all
other nets keep release 1.4's wiring. make bad-check-def compares the
two routed DEF files. It finds the cells, pins and supplies identical,
the new and changed nets exactly those of the change list, and 99,725
nets unchanged.

In each lane the flag is the AND of the eight bits that the lane
sorter's pixel_out registers hold. Four NOR2-type cells, two NAND2-type
cells and a last NOR2 read the registers' Q_N pins, which are unloaded
in release 1.4, so no existing net gains a load. Repeaters, at most
450 um apart, carry the flag east to a spare scan flop on a clk_pix leaf
near the lane's hit register. The flop holds the flag with the RTL's
polarity (1 for code 255, 0 after reset). A spare MUX2 in front of the
hit register passes the old D while the flag is 0 and its tie-low while
the flag is 1. The flop's RESET_B is moved to the nearest branch of the
pixel reset tree that serves the valid_out register of defect_compare
and has room for a load, and its SCE to the nearest scan_en branch with
room. Every net that gains a pin stays at a fanout of 8 or less, and the
stage stops on a net above 8.

Each flag flop is spliced into the nearest clk_pix chain link whose net
has no wiring above Metal4. The four flops are then functional scan
flops, all four on chain 2, which holds 619 flops. The scan pins
are unchanged. The chip's scan patterns for the block must be generated
from release 1.5's netlist.

Spare cells. Table 13 gives the spare cells by kind, as the stage's
change list (eco_cells.tsv in the ECO's report folder) counts them. The
hit registers stand 800 to 1,400 um east of the sorters in this layout,
so the flags need 17 repeater cells and the 53 cells come from 22 of the
64 islands.

.. list-table:: Table 13. Spare cells used and left by kind
   :header-rows: 1

   * - Kind
     - Cell
     - In release 1.4
     - Used
     - Left
     - Use in release 1.5
   * - NOR2
     - sg13g2_nor2_2
     - 128
     - 15
     - 113
     - Flag tree, first and last level
   * - OAI21
     - sg13g2_o21ai_1
     - 64
     - 5
     - 59
     - Flag tree, as NOR2 with B1 on the tie-high
   * - NAND2
     - sg13g2_nand2_2
     - 128
     - 6
     - 122
     - Flag tree, second level
   * - AOI21
     - sg13g2_a21oi_1
     - 64
     - 2
     - 62
     - Flag tree, as NAND2 with B1 low
   * - Buffer
     - sg13g2_buf_2
     - 64
     - 11
     - 53
     - Repeaters of the flag
   * - Inverter
     - sg13g2_inv_2
     - 128
     - 6
     - 122
     - Repeaters of the flag, in pairs
   * - MUX2
     - sg13g2_mux2_1
     - 64
     - 4
     - 60
     - Select in front of the hit register
   * - XOR2
     - sg13g2_xor2_1
     - 64
     - 0
     - 64
     - None
   * - Scan flop
     - sg13g2_sdfrbp_1
     - 128
     - 4
     - 124
     - Flag registers
   * - All kinds
     -
     - 832
     - 53
     - 779
     -

Of the 124 spare flops left, 116 are clocked by clk_pix and 8 by
clk_fab. In release 1.4's routing the output pins of 17 buffers, 10
flops and 13 MUX2 cells lie under another net's Metal2 or Via1. The
stage does not choose them, and a later fix can use them only by
rerouting that net.

A later metal-only fix finds its spares as release 1.5 did. The
instances keep their names (spare_NN_KIND_K), and a name no longer tells
whether a cell is free. A used spare is told by its connections: an
output that drives a net, or an input taken off its island's tie nets.
The change list gives each used cell with its island, lane and function,
and the table "Spare cells of the bad-pixel ECO" lists the spares in use
by island and those left by kind.

Views. The views are committed in views/bad_pixel/, and make bad-views
writes them with the GDS, netlist, SPEF and SDC. The LEF equals release
1.4's byte for byte (make bad-same-lef), because no pin net, pin cell or
obstruction changes. The Liberty files are written by mode and corner as
for release 1.4 (section 11), and also carry the reset arcs that Table
14 lists. The views check by mode passes on them and fails on release
1.4's views (make bad-check-views, make bad-check-views-negative).

.. list-table:: Table 14. Reset arcs added in release 1.5's views
   :header-rows: 1

   * - Pin
     - Mode
     - Check or arc
     - Outputs or endpoint
   * - rst_fab_n
     - function and shift
     - clear
     - hrdata[31:0], hresp, scan_out[14]
   * - rst_fab_n
     - function and shift
     - preset
     - hreadyout
   * - rst_pix_n
     - shift
     - recovery and removal against clk_fab
     - u_status_sync.u_sync_pixel_reset.stage1, through the test
       bypass
   * - rst_pix_n
     - shift
     - clear
     - cand_valid, pix_in_ready, run_busy, scan_out[6], scan_out[13]

rst_pix_n still has no clock check in function mode, where it enters the
synchronizers. htrans[0] in both modes and test_mode in shift mode still
have no arcs.

make bad-compare-lib compares each Liberty file with release 1.4's. It
finds the 154 arcs of Table 14 over the four files and no removed arc.
It lists, without judging them, 241 figures that moved by more than the
larger of 1% and 0.5 ps, and 24 table grids that changed. The largest
move is test_mode's hold against clk_pix in function mode, +318 ps at
the slow corner (from -0.765 to -0.447 ns) and +100 ps at the fast
corner, because the flag flops are new endpoints of the reset tree
behind the test bypass. The setup of scan_in[12] moves by +39 ps, and
the capacitance of the cand_data outputs rises by 1 to 6% through
coupling to the new wires near the east edge. The compare was seen to
fail on a copy with two arcs removed and an expected arc missing (make
bad-compare-lib-negative). The chip must be timed with release 1.5's
views.

Timing. Table 15 gives the slack of the paths that the change makes or
touches in function mode, on the flow's extracted parasitics at both
corners (make bad-timing), beside release 1.4's.

.. list-table:: Table 15. Slack of the change, function mode (ns)
   :header-rows: 1

   * - Paths
     - Check
     - Release 1.4
     - Release 1.5
     - Worst path in release 1.5
   * - pixel_out to flag
     - setup, slow
     - no path
     - +2.732
     - g_sorter[3].u_sorter.pixel_out[0] (Q_N) to spare_58_flop_1
   * - pixel_out to flag
     - hold, fast
     - no path
     - +0.589
     - g_sorter[0].u_sorter.pixel_out[5] (Q_N) to spare_11_flop_0
   * - flag to hit
     - setup, slow
     - no path
     - +5.359
     - spare_58_flop_1 to u_defect_compare.hit[3]
   * - flag to hit
     - hold, fast
     - no path
     - +0.336
     - spare_11_flop_0 to u_defect_compare.hit[0]
   * - into hit
     - setup, slow
     - +2.830
     - +1.146
     - u_defect_compare.difference8[3][1] to u_defect_compare.hit[3]
   * - into hit
     - hold, fast
     - +0.270
     - +0.336
     - spare_11_flop_0 to u_defect_compare.hit[0]
   * - cand_ready inputs
     - setup, slow
     - +1.064
     - +1.067
     - cand_ready to u_candidate_fifo.cand_data[36]
   * - interpolator banks
     - setup, slow
     - +0.507
     - +0.506
     - u_config_sync.applied_coef[164] to g_bank[4].u_bank.pair_sum
   * - reset recovery
     - setup, slow
     - +2.439
     - +2.421
     - pixel reset synchronizer to g_segment[5].u_segment.newest_word[2]
   * - pix_in_* inputs
     - setup, slow
     - +0.796
     - +0.795
     - pix_in_data[31] to u_pixel_input.entry_word[31]
   * - all paths
     - setup, slow
     - +0.335
     - +0.332
     - region map SRAM read (A_DOUT[11] to u_region_map.read_data[11])
   * - all paths
     - hold, fast
     - +0.089
     - +0.089
     - g_segment[6].u_segment.ram_wen to its SRAM's A_WEN

The hit registers' D now passes through a spare MUX2 in an island, and
the worst slack into them falls by 1.684 ns at the slow corner. The
other classes move by 18 ps or less. A partial sign-off run on the ECO
layout (frozen, slack, electrical, routing and placement checks) gives
in function mode a setup slack of +0.341 ns at the slow corner and a
hold slack of +0.0775 ns at the fast corner. Release 1.4 had setup
slack of +0.345 ns and hold slack of +0.078 ns. The ECO layout's
shift mode has a setup slack of +5.26 ns and a hold slack of +0.0775 ns.

Masks. Only metal and via masks change. In the same partial run, the
frozen check finds the cells and their places (fill and tie cells
included), the pins, the outline and the clock tree equal to release
1.4's, and no change on TopMetal1 or TopVia1, which carry the supply
straps. The new wiring lies on Metal1 to Metal4. Table 16 lists the
masks that changed, from the layer compare of the two GDS files (make
bad-check-gds, run bad_pixel_01). Both files place the same 250,719
cells in the same places, the 411 cell definitions are equal, and no
layer below Metal1 changed. Metal5, Via4 and the top layers are
unchanged too, since no net that the ECO routes again carried wiring
above Metal4.

.. list-table:: Table 16. Masks changed by release 1.5 against release 1.4
   :header-rows: 1

   * - Layer (GDS)
     - Added (um2)
     - Removed (um2)
   * - Metal1 (8/0)
     - 15.3
     - 3.5
   * - Via1 (19/0)
     - 5.0
     - 2.8
   * - Metal2 (10/0)
     - 505.6
     - 43.5
   * - Via2 (29/0)
     - 12.7
     - 6.9
   * - Metal3 (30/0)
     - 2,617.7
     - 113.2
   * - Via3 (49/0)
     - 10.2
     - 0.4
   * - Metal4 (50/0)
     - 1,551.5
     - 21.9

The chip's mask set for release 1.5 is release 1.4's with these seven
masks cut again.

13. Low-power respin (release 1.6)
==================================

Release 1.6 has release 1.5's function, ports, registers at the ports,
throughput and latency, laid out again from synthesis on in release
1.4's floorplan. It draws 33.2 mW on the workload run against release
1.5's 63.1 mW, because clock gates stop the registers that hold in most
cycles (Compare engine specification, section 10.3). Figures in this
section come from run low_power_03.

Boundary. The outline, the pins, their order and places, and the pin
cells are release 1.5's, and sign-off's frozen check holds them against
release 1.5's routed DEF. The LEF equals release 1.5's but for the
antenna figures of its pins (564 lines, make lp-same-lef), so the
chip's antenna check must be run again with release 1.6's LEF. Every
mask changes: the chip takes release 1.6 as a full-mask revision.

Timing views. The Liberty views by mode and corner are in
views/low_power/, written from the routed layout as for release 1.5.
Both trees are longer than release 1.5's, so the port arcs move. The
registers of clk_pix are reached 1.924 to 2.275 ns after the pin
(release 1.5: 1.581 to 1.860 ns) and those of clk_fab 1.317 to 1.499
ns (1.051 to 1.225 ns) at the slow corner. Port budgets count from the
registers' mean arrival and hold as before, but the chip must time the
block with release 1.6's views.

Scan. The 16 chains keep their pins and clocks and are stitched again
by location, with 614 or 615 flops on clk_pix and 412 or 413 on clk_fab
(release 1.5's chain 2 held 619 with the four flag flops). The order is
new, so the chip's scan patterns must be generated from release 1.6's
netlist.
Every one of the 146 clock gates (sg13g2_slgcp_1) has its test enable
on scan_en, so all of them are open in shift. In capture the gates
follow their functional enables, which the pattern generator must
model through the cell's GATE pin.

Spare cells. The 64 islands of 18 cells stand at release 1.4's places,
and none is in use: the bad-pixel term of release 1.5 is synthesized
with the rest of the logic. A later metal-only change of release 1.6
has every spare free.

Power. Table 17 gives sign-off's power by group and phase for both
releases, from the whole workload run and from its windows (make
lp-breakdown-base, make lp-breakdown; runs/power_breakdown_bad_pixel.rst
and runs/power_breakdown_low_power.rst). The idle phases (resets,
configuration, the load of all 512 map entries) take 76% of the run and
streaming 24%. The window figures are each phase's mean power. The
macros' and registers' Liberty power depends on pin states, so the
windows' energies do not add up to the whole run's, and the whole run
is the figure that the limit judges.

.. list-table:: Table 17. Power by group and phase, mW (typical corner)
   :header-rows: 1

   * - Group
     - 1.5 whole run
     - 1.6 whole run
     - 1.5 idle
     - 1.6 idle
     - 1.5 streaming
     - 1.6 streaming
   * - Clock network
     - 15.198
     - 7.485
     - 13.050
     - 4.055
     - 22.078
     - 18.433
   * - Sequential
     - 37.527
     - 15.893
     - 29.031
     - 2.158
     - 67.943
     - 55.174
   * - Combinational
     - 6.449
     - 5.888
     - 0.115
     - 0.091
     - 26.696
     - 24.409
   * - Macros
     - 3.956
     - 3.956
     - 0.022
     - 0.022
     - 53.042
     - 53.041
   * - Total
     - 63.130
     - 33.222
     - 42.217
     - 6.326
     - 169.759
     - 151.058

Leakage is 0.02 mW in both. Most of the saving falls in the idle
phases, where the gated registers and their branches stop (35.9 mW
less), and some while streaming (18.7 mW less), where the segments'
gather and capture registers and the configuration copies load only
when a pair moves. The macros' power is unchanged. The static IR drop
at release 1.6's power is given in Table 18 with release 1.5's.

.. list-table:: Table 18. Static IR drop at sign-off's power
   :header-rows: 1

   * - Release
     - Power (mW)
     - VDD
     - VSS
   * - 1.5 (run bad_pixel_01)
     - 63.1
     - 0.25% (3.05 mV)
     - 0.21%
   * - 1.6 (run low_power_03)
     - 33.2
     - 0.15% (1.81 mV)
     - 0.11% (1.30 mV)

The workload run lasts 99,607 ns in both releases, and the phase times
of the respin's RTL run equal release 1.5's (make lp-phases-respin), so
the handshakes keep their timing and the figure is an energy saving.

14. Handshake mend (release 1.7)
================================

Release 1.7 is release 1.6 with the apply and map-access handshake
mended (Compare engine specification, section 6.4), laid out anew by
release 1.6's flow in the same floorplan. Figures in this section come
from run handshake_01.

Software. After a fabric reset, an apply or map access ends with ERROR
at once while the pixel domain still holds a request from before the
reset, which happens only when clk_pix was stopped during that request
(section 8). Software that resets the fabric while the pixel clock may
be stopped repeats a refused request once the pixel clock runs. An
apply takes 8 to 10 wait states and a map access 12 to 15, one more at
most than in release 1.6.

Boundary. The outline, the pins, their order and places, and the pin
cells are release 1.6's, and sign-off's frozen check holds them against
release 1.6's routed DEF. The LEF equals release 1.6's but for the
antenna figures of its pins (503 lines, make hs-same-lef), so the
chip's antenna check must be run again with release 1.7's LEF. Every
mask changes.

Timing views. The Liberty views by mode and corner are in
views/handshake/. The registers of clk_pix are reached 2.042 to 2.386
ns after the pin (release 1.6: 1.924 to 2.275 ns) and those of clk_fab
1.295 to 1.478 ns (1.317 to 1.499 ns) at the slow corner, so the chip
must time the block with release 1.7's views.

Scan. The 16 chains keep their pins and clocks and hold 9,434 flops,
four more than release 1.6's, stitched again by location. The chip's
scan patterns must be generated from release 1.7's netlist.
