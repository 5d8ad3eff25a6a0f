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

3. Not checked
==============

Faults in the scan chains, the keep-outs and the routing layers were
not put in, so those checks were seen to pass only.
