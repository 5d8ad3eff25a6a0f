.. ====================================================================
.. check_negative.rst
.. Placed-design check on a wrong input
.. ====================================================================

==============================================
Run check_negative: placed-design check fails
==============================================

1. Method
=========

The placed-design check was run twice on the DEF of one placement:
once as written, and once on a copy with two faults put in by an edit
of two lines. The upper macro of pair A (segment 1) was turned from MX
(DEF orientation FS) to R0 (N), so that its pins face its partner, and
the pin pix_in_data[0] was moved from the west edge to the south edge.
The copy was made in the build folder and is not kept::

    sed -e '/g_segment\\\[1\\\].*RM_IHPSG13_1P_256x64/s/ FS ;/ N ;/' \
        -e '<line of pix_in_data[0]>s/( 360 1262100 )/( 600000 100 )/' good.def > bad.def

2. Result
=========

Table 1 gives the outcome of each input.

=========  =========  ==================================================
Input      Exit code  Failed checks
=========  =========  ==================================================
good.def   0          none (9 passed)
bad.def    1          orientation, pin-sides (7 passed)
=========  =========  ==================================================

Lines of the check on the wrong input::

    FAIL orientation   11 macros, 3 of 8 segments in MX; facing a macro or turned:
                       {g_segment\[1\].u_segment.u_ram.u_macro}
    FAIL pin-sides     pix_in_* west in the north band, cand_* east, others south;
                       layers Metal2 Metal3; wrong: 1 {pix_in_data[0] south}
    2 failed

3. Later checks
===============

Table 2 gives the checks added with the reworked floorplan and the
wrong input that each was seen to fail on. The wrong inputs are made in
the build folder and not kept.

.. list-table:: Table 2. Later checks on a wrong input
   :header-rows: 1

   * - Check
     - Wrong input
     - Result
   * - utilization (make check)
     - Floorplan of the same netlist sized at 50% (CE_UTILIZATION=0.50),
       checked against the 62% target
     - FAIL, 0.514 of the core
   * - die (make check)
     - Placed DEF of run route_07 with the die widened to 3504.6 um by
       sed on DIEAREA
     - FAIL, aspect 2.234, 5.498 mm2
   * - regions (make check)
     - Placed DEF of run place_03, which has no regions, against the
       regions of place_07
     - FAIL, 10 regions under 90% (tap2 0.056, sorters 0.018)
   * - chains (make check)
     - Placed DEF of run place_06t, stitched in the old order
     - FAIL, mean links of 355 to 439 um against 40 um
   * - cells (make check)
     - Placed DEF of run route_06 with every buffer and inverter taken
       out of its components and nets (a Python filter)
     - FAIL, 73,207 cells against about 105,000
   * - make check-clocks
     - Clock tree database of run route_02
     - FAIL clk_pix, insertion 1.570 to 7.646 ns, skew 6.076 ns
   * - make check-netlists
     - Synthesized netlist with u_candidate_fifo.u_ram_low turned into
       RM_IHPSG13_2P_512x32_c2_bm_bist by sed; a missing file
     - FAIL, withdrawn or unknown macro; FAIL, no such file
   * - make scan-sim-negative
     - Routed netlist with one scan input of chain 3 tied low, and with
       two scan inputs of chain 3 swapped
     - SCAN FAIL for both
   * - make x-sim-negative
     - Routed netlist with the reset pin of run_busy's register left
       open
     - XCHECK FAIL, run_busy unknown
   * - make equiv-negative
     - Routed netlist with one NAND2 before cand_data turned into a
       NOR2
     - NOT-EQUIVALENT at that gate
   * - make check-netlists-negative
     - Routed netlist, GDS (a macro cell renamed), LEF and fast
       Liberty view of run route_08, each with the withdrawn
       RM_IHPSG13_2P_512x32_c2_bm_bist put in by flow/stale_macro.py
     - FAIL for each of the four copies, withdrawn macro named
   * - make check-views-negative
     - Slow Liberty view of run route_08 with 20 ps added to the setup
       tables of pix_in_valid; LEF with cand_valid moved 2 um
     - VIEWS FAIL, 20.00 ps at pix_in_valid setup; VIEWS FAIL, pin
       cand_valid differs from the DEF
   * - tests/latency_table.py
     - Bench logs of a bench-only sign-off run with one latency changed
       to 16, with a log removed, with a line cut, and with the
       LATENCY lines deleted
     - FAIL for each (latency not the same in every case, log missing,
       cannot parse, no latency line)
   * - make timing-classes
     - Sign-off folder without sta.tcl, one naming a missing SPEF, and
       the constraints with a false path to run_busy added
     - Stops with an error for each (file missing, SPEF missing, no
       hold path for run_* outputs)
   * - make pictures-routed
     - Routed DEF with u_defect_compare renamed, a cut DEF, a missing
       DEF
     - Stops for each (no cell of compare, DEF parser error, no such
       file)
   * - make eco-cases
     - Patched copy whose mask_int.rec has one character changed
     - FAIL, the file differs from the generator's at byte 130
   * - make check-release
     - Hash list of release 1.0 with the DEF's hash changed in its
       first digit
     - FAIL, 6_final.def FAILED, 6_final.v OK
   * - make eco-bench-released
     - The patched bench reading the released case folder (the bench's
       default), before the copy's folder was passed to it
     - FAIL, run pitches failed on a missing case file, not on a
       masked case
   * - flow/eco_cone.py
     - Register pattern written in a form that matched no register
     - Stops, no register matches
   * - flow/eco_except.py
     - Change list without a removed cell
     - Stops, no removed cell
   * - flow/eco_picture.py
     - Change list naming an added cell that is not in the ECO DEF, an
       empty change list, a missing file
     - Stops for each
   * - latency_table.py of the patched copy
     - ECO sign-off folder read with the released design description
     - FAIL, the report does not list the bench among its inputs
   * - make grade-same-lef-negative (flow/compare_lef.py)
     - The grade's LEF with cand_valid moved 2 um; release 1.1's LEF
       with one ANTENNADIFFAREA changed (antenna figures only); a
       missing file
     - LEF FAIL (exit 1) on the moved rectangle of cand_valid; LEF
       PASS with 69 pins listed as changed; exit 2 on the missing file
   * - make grade-check-clocks-negative (flow/check_clocks.tcl)
     - The grade's layout checked with the common tree's window
       (-0.25 to +0.25 ns) for every macro pin
     - FAIL on the region map's clock pin (offset -0.404 ns) and on
       no other item
   * - flow/check_clocks.tcl
     - The grade's layout of run grade_04, whose output registers
       took two buffers in series
     - FAIL, clk_pix skew 0.539 ns over 0.50
   * - flow/outline_def.tcl
     - Release 1.1's DEF without its DIEAREA line, without its PINS
       section, and with a second shape on cand_ready
     - Stops for each (FLW-0941, FLW-0943, FLW-0945)
   * - flow/macros.tcl with CE_MACRO_DEF
     - Macro names looked up with the database's escaped brackets, in
       the script's first version
     - Stops: segment 1's macro has no place in the DEF
   * - make check-release-1-1
     - Hash list of release 1.1 with the DEF's hash changed in its
       first digit
     - FAIL, 6_final.def FAILED, 6_final.v OK
   * - grade/design_json.py
     - A period for a clock that the design has not (clk_x), and a
       period of 0
     - Stops for each
   * - flow/pin_table.py
     - The derivative's LEF with one pin's shape moved 3 um inside the
       die, and with one antenna figure made unreadable; a file that
       does not exist
     - Stops with status 2 for each, and writes no table
   * - make compact-check-pin-table
     - The committed pin table with one centre changed by 1 nm
     - FAIL: the tables differ (cmp)
   * - make spare-check-negative
     - Nine copies of the base's placed DEF (flow/break_def.py), one
       fault each: an extra load on hwdata[28]'s pin net, cand_data[0]'s
       pin cell moved 100 um, a south-density ceiling of 0.01, island
       20's mux removed, one tie net with 9 pins, a spare flop's clock
       tied, an island cell moved into the FIFO region, four islands
       stacked onto a far one, a spare flop spliced into a chain
     - FAIL on exactly the broken item each time (pin-nets,
       pin-distance, south-density, spare-islands, spare-ties,
       spare-clocks, spare-keep-outs, spare-reach; chains with
       spare-ties and spare-clocks), every other item as on the
       unbroken DEF
   * - make spare-check-views-negative
     - The base's function-mode slow Liberty with release 1.3's
       rst_pix_n and rst_fab_n groups put back
     - VIEWS FAIL on rst_pix_n (a clock check in function mode) and on
       rst_fab_n's setup and hold groups
   * - make spare-scan-sim
     - The base's netlist without SCAN_SPARES, so that the 128 unused
       spare flops count as flops in no chain
     - SCAN FAIL (1 scan check failed)
   * - flow/pin_table.py --beside
     - Beside release 1.1's LEF (another die); beside the derivative's
       LEF with cand_valid moved 2 um
     - Stops with status 2 for each
   * - make spare-check-pin-table
     - The committed base table with one centre changed by 1 nm
     - FAIL: the tables differ (cmp)
   * - flow/spare_table.py
     - The base's routed DEF with one spare cell renamed
       (spare_00_inv_X)
     - Stops with status 1: name not understood
   * - make bad-check-negative (ten cases)
     - Copies of release 1.5's routed DEF with an unlisted spare in use,
       a listed spare left on its ties, a listed MUX2 removed, an
       unused flop's reset on a tie-low, an unused flop clocked by a
       tie, a used flop moved to a gated branch, a listed flop off its
       chain and an unused flop spliced into one; copies of release
       1.4's routed DEF with a pin cell moved 100 um with its wire and
       300 cells crowded into the south pin area
     - Each fails its items (spare-use, spare-islands, spare-ties,
       spare-clocks, chains, pin-distance, south-density) and leaves the
       others as the unbroken layout has them
   * - make bad-check-scan-sim-negative
     - The ECO's netlist with a listed flop taken off its chain, and
       with an unused spare flop spliced into a chain
     - SCAN FAIL on both
   * - make bad-check-def-negative
     - The ECO's DEF with one Metal2 wire of a held net moved by a track
     - ECO DEF FAIL: net _000002_ changed but is not on the change list
   * - make bad-fanout-negative
     - The ECO stage with lane 0's flag register forced on the
       valid_difference register's reset net (8 loads)
     - Stops: ECO FAIL net20398 has a fanout of 9 (limit 8)
   * - make bad-check-gds-negative
     - Release 1.4's GDS against itself, with one Metal2 shape moved,
       and with one inverter moved by 5 um
     - Passes with nothing listed, passes with Metal2 alone listed,
       and fails on Activ, GatPoly, Cont, pSD, NWell and placement
   * - make bad-check-views-negative
     - Release 1.4's committed views against release 1.5's layout with
       every reset arc
     - VIEWS FAIL in both modes: rst_fab_n clear arcs to no output,
       rst_pix_n's check against clk_fab and clear arcs in shift mode
   * - make bad-compare-lib-negative
     - Release 1.5's views with rst_fab_n's recovery and removal and
       hresp's new clear arc taken out (shift, fast)
     - COMPARE FAIL: 2 removed, 1 absent
   * - make bad-bench-released
     - The patched bench on release 1.4's RTL
     - Fails in runs pitches, bubbles, random, back2back and resets,
       resets on case bad_first

4. Not checked
==============

Faults in the keep-outs and the routing layers were not put in, so
those checks were seen to pass only. The check-views, latency table,
timing-classes and picture rows were run on scratch copies during
their development on the layout of commit 72b04c5 (or, for
timing-classes, on an earlier sign-off folder of the same session);
make check-netlists-negative and make check-views-negative were run
again on run route_08. The rows from make eco-cases on were run on
the working build of run eco_01. make eco-same-lef compares with cmp
and was not run on a wrong input. The rows from make
grade-same-lef-negative on were run on the working builds of runs
grade_04 and grade_05 and on scratch copies in /tmp. The pin-table
rows were run on scratch copies of the derivative's committed LEF and
table (commit c22a9d6). The base's rows were run on the working build of run spare_02
(the negative cases of make spare-check-negative on its placed DEF
only; the routed layout's items were not given a broken copy). The
routing-layers item's walk of routed wires (new with the base) was seen
to pass on the routed DEF only.
