.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------------

====
Runs
====

Every timing figure below is setup at SS (0.63 V, 100 C) with ideal clocks,
placement parasitics, scan flops and clock gates in, 5% derates early and
late, 10% on the SRAMs and 30 ps of setup uncertainty, read from the flow's
own reports after the stage named. The SRAMs have a typical view only, so
every figure is an estimate. The table has no overflow or DRC column:
the records give each global route's overflow and each routed run's router
violations. Area is the placed cells, taps and
macros. Runs 1 to 3 used a placeholder or a throwaway RTL outside the
repository and show only that the stages ran.

The runs are listed below, each with the commit of its RTL.

===  ==================  =======  ======  =======  ========  ======  ========  ======  ==================
Run  Level, RTL          Stage    WNS ps  TNS ps   Hold ps   Util    Area um2  Cells   Record
===  ==================  =======  ======  =======  ========  ======  ========  ======  ==================
1    slice, stand-in     place    -235.7  -166822  +18.4     52.9%   8,433     18,740  slice_scan_paths
2    slice, stand-in     place    +14.5   0        +19.4     53.0%   8,444     18,629  slice_scan_paths
3    slice, stand-in     place    +6.8    0        +31.3     52.3%   12,602    48,638
4    slice, 6bebc2e      place    -240.1  -22327   +21.0     52.2%   16,475    72,825  slice_placement
5    top, 6bebc2e        place    -216.6  -147630  n/a               110,861   46,050  top_placement
6    top, 57946c7        place    -79.7   -315.5   +20.3             110,779   45,034  top_placement
7    top, 255a841        place    -56.8   -170.1   +20.3             110,756   44,629  top_placement
8    slice, 255a841      place    +11.8   0        +36.4     52.0%   15,965    69,351  slice_placement
9    top, 255a841        place    -1.1    -1.1     +20.2             137,574   44,770  top_placement
10   slice, 22c8633      place    +11.1   0        +35.1     52.1%   15,990    69,079  slice_placement
11   top, 22c8633        place    -138.3  -211.2   +20.3             137,693   44,942  top_port_row
12   top, 22c8633        place    -139.2  -212.2   +20.3             137,693   44,940  top_port_row
13   top, 22c8633        place    +12.5   0        +20.3             137,699   44,979  top_port_row
14   slice, 22c8633      tree     -37.7   -3291    +14.7                       80,967  slice_clock_tree
15   slice, 22c8633      tree     +8.9    0        +7.8                        78,662  slice_clock_tree
16   slice, 22c8633      grt      -15.7   -306     +9.9                        79,477  slice_clock_tree
17   slice, 22c8633      route    lost                                                 slice_routing
18   top, 22c8633        tree     trial                                                top_clock_tree
19   top, 22c8633        tree     trial                                                top_clock_tree
20   top, 22c8633        tree     trial                                                top_clock_tree
21   top, 22c8633        tree     trial                                                top_clock_tree
22   top, 22c8633        tree     -564.5           stopped                             top_clock_tree
23   top, 22c8633        tree     stop                                                 top_clock_tree
24   top, 22c8633        tree     -564.5           stopped                             top_clock_tree
25   top, 22c8633        tree     -564.8  -60430   -14.8                       73,288  top_clock_tree
26   top, 22c8633        grt      stop                                                 top_clock_tree
27   slice, 22c8633      route                                                         slice_routing
28   slice, 22c8633      final    +3.5    0        +1.7      54.6%   16,768    75,854  slice_routing
29   slice, 22c8633      eco      stop                                                 slice_routing
30   slice, 22c8633      final    +3.5    0        +1.7      54.6%   16,768    75,854  slice_routing
31   top, 22c8633        place    +9.3    0        +20.3             137,569   45,603  top_clock_tree
32   slice, 22c8633      tree     -68.5   -68.5    +7.8                        78,397  second_pass
33   top, 22c8633        final    -93.6   -16188   -21.3                       65,591  second_pass
34   slice, 22c8633      eco      stop                                                 second_pass
35   top, 22c8633        tree     -101.9  -1917    -23.3                       60,241  second_pass
36   slice, 22c8633      final    +2.9    0        -3.0      53.2%   16,807    76,278  second_pass
37   slice, 22c8633      route    stop                                                 third_pass
38   top, 22c8633        grt      -131.0  -18547   -98.2                       60,241  third_pass
39   slice, 22c8633      eco      stop                                                 third_pass
40   top, 22c8633        tree     stop                                                 third_pass
41   slice, e462f6c      final    +0.5    0        +5.4      54.2%   17,709    85,333  fourth_pass
42   top, e462f6c        tree     stop                                                 fourth_pass
43   top, e462f6c        tree     -11.8   -23.6    -19.8                       61,417  fourth_pass
44   top, e462f6c        final    -43.1   -137.6   -25.5                       64,785  fourth_pass
45   top, e462f6c        grt      -38.0   -124.0   -32.3                       68,165  fourth_pass
46   slice, e462f6c      final    +12.0   0        +9.7      53.4%   17,564    84,721  fifth_pass
47   top, e462f6c        final    +2.5    0        -25.5                       64,309  fifth_pass
48   top, e462f6c        grt      -22.2   -107.2   -63.7                       63,822  sixth_pass
49   top, e462f6c        final    +0.6    0        -2.2                        60,389  sixth_pass
50   top, e462f6c        grt      -80.4   -574.5   +2.8                        67,778  seventh_pass
51   slice, e462f6c      final    +3.7    0        +5.1      53.8%   17,719    85,384  seventh_pass
51   top, e462f6c        final    +3.6    0        -2.1                        65,632  seventh_pass
52   slice, e462f6c      final    +5.1    0        +12.2     53.7%   17,695    85,038  eighth_pass
52   top, e462f6c        final    +0.3    0        -1.7                        65,629  eighth_pass
53   slice, e462f6c      grt      +0.7    0        +20.1                       88,713  eighth_pass
53   top, e462f6c        grt      -16.4   -16.4    -3.3                        68,759  eighth_pass
54   slice, e462f6c      final    +7.1    0        +7.2      53.7%   17,688    84,941  ninth_pass
54   top, e462f6c        eco      -7.4    n/a      +2.6                        n/a     ninth_pass
55   top, e462f6c        eco      +0.8    0        +4.7                        65,581  ninth_pass
56   slice, e462f6c      final    +19.7   0        +9.0      53.7%   17,689    84,945  tenth_pass
57   slice, e462f6c      final    +20.1   0        +8.0      53.8%   17,712    85,260  eleventh_pass
57   top, e462f6c        grt      -78.0   -11089   +7.6                        70,427  eleventh_pass
57   top, e462f6c        final    +0.1    0        +7.6                        66,812  eleventh_pass
58   top, e462f6c        final    +0.1    0        +7.6                        66,812  eleventh_pass
59   slice, e462f6c      final    +20.1   0        +8.0      53.8%   17,712    85,260  twelfth_pass
59   top, 3bd4cac        place    -39.3   -97.0    +17.9             147,072   47,527  twelfth_pass
59   top, 3bd4cac        tree     -40.0   -75.8    +3.0                        59,177  twelfth_pass
60   top, ba9a475        place    -22.7   -22.7    +9.9              147,408   51,475  twelfth_pass
60   top, ba9a475        tree     +10.1   0        +3.8                        62,091  twelfth_pass
61   top, ca5032f        place    +11.9   0        +16.7             147,144   49,202  thirteenth_pass
61   top, ca5032f        tree     +10.0   0        +1.7                        60,439  thirteenth_pass
61   top, ca5032f        grt      -113.4  -1449    -5.7                        75,714  thirteenth_pass
62   top, ca5032f        place    +11.8   0        +16.7             147,013   48,941  thirteenth_pass
62   top, ca5032f        tree     +10.4   0        +2.5                        60,171  thirteenth_pass
62   top, ca5032f        grt      -45.2   -274.5   -10.0                       72,586  thirteenth_pass
62   top, ca5032f        final    +3.3    0        +2.2                        68,974  thirteenth_pass
===  ==================  =======  ======  =======  ========  ======  ========  ======  ==================

Runs 4 and 8 have ``LANES`` = 2 and 1, and run 10 is the slice of the RTL
as it stands, with one lane. The top runs 5 to 7 used slice views from run 3,
run 9 those of run 8, and runs 11 to 13 those of run 10. Runs 10 to 13 read
the RTL of commit 22c8633 (later commits change tests, constraints and flow
only), and runs 12 and 13 the flow of commit 14df4aa in its state at each
run. Cells are all placed instances except
taps and macros. The top's utilization is not given, because the slices
count as macros in it and the band's own cells fill about 20% of the space
left to them.

From run 14 on, clocks are propagated through the built tree, setup is read
at SS and hold at FF with both corners loaded, and the stage ``grt`` uses the
global route's parasitics. Runs 14 to 16 used the flow of commits c90caec
and bdcf83c; the stage scripts were edited afterwards in ways that leave the
slice's tree unchanged, which was reasoned from the edits and not rerun.

Runs 28 and 30 are the slice's ECO and final stage on run 27, before and
after the final stage was changed to save the database ahead of extraction: timing from extracted
parasitics needed no repair, and the figures are those of the final
database. Its area is the cells, taps and macros over the core, fillers and
decaps aside. The top runs 22 to 26 read the early slice views of run 16.
The top's setup figures of runs 22 to 25 are paths from ``test_mode`` that
exist only in the flow's SDC (``top_clock_tree.rst``).

Runs 32 and 36 are the slice's second pass (SRAM gaps, core for 25%
growth, clock gate balancing; run 36 with the reset budget of 250 ps), run 33
the top's trial from the placement of run 31 with the slice views of run 30,
run 35 the top's second pass on the early views of run 36, stopped in global
routing, and run 34 the ECO trials on the final slice of run 30
(``second_pass.rst``).

Run 37 is the slice through make from the placement of run 36, stopped in
detailed routing; run 38 the top's global route on the tree of run 35 with
the branches balanced again on the routes, stopped before repair, its
figures those of the first global route; run 39 the hold ECO trial on the routed
slice of run 36, stopped by DRT-1231 in detailed routing; run 40 the top's tree builder
with shorter buffer distances, judged on global routes and not taken
(``third_pass.rst``).

Runs 41 to 44 started from an empty build folder, with two lanes
(``fourth_pass.rst``). Run 41 is the slice from synthesis through make, its
stages from the tree on made with the flow as it stood at each (the record
names the commits), and its figures those of the final stage after the ECO's
Vt swaps. Runs 42 and 43 are the top on the early views of run 41, each
stopped at the stage named; run 44 reached the final stage by hand, without
its ECO stage, and lost 8 pins' driver in its chains stage, so it is no
valid top. Run 45 is the top again with that stage mended, stopped after
global routing.

Runs 46 and 47 come from ``make -j2 signoff`` from an empty build folder at
the flow of ef42903, in four make calls with two steps by hand
(``fifth_pass.rst``): the slice and the top from synthesis to GDS and
sign-off. Their figures are the final stage's;
sign-off read the same for run 46 and -24.4 ps hold at FF for run 47.

Run 48 is a set of trials of the top's tree stage on the placement of run 47
and the slice views of run 46 (``sixth_pass.rst``); its row gives the
variant taken, through global routing. Run 49 is the top on that tree from
its tree stage to GDS and sign-off, on the placement of run 47 and the slice
of run 46, driven by make with steps by hand that the record lists.

The cell counts at first synthesis are in ``slice_lanes.rst``.

Run 50 is a set of trials of the top's tree and global routing stages on the
placement of run 47 and the slice views of run 46 (``seventh_pass.rst``); its
row gives the global routing variant with 16 ps of hold margin in every pass.
Run 51 is ``make -j2 NUM_CORES=7 signoff`` from a clean clone of 4498ade
with an empty build folder, both levels from synthesis, uninterrupted; its
sign-off runs stopped at once on the options given, and the slice's
sign-off was run by hand afterwards (``seventh_pass.rst``).

Run 52 is ``make -j2 NUM_CORES=7 SIGNOFF_ARGS=--record signoff`` from a
clean clone of e81cda5 with an empty build folder; make was started a second
time after the top's detailed routing was killed for memory, and the
slice's pending list was brought to its commit in the clone
(``eighth_pass.rst``). Run 53 is a set of trials of the tree, global
routing and ECO stages on run 51's placements and databases; its rows give
the committed SRAM-leaf variant through global routing.

Run 54 is ``make -j2 NUM_CORES=7 SIGNOFF_ARGS=--record signoff`` from a
clean clone of dd2097f with an empty build folder; the slice signed off
inside make, and the machine was replaced while the top's sign-off ran, so
its top row gives the ECO stage's own figures after routing and the run is
not release evidence (``ninth_pass.rst``). Run 55 is a set of trials of the
top's ECO stage on run 52's routed database; its row gives trial e5, the
form committed in 0728f90, with its routing session run a second time
after the filler fix.

Run 56 is ``make -j2 NUM_CORES=7 SIGNOFF_ARGS=--record signoff`` from a
clean clone of 74c2e94 with an empty build folder, on a machine with 15
cores at 2.0 GHz, where the slice took twice as long as on the machine of
the runs before; the slice signed off inside make, and the run was
stopped with the top in its detailed routing stage (``tenth_pass.rst``).

Run 57 is the release candidate, ``make -j2 NUM_CORES=7 CRITICAL_CORES=14
SIGNOFF_ARGS=--record signoff`` from a clean clone of c3659b0 with an empty
build folder on the machine of run 56, resumed once after a stop by the same
command on the same build; the slice signed off inside make with no hold
cell in its ECO stage, and the top's sign-off failed one check (macros);
the top's hold at its global routing stage includes the stage's class
uncertainties (``eleventh_pass.rst``). Run 58 is the same make command at
01988ae on a copy of run 57's build, which reran only the top's new
``5_4_master`` stage and its final stage; its row repeats run 57's final
figures, and its top sign-off gave SIGNOFF PASS.

Run 59 is the same make command from a clean clone of e6c8b31, after the
AHB slave, the fetch unit's request order and the scan enable's timing
changed; its slice signed off with run 57's figures, and its top stopped
in its global routing stage on a congested incremental route. The top's
placement and tree figures include two paths from ``hresetn`` to the
slave's outputs that exist only in the flow (``twelfth_pass.rst``). Run 60
is the same make command at 3f98781 on a copy of run 59's build, with the
pointer buffer's entries on the free clock; its top's first global route
overflowed and the stage stopped.

Run 61 is the same make command from a clean clone of 655d041 on a copy of
run 60's build, with the slices' scan enable pins on a net of their own; its
top's ECO stage fell back to its Vt swaps alone, two of which had widened a
cell, and its final stage stopped on the short that one of them made. Run
62 is the same make command from a clean clone of d45770d on a copy of run
61's build, with the top's scan enable tree built by location; its clone
was fast-forwarded to d0a09e0 during the top's detailed routing; both
levels gave SIGNOFF PASS inside make and under ``--release``
(``thirteenth_pass.rst``).
