.. ====================================================================
.. grade_02.rst
.. Early clock branch to the region map
.. ====================================================================

==================================================
Run grade_02: early clock branch to the region map
==================================================

1. Change from grade_01
=======================

After the clock tree, flow/clock_branches.tcl puts one buffer of the
tree's kind beside the region map's clock pin, tries it on each level of
the tree above the pin's leaf, and keeps the level whose arrival comes
nearest to 0.40 ns ahead of the registers' mean late arrival (1.966 ns
on placement estimates). Timing repair then runs on the changed tree.
Table 1 gives the arrival at the macro pin from each level.

.. list-table:: Table 1. Arrival at the region map's clock pin by level (ns)
   :header-rows: 1

   * - Level driving the new buffer
     - Arrival
   * - clknet_7_29__f_clk_pix
     - 1.877
   * - clknet_6_5_0_clk_pix
     - 1.735
   * - clknet_leaf_6_clk_pix (kept)
     - 1.553
   * - clknet_4_3__f_clk_pix
     - 1.376
   * - clknet_3_1_0_clk_pix
     - 1.125

The pin moved from 1.908 to 1.553 ns, an offset of -0.413 ns from the
registers' mean.

2. Worst slack by class
=======================

.. list-table:: Table 2. Worst setup slack by class, flow's timing at the slow corner (ns)
   :header-rows: 1

   * - Class
     - grade_01 after the tree
     - grade_02 after the tree
     - grade_01 global route
     - grade_02 global route
   * - cand_ready inputs
     - +0.156
     - +0.194
     - +0.419
     - +0.004
   * - Interpolator banks
     - -0.030
     - +0.182
     - +0.025
     - +0.313
   * - Region map SRAM read
     - -0.229
     - +0.104
     - -0.205
     - +0.100
   * - Reset recovery
     - +1.072
     - +0.978
     - +0.392
     - +0.746
   * - pix_in_* inputs
     - +0.327
     - +0.301
     - +0.494
     - +0.472

Every class met at global route, with a total overflow of 24 tracks on
24 gcell edges (0 horizontal, 2 vertical at the worst edge), and the
repair after the tree ended at +0.10 ns setup and +0.10 ns hold.

3. Decision
===========

With no class negative and an overflow of the size that routed clean in
run route_08, the layout went on to detailed routing (run grade_03).
cand_ready had the least margin at global route.
