.. ====================================================================
.. route_01.rst
.. First clock tree and global route
.. ====================================================================

==========================================
Runs route_01 and route_02: global route
==========================================

1. What failed
==============

Both runs built the clock tree on the placement of run place_01 and
stopped in global routing with congestion. Setup after the tree fell to
-2.53 ns (route_01) and -1.40 ns (route_02) at the slow corner.

The router's diagnosis of route_01::

    Metal2   266777  254015   95.22%   0 / 22 / 73286
    Metal3   448645  417599   93.08%  43 /  0 / 58191
    TopMetal1 64015   76328  119.23%   0 /  5 / 41931
    44% of the die asks for more than detailed routing can fill, up to
    1157% near (2361.6, 619.2) um.
    5370 nets must cross the edge of the area from (0.0, 482.4) to
    (1634.4, 1000.8) um, but the router counts 2211 tracks across it.

2. Diagnosis
============

The two rows of segment pairs block Metal1 to Metal4 from x = 46 um to
1645 um, so the middle band is walled to the north and south over two
thirds of the die width. Its only exits are the 110 um passage at the
east end of the pairs and TopMetal1 over them. The outputs of the five
banks in the north and south bands (200 bits), the segment cascade
around the east ends, coefficients, scan chains and repair buffers all
cross there.

Route_02 lowered the global-route layer reductions (Metal2 0.65 to
0.30, Metal3 0.50 to 0.20, the rest 0.15 to 0.10). Total usage fell
from 74% to 59%, but 48% of the die stayed over what detailed routing
can fill and 5457 nets still had 2695 tracks across the middle band's
edge. The reductions were not the cause.

3. Trial floorplan
==================

Run route_03 tried another floorplan on the same netlist, with a
placement region for each segment's logic beside its pin edge (17
regions) and the lane sorters moved into the east column. It was worse on every count and was not landed: the placement
repair ended at -2.67 ns, setup after the tree at -2.52 ns and hold at
-3.11 ns, and global routing found 74% of the die over what detailed
routing can fill, with TopMetal1 at 169%::

    8848 nets must cross the edge of the area from (0.0, 309.6) to
    (2504.6, 1166.4) um, but at these settings the router counts 4490
    tracks across it.

The likely cause, from the router's diagnosis alone and not traced net
by net, is that moving the sorters east made the bank outputs of the
middle band cross the macro rows as well.

4. Chains stitched after the final placement
============================================

In the placed DEF of route_01, 3,765 nets join the middle band to the
north or south band, and 1,628 of their loads are scan data inputs: the
chains were stitched on the first global placement, before the cells
reached their regions. Run route_04 stitched them again after the final
global placement. Setup after the tree improved to -0.30 ns and hold to
+0.10 ns, but global routing still overflowed (193,976, with 56% of the
die over what detailed routing can fill), so the change was not landed.

5. Next
=======

A count on route_02's placement found 5,420 nets across the middle
band's edge, about 2,000 of them inside one segment: the segment logic
has no placement region, and the placer spread it into the nearly empty
east column (density 0.28) and across the walls (segment 1: 929 cells in
the middle band and 861 in the east column; segment 3: 1,215 in the east
column; segment 8: 802 in the middle band). The next floorplan keeps the
bands and sorters of run place_01 and adds a region for each segment's
logic along its pin edge, sized at its band's density.

The setup loss after the tree was read on route_02's database. The
clk_pix latencies spread from 1.79 to 3.65 ns, with the clock-gate
branches taken from an early level (bank 5's pair_sum at about 2.02 ns
against 2.42 ns at the applied_coef registers that launch into it). The
coefficient drivers reach a 1.42 ns slew on 0.226 pF, and the repair
after the tree was taken back as worse. The worst path, rst_pix_n into
the pixel-reset status synchronizer, starts at 5.485 ns from its input
delay and has 2.36 ns of the 7.843 ns bound left for 3.4 ns of wire
across the die, and the reset recovery paths miss by up to 0.56 ns on an
unpipelined reset net. Each of these is work for the clock tree and the
constraints, not yet done.
