.. ----------------------------------------------------------------------------
.. sixth_pass.rst
.. Run record: the top's clock tree rebuilt
.. ----------------------------------------------------------------------------

==========================================
Run 48: the Top's Clock Tree Rebuilt
==========================================

Run 47 signed off with hold missed on the memory read inputs, the clock slew
missed at the repeaters' gated leaves and the signal slew missed on
broadcast nets. Run 48 is a set of trials of the top's tree stage on the
placement of run 47 and the slice views of run 46, each judged at the tree
stage and two of them on global routes. The variant taken went into the flow
at 24d6133.

Where the insertion went
========================

In run 47 the band's free flops stood 694 ps from the ``clk`` port at SS.
The tree builder had put the four slices and the 58 clock gates on one macro
tree and balanced every branch against the slices' models, which give a
clock tree path of 352.7 ps. Its latency balancing then padded the band's
register tree with 22 delay buffers at its root:

::

    Clock net "clk" for macros has 62 sinks.
    Clock net "clk_regs" for registers has 3274 sinks.
    Balancing latency for clock clk
     inserted 122 delay buffers

The clock path of a memory read port register in the final database of run
47 (SS, sign-off's SPEF) read 22 ``delaybuf`` stages of about 17 ps from
63 to 436 ps before ``clkbuf_regs_0_clk``. The slices' pins were reached
through the gates' macro tree in four stages (200 to 266 ps) and then delayed
by 120 to 180 ps more to meet the padded band.

The run also showed where the slew misses came from. The repeaters' gated
tree of ``gen_pair[0].u_repeater.bus_clk`` had eleven leaf buffers 34 to 95 um
from the centroid of their flops (the worst clock slew pin, 141 ps at TT, sat
on one 88 um away). The broadcast nets to slices 0 and 1 run up to 250 um
from inverters at x = 255 to 316 um. On ``bcast_b_value[30]`` (an INVx2 at x
= 255 um) the slew read 270 ps on placement parasitics, 310 ps on global
routes and 382 ps at sign-off, so the global routing stage's 10% margin
passed it.

Trials
======

Each trial ran the tree stage from ``3_place.odb`` of run 47 at 5 or 6
threads. The figures are the stage's own, on placement parasitics.

- b: the tree builder's latency buffers taken out and the band's register
  tree delayed at its root to the latest branch.
- c: b, with the slices' pins fed by a spine of their own from the port and
  the far leaf buffers moved to their flops.
- d: c, with the band's delay shared by the register tree and the gates'
  tree.
- g: the slices' pins held off the net while the tree is built, so that the
  tree builder balances the band alone, then the spine, the leaf moves and
  the band's whole tree delayed at its root to the slices' registers.

A first attempt at b with ``-delay_buffer_derate 0`` still inserted 122
buffers and was stopped. One with ``-no_insertion_delay`` built one tree for
every sink, so the root delay meant for the band delayed the slices as well
(latest branch at 1,143 ps), and was not taken.

==============================  ========  ========  ========  ========  ========
Tree stage                      Run 47    b         c         d         g
==============================  ========  ========  ========  ========  ========
Mean arrival at SS, ps          701.1     607.2     575.1     637.0     562.0
Mean arrival at FF, ps          415.9     359.6     335.7     371.4     331.1
Hold endpoints repaired         4,245     8,903     8,869     3,628     1,882
Hold buffers                    7,748     16,118    13,903    4,553     3,213
Cells after repair              60,394    69,226    66,924    57,091    55,763
Setup at SS, ps                 +3.1      +6.4      +9.6      +9.6      +9.7
Hold at FF, ps                  -6.1      -26.8     -8.3      +0.5      +4.0
Gate branches at SS, ps         -20..+43  -44..+49  -10..+21  +3..+56   -15..+34
==============================  ========  ========  ========  ========  ========

Gate branches are each gate's flops' mean against the free flops' mean. In b
and c every gate took a chain of its own of about 200 ps, and the derates
count each chain against its neighbours', so scan links between gates needed
twice the hold buffers. In d the register tree's own root chain also delayed
the gates below it, which ended up to 56 ps late. Variant g keeps the whole
band's delay common and lets the tree builder balance its gates against its
free flops as before.

Variant g on global routes
==========================

The global routing stage ran on g's tree with a 25% slew margin and a 150 um
wire limit at the top (``5_1_grt.odb`` of the trial, 7 threads).

==========================================  ==========  ==========
Global routing stage                        Run 47      Run 48 g
==========================================  ==========  ==========
Mean arrival at SS on the first route, ps   755.4       611.7
Latest arrival at SS on the first route     902.4       731.0
First hold repair's worst endpoint, ps      -21.5       +5.6
Slew repair, buffers in nets                167 in 143  709 in 493
Setup at SS at the end, ps                  -57.8       -22.2
Hold at FF at the end, ps                   -35.4       -63.7
Cells                                       67,924      63,822
==========================================  ==========  ==========

The memory read inputs met hold in the first repair (its worst endpoint,
``u_ports.rd_data[233]``, at +5.6 ps within the 10 ps margin), where run 47
stopped at -21.5 ps on ``u_ports.rd_data[190]``. Their registers stood +9.8 ps from
the free flops' mean at SS and +7.2 ps at FF on the global routes.

The branches spread on the routes far beyond the tree stage's figures: gate
branches -68.7 to +65.7 ps at SS, free flops over 90.7 ps (41.8 ps at the
tree stage). The clock path of a pointer FIFO flop shows where: the two
trunk nets of the gates' tree after ``clkbuf_1_0_0_clk`` carry 32.4 and 31.3
fF on the global route against 21.4 and 21.6 fF on the estimate, and those
two stages take 91.2 and 47.1 ps against 44.5 and 28.9 ps. The stage's
worst hold at the end, -63.7 ps at FF, lies on scan links inside
``gen_pair[0].u_repeater``, whose bus gate's flops spread over 73.3 ps on
the routes.

Not done
========

- The trunk detours of the gates' tree were not cured; balancing the
  branches again on the global routes (run 38's approach, stopped by
  EST-0104 in run 44) was not tried on this tree.
- The slice's own spread, 85.0 ps at SS in its final stage (run 46), was not
  worked on, since every slice change means a new slice run.
- Trials c and d were not run through global routing.

Last hold repair on the global routes
=====================================

The global routing stage repaired hold before its last slew repair, whose
buffers and the routes made again around them left hold at -63.7 ps at FF
(scan links inside ``gen_pair[0].u_repeater``). A trial of the stage on run
49's tree (4 threads) repaired hold once more on the final global routes:
182 buffers took hold at FF from -63.7 to +6.4 ps and at SS from -18.1 to
+30.7 ps, while setup at SS went from -22.2 to -29.5 ps (TNS -230 ps). The
change went into the flow at fce29c6, and make then gave the same figures
at 7 threads.

Run 49: the top on the new tree, to GDS and sign-off
====================================================

Run 49 is the top from its tree stage on, on the placement of run 47 and the
routed slice of run 46, in the build folder of runs 46 and 47. It was driven
by make in the clone used for those runs, with steps by hand:

- ``make -j2 NUM_CORES=7 signoff`` at 24d6133 ran the slice's tree stage
  again (the changed scripts; the database came out byte for byte the same)
  and its global routing stage (the same figures to 0.1 ps, but a database
  that differed in bytes), and so started the slice's detailed routing
  again. That call was stopped by hand: the slice's routing beside another
  12 GB run left 8 GB of memory free, and it would only have repeated run
  46.
- Make was started again with ``-o`` on the slice's final database, GDS and
  views and its early views, so that the slice stayed run 46. It built the
  top's tree stage (the same figures as trial g) and its global routing,
  and was stopped by hand in the top's detailed routing once the trial
  above had shown the last hold repair.
- At fce29c6 (last hold repair on the final global routes) make ran the
  top's global routing, detailed routing and ECO stage, and ran the slice's
  sign-off again (SIGNOFF PASS, 29 checks, twice on the same GDS). The ECO
  stage was stopped by hand in its first routing pass (451 violations after
  pass 0, 15 minutes a pass), and its fallback session (the routed input
  with its 21 Vt swaps) was run by hand with the stage's own command.
- The final stage and ``signoff run signoff/spgemm.toml --record`` were run
  by a one-off make target outside the repository, so that the slice's
  sign-off did not run a third time.

==========================================  ==========  ==========
Top                                         Run 47      Run 49
==========================================  ==========  ==========
Mean clock arrival at SS, tree stage, ps    701.1       562.0
Mean clock arrival at FF, tree stage, ps    415.9       331.1
Cells after the tree stage                  60,394      55,763
Setup at SS, end of global routing, ps      -57.8       -29.5
Hold at FF, end of global routing, ps       -35.4       +6.4
Router violations                           0           0
Setup at SS, routed, before the ECO, ps     -10.4       -26.5
Hold at FF, routed, before the ECO, ps      -25.5       -2.2
Hold endpoints within 5 ps, routed          292         16
Vt swaps of the ECO stage                   3           21
Setup at SS after the swaps, ps             +2.5        +0.6
==========================================  ==========  ==========

Sign-off of run 49
==================

``signoff run signoff/spgemm.toml --record`` on run 49 (fce29c6, about 70 minutes,
most of them in the DRC deck) gave::

    SIGNOFF OPEN spgemm (not signed off): 26 passed; open: slack, clocks, electrical

====================================  ===========  ===========
Sign-off figure                       Run 47       Run 49
====================================  ===========  ===========
Setup at SS, ps                       +2.5         +0.6
Hold at FF, ps (endpoints)            -24.4 (268)  -2.2 (2)
Hold at TT, ps                        -11.5        +12.8
Clock slew at TT, ps (pins over 60)   141.1 (40)   115.9 (3)
Signal slew at SS, pins over 320 ps   44           7
Port skew at port registers, ps       26.1         42.4
Mean clock arrival at SS, ps          663.2        546.3
Skew over both levels, SS and FF, ps  138.7/112.9  148.0/110.6
Cells                                 64,309       60,389
Power at TT, slices counted, mW       283.8        283.0
IR drop                               1.45%        1.45%
====================================  ===========  ===========

The two hold misses are a scan link and a data input of the pointer FIFO
(flat timing reads the same two). The three clock slew pins hang on
``clkbuf_leaf_95_clk_regs``, which drives six flops at x 140 to 148 um and
two at x 209 to 210 um, so moving the leaf to their centroid could not
shorten its wire. The slew pins are INVx2 drivers of 75 to 80 um nets
inside ``gen_pair[0].u_repeater`` and of ``bcast_b_col[6]`` to slices 0 and
1. The skew grew at SS: on the final parasitics the gate branches lie -64.0
to +78.2 ps from the free flops' mean, where the tree stage had -15 to +34
ps, and the slice means stand 8.6 to 28.6 ps before the top's.

The project's checks on runs 49 and 46 (``scripts/checks/run_all.sh`` and
``scripts/scan_shift/run_levels.sh``, run by hand on the build): utilization
53.37%, channels 10.008 um, SLVT 0%, four-state reset and scan shift of all
20 chains pass; flat setup met in both modes at SS and FF, flat hold -2.2
ps at FF on the same two endpoints; skew 148.0 ps at SS and 110.6 ps at FF.
