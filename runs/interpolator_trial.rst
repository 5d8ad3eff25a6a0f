.. ====================================================================
.. interpolator_trial.rst
.. Trial synthesis of one interpolator bank
.. ====================================================================

==========================================
Interpolator bank trial synthesis
==========================================

1. Design under trial
=====================

One interpolator bank (four lanes, three pipeline stages) was
synthesized alone in two kernel forms at TAPS = 4 and TAPS = 6, and in
the multiply-add form at TAPS = 2 as well. All trials belong to run
interpolator_trial.

The multiply-add form multiplies each sample by its coefficient and adds
the products in pairs in the first stage. The second stage adds the
pairs with the rounding constant and scales by 1/64, and the third
clamps the result to unsigned 8.2.

The distributed arithmetic form follows "Critical Path Reduction of
Distributed Arithmetic Based FIR Filter" (Sections II and III). Bit b of
the TAPS samples of a lane addresses a table of coefficient sums. The
table is split into pages addressed by the oldest samples, and a page
selector picks a page by the newest two samples (four pages of 4 entries
at TAPS = 4, four pages of 16 at TAPS = 6). Every lane needs a reference
in every cycle, so the eight bit planes of a lane are looked up at once,
and a bank holds 32 page lookups. The first stage adds the planes in
pairs, and the second and third stages are those of the multiply-add
form.

The table entries are sums of run-constant coefficients, and two
variants were built. In the first, every entry of two or more
coefficients is a register loaded with its sum on every clock, because
the bank has no load strobe (11 entries of 12 bits at TAPS = 4, 57 of
13 bits at TAPS = 6). Entries of one coefficient are the coefficient
itself, and the zero entry is a constant. In the second, every entry is
a combinational sum.

2. Setup
========

Synthesis used the slow library of the PDK (1.08 V, 125 C) with the
technology LEF for its wire estimate, four threads, and a clock of
7.843 ns with 0.235 ns setup uncertainty and a late derate of 5%.
Inputs and outputs carry 1.0 ns against the clock. Registers are plain
flip-flops, so the scan swap of the flow adds area but no cells.

Synthesis trades spare time for area, so every trial ends with a worst
slack near zero and the cells and area are the figures to compare.

The command of each trial is kept in tools/README.rst.

3. Results
==========

Table 1 gives the figures of one bank. Registers include the three
valid bits, and cells include the three clock gates.

==============================  =====  ======  =========  ==========  ===========
Kernel                          TAPS   Cells   Registers  Area (um2)  Worst slack
                                                                      (ns)
==============================  =====  ======  =========  ==========  ===========
Multiply-add                    2       3,163        151      36,489        0.10
Multiply-add                    4       6,371        251      71,625        0.003
Multiply-add                    6       9,627        331     106,388        0.02
Distributed, registered pages   4       8,421        447     101,397        0.09
Distributed, registered pages   6      33,186      1,076     369,830        0.11
Distributed, combinational      4       8,535        315      91,501        0.09
Distributed, combinational      6      34,814        335     342,470        0.08
==============================  =====  ======  =========  ==========  ===========

In every multiply-add trial the latest path runs from a coefficient or
sample input through the multipliers to a pair-sum register. The
registered pages move it to the page registers, and the combinational
pages to the plane-pair registers.

4. Choice
=========

The kernel is built as multiply-add. At TAPS = 4 it has at least 24% fewer
cells and 22% to 29% less area than the distributed forms, and at TAPS = 6
the distributed forms take about 3.5 times its cells.

The distributed form saves multipliers where one table serves every bit
of a sample in turn. Here each of the 32 lookups of a bank is a
2^TAPS-to-1 selection of 12 or 13 bits, which costs more than the
partial products and carry-save tree of a multiplier, and it doubles
with every further tap where the multipliers grow by one. The pages
shorten the lookup but leave the sum over eight planes, which in a
bit-parallel bank is an adder tree in place of the serial accumulator.

5. Consequence for the placed design
====================================

Table 2 gives the eight banks at each kernel length, with the 15% to
20% that placement adds (clock buffers, hold cells and repair).

=====  ===================  ==================
TAPS   Synthesized cells    Placed cells
=====  ===================  ==================
2      25,304               29,100 to 30,400
4      50,968               58,600 to 61,200
6      77,016               88,600 to 92,400
=====  ===================  ==================

At TAPS = 4 the banks land within 2% of the 52,000 cells planned, so
the whole design stays near 81,000 synthesized cells. TAPS = 6 adds
about 26,000 synthesized cells. The distributed form with registered
pages would have cost 67,400 synthesized cells at TAPS = 4.

6. Not checked
==============

The trials were not placed, so the slacks rest on the synthesis wire
estimate with ideal clocks. The port delays of 1.0 ns are assumed, and
the buffer that follows each clock gate in layout is not counted. Both
forms passed the same unit testbench against the kernel formula at
TAPS = 2, 4 and 6 (random coefficients from -512 to 511, random samples,
clamping at both ends). The distributed arithmetic source is not kept.
