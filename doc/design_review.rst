.. ====================================================================
.. design_review.rst
.. Review findings on the compare engine plan
.. ====================================================================

=====================================
Compare engine design review
=====================================

1. Findings
===========

The plan was reviewed before design work against the requirements alone,
and again in a second reading of both. Each
finding below held for the plan. Table 1 gives the serious ones with the
bench run, directed test or flow run that covers each. Bench runs are
named by their plusargs (``+test=NAME``).

.. list-table:: Table 1. Serious findings
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At P = 101.25 a tap delay taken from floor(kP) puts tap 1 one
       pixel off (304.75 read for 303.75). Most fractional pitch codes
       misplace some tap.
     - Critical
     - Lag G_k = floor(4P) - floor((4 - k)P), with the phase taken from
       the same product (specification, section 2.3).
     - Bench run pitches (pitches 64.015625, 64.25, 64.5, 101.25,
       333.5, 100 + 1/64, 64.0, 2040.0). The reference model computes
       each reference from n + (4 - k)P directly.
   * - R2
     - A look-ahead constant left lane samples outside the window and
       gave lanes 0 and 1 one cycle more latency than lanes 2 and 3.
     - High
     - Windows placed by the newest sample, records grouped by the word
       that completes them.
     - Every run with cand_ready high checks every lane of every record,
       bubbles included (bubbles).
   * - R3
     - An apply or map write in the cycles before the synchronized busy
       flag rises gets OKAY and lands mid-run.
     - High
     - The pixel domain accepts or refuses every request, and a run waits
       while one is pending. Busy synchronizer resets to 1, time-out
       after 256 cycles.
     - Bench run race.
   * - R4
     - Asynchronous resets clear crossing data mid-transfer and cut an
       SRAM write inside its hold window.
     - High
     - Holding registers without reset, commit two edges after capture,
       SRAM drive registers cleared synchronously.
     - Bench runs reset_apply and reset_map.
   * - R5
     - West bands at 84 to 89% density against an east column at 22 to
       27%.
     - High
     - East column sized by its contents, band sizes from synthesized
       area.
     - Run place_01: region densities 0.66 to 0.71. The floorplan was
       reworked later (Table 4), and runs place_07 and route_06 route
       without overflow.
   * - R6
     - Sizing by synthesized count picks TAPS = 6, which places far over
       105,000 cells.
     - Medium
     - TAPS judged on the placed count, even values only.
     - Run place_01: 106,055 placed cells at TAPS = 4.
   * - R7
     - Warm-up keyed to the reference position lets a record read input
       from before the run.
     - Medium
     - No record while the oldest sample of the -4 reference precedes
       the run start.
     - Bench run back2back.
   * - R8
     - scan_en held constant in both modes leaves the shift-to-capture
       change untimed.
     - Medium
     - Shift mode holds only test_mode.
     - Early sign-off run in mode shift (constrained passes with scan_en
       free). Full sign-off timing waits for a routed layout.

2. Second reading
=================

Table 2 gives the cases of the second reading.

.. list-table:: Table 2. Second reading
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The map position is undefined at a fractional pitch. At
       P = 100.5 an integer cell counter drifts off the pattern.
     - High
     - Position floor(n mod P) from the run's first pixel, counted in
       1/64 pixel (specification, section 2.6).
     - Bench runs back2back, bubbles and random (map_frac: P = 100.5,
       every position distinct).
   * - S2
     - The register copy of map entry 0 goes stale when the map is
       written after apply.
     - Medium
     - The register is loaded from the SRAM at every run start.
     - Bench runs back2back and races (map_entry0_a, map_entry0_b).
   * - S3
     - Latency from the pixel four pitches ahead is 14 or 15 cycles by
       lane and pitch.
     - High
     - Offset D = 4 - TAPS/2 added to every lag, groups keyed to the
       pixel four pitches ahead (specification, sections 2.3 and 4).
     - Every run with cand_ready high (15 cycles, zero spread).
   * - S4
     - A pixel reset during a map write can write a different entry.
     - High
     - The map SRAM's drive logic takes a reset asserted synchronously.
     - Bench run reset_map, and the map's drive logic on the
       synchronously asserted reset.

3. Lesser findings
==================

Table 3 gives the lesser findings and their fixes.

.. list-table:: Table 3. Lesser findings
   :header-rows: 1
   :widths: 6 50 44

   * - No.
     - Finding
     - Fix
   * - L1
     - Latency counted to the output transfer is 14, not 13.
     - The pipeline table ends at the output transfer.
   * - L2
     - One map read per cycle falls behind at a cell length that is not
       a multiple of four.
     - Entry 0 held in a register.
   * - L3
     - The two-port SRAMs have no conflict handling.
     - An entry is free only from the cycle after its read.
   * - L4
     - 45% of 7.843 ns is 3.529 ns.
     - Candidate port budget 3.53 ns.
   * - L5
     - 13 macro clock pins, clock-gate slew, SRAM input hold.
     - Buffer after each gate, SRAM clocks taken early.
   * - L6
     - An access in the first cycle after a fabric reset meets a target
       still in reset.
     - Fabric reset released synchronously by the fabric.
   * - L7
     - A run-start pulse can be lost while the pixel domain leaves reset.
     - run_enable is a level.
   * - L8
     - Leaving test mode hands each reset to a synchronizer holding shifted
       data.
     - Both resets asserted after test_mode falls.
   * - L9
     - Out-of-range pitch, index wrap, missing B_DLY, reset at the outputs.
     - ERROR on an out-of-range pitch, index modulo 2^24, pins corrected,
       reset behaviour in the integration notes.

4. Floorplan rework
===================

The reworked floorplan (specification, section 9) was reviewed against
the requirements and the specification alone, with the macro sizes of
the kit. Table 4 gives the findings, and the run or change that answers
each. Sign-off figures are those of run route_06.

.. list-table:: Table 4. Floorplan findings
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - F1
     - pix_in_ready (5.10 ns output delay) leaves 2.51 ns for clock
       insertion, clock-to-output and wire, against an estimated
       arrival of 2.75 to 3.25 ns from a root at the south-east.
     - High
     - None needed: port budgets count from the mean clock arrival,
       so the insertion cancels. Insertion is held to 2.5 ns
       (section 10).
     - Sign-off slack 42 of 42 items, setup +0.420 ns; make
       check-clocks.
   * - F2
     - The bank kernel had 0.003 ns of slack in trial synthesis, and
       5% OCV costs 0.25 to 0.37 ns.
     - High
     - None needed: sign-off with 5% derates meets setup.
     - Sign-off slack, func slow corner.
   * - F3
     - 126 pins in a south gap of about 111 um.
     - Medium
     - The scan pins leave on the west and east edges, so 94 pins use
       the gap of 114.6 um. Withdrawn later, see C2 in Table 5.
     - make check (pin-sides), routing with no violation.
   * - F4
     - No block share of the IR drop, current or strap sizes.
     - Medium
     - Section 10 states the straps and the 3% share.
     - Sign-off ir: 0.18% (2.1 mV) at 62.6 mW.
   * - F5
     - The west column from row to row may not hold the bands of taps
       0, 1, 4, 5 and 6.
     - Low
     - Band heights come from the synthesized area, tap 5's region is
       1.25 segments wide, and the floorplan script stops if they do
       not fit.
     - make check (regions).
   * - F6
     - Tap 4's stream must reach segment 5 around the west pair
       through a narrow slot beside the region map.
     - Low
     - The slot is 30 um, and the stream is one 32-bit word.
     - Routing with no violation and no overflow.
   * - F7
     - The specification and the memory plan name the segment macros
       differently.
     - Low
     - One name, as the netlist has it.
     - Specification, section 8.
   * - F8
     - A segment delay of 8 words is stated, but 10 words stand in
       registers.
     - Low
     - The section states the delays that the pitch range needs (16 to
       510 words).
     - Specification, section 5.1.
   * - F9
     - Section 10 placed the fabric registers in an east column that
       no longer exists, and no coordinates are given.
     - Low
     - Wording corrected; the floorplan script places every macro by
       query and the placement check holds the result.
     - make check (orientation, channels, keep-outs).

5. Changes after the floorplan review
=====================================

Two parts of the built design differ from the reviewed plan. Table 5
gives each with its failing case and the run that shows the result.

.. list-table:: Table 5. Changes after review
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - The plan took the SRAM clocks early off the tree (L5), which
       was not built. On the common tree the region map's clock pin
       is reached 0.09 ns after its address register at the fast
       corner, and with the macro's 0.32 ns hold time the address
       input missed hold by 0.034 ns at sign-off after routing.
     - High
     - No early branch. The macro clock pins stay on the common tree
       (specification, section 10), and hold is repaired again on
       the extracted routed layout (section 10.1). Setup of the read
       paths is met with the late macro clocks.
     - Sign-off slack of run route_08 (hold and setup in every mode
       and corner).
   * - C2
     - With the scan pins on the west and east edges (F3) the LEF
       disagrees with the interface, which puts scan and test on the
       south edge.
     - Medium
     - The scan pins join the other south pins in the gap of
       114.6 um: 126 pins at about 0.96 um on Metal2.
     - make check (pin-sides), make check-views (LEF pins), routing
       of run route_08 with no violation.

6. Release 1.1 change
=====================

Release 1.1 makes threshold 255 mask its position (specification,
section 2.5). The change is a functional ECO on the release 1.0 layout.
Table 6 gives its hazards and the test that covers each.

.. list-table:: Table 6. Hazards of the release 1.1 change
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - A recipe written for release 1.0 used 255 to report only the
       most extreme differences. On release 1.1 those positions go
       silent.
     - High
     - The integration notes (section 8) tell software to use 254,
       which still hits at ``|diff8|`` of 2032 and more. The interface
       states the code 255 in the register map.
     - Bench cases mask_int and mask_frac (254 beside 255, 254 hits
       at the extremes) and the model tests of threshold 254.
   * - E2
     - A masked lane beside a hit in the same group loses its DIFF
       field, or sets its HIT bit.
     - Medium
     - The mask gates the HIT bit alone. The DIFF field follows
       lane_valid as before.
     - Bench cases mask_int and mask_frac in the runs pitches,
       bubbles and random (HIT clear, DIFF present), and the model
       test of a masked lane in a record.
   * - E3
     - A group whose only hits were masked still writes a record.
     - Medium
     - The record is written when the hit mask is not zero, and the
       masked lanes no longer set it.
     - Bench cases mask_int and mask_frac (29 such groups in each),
       and the model test of a masked-only group.

7. Speed grade 140 MHz
======================

The speed grade lays release 1.1's design out again at a 7.142 ns pixel
clock in release 1.1's outline (specification, section 11). Its plan
was reviewed once, against the requirements and the plan alone, before
the work. Table 7 gives the findings, each with the check or run that
covers it.

.. list-table:: Table 7. Findings on the speed grade's plan
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - A check that the grade's LEF equals release 1.1's fails on a
       correct block, because each pin's antenna figures change with
       the new routing.
     - High
     - The LEF is compared with release 1.1's on everything but the
       antenna statements: size, pin names and order, directions,
       shapes, layers, supply straps and obstructions. The changed
       antenna figures are listed for chip integration (integration
       notes, section 9).
     - make grade-same-lef (equal apart from antenna figures; 223 of
       228 pins carry other figures) and make grade-same-lef-negative
       (a copy with cand_valid moved 2 um fails).
   * - S2
     - Port budgets taken as 65% and 45% of 7.142 ns would give the
       neighbours 0.46 and 0.32 ns less than the standard grade; a
       layout at +0.05 ns on cand_ready would then miss by 0.27 ns
       beside a merger timed to the standard grade.
     - High
     - The grade keeps the standard grade's absolute budgets: 5.10 ns
       on pix_in_*, 3.53 ns on cand_*, 5.0 ns on h* and 3.1 ns on the
       rest (the grade's locked limits).
     - Sign-off's sdc and slack checks of the grade (runs grade_05 and
       release_1_2).
   * - S3
     - The sizing script grows the die with 1% more synthesized area
       to 3,954,347 um2, which fails the die goal and the frozen
       outline.
     - Medium
     - The grade takes release 1.1's die and core from its routed DEF,
       with the sizing script left out. Its starting utilization is
       its own figure, 0.620.
     - Sign-off's frozen outline, ports, pins and pin order against
       release 1.1's DEF, and the die goal; make grade-check reports
       the placed utilization (0.646).
   * - S4
     - The clock check counts the SRAM clock pins against the 0.5 ns
       skew limit, so an early branch 0.5 ns ahead fails it.
     - Medium
     - The clock check judges the registers' insertion and skew, and
       reports each SRAM clock pin's offset from the registers' mean
       apart, against a stated window. Only the region map's pin is
       taken early, by 0.40 ns, as far as its read needs.
     - make grade-check-clocks (registers' skew 0.409 ns, region map
       offset -0.404 ns in its window of -0.55 to -0.25 ns) and make
       grade-check-clocks-negative (with the common tree's window the
       region map's pin fails).
   * - S5
     - One set of mode tables in the shared include gives the grade
       and release 1.1 the same constraint inputs: at 7.843 ns the
       grade's sdc check fails, at 7.142 ns releases 1.0 and 1.1 fail
       their timing.
     - Medium
     - Each configuration names its own modes; the grade's pass its
       period and crossing bound as variables, and the constraints
       keep the standard figures without them.
     - The whole sign-off of all three configurations in make signoff
       (run release_1_2), and make check-release and
       check-release-1-1 (release 1.0 and 1.1 DEF and netlist
       byte-identical).

8. Compact derivative
=====================

The compact derivative lays release 1.1's design out again at the
standard grade in an outline of at most 3,536,000 um2 (release 1.3).
Its plan was reviewed once, against the requirements, the plan and the
released project, before the work. Table 8 gives the findings, each
with the check or run that covers it.

.. list-table:: Table 8. Findings on the compact derivative's plan
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - D1
     - At the first draft's 3,450,000 um2 (2504.64 x 1377 um) the
       floorplan script's west column missed by about 135 um and the
       FIFO stack by about 3 um; width cannot help.
     - High
     - Goal at 3,536,000 um2 and the floorplan designed again before
       the first placement: 2504.64 x 1409.94 um (3,531,392 um2), the
       pixel under test's logic beside the west pair instead of over
       it, the region map east of it and the sorters under the map's
       pin line (flow/config_compact.mk).
     - Runs compact_01 to compact_09 (runs/compact_runs.rst): band
       report and region densities of each floorplan, global route
       overflow by layer, picture by unit and congestion picture of
       the routed layout.
   * - D2
     - The area table counted 90,000 um2 of keep-outs where the
       script draws about 364,000, so release 1.0's density was 61%
       and the first draft's outline needed 76%.
     - High
     - The corrected table; the bands are sized at 0.70 and the
       placer works at 0.70.
     - The placement and global route runs with band densities and
       overflow by layer (runs/compact_runs.rst).
   * - D3
     - The placed-design check requires 1.6:1 within 0.01 and placed
       utilization at most 0.72; the derivative fails both by design.
     - Medium
     - The check takes the stated aspect ratio (1.776), width and
       height bounds, starting utilization (0.69) and placed
       utilization ceiling (0.78) from the derivative's settings.
     - make compact-check, and make compact-check-negative (a stated
       1.6:1 fails the die item).
   * - D4
     - Sharing away 9,500 of 10,700 tie cells needs a fanout of 8.9,
       over sign-off's limit of 8.
     - Low
     - Fanout at most 8. The placed release 1.0 layout holds 3,519
       tie cells (1,935 tie-high, 1,584 tie-low), not 10,700: sharing
       them could save at most about 3,080 cells and 22,000 um2, about
       1% of the room, so the derivative does not share them.
     - The tie-cell count in runs/compact_runs.rst (run compact_01);
       sign-off's electrical check on the derivative.

9. Spare-cell base
==================

The spare-cell base (release 1.4) lays release 1.3's design out again
in release 1.3's outline, floorplan, macro places and supply grid, with
spare-cell islands, a fixed cell at every pin and timing views that
carry recovery and removal checks on the resets. Table 9 gives the
design review's findings on its plan, each with the check or run that
covers it.

.. list-table:: Table 9. Findings on the spare-cell base's plan
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - B1
     - The pins are placed in the hook before global placement, and the
       flow's own automatic port buffering, on by default, then puts a
       new unfixed buffer between each pin and all its loads, the diode
       included. The pin net of hwdata[28] then holds one buf_1 gate and
       no diode, so the chip's wire to it is held to a ratio of 200
       (about 36 um2 of metal). The scan stitching, run again after
       placement, ties the first scan input of each chain to the
       scan_in pin net. The distance check would still pass.
     - High
     - The pin cells are the port buffers. Automatic port buffering is
       off in the variant, the pin nets are dont_touch, and the scan
       stitching takes the output net of the pin cell. The placed-design
       check requires each input pin net to hold exactly its buffer and
       diode, and each output pin net exactly its driver.
     - The pin-net item of the placed-design check on the base's placed
       and routed layouts (make spare-check, make spare-check-routed),
       and its negative case with an extra load on one input pin net
       (make spare-check-negative). The pin table written again from
       the base's LEF with each pin's antenna figures (make
       spare-check-pin-table, doc/pins_spare.rst).
   * - B2
     - The nine lowest west pins (below y = 891.5 um) sit beside the
       40 um pin keep-out of segment 4 (x 15.4 to 809.8 um, y 883.9 to
       923.9 um), and the first free rows hold the fixed read-data
       registers of segment 4. The nearest legal site for
       pix_in_data[15] is about 57 um away, and 14 pins share about
       8 um of free row. The pins are frozen.
     - High
     - The distance is the routed length from pin to cell, stated per
       side (about 50 um). The floorplan clears a pocket at the west
       end of those rows, or states a longer figure for those pins with
       its reason. The check carries each pin's measured figure.
     - The pin-distance item of the placed-design check with each pin's
       figure (make spare-check). The base's first placement record
       (runs/spare_runs.rst).
   * - B3
     - With test_mode high the bypass of the reset synchronizers takes
       rst_pix_n to all 967 pixel reset endpoints and to the clk_fab
       status synchronizer. Recovery at the first synchronizer stage
       alone understates shift mode by about 6 ns, and the view would
       drop the block's tightest port hold margin (rst_pix_n removal in
       shift, +0.072 ns in release 1.0).
     - Medium
     - In function mode the view of rst_pix_n carries the asynchronous
       assertion arcs to pix_in_ready, cand_valid and run_busy and no
       clock check. In shift mode it carries recovery and removal
       against clk_pix over all its reset endpoints. The views are
       written per mode where one file cannot carry both. rst_fab_n
       carries recovery and removal against clk_fab alone.
     - The views check in each mode, comparing the arcs with the
       block's own timing (make spare-check-views), and its negative
       case on a view with the old data arcs (make
       spare-check-views-negative).
   * - B4
     - The plan's spare flip-flop, sg13g2_dfrbp_1, is a don't-use cell
       of the design. A metal fix that uses it makes a functional
       non-scan flop that no metal change can put on a chain, and the
       scan item of the placed-design check fails on any such flop.
     - Medium
     - The spare flip-flops are sg13g2_sdfrbp_1 with D, scan data and
       scan enable tied low and reset inactive, so a fix can splice a
       used spare into the nearest chain. Each island takes 5 tie
       cells (28 pins low, 2 high), and the islands add about 950
       cells and 14,600 um2 in all.
     - The spare table by kind (doc/spares_base.rst, make
       spare-check-table). The scan check counting the unused spare
       flops apart (make spare-check, make spare-scan-sim). The next
       metal-only change.
   * - B5
     - The rows within 50 um of the south pins hold 105 by 34 um, about
       3,570 um2 and not 5,750. The first draft's 1,800 um2 of pin
       cells fills about half of it, in the area of the reset
       synchronizers and of the route north of the 126 south nets.
     - Medium
     - The figures are restated. 75 input buffers (buf_1) with their
       diodes and 51 output drivers take about 1,300 to 1,600 um2,
       about 40% of the room. The check reports the density of that
       area, and the column is judged at the first global route.
     - The density of the south pin area in the placed-design check
       (make spare-check). The first global route record with overflow
       by layer (runs/spare_runs.rst).

In run spare_02 every check named in Table 9 passed, and each negative
case failed on its item (runs/spare_runs.rst, runs/check_negative.rst).
B2 took the second fix: the 14 west pins below y = 901 um carry a
stated figure of 75 um, with the reason in flow/config_spare.mk. The
islands came to 64, with 1,152 cells and about 18,700 um2, above B4's
figures, because the standard-cell room lies in bands between the macro
rows. The next metal-only change, B4's last cover, has not been made.

10. Metal-only ECO
==================

Release 1.5 makes a pixel under test at code 255 never hit
(specification, section 2.5), as a metal-only ECO on release 1.4's
routed database with the spare cells of the base. Its plan (Compare
engine architecture, section 13) was reviewed once, against the
requirements, the plan and the released project (release 1.4), before
the work. The change of the RTL was worked through for back-to-back
groups, bubbles, the first valid group after a reset, thresholds 0 and
255 and pixels at 254 and 255, and held. Table 10 gives the findings,
each with the check or run that covers it. No requirement was eased, and
the ECO keeps release 1.4's limits.

.. list-table:: Table 10. Findings on the metal-only ECO's plan
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - M1
     - The first draft fed the spare flop with the NAND of the pixel
       bits (1 for a good pixel), while the RTL flag is
       ``pixel == 8'hFF`` with a reset value of 0. After rst_pix_n the
       spare flop reads 0, which in its polarity means a bad pixel.
       Only an inverted register mapping matches the next state. That
       mapping fails in the reset state, and equivalence from matching
       start states fails.
     - High
     - The flop stores the flag with the RTL's polarity (1 for code
       255, 0 after reset). Each lane's tree reads the pixel_out
       registers' Q_N pins with four NOR2-type cells, two NAND2-type
       cells and a last NOR2, which gives the flag directly. The MUX2
       passes the old hit D while the flag is 0 and its tie-low while
       it is 1.
     - Equivalence of the ECO's netlist with the resynthesized patched
       RTL, scan_en held at 0 (make bad-equiv). The four-state run on
       the ECO's netlist (make bad-x-sim). Bench case bad_first, whose
       first valid group after a pixel reset holds bad pixels alone, in
       the run resets on the ECO's netlist, and its failure on release
       1.4's RTL (make bad-bench-released).
   * - M2
     - The plan took an AOI21 or OAI21 with its third input on a tie
       cell as a NAND2. sg13g2_o21ai_1 is !((A1 + A2) * B1), which is
       stuck at 1 with B1 low. At the second level on bits 3:0 it flags
       pixel 0xF0, and pixel 240 against a median of 100 at threshold
       10 (diff8 1,120) loses its hit. At the first level the flag
       never sets. With AOI21 alone counted, six islands give 18
       NAND-type cells against the 20 needed.
     - Medium
     - OAI21 serves as a NOR2 with B1 moved to the island's tie-high,
       or as a NAND2 with A2 on the tie-low, never with B1 low. AOI21
       serves as a NAND2 with B1 low. Run bad_pixel_01 uses 5 OAI21 as
       NOR2 and 2 AOI21 as NAND2.
     - Bench cases bad_int, bad_frac and bad_first, which hold the
       codes 0xFE, 0x7F, 0xF0 and 0x0F in every lane, on the ECO's
       netlist. The model tests that a flag set by any of these codes
       changes the records of those cases (make bad-model-test).
       Equivalence (make bad-equiv).
   * - M3
     - The fallback for a full pixel_out net, a tap after its first
       load, reads a subtractor gate's output or the next chain flop,
       not the bit. The flag flop's reset and scan enable also add a
       load to existing reset and scan_en branches, which the fanout
       rule did not name.
     - Medium
     - The tree reads the registers' unloaded Q_N pins, and no
       pixel_out net gains a load. Every net that gains a pin stays at
       a fanout of 8 or less, and the stage takes the nearest reset and
       scan_en branch with room for a load. The stage lists each net
       whose pins change with its fanout and stops on a net above 8.
     - Sign-off's electrical check of the ECO layout. The stage's list
       of changed nets with their fanout, and its stop on the valid
       register's reset branch forced for lane 0 (make
       bad-fanout-negative, "ECO FAIL net20398 has a fanout of 9
       (limit 8)").
   * - M4
     - The project's checks recognize spares by instance name
       (spare_*), and the ECO renames nothing. The spare clock item
       fails on a used flop that drives a net, the spare tie item on
       inputs moved off the tie nets, and the chain item counts spares
       on a chain. Renaming the used flops would break the frozen base
       layers and clock tree.
     - Low
     - The checks tell a used spare by its connections and take the
       expected counts from the stage's change list (4 more functional
       scan flops, 124 unused spare flops). Names stay.
     - The placed-design check on the ECO layout (make bad-check-routed) and
       its negative cases on broken copies (make bad-check-negative).
       The scan shift simulation through every chain with the used
       flops from the change list (make bad-check-scan-sim). The table "Spare
       cells of the bad-pixel ECO" (make bad-check-spare-table).
   * - M5
     - The ECO reroutes existing nets (old hit D nets, the chain links
       of the splices, reset and scan_en branches, any pixel_out net
       read from Q). One that carried TopMetal1 wiring in the base
       loses it when routed on Metal1 to Metal4, and the frozen
       TopMetal1 and TopVia1 layers fail although every new wire is
       low.
     - Low
     - Existing nets that change are chosen among those with no
       wiring above Metal4 in the base's DEF (stricter than the plan,
       which names TopMetal1, so that Metal5 and Via4 stay unchanged
       too), and the ECO stage stops on a changed net that has such
       wiring. The Q_N taps leave the pixel_out nets alone.
     - Sign-off's frozen check with layers TopMetal1 and TopVia1. The
       DEF compare with release 1.4's against the change list (make
       bad-check-def) and its negative case with one wire moved by a
       track (make bad-check-def-negative). The mask list from the
       layer compare of the two GDS files (make bad-check-gds,
       integration notes, section 12).

In run bad_pixel_01 the equivalence (EQUIVALENT) and the four-state
run (XCHECK PASS) passed, and the patched bench failed on release 1.4's
RTL in 5 of its 12 runs, resets among them on case bad_first. The
whole sign-off of the ECO layout gave SIGNOFF PASS, with its frozen
check (8 of 8 items, no change on TopMetal1 or TopVia1), its equiv
check against the resynthesized patched RTL, its electrical check (19
of 19), its routing check (no violation, short or open) and its four
faults caught. The placed-design check with the used spares and the
scan shift passed, and each of their negative cases failed. The stage
stopped on the forced net at 9, the DEF compare failed on the moved
wire and the mask compare on the moved cell. The model tests passed
(141). Release 1.5 is the next metal-only change
that B4 in Table 9 names as its last cover.

11. Low-power respin
====================

Release 1.6 lays out release 1.5's function anew, from synthesis on,
with a third patch that gates the clocks of registers that hold in most
cycles, to draw 15% less power on the workload run (specification,
section on builds). Its plan (Compare engine architecture, section 14)
had one design review before the work, against the requirements, the
plan and the released project (release 1.5). Table 11 gives its
findings P1 to P5 as that review gives them, each with the fix and the
check or run that covers it. No requirement was eased: the respin keeps
the spare-cell base's limits and adds the power goal, a bound on the
workload run's length and a floor on setup slack.

.. list-table:: Table 11. Findings on the low-power respin's plan
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - power_mw is the workload's energy over its length. The 512 map
       writes of the workload run take about 72 us of its 97 to 100
       us. At an idle power of 30 mW, eight more fabric cycles per map
       access (a slower handshake, or a wake-up cycle of a gated
       branch) stretch the run by 39 us and bring the average to about
       53.7 mW while the energy rises; one more cycle per access meets
       53.6 mW. A faster handshake raises the figure the other way.
     - High
     - A locked goal bounds the run's length at 100.5 us (release
       1.5's run lasts about 99.6 us in the RTL bench, 12,698 pixel
       clock cycles), so the power goal acts as an energy goal. RTL
       changes keep the handshake timing: the region map's gate is open
       while a request is pending, so that no access waits for it to
       wake.
     - Sign-off's goals on power_mw and workload_ns. The phase times
       of the respin's RTL run against release 1.5's (make
       lp-phases-respin, which must find them equal). The run records
       give both figures for releases 1.5 and 1.6.
   * - P2
     - The first breakdown counted all 9,430 flops as clocked in every
       cycle (26 mW). Release 1.5 already gates about 4,230 of them
       (aligners, interpolator banks, sorters, defect_compare), which
       stop during the map load. Stopping all remaining flops over the
       idle three quarters of the run saves at most about 10.6 mW
       against the 9.5 mW needed, and the fabric side, config_sync, run
       control and the region map must keep clocking then.
     - Medium
     - The breakdown counts gated and ungated registers apart and
       states X and Y (saving while idle and while streaming, 0.76 X +
       0.24 Y of at least 9.5 mW). The first measured table shows where
       the saving can come from before layout work starts, and measures
       are added where it falls short.
     - The breakdown of release 1.5 (make lp-breakdown-base,
       runs/power_breakdown_bad_pixel.rst) and the same table for
       release 1.6 (make lp-breakdown,
       runs/power_breakdown_low_power.rst); the script's negative case
       (make lp-breakdown-negative).
   * - P3
     - Unit-group gates that close while the pipeline idles also close
       during a pixel reset. ram_clear, asserted synchronously at the
       third pixel clock edge after rst_pix_n falls, clears the region
       map's access and read delays and the SRAM drive registers only
       on clock edges. A reset during a map read with the delays at
       3'b010 leaves them stale; after release, the next read's
       map_done rises early and the fabric receives data from before
       the reset for an entry not yet read.
     - High
     - Each group gate (u_segment_gate in a line segment, u_map_gate
       in region_map) is open while ram_clear is asserted, and the
       region map's gate is open while a map access or an apply is
       pending (request_pending).
     - The bench's runs reset_map and reset_apply on files.synth and
       on the final netlist in sign-off's gate-level runs; the
       four-state run (make lp-x-sim); the bench with the patch's
       assertions (make lp-assert-sim). The probes of make
       lp-gate-probes show what the bench holds: without ram_clear in
       the map gate's enable the runs resets and test_mode fail, but
       without request_pending in it, or without ram_clear in the
       segment gate's enable, every run passes (a listed weakness).
   * - P4
     - Both equivalence checks were to run against files.synth, the
       synthesis that inserts the gates. A gate that serves two
       register banks on one bank's enable alone is in files.synth and
       in the layout netlist, so both checks pass, and the RTL bench
       runs only on the RTL in continuous integration.
     - Medium
     - The project's equivalence run proves the layout netlist against
       the patched RTL with scan_en held at 0, as in every earlier
       release; sign-off's equivalence check alone uses files.synth.
     - make lp-equiv, in continuous integration (its lane of release
       1.6) and in make signoff; sign-off's rtl and gate-level checks.
   * - P5
     - "Larger clusters" in the tree breaks the kit's fanout limit of
       8, which sign-off holds on clock nets too. The 8,721 pixel-clock
       sinks need at least 1,091 leaf drivers however they are
       grouped, and each new gate adds drivers.
     - Low
     - The tree measure is fewer upper levels and shorter leaf wires
       from placing each gated bank together, within a fanout of 8.
       Leaf and upper-level driver counts and the tree's power are
       reported before and after.
     - Sign-off's electrical check; the project's clock check (make
       lp-check-clocks, on the database read from the hand-off DEF);
       the driver counts of make lp-tree-counts and its negative case;
       the clock group of the power table in the run records.

On run low_power_03 (runs/low_power_03.rst) the whole sign-off passed
its goals on power_mw (33.222 mW) and workload_ns (99,607.035 ns), its
gate-level runs (24 of 24, reset_map and reset_apply among them on
files.synth and the final netlist), its electrical check (fanout at
most 8 on every net) and its equivalence check against files.synth.
make signoff-lp passed the phase times, the four-state run, the bench
with assertions, the project's equivalence run against the patched RTL
and the clock check with every gated register counted. The tree counts
show more drivers and levels than release 1.5's (P5), and the probes
show two enable terms that the bench does not hold (P3); both are open
items of release 1.6.

12. Handshake mend
==================

Release 1.7 mends the apply and map-access handshake, which answered a
request with the result of an earlier one after a fabric reset had cut
that earlier request while clk_pix was stopped (Compare engine
interface, section 4, Table 4; specification, section 6.4). Table 12
gives the cases that were worked through the handshake of release 1.6
and through the mend, step by step in clk_fab and clk_pix edges, each
with the fix and what covers it. Every other crossing of the
specification's Table 9 was read for the same gap: the status bits are
levels that nothing answers, and the resets have no handshake.

.. list-table:: Table 12. Cases worked through the handshake
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - clk_pix stops after the pixel side has taken a map read of entry
       a. A fabric reset drops the request level on the fabric side
       alone, the acknowledge copy falls two cycles after the release,
       and a read of entry b raises the level at once. When clk_pix
       restarts, the synchronizer still shows the level high, the
       pixel side finishes a, and its acknowledge answers b with entry
       a's value. A write or an apply as b ends OKAY and is never
       carried out.
     - High
     - The pixel side keeps a busy register, synchronized into clk_fab
       with a reset value of 1. A request is raised only when neither
       the acknowledge nor the busy level is seen, and after a fabric
       reset every request ends with ERROR until the busy level has
       read low.
     - The bench's handshake cases (run reset_map), which fail on
       release 1.6's RTL (make hs-bench-released) and pass on release
       1.7's.
   * - H2
     - As H1, with the time-out of request a before the fabric reset.
       The fabric reset clears the lockout (stalled, and PIX_RESET
       reads 1 from its reset value), so the lockout guards nothing.
     - High
     - The refusal after a fabric reset of H1 takes over from the
       lockout. The lockout itself is kept, and the interface says
       that a pixel or a fabric reset ends it.
     - The same cases with a time-out of request a.
   * - H3
     - clk_pix stops while the pixel side holds an apply that it has
       captured. After a fabric reset, a new apply would load the
       configuration copy, which the pixel side reads at the commit, so
       the old request would apply the new words or a mix of old and
       new bits if clk_pix restarts as they load.
     - High
     - The refusal after a fabric reset keeps every held word as it is
       until the pixel side is idle.
     - Argued from the RTL. The bench cases take a map read as the
       first request (see the release notes for what they leave out).
   * - H4
     - clk_pix stops on the edge at which the second synchronizer stage
       rises, before the pixel side captures. The busy register still
       reads 0, so after a fabric reset the fabric issues a new request,
       and if clk_pix restarts as its words load, the capture samples
       them while they change.
     - Medium
     - The capture waits for a second edge that sees the request (the
       busy register). A capture that samples changing words then needs
       the words to load after the first edge after the restart, so the
       stage behind it sees the level low and the request is dropped
       two edges later, before the words are used.
     - Argued from the RTL edge by edge. The bench runs without delays
       and cannot place a restart within a setup window.
   * - H5
     - The second edge in H4 adds one clk_pix cycle to every apply and
       map access, and the workload run holds 512 map writes against a
       bound on its length.
     - Low
     - None needed. The bench gives 12 to 15 wait states for a map
       access (release 1.6: 12 to 14) and 8 to 10 for an apply (8 to
       9), and the workload run grew by one clk_pix cycle to 12,699.
     - Sign-off's goal on workload_ns and the bench's wait-state
       figures in the run record.
