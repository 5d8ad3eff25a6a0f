.. ====================================================================
.. specification.rst
.. Compare engine specification
.. ====================================================================

==========================================
Compare engine specification
==========================================

1. Design
=========

The compare engine is one channel of a patterned-wafer inspection image
processor. It takes 8-bit pixels, four per cycle, on a valid/ready stream
at 127.5 MHz (clk_pix), and compares every pixel with eight reference
copies of itself taken one to four repeat pitches ahead and behind. The
median of the eight references is subtracted from the pixel, and the
magnitude of the difference is compared with a threshold that the region
map gives for the pixel's position in the repeat cell. Hits leave as
64-bit candidate records on a second valid/ready stream. An AHB-Lite
target on clk_fab (100 MHz, asynchronous) loads the pitch, the
interpolation coefficients and the region map.

The block is implemented flat as one level, ``compare_engine``, on IHP
SG13G2 with 11 SRAM macros. The sustained rate is 4 pixels per cycle
(510 Mpixel/s). At full rate every record leaves a constant 15 cycles
after the pixel four pitches ahead enters, at every pitch (section 4).

The parameter ``TAPS`` sets the interpolation kernel length. It takes
the even values 2, 4 and 6. The design is built at ``TAPS = 4``.

2. Pixel stream and references
==============================

2.1 Input words
---------------

Input word w (w = 0, 1, 2, ... counted from the first transfer of a run)
carries pixels 4w to 4w + 3, pixel 4w + j in bits 8j + 7 to 8j. Pixel
indices count from the first pixel of the run.

2.2 Pitch
---------

The pitch P is programmed in 1/64 pixel as the integer code Pq, with
P = Pq/64 and 4096 <= Pq <= 130560 (64.0 to 2040.0 pixels). A write of a
code outside that range is refused with an ERROR response.

2.3 Taps
--------

For the pixel under test n, tap k (k = 0 to 8) carries the reference at
position x_k = n + (4 - k)P. Tap 4 is the pixel under test itself. The
other eight are the reference taps. All arithmetic below is exact in
1/64 pixel, and floor rounds towards minus infinity.

Table 1 defines each tap's derived values, with m_k = (4 - k)Pq.

=================  ==========================================  =========
Value              Definition                                  Range
=================  ==========================================  =========
Integer part       i_k = floor(m_k / 64)                       signed
Phase              phi_k = m_k mod 64 (1/64 pixel)             0 to 63
Lag behind tap 0   G_k = floor(4Pq / 64) - i_k                 0 to 16320
Alignment offset   D = 4 - TAPS/2                              1 to 3
Shifted lag        H_k = G_k + D                               D to 16323
Word delay         q_k = floor(H_k / 4)                        0 to 4080
Lane shift         r_k = H_k mod 4                             0 to 3
Segment delay      d_k = q_k - q_(k-1), for k = 1 to 8         16 to 510
=================  ==========================================  =========

Taking the integer lag and the phase from the same product m_k keeps
every reference on its position when the fractions wrap. The offset D
moves every tap back by the same amount, so the records can be grouped
by the pixel four pitches ahead (section 4.1).

2.4 Kernel
----------

The kernel of tap k for pixel n reads the TAPS samples
s_i = floor(x_k) - TAPS/2 + 1 + i, for i = 0 to TAPS - 1 (oldest first),
so the interpolation point lies between samples TAPS/2 - 1 and TAPS/2.
Software loads a coefficient set for each reference tap, computed for
that tap's phase phi_k. Coefficients are signed 10-bit, with 1.0 = 256.

The reference value is unsigned 8.2 fixed point::

    acc   = sum over i of c_k[i] * pixel[s_i]
    ref_k = min(max((acc + 32) >> 6, 0), 1023)

The shift is arithmetic. Tap 4 has no kernel. Its value is pixel n.

2.5 Median, difference and threshold
------------------------------------

The eight reference values of a pixel are ranked. With m4 and m5 the
4th and 5th smallest, the median in 1/8 grey level is
``med8 = m4 + m5``, and::

    diff8 = 8 * pixel[n] - med8                (signed, -2046 to 2040)
    hit   = valid and (threshold != 255) and (|diff8| >= 8 * threshold)
    diff  = (diff8 + 4) >> 3                   (signed 9-bit, -256 to 255)

The shift is arithmetic. The range of diff fits 9 bits, so no
saturation is applied. A threshold of 0 makes every valid pixel a hit.

Threshold 255 masks its position, so that scribe lines, alignment marks
and test structures never report a defect. This is the rule of release
1.1. In release 1.0 the hit is ``valid and (|diff8| >= 8 * threshold)``
at every threshold, so 255 still gives a hit when ``|diff8|`` reaches
2040 (pixel 255 against a median of 0). A masked lane is otherwise
unchanged: it still carries its diff when another lane of its group
hits, and a group whose only hits were masked writes no record.

From release 1.5 on, the pixel code 255 marks a bad pixel, one that the
front end's bad-pixel correction could not replace (Compare engine
interface, section 1). A pixel under test at 255 never gives a hit,
whatever its threshold::

    hit   = valid and (pixel[n] != 255) and (threshold != 255) and (|diff8| >= 8 * threshold)

A bad pixel is otherwise treated as a masked lane. Its lane keeps its
diff, and a group whose only hits were bad pixels writes no record. A
reference at 255 enters the median like any other value, and a pixel
under test at 254 hits as before. In releases 1.0 to 1.4 the code 255 is
an ordinary pixel value, and releases 1.2 to 1.4 take the rule of
release 1.1.

2.6 Region map position
-----------------------

The position of pixel n in the repeat cell is floor(n mod P), counted
from the run's first pixel. In 1/64 pixel this is
``pos64(n) = (64 n) mod Pq`` and the position is floor(pos64/64). The
counter keeps the 1/64 remainder at every wrap, so it never drifts from
the pattern at a fractional pitch. The cell holds ceil(P) positions at
most (2040).

The threshold of position p is byte (p mod 4) of map entry floor(p/4),
byte 0 in bits 7 to 0.

2.7 Valid pixels
----------------

A pixel produces a hit only if it is valid:

- Warm-up. The oldest sample of its -4 reference lies in the run:
  floor(n - 4P) - TAPS/2 + 1 >= 0.
- Drain. The input word that carries pixel a + 4 has been transferred
  in the run, with a = n + floor(4P) the pixel four pitches ahead.

Records never depend on input from before the run's start, so two runs
back to back are independent.

3. Candidate records
====================

A record is written for each output group (section 4.1) that has at
least one hit. Table 2 gives its fields.

========  =======  ============================================================
Bits      Field    Contents
========  =======  ============================================================
23:0      INDEX    Pixel index n of lane 0, modulo 2^24
27:24     HIT      Hit mask, bit j for lane j
36:28     DIFF0    diff of lane 0, signed 9-bit
45:37     DIFF1    diff of lane 1
54:46     DIFF2    diff of lane 2
63:55     DIFF3    diff of lane 3
========  =======  ============================================================

A lane that is not valid has HIT = 0 and DIFF = 0. A valid lane carries
its DIFF whether or not it is a hit.

Records leave in order. None is ever dropped: the input ready falls
before the candidate FIFO can overflow (section 6.3).

4. Pipeline and latency
=======================

4.1 Output groups
-----------------

Output group g holds the four pixels whose pixels four pitches ahead are
a = 4(g - 1) + j, j = 0 to 3, so lane j is pixel n = 4(g - 1) + j -
floor(4P). Every sample that the group reads has arrived once input word
g (which carries pixel a + 4 of every lane) has been transferred. Group
g is formed when word g enters, for every word of the run, and flows
through a fixed pipeline.

4.2 Stages
----------

Table 3 counts clock edges from the input transfer of word g. Stages
after the tap windows advance every cycle with a valid bit. Only the
line segments and the tap windows advance on input transfers.

=====  ==============================================================
Edge   Stage
=====  ==============================================================
0      Entry register captures word g at the west edge
1      Tap windows (tap 0 from the entry register, taps 1 to 8 from
       the segments), three words each
2      Aligner output, TAPS samples per lane per tap
3-5    Interpolator, three stages
6      Transport register at the sorter input
7-9    Median sorter, three stages of two compare-exchange levels
10     Median of the middle pair, difference from the pixel under test
11     Magnitude, threshold compare, hit mask
12     Record assembled
13     Output register at the east edge (FIFO bypassed when empty)
14     Output transfer
=====  ==============================================================

4.3 Latency
-----------

With cand_ready high, every record leaves exactly 14 cycles after the
input transfer of word g. At full rate word g follows word g - 1, which
carries the pixel four pitches ahead of every lane, in the next cycle, so
each result leaves exactly 15 cycles after the pixel four pitches ahead
enters. The figure holds at every pitch and every lane, because the
segment delays absorb every internal stage of the segments and the
offset D places every lane's samples within word g.

The bench measures both. Every record must leave 14 cycles after word g
enters, and every record whose words g - 1 and g entered in consecutive
cycles must leave 15 cycles after word g - 1. It prints the second as
``FIGURE latency_cycles``.

5. Units
========

Data flows through the units in the order of Table 4. Each unit is one
module in one file.

======================  ======  =========  ==========================================
Unit                    Copies  Clock      Function
======================  ======  =========  ==========================================
pixel_input             1       clk_pix    Entry register, registered ready
line_segment            8       clk_pix    Word delay d_k on one 256x64 SRAM
tap_aligner             9       clk_pix    Three-word window, lane shift r_k
interpolator_bank       8       clk_pix    Four lanes of a TAPS-tap kernel
median_sorter           4       clk_pix    Ranks eight references, m4 + m5
defect_compare          1       clk_pix    Difference, magnitude, threshold, four lanes
region_map              1       clk_pix    512x32 SRAM of thresholds, position counter
candidate_packer        1       clk_pix    Record assembly
candidate_fifo          1       clk_pix    256 records on two 256x32 two-port SRAMs
tap_setup               1       clk_pix    Derives q_k, r_k, d_k and the warm-up bound
run_control             1       clk_pix    Run state, counters, input credit
ahb_target              1       clk_fab    AHB-Lite target
config_registers        1       clk_fab    Pitch and coefficient registers
config_sync             1       both       Apply and map-access handshakes
status_sync             1       both       Status synchronizers
======================  ======  =========  ==========================================

5.1 Line segment
----------------

Segment k delays the word stream of tap k - 1 by d_k words, and advances
only on input transfers. When its input holds word i of that stream,
its output holds word i - d_k. It keeps the words in one
RM_IHPSG13_1P_256x64_c2_bm_bist, two words per entry. A gathered pair
is written on even cycles and the pair needed next is read on odd
cycles. With input bubbles a write waits for a full pair, and reads are
prefetched one pair ahead. Gather, write, read, capture and scatter
hold 10 words in registers, so the shortest delay of 16 words leaves 6
words in the SRAM. The write and read pointers cycle through all 256
entries at every delay. The pitch range needs delays of 16 to 510
words.

5.2 Interpolator kernel
-----------------------

The kernel is built as multiply-add. Each of the four lanes of a bank
multiplies its TAPS samples by the bank's run-constant coefficients and
adds the products in a tree over three stages. The choice rests on trial
synthesis of one bank at the slow corner, given in Table 5 (run
interpolator_trial). Paged distributed arithmetic must look up all eight
bit planes of every lane in each cycle, which costs more than the
multipliers.

Table 5 gives the figures of one bank.

=====================  ====  =======  ==========  ===========
Kernel                 TAPS  Cells    Area (um2)  Slack (ns)
=====================  ====  =======  ==========  ===========
Multiply-add           2     3,163    36,489      0.10
Multiply-add           4     6,371    71,625      0.003
Multiply-add           6     9,627    106,388     0.02
Distributed, pages     4     8,421    101,397     0.09
Distributed, pages     6     33,186   369,830     0.11
=====================  ====  =======  ==========  ===========

6. Control
==========

6.1 Configuration and apply
---------------------------

Software writes the pitch and the coefficients into the fabric-side
registers and then writes APPLY. The apply request crosses to the pixel
domain, which accepts it only while the engine is idle (no run active,
draining or pending) and out of reset. An accepted apply copies the
fabric-side registers into the pixel domain's applied set, and tap_setup
then derives q_k, r_k and d_k in a few tens of cycles. The engine is
configured once that is done. A pixel reset clears the configured
state, so software must apply again after it.

6.2 Runs
--------

run_enable is a level. Table 6 gives the run states.

========  ===================================================================
State     Behaviour
========  ===================================================================
IDLE      run_busy low. Leaves for START when run_enable is high, the engine
          is configured and no apply or map request is pending.
START     Clears the pixel index, the position counter and the warm-up count,
          and loads the entry-0 threshold register from map entry 0. Lasts
          five cycles and then always enters RUN.
RUN       pix_in_ready follows the input credit. Leaves for DRAIN at the
          edge at which run_enable is seen low.
DRAIN     Waits until no group is in the pipeline and the FIFO and the
          output register are empty, then returns to IDLE.
========  ===================================================================

Only RUN reads run_enable, so a run that has left IDLE always passes
through RUN. run_busy is high in START, RUN and DRAIN. pix_in_ready is
registered from the state, so it is high in RUN (from its second cycle,
while the credit allows) and in the first cycle of DRAIN. A word taken
at the edge that ends that cycle is processed like every earlier one.

6.3 Input credit
----------------

pix_in_ready comes from a register. It is high in RUN only while the
FIFO's free entries exceed the groups in flight between the entry
register and the FIFO plus the two cycles of the ready path, so that no
record can find the FIFO full.

6.4 Region map access
---------------------

A map read or write from AHB crosses to the pixel domain, which accepts
it only while the engine is idle and out of reset. The entry-0 register
is loaded from the SRAM at every run start, so a map written after apply
is always used.

Map accesses and applies share one handshake. The pixel domain captures
a request on the second clk_pix edge at which it sees the synchronized
request high, and commits it two clk_pix edges later if the synchronized
request is still high. The synchronizer has two stages, so a request
whose level is still high at the capturing edge is committed. It is
carried out even if the fabric drops it afterwards (by a fabric reset or
a time-out), and if clk_pix stops in between, it is carried out when
clk_pix restarts. A request that the fabric drops before the capturing
edge changes nothing.

The pixel side holds the handshake's busy level high while it has a
request, until it has finished or dropped it. The level is synchronized
into clk_fab, where it resets to 1. The fabric raises a new request
only when it sees neither the acknowledge nor the busy level of an
earlier one, so no request can take an earlier request's answer.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

Table 7 lists the clocks, which are asynchronous to each other.

=======  =========  ===========  =================  ===========
Clock    Period     Period       Setup uncertainty  Hold
         func (ns)  shift (ns)   func / shift (ns)  (ns)
=======  =========  ===========  =================  ===========
clk_pix  7.843      40           0.235 / 1.2        0.05
clk_fab  10.0       40           0.300 / 1.2        0.05
=======  =========  ===========  =================  ===========

The modes are func (test_mode = 0, scan_en = 0) and shift (test_mode =
1, scan_en free). Shift mode times shift and capture at 25 MHz,
including the fall of scan_en before a capture edge.

7.2 Resets
----------

Each domain has its own reset, rst_pix_n and rst_fab_n, asserted low.
Each must be held for at least 8 clk_fab cycles, which covers its own
synchronizer, the other domain's view of it and every handshake. That is
80 ns in func mode and 320 ns in shift mode, where clk_fab runs at
25 MHz. Test mode bypasses only the reset synchronizers, and the status
and handshake synchronizers still need those cycles, so the rule counts
clk_fab cycles in both modes. At power-up clk_pix must give at least three
rising edges while rst_pix_n is low. A pixel reset with clk_pix stopped
leaves the map SRAM's drive registers as they were.

- rst_pix_n is asserted asynchronously and released through a two-stage
  synchronizer in clk_pix. The map SRAM's drive registers and the
  control that feeds them take a second copy whose assertion is
  synchronized as well, so a reset never reaches their inputs part-way
  through an access. These registers clear synchronously on that copy.
  In test mode both synchronizers are bypassed.
- rst_fab_n is asserted asynchronously and released synchronously to
  clk_fab by the fabric's reset controller, so the AHB target takes a
  transfer in the first cycle after the release.

Table 8 gives what each reset does alone.

==========  ====================================================================
Reset       Effect
==========  ====================================================================
rst_pix_n   Clears the pixel domain, empties the FIFO, drops pix_in_ready,
            cand_valid and run_busy asynchronously, and clears the configured
            state. The fabric registers keep their values. Map accesses and
            apply end with ERROR while the pixel domain is in reset.
rst_fab_n   Clears the register file and the AHB target. A run in progress
            continues on its applied configuration. A request in its
            handshake is carried out if the pixel domain had committed it
            (section 6.4) and is otherwise cancelled. After the release,
            applies and map accesses end with ERROR until the fabric has seen
            the handshake's busy level low, which with clk_pix running happens
            as PIX_RESET returns to 0.
==========  ====================================================================

The crossing holding registers (the captured and the applied
configuration, map address, write data and read data) have no reset.
On the fabric side the synchronized BUSY and PIX_RESET status and the
handshake's busy level reset to 1.

7.3 Crossings
-------------

Table 9 lists every crossing.

==============================  ==========  ==============================================
Crossing                        Direction   Scheme
==============================  ==========  ==============================================
Apply request                   fab to pix  Two-stage synchronizer, four-phase handshake
Map request                     fab to pix  Two-stage synchronizer, four-phase handshake
Configuration, map data         fab to pix  Qualified by the synchronized request
Handshake acknowledge, busy     pix to fab  Two-stage synchronizers
Accepted bit, read data         pix to fab  Qualified by the synchronized acknowledge
Status busy, configured, reset  pix to fab  Two-stage synchronizers
==============================  ==========  ==============================================

Each crossing path is bounded by set_max_delay at one clk_pix period
(7.843 ns). A request that no acknowledge answers times out with ERROR
(Compare engine interface, section 3), so the bus never hangs on a
stopped pixel clock.

8. Memories
===========

Table 10 is the complete memory set. The build takes only these macros
from the kit, so an instance of a withdrawn macro (the two-port 512x32
and 1024x32) fails to link.

===============================  ===============================  ===============  ===================  ==============
Instance                         Macro                            Size (um)        Contents             Bits used
===============================  ===============================  ===============  ===================  ==============
g_segment[1..8].u_segment.u_ram  RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  Two words per entry  64 x 256
u_region_map.u_ram               RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  Four thresholds      32 x up to 510
u_candidate_fifo.u_ram_low       RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  Record bits 31:0     32 x 256
u_candidate_fifo.u_ram_high      RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  Record bits 63:32    32 x 256
===============================  ===============================  ===============  ===================  ==============

Every SRAM sits behind a wrapper, with its BIST inputs tied inactive, its
bit mask enabled and its delay pins tied to 1. Every read data pin is
captured by a register placed at the pin, with no logic between. The
two-port FIFO macros have no conflict handling, so an entry is free only
from the cycle after it is read, and no entry is read and written in the
same cycle.

9. Floorplan
============

The die is a rectangle of 1.6:1, sized so that standard cells with scan
flops plus macros fill 62% of the core at the floorplan. From the first
synthesis (82,836 cells, 9,426 flops taken as scan flops) this gives a
die of 2504.6 x 1568.7 um (3.93 mm2), within the limit of 7 mm2.

Every macro keeps its pins on one long edge and blocks Metal1 to Metal4,
so the macros stand where no logic has to cross them. Segments 1 to 3
form a row along the north edge in R0 (pins down) and segments 6 to 8 a
row along the south edge in MX (pins up), flush with the core. Segments
4 and 5 stand back to back at the west edge between the rows, segment 4
in MX over segment 5 in R0, so that the pixel under test and tap 5 face
the logic above and below the pair. The FIFO pair stands at the east
edge with its pins facing a channel of 160 um that ends at the cand_*
pins, and the region map stands east of the west pair, under the north
band, with its pins facing down to the compare stage. The south row
leaves 115 um free at the east end of the south edge, which takes the
AHB-Lite, run control, clock, reset, test and scan pins (126 pins at a
pitch of about 0.96 um on Metal2). Every pin edge has a
40 um halo and every other macro edge a 10 um halo.

Table 11 gives the logic bands. Each tap's segment logic, aligner and
bank form one placement region beside its segment, sized from the
synthesized area at the placer's density of 0.65. The regions steer
global placement alone and are released after it, so that repair
buffers and legalization can use any free site. The read data register
of every macro pin stands just outside the pin halo in front of its pin.

=====================  ===============================================
Band                   Contents
=====================  ===============================================
North, under row       Taps 0 to 3, from the west edge
South, over row        Taps 6 to 8, from the west edge
Under the west pair    Tap 5
Over the west pair     Tap 4, the pixel under test
Middle                 Lane sorters between the region map and the
                       FIFO pair, compare stage, packer, fabric side
=====================  ===============================================

Scan chains are stitched by location over strips of 20 um, one clock
domain each, after the final global placement.

10. Clock tree and power
========================

The clk_pix tree serves about 8,600 registers, behind clock gates on every
stage group of the aligners, banks, sorters and compare, and 13 macro
clock pins. Leaves carry at most eight sinks, the fanout limit of the
kit's Liberty. The clk_fab tree serves about 830 registers of the fabric
side. Both roots enter at the south pins east of the south row.

Port budgets count from the mean clock arrival at the registers, so the
insertion delay itself costs no port time. It is held to 2.5 ns at the
slow corner (a third of the pixel period), and the spread of arrivals
among the registers of one clock to 0.5 ns, which leaves the
multiply-add kernel of the banks its margin. Table 12 gives the figures
of run route_08 on placement estimates (make check-clocks).

=======  =======  ====================  ==========  ==========
Clock    Corner   Insertion (ns)        Skew (ns)   Limit (ns)
=======  =======  ====================  ==========  ==========
clk_pix  slow     1.73 to 2.08          0.35        2.5, 0.5
clk_pix  fast     0.84 to 1.04          0.20
clk_fab  slow     1.05 to 1.22          0.16        2.5, 0.5
clk_fab  fast     0.50 to 0.60          0.09
=======  =======  ====================  ==========  ==========

make check-clocks now judges the registers alone and reports the SRAM
clock pins apart (memory plan, section 3); over the registers of the
same layout it gives clk_pix 1.78 to 2.08 ns (skew 0.30) at the slow
corner.

The macro clock pins hang on the common clk_pix tree like any register,
with no branch of their own. In run route_08 they are reached 1.91 to
2.01 ns after the clk_pix pin at the slow corner (sign-off parasitics,
5% late derate), the region map's at 2.01 ns, so they lie in the late
half of the registers' range. A late macro clock takes setup time from
the read paths and adds to the hold requirement at the address and data
pins. The read paths meet setup at sign-off (run record route_08, worst
paths by class), and the hold margin at the macro inputs is repaired on
the extracted routed layout (section 10.1).

10.1 Hold repair
----------------

Hold is repaired twice. After global routing the flow repairs hold to
0.1 ns on wire estimates, which on short SRAM input paths run up to
0.1 ns longer than extraction gives. After detailed routing a further
stage extracts the routed layout, repairs hold to 0.05 ns on the
extracted wires at both corners, and routes again only the nets whose
pins or cells changed. The 0.05 ns cover the difference between the
nominal extraction of the flow and the minimum capacitance of the fast
corner at sign-off (0.88 of nominal).

10.2 Power
----------

Power is Metal1 rails, Metal4 straps (1.0 um at 75.6 um), Metal5 straps
(2.2 um at 60.48 um) and TopMetal1 straps (4.4 um at 75.6 um) that are
the block's supply pins. Metal5 stripes (2.0 um at 20 um) cross each
macro's VDD!, VDDARRAY! and VSS! stripes on Metal4. Nothing is drawn on
TopMetal2, which belongs to the chip. The block's share of the static
IR drop is 3% per rail, fed where the chip's TopMetal2 straps cross the
block's pins as the integration notes state.

10.3 Clock gating of release 1.6
--------------------------------

Release 1.6 gates the clocks of the registers that hold in most cycles,
through a third patch applied after the mask and bad-pixel patches
(eco/low_power.patch). Every gate is the kit's sg13g2_slgcp_1 through
the clock_gate wrapper, with its test enable on scan_en, so that every
gate is open in shift mode and the 16 chains shift through it. Each
enable is the load condition that its registers already had, or a
registered superset of it, so that ports, handshakes and latency stay
release 1.5's cycle for cycle.

- Bank gates. The line segments' gather, write data, capture and pair
  registers; config_sync's held request, configuration copy, read data
  and both pixel-side banks; the region map's position, write data,
  read capture, lookup, entry, window, threshold and read data
  registers; the FIFO's and packer's write data, read capture, prefetch,
  output and record registers; one gate for each holding bank of
  config_registers, tap_setup, run_control and pixel_input. The AHB
  target gives the pitch and request phases, so that no enable reads
  hwdata.
- Group gates. u_segment_gate in each line segment and u_map_gate in
  the region map stop the whole unit's branch of the tree while it
  idles. Both are open while ram_clear is asserted, since the access
  and read delays and the SRAM drive registers clear only on clock
  edges. The map's gate is also open while the pixel side has a map
  access or an apply pending, while any of its delay lines, lookups or
  macro accesses is active, so that no access waits for it to wake.
  The segments' write_turn register stays on the free clock, so that
  the macros' write and read turns fall on release 1.5's cycles.

The patched design has 146 clock gates (release 1.5: 63). The tree
keeps the limits of this section: leaves of at most eight sinks,
insertion at most 2.5 ns and skew at most 0.5 ns over every register,
gated ones included. On the workload run (test=workload, seed 1, typical
corner, whole run) release 1.6 draws 33.22 mW against release 1.5's
63.13 mW (run low_power_03); the integration notes give the power by
phase and by group.

11. Speed grade 140 MHz
=======================

The tool's faster scan option runs the pixel clock at 140 MHz. The
speed grade (release 1.2) is release 1.1's design, with the same RTL,
function, latency and throughput per cycle, laid out again at the
shorter period inside release 1.1's outline, with its pins, macros and
supply straps. Table 13 compares the two grades. The port budgets keep
their absolute figures, because the neighbours' logic and wires do not
shrink with the period.

.. list-table:: Table 13. Speed grades
   :header-rows: 1

   * - Item
     - Standard grade (releases 1.0, 1.1)
     - Speed grade 140 MHz (release 1.2)
   * - clk_pix period, setup uncertainty
     - 7.843 ns (127.5 MHz), 0.235 ns
     - 7.142 ns (140 MHz), 0.235 ns
   * - clk_fab, scan shift
     - 10 ns; 40 ns with 16 ns budgets
     - unchanged
   * - Throughput of one channel
     - 510 Mpixel/s (4 pixels per cycle)
     - 560 Mpixel/s (4 pixels per cycle)
   * - Latency after the pixel four pitches ahead
     - 15 cycles at every pitch (117.6 ns)
     - 15 cycles at every pitch (107.1 ns)
   * - pix_in_* budget, input and output
     - 5.10 ns
     - 5.10 ns
   * - cand_* budget, input and output
     - 3.53 ns
     - 3.53 ns
   * - h* budget (clk_fab)
     - 5.0 ns
     - 5.0 ns
   * - run_* and other ports
     - 3.1 ns
     - 3.1 ns
   * - Crossing bound
     - 7.843 ns
     - 7.142 ns
   * - Power in the bench's workload (sign-off, typical corner)
     - 63.9 mW (run route_08)
     - 65.8 mW (run grade_05)
   * - Outline
     - 2504.64 x 1568.70 um, 62% start
     - release 1.1's die and core; 62.0% start of its own

The grade's constraints are the standard grade's files: the pixel
period and the crossing bound are variables that the grade's sign-off
modes and flow set to 7.142 ns.

Three changes in the layout carry the shorter period. The region map's
clock pin leaves the tree 0.40 ns ahead of the registers' mean arrival
through a buffer of its own (the plan's early branch, memory plan,
section 3), since its read alone takes 6.74 ns at the slow corner. The
65 candidate output registers take their clock through one more buffer,
0.13 ns after the registers' mean, within sign-off's window for port
registers, so that cand_ready, which arrives 3.53 ns after the merger's
clock, has more time. The routed layout's repair stage repairs setup to
0.15 ns on its extracted wires before it repairs hold (section 10.1).

12. Compact derivative
======================

The chip carries eight channels, so every square millimetre of one
channel counts eight times. The compact derivative (release 1.3) is
release 1.1's design, with the same RTL, bench, function, clocks, modes
and port budgets, laid out again at the standard grade in an outline of
at most 3,536,000 um2, 90% of release 1.1's die. The spare-cell base
(release 1.4) is release 1.3's design and layout plan with spare-cell
islands and a fixed cell at every pin, in release 1.3's outline with
its limits unchanged. Release 1.5 adds the bad-pixel code of section
2.5 as a metal-only ECO on release 1.4's routed database, so that the
chip keeps the base's masks below Metal1, with release 1.4's limits.
Release 1.6 is a new layout of release 1.5's function, from synthesis
on, in release 1.4's floorplan and release 1.5's outline and pins, with
the clock gating of section 10.3 to draw at most 53.6 mW on the
workload run, 15% less than release 1.5. Release 1.7 is release 1.6
with the handshake of section 6.4, laid out anew by release 1.6's flow
and settings in the same floorplan, outline and pins, with release
1.6's limits. Table 14 gives the builds beside release 1.1.

.. list-table:: Table 14. Builds of the standard grade
   :header-rows: 1

   * - Item
     - Release 1.1
     - Compact derivative (release 1.3)
     - Spare-cell base (release 1.4)
     - Metal-only ECO (release 1.5)
     - Low-power respin (release 1.6)
     - Handshake mend (release 1.7)
   * - Die
     - 2504.64 x 1568.70 um, 3,929,029 um2
     - 2504.64 x 1409.94 um, 3,531,392 um2 (389,637 um2 less)
     - release 1.3's, frozen
     - release 1.4's, frozen
     - release 1.5's outline, frozen
     - release 1.6's outline, frozen
   * - Core, starting utilization
     - 2473.92 x 1538.46 um, 0.62
     - 2473.92 x 1379.70 um, 0.690
     - release 1.3's core
     - release 1.4's core and placement, frozen
     - release 1.4's core; 0.67 start from the respin's own synthesized
       area, 0.708 as placed (run low_power_03)
     - release 1.4's core and release 1.6's start of 0.67
   * - Aspect ratio (width to height)
     - 1.597
     - 1.776
     - 1.776
     - 1.776
     - 1.776
     - 1.776
   * - Pins
     - pix_in_* west, cand_* east, the rest south
     - release 1.1's names, sides and order per side; west and east
       places fitted to the new spans, south places kept
     - release 1.3's names, sides, order and places, frozen, with a
       fixed pin cell at every pin
     - release 1.4's, frozen, with a LEF equal to release 1.4's byte
       for byte
     - release 1.5's names, sides, order and places, frozen, with
       release 1.4's pin cells; LEF equal to release 1.5's but for
       antenna figures
     - release 1.6's, frozen, with release 1.4's pin cells; LEF equal
       to release 1.6's but for antenna figures
   * - Macros
     - release 1.0's floorplan
     - the derivative's (memory plan, section 4)
     - release 1.3's places
     - release 1.4's places
     - release 1.4's places and orientations
     - release 1.4's places and orientations
   * - Supply straps
     - TopMetal1 at the chip's TopMetal2 pitch
     - the same
     - the same
     - the same, with TopMetal1 and TopVia1 frozen
     - release 1.4's grid
     - release 1.4's grid
   * - Spare cells
     - none
     - none
     - 64 islands on a grid about 200 um apart, fixed before global
       placement (run spare_02)
     - 53 of release 1.4's spare cells from 22 islands reconnected
       in Metal1 to Metal4, no cell added, removed or moved (run
       bad_pixel_01)
     - release 1.4's 64 islands at their places, every spare unused:
       the bad-pixel term is synthesized with the rest of the logic
     - release 1.4's 64 islands at their places, every spare unused
   * - Sign-off configuration
     - signoff/compare_engine_care_mask.toml
     - signoff/compare_engine_compact.toml
     - signoff/compare_engine_spare.toml
     - signoff/compare_engine_bad_pixel.toml
     - signoff/compare_engine_low_power.toml
     - signoff/compare_engine_handshake.toml
   * - Locked limits
     - signoff/compare_engine.limits.toml
     - signoff/compare_engine_compact.limits.toml
     - signoff/compare_engine_spare.limits.toml (release 1.3's,
       unchanged)
     - signoff/compare_engine_spare.limits.toml (release 1.4's)
     - signoff/compare_engine_low_power.limits.toml (release 1.4's,
       with the power goal, the run's length and the setup slack floor)
     - signoff/compare_engine_low_power.limits.toml (release 1.6's)
   * - Build folder, flow variant
     - build/care_mask, care_mask
     - build/compact, compact
     - build/spare, spare
     - build/bad_pixel, bad_pixel
     - build/low_power, low_power
     - build/handshake, handshake
   * - Make targets (layout, sign-off)
     - eco, signoff-eco
     - compact-final, signoff-compact
     - spare-final, signoff-spare
     - bad-layout, signoff-bad
     - lp-final, signoff-lp
     - hs-final, signoff-hs

The derivative's flow, settings and checks are its own
(compact/compact.mk, flow/config_compact.mk); run records are in
runs/compact_runs.rst.
