.. ====================================================================
.. interface.rst
.. Compare engine ports and registers
.. ====================================================================

====================================
Compare engine interface
====================================

1. Ports
========

Every interface lies on one edge of the block. Table 1 lists the ports.
Outputs marked registered come straight from a flip-flop.

=================  =====  ======  =======  =====  ===================================
Port               Dir    Width   Clock    Edge   Notes
=================  =====  ======  =======  =====  ===================================
pix_in_data        in     32      clk_pix  West   Pixel 4w + j in bits 8j + 7 to 8j
pix_in_valid       in     1       clk_pix  West
pix_in_ready       out    1       clk_pix  West   Registered, credit-based
cand_data          out    64      clk_pix  East   Registered, record format in the spec
cand_valid         out    1       clk_pix  East   Registered
cand_ready         in     1       clk_pix  East
hsel               in     1       clk_fab  South
haddr              in     12      clk_fab  South
htrans             in     2       clk_fab  South
hwrite             in     1       clk_fab  South
hsize              in     3       clk_fab  South
hwdata             in     32      clk_fab  South
hready             in     1       clk_fab  South
hreadyout          out    1       clk_fab  South  Registered
hrdata             out    32      clk_fab  South  Registered
hresp              out    1       clk_fab  South  Registered
run_enable         in     1       clk_pix  South  Level
run_busy           out    1       clk_pix  South  Registered
clk_pix            in     1       -        South
clk_fab            in     1       -        South
rst_pix_n          in     1       async    South  Asserted low
rst_fab_n          in     1       async    South  Asserted low, released on clk_fab
test_mode          in     1       static   South
scan_en            in     1       both     South
scan_in            in     16      both     South  Chain inputs, stitched by the flow
scan_out           out    16      both     South  Chain outputs, low in the RTL
=================  =====  ======  =======  =====  ===================================

A transfer takes place on a rising clock edge at which valid and ready
are both high. pix_in_ready, cand_valid and cand_data never depend
combinationally on an input. cand_data is held while cand_valid is high
and cand_ready low.

From release 1.5 on, the pixel code 255 on pix_in_data is reserved for a
bad pixel. The front end must clip every corrected pixel at 254, and
must send 255 only for a pixel that its bad-pixel correction could not
replace. A pixel under test at 255 never gives a hit, whatever its
threshold, but its lane keeps its DIFF field in a record that another
lane's hit writes. A reference copy at 255 enters the median like any
other value, and a pixel at 254 hits as before (Compare engine
specification, section 2.5). In releases 1.0 to 1.4 the code 255 is an
ordinary pixel value.

2. Register map
===============

Table 2 gives the AHB-Lite register map. A transfer starts when hsel,
htrans[1] and hready are high, so NONSEQ and SEQ transfers are served
alike and htrans[0] is not read. Only 32-bit aligned transfers
(hsize = 2, haddr[1:0] = 0) are accepted. Any other size or alignment,
and any address not listed, ends with an ERROR response and changes
nothing.

=================  ========  ======  ===========  ==================================================
Address            Name      Access  Reset        Contents
=================  ========  ======  ===========  ==================================================
0x000              CONTROL   W       0            Bit 0 APPLY: a write of 1 requests an apply
0x004              STATUS    R       0x5          Bit 0 BUSY is run_busy (START, RUN and DRAIN).
                                                   Bit 1 CONFIGURED is the configured state
                                                   (Compare engine specification, section 6.1).
                                                   Bit 2 PIX_RESET is high while the pixel domain
                                                   is in reset.
0x008              PITCH     RW      0x01000      Bits 16:0 pitch code Pq in 1/64 pixel
0x00C              INFO      R       TAPS         Bits 2:0 the kernel length TAPS
0x100 + 32t + 4i   COEF      RW      0            Bits 9:0 signed coefficient i of reference tap t
0x800 + 4e         MAP       RW      none         Map entry e (0 to 511), four 8-bit thresholds
=================  ========  ======  ===========  ==================================================

Reference tap t = 0 to 7 is tap 0, 1, 2, 3, 5, 6, 7, 8. Coefficient i runs
from 0 to TAPS - 1, oldest sample first. In a MAP entry, byte b holds the
threshold of position 4e + b. From release 1.1 on, the code 255 masks its
position, which then never gives a hit. Codes 0 to 254 set the threshold
at 8 times the code in 1/8 grey level (Compare engine specification,
section 2.5). In release 1.0 the code 255 is an ordinary threshold.

Bits not listed read as 0 and are ignored on a write, and CONTROL reads
as 0. Status bits reach the fabric through synchronizers and lag the
pixel domain by up to three clk_fab cycles. After a fabric reset they
read BUSY = 1 and PIX_RESET = 1 until the synchronizers have filled.

3. Responses
============

Table 3 gives every response. ERROR is the two-cycle AHB-Lite response.

========================================  ===================================================  ========
Access                                    Condition                                            Response
========================================  ===================================================  ========
Write PITCH                               Pq outside 4096 to 130560                            ERROR
Write PITCH or COEF                       BUSY reads 1                                         ERROR
Write PITCH                               otherwise                                            OKAY, one wait
Write COEF                                otherwise                                            OKAY, zero wait
Read CONTROL, PITCH, COEF, STATUS, INFO   always                                               OKAY, zero wait
Write STATUS or INFO                      always                                               ERROR
Write CONTROL with APPLY = 1              accepted by the pixel domain                         OKAY
Write CONTROL with APPLY = 1              refused, in reset, after a fabric reset or time-out  ERROR
Write CONTROL with APPLY = 0              always                                               OKAY, one wait
Read or write MAP                         accepted by the pixel domain                         OKAY
Read or write MAP                         refused, in reset, after a fabric reset or time-out  ERROR
========================================  ===================================================  ========

An apply or a map access holds hreadyout low while it crosses to the
pixel domain and back, 8 to 10 clk_fab cycles for an apply and 12 to 15
for a map access. The pixel
domain refuses it while a run is in START, RUN or DRAIN. A request that
no acknowledge answers times out with 258 wait states followed by the
two-cycle ERROR.

The fabric ends an apply or a map access with ERROR at once (within
three wait states) in these cases:

- While PIX_RESET reads 1.
- After a fabric reset, until the pixel domain has finished or dropped
  any request that it still holds from before the reset. With clk_pix
  running this ends as PIX_RESET returns to 0 after the reset, and with
  clk_pix stopped it ends within the time of one map access after
  clk_pix runs again.
- After a time-out, until the fabric has seen PIX_RESET at 1, which it
  does after a pixel reset and after a fabric reset.

A refused map write changes no entry, and a refused apply leaves the
applied configuration as it was. A time-out cancels only a request that
the pixel domain had not committed (Compare engine specification,
section 6.4). A map write or apply that it had committed before clk_pix
stopped is carried out when clk_pix restarts, with or without a fabric
reset in between, although its response was ERROR.

PITCH and CONTROL writes take one wait state, because the range check
and the APPLY bit need the write data of the data phase and hresp is
registered. An apply request also takes a copy of the pitch and the
coefficients at its start (holding registers without reset), so a fabric
reset in the last cycles of the handshake cannot hand a cleared register
file to the pixel domain.

4. Requests that meet
=====================

Table 4 gives the outcome wherever two requests can meet on one
resource.

=============================================  ====================================================
Case                                           Outcome
=============================================  ====================================================
Apply or map access against run_enable rising  The pixel domain decides in its own clock. A request
                                               seen first holds the run in IDLE until it has been
                                               answered, and then the run starts. A run that started
                                               first refuses the request (ERROR).
Configuration write during a run               ERROR once BUSY reads 1. A write that lands in the
                                               few cycles before BUSY reads 1 gets OKAY and changes
                                               only the fabric register, never the running
                                               configuration.
Map access or apply during a pixel reset       ERROR, and nothing changes.
Pixel reset during a map access or apply       A request that the pixel domain had already
                                               answered ends OKAY and has been carried out, even
                                               with rst_pix_n asserted up to about four clk_fab
                                               cycles before its response ends, because the
                                               acknowledge is already crossing. Any other ends
                                               with ERROR. A map entry holds either its old or its
                                               new value (a write committed before the reset
                                               stays), and no other entry changes. The reset
                                               clears CONFIGURED in either case.
Fabric reset during a handshake                The request is cancelled unless it was committed,
                                               that is unless its request level was still high at
                                               the clk_pix edge that captured it (Compare engine
                                               specification, section 6.4). A committed apply or
                                               map write is carried out, also when clk_pix stops
                                               before it is done and restarts later.
FIFO full against new hits                     Never happens: pix_in_ready falls first (credit).
run_enable falling with input in flight        Every word accepted up to and including the first
                                               cycle of DRAIN, the cycle after the edge at which
                                               run_enable is seen low, is processed. The run
                                               drains, then run_busy falls.
Pixel reset during a run                       The run ends at once, records in flight are lost,
                                               and the engine must be applied again.
Fabric reset during a run                      The run continues on its applied configuration.
=============================================  ====================================================

5. Reset behaviour at the ports
===============================

Table 5 gives each output while its domain is in reset. Outputs fall
asynchronously when the reset is asserted.

============  ===============  =====================================================
Output        Value in reset   First cycle after release
============  ===============  =====================================================
pix_in_ready  0                0 until a run starts
cand_valid    0                0 until a record is ready
run_busy      0                0, the engine is not configured
hreadyout     1                1, a transfer is taken in the first cycle
hresp         0                0
hrdata        0                0
============  ===============  =====================================================
