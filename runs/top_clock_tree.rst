.. ----------------------------------------------------------------------------
.. top_clock_tree.rst
.. Run record: top clock tree trials
.. ----------------------------------------------------------------------------

=====================================
Top Runs 18 to 22: Clock Tree Trials
=====================================

The top's clock tree was tried on slice views of three kinds before the
slice was routed. Runs 18 and 19 read views written from the slice's
placement, and run 20 views from its clock tree stage with ideal clocks. The
placement view gives the slice's clock pin the whole unbuffered clock net,
3,539 fF, so the slice pins came out at 1.8 to 6.1 ns in run 18, and those
runs show only that the stage runs. Runs 21 and 22 read the early views that
the flow now writes from the slice's global route, with its tree, whose clock
pin has 30.8 fF and whose clock tree paths are 280 to 375 ps at SS.

Run 20 fed each slice pin from the clock port by a BUFx16f of its own. The
four long wires then hung on the port, which the specification's BUFx2
drives, and the slice pins were clocked at 408 ps, against 735 ps for the
top's registers. Runs 21 and 22 leave the slices on the clock net, and the
tree builder balances them by their models' clock tree paths. It clocked the
slice pins at 256 to 297 ps and the top's registers at 711 ps on average, with
a chain of 24 delay buffers at the root of the register tree.

Run 21 stopped in hold repair (RSZ-0060) after 12,611 hold buffers, at -437
ps. The fabric clock's tree was 100 ps deep and the core clock's 711 ps, and
the shift mode, which runs both clocks in phase, checks hold across them.
Run 22 delays the ``hclk`` tree at its root by a chain of BUFx4 stages until
its registers are clocked with the ``clk`` registers: 23 stages of 27 ps gave
691 ps against 711 ps at SS and 399 ps against 418 ps at FF. Hold before
repair went from -582 ps to -135 ps.

=================================  ===========  ===========
Figure after the tree, SS          Run 21       Run 22
=================================  ===========  ===========
Mean arrival, clk registers, ps    711          711
Mean arrival, hclk registers, ps   100          691
Slice clock pins, ps               256 to 297   256 to 297
Setup WNS before repair, ps        -683         -683
Hold WNS before repair, FF, ps     -368         -114
Hold buffers, repair               12,611, stopped
=================================  ===========  ===========

Two setup misses after the tree are not the design's. The flow's SDC leaves
``test_mode`` free and constrains it against ``clk`` at 40% of the period
from the registers' mean arrival, so its paths to ``hclk`` flops take the
crossing bound of 1 ns and miss by 714 ps. Sign-off holds ``test_mode`` by
case analysis in both modes, where these paths do not exist. The flow SDC
should bound the scan controls on their own. The path from the slice reset
register to each slice's ``rst_n`` misses by 221 ps, because the slice pins
are clocked 430 ps before the top's registers and the slice model's setup on
``rst_n`` is 202 ps. Both are open.
