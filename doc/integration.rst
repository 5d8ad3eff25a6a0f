.. ====================================================================
.. integration.rst
.. Integration notes of the compare engine
.. ====================================================================

==========================
Integration notes
==========================

1. Block
========

The compare engine is one flat hard block, ``compare_engine``, timed
whole at sign-off, so no flat timing across a hierarchy applies. It has
pins on Metal2 and Metal3 and supply pins on TopMetal1. TopMetal2 is
left to the chip. Every interface lies on one edge: the pixel input on
the west edge above the west segment pair, the candidate output on the
east edge in the channel of the FIFO pair, and the AHB-Lite target, run
control, clocks, resets and test enables on the south edge east of the
south segment row. Scan inputs and outputs of the clk_pix chains leave
on the west edge, those of the clk_fab chains on the east edge.

make views writes the hand-off views of the routed block, which Table 1
lists. The Liberty models are written one corner to a session, from the
functional constraints without the driving cell, so that each corner
keeps its own clock-to-output times.

=======================  ============================================
File                     Contents
=======================  ============================================
compare_engine.gds       Layout with the kit's SRAM layouts merged
compare_engine.lef       Abstract with pins and obstructions
compare_engine_slow.lib  Timing model, slow corner (1.08 V, 125 C)
compare_engine_fast.lib  Timing model, fast corner (1.32 V, -40 C)
compare_engine.v         Routed netlist
compare_engine.spef      Parasitics, nominal extraction rules
compare_engine.sdc       Functional constraints as read on the layout
=======================  ============================================

2. Clocks and resets
====================

clk_pix (127.5 MHz) and clk_fab (100 MHz) are asynchronous. In scan
shift both run at 25 MHz from the tester. rst_pix_n may be asserted at
any time and is synchronized inside the block. rst_fab_n must be released
synchronously to clk_fab by the fabric's reset controller, as the AHB
reset is. Each reset must be held for at least 80 ns. Both resets must
be asserted whenever test_mode changes.

Outputs of a domain in reset fall asynchronously when the reset is
asserted: pix_in_ready, cand_valid and run_busy for the pixel reset.
hreadyout stays high and hresp low during the fabric reset. Neighbouring
blocks must not take a falling pix_in_ready or cand_valid in the cycle of
a reset as a completed handshake.

3. Power
========

The block's grid ends in TopMetal1 straps 4.4 um wide at a pitch of
75.6 um, which are its supply pins. They run north to south over the
core, from y = 14.9 um to y = 1553.8 um. The core's west edge is at
x = 15.36 um, the first VSS strap is centred 13.6 um inside it, and
every VDD strap lies 37.8 um east of a VSS strap, so the die's width of
2504.64 um holds 33 straps of each net.

The chip's TopMetal2 straps run east to west across these pins and feed
them through vias where they cross. The block is signed off with the
TopMetal2 straps that Table 2 gives. They repeat the TopMetal1 pattern
across the height, with the first VSS strap centred 13.6 um above the
core's south edge (y = 15.12 um). Within the die's height of 1568.7 um
this gives 11 VSS and 10 VDD straps, and every crossing of straps of one
net is a feed point. The sign-off configuration lists them as the
supply sources, written from the routed layout by make power-sources
(363 on VSS and 330 on VDD in runs route_05 to route_07).

Table 2 gives the supply straps on both sides of the block boundary.

==========  ===========  ==========  =========================  =========================
Layer       Direction    Pitch (um)  VSS centres (um)           VDD centres (um)
==========  ===========  ==========  =========================  =========================
TopMetal1   North-south  75.6        x = 28.96 + 75.6 k         x = 66.76 + 75.6 k
TopMetal2   East-west    151.2       y = 28.72 + 151.2 j        y = 104.32 + 151.2 j
==========  ===========  ==========  =========================  =========================

The TopMetal2 pitch is twice the block's own, because the TopMetal1 straps
need no closer feed. A strap section between two feed points (151.2 um,
0.72 ohm) drops at its middle 0.09 V for each ampere that it draws,
while each net shares the block's current among about 300 such
sections. A chip grid with closer TopMetal2 straps only lowers the drop.
A coarser grid, or one at other heights, needs the IR check run again
with its own crossings, and so does a new floorplan.

The static IR drop limit of 3% per rail is the block's share. With
these feed points the block drops 0.20% (2.4 mV) at the 63.5 mW of the
workload (sign-off of run route_07).

4. Software
===========

The region map has no reset, so software writes every map entry of the
repeat cell before the first run. An unwritten entry gives an arbitrary
threshold in silicon, and an unknown one in gate-level simulation,
which then reaches the candidate stream and the input ready. After a
pixel reset the engine must be applied again. After a request
time-out (a stopped pixel clock) every apply and map access is refused
until a pixel reset. The register map and every response are in the
interface document.
