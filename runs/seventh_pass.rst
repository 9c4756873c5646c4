.. ----------------------------------------------------------------------------
.. seventh_pass.rst
.. Run record: leaf split, repairs at global routing, clean make run
.. ----------------------------------------------------------------------------

======================================================================
Runs 50 and 51: Leaf Split, Repairs at Global Routing, Clean Make Run
======================================================================

Run 49 left the top at SIGNOFF OPEN with three items: clock slew at TT on
three pins behind one leaf, signal slew at SS on seven pins, and hold at FF
on two pointer-FIFO endpoints. Run 50 is a set of trials of the changed tree
and global routing stages on run 49's placement (that of run 47) with the
slice views of run 46. Run 51 is one ``make -j2 NUM_CORES=7 signoff`` from
a clean clone with an empty build folder. Every figure is the stage's own
(placement or global-route parasitics) unless a sign-off run is named; the
SRAMs have a typical view only, so every timing figure is an estimate.

1. Changes
==========

- Tree stage, top: ``split_wide_leaves`` (``flow/clock_pins.tcl``). A leaf
  whose flops span more than 40 um along their longer axis, with a gap of
  30 um or more there, gets a second buffer of its own master on its input
  net for the smaller group, placed at that group's centroid; the leaf
  buffers are then centred on their flops and the branches balanced as
  before. Run 49's ``clkbuf_leaf_95_clk_regs`` drove six flops at x 140 to
  148 um and two at x 209 to 210 um (115.9 ps of clock slew at TT at
  sign-off).
- Global routing stage, both levels: slew is repaired once more after the
  last hold repair, with the same margin and wire limit. Run 49 left the
  stage with 9 pins over the slew limit at SS after its last hold repair.
- Global routing stage, top: 16 ps of hold margin in every hold pass
  (10 ps before). Run 49 read +6.4 ps at FF at the end of this stage and
  -2.2 ps once routed.
- Makefile: ``SIGNOFF_ARGS`` is passed to both sign-off runs; the release
  run gave ``--release --record``, which the sign-off command refuses
  (section 3).

Changes made from run 51's results, after it had started, are in section 3:
the ECO stage's hold margin, a last hold pass in the global routing stage,
and the slice's far tree buffers.

2. Run 50: Trials on Run 49's Placement
=======================================

Tree stage
----------

The tree stage ran from run 47's ``3_place.odb`` at 7 threads. It split 8
leaves; the two of the repeater's bus clock, and leaves 95, 114, 117, 176,
195 and 257 of the register tree (gaps of 34.0 to 121.8 um, one to three
flops moved each).

==========================================  ==========  ==========
Tree stage (stage's own figures)            Run 49      Run 50
==========================================  ==========  ==========
Leaves split                                0           8
Leaf buffers moved to their flops           36          41
Setup at SS before repair, ps               -151.3      -129.7
Setup at SS after repair, ps                +9.7        +10.1
Hold at FF after repair, ps                 +4.0        +1.7
Worst branch offset at SS, ps               +33.8       +33.2
Cells                                       55,763      55,911
==========================================  ==========  ==========

Global routing stage
--------------------

Two variants ran from run 50's tree at 6 threads.

- a: 16 ps of hold margin in the last hold pass only, which runs inside the
  router's incremental mode. It found 3,760 endpoints in that pass and had
  not finished its first iteration after 15 minutes, where run 49's last
  pass (80 endpoints at 10 ps) had taken a few. It was stopped, and the
  margin moved to every pass (4498ade).
- b: 16 ps in every pass, with the slew repair after the last hold pass.

==========================================  ==========  ==========
End of the global routing stage             Run 49      Run 50 b
==========================================  ==========  ==========
Hold margin, ps                             10          16
Hold buffers of the first pass              7,069       10,719
Setup at SS, ps                             -29.5       -80.4
Setup TNS, ps                               -230.2      -574.5
Hold at FF, ps                              +6.4        +2.8
Pins over the slew limit at SS              9           5
Worst slew at SS, ps                        394.4       451.3
Cells                                       64,004      67,778
==========================================  ==========  ==========

Run 50 b shows that 16 ps costs setup. The worst path runs from
``mem_rd_data[43]`` to its port register through seven hold buffers
(BUFx2, 245 ps at SS): the input's budget counts from the reference
arrival, 607.8 ps at SS on the global routes, while this port register is
clocked at 551.6 ps, so hold at FF needs the chain and setup at SS pays for
it. The port registers as a group stood +17.9 ps from the free flops' mean
with a span of 53.7 ps (16.2 ps at the tree stage in run 49). The extra
6 ps of margin thus moves the memory read window rather than the two
pointer-FIFO endpoints it was meant for.

The slew repair after the last hold pass ran (70 buffers in 79 nets) but
left the worst pins: ``place20408/A`` at 451.3 ps sits at the end of a 76 um
two-pin net from an INVx2 (``_51856_``, gen_pair[0].u_repeater), and two
others are two-pin nets of 105 and 121 um. These nets are under the 150 um
wire limit, and the repair did not buffer them.

This trial ended after run 51 had started at 4498ade with the 16 ps
margin. Run 51 was not stopped for it, so it carries the 16 ps margin.

3. Run 51: One make signoff from a Clean Clone
==============================================

A first start at 4037474 was stopped by hand 47 minutes in (the slice in its
global routing stage) once variant a showed the last hold pass stalling; its
clone was deleted. Run 51 is the next start, from a fresh clone of 4498ade
with an empty build folder::

    make -j2 NUM_CORES=7 signoff SIGNOFF_ARGS="--release --record"
    make NUM_CORES=7 handoff

The sign-off command refuses ``--release`` and ``--record`` together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the slice's sign-off run ended at once, and the top's did the same when
its turn came. The stages of both levels ran on uninterrupted under
make. The slice's sign-off was then run by hand on run 51's slice, with
``--record`` alone, in the clone. Run 51 is therefore no release evidence:
no make call gave a sign-off verdict. ``SIGNOFF_ARGS`` now takes one of the
two options (d0a9d2c).

Slice
-----

The slice ran from synthesis to its views in 2 hours 17 minutes, of which
detailed routing took 50 minutes and the ECO stage 43. The floorplan of
815d940 sized the die at 113.112 x 299.160 um.

==========================================  ==========  ==========
Slice                                       Run 46      Run 51
==========================================  ==========  ==========
Die area, um2                               34,011      33,839
Utilization (``utilization.tcl``)           53.37%      53.79%
Setup at SS, final stage, ps                +12.0       +3.7
Hold at FF, final stage, ps                 +9.7        +5.1
Cells, final stage                          84,721      85,384
Sign-off verdict                            PASS        FAIL
Port skew at SS (limit 50 ps)               38.4 ps     63.0 ps
==========================================  ==========  ==========

The ECO stage found one hold endpoint at +4.9 ps at FF, under its 5 ps
margin, put one hold buffer ahead of it and routed again (47 nets on tile
edges and the 2 changed ones, 36.7 minutes, 0 violations), for +5.1 ps. The
stage now acts below 1 ps (efa2670).

The slice's sign-off (``signoff run signoff/spgemm_slice.toml -j 6
--record``, 1,269 s) read SIGNOFF FAIL with 27 checks passed and one failed::

    FAIL  clocks       7 of 10 items passed, 714 s
            fail port_skew/func/SS/clk: 0.063025 ns (at most 0.05),
            u_engine.g_queue[0].u_queue.write_a$_SDFF_PN0_/CLK at 0.4267, mean 0.3637;
            9 of 2271 port registers over

The late register sits on leaf 137, fed by ``clkbuf_6_47__f_clk_regs``. That
buffer was placed at (74.4, 225.8) um, 27 to 72 um below its 16 loads (leaf
buffers and two SRAM leaves at y 252.8 to 297.8 um), so its net spans 131.7
um (HPWL) and the leaf buffer's stage read 109 ps at SS on the extracted
parasitics, where the other stages read 22 to 34 ps. Run 46's slice had the
same tail (``g_queue[0]`` leaves at 423 to 425 ps against a mean of 383.5)
within the limit. The record's figures were written to the clone's copy of
``runs/signoff.csv`` and not taken over, since the slice of run 46 stays the
signed-off one.

Top
---

The top had its placement 47 minutes after the start and waited 90 minutes
for the slice's views. Its tree stage took 6 minutes and its global routing
stage 18. The tree stage split 8 leaves (gaps of 32.1 to 91.2 um) and moved
49 leaf buffers to their flops (the farthest 35.7 um).

==========================================  ==========  ==========
Top, stage's own figures                    Run 49      Run 51
==========================================  ==========  ==========
Tree: setup at SS / hold at FF, ps          +9.7/+4.0   +9.2/+0.7
Global routing, first: setup at SS, ps      -102.7      -134.5
Global routing, before last hold pass, FF   -63.7       -1.9
Global routing, end: setup at SS, ps        -29.5       -1.3
Global routing, end: hold at FF, ps         +6.4        -20.1
Pins over the slew limit, end of stage      9           3
Worst branch offset at SS, end of stage     -68.7       +62.1
Cells, end of stage                         64,004      69,152
==========================================  ==========  ==========

On run 51's placement the 16 ps margin cost no setup (-1.3 ps at the end of
the stage), unlike run 50 b on run 49's placement. The slew repair after the
last hold pass took the pins over the limit from 30 to 3, but its buffers on
the staging SRAMs' address nets took hold at FF from -1.9 to -20.1 ps
(``u_broadcaster.entry_address[17]`` to ``u_staging.u_entry_ram1.u_macro``),
which leaves the ECO stage to repair hold on the routed top. The stage now
repairs hold once more after that slew pass (the change is in the flow, not
in run 51).

Detailed routing took 69 minutes (66 of them in the router) and ended with
0 violations. The ECO stage then read the routed top on its own extraction:

==========================================  ==========  ==========
ECO stage, before its edits                 Run 49      Run 51
==========================================  ==========  ==========
Setup at SS, ps                             -26.5       -2.2
Hold at FF, ps                              -2.2        -28.9
Hold endpoints under the stage's margin     16          96
Vt swaps for setup                          21          1
Hold buffers placed (endpoints skipped)     16 (0)      95 (1)
Nets routed again                           73          239
==========================================  ==========  ==========

The stage's one routing round converged: the router ran 51.5 minutes at 7
threads over its passes (1,475 violations after the first pass, 321 after
the third, 0 at the end) and left the routed top with every other wire in
place. Hold at FF went from -28.9 to -2.1 ps and setup at SS from -2.2 to
+3.6 ps (the one Vt swap). Three endpoints still miss at FF on the stage's
extraction, all write data inputs of the staging SRAMs from
``u_fetch.stage_data`` (-2.1, -1.8 and -0.3 ps). The worst,
``u_entry_ram1.u_macro/wd_in[12]``, had got an HB1 cell that the stage's
trial read at +5.1 ps, before its new nets had routes, so the trial's
estimate came out 7.2 ps early there. This is the first make run in which
the ECO stage routed its edits on the top to the end.

The final stage (extraction, reports, GDS) ended 4 hours 50 minutes after
the start.

==========================================  ==========  ==========
Top, final stage                            Run 49      Run 51
==========================================  ==========  ==========
Setup at SS, ps                             +0.6        +3.6
Hold at FF, ps                              -2.2        -2.1
Pins over the slew limit at SS              7           1
Worst slew at SS, ps                        358.7       341.8
Free flops' mean at SS, ps                  592.1       601.4
Free flops' span at SS, ps                  90.6        115.9
Gate branches off the free flops, SS, ps    -64.0/+78.2 -43.8/+65.5
Slice pins off the free flops, SS, ps       -35.9/-14.5 -37.1/-13.6
Port registers off the free flops, SS/FF    +14.4/+9.6  +17.3/+12.5
Cells                                       60,389      65,632
==========================================  ==========  ==========

The make call's own sign-off of the top stopped at once (section 3), and
``make signoff`` then ran the project's checks and the scan shift check on
both levels' final netlists, ending 5 hours 22 minutes after the start with
its exit status 2. The top's sign-off had been started by hand with
``--record`` as soon as the make call's own had stopped (04:27), and the
flat timing and skew checks (from 04:45) read its extracted parasitics,
written at 04:27, and those of the slice's sign-off by hand.

==========================================  ==================  ==================
Project check                               Run 49 on run 46    Run 51
==========================================  ==================  ==================
Utilization of the slice                    53.37%              53.79%
Channels between slices                     10.008 um           10.008 um
SLVT share                                  0%                  0%
Four-state reset                            pass                pass
Scan shift, 20 chains                       pass                pass
Flat setup, SS, func                        +0.6 ps             -9.9 ps
Flat hold, FF, both modes                   -2.2 ps             -2.1 ps
Skew over both levels, SS / FF              148.0 / 110.6 ps    141.3 / 107.9 ps
==========================================  ==================  ==================

The new flat setup miss is one path from ``u_slice3``'s ``scan_out[2]``
across the top to ``scan_out[18]`` in func mode (the slice scan_out group,
40% budget): 428 ps inside the slice and 474 ps across the top, with
``u_slice3`` clocked 22 ps before the reference register. Flat hold misses
on the three staging SRAM inputs that the top's own timing reads.

The top's sign-off by hand (``signoff run signoff/spgemm.toml -j 8
--record``, 3,148 s) read::

    SIGNOFF FAIL spgemm (not signed off): 25 passed; failed: clocks, levels;
    open: slack, electrical

==========================================  ==========  ==========
Top sign-off                                Run 49      Run 51
==========================================  ==========  ==========
Verdict                                     OPEN        FAIL
Setup at SS, ps                             +0.6        +5.3
Hold at FF, ps (endpoints missing)          -2.2 (2)    -2.1 (3)
Hold at TT, ps                              +12.8       +19.9
Clock slew at TT, worst, ps (limit 60)      115.9       59.5
Port skew, ps (limit 50)                    42.4        34.0
Pins over the signal slew limit at SS       7           1
Static IR drop                              1.45%       1.47%
Power at TT, mW                             283.0       282.6
Die area, um2                               183,489     182,638
DRC violations                              0           0
==========================================  ==========  ==========

The two failed checks hold no new miss of the top. ``clocks`` failed only on
the pending row of run 49's clock slew miss, since nothing failed under it
any more (the row is removed). ``levels`` failed because the slice's
sign-off of run 51 reads FAIL (port skew). Hold and signal slew stay open
under their rows. ``make handoff`` then ran in the clone on run 51's final
databases and passed its read-back (about 13 minutes). The figures of this
run were written to the clone's copy of ``runs/signoff.csv`` and not taken
over, since neither level signed off.

Slice tree trials
-----------------

The slice's tree stage was run again on run 51's placement at 5 threads,
with two ways of shortening such nets in ``split_wide_leaves``: splitting
tree nets as leaves are split (a variant that was not kept) and moving far
tree buffers. Figures are the stage's own at SS.

=====================================  ==========  ==========  ==========
Slice tree stage, run 51's placement   As run      Split 40    Centre 20
=====================================  ==========  ==========  ==========
Nets split / tree buffers moved        0 / 0       13 / 13     0 / 21
Register insertion, least, ps          432.7       464.2       459.4
Register insertion, mean, ps           465.2       506.3       483.7
Register insertion, greatest, ps       548.3       556.7       542.8
Greatest less mean, ps                 83.1        50.4        59.1
Setup at SS / hold at FF, ps           +9.0/+7.4   +9.1/+7.7   +8.0/+7.8
=====================================  ==========  ==========  ==========

Splitting every tree net over 40 um at its widest gap or in the middle
shortened the tail most but added 41 ps of insertion. Moving each tree
buffer that stands more than 20 um from its loads' centroid there added 18
ps, and is what the slice's tree stage now does (501d115). Neither was
routed, and port skew is judged at sign-off on extracted parasitics, so
whether 59 ps at the tree stage meets 50 ps at sign-off is open.

Last hold pass after the slew pass
----------------------------------

The global routing stage with hold repaired once more after the last slew
pass (run 50 c) ran on run 50's tree, that of run 49's placement. There the
slew pass had not broken hold (+2.8 ps at FF before and after the added
pass), the pass put 5 hold buffers on the memory read window, and setup at
SS went from -80.4 to -94.2 ps. Its gain is on run 51's placement, where
the slew pass had taken hold to -20.1 ps, and it has not been run there.

4. Where the Skew Comes From
============================

Run 49 on run 46 read 148.0 ps of skew at SS over every register and SRAM
clock pin of both levels (``scripts/checks/skew.sh``). The parts below were
read with a script of the run on the final databases and their extracted
SPEF, at SS, one arrival a clock pin.

The slice (run 46 alone, 12,492 pins): 357.2 to 442.2 ps, mean 383.5 ps.
Most pins lie between 360 and 400 ps. The late tail is one SRAM clock pin
(``u_ram_a0.u_macro/clk``, 442.2 ps, 59 ps after the mean), the second SRAM
of that bank at 422.1 ps, free leaves 133, 135, 136 and 191 of
``u_engine.g_queue[0]`` at 422.7 to 424.7 ps and the gated entry leaves of
``g_queue[1]`` and ``g_queue[2]`` at 416 to 420 ps.

The top (run 49): the free flops' mean moved from 562.6 ps at the tree
stage to 624.8 ps on global routes and 592.1 ps on the final parasitics,
and their span from 41.8 to 90.7 and 90.6 ps. The gated branches did not
move with them: the gather gates went from -13 to +3 ps off the free flops'
mean at the tree stage to -64 to -31 ps at the end, and the eight
pointer-FIFO gates to +74 to +78 ps. A pointer-FIFO leaf's path runs
through ``clkbuf_0_clk`` (an 82 um net, HPWL), ``clkbuf_1_0_0_clk`` (102
um) and six of the tree builder's delay buffers, ``delaybuf_13`` on a 93 um
net and ``delaybuf_8`` to ``delaybuf_12`` on nets under 3 um. The stages on
the 102 and 93 um nets read 74 and 64 ps on the final parasitics. The
gather gates' leaves have nets of 6 to 21 um.

The tree is balanced on placement estimates, and the routed delay of long
clock nets departs from them by tens of picoseconds, each net its own way.
A free leaf's path has ten BUFx12f stages below the band's root chain (two
of them the tree builder's delay buffers), with nets of 76 um (``clknet_0_clk_regs``) and 102 um
(``clknet_5_15__leaf_clk_regs``, over leaves 94, 95 and 97) on the way; the
gates hang on a second tree (``clk``) whose upper nets run 82 to 144 um, and
the tree builder's delay buffers that balance the two sit on some of them
(``delaybuf_5`` on a 96 um net, ``delaybuf_13`` on 93 um).

Two scratch trials on run 50 b's database (a fresh global route, then
changes inside the router's incremental mode, judged on the new global
routes; neither is in the flow) tried to trim the branches there. Moving
each gate's clock input by delay stages or up its buffer chain took the
gates from -30.6 to +75.5 ps off the free flops' mean to -17.3 to +53.8 ps.
Doing the same for every leaf buffer made it worse (one word gate's flops
+264.2 ps), since hundreds of leaf buffers moved onto the same few parent
nets and loaded them. A trim has to keep each parent net's load, or add
delay only.

The gate trim was then put into the global routing stage on run 50's tree
with 10 ps of hold margin, ahead of the first repair: once inside the
router's incremental mode, where it took the gates from -50.2 to +68.5 ps
to -18.9 to +26.1 ps, and once followed by a full global route, after which
the worst branch read +46.0 ps. Both times the next repair stopped with::

    [ERROR EST-0104] inconsistent parasitics state

as run 44's re-balancing on the routes had. Neither variant is in the flow.
The slices' pins, fed by the spine, moved less (-17.6 to +5.0 ps at the
tree stage, -35.9 to -14.5 ps at the end). A fix has to balance the
branches on the global routes' parasitics, where they are close to the
final ones, and keep the tree builder's delay buffers off long nets; the
slice's late tail (one SRAM pin and four leaves) is a slice change and
needs a slice rebuilt.

5. Open
=======

- No make call has given a sign-off verdict on run 51. The next release run
  gives ``SIGNOFF_ARGS`` empty (or ``--record``), and ``--release`` comes
  in a run of its own afterwards.
- The slice's port skew (63.0 ps at SS on run 51); the slice's tree stage
  now moves far tree buffers, which has been judged at the tree stage only.
- The top's hold at FF after global routing (-20.1 ps on run 51, from the
  slew pass) and the last hold pass added for it, not yet run on run 51's
  placement; the memory read window between hold at FF and setup at SS,
  which 16 ps of margin closed on run 49's placement (run 50 b) and not on
  run 51's.
- Skew over both levels: branches balanced on placement estimates move by
  tens of picoseconds on global routes. Trimming them inside the global
  routing stage stops the next repair with EST-0104 (both trials), so a
  trim has to be planned on global routes in a session of its own and
  applied in the tree stage, with delay added only or parent loads kept.
- The make run's length: with the slice's ECO routing (43 minutes) and the
  top waiting 90 minutes for the slice's views, both levels to their
  sign-off runs take over five and a half hours, before the top's sign-off
  (about 70 minutes) and the project checks.
