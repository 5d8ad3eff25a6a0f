.. ====================================================================
.. memory_plan.rst
.. Memory plan of the compare engine
.. ====================================================================

=====================
Memory plan
=====================

1. Macros
=========

The compare engine holds 11 SRAM macros of the new memory release. The
build takes only the three macro types below from the kit, so an instance
of the withdrawn two-port 512x32 or 1024x32 macro fails to link. Table 1
gives each instance with its shape, contents and bits used. Sizes are
those of the kit's LEF views.

.. list-table:: Table 1. Macros
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Area (mm2)
     - Contents
     - Bits used
   * - g_segment[1..8].u_segment.u_ram
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 0.0932 each
     - Two 32-bit pixel words per entry, a line-segment delay of 16 to 510
       words
     - 64 x 256 (pointers cycle through every entry at every delay)
   * - u_region_map.u_ram
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 0.0797
     - Four 8-bit thresholds per entry, position 4e + i in byte i
     - 32 x up to 510 (cells of up to 2040 positions)
   * - u_candidate_fifo.u_ram_low
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 0.0963
     - Candidate record bits 31 to 0
     - 32 x 256
   * - u_candidate_fifo.u_ram_high
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 0.0963
     - Candidate record bits 63 to 32
     - 32 x 256

The macros cover 1.018 mm2 in all.

Every macro has its pins on the bottom edge of its master, so R0 faces
its pins south and MX faces them north. Table 2 gives the placement of
each instance in the routed layout, with the lower left corner in die
coordinates (the die is 2504.64 x 1568.70 um).

.. list-table:: Table 2. Placement
   :header-rows: 1

   * - Instance
     - Corner (um)
     - Orientation
     - Pins face
   * - Segments 1, 2, 3
     - (15.78, 1432.62), (802.98, 1432.62), (1590.18, 1432.62)
     - R0
     - South, the north band
   * - Segment 4
     - (15.78, 799.18)
     - MX
     - North, tap 4 over the west pair
   * - Segment 5
     - (15.78, 680.40)
     - R0
     - South, tap 5 under the west pair
   * - Segments 6, 7, 8
     - (15.78, 15.12), (802.98, 15.12), (1590.18, 15.12)
     - MX
     - North, the south band
   * - Region map
     - (830.34, 865.62)
     - R0
     - South, the compare stage
   * - FIFO high half
     - (1786.16, 536.76)
     - MX
     - North, into the 161.6 um channel
   * - FIFO low half
     - (1786.16, 835.38)
     - R0
     - South, into the same channel

2. Use
======

Each macro sits behind a wrapper that ties its BIST inputs inactive, its
bit mask to all ones and its delay pins to 1. Every read data pin goes
straight into a capture register. The segment macros are written and
read on alternate cycles. The region map is written and read over AHB
only while the engine is idle, and is read one entry per output group
during a run. The FIFO writes on port A and reads on port B, and never
reads and writes one entry in the same cycle.

Read access at the slow corner is 5.2 ns for the segment and FIFO macros
and 6.4 ns for the region map. These figures are read from the kit's
Liberty views of the macros (slow, 1.08 V, 125 C), not measured.

3. Clock offsets
================

The macro clock pins are design values of each layout, given as their
offset from the mean late arrival at the registers of clk_pix (slow
corner, placement estimates, make check-clocks and its grade-*
counterpart). A negative offset reaches the macro ahead of the
registers. Table 3 gives them by release.

.. list-table:: Table 3. SRAM clock offsets (ns)
   :header-rows: 1

   * - Macro clock pins
     - Releases 1.0 and 1.1 (run route_08)
     - Speed grade 140 MHz (run grade_05)
     - Stated window
   * - Region map, A_CLK
     - -0.052
     - -0.404
     - Standard grade: -0.25 to +0.25; speed grade: -0.55 to -0.25
   * - Segments 1 to 8, A_CLK
     - -0.044 to +0.010
     - -0.056 to +0.006
     - -0.25 to +0.25
   * - FIFO halves, A_CLK and B_CLK
     - -0.023 to -0.009
     - -0.050 to -0.002
     - -0.25 to +0.25

In the speed grade the region map's clock pin leaves the tree through a
buffer of its own, driven from the tree level whose arrival comes
nearest to 0.40 ns ahead of the registers' mean, so that its read
(6.74 ns at sign-off's slow corner with the late derate, run route_08)
fits the 7.142 ns period (specification, section 11). The earlier
clock adds as much to the hold margin at the macro's inputs and takes
it from the registers that capture its read data, which keep positive
hold at the fast corner at sign-off (run grade_05). The other macros
stay on the common tree.

4. Compact derivative
=====================

The compact derivative (release 1.3) holds the same 11 macros with the
same masters and contents in a floorplan of its own (flow/macros.tcl
with the derivative's settings). Table 4 gives each macro's lower left
corner and orientation as the derivative's floorplan placed them (run
compact_09). R0 faces the pins down, MX up.

.. list-table:: Table 4. Macro places of the compact derivative (um)
   :header-rows: 1

   * - Macro
     - x, y
     - Orientation
   * - Segments 1, 2, 3 (north row)
     - 15.78, 802.98 and 1590.18; y 1273.86
     - R0
   * - Segments 6, 7, 8 (south row)
     - 15.78, 802.98 and 1590.18; y 15.12
     - MX
   * - Segment 5 (west pair, lower)
     - 15.78, 646.38
     - R0
   * - Segment 4 (west pair, upper)
     - 15.78, 765.16
     - MX
   * - Region map
     - 1144.26, 729.54
     - R0
   * - FIFO, high half
     - 1706.48, 438.48
     - MX
   * - FIFO, low half
     - 1706.48, 778.68
     - R0

The rows and the west pair stand as in releases 1.0 and 1.1, lower. The
region map stands east of the pixel under test's logic instead of
beside the pair, and the FIFO pair stands 80 um off the east core edge
with 120 um between its pins' halos. Every SRAM clock pin is on the
common tree, within -0.056 to +0.023 ns of the registers' mean late
arrival (make compact-check-clocks on run compact_09; stated window
-0.25 to +0.25 ns).
