.. ----------------------------------------------------------------------------
.. eleventh_pass.rst
.. Run record: trials on run 56 and the release candidate run 57
.. ----------------------------------------------------------------------------

=================================================================
Run 57: Hold Margins, Top Clock on Global Routes, Resumable Stages
=================================================================

Run 56's slice signed off, and its top reached global routing with setup at
-105.7 ps, because the band's free flops came 47 ps later on global routes
than at the tree stage. Its slice ECO stage spent 82.2 minutes routing four
hold cells at SRAM inputs. The trials below were run on run 56's databases,
which survived in the machine's cache, and led to c3659b0. Run 57 is the
release candidate, ``make -j2 NUM_CORES=7 CRITICAL_CORES=14
SIGNOFF_ARGS=--record signoff`` from a clean clone of c3659b0 with an empty
build folder, started at 03:15 on the same 15-core 2.0 GHz machine as run
56. The SRAMs have a typical view only, so every timing figure is an
estimate.

1. Top Clock on Global Routes
=============================

Trial t1 read run 56's top tree database, took the clock arrival at the
driver and loads of each of its 2,089 clock nets on placement estimates, ran
the stage's global route and read them again. The free flops' mean moved
from 576.6 to 619.0 ps at SS. No single net explains it. The nets of each
kind read, on average over each stage, the following changes from placement
estimates to global routes:

=========================================  =====  =========  =========
Clock nets of run 56's top (trial t1)      Nets   Cell, ps   Wire, ps
=========================================  =====  =========  =========
Leaf nets                                  1,415  +1.0       +0.6
Tree nets of the tree builder              563    +0.6       +1.0
Spine and delay chain nets                 46     +1.1       +0.8
Clock gates (ICG output)                   58     +1.0       +0.1
Staging SRAM leaves                        6      +1.2       +23.3
=========================================  =====  =========  =========

So each stage reads about 1.5 ps slower on global routes. The likely
cause, not traced further, is what the Steiner estimate leaves out: the
global route runs every net through at least one routing cell and takes the
tree nets up to the clock layers (M4 to M7) through via stacks from their
pins. A free flop's clock passes
about twenty stages (the spine head, the band's nine BUFx4 delay stages,
the tree builder's BUFx12f levels and a leaf), while a slice pin passes the
spine's two to four stages and its delay buffers, and the slice's own
insertion comes from its routed model. A few long nets read more: the
staging SRAM leaf of ``u_entry_ram1`` (+76.3 ps of wire, 43 to 120 ps,
routed on M3 around ``u_entry_ram0``), the band trunk ``clknet_1_0_0_clk``
(+28.8 ps) and ``clknet_0_clk`` (+14.8 ps), which cross the staging SRAM
row.

Trials t4a and t4b split every clock net of the top's tree over 50 and 80
um (``repair_clock_nets`` after the leaf centring) before the balancing.
The drift stayed, and the gated branches spread wider:

=========================================  ==========  ==========  ==========
Top tree stage on run 56's placement       Run 56      t4a, 50 um  t4b, 80 um
=========================================  ==========  ==========  ==========
Free flops, tree stage, SS, ps             576.6       629.5       602.1
Free flops, global routes, SS, ps          619.0       672.0       640.0
Worst branch off the free flops, global    +88.7       +124.1      +87.9
routes before repair, SS, ps
Setup at the tree stage, SS, ps            +9.2        +7.2        +9.2
=========================================  ==========  ==========  ==========

Neither was kept. The tree stage therefore keeps its estimate, and the
global routing stage balances the gated branches and slice pins again on
the global routes (``balance_clock_gates`` and ``balance_slice_pins`` with
their parasitics from ``estimate_clock_parasitics``, each new delay buffer
placed and routed in the router's incremental mode before it is measured).

Trial t6 ran this balancing right after the first global route and stopped
at the next repair with ``[ERROR EST-0104] inconsistent parasitics state``,
as the first form of it had in run 44. Placement estimates after the
balancing clear the changed-net marks (trial t6b). In t6b the balancing took
the slices from 45.7 to 66.5 ps early to within -6.1 to +17.0 ps, and the
early gates to within 11.5 ps, but by the stage's end the gates that it had
delayed stood 33 to 40 ps early again, while the free flops stayed at 619.8
ps; setup at the end of the stage read -89.4 ps (run 56: -105.7 ps). Trial
t7 showed that the first slew repair does not move the branches, and the
cause of the later move was not found. c3659b0 balances after the repairs
instead, ahead of the last hold pass. That form is trial t6c, which ran
beside run 57 on run 56's tree database:

=========================================  ============  ============
Top global routing stage, run 56's tree    Run 56        Trial t6c
=========================================  ============  ============
Setup at the stage's end, SS, ps           -105.7        -36.2
Setup TNS, ps                              -540.9        -516.7
Slices off the free flops, SS, ps          -66.4/-44.8   -19.3/+2.5
Early gates, worst, SS, ps                 -40.4         -11.5
Late gates, worst, SS, ps                  +28.5         +57.1
Free flops' mean and span, SS, ps          619.9, 69.9   619.9, 89.3
Cells                                      69,368        70,720
=========================================  ============  ============

The balancing met the slices and early gates to within about 20 ps, but it
can only add delay (slices at -19.3 to +2.5 ps). The late gates stayed late:
the pointer FIFO's eight gates at +33 to +42 ps and the repeaters' gates at
+30 to +57 ps. The balancing itself moved the repeaters' bus gates from
-11.7 and -0.2 ps to +57.1 and +38.7 ps, the second with no stage added; the
cause was not examined. The worst setup path is no longer a gated branch:
``u_broadcaster.tile_open`` to ``u_broadcaster.count_tiles[31]``, captured
at 545.5 ps against a launch at 616.7 ps, both free flops, through a
counter's OR chain after a three-buffer wire; the free flops themselves
spread over 89.3 ps on global routes. So the target of free flops, slice
pins and gated branches within about 10 ps of each other at this stage is
not met; the late gates and the spread of the free flops are left to the ECO
stage's clock trim, which may speed cells up with SLVT.

The stage's hold figures now include the class uncertainties. The memory
read port registers ended at 0.1 to 2.1 ps with 23 ps of hold uncertainty,
that is 15.1 ps and more with the clock's 8 ps, short of their 31 ps: hold
repair stops where setup would break (``mem_rd_valid``, ``mem_rd_tag``).

2. Hold Margins by Endpoint Class
=================================

Trial t2 took the hold slack at every endpoint under 80 ps at FF and SS on
run 56's slice three times: at the end of global routing, on the routed
database with its own extraction, and with the ECO stage's clock trim
applied. The change of the least slack of each endpoint from global routes:

=============================  =========  =========  =========  =========
Slice, run 56 (trial t2)       Endpoints  Worst, ps  1%, ps     Median, ps
=============================  =========  =========  =========  =========
SRAM inputs, routed            516        -16.5      -11.0      -2.0
SRAM inputs, routed, trimmed   516        -21.9      -16.3      -2.2
Registers, routed, trimmed     20,358     -25.2      -9.2       -1.0
From input ports, trimmed      1,264      -10.9      -2.0       +8.4
=============================  =========  =========  =========  =========

With the stage's 20 ps, the SRAM inputs left global routing at 21.0 ps or
more, and four of them ended under the ECO stage's 12 ps (``u_ram_a1``
write data bits 48 and 51 and address bit 7, ``u_ram_b3`` write data bit
18, at 11.5 to 11.9 ps). Registers ended at 9.2 ps or more against the ECO
stage's 1 ps, and registers launched from ports at 23.8 ps or more against
its 6 ps.

The global routing stage now keeps the ECO stage's margin plus the loss at
these endpoints, by a hold uncertainty on their clock pins in place of the
clock's 8 ps: 34 ps at the slice's SRAM inputs (12 + 21.9), and at the top
37 ps at SRAM inputs and 31 ps at the memory read port registers (12 and 6
ps plus 24.6 ps, the fall of the top's least hold from global routing to
its ECO stage's extraction in run 52: +14.1 to -10.5 ps; the top of run 56
was not routed). Trial t5s ran the slice's global routing stage with it on
run 56's tree database: the SRAM inputs left the stage at 34.98 ps or more,
setup +0.7 ps and hold +20.1 ps as in run 56, with 89,032 cells against
88,713.

3. Surviving Mutants
====================

Run 56's mutants check left six slice mutants alive (90% of all, 85% of the
control mutants). Each was read against the RTL and simulated beside the
unmutated RTL in every run of the slice testbench, with three to five seeds
and registers started at zeros, ones and random values. None changes a port
value that the Interface document defines under its rules, so no test
written from it can catch them; the reasons stand in section 8.1 of the
specification. The broadcast queue and sequencer mutants show once a tile is
sent before ``bcast_release``, and the histogram mutant with a reset of one
clock edge, both against the Interface document. No test was added. The
check's run on the testbench alone (``--only bench,mutants``) drew the same
30 mutants with the same six survivors.

4. Resumable Stages
===================

Each stage now writes its outputs into a staging folder beside its target
and moves them into place last, the target last (27ef763). The test
``tests/checks/test_stage_kill.sh`` kills the slice's floorplan stage and
its slow timing view with SIGKILL, once while OpenROAD runs and once while
the target is written, runs make again, sees the stage run again and
compares every output byte for byte with an uninterrupted run at 4
threads: 20 checks passed in 3.5 minutes. On the flow before (2584d4b) it
failed 4 and then 3 of 20 checks, since ``write_timing_model`` writes in
place and make took the killed view as done. The slice's final stage
through the staging folder on run 56's ECO database wrote the same
database, DEF, netlist and reports byte for byte; a kill during its GDS
stream left the earlier database and the stage ran again, where the flow
before had kept a new database beside a partial GDS.

5. Runtime
==========

Run 57 gives the stages that the top waits for their own thread count,
``CRITICAL_CORES=14``: the slice's detailed routing, ECO and final stages,
and the top's ECO, final, sign-off and project checks. The other stages run
at 7 threads, with make running the two levels side by side. The times of
each stage against run 56 (all at 7 threads) are in section 6.

The top's tree stage could start from the slice's views of its global
routing stage instead of its final views, which would save the top's wait
for the slice's detailed routing, ECO and final stages (3 hours 27 minutes
in run 56). It was not done: in run 56 the early views gave a mean register
insertion of 380.9 ps at SS and the final views 333.4 ps, 47.5 ps apart,
because the ECO stage's clock trim moved the slice's mean arrival from
about 493 to 406 ps. A top balanced to the early views would clock its
slices about 47 ps early.

6. Run 57
=========

Run 57 started at 03:15 from a clean clone of c3659b0 with an empty build
folder, and nothing else ran beside it but CI (``.ci/run`` at ``JOBS=4``,
lowest priority, until 04:29) and trial t6c (4 threads, until 04:23). Its
slice stages took the following times, against run 56 on the same machine:

==========================================  ===============  ===============
Slice stage                                 Run 56 (7)       Run 57 (7, 14)
==========================================  ===============  ===============
Synthesis to placement                      17 min           19 min
Tree stage                                  25 min           29 min
Global routing                              27 min           28 min
Detailed routing (14 threads in run 57)     111 min          58 min
ECO stage (14 threads in run 57)            99 min           13 min
Final stage, GDS and views                  13 min           7 min
Synthesis to views                          2 h 55 min       2 h 35 min
==========================================  ===============  ===============

Detailed routing at 14 threads took about half the time of run 56's at 7,
and peaked at 29.0 GB of memory (run 52's slice at 7 threads: 28 GB). The
ECO stage found no hold endpoint under its margins and inserted no cell,
so it ran no routing round: its clock trim swapped 314 cells and took the
spread over the slice's 12,492 sinks at SS from 61.7 to 26.4 ps, and the
setup sizing found nothing to do. The slice's figures after each stage, at
SS for setup and FF for hold, with the least, mean and greatest clock
arrival at SS:

==========================  =========  =========  ==========================
Slice stage, run 57         Setup, ps  Hold, ps   Clock arrival at SS, ps
==========================  =========  =========  ==========================
Tree stage                  +9.1       +7.4       459.4 / 483.5 / 527.8
Global routing              +0.7       +20.1      467.3 / 493.2 / 530.6
ECO stage, after the trim   +20.1      +8.0
Final stage                 +20.1      +8.0       388.9 / 405.4 / 415.3
==========================  =========  =========  ==========================

The final stage read 85,260 cells and 53.8% utilization; the slow view's
mean register insertion is 333.2 ps (run 56: 333.4 ps), and the early
view's 381.0 ps. The top was placed at 04:53 on the early views, 20
minutes into the slice's detailed routing, and waited 57 minutes for the
final views (run 56: 3 hours 27 minutes).

The slice's sign-off inside make (``--record``) gave::

    PASS  slack        36 of 36 items passed, 462 s
    PASS  clocks       10 of 10 items passed, 1006 s
    PASS  drc          3 of 3 items passed, 1998 s
    PASS  mutants      2 of 2 items passed, 2044 s
    SIGNOFF PASS spgemm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================================  ==============  ==============
Slice sign-off                                 Run 56          Run 57
=============================================  ==============  ==============
Setup, SS, ps                                  +19.3           +21.0
Hold, FF, ps                                   +9.0            +8.0
Clock skew, SS, ps                             23.6            22.9
Port skew, SS, ps                              11.2            10.5
Clock slew, TT, ps                             19.2            19.2
IR drop                                        0.58%           0.58%
Power, mW                                      59.9            60.0
Utilization                                    53.7%           53.77%
Cell area, um2                                 11,961          11,984
DRC violations                                 0               0
Mutants caught, all and control                90%, 85%        90%, 85%
=============================================  ==============  ==============

The slice rows of ``runs/signoff.csv`` are this run's. A run of the
sign-off command with ``--release`` on the same build, with an output
folder of its own, was started after it.

The slice's run with ``--release`` on the same build, in an output folder
of its own, ended with ``SIGNOFF PASS spgemm_slice: 29 passed`` (the record
check among them) after 2,378 s.

The top's tree stage read the final views at 05:50 and balanced the slice
pins to 333.2 ps: setup +10.1 ps, hold +2.5 ps, worst branch -27.0 ps at
SS, free flops at 573.7 ps. Its global routing stage, with the balancing on
global routes, ended at about 07:08:

=========================================  ============  ============
Top global routing stage                   Run 56        Run 57
=========================================  ============  ============
Setup at the stage's end, SS, ps           -105.7        -78.0
Setup TNS, ps                              -540.9        -11,089.2
Hold at FF (class uncertainties in), ps    +12.4         +7.6
Slices off the free flops, SS, ps          -66.4/-44.8   -12.7/+0.7
Gates off the free flops, SS, ps           -40.4/+28.5   -14.6/+46.4
Free flops' mean and span, SS, ps          619.9, 69.9   613.2, 234.8
Cells                                      69,368        70,427
=========================================  ============  ============

The balancing took the slices from 25.5 to 55.2 ps early to within 12.7 ps,
and the early gates to within 14.6 ps; the reorder buffer's beat gates
stayed 16 to 39 ps late, and the repeaters' bus and word gates ended 34.0
to 46.4 ps late. The worst path runs from
``u_fetch.u_reorder.position[3]`` (launched at 633.0 ps, a late beat gate)
to ``u_fetch.u_reorder.element_data[40]`` (captured at 517.3 ps), and the
next ones are memory read inputs into port registers clocked at 551.8 to
561.1 ps against an input reference at 658.0 ps. The free flops spread over
234.8 ps at SS here (trial t6c on run 56's placement: 89.3 ps), and the
stage's TNS is twenty times run 56's; the cause was not examined before
this record was written. Detailed routing then started at 7 threads.
The ECO stage's clock trim is the next step that acts on these branches.

On those global routes, six clock leaf buffers read 350 to 455 ps of input
slew at SS (``grt_electrical.rpt``), all on one net,
``clknet_5_13__leaf_clk_regs``: one BUFx12f at x = 184 um drives nine BUFx8
over 109 um, three of them leaves that the tree stage's leaf split had added
at x = 148, 208 and 257 um. The stage's TNS rose from -690.9 to -10,744.4 ps
across the balancing on global routes, which moved the repeaters' bus and
word gates later (the gates ended 46.4 ps early to 14.6 ps late as the
balancing counts them, against 39.2 ps early to 40.6 ps late before).

7. Run 57's Top After Global Routing
====================================

The stop ended the top's detailed routing 12 minutes in. At 07:44 the
same command was started again in the same folder and on the same build,
with nothing edited and no stage run by hand. Make ran the slice's
sign-off again, since it is phony (SIGNOFF PASS, 28 checks, the same
figures), and the top's detailed routing from its start:

==========================================  ===================  ==============
Top stage, run 57                           Time                 Threads
==========================================  ===================  ==============
Synthesis to placement                      03:15 to 04:53       7
Wait for the slice's final views            04:53 to 05:50       none
Tree stage                                  05:50 to 06:03       7
Global routing                              06:03 to 07:03       7
Detailed routing (second start)             07:44 to 10:22       7
ECO stage, one routing round of 83.2 min    10:22 to 11:59       14
Final stage and GDS                         11:59 to 12:10       14
==========================================  ===================  ==============

Detailed routing took 2 hours 34 minutes of its own (peak 13.9 GB) and
ended with 0 violations; its first pass left 17,157. The ECO stage's clock
trim swapped 579 cells and took the spread over the top's 12,180 clock sinks
at SS from 155.9 to 89.7 ps, which left setup at -79.5 ps (TNS -2,532.3
ps). The setup sizing then swapped 995 cells between Vt flavours and reached
+0.2 ps with no negative endpoint. No hold endpoint stood under the stage's
margins, so the stage placed no hold cell, port registers included. Seven
inverters (``_51377_`` and six more, INVx2) drove nets at 304 to 336 ps of
slew on the routed extraction, over the stage's 304 ps (320 ps less 5%);
they became INVx4, and the 89 nets touched took one routing round of 83.2
minutes with 0 violations. The slice of this run needed no round.

=========================================  ============  ============  ============
Top, run 57                                Tree stage    Global        Final stage
                                                         routing
=========================================  ============  ============  ============
Setup at SS, ps                            +10.1         -78.0         +0.1
TNS, ps                                    0             -11,089.2     0
Hold at FF, ps                             +2.5          +7.6          +7.6
Free flops' mean and span at SS, ps        576.8, n/a    613.2, 234.8  592.6, 84.4
Slices off the free flops, SS, ps          -8.3/+16.1    -12.7/+0.7    +0.5/+2.7
Gates off the free flops, SS, ps           -23.2/+16.2   -14.6/+46.4   -1.4/+3.6
Port registers off the free flops, SS/FF                 +19.9/+16.4   +1.6/+11.0
Cells                                      56,446        70,427        66,812
=========================================  ============  ============  ============

The gates, slices and port registers stand within 3.6 ps of the free flops'
mean at SS in the final stage, within the 10 ps that section 1 set for
global routing, where they were not. At FF the port registers stand 11.0 ps
and the slices 2.0 to 11.4 ps after that mean, because the clock trim
balances at SS only.


8. Hand-off Views of Run 57
===========================

The hand-off views were built on run 57's build with ``make handoff-views
BUILD=<run 57's build>`` from b21611f, whose hand-off scripts differ from
c3659b0's only in the netlist read-back: it now reads the LEF of the clock
trim's Vt too. On a copy of run 57's slice netlist and views the read-back
at c3659b0 had stopped with::

    [ERROR ORD-2013] instance clkbuf_0_u_engine.g_queue\[0\].u_queue.g_entry\[1\].entry_clk LEF master BUFx12f_ASAP7_75t_SL not found.

and at b21611f it linked the slice's 85,260 cells and read setup +170.0 ps
and hold +14.6 ps at TT, the slice's sign-off figures. The views and their
read-back took 27 minutes beside the top's sign-off, and every read-back
passed (``build/handoff/readback.log``)::

    pass  files: every view present
    pass  timing ss: abstract and model in a wrapper against the routed netlist
    pass  timing tt: abstract and model in a wrapper against the routed netlist
    pass  timing ff: abstract and model in a wrapper against the routed netlist
    pass  netlist spgemm_slice: linked to the hand-off views, SPEF and SDC at TT
    pass  netlist spgemm: linked to the hand-off views, SPEF and SDC at TT
    pass  spef spgemm_slice: SS and FF equal to TT
    pass  spef spgemm: SS and FF equal to TT
    pass  gds: top with the four slice cells at their placements

The top's models agree with its routed netlist within 0.22 ps on every
compared group at SS, TT and FF, and the netlists read back setup +104.9 ps
and hold +13.6 ps at TT for the top, the top's sign-off figures. The pin
plan check found every slice signal pin on its top route and on an M5 track
in all four instances, and 110 of 110 supply pins crossed by M7 straps in
each. The shift-mode SDC files name other ``clk`` reference registers than
the sign-off's shift sessions, as on run 51 (not traced).

9. Run 57's Top Sign-off
========================

The top's sign-off inside make (``--record``) started at 12:10 and ended
at 13:53 with ``SIGNOFF FAIL spgemm (not signed off): 28 passed; failed:
macros`` (DRC took 6,213 s of it, beside run 58)::

    FAIL  macros       14 of 15 items passed, 242 s
            fail lef/spgemm_slice: 2 differences from the LEF that the layout was made with: the obstructions on SLVTN, the obstructions on SLVTP
    PASS  electrical   13 of 13 items passed, 324 s
    PASS  slack        39 of 39 items passed, 334 s
    PASS  clocks       16 of 16 items passed, 1461 s
    PASS  ir           2 of 2 items passed, 1483 s
    PASS  lvs          7 of 7 items passed, 2325 s

The top is placed on the slice's early abstract, from the slice's global
routing stage, and its database keeps that slice master to the end. The
early abstract has no SLVT implant obstructions, because the slice holds no
SLVT cell until its ECO stage's clock trim swaps 188 tree buffers to SLVT;
the final abstract, which sign-off reads, obstructs SLVTN and SLVTP over
the same box as the other implant layers. Nothing else differs between the
two abstracts. Trial t9 added the two obstructions to the slice master of a
copy of the top's final database and ran ``signoff run signoff/spgemm.toml
--only macros`` on it (own output folder): ``PASS  macros  15 of 15 items
passed``. Commit 01988ae makes that edit a stage of the top,
``5_4_master``, between the ECO and final stages; it reads the final
abstract's OBS section and adds each rectangle that the master lacks. The
slice's own stages are untouched by it.

The top's sign-off figures at SS, TT and FF were setup +0.1, +104.9 and
+158.5 ps and hold +20.6, +13.6 and +7.6 ps in func mode (the same hold in
shift), static IR drop 1.48% on VDD and 1.60% on VSS with the slices' power
counted.

=============================================  ================  ================
Top sign-off                                   Run 52            Run 57
=============================================  ================  ================
Verdict                                        OPEN, 27 passed   FAIL, 28 passed
Setup, SS, ps                                  +0.3              +0.1
Hold, FF, ps                                   -2.2              +7.6
Signal slew pins over the limit                5 at SS, 1 at TT  0
Clock skew (sign-off), ps                      n/a               91.9
Port skew, ps                                  32.7              19.2
Clock slew, TT, ps                             47.8              48.5
IR drop                                        1.54%             1.60%
Power at TT with the slices, mW                282.7             283.6
Cells                                          65,629            66,812
DRC violations                                 0                 0
=============================================  ================  ================

10. Run 57's Project Checks
===========================

Make ran the project checks after the top's sign-off, at 13:53:

=============  =======  ==================================================================
Check          Result   Figure
=============  =======  ==================================================================
utilization    passed   53.77% (53.0% to 55.0%)
channels       passed   10.008 um three times, slices 0 and 1 R0, 2 and 3 MY, west to east
slvt_share     passed   slice 0.22%, top 0.54%, both levels 0.27% (at most 28%)
reset_x        passed   0 of 200 ``clk`` and 0 of 104 ``hclk`` samples unknown
flat_timing    FAILED   setup -0.4 ps at SS in func (TNS -2.1 ps), hold +7.6 ps at FF
skew           passed   clk 84.6 ps at SS and 91.9 ps at FF over 62,144 pins, hclk 3.3 ps
scan shift     passed   all 20 chains, 62,195 scan flops and one lockup latch at the top
=============  =======  ==================================================================

The skew check passes for the first time (run 52: 177.5 ps at SS and 109.3
ps at FF): the slices' mean arrivals stand at 553.2 to 555.2 ps at SS
against the top's 553.4 ps (run 52: 499.1 to 561.5 ps). The flat timing
miss is recorded in ``flat_timing_run57.rst``. The hold misses of run 52's
flat timing, on 73 memory read inputs, are gone. Make ended at 14:20 with
an error, since the top was not signed off and flat timing failed.

11. Run 58
==========

Run 58 is ``make -j2 NUM_CORES=7 CRITICAL_CORES=14 SIGNOFF_ARGS=--record
signoff`` at 01988ae in a clean clone, on a copy of run 57's build (the
slice's and the top's stage folders, copied with their times). It started
at 12:26. Make found every stage up to the top's ECO stage unchanged by its
hash and ran the new stage ``5_4_master`` (``flow: slice_obstructions_added
2``) and the top's final stage again; the final netlist, DEF and SPEF equal
run 57's byte for byte, and the GDS differs in its header. Make then ran the
slice's sign-off again (SIGNOFF PASS, 28 checks) and the top's. Its processes
ran at the lowest CPU priority from 13:35 to 14:17, while run 57's project
checks ran. The top's sign-off ended at 14:30 with::

    PASS  macros       15 of 15 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS spgemm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal run 57's (setup +0.1 ps at SS, hold +7.6 ps at FF, clock
skew 91.9 ps, port skew 19.2 ps, IR drop 1.60%, 283.6 mW, 0 DRC
violations), and the record it wrote equals run 57's ``runs/signoff.csv``.
Run 58's project checks read the same netlists and SPEF as run 57's and had
not ended when this record was written. A run of the sign-off command with
``--release`` on run 58's build, in an output folder of its own, started at
14:34 beside run 58's project checks, with its OOM score set so that the
kernel would take it first. It passed every check that ended (slack,
electrical, bench and coverage among them) and was killed for memory after
422 s (exit 137), and it was not repeated.
