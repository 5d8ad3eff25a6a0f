.. ====================================================================
.. handshake_01.rst
.. Run handshake_01: release 1.7, the handshake mend
.. ====================================================================

==================================================
Run handshake_01: release 1.7, the handshake mend
==================================================

Run handshake_01 is the layout that make hs-final (8 layout threads)
gave in the working build for the RTL of commit 1457e7e: the released
RTL with the mask, bad-pixel, clock-gating and handshake patches,
synthesized and laid out by release 1.6's flow and settings in release
1.4's floorplan, with release 1.6's outline, pins and pin order. The
bench cases that commit 72f845d adds to the patch do not reach
synthesis, so the layout stands at that commit too. It is the only run
of release 1.7.

1. Cause and fix
================

A fabric reset drops the request level on the fabric side alone. With
clk_pix stopped after the pixel side had taken a map read, release
1.6's fabric saw the acknowledge copy fall two cycles after the
release, raised the next request at once, and the pixel side, still
seeing the old level in its synchronizer, finished the old read and
answered the new request with it. The bench's new cases show it on
release 1.6's RTL in sign-off's bench (make hs-bench-released):

::

  FAIL  bench        15 of 16 items passed, 40 s
        fail run/test=reset_map,seed=11,cases=cases: BENCH FAIL 72 of 72
        cases with clk_pix stopped across a fabric reset failed, first:
        map read 61 after map read 8, clk_pix stopped at cycle 3 + 0 ps:
        OKAY with a0080808, entry 61 holds a03d3d3d (entry 8 holds
        a0080808)

The fourth patch gives the pixel side a busy register, synchronized
into clk_fab with a reset value of 1. The fabric raises a request only
when it sees neither the acknowledge nor the busy level, and after a
fabric reset it refuses every request until the busy level has read
low. The pixel side captures on the second edge that sees the request.
On release 1.7's RTL all 72 cases pass. Of the second requests, most
end with ERROR at once, because the pixel side still holds the first
read when they arrive; a read that is repeated is served within one
map access after clk_pix restarts.

The bench's wait states, from its WAITS lines in both simulators:

================  ==============  ==============
Transfer          Release 1.6     Release 1.7
================  ==============  ==============
Map read          12 to 14        12 to 15
Map write         12 to 14        12 to 15
Apply             8 to 9          8 to 10
Time-out          258, ERROR      258, ERROR
================  ==============  ==============

2. Layout
=========

Synthesis gave 76,809 cells, 9,434 of them registers (release 1.6:
76,671 and 9,430), and the same 146 clock gates. The four new
registers are the pixel side's busy register, its two synchronizer
stages and the fabric's refusal flag. The placed-design check reads
89,744 cells and 0.708 of the core as placed. The table gives the
repair stage's slack from its log (the flow's nominal extraction, slow
corner for setup, fast for hold) beside run low_power_03.

====================================  ==================  ==================
Point of the repair stage             handshake_01 (ns)   low_power_03 (ns)
====================================  ==================  ==================
Before, setup / hold                  +0.067 / +0.042     +0.221 / +0.043
After setup repair and recovery       +0.402 / +0.065     +0.401 / +0.077
After hold repair, function mode      +0.379 / +0.096     +0.392 / +0.104
Hold cells added, function / shift    349 / 2             306 / 2
====================================  ==================  ==================

The floorplan compare found die, rows, macros, pin cells, spare cells
and the supply wiring equal to release 1.4's on the placed and the
routed DEF (make hs-check-floorplan). The first global route left 10
gcell edges over capacity by one track, as release 1.6's did, and
detailed routing ended with no violation. The LEF equals release
1.6's but for 503 antenna lines (make hs-same-lef). The clock check on
the database read from the hand-off DEF gives clk_pix registers 2.042
to 2.386 ns (skew 0.343 ns) and clk_fab 1.295 to 1.478 ns (skew 0.182
ns), and the 16 scan chains hold 9,434 flops.

3. Sign-off
===========

The whole sign-off on the working build (signoff run at six threads,
build/signoff/handshake, commit 72f845d's bench) passed every check but
the record, which had no row of release 1.7 yet::

    PASS  bench        16 of 16 items passed, 114 s
    PASS  crossings    12 of 12 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  slack        42 of 42 items passed, 376 s
    PASS  coverage     3 of 3 items passed, 416 s
    PASS  frozen       4 of 4 items passed, 419 s
    PASS  power        4 of 4 items passed, 763 s
    PASS  drc          3 of 3 items passed, 1430 s
    PASS  rtl          7 of 7 items passed, 1485 s
    PASS  ir           2 of 2 items passed, 1564 s
    PASS  gatesim      24 of 24 items passed, 1583 s
    PASS  mutants      2 of 2 items passed, 1706 s
    PASS  lvs          12 of 12 items passed, 1727 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL compare_engine_handshake (not signed off): 31 passed; failed: record; not applicable: levels, faults

The table gives its main figures beside release 1.6's (run
low_power_03).

==============================  ==============  ==============
Figure                          low_power_03    handshake_01
==============================  ==============  ==============
Setup slack, slow corner        +0.279 ns       +0.306 ns
Hold slack, fast corner         +0.089 ns       +0.082 ns
Power on the workload run       33.222 mW       33.065 mW
Workload run                    99,607.035 ns   99,614.879 ns
Static IR drop, VDD / VSS       0.15 / 0.11 %   0.15 / 0.14 %
Lines, branches covered         99.42 / 97.74%  99.43 / 97.78%
Mutants caught, all / control   26/30, 20/20    26/30, 20/20
==============================  ==============  ==============

The worst setup path runs from haddr[4] to the AHB read data register,
and the worst hold path at the fast corner is the same in both modes.
The workload run is one clk_pix cycle longer, as the second capture
edge predicts. The four surviving mutants are release 1.6's. The new
crossing passed the crossings check under its own reason, and the
crossing bound of constraints/crossings.sdc covers its first stage by
name. The project's own checks passed on the layout: floorplan compare,
placed-design check on the placed and the routed DEF, clock check,
views and their check with its negative case, LEF compare and its
negative case, netlist check, scan shift through all 16 chains, the
four-state run, equivalence with the patched RTL (scan_en at 0), the
twelve bench runs with the third patch's assertions (make
hs-assert-sim), and sign-off's early run on the placed DEF (make
hs-early).

4. Unchecked
============

- The bench's cases take a map read as the first request. A cut apply
  or map write as the first request (design review, section 12, H3) is
  argued from the RTL, not simulated, and so is a restart of clk_pix
  within a setup window (H4).
- Most second requests end with ERROR at once, so the path in which the
  second request gives its own result ran for a few reads and applies
  per run and never for a write.
- The bench's bound of one map access for the refusals after clk_pix
  restarts is the interface's (section 3), and the bench cannot tell
  from the ports whether the pixel side had taken the first request
  when clk_pix stopped; it records 4 to 7 clk_pix edges before the stop.
