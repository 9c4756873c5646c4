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
Gates off the free flops, SS, ps           -40.4/+28.5   up to +39.2
Free flops' mean and span, SS, ps          619.9, 69.9   613.2, 234.8
Cells                                      69,368        70,427
=========================================  ============  ============

The balancing took the slices from 25.5 to 55.2 ps early to within 12.7 ps,
and the early gates to within 14.6 ps; the reorder buffer's beat gates
stayed 16 to 39 ps late. The worst path runs from
``u_fetch.u_reorder.position[3]`` (launched at 633.0 ps, a late beat gate)
to ``u_fetch.u_reorder.element_data[40]`` (captured at 517.3 ps), and the
next ones are memory read inputs into port registers clocked at 551.8 to
561.1 ps against an input reference at 658.0 ps. The free flops spread over
234.8 ps at SS here (trial t6c on run 56's placement: 89.3 ps), and the
stage's TNS is twenty times run 56's; the cause was not examined before
this record was written. Detailed routing then started at 7 threads.
The ECO stage's clock trim is the next step that acts on these branches.
