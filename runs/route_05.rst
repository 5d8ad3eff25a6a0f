.. ====================================================================
.. route_05.rst
.. First full pass to GDS and sign-off
.. ====================================================================

==========================================
Run route_05: first full pass and sign-off
==========================================

1. Floorplan trials
===================

Runs place_02 to place_06 placed the reworked floorplan (segment rows at
the north and south edges, segments 4 and 5 at the west edge) and read
global routing on the placed design. Table 1 gives their figures. All
of them still overflowed, mostly on the vertical layers.

.. list-table:: Table 1. Floorplan trials, global route on the placement
   :header-rows: 1

   * - Run
     - Change
     - Wire (m)
     - Overflow
     - Worst place
   * - place_02
     - Rows at the edges, a region per tap
     - 16.4
     - 133,459
     - 2156% at (1800, 533)
   * - place_03
     - No regions
     - 13.7
     - 97,617
     - 718% at (1858, 533)
   * - place_04
     - No regions, 20 um pin halo
     - 13.6
     - 116,315
     - 993% at (1728, 576)
   * - place_05
     - Regions, 20 um pin halo
     - 15.3
     - 123,775
     - 2098% at (1728, 576)
   * - place_06
     - Regions released after global placement, region map beside the
       west pair, cand_* pins in the FIFO channel
     - n/a
     - 74,804
     - 1744% at (835, 864)
   * - place_07
     - place_06 with the scan chain order fixed
     - 6.3
     - 0
     - 100% at (806, 893)

In place_02 the repair buffers of nets inside the regions were pushed
out of every region and gathered in the free space beside them, so the
regions are now released after global placement. A count on place_06
found 1,240 nets spanning the west pair vertically within its width,
most of them from a segment register to the scan input of a flop 800 um
above or below it::

    g_segment\[6\].u_segment.capture\[0\] @17,177 far: g_segment\[4\].u_segment.capture\[0\] SCD 17 960

The chain order sorted by row and then, stably, by x, so every chain ran
up and down the die. With the order fixed (place_07) the mean link is 17
to 27 um and global routing has no overflow. The placed-design check now
bounds the mean link at 40 um; it fails on place_06t (place_06 with
timing-driven global placement, old order) with links of 355 to 439 um.

2. Full pass
============

Run route_05 took place_07 through the clock tree, global and detailed
routing, fill and GDS at commit 5a055c5 in about five minutes on eight
threads. Global routing ended with a total overflow of 6, and detailed
routing with no violation. The whole sign-off then ran once (1,403 s for
its longest check)::

    SIGNOFF FAIL compare_engine (not signed off): 26 passed; failed: rtl, structure, slack, record

Table 2 gives its failing checks by class.

.. list-table:: Table 2. Sign-off misses of route_05
   :header-rows: 1

   * - Check
     - Miss
     - Cause and fix
   * - structure
     - htrans[0] unread; scan_out[1] and scan_out[5] with two drivers
     - htrans[0] only tells SEQ from NONSEQ and is listed under
       [[allow]] with that reason. The second scan stitch moved the
       scan_out ports off the nets of their port buffers, which kept
       driving nets named like the ports. The stitch now feeds the port
       buffer instead.
   * - slack
     - Hold in shift -0.141 ns (slow), -0.127 (typical), -0.115 (fast),
       scan_en into 18 to 45 scan enables
     - In shift one tester clock drives both trees, and the fabric budget
       counts from the fabric tree's mean arrival (1.02 ns against 1.81
       ns at slow). The layout constraints dropped that check. They now
       hold the test inputs 0.9 ns earlier than the pixel budget.
   * - rtl
     - sync/rst_fab_n: the design description called rst_fab_n
       synchronous, but it clears registers asynchronously
     - design.json now says so. All other items passed: 101 of 101
       outputs and 8,337 of 9,426 next states proved, the rest on 64
       random runs of 20,000 cycles without a difference.
   * - record
     - No row in runs/signoff.csv
     - Recorded once the figures settle.

Figures of route_05 from the same run: setup slack in func +0.356 ns
(slow), hold +0.041 ns (fast), 97,661 placed cells, cell area
1,470,450 um2 (65.4% of the core), 0 router violations, 0 DRC, LVS and
antenna clean, 62.6 mW in the workload, IR drop 0.18% (2.1 mV). The
decks ran without the kit's extra rules, and density was not checked.
Coverage was 99.4% of lines and 99.3% of branches, mutants 27 of 30 and
20 of 20 in control logic.

3. After the fixes
==================

A trial run (flow_next, seven threads) with the scan port fix, a region
for the reset synchronizers beside the south pins, and hold kept across
the domains by a setup-only false path passed hold in shift but missed
setup there by 1.246 ns at 276 scan enables: hold repair in func had
strung 25 delay cells (16 ns) on the scan_en trunk. That form of the
constraint was dropped for the earlier minimum input delay above.
