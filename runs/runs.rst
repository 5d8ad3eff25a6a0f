.. ====================================================================
.. runs.rst
.. Table of layout runs
.. ====================================================================

=================
Layout runs
=================

Table 1 lists every layout run that decided something. Slack is in ns
at the slow corner (setup) and the fast corner (hold), from the flow's
own reports unless marked as sign-off's. Overflow is the global router's total congestion count.
Area is the standard-cell area reported by the flow.

.. list-table:: Table 1. Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place_01
     - 62438e9
     - Placement
     - +0.049
     - 0.0
     - +0.015
     - n/a
     - n/a
     - 2,607,085 (68%)
     - place_01.rst
   * - route_01
     - 62438e9
     - Global route, failed
     - -2.53 (after CTS)
     - n/a
     - +0.06
     - 235,462
     - n/a
     - 2,633,956 (69%)
     - route_01.rst
   * - route_02
     - 62438e9 with layer reductions lowered
     - Global route, failed
     - -1.40 (after CTS)
     - n/a
     - +0.07
     - 153,171
     - n/a
     - 2,633,956 (69%)
     - route_01.rst
   * - route_03
     - 62438e9 with a trial floorplan (not landed)
     - Global route, failed
     - -2.52 (after CTS)
     - n/a
     - -3.11
     - see route_01.rst
     - n/a
     - n/a
     - route_01.rst
   * - route_04
     - 62438e9 with chains stitched again after the final global placement (not landed)
     - Global route, failed
     - -0.30 (after CTS)
     - n/a
     - +0.10
     - 193,976
     - n/a
     - n/a
     - route_01.rst
   * - place_02 to place_06t
     - trials of the reworked floorplan before 6a6f38c
     - Placement and global route of the placement
     - n/a
     - n/a
     - n/a
     - 74,804 to 133,459
     - n/a
     - n/a
     - route_05.rst
   * - place_07
     - 6a6f38c
     - Placement and global route of the placement
     - +0.533
     - 0.0
     - +0.018
     - 0
     - n/a
     - n/a
     - route_05.rst
   * - route_05
     - 5a055c5
     - GDS, whole sign-off (FAIL: rtl, structure, slack, record)
     - +0.356 (sign-off)
     - 0.0
     - -0.141 (shift, sign-off)
     - 6
     - 0
     - 1,470,450 (65.4%)
     - route_05.rst
   * - route_06
     - 8888b07
     - GDS, whole sign-off (PASS)
     - +0.420 (sign-off)
     - 0.0
     - +0.044 (sign-off)
     - 7
     - 0
     - 1,476,415 (65.5%)
     - route_06.rst
   * - route_07
     - 6a0aab5
     - GDS, whole sign-off (PASS)
     - +0.276 (sign-off)
     - 0.0
     - +0.028 (sign-off)
     - 2
     - 0
     - 1,477,865 (65.6%)
     - route_07.rst
   * - route_08
     - 72b04c5
     - GDS, whole sign-off from a clean checkout (PASS)
     - +0.228 (sign-off)
     - 0.0
     - +0.072 (sign-off)
     - 20
     - 0
     - 1,487,100 (65.8%)
     - route_08.rst
   * - release_1_0
     - 72d4620
     - GDS, release sign-off from a clean checkout (PASS)
     - +0.228 (sign-off)
     - 0.0
     - +0.072 (sign-off)
     - 20
     - 0
     - 1,487,100 (65.8%)
     - release_1_0.rst
   * - eco_01
     - 4b8ad6d
     - ECO of release 1.1 on the release 1.0 layout, whole sign-off (PASS)
     - +0.228 (sign-off)
     - 0.0
     - +0.072 (sign-off)
     - 0 (incremental)
     - 0
     - 1,487,330 (65.8%)
     - eco_01.rst
   * - release_1_1
     - 1142349
     - ECO of release 1.1, make signoff and release sign-off from a clean checkout (PASS)
     - +0.228 (sign-off)
     - 0.0
     - +0.072 (sign-off)
     - 0 (incremental)
     - 0
     - 1,487,330 (65.8%)
     - release_1_1.rst
   * - grade_01
     - before 910fa2f (its flow without the three closure changes)
     - Global route of the speed grade (7.142 ns)
     - -0.229 after the tree, -0.205 at global route (flow)
     - -6.148 after the tree
     - +0.10
     - not kept
     - n/a
     - n/a
     - grade_01.rst
   * - grade_02
     - before 910fa2f (with the early clock branch)
     - Global route
     - +0.004 (flow, global route)
     - 0.0
     - +0.10
     - 24
     - n/a
     - n/a
     - grade_02.rst
   * - grade_03
     - before 910fa2f (grade_02 routed)
     - Detailed route, sign-off slack check failed
     - -0.401 (sign-off)
     - -2.86 (sign-off)
     - +0.093 (flow)
     - 24
     - not read
     - n/a
     - grade_03.rst
   * - grade_04
     - before 910fa2f (late clock in two rounds, setup repair to 0.05)
     - Detailed route, sign-off slack and own clock check failed
     - -0.035 (sign-off)
     - -0.168 (sign-off)
     - +0.090 (flow)
     - n/a
     - 0 (router)
     - n/a
     - grade_04.rst
   * - grade_05
     - 910fa2f (working build of 2c061c9)
     - GDS, whole sign-off of the speed grade (PASS with --record)
     - +0.075 (sign-off)
     - 0.0
     - +0.071 (sign-off)
     - 22
     - 0
     - 1,482,082 (65.7%)
     - grade_05.rst
   * - release_1_2
     - 76abc5c
     - Speed grade, make signoff and release sign-off from a clean checkout (PASS)
     - +0.075 (sign-off)
     - 0.0
     - +0.071 (sign-off)
     - 22
     - 0
     - 1,482,082 (65.7%)
     - release_1_2.rst
   * - compact_01
     - working build before 2260a8d
     - Placement; placed-design check failed (regions, chains)
     - +0.251 (flow, placed)
     - 0.0
     - n/a
     - 57 (on the placement)
     - n/a
     - n/a
     - compact_runs.rst
   * - compact_02
     - working build before 2260a8d
     - Placement; checks pass
     - +0.533 (flow, placed)
     - 0.0
     - n/a
     - 154 (on the placement)
     - n/a
     - n/a
     - compact_runs.rst
   * - compact_03
     - working build before 2260a8d
     - Global route
     - +0.425 (flow, global route)
     - 0.0
     - n/a
     - 53
     - n/a
     - n/a
     - compact_runs.rst
   * - compact_04
     - working build before 2260a8d
     - Global route, failed (GRT-0116)
     - n/a
     - n/a
     - n/a
     - 3,893
     - n/a
     - n/a
     - compact_runs.rst
   * - compact_05
     - working build before 2260a8d
     - Global route
     - n/a
     - n/a
     - n/a
     - 75 (96 flush)
     - n/a
     - n/a
     - compact_runs.rst
   * - compact_06
     - working build before 2260a8d
     - Global route
     - +0.291 (flow, global route)
     - 0.0
     - n/a
     - 33 (52 without region)
     - n/a
     - n/a
     - compact_runs.rst
   * - compact_07
     - working build before 2260a8d
     - Global route
     - n/a
     - n/a
     - n/a
     - 6 (33 at 60 um)
     - n/a
     - n/a
     - compact_runs.rst
   * - compact_08
     - working build of 2260a8d
     - GDS, routed sign-off subset PASS; chains check failed
     - +0.268 (sign-off)
     - 0.0
     - +0.030 (sign-off)
     - 6
     - 0 (router)
     - 1,475,100 (sign-off)
     - compact_runs.rst
   * - compact_09
     - working build of 8bef95f
     - GDS, every placed-design item passes
     - +0.395 (flow)
     - 0.0
     - +0.084 (flow)
     - 6
     - 0 (router)
     - see compact_runs.rst
     - compact_runs.rst
   * - compact_10
     - compact_09's tree database, trial adjustments of flow/congestion.tcl
     - Global route alone, TopMetal1 adjustment 0.05 and 0; not taken
     - n/a
     - n/a
     - n/a
     - 4 at 0.10 and 0.05; 0 at 0 (straps counted free)
     - n/a
     - n/a
     - compact_runs.rst
   * - release_1_3
     - 3229f77
     - Compact derivative, make signoff and release sign-off from a clean checkout (PASS)
     - +0.386 (sign-off)
     - 0.0
     - +0.058 (sign-off)
     - 6
     - 0
     - 1,476,865 (73.1%)
     - release_1_3.rst
   * - spare_01
     - d49b143 (pins in order along each side)
     - Spare-cell base: pin cells and 64 islands, to GDS; whole sign-off failed rebuilt (no views yet) and record
     - +0.484
     - 0.0
     - +0.098
     - 0
     - 0
     - n/a
     - spare_runs.rst
   * - spare_02
     - 0401efd
     - Spare-cell base, pins farthest from a free site placed first; to GDS, whole sign-off with --record (PASS)
     - +0.345 (sign-off)
     - 0.0
     - +0.078 (sign-off)
     - 5
     - 0
     - 1,495,924 (73.6%)
     - spare_runs.rst
   * - release_1_4
     - 7410655
     - Spare-cell base, make signoff, --record and release sign-off from a clean checkout (PASS)
     - +0.345 (sign-off)
     - 0.0
     - +0.078 (sign-off)
     - 5
     - 0
     - 1,495,924 (73.6%)
     - release_1_4.rst
   * - bad_pixel_01
     - bbe4cf0
     - Release 1.5, metal-only ECO on release 1.4's routed database: 53 spares from 22 islands, 147 nets routed on Metal1 to Metal4 with the rest held; whole sign-off with --record (PASS)
     - +0.341 (sign-off)
     - 0.0
     - +0.078 (sign-off)
     - 0 (ECO nets)
     - 0
     - 1,495,924 (73.6%)
     - bad_pixel_01.rst
   * - release_1_5
     - 6fe527c
     - Metal-only ECO, make signoff (1.0 to 1.4 on fb358f9, then signoff-bad on 6fe527c in the same clean build) and release sign-off (PASS)
     - +0.341 (sign-off)
     - 0.0
     - +0.078 (sign-off)
     - 0 (ECO nets)
     - 0
     - 1,495,924 (73.6%)
     - release_1_5.rst
   * - lp_none
     - d2bf14f
     - Release 1.6 trial: release 1.5's RTL in the respin's flow, to GDS; sign-off power 63.94 mW
     - +0.398
     - 0.0
     - +0.082
     - 3
     - 0
     - 1,497,590 (73.7%)
     - low_power_runs.rst
   * - lp_banks
     - d2bf14f
     - Release 1.6 trial: bank gates, group gates held open; sign-off power 35.54 mW
     - +0.288
     - 0.0
     - +0.095
     - 0
     - 0
     - 1,456,327 (72.5%)
     - low_power_runs.rst
   * - lp_gates
     - d2bf14f
     - Release 1.6 trial: the whole third patch, no power recovery; sign-off power 33.27 mW
     - +0.274
     - 0.0
     - +0.093
     - 10
     - 0
     - 1,463,341 (72.7%)
     - low_power_runs.rst
   * - low_power_01
     - 6d99cfb
     - Release 1.6 to GDS, power 33.22 mW; scan shift failed on 20 sdfrbp_2 flops from power recovery
     - +0.201
     - 0.0
     - +0.097
     - 10
     - 0
     - n/a
     - low_power_runs.rst
   * - low_power_02
     - ffd805f
     - Release 1.6 to GDS, every own check passed; whole sign-off failed goals on setup slack (+0.086 ns at sign-off) and the record
     - +0.211
     - 0.0
     - +0.096
     - 10
     - 0
     - n/a
     - low_power_runs.rst
   * - low_power_03
     - d2bf14f
     - Release 1.6 to GDS, power 33.22 mW, every own check passed; whole sign-off passed all but the record
     - +0.279 (sign-off)
     - 0.0
     - +0.089 (sign-off)
     - 10
     - 0
     - 1,454,206 (72.4%)
     - low_power_03.rst
   * - release_1_6
     - c628167
     - Low-power respin, make signoff of releases 1.0 to 1.6 from a clean checkout and release sign-off (PASS)
     - +0.279 (sign-off)
     - 0.0
     - +0.089 (sign-off)
     - 10
     - 0
     - 1,454,206 (72.4%)
     - release_1_6.rst
   * - handshake_01
     - 1457e7e
     - Release 1.7 to GDS, power 33.06 mW, every own check passed; whole sign-off passed all but the record
     - +0.306 (sign-off)
     - 0.0
     - +0.082 (sign-off)
     - 10
     - 0
     - 1,452,282 (72.4%)
     - handshake_01.rst
   * - release_1_7
     - 376bd15
     - Handshake mend, CI, make signoff-hs's checks and --record on a clean checkout, and release sign-off (PASS)
     - +0.306 (sign-off)
     - 0.0
     - +0.082 (sign-off)
     - 10
     - 0
     - 1,452,282 (72.4%)
     - release_1_7.rst
