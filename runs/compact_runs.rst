.. ====================================================================
.. compact_runs.rst
.. Floorplan, placement, global route and routed runs of the compact
.. derivative
.. ====================================================================

=======================================================
Runs compact_01 to compact_09: the compact derivative
=======================================================

The compact derivative is release 1.1's design (release 1.0's RTL with
eco/care_mask.patch applied to a copy) at the standard grade, laid out
again in an outline of at most 3,536,000 um2 (90% of release 1.1's die).
Each run below changed the flow variant (compact/compact.mk,
flow/config_compact.mk) and was judged at placement or global route
before the next; the figures come from the flow's logs of each run,
from make compact-check, make compact-classes (flow/class_slack.tcl,
slow corner) and make compact-congestion or make compact-grt (overflow
by layer). Runs that tried two settings side by side ran the second
under another variant name (make COMPACT=compact_b or compact_c) with
the setting on the command line. The layouts and sign-off runs were
made in the working build; the commit of each settings file is named.

1. Outline and the first floorplan (compact_01)
===============================================

Synthesis of the patched copy at 7.843 ns in build/compact/synth gave
82,942 standard cells (9,426 flops); with every flop counted as a scan
flop, 1,336,598 um2 of cells and 1,017,697 um2 of macros. The outline
is 2504.64 x 1409.94 um (3,531,392 um2, 89.9% of release 1.1's
3,929,029 um2): as wide as release 1.1, so that the south pins keep
their places, and 365 rows high, the most that stays under the goal.
The core is 2473.92 x 1379.70 um; the starting utilization is 0.690 and
the aspect ratio 1.776, both the derivative's own figures
(flow/compact_floorplan.tcl reports them and stops if the utilization
is not the stated one).

The floorplan script's west column did not fit with the pixel under
test's logic over the west pair. The derivative puts that logic beside
the pair instead, east of it, where the pixel under test leaves for the
compare stage; the region map moves a channel east of that box and the
sorters take the room under the map's pin line (CE_TAP4_BESIDE). The
bands and regions are sized at 0.70, the placer's density. The band
report of the final floorplan (compact_09, which kept these sizes):

.. code-block:: text

   Bands
     band              cells um2  height um
     north                495386      300.0
     under the pair       131768      192.0
     beside the pair        51981      244.3  (304.0 um wide, east of the pair)
     south                394988      239.2
     sorters              111512
     back end             123049
     fabric                99141
     density 0.70, other units 122 um2 shared out, 500.7 um between the bands

Tie cells: release 1.0's placed DEF holds 3,519 tie cells (1,935
tie-high, 1,584 tie-low), not the plan's 10,700. Sharing them at a
fanout of at most 8 could save at most about 3,080 cells and 22,000 um2,
about 1% of the standard-cell room; the derivative does not share them.

In compact_01 (first placement), make compact-check failed two items:
tap 4's region held 79% of its cells within 20 um (segment 4's read
data registers and the gates at its pins stand over the pair, outside
the box east of it), and the fabric's two chains averaged 42 and 38 um
a link, over the 40 um target. 94,957 cells were placed. Global route on
the placement: 57 overflowing edges (Metal2 33, Metal4 7, TopMetal1
17). Worst setup slack by class, placed, ideal clocks: cand_ready
+1.085, banks +0.500, region map read +0.533, reset recovery +0.251,
pix_in_* +0.781 ns.

2. Runs and decisions
=====================

.. list-table:: Table 1. Runs of the derivative (overflowing edges by layer: M2, M4, TM1, others)
   :header-rows: 1
   :widths: 10 38 26 26

   * - Run
     - Change
     - Overflow
     - Result and decision
   * - compact_02
     - tap 4's region reaches west over the pair; fabric chains in
       40 um strips
     - at placement 154 (M2 86, M4 7, TM1 60, M3 1)
     - every placed-design item passes (95,129 cells; fabric chains 36
       and 29 um). 90 of the 154 edges are vertical at the east edge,
       x 2400 to 2504 um, where the FIFO pair stood flush with the core
       and left only the 15 um core margin for the nets between the
       south pins and the logic north of the pair.
   * - compact_03
     - FIFO pair 40 um off the east edge; tap 4's box from the region
       map's pin line up to the north band
     - at placement 31 (M2 20, M4 2, TM1 9); global route after the
       tree 53 (M2 35, M4 2, TM1 15, M3 1)
     - slack: placed +0.533, after the tree +0.343, global route
       +0.425 ns (region map read worst). The cand_data nets were on
       most overflowing edges: the placer had drawn the 64 output
       registers and their port buffers 250 to 600 um north of their
       pins along the east edge.
   * - compact_04
     - every candidate FIFO cell in a region over the FIFO channel
     - global route 3,893 (M2 633, M3 1,597, M4 360, M5 514, TM1 789);
       the router stopped (GRT-0116)
     - the region's 1,422 cells crowded the channel's west mouth;
       rejected.
   * - compact_05
     - the candidate output registers alone in the whole channel; with
       the pair 40 um off the edge, and flush (compact_c)
     - global route 75 (M2 53, M4 9, TM1 13); flush: 96 (M2 55, M4 5,
       TM1 36)
     - the east end of the channel overflowed; the channel, 80 um
       between the pins' halos, was too low for the registers, the
       pins' ends and the pair's read data.
   * - compact_06
     - channel 120 um between the halos; region over the whole channel,
       then sized for its cells at the east end (x 2431.9 to 2489.3 um);
       without the region (compact_b)
     - whole channel: placement stopped (GPL-0301, 103.8% of the rows
       outside the regions); sized region 33 (M2 28, TM1 5); without
       it 52 (M2 35, M4 6, TM1 10, M5 1)
     - regions are closed to other cells, so the region is sized for
       its 129 cells. Slack after the tree +0.372, global route +0.291
       ns. The rest overflowed vertically along the east edge.
   * - compact_07
     - pair 60 um off the edge (compact_b), and 80 um (compact_c)
     - 60 um: 33 (M2 19, M4 4, TM1 10); 80 um: 6 (TM1 6)
     - 80 um taken: no overflow along the edge. The six edges lie on
       TopMetal1 at x 2050 to 2100, y 750 to 800 um, over the FIFO
       pair's lower macro, on one clock net and one other net.
   * - compact_08
     - the settings of compact_07 at 80 um, to GDS
     - at placement 0; global route 6 (TM1 6)
     - routed with 0 antenna violations; repair: setup +0.333, hold
       +0.046 to +0.088 ns. Routed sign-off subset PASS (setup +0.268,
       hold +0.030 ns). make compact-check failed chains: the fabric's
       chains averaged 42 and 31 um in 40 um strips.
   * - compact_09
     - fabric chains in 80 um strips (commit 8bef95f)
     - global route 6 (TM1 6)
     - every placed-design item passes (fabric chains 35 and 36 um);
       routed with 0 antenna violations; repair: setup +0.395, hold
       +0.033 to +0.084 ns. This is the derivative's layout.

Detailed routing started with 6 overflowing edges of global route on
TopMetal1 (compact_08 and compact_09), not with none: the router
finished with no violation. Three settings of the FIFO pair's edge gap
(0, 40, 60 um) and the region variants above were tried first.

The global route log of compact_09 (read again for release 1.3) shows
where the six stand and what was left when detailed routing began. The
six edges lie in two TopMetal1 columns over the FIFO pair, at x 1886
to 1894 um (y 886 to 914 um; nets net20230 and
u_candidate_fifo.read_data[9]) and at x 2131 to 2138 um (y 432 to 446
um; nets net22302 and net25220). Over a macro TopMetal1 is the only
vertical layer, and beside a supply strap a gcell keeps one track
after the 0.10 adjustment; two nets asked for it. The router reports
that every such edge still had a free track. After the repairs at
global route (953 buffers for slew and capacitance, 242 hold buffers),
the guide handed to detailed routing had one edge over its adjusted
capacity, by one track with tracks free: a vertical edge at x 2434 to
2441 um, y 569 to 576 um, in the FIFO pair's channel just south of the
cand_* pins (capacity 24, usage 25).

One trial aimed at these edges (compact_10): global route alone on
compact_09's tree database (make compact-congestion CLASS_STAGE=4_cts,
without the stage's repairs), with TopMetal1's adjustment changed.

.. list-table:: Table 1a. Global route of compact_09's tree database by TopMetal1 adjustment
   :header-rows: 1

   * - TopMetal1 adjustment
     - TopMetal1 resources (tracks)
     - Overflowing edges
   * - 0.10 (routing.tcl)
     - 58,111 of 95,266
     - 4 (Metal3 1, TopMetal1 3)
   * - 0.05
     - 58,305 of 95,266
     - 4 (Metal3 1, TopMetal1 3)
   * - 0
     - 95,266 of 95,266
     - 0

At 0.05 the same edges overflow: the 39% of TopMetal1 that is taken
lies under the supply straps and macros, not in the adjustment. At 0
the router counted every TopMetal1 track as free, straps included, so
its zero is not a figure that detailed routing could keep; the trial
is not taken. The edges stay an open item: the cause is two nets
crossing a FIFO macro beside a strap, and the remedy left untried is
to keep those nets' drivers off the macro's shadow.

3. Worst setup slack by class (compact_09)
==========================================

.. list-table:: Table 2. Worst setup slack by class at the slow corner (ns)
   :header-rows: 1

   * - Class
     - route_08 (release 1.0)
     - Placed, ideal clocks
     - After the tree
     - Global route
   * - cand_ready into the FIFO output registers
     - +0.228
     - +0.886
     - +0.954
     - +1.003
   * - Interpolator banks
     - +0.287
     - +0.655
     - +0.890
     - +0.511
   * - Region map SRAM read
     - +0.507
     - +0.533
     - +0.363
     - +0.395
   * - Reset recovery
     - n/a
     - +2.126
     - +1.843
     - +1.101
   * - pix_in_* inputs
     - n/a
     - +0.849
     - +0.778
     - +1.147

compact_08's databases gave +0.651, +0.546, +0.533, +0.609 and +0.958
ns placed, and +0.454, +0.278, +0.367, +2.144 and +1.011 ns at global
route, in the same order. Global route on compact_09's placement: no
overflowing edge; after the tree, 6 on TopMetal1 (Table 1).

4. Layout
=========

.. image:: compact_09.png

The routed layout (flow/layout_picture.py on the routed DEF): segment
rows along the north and south edges, segments 4 and 5 back to back at
the west edge, the region map east of the pixel under test's logic, the
FIFO pair 80 um off the east edge with the cand_* pins between them.
Placement by unit and the congestion map of the routed layout (make
pictures-routed with PICTURE_RUN=compact_09):

.. image:: compact_09_units.png

.. image:: compact_09_congestion.png

The candidate packer and FIFO logic fill the strip east of the north
row and part of the 80 um channel along the east edge.

5. Sign-off of compact_09
=========================

The whole sign-off run on compact_09's layout (working build of commit
8bef95f, signoff run signoff/compare_engine_compact.toml -j 4) passed
31 checks and failed record alone, since runs/signoff.csv had no row
for the derivative; levels and faults did not apply. A run with
--record followed (section 6). Excerpts of its figures:

.. code-block:: text

   setup_slack_ns=0.3862 (u_region_map.u_ram.u_macro/A_DOUT[1] to u_region_map.read_data[1])
   hold_slack_ns=0.057889 (fast corner, func and shift)
   power_mw=62.433 (typical corner, the bench's workload)
   ir_drop_pct=0.2996 (3.6 mV, VDD); 0.2475 % (2.97 mV, VSS)
   die_area_um2=3531392 die_width_um=2504.64 die_height_um=1409.94
   placed_cells=98493 cell_area_um2=1476865 utilisation_pct=73.08
   router_violations=0 drc_violations=0 (extra rules and density not run)
   mutants 28 of 30 (93.3%), control 20 of 20; lines 99.42%, branches 99.31%
   bench: 4 pixels per cycle, latency 15 cycles, spread 0
   clock_skew_ns=0.2506 port_skew_ns=0.1413 clock_slew_ps=70.4

The project's own checks on the same layout: make compact-check (every
item passes), make compact-check-negative (a stated 1.6:1 fails the die
item), make compact-check-clocks, make compact-check-views (VIEWS
PASS), make compact-check-netlists (the memory set in both netlists,
the GDS and the views), make compact-scan-sim (all 16 chains shift),
make compact-x-sim and make compact-equiv (proved against the patched
RTL, scan_en held at 0). make check-release, check-release-1-1 and
check-release-1-2 found releases 1.0, 1.1 and 1.2 byte-identical after
the derivative's changes to the shared scripts.

6. Recorded sign-off of compact_09
==================================

signoff run signoff/compare_engine_compact.toml -j 12 --record on the
same working build (commit f4faad2) ended with:

.. code-block:: text

   SIGNOFF PASS compare_engine_compact: 31 passed; not applicable: levels, faults, record

Its figures equal section 5's and stand in runs/signoff.csv. make
compact-latency-table wrote runs/latency_by_pitch_compact.rst from its
bench logs: every one of the 20,514 timed records left 15 cycles after
the pixel four pitches ahead, spread 0. This is not release 1.3, which
needs make signoff on a clean checkout and a --release run.
