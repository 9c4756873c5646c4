.. ----------------------------------------------------------------------------
.. tenth_pass.rst
.. Run record: make signoff at 74c2e94 on a slower machine
.. ----------------------------------------------------------------------------

=======================================================
Run 56: make signoff at 74c2e94 on a Slower Machine
=======================================================

Run 56 is ``make -j2 NUM_CORES=7 SIGNOFF_ARGS=--record signoff`` from a
clean clone of 74c2e94 with an empty build folder, started at 18:21: the
first make run with the ECO stage's slew repair, port margin and clock trim
into SLVT (3f766f6, 0728f90), and without the top's slew and hold rows in
the pending list. The machine of runs 46 to 55 had been replaced before it
started; this one has 15 cores at 2.0 GHz. Beside it ran only two CI runs
(section 4) and, after the slice's sign-off, the slice's run with
``--release`` (section 2). Every timing figure is the stage's own unless a
sign-off run is named; the SRAMs have a typical view only, so every timing
figure is an estimate.

The slice signed off inside make and passed a run of the sign-off command
with ``--release`` afterwards (section 2). The run was stopped after the
slice's release run, with the top in the first pass of its detailed routing, so the top
has no figures after global routing, none of the project's checks ran, and
the run is not release evidence for the top.

1. Time per Stage
=================

Times are read from the stage outputs' dates and the stages' logs.

==========================================  ===============  ===============
Stage                                       Run 52           Run 56
==========================================  ===============  ===============
Slice, synthesis to placement               n/a              17 min
Slice, tree stage                           n/a              25 min
Slice, global routing                       n/a              27 min
Slice, detailed routing                     45 min           111 min
Slice, ECO stage (its routing round)        none needed      99 min (82.2)
Slice, final stage, GDS and views           n/a              13 min
Slice, synthesis to views                   1 h 25 min       2 h 55 min
Top, synthesis to placement (on the         n/a              2 min and
slice's early views)                                         16 min
Top, waiting for the slice's views          n/a              3 h 27 min
==========================================  ===============  ===============

Run 52's column is from its record (``eighth_pass.rst``). Its slice took
45 minutes to route on the earlier machine; the same stage at the same
thread count took 111 minutes here, about 2.5 times as long. The ECO
stage's routing round for four hold cells took 82.2 minutes: as the
record of the ECO routing shows (``eco_routing.rst``), the installed
router's incremental passes visit every tile of the die, so a round costs
about as much as the first passes of a full route.

The top was placed 16 minutes into the slice's detailed routing and then
waited for the slice's views, with 8 of the 15 cores idle, for 3 hours 27
minutes. The slice's sign-off, which runs beside the top's tree, global
routing and detailed routing stages, ends before the top's ECO stage, so
from that stage on the top runs alone too. The Makefile now gives those
stages a thread count of their own, ``CRITICAL_CORES`` (73fd7e6); its gain
has not been measured.

2. Slice
========

The slice's stages ran as in run 54 up to the ECO stage. Its figures after
each stage, at SS for setup and FF for hold, are below; the last column
gives the least, mean and greatest clock arrival at the slice's registers
and SRAMs at SS, with the constraints' driving cell at the clock port (its
share read 104.8 ps at the tree stage and 64.2 ps at the final stage).

==========================  =========  =========  ==========================
Slice stage, run 56         Setup, ps  Hold, ps   Clock arrival at SS, ps
==========================  =========  =========  ==========================
Tree stage                  -205.1     -42.0      459.8 / 483.3 / 527.5
Global routing              +0.7       +20.1      467.3 / 493.2 / 530.6
Detailed routing            n/a        n/a        n/a
ECO stage, after the trim   +18.7      +9.2
ECO stage, after routing    +19.7      +9.0
Final stage                 +19.7      +9.0       389.7 / 405.9 / 417.9
==========================  =========  =========  ==========================

The detailed routing stage ended with no violation and reports no slack
of its own. The ECO stage's clock trim, now free to take SLVT, swapped 301
tree cells (159 to SLVT, 141 to RVT, one to LVT) and took the spread over
the slice's 12,492 sinks at SS from 62.7 to 27.7 ps (run 54, with RVT and
LVT only: 125 cells, 62.7 to 40.7 ps). It also took the mean arrival from
about 493 to 406 ps, since most of the sinks sat on branches that the trim
sped up. Four SRAM inputs (``u_ram_a1`` address bit 7 and write data bits
48 and 51, ``u_ram_b3`` write data bit 18) then stood at 11.5 to 11.9 ps of
hold at FF, under the stage's 12 ps margin at SRAM inputs; each took an
HB1xp67 in RVT. No pin was over the slew limit. The stage's one routing
round rerouted 51 nets (8 touched by the edits, 43 at the edges) and ended
with 0 violations after 82.2 minutes: its passes read 456, 308, 290, 1 and
0 violations, mostly M2 spacing.

The final stage read 84,945 cells, 17,689 um2 of cells, 53.7% utilization.
The slow view's mean register insertion, without a driving cell, which the
top's tree stage balances the slice pins to, is 333.4 ps over 12,492 pins.

The slice's sign-off inside make (``signoff run --record``, 7 threads,
37 minutes beside the top's tree and global routing stages) gave SIGNOFF
PASS with 28 checks passed, and wrote the slice's rows of
``runs/signoff.csv``:

==========================================  ==============  ==============
Slice sign-off                              Run 54          Run 56
==========================================  ==============  ==============
Commit                                      dd2097f         74c2e94
Verdict                                     PASS (28)       PASS (28)
Setup, SS, ps                               +7.1            +19.3
Hold, FF, ps                                +7.2            +9.0
Clock skew, ps                              40.6            23.6
Port clock skew, ps                         26.5            11.2
Clock slew at TT, ps                        19.2            19.2
Static IR drop                              0.58%           0.58%
Power, mW                                   59.8            59.9
Utilization                                 53.70%          53.70%
Die area, um2                               33,839          33,839
Placed cells                                84,941          84,945
DRC, router violations                      0, 0            0, 0
==========================================  ==============  ==============

The clock trim into SLVT took the slice's clock skew from 40.6 to 23.6 ps
and its port skew from 26.5 to 11.2 ps.

After the make run's slice sign-off, ``signoff run
signoff/spgemm_slice.toml --release -j 7`` ran in the same clone on the
same build, with an output folder of its own, beside the top's global and
detailed routing stages: SIGNOFF PASS with 29 checks passed, the record
check among them (the figures within 2% of the rows that the make run's
``--record`` had written), in 2,183 s. Its figures equal the make run's.
The mutants check passed (90% of all mutants and 85% of control mutants
caught) with six survivors listed, the same as in the make run's sign-off.

Excerpt of the slice's run with ``--release`` (check lines and verdict,
times left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          22 of 22 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed
    SIGNOFF PASS spgemm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Top
======

The top was placed on the slice's early views (from its global routing
stage) and took the routed slice's views from its tree stage on. Its tree
stage balanced the slice pins to the new slice insertion of 333.4 ps, and
the band's free flops went from 355.2 to 572.9 ps at SS with the slices'
registers at 564.5 ps. Its figures after each stage, setup at SS and hold
at FF, are below; the last column is the clock arrival at the top's
registers, SRAMs and slice pins at SS, least, mean and greatest.

==========================  =========  =========  ==========================
Top stage, run 56           Setup, ps  Hold, ps   Clock arrival at SS, ps
==========================  =========  =========  ==========================
Placement (ideal clocks)    +5.1       +9.7
Tree stage                  +9.2       +3.9       223.4 / 574.1 / 632.3
Global routing              -105.7     +12.4      220.2 / 627.5 / 720.6
==========================  =========  =========  ==========================

The tree stage's worst branch offset from the free flops was +35.6 ps at SS,
as in run 54. On global routes the free flops moved to 619.9 ps at SS, 47
ps later than at the tree stage, while the slice pins stayed near 560 ps:
the slices then stood 44.8 to 66.4 ps early, and gated branches of the band
up to 40.4 ps early (``gen_pair[0].u_repeater.gen_word[1]``; the reorder
buffer's beat gates 30 to 37 ps). The worst setup path at the end of the
stage (TNS -540.9 ps) runs from ``u_fetch.u_reorder.position[2]`` to
``u_fetch.u_reorder.element_data[37]``: launched at 615.6 ps and captured
at 541.0 ps, through a fanout tree of 25, 42 and 52 loads and three
BUFx16f wire repeaters ahead of an OA21x2 that reads 148.3 ps. Run 54 read
the same class at this stage (-72.3 ps, capture 98 ps early). The ECO
stage's clock trim is where these branches are brought back; run 56 did not
reach it.

Detailed routing started at about 00:18 and was in its first pass (1,398
violations at 10%, 8.9 GB) when the run was stopped.

4. CI
=====

``.ci/run`` ran twice from clean clones with an empty ``HOME``, beside run
56's slice stages:

==========================================  ===============  ===============
CI run                                      550c090          73fd7e6
==========================================  ===============  ===============
``JOBS``                                    4                8 (default)
CPU priority                                lowest (nice     normal
                                            19)
Run 56 beside it                            slice to         slice detailed
                                            detailed         routing,
                                            routing          7 threads
Steps passed                                20 of 20         20 of 20
Time                                        2,030 s          1,599 s
==========================================  ===============  ===============

5. Open
=======

- The top at 74c2e94 or later through detailed routing, the ECO stage,
  sign-off and the project's checks. At run 56's pace a whole make run
  takes about 9 hours on this machine at ``NUM_CORES=7``.
- On global routes the band's free flops came 47 ps later than at the tree
  stage while the slice pins stayed, and setup read -105.7 ps at the end of
  the global routing stage (run 54: 43 ps and -72.3 ps). The ECO stage's
  clock trim closed this class on run 52's top in trial e5 only.
- A routing round of the ECO stage costs about a full pass of the router:
  82.2 minutes for four hold cells on the slice, whose inputs stood 0.1 to
  0.5 ps under the 12 ps margin after the clock trim.
- The slice's mutants check passes with six survivors (three in the
  broadcast queue, the compress input and output, three control mutants in
  the sequencer, the compress output and the histogram); no test was added
  for them.
