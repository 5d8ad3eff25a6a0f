.. ====================================================================
.. grade_04.rst
.. Later clock at the candidate output registers, setup repair after routing
.. ====================================================================

====================================================================
Run grade_04: later clock at the output registers, repair after routing
====================================================================

1. Change from grade_03
=======================

- flow/clock_branches.tcl gives the 65 registers
  ``u_candidate_fifo.cand_data*`` and ``cand_valid`` (16 leaf nets) one
  buffer of the tree's kind on each leaf net, and a second in series
  while their mean arrival stays short of 0.15 ns after the registers'
  mean. Two rounds took them from 1.951 to 2.218 ns, an offset of
  +0.252 ns.
- The routed layout's repair stage repairs setup to 0.05 ns on its
  extracted wires before the hold repair.

2. Results
==========

The flow's own timing read -0.039 ns setup before the repair stage and
+0.050 ns after it, with +0.090 ns hold, and the router ended with no
violation. Sign-off's slack check moved the worst path from cand_ready
to the banks::

    fail setup/func/slow_1p08V_125C: -0.034892 ns (at least 0),
      g_aligner[5].g_reference.u_aligner.g_stage[0].held[35]$_DFF_P_/Q to
      g_bank[4].u_bank.pair_sum[3][0][18]$_DFF_P_/D;
      7 of 19660 endpoints miss, by 0.1675 ns in all

The five worst misses were bank paths from aligner and coefficient
registers (worst -0.035, -0.033, -0.030, -0.028, -0.024 ns). The worst
one holds a sg13g2_nand2_1 and a sg13g2_inv_1 that drive 37 and 46 fF
in 0.41 and 0.44 ns. Sign-off times the slow corner with the maximum RC
of the kit's rules, about 11% above nominal, while the repair stage
extracts at nominal, so its 0.05 ns margin was too small on wire-heavy
paths. cand_ready met.

The project's clock check failed::

    FAIL clk_pix  insertion 1.715 to 2.254 ns (at most 2.50),
      skew 0.539 ns (at most 0.50), 8601 registers

The second buffer in series put the output registers 0.54 ns after the
earliest registers.

3. Decision
===========

The next run (grade_05) keeps one buffer on each leaf net (target
+0.10 ns, reached at +0.126 ns in one round) and repairs setup to
0.15 ns after routing, which covers the difference between nominal and
maximum RC on the paths of this run.
