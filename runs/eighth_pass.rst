.. ----------------------------------------------------------------------------
.. eighth_pass.rst
.. Run record: far tree buffers, SRAM leaves, clock trims
.. ----------------------------------------------------------------------------

====================================================================
Runs 52 and 53: Far Tree Buffers, SRAM Leaves and Clock Trims
====================================================================

Run 52 is ``make -j2 NUM_CORES=7 SIGNOFF_ARGS=--record signoff`` from a
clean clone of e81cda5 with an empty build folder. Against run 51 (4498ade)
its flow moves the slice's far tree buffers to their loads at the tree
stage and repairs hold once more after the last slew pass at the global
routing stage (both 501d115), with the ECO stage's hold margin at 1 ps
(efa2670). Run 53 is a set of scratch trials of the tree and ECO stages on
run 51's placements and databases, made while run 52 ran. Every timing
figure is the stage's own unless a sign-off run or a project check is
named; the SRAMs have a typical view only, so every timing figure is an
estimate.

1. Where the Skew Came From
===========================

The project's skew check failed run 51 at 141.3 ps at SS (107.9 at FF)
against 100 ps. Its arrivals were dumped pin by pin in the check's own
flat session (both netlists, the sign-off runs' parasitics at SS) and
sorted by level and branch:

==========================================  ==============================
Pins (run 51, flat, SS)                     Arrival, ps
==========================================  ==============================
All 62,144 ``clk`` pins                     503.7 to 645.1 (141.3)
Latest: top staging SRAMs ``entry_ram0/1``  644.9, 645.1
Top registers, 1st to 99th percentile       517.2 to 623.8
Top reorder beats (2,433 flops behind 16    up to 95 ps after the top's
gates)                                      median of 549.8
Top gather entries (1,123 flops)            down to 515.8
Slice 2, all registers                      503.7 to 606.5
Slice 2, 1st to 99th percentile             505.7 to 548.4
Slice 2, latest: ``u_ram_a0``, ``u_ram_a1``  606.5, 597.2 (81 and 72 ps
                                            after the slice's median)
Slice means (slices 0 to 3)                 547.8, 543.7, 526.1, 526.2
==========================================  ==============================

The SRAM clock pins are the latest pins of both levels. The slice's clock
path to ``u_ram_a0`` (run 51, routed, OpenSTA at SS) runs through
``clkbuf_6_47__f_clk_regs`` at 348.6 ps and then takes 125.1 ps to the
output of ``clkbuf_sram_u_ram_a0_u_macro``: the tree stage had set each
SRAM's leaf buffer beside the SRAM's clock pin and fed it from the parent
net of the nearest leaf, so that parent net ran from x 74.5 um to the
SRAMs at x 20 um, 84 and 127 um from its driver for ``u_ram_a1`` and
``u_ram_a0``. The same net carries the ``g_queue[0]`` registers of run
51's port skew miss. At the top the staging SRAMs' leaves stood 30 to 56 um
from their parents' drivers. The run 51 ECO stage's remaining hold misses
at the staging SRAMs' write data (-2.1 ps at FF) sit on this: the SRAMs
were clocked about 100 ps after the ``u_fetch.stage_data`` registers that
launch into them.

2. Run 52
=========

Slice
-----

The slice ran from synthesis to its views in 1 hour 25 minutes: detailed
routing 45 minutes, and the ECO stage found no hold endpoint under its
1 ps margin and passed the routed database on. The tree stage moved 21
tree buffers to their loads' centroid, ``clkbuf_6_47__f_clk_regs`` among
them.

==========================================  ==========  ==========
Slice                                       Run 51      Run 52
==========================================  ==========  ==========
Setup at SS, global routing stage, ps       -6.1        -4.1
Setup at SS, final (flow), ps               +3.7        +5.1
Hold at FF, final (flow), ps                +5.1        +12.2
Port skew at SS (sign-off), ps              63.0        30.6
Port skew at TT / FF (sign-off), ps         57.7 / 54.4 22.9 / 20.7
Clock slew at TT (sign-off), ps                         21.3
Die, um2                                    33,839      33,839
Cells                                       85,384      85,038
Router violations after routing             0           0
==========================================  ==========  ==========

The make's slice sign-off gave SIGNOFF FAIL with 27 checks passed and one
item failed: ``pending/port_skew/*``, "nothing fails under the pending row
spgemm_slice:clocks:port_skew/*: remove the row". The row was removed
(commit after 4d75974) and copied into the clone's ``signoff/pending``;
no flow file of the clone was changed.

Top
---

The top's tree stage read the routed slice's views at 07:26 and split 8
leaves; the global routing stage ended at -48.2 ps of setup at SS
(``u_broadcaster.tile_open`` to ``count_tiles[30]``, then the memory read
data inputs) and +14.1 ps of hold at FF. Detailed routing, in make's second
start, took 67 minutes with 0 violations. The ECO stage read setup -26.1 ps
and hold -10.5 ps on its extraction, took setup to +0.8 ps with 6 Vt swaps,
found 148 hold endpoints, placed 122 cells and routed them in one round
(52.7 minutes, 0 violations). It left 26 endpoints without a cell, all
``u_ports.rd_data`` inputs with 38 to 40 ps of setup: the shortest hold
cell (HB1xp67, about 28 to 36 ps at SS) would have taken them under the
stage's 10 ps setup margin for unrouted nets.

==========================================  ==========  ==========
Top                                         Run 51      Run 52
==========================================  ==========  ==========
Setup at SS, global routing stage, ps       -1.3        -48.2
Setup at SS (sign-off), ps                  +5.3        +0.3
Hold at FF (sign-off), ps                   -2.1        -2.2
Hold endpoints missing at FF (sign-off)     3           26
Signal slew pins over 320 ps at SS          1           5
Clock slew at TT (sign-off), ps             59.5        47.8
Port skew at SS (sign-off), ps              34.0        32.7
Static IR drop (sign-off)                   1.47%       1.54%
Power at TT with the slices (sign-off), mW  282.6       282.7
Die, um2                                    182,638     182,638
Cells                                       65,632      65,629
==========================================  ==========  ==========

The top's sign-off inside make gave SIGNOFF OPEN with 27 checks passed;
open: slack (hold at FF, 26 memory read port registers, worst -2.2 ps, TNS
-28.5 ps) and electrical (slew at SS on 5 pins, worst ``place20634/A`` at
392.8 ps, and 1 pin at TT). The global routing stage's own report had
already left ``place20634/A`` at 434.0 ps and
``gen_pair[0].u_repeater.done[0]`` at 413.6 ps after its slew repairs; why
that repair did not reach them was not examined. Levels passed on the
slice's SIGNOFF PASS of the same make run, DRC found no violation, and the
clocks check passed at every corner.

make's project checks then ran on both levels' final netlists with the
parasitics of the two sign-off runs:

==========================================  ==========  ==========
Project checks                              Run 51      Run 52
==========================================  ==========  ==========
Slice utilization                           53.79%      53.72%
Channels                                    10.008 um   10.008 um
SLVT share                                  0%          0%
Four-state reset                            pass        pass
Scan shift, 4 slice and 20 top chains       pass        pass
Flat setup, func SS, ps                     -9.9        +0.3
Flat hold, FF (both modes), ps              -2.1        -4.7
Flat hold endpoints missing, FF             3           73
Skew over both levels, SS / FF, ps          141.3/107.9 177.5/109.3
Slice means at SS, ps                       526..548    499..562
Top mean at SS, ps                          560.2       555.5
==========================================  ==========  ==========

The flat hold misses are the memory read data inputs that the top's sign-off
reads, more of them flat (73 against 26, worst -4.7 ps against -2.2) since
the flat session chooses its own reference register. The skew grew from
141.3 to 177.5 ps at SS: the four slices' mean arrivals now spread over
62.4 ps (slice 3 at 499.1 ps, slice 1 at 561.5 ps), where the tree stage
had set their pins within -7.5 to +14.5 ps of the free flops on placement
estimates and the global routing stage read them 83.1 ps apart at worst
(``branch_offsets_clk``). The ECO stage's trim of 9445534 counts the slice
pins among its sinks, but can only delay the early ones.

``runs/signoff.csv`` now holds run 52's figures of both levels, written by
their sign-off runs inside make with ``--record``.

Interruption
------------

The top's detailed routing was killed by the kernel's out-of-memory killer
12 minutes 46 seconds into its first optimization pass (60%, 6,413
violations, 12.8 GB), while a scratch ECO trial of run 53 was routing
(about 10 GB) and the slice's sign-off was running by hand beside it. make
stopped with ``Error 1`` on ``build/spgemm/5_2_route.odb``. The trial and
the by-hand sign-off were ended, and the same make command was started
again in the clone at 08:36; it took up the top at its detailed routing
and ran the slice's sign-off again. Run 52 is therefore a make run
restarted once, not an uninterrupted one.

3. Run 53: Trials
=================

SRAM leaves (tree and global routing stages)
--------------------------------------------

Each trial ran the tree stage and then the global routing stage from run
51's ``3_place.odb`` of the level, with run 51's slice views, at 4 threads.
Arrivals on the global routes were read per pin in a session of their own.

- Leaf buffer beside the leaf buffer it copies, instead of beside the
  SRAM's pin. At the tree stage the SRAMs still read 6 to 78 ps after the
  free flops on placement estimates: the pins lie 20 to 40 um beyond the
  nearest leaf buffer at the core's edge.
- Then fed from one tree level up at a time while that brings the SRAM
  nearer the free flops' mean (``balance_sram_pins``). With the leaf left
  where it stood, seven of the slice's SRAM leaves ended on one level-3 net
  (``clknet_3_5_0_clk_regs``) with stubs across the die, and that net's
  registers read 63 ps after the mean on the global routes. Set beside the
  buffer it passes at each step, the leaf leaves the upper net's reach as it
  was: 37 ps. This variant was committed (4d75974).

==========================================  ==========  ==========
Slice, global routes, SS                    Run 52      Trial
==========================================  ==========  ==========
Spread over the registers and SRAMs, ps     85.9        63.2
SRAMs from the registers' mean, ps          +2.7..+59.9 -9.5..+34.9
Latest register from the mean, ps           +42.0       +37.3
Setup at the stage's end, ps                -4.1        +0.7
Hold at FF at the stage's end, ps           +20.2       +20.1
==========================================  ==========  ==========

==========================================  ==========  ==========
Top, global routes, SS                      Run 51      Trial
==========================================  ==========  ==========
Staging SRAMs from the registers' mean, ps  n/a         -29.2..+32.0
Free flops' span, ps                        109.7       89.7
Top registers' spread, ps                               108.6
Setup at the stage's end, ps                -1.3        -16.4
Hold at FF at the stage's end, ps           -20.1       -3.3
==========================================  ==========  ==========

The top trial's worst setup path at the stage's end is inside the reorder
block (``u_fetch.u_reorder.position[4]`` to ``element_data[43]``); the
gated branches moved by -12.4 to +18.5 ps against run 51's global routes.

Branch trim planned on global routes (not kept)
-----------------------------------------------

A session of its own routed the balanced tree globally inside the tree
stage, read each branch's offset from the free flops (gates, slice pins,
SRAMs), and the tree stage then set each branch's delay stages against the
latest one (the free flops at their root). On the top the probe read the
branches at -64.4 to +75.9 ps, measured a stage at 31.2 ps, raised every
branch to +49.7 ps and changed 65 chains, expecting -14.9 to +14.7 ps. The
global routing stage then read the branches at -103.6 to +0 ps from the free
flops: the reorder gates, whose probe had read +28 ps with one stage, came
out 41 to 102 ps earlier in absolute terms than in run 51, although their
placement estimates had moved by +22 ps. The global routes of the trimmed
tree departed from the probe's by up to 100 ps, so a plan made on one global
route does not hold for the next; setup at the stage's end was -41.8 ps.
The variant is not in the flow.

Clock trim by Vt flavours on the routed database
------------------------------------------------

The flavours of a cell share its layout, so a tree cell swapped between
RVT, LVT and SLVT moves the arrivals below it without a new route. Level by
level from the port, each tree cell whose sinks' mean lies more than 3 ps
from the mean of all sinks takes the next faster or slower flavour, and goes
back if its sinks end no nearer or its output slew rises above the tree's
worst (``flow/clock_vt.tcl``).

Only slower swaps were taken: the flow's libraries are RVT and LVT
(``FLOW_VT``), so a faster flavour than LVT is not in the design's LEFs, and
the trim lifts early branches towards the mean rather than pulling late
ones in.

Three sessions on run 51's routed top, each a scratch run of the session
that the stage would run:

- On the final database with the sign-off runs' parasitics (SS and FF),
  the trim alone: 88 cells, the top's sinks (registers, SRAMs and the
  slices' pins with their mean insertion) from 133.4 to 92.0 ps at SS and
  from 106.0 to 96.9 ps at FF. The latest pins stayed where they were (the
  staging SRAMs at 687.5 ps); the earliest moved from 554.6 to 595.4 ps.
  Setup went from +3.6 to -25.0 ps, on memory read inputs: their budgets
  count from a reference register that the constraints had chosen before
  the trim moved it.
- In the ECO stage's swap session on ``5_2_route.odb`` with the stage's
  own extraction, trim first and the constraints read again afterwards:
  setup between registers fell to -7.6 ps (``u_broadcaster.tile_open`` to
  ``count_tiles[31]``, launched under two upper register-tree buffers made
  slower). A guard now takes back, deepest first, a swap above the start
  (made slower) or the end (made faster) of each register path below the
  setup before the trim.
- The same with the guard: 105 cells, spread 129.3 to 88.4 ps at SS,
  setup between registers held at -2.2 ps (its value before); with the
  constraints read again, setup -19.6 ps, and after the session's Vt repair
  -0.6 ps (274 swaps in all). Hold at FF before the hold cells: -25.4 ps
  (-28.9 ps in run 51's own ECO stage).

The trim goes into the ECO stage's swap session, before setup sizing, and
the edit session applies the swaps before it reads the constraints on the
routes, so that the port references are chosen on the trimmed tree
(9445534).

The whole ECO stage of that commit's form then ran on run 51's
``5_2_route.odb`` at 4 threads, beside run 52's top (the first attempt of
this trial is the one that was running when run 52's routing was killed):
274 swaps, 77 hold cells, one routing round of 80.1 minutes with 0
violations. After routing, setup read -0.9 ps at SS and hold -10.2 ps at FF,
at ``u_staging.u_entry_ram0.u_macro/addr_in[4]``, an input that had stood
above the 1 ps margin before the round and so had no cell; nine more
staging SRAM inputs read -0.2 to -2.6 ps. Run 51's own ECO stage had met
the same: its trial read ``wd_in[12]`` at +5.1 ps with its cell, and
routed, three write data inputs missed by up to 2.1 ps. SRAM inputs now keep
12 ps in the ECO stage (9445534); the edit session with it found 118
endpoints on this database instead of 77 and placed 120 cells. That
session was run alone, without routing. The spread after routing was not
measured: the trial's database has no sign-off run.

4. Open
=======

- A make run at 9445534 or later, uninterrupted, with nothing heavy beside
  it: the SRAM leaves (4d75974) and the ECO stage's clock trim and SRAM
  hold margin (9445534) have been judged on trials only, and the trim's
  effect on the flat skew after routing was not measured.
- The trim swaps towards slower flavours only; the flow has no SLVT
  library loaded, so late branches (the reorder gates, up to 65 ps after
  the free flops in run 51) are not pulled in.
- Top hold at the memory read port registers: hold at FF and setup at SS
  bind on the same 26 registers, and the ECO stage's shortest hold cell
  does not fit under its setup margin.
- Top signal slew on two nets that the global routing stage's slew repair
  left over the limit.
- A branch trim planned on one global route did not hold on the next
  (section 3); the gated branches' offsets at the top are left to the ECO
  stage's trim.
