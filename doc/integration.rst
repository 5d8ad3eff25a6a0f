.. ====================================================================
.. integration.rst
.. Integration notes of the compare engine
.. ====================================================================

==========================
Integration notes
==========================

1. Block
========

The compare engine is one flat hard block, ``compare_engine``, with
pins on Metal2 and Metal3 and supply pins on TopMetal1. TopMetal2 is
left to the chip. Every interface lies on one edge: the pixel input on
the west edge in the north band, the candidate output on the east edge,
and the AHB-Lite target, run control, clocks, resets and test ports on
the south edge.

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
75.6 um, which are its supply pins. The chip's TopMetal2 straps are
expected to cross them and feed them where they cross. The static IR
drop limit of 3% per rail is the block's share.

4. Software
===========

After a pixel reset the engine must be applied again. After a request
time-out (a stopped pixel clock) every apply and map access is refused
until a pixel reset. The register map and every response are in the
interface document.
