.. ====================================================================
.. low_power_runs.rst
.. Trial and working runs of the low-power respin
.. ====================================================================

==================================================
Low-power respin: trials and runs before release
==================================================

Release 1.6 is release 1.5's function laid out again from synthesis on
in release 1.4's floorplan, with a third patch of clock gates
(eco/low_power.patch) and power recovery after routing. The runs below
were made in the working build at 8 layout threads and 4 sign-off
threads. Power is sign-off's power check on the whole workload run
(test=workload, seed 1, func mode, typical corner), as the limit judges
it. Release 1.5 draws 63.130 mW (run bad_pixel_01,
runs/power_breakdown_bad_pixel.rst). The release's own run is
low_power_03 (runs/low_power_03.rst).

1. Release 1.5's breakdown against the plan
============================================

make lp-breakdown-base split release 1.5's 63.130 mW by group, unit
and phase (runs/power_breakdown_bad_pixel.rst) before any layout work.
Run again on a new build of release 1.5 beside run low_power_03, it
wrote the same table byte for byte. Release 1.5's 1,467 hold cells draw
0.136 mW (make lp-hold-chains).
The table sets its figures beside the plan's estimates (Compare engine
architecture, section 14.2).

==============================================  ===============  ===========================
Item                                            Plan             Measured (release 1.5)
==============================================  ===============  ===========================
Streaming share of the run                      about a quarter  23.8% (23,704 of 99,607 ns)
Segment macros while streaming                  about 58 mW      48.5 mW (region map 4.5 mW)
Ungated flops, pixel clock and fabric clock     4,380 and 825    4,521 and 825, and 128 spares
Power of the ungated flops                      about 14 mW      29.0 mW idle, 34.8 streaming
Clock tree ahead of the existing gates          not estimated    12.9 mW
==============================================  ===============  ===========================

The plan counted the flops' clock pins alone at about 22 fJ a cycle;
sign-off's per-instance power gives each ungated register about 43 fJ
a cycle with its data and output, and the tree that feeds them comes on
top. Stopping every ungated register would save X = 29.03 mW while
idle and Y = 34.79 mW while streaming, 0.762 X + 0.238 Y = 30.40 mW,
and with the units that must clock during the map load left running
the idle phases alone still give 0.762 X = 15.61 mW. The 9.5 mW can
therefore come from register gating while idle, the plan's own
measures, with the tree ahead of the gates (12.9 mW) as a further
source for gates high in the tree. No measure beyond the plan's was
needed. Release 1.6 then saved X = 35.9 mW while idle and Y = 18.7 mW
while streaming (runs/low_power_03.rst).

2. Gain of each measure
=======================

Each measure was judged on a routed layout of its own, since the whole
flow from synthesis to GDS takes under three minutes and sign-off's
power check five. No power estimate before routing was made for them,
against the plan's wish to judge each at placement or after the tree.
make lp-trials lays out three trials under their own variant names,
each with one measure fewer than the next (lowpower/trials.mk), and
make lp-gains tables sign-off's figures:

- lp_none is release 1.5's RTL (two patches) in the respin's flow,
  with release 1.4's starting utilization of 0.69.
- lp_banks adds the third patch with the group gates held open (their
  enables tied to 1 in a derived patch; synthesis keeps the cells).
- lp_gates is the whole third patch, without power recovery.
- low_power is release 1.6: the same with power recovery after routing
  (run low_power_03).

All four ran with the repair stage's settings of commit d2bf14f (setup
repaired to 0.40 ns, 0.20 ns kept through hold repair); the trials had
first been run with the earlier 0.25 ns and no margin in hold repair,
and gave the same figures to 0.01 mW.

The table gives the power in mW by sign-off's groups, and each trial's
gain over the one before.

=========  =====  =====  ==========  =============  =====  =======  =====
Trial      Power  Clock  Sequential  Combinational  Macro  Leakage  Gain
=========  =====  =====  ==========  =============  =====  =======  =====
lp_none    63.94  15.88       37.56           6.55   3.96     0.02
lp_banks   35.54   8.66       17.03           5.89   3.96     0.02  28.40
lp_gates   33.27   7.49       15.90           5.93   3.96     0.02   2.27
low_power  33.22   7.49       15.89           5.89   3.96     0.02   0.05
=========  =====  =====  ==========  =============  =====  =======  =====

Every run lasts 99,607.035 ns, release 1.5's length, so the handshakes
kept their timing. The bank gates give almost all of the saving. They
stop the 2,872 gated segment registers, config_sync's 825, the FIFO's
and packer's 520, the region map's 309 and the configuration banks
while no data moves, and the tree's branches below them stop with them
(clock group 15.88 to 8.66 mW). The group gates stop the branches
above the segments' and the map's bank gates while those units idle
(clock 8.66 to 7.49 mW, sequential 17.03 to 15.90 mW). Power recovery
downsized 2,425 cells for 0.05 mW, since the combinational group draws
little outside streaming. Macro power is unchanged, as the plan
foresaw. From lp_none to release 1.6 the power falls by 30.72 mW
(48.0%).

lp_none lays out release 1.5's RTL at 0.81 mW above release 1.5
(63.94 against 63.13 mW), with its own placement and tree in the same
floorplan. The difference lies in the clock group (15.88 against 15.20
mW) and is not taken into the gains.

3. Runs that failed
===================

The first lp_none run stopped at the floorplan, whose check found a
starting utilization of 0.690 against the stated 0.67 of the respin's
settings: without the bank gates the synthesized area is the base's.
Each trial now states its own utilization (0.69 for lp_none, 0.67 for
the others).

Run lp_01, an earlier working build of the whole patch with power
recovery, passed sign-off's slack check in every mode but one: hold in
shift mode at the fast corner missed by 2.4 ps from rst_pix_n to the
first stage of the pixel clear synchronizer (u_clear_pix). The flow's
constraints relax the reset inputs, which in shift mode are single-cycle
paths into the synchronizers. The repair stage now runs a second hold
pass with the shift constraints (5_5_eco_hold_shift.log). That build
was not kept, and its figures come from its sign-off log alone.

Run low_power_01 is the layout of commit 6d99cfb. Its power was 33.219
mW (clock 7.486, sequential 15.896, combinational 5.881, macro 3.956
mW) and its floorplan compare, placed-design checks, clock check,
views, LEF compare and equivalence passed. The scan shift run failed:
10 of the 16 chains read as broken, because the power recovery had
upsized 20 flops to sg13g2_sdfrbp_2, which the flow's DONT_USE_CELLS
excludes and the chain tracer does not take as a scan flop. The repair
stage had not loaded that list. Commit ffd805f loads it for the
recovery, and the later runs have no sdfrbp_2.

Run low_power_02 is the layout of commit ffd805f. Its power was 33.215
mW, and every own check passed: floorplan compare, placed-design checks
on the placed and routed DEF, clock check, views by mode and their
negative case, LEF compare, netlist check, scan shift through all 16
chains, four-state run, equivalence, the bench with assertions, the
phase times and the tree counts. Its whole sign-off failed the goal on
setup slack, with 30 checks passed::

    FAIL  goals        6 of 7 items passed, 0 s
          setup_slack_ns: 0.085657 (at least 0.1)

The worst path ran from an aligner register to an interpolator bank's
pair sum. The repair stage had repaired setup to 0.25 ns on the flow's
nominal extraction, downsized cells down to that margin, and let hold
repair take setup slack down to zero: it ended at +0.211 ns nominal,
and sign-off's maximum RC read 0.125 ns less. Commit d2bf14f repairs
setup to 0.40 ns before the recovery and keeps 0.20 ns through hold
repair (run low_power_03: +0.392 ns nominal, +0.279 ns at sign-off).
Its record check also failed, since runs/signoff.csv had no row for
the configuration yet.

4. Probes of the group gates
============================

make lp-gate-probes takes one term out of a group gate's enable in a
copy of the patched RTL and runs the twelve bench runs on it with the
patch's assertions. The table gives the runs that failed.

======================  ===========================================  ==================
Probe                   Enable in the copy                           Failing runs
======================  ===========================================  ==================
map_no_request_pending  map gate without request_pending             none
map_no_ram_clear        map gate without ram_clear                   resets, test_mode
segment_no_ram_clear    segment gate without ram_clear               none
======================  ===========================================  ==================

The bench holds the map gate's ram_clear term, but not the other two.
Without request_pending the map still wakes in time through the
commit, load and delay terms on every bench case, so the term's effect
on the handshake is not shown by the bench. The segment gate's
ram_clear term is not needed by any bench case. Both are listed as
weaknesses in the release notes.
