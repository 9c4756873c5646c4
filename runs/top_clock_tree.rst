.. ----------------------------------------------------------------------------
.. top_clock_tree.rst
.. Run record: top clock tree and global routing trials
.. ----------------------------------------------------------------------------

=============================================
Top Runs 18 to 26: Clock Tree and Global Route
=============================================

The top's clock tree was tried on slice views of three kinds while the slice
was being routed. Runs 18 and 19 read views written from the slice's
placement, runs 20 and 21 views from its clock tree stage with ideal clocks,
and runs 22 to 26 the early views that the flow now writes from the slice's
global route, with its tree. The placement view gives the slice's clock pin
the whole unbuffered clock net, 3,539 fF, so the slice pins came out at 1.8
to 6.1 ns in run 18, and runs 18 and 19 show only that the stage runs. The
early view's clock pin has 30.8 fF, and its clock tree paths are 280 to
375 ps at SS.

Run 20 fed each slice pin from the clock port by a BUFx16f of its own. The
four long wires then hung on the port, which the specification's BUFx2
drives, and the slice pins were clocked at 408 ps, against 735 ps for the
top's registers. From run 21 on, the slices stay on the clock net, and the
tree builder balances them by their models' clock tree paths. With the early
views it clocked the slice pins at 256 to 297 ps and the top's registers at
711 ps on average, behind a chain of 24 delay buffers at the root of the
register tree.

Run 22 stopped in hold repair (RSZ-0060) after 12,611 hold buffers. The
fabric clock's tree was 100 ps deep and the core clock's 711 ps, and shift
mode, which runs both clocks in phase, checks hold across them. Runs 23 to 25
delay the ``hclk`` tree at its root by a chain of BUFx4 stages until its
registers are clocked with the ``clk`` registers. Run 23 sized the chain from
its first stage, which also unloads the port and gained only 7.7 ps, and
overshot to 2.2 ns. Runs 24 and 25 size it from the second stage: 23 stages of
27 ps gave 691 ps against 711 ps at SS, and 399 ps against 418 ps at FF, and
hold before repair went from -582 ps to -135 ps. Run 24 still stopped at the
repair's default buffer budget, at -7.8 ps. Run 25, with a budget of 60% and
4 ps of margin, completed with 10,323 hold buffers.

=================================  ===========  ===========  ===========
Figure after the tree stage        Run 22       Run 24       Run 25
=================================  ===========  ===========  ===========
Mean arrival, clk registers, SS    711 ps       711 ps       715 ps
Mean arrival, hclk registers, SS   100 ps       690 ps       690 ps
Hold WNS before repair, FF         -368 ps      -114 ps      -114 ps
Hold WNS after repair, FF          stopped      stopped      -14.8 ps
Setup WNS after repair, SS         -564.5 ps    -564.5 ps    -564.8 ps
Cells                                                        73,288
=================================  ===========  ===========  ===========

The setup misses after the tree are not the design's. The flow's SDC leaves
``test_mode`` free and constrains it against ``clk`` at 40% of the period
from the registers' mean arrival, so its paths to ``hclk`` flops take the
crossing bound of 1 ns and miss by up to 714 ps. Sign-off holds ``test_mode``
by case analysis in both modes, where these paths do not exist. The flow SDC
should bound the scan controls on their own. The hold misses left after run
25 are on ``mem_rd_data`` inputs, whose port registers are clocked up to
84 ps after the mean. The path from the slice reset register to each slice's
``rst_n`` missed by 221 ps after the tree, because the slice pins are clocked
430 ps before the top's registers and the slice model's setup on ``rst_n`` is
202 ps.

Run 26 routed run 25 globally and stopped with 188 gcells of overflow on M2
(GRT-0116). Every one was on one net between two repair buffers, one in the
channel between slices 0 and 1 and one between slices 1 and 2, at y = 184 to
219 um. No horizontal layer is free over a slice, since its abstract blocks
M1 to M6 and M8 is not a signal layer. The buffers had been placed along the
scan nets from the west pins near y = 320 um to the slices' pins. The next
run puts every west pin beside the band and blocks placement above it.

Run 31 starts the top's second pass on the same early views, with every west
pin beside the band and a placement blockage over everything above it, whose
10,860 taps and end caps were removed. It placed at +9.3 ps with no failing
endpoint and chains of 3,063 and 3,064 flops, and was in its clock tree stage
when these records were written.
