.. ----------------------------------------------------------------------------
.. slice_placement.rst
.. Run record: slice placement at 1 GHz
.. ----------------------------------------------------------------------------

===================================
Slice Runs 4 and 8: Placed Timing
===================================

Run 4 placed the first complete slice (commit 6bebc2e, two lanes). Timing
repair ended at -240.1 ps, with 22.3 ns of TNS. Before repair the worst
paths were the multiplier's second stage, -581 ps, where Yosys had mapped
the 48-bit product add into a chain of about 30 AO21 and OA21 cells, and the
histogram's counters, -241 ps.

The RTL then gained a Kogge-Stone product adder, a rebalanced FP32 adder and a
histogram with registered bucket hits. Run 8 (commit 255a841, one lane, the
default by then) met timing after repair at +11.8 ps with no failing
endpoint, from -241.3 ps after global placement. The tightest paths after
repair are the compress adders and the multiplier's second stage, at 17 to 20
cells deep.

=================================  ===========  ===========
Figure                             Run 4        Run 8
=================================  ===========  ===========
WNS after global placement, ps     n/a          -241.3
WNS after repair, ps               -240.1       +11.8
TNS after repair, ps               -22,327      0
Worst hold, ps                     +21.0        +36.4
Utilization                        52.2%        52.0%
Placed cells                       72,825       69,351
Die, um                                         109.368 x 288.360
=================================  ===========  ===========

Run 10 placed the slice of commit 22c8633, after the RTL rework of the
multiplier, the FP32 adder and the histogram. It met timing at +11.1 ps, from
-235.6 ps after global placement, with 149 buffers added by repair against 368
in run 8. Its tightest path is the histogram scan step, whose six bits drive
640 counters. Chains are 3,046 and 3,047 flops long.

Run 4's scan chains ended on a net shared by all four scan outputs. The
flow's floorplan check caught it, and run 8 has four chains of 3,019 and
3,020 flops. Hold was not repaired in either run, since it is judged after
the clock tree, which neither run built.

The outline is 109.4 by 288.4 um, not the planned 86 by 229 um, because the
core is sized from the synthesized area, which is 2.6 times the estimate.
