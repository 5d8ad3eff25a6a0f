.. ====================================================================
.. grade_01.rst
.. First placement of the 140 MHz speed grade
.. ====================================================================

==================================================
Run grade_01: first placement of the speed grade
==================================================

1. Run
======

The speed grade is release 1.1's design (release 1.0's RTL with
eco/care_mask.patch applied to a copy) laid out again at a 7.142 ns
pixel clock in release 1.1's outline. This run is its first synthesis,
placement, clock tree and global route, made with the flow variant of
commit 910fa2f before its three closure changes: no early clock branch,
no late branch and no setup repair after routing. Synthesis and
placement are those of the later runs, whose inputs did not change.

Synthesis of the patched copy at 7.142 ns gave 83,466 cells (2,749
buffers, 18 tie cells, 9,426 flops and 11 macros) and 2,170,579 um2 of
cell and macro area, against 82,953 cells when the same copy is
synthesized at 7.843 ns for release 1.1. In release 1.1's core of
2473.92 x 1538.46 um the starting utilization is 0.620 (the grade's
own figure, with every flop counted as a scan flop); make grade-check
counted 96,056 standard cells as placed and 0.646 of the core.

2. Worst slack by class
=======================

The closure plan moved release 1.0's worst path of each class by the
0.701 ns shorter period. Table 1 gives those estimates beside the
grade's own figures from this first placement: the flow's timing at the
slow corner (flow/class_slack.tcl) on placement estimates with ideal
clocks, after the clock tree and its repair with propagated clocks, and
at global route on the router's estimates.

.. list-table:: Table 1. Worst setup slack by class (ns)
   :header-rows: 1

   * - Class
     - route_08 at 7.843 ns
     - Plan's estimate at 7.142 ns
     - Placed, ideal clocks
     - After the tree
     - Global route
   * - cand_ready into the FIFO output registers
     - +0.228
     - -0.47
     - +0.379
     - +0.156
     - +0.419
   * - Interpolator banks
     - +0.287
     - -0.41
     - +0.273
     - -0.030
     - +0.025
   * - Region map SRAM read
     - +0.507
     - -0.19
     - -0.168
     - -0.229
     - -0.205
   * - Reset recovery
     - +0.599
     - -0.10
     - +1.100
     - +1.072
     - +0.392
   * - pix_in_* inputs
     - +1.040
     - +0.34
     - +0.508
     - +0.327
     - +0.494

The worst paths after the tree were:

- region map: ``u_region_map.u_ram.u_macro/A_DOUT[13]`` to
  ``u_region_map.read_data[13]``, the macro's access alone against the
  period, with its clock pin on the common tree;
- banks: ``g_aligner[0]...g_stage[0].held[27]`` to
  ``g_bank[0].u_bank.pair_sum[2][0][18]``;
- cand_ready: ``cand_ready`` to ``u_candidate_fifo.cand_data[11]``;
- reset: ``u_reset_pix...u_sync_reset.stage2`` to the reset pins of
  segment 6's capture registers.

3. Decision
===========

Only the region map's read stayed negative at every stage, and no
sizing reaches it: its access time with the late derate already takes
most of the period, so only an earlier macro clock gives it time. The
next run builds the plan's early clock branch for that pin (run
grade_02). The banks were short only after the tree and met at global
route, and the reset class kept 0.39 ns, so the plan's balanced reset
tree was not built.
