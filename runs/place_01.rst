.. ====================================================================
.. place_01.rst
.. First placement of the full design
.. ====================================================================

=========================================
Run place_01: first full placement
=========================================

1. Result
=========

The design was synthesized at TAPS = 4 and placed on the floorplan of
the plan (two rows of back-to-back segment pairs at the west, the east
column with the region map over the FIFO pair, bank regions beside
their segments). Placement met timing at the slow corner, and every
floorplan and scan target of the placed-design check held.

Table 1 gives the figures.

==============================  ==============================
Figure                          Value
==============================  ==============================
Synthesized cells               82,836 (79,921 without buffers)
Flip-flops                      9,426
Placed standard cells           106,055
Macros                          11
Die                             2504.6 x 1568.7 um, 3.93 mm2
Aspect                          1.597
Utilization after repair        68.4% (floorplan 62%)
Setup WNS, slow corner          +0.049 ns
Hold WNS, fast corner           +0.015 ns (ideal clocks)
Scan chains                     16 (14 on clk_pix, 2 on clk_fab)
==============================  ==============================

Lines from the placement repair log::

    final |  0 | 16108 | 0 | 0 | 136 | +2.2% | 0.049 | 0.0 | 0 | g_bank\[3\].u_bank.pair_sum\[0\]\[1\]\[18\]$_DFF_P_/D

Lines from the placed-design check (make check)::

    PASS utilization   0.684 of the core (floorplan 0.62, repair adds at most 0.10)
    PASS die           2504.6 x 1568.7 um, aspect 1.597, 3.929 mm2
    PASS regions       bank_tap0 7692 0.688, bank_tap1 7949 0.712, bank_tap2 7780 0.692,
                       sorters 5563 0.658, bank_tap3 7728 0.693, bank_tap5 7627 0.691,
                       bank_tap6 7733 0.697, bank_tap7 7780 0.703, bank_tap8 7850 0.703
    PASS chains        9426 scan flops, 0 outside a chain, 0 other flops

2. Kernel length
================

The placed count at TAPS = 4 is 106,055 standard cells, 1% over the
planned 105,000 (fill, tap and decap cells aside; the kit needs no tap
cells and none are placed before routing). The trial synthesis of one
bank (run interpolator_trial) gives 25,300 synthesized bank cells at
TAPS = 2 and 77,000 at TAPS = 6 against 51,000 at TAPS = 4. Scaled by
the placed-to-synthesized ratio of this run (1.28), TAPS = 2 would place
about 73,000 cells and TAPS = 6 about 139,000, so TAPS = 4 is the value
nearest 105,000, as the plan's sizing rule asks. No value was judged on
its synthesized count alone.

3. Region densities
===================

The band heights and the east column were sized from synthesized area,
and the bank regions start between 0.69 and 0.71 and the sorter region
at 0.66, so every region starts near the same density.

4. Not checked
==============

No clock tree, routing, parasitics or sign-off timing belong to this
run. Hold is at ideal clocks. The SRAM timing rests on the kit's
Liberty views at the slow and fast corners.
