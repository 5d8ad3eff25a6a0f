.. ====================================================================
.. grade_03.rst
.. First routed layout of the speed grade
.. ====================================================================

==================================================
Run grade_03: first routed layout of the speed grade
==================================================

1. Run
======

Run grade_02's layout, routed in detail, with the routed layout's hold
repair stage (flow/eco_hold.tcl), fill and GDS. The flow's own timing
on its extracted wires read -0.220 ns setup and +0.030 ns hold before
the hold repair, and -0.221 ns and +0.093 ns after it (174 buffers and
73 resized cells). Sign-off's slack check of this layout (signoff run
--only slack, its own --out) failed::

    fail setup/func/slow_1p08V_125C: -0.40091 ns (at least 0),
      cand_ready to u_candidate_fifo.cand_data[50]$_DFFE_PP_/D;
      13 of 19660 endpoints miss, by 2.86 ns in all

2. The cand_ready path
======================

All 13 misses ran from cand_ready into the candidate output registers.
Table 1 gives the worst one as sign-off timed it.

.. list-table:: Table 1. cand_ready to cand_data[50] at sign-off (slow corner, ns)
   :header-rows: 1

   * - Part
     - Time
   * - Port reference (register clock at the mean arrival, late derate)
     - 1.961
   * - Input delay of the budget
     - 3.530
   * - Port wire, input buffer and four gates
     - 0.770
   * - ``_082531_`` (sg13g2_inv_2, 217 fF, six loads)
     - 0.491
   * - ``rebuffer30773`` (sg13g2_inv_2, 191 fF, six loads)
     - 0.892
   * - Four gates into D
     - 1.015
   * - Capture clock at the register (early derate)
     - 1.696
   * - Uncertainty and setup time
     - 0.580

Two causes stand out. The capture registers' clock arrived 0.265 ns
before the port reference as sign-off derates it, so the budget lost
that much against the plan's estimate. And two small inverters drive
about 200 fF each across the output stage; their delays grew from the
router's estimates to the extracted wires after the last setup repair,
which had run at global route.

3. Decision
===========

Two changes went into the next run (grade_04): the candidate output
registers take a later clock, within sign-off's window for port
registers, and the routed layout's repair stage repairs setup on its
extracted wires before it repairs hold, so that such drivers are sized
on the wires that sign-off sees.
