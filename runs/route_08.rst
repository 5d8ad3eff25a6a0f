.. ====================================================================
.. route_08.rst
.. Clean-checkout sign-off of the released layout
.. ====================================================================

==================================================
Run route_08: sign-off from a clean checkout
==================================================

1. Change from route_07
=======================

Two changes went into the layout after route_07. The scan pins moved
from the west and east edges to the south gap, where the interface puts
them (design review, Table 5, C2). A first sign-off subset of that
layout then failed hold at the fast corner::

    fail hold/func/fast_1p32V_m40C: -0.034393 ns (at least 0),
      u_region_map.ram_addr[2]$_DFFE_PP_/Q to u_region_map.u_ram.u_macro/A_ADDR[2]

Hold repair at global route had left that path +0.132 ns on the layer
estimates, which gave its two buffers 0.30 ns of delay where extraction
gives 0.20 ns. Route_07 had the same single hold repair, before
detailed routing. A stage after detailed routing now extracts
the routed layout, repairs hold to 0.05 ns at both corners, and routes
again the 389 nets whose pins or cells changed (flow/eco_hold.tcl;
specification, section 10.1). In the flow's own timing it took hold
from -0.044 to +0.091 ns with setup unchanged at +0.264 ns, adding 202
buffers, and the router ended with 0 violations.

.. image:: route_08.png

2. Clean-checkout sign-off
==========================

main at commit 72b04c5 was cloned into a new folder with an empty build
folder, and ``make signoff`` ran once: synthesis to GDS, make check,
check-clocks, views, check-views, check-netlists, scan-sim, x-sim and
equiv, then the whole ``signoff run``. The routed DEF and netlist were
byte-identical to those of the working build of the same commit. Every
own script passed::

    PASS cells                  95112 standard cells placed, planned about 105000 (within 10%)
    PASS pin-sides              pix_in_* west over the west pair, cand_* east, others south east of the south row
    PASS clk_pix  insertion 1.726 to 2.075 ns (at most 2.50), skew 0.349 ns (at most 0.50)
    PASS clk_fab  insertion 1.054 to 1.218 ns (at most 2.50), skew 0.164 ns (at most 0.50)
    VIEWS PASS
    PASS .../6_final.gds: 8 RM_IHPSG13_1P_256x64_c2_bm_bist, 1 RM_IHPSG13_1P_512x32_c2_bm_bist, 2 RM_IHPSG13_2P_256x32_c2_bm_bist
    SCAN PASS
    XCHECK PASS
    equiv: PASS, .../6_final.v is equivalent to the RTL

The sign-off verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  bench        16 of 16 items passed, 36 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  antenna      1 of 1 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  crossings    12 of 12 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 203 s
    PASS  electrical   19 of 19 items passed, 205 s
    PASS  slack        42 of 42 items passed, 209 s
    PASS  corners      12 of 12 items passed, 211 s
    PASS  macros       15 of 15 items passed, 266 s
    PASS  clocks       16 of 16 items passed, 416 s
    PASS  exceptions   3 of 3 items passed, 417 s
    PASS  constrained  19 of 19 items passed, 436 s
    PASS  sdc          23 of 23 items passed, 443 s
    PASS  power        4 of 4 items passed, 664 s
    PASS  routing      6 of 6 items passed, 919 s
    PASS  lvs          12 of 12 items passed, 1059 s
    PASS  drc          3 of 3 items passed, 1098 s
    PASS  gatesim      24 of 24 items passed, 1120 s
    PASS  mutants      2 of 2 items passed, 1196 s
    PASS  rtl          7 of 7 items passed, 1275 s
    PASS  ir           2 of 2 items passed, 1333 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS compare_engine: 31 passed; not applicable: frozen, levels, faults

make latency-table wrote runs/latency_by_pitch.rst from this run's
bench logs: every one of the 20,396 timed records left 15 cycles after
the pixel four pitches ahead, at 17 pitches from 64 to 2040 pixels. It
was written at commit 27afad3, whose RTL, bench and cases equal those
of 72b04c5 (git diff between the two is empty there, and the script
checks the RTL and bench against the run's source hashes).

The record check held every main figure within 2% of runs/signoff.csv
(route_07's figures, a slack within 2% of the period), so the record was
not written again. Table 1 compares the two runs.

.. list-table:: Table 1. Sign-off figures
   :header-rows: 1

   * - Figure
     - route_07
     - route_08
   * - Setup slack (func, slow)
     - +0.276 ns
     - +0.228 ns
   * - Hold slack (worst mode and corner)
     - +0.028 ns
     - +0.072 ns (shift, fast); +0.085 ns in func
   * - Placed cells (before the tree, after routing)
     - 95,224, 98,862
     - 95,112, 99,492
   * - Cell area, share of the core
     - 1,477,865 um2, 65.6%
     - 1,487,100 um2, 65.8%
   * - Wire, vias
     - 4.93 m, 721,266
     - 4.91 m, 723,811
   * - Global route overflow, router violations, DRC
     - 2, 0, 0
     - 20, 0, 0
   * - Power in the workload, static IR drop
     - 63.5 mW, 0.20% (2.4 mV)
     - 63.9 mW, 0.20% (2.44 mV) on VDD, 0.17% on VSS
   * - Clock skew, latency, slew (sign-off)
     - 0.167 ns, 1.81 ns, 62 ps
     - 0.182 ns, 1.89 ns, 56 ps
   * - Mutants, coverage
     - 28 of 30, 20 of 20; 99.4%, 99.3%
     - 28 of 30, 20 of 20; 99.42%, 99.31%

The global route overflow of 20 (18 of it on TopMetal1) is the flow's
count before detailed routing, which ended with no violation.

3. Margins by class
===================

make timing-classes timed the run's own layout, Liberty views and
parasitics again, one mode and corner a session, and its worst figures
equal sign-off's in every session (setup +0.228 ns at func slow, hold
+0.085 ns at func fast, +0.216 ns at shift slow, +0.072 ns at shift
fast). The whole table, with every delay part, is runs/route_08_classes.rst.
Table 2 gives the worst setup path of each class in func at the slow
corner.

.. list-table:: Table 2. Worst setup by class, func, slow corner (ns)
   :header-rows: 1

   * - Class
     - Slack
     - Main parts of the path
     - What limits it, and what would be tried next
   * - cand_* inputs (cand_ready)
     - +0.228
     - 3.61 input delay with driver, 17 cells 3.17, wire 0.10
     - cand_ready fans out to the enables of the 64 output registers
       through a buffer tree. Next: a stronger tree from the pin, or
       the output registers placed closer to the east pins.
   * - Interpolator banks
     - +0.287
     - 0.51 clock to output, 28 cells 6.23, wire 0.04
     - The multiply-add kernel (g_aligner[8] to g_bank[7].pair_sum).
       Next: useful skew on the bank registers or a wider adder cell.
   * - Region map SRAM read
     - +0.507
     - 6.74 SRAM access, capture latency 0.17 earlier than launch
     - The macro's access time at a late macro clock. Next: the early
       clock branch for the map's clock pin (design review, C1).
   * - Reset recovery
     - +0.599
     - 0.36 clock to output, 35 buffers 6.20, wire 0.11
     - The pixel reset tree to u_tap_setup. Next: a larger buffer
       tree or a copy of the synchronizer near the far registers.
   * - pix_in_* inputs
     - +1.040
     - 5.28 input delay with driver, 2 cells 0.62
     - The 5.10 ns budget of the front end. Only wire remains.
   * - Other (crossing copy into clk_pix)
     - +1.078
     - 26 cells 5.56
     - u_config_sync.applied_coef load enable.
   * - h* inputs
     - +1.140
     - 5.03 input delay with driver, 20 cells 2.89
     - AHB address decode into hrdata, 1,100 um from the pins.
   * - Sorters
     - +1.259
     - 31 cells 5.43
     - Compare-exchange depth of one stage.
   * - pix_in_* output (pix_in_ready)
     - +1.342
     - 5.10 output delay, 0.44 clock to output, 4 cells 0.54
     - Output delay of the specification.
   * - run_* inputs
     - +1.428
     - 3.17 input delay with driver, 9 cells 2.30
     - Run start decode.
   * - Candidate FIFO SRAM read
     - +1.502
     - 5.59 SRAM access
     - Macro access time.
   * - Segment SRAM read
     - +1.636
     - 5.47 SRAM access
     - Macro access time.
   * - Scan shift (scan_out[4] in func)
     - +2.250
     - 3.1 output delay, 5 cells 1.63
     - Output budget of the other ports.
   * - h* outputs
     - +2.722
     - 5.0 output delay, 3 cells 1.39
     - Output delay of the specification.
   * - cand_* outputs
     - +2.990
     - 3.53 output delay, 2 cells 0.62
     - Output delay of the specification.
   * - run_* outputs
     - +3.429
     - 3.1 output delay, 2 cells 0.59
     - Output delay of the specification.
   * - Compare and packer
     - +3.475
     - 15 cells 3.23
     - Not limiting.
   * - Crossing bounds
     - +5.827
     - 3 cells 1.14 under the 7.843 ns bound
     - Not limiting.
   * - SRAM inputs
     - +5.819
     - 4 cells 0.88, negative setup of the macro pins
     - Not limiting for setup (see hold).
   * - Fabric side
     - +7.150
     - 7 cells 1.68 of 10 ns
     - Not limiting.

Table 3 gives the worst hold endpoints. The smallest margins are at a
port register and at SRAM input pins.

.. list-table:: Table 3. Smallest hold margins (ns)
   :header-rows: 1

   * - Mode, corner
     - Endpoint
     - Slack
     - Kind
   * - shift, fast
     - u_reset_pix...u_sync_reset.stage1 RESET_B from rst_pix_n (removal)
     - +0.072
     - Port register (tester reset, test_mode bypass)
   * - shift, fast
     - u_clear_pix...stage1 D from rst_pix_n
     - +0.080
     - Port register
   * - func, fast
     - g_segment[4]...u_macro/A_ADDR[7]
     - +0.085
     - SRAM input pin
   * - func, fast
     - g_segment[3]...u_macro/A_DIN[41]
     - +0.088
     - SRAM input pin
   * - func and shift, fast
     - g_bank[7]...SCD from scan_in[2]
     - +0.092
     - Port to scan input
   * - func, fast
     - u_pixel_input.entry_word[7] from pix_in_data[7]
     - +0.107
     - Port register
   * - shift, slow
     - g_segment[3]...u_macro/A_DIN[27]
     - +0.216
     - SRAM input pin

The flow's hold repair margins (0.1 ns at global route, 0.05 ns after
routing) were not raised: every hold slack at sign-off is now positive,
and the SRAM input figures lie 0.035 ns above the 0.05 ns margin. The
port figures depend on the chip's clock at the block's pins, so the
integration notes state them.

4. Placement and congestion
===========================

make pictures-routed drew the routed placement by unit and the global
route congestion of the routed DEF.

.. image:: route_08_units.png

.. image:: route_08_congestion.png

The placement follows the data flow of the specification's floorplan
section in its main lines. Taps 6, 7 and 8 sit over their segments in
the south band, tap 5 under the west pair and tap 4 over it. The north
band is shifted one slot west: tap 0 takes the west end, so tap 1's
bank lies under the east end of segment 1 and the west end of segment
2. The banks converge on the sorters, which form one column in the
middle between the region map and the FIFO pair, and compare, packer
and FIFO continue east to the cand_* pins. Where it does not follow
the plan: the region map's logic sits mostly east near the compare
stage, 400 to 800 um from its macro, and the fabric side lies in the
middle-west, about 1,100 um from the AHB-Lite pins in the south-east
corner (its paths still have +1.14 ns). Congestion is highest, at
100% in some gcells, in the 30 um channel between segment 4 and the
region map, at the west edge beside the pixel input pins, and at the
corners of the FIFO macros that face the compare stage. The tap bands
reach 70 to 85% in their middles.

5. Not checked
==============

The typical corner and setup in shift were not broken down by class
(sign-off passes them: shift setup +5.827 ns at slow). The congestion
map is a global route by OpenROAD of the routed DEF, not the layout
tool's own, whose count differs (0 against 20 overflow).
