.. ----------------------------------------------------------------------------
.. specification.rst
.. Riom-SpGEMM design specification and implementation plan
.. ----------------------------------------------------------------------------

===============================
Riom-SpGEMM Design Specification
===============================

Riom-SpGEMM is one engine of a sparse-solver accelerator. It multiplies sparse
matrices by the expand-sort-compress method. The top level fetches A elements
and B rows from one HBM3E pseudo-channel. Four identical slice partitions form
FP32 products, sort them by a 24-bit row and column key, and sum the products
of equal keys. The top then writes the compressed C entries back to memory.
The design is built in ASAP7 at 1.0 GHz with two levels, the slice
``spgemm_slice`` (hardened, four instances) and the top ``spgemm``. Ports,
registers, memory formats, arithmetic and protocols are given in the
Riom-SpGEMM Interface document, which this specification does not repeat.

1 Overview
==========

1.1 Levels and sizes
--------------------

The design has the levels below. Cell counts are those of the first synthesis
and are recorded with the run that gave them in the runs table.

==================  ====================  ==========================================
Level               Instances             SRAM macros
==================  ====================  ==========================================
``spgemm_slice``    ``u_slice0`` to 3     8 ``fakeram_256x64``, two sets of four
``spgemm``          1                     4 ``fakeram_256x64``, 2 ``fakeram7_256x32``
Total                                     38
==================  ====================  ==========================================

The slice parameter ``LANES`` sets the number of products formed per cycle.
It is 2, by its default, in every instance. Passes and compress take two
records per cycle at either value, so with ``LANES`` = 1 a full tile takes
about 3,150 cycles.

1.2 Data flow
-------------

A job covers one B row panel and the A stream that uses it. The fetch unit
loads the panel's entries into four 256x64 staging memories, four entries per
beat at one address of all four, and its row pointers into two 256x32
memories, even pointers in one and odd pointers in the other, so that the
start and end of a row are read in one cycle. It then streams the A elements
in order into an A buffer. The broadcaster looks up the row pointers of each
A element ahead of use, reads the row's B entries two per cycle, and sends
them with the A element on one bus to the slice that holds the current tile.
A tile is 1,024 entries. When it is full or the stream ends, the next entries
go to the next slice, in round-robin order, that can take a tile.

Each slice multiplies, writes the records of a tile into one set of four
memories, and sorts them by four radix passes of 6 bits between its two
sets. It then reads the sorted tile and sums runs of equal keys. While one
tile is compressed, the next one is formed in the other set. The gather unit
packs the C entries of all slices four to a beat and writes them to the job's
C buffer.

2 Throughput Budget
===================

2.1 Slice tile period
---------------------

The budget below is for ``LANES`` = 2 and a full tile of 1,024 records. Each
pass reads 512 pairs of records and adds its pipeline and the prefix of the
next histogram.

=========================================  ==============
Step                                       Cycles
=========================================  ==============
Pass (512 reads, 8 pipeline, 6 prefix)     526
Four passes                                2,104
Formation, overlapped with compress        512 + 8
Compress                                   512 + 14
Tile period                                about 2,630
=========================================  ==============

Four slices give 4 x 1,024 / 2,630 = 1.56 products per cycle. The goal of
1.3 leaves 17% for panel loads, bus contention, write stalls and short rows.

2.2 Broadcast bus
-----------------

The bus carries one word per cycle with up to two entries of one B row. A row
of odd length wastes half a word, and a row of one entry half its bus time.
The pointer lookahead queue holds three (A element, start, end) entries, so
rows issue in consecutive cycles. The slices settle one formation apart, and
the bus stays busy except while every slice is in its passes.

2.3 Panel load
--------------

A full panel is 256 B beats and 64 pointer beats, 320 beats over the read
channel. Pointer beats are written two pointers per cycle, so a pointer beat
takes four cycles in the pointer memories. The fetch unit therefore issues one
pointer request of eight beats after every two B requests of sixteen, and
the pointer buffer holds 12 beats. Several pointer reads are kept in
flight, and ``mem_rd_ready`` falls only while the pointer buffer is full, so
the load takes about 320 cycles plus the read latency. The first tile can
start as soon as the panel is loaded.

2.4 Bank conflicts
------------------

The bank of a position is the sum of its base-4 digits, modulo 4. Buckets in
a dense block start at multiples of the block width, and with the plain
``p mod 4`` mapping they all started in bank 0, which made two passes of
every dense 32 by 32 tile about 75% longer. With the digit sum, bucket starts
spread over all four banks. A per-bank queue absorbs the remaining conflicts,
and the pass stops reading while a queue is nearly full, so the worst pattern
slows a pass to one record per cycle without loss.

3 Pipelines
===========

3.1 Memory ports
----------------

The memory controller's channel leaves 350 ps of each cycle to the engine,
320 ps after uncertainty. Every memory channel bit is therefore registered at
the south edge, with no logic between pin and register, and outputs leave from
registers with no logic after them. Read data takes one more register stage
before the staging memories or the A buffer. Port delays count from the mean
clock arrival at these registers, so clock insertion does not use up the 320
ps, and the port registers are clocked as one group with no clock gate in
front of them.

3.2 Broadcast
-------------

The broadcast is credit-flowed against an eight-entry queue in each slice.
The loop, counted in clock edges, is the following.

=====  ==================================================
Edge   Event
=====  ==================================================
E0     Address register, a credit is spent
E1     Staging memory samples the address
E2     Memory output register
E3     Repeater register at the slice pair
E4     Slice queue write
E5     Earliest pop, credit register in the slice
E6     Credit repeater register in the top
E7     Credit counter increments, usable at E8
=====  ==================================================

The round trip is eight cycles, equal to the queue depth, so a slice can take
one word in every cycle.

3.3 Slice
---------

A pass is pipelined as read address register, memory access, memory output
register, digit extraction with the bucket pointer update, bank selection and
enqueue, and memory write. The 64 bucket pointers and the 64 histogram
counters are registers, and the pointer update is the only loop. The
multiplier and the three compress adders are FP32 pipelines of three stages.
The accumulating adder holds three partial sums, one for each of its stages,
so a run takes one value per cycle.

4 Clocks, Resets and Modes
==========================

4.1 Clocks
----------

The design has two functional clocks and one shift mode, as follows.

=========  ==========  ===================================================
Clock      Period      Domain
=========  ==========  ===================================================
clk        1.000 ns    Slices, staging, broadcast, gather, memory channels,
                       core registers
hclk       2.000 ns    AHB-Lite slave, its side of the handshake, interrupt
shift      10.000 ns   Both clocks in phase, from the tester
=========  ==========  ===================================================

``hclk`` is asynchronous to ``clk``. Register accesses cross by a four-phase
request and acknowledge handshake with two-flop synchronizers. The data
holding register has no reset and is held stable while the request is up.

4.2 Resets
----------

Each reset is asserted asynchronously and released by a two-flop
synchronizer, followed by two stages without asynchronous reset. All other
registers use a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. The two extra stages make an assertion reach the logic on
a clock edge, so an accept or a load is never cut part-way through a cycle.
The slices take a synchronous reset that the top registers and pipelines to
them.

The minimum reset lengths follow from the stages that each reset must clear.

==========  =========================================================  ==========
Reset       Stages to clear                                            Minimum
==========  =========================================================  ==========
rst_n       Synchronizer and hold stages (4), slice reset pipeline,    16 clk
            the core-alive level seen by the ``hclk`` side (2 hclk
            synchronizer stages and one register, 6 clk), and the
            dropped request seen back in ``clk``
hresetn     Synchronizer and hold stages                               4 hclk
==========  =========================================================  ==========

4.3 Modes and scan
------------------

The design is full scan, with every register a scan flop except the reset
and clock-crossing synchronizer stages. Each slice has four chains and the top
four of its own, and all 20 reach the top's ports. A top chain passes from
``hclk`` to ``clk`` registers only through a lockup latch. Chains at one level
are balanced within 10%. ``scan_en`` and ``test_mode`` are held at 0 by case
analysis in ``func``. In ``shift`` only ``test_mode`` is held, at 1, so the
paths from ``scan_en`` are timed at the shift period with the tester's 40%
share. Clock gates are
integrated clock-gating cells whose test enable is ``scan_en`` OR
``test_mode``.

5 Timing Budgets
================

5.1 Top ports
-------------

The top's port budgets are those of the specification, listed below with the
time that is left inside the block at 1.0 GHz.

=================  ==========  ==========  ==================================
Ports              Clock       Delay       Left after 30 ps uncertainty
=================  ==========  ==========  ==================================
mem_* in and out   clk         650 ps      320 ps
ahb_* in and out   hclk        900 ps      1,070 ps
irq out            hclk        1,000 ps    970 ps
scan_in, scan_out  shift       4,000 ps    5,970 ps
=================  ==========  ==========  ==================================

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loads 4 fF.

5.2 Slice partition ports
-------------------------

Each partition port group gets a share of the period, split between the top
and the slice. The slice's inputs come from repeater registers of the top
under the slice row, and its outputs go to top registers in the band. The
budgets below are the slice's own timing constraints.

=====================================  ==========  ===========  ============
Group                                  Direction   Slice delay  Top share
=====================================  ==========  ===========  ============
bcast_* word, cout_ready               in          400 ps       400 ps
rst_n                                  in          250 ps       250 ps
bcast_credit, bcast_release            out         600 ps       600 ps
cout_* word, cout_done                 out         600 ps       600 ps
scan_in, scan_out                      in, out     40%          60%
=====================================  ==========  ===========  ============

A top register reaches a slice pin with one repeater register and up to 150
um of wire, about 150 ps at SS, so 400 ps leaves margin. Inside the slice,
570 ps remain after uncertainty to write the queue, and 370 ps from a slice
output register to its pin. The reset is one register per slice at the top,
beside the slice, while inside the slice it fans out to every counter and
to clock gate enables, whose gates are clocked about 200 ps before their
flops; at 400 ps the histogram counter gate's enable missed by 68.5 ps after
the tree (run 32), so the top keeps 250 ps and the slice takes the rest.

5.3 Clock insertion
-------------------

Slice registers stand behind the top tree and the slice tree in series. The
slice tree is built from the slice's clock pin with LVT buffers on M5 wires,
and its SRAM clock pins hang on leaves of their own beside each SRAM, so that
they are clocked with the registers.

At the top, the slices' clock pins and the SRAMs' are taken off the clock net
while the tree builder builds the band's tree. Each slice pin then gets a
chain of its own from a head buffer beside the ``clk`` port, a BUFx12f every
65 um or less on the line to the pin: two stages for slices 1 and 2 (123 um)
and four for slices 0 and 3 (247 um). Leaf buffers set more than 10 um from
the centroid of their flops are moved there. The band's whole tree is then
delayed at its root, behind the chains' head, until its free flops meet the
slices' registers, so that the delay is common to every band flop. Early
clock gate branches and early slice pins are delayed by buffers ahead of
their clock inputs until they meet the free flops' mean at SS. The ``hclk``
tree is delayed at its root until its registers are clocked with the ``clk``
registers, since shift mode runs both clocks in phase.

The insertion budget of each level at SS is listed below with the figures of
run 57, the release candidate, after each level's own stages. A slice's
registers count from its pin, as the mean late arrival that its slow view
gives, and the top's from the ``clk`` port. The top's tree and global routing
stages read the slice's final views.

================================================  ======  ========  ========  ========
Path                                              Budget  Tree      Global    Final
                                                          stage     routing   stage
================================================  ======  ========  ========  ========
Slice pin to slice registers, mean (late)         320 ps  n/a       381.0 ps  333.2 ps
``clk`` port to the farthest slice pin            260 ps  220.4 ps  280.5 ps  262.1 ps
``clk`` port to the band's free flops, undelayed  400 ps  355.9 ps  n/a       n/a
``clk`` port to any register, mean                600 ps  573.0 ps  611.4 ps  592.9 ps
================================================  ======  ========  ========  ========

The slice's figures come from its slow views, written after its global
routing (early views) and after its final stage. The band's free flops are
undelayed only at the tree stage, before the root delay is added. A slice
pin's figure is the slice's mean arrival in the top's branch report less
the slice's 333.2 ps. In the final stage the four slice pins stand at 259.9
to 262.1 ps (slice 0 the latest), so the farthest pin exceeds its budget by
2.1 ps.

Run 57's slice exceeds its own budget by 13.2 ps. The budget was set from
the figures measured before it, 288 to 312 ps. Since then the slice's tree
stage moves each tree buffer that stands more than 20 um from its loads to
their centroid, which added 18 ps of mean insertion on run 51's placement,
and the ECO stage's clock trim swaps tree cells between Vt flavours to
narrow the spread (the slice's mean arrival at SS fell from 493.2 ps on its
first global route to 405.4 ps in its final stage). The budget is kept at
320 ps. The miss fits the top's budget for any register, since a slice pin
at 262.1 ps with 333.2 ps behind it gives 595.3 ps.

On the top's global routes the free flops came 36.4 ps later than at the tree
stage (613.2 against 576.8 ps at SS), because each clock stage reads about
1.5 ps slower there and a free flop's clock passes about twenty stages. The
slice pins were balanced to them, so at that stage the farthest pin exceeded
its budget by 20.5 ps and the mean of all registers exceeded 600 ps by 11.4
ps. The top's ECO stage trims its tree by Vt flavours as the slice's does,
which brought the mean of all registers back within budget and left the
farthest pin 2.1 ps over.

The skew over every register and SRAM clock pin of both levels must stay
within 100 ps in flat timing at SS and FF, with each register at the midpoint
of its early and late arrival. It is split as follows.

============================================================  ==========
Share                                                         Budget
============================================================  ==========
One slice's own registers, about their mean                   50 ps
Each slice's mean against the band's free flops' mean         10 ps
Band registers, gated branches included, about that mean      40 ps
============================================================  ==========

The slice meets its share in run 57. The ECO stage's clock trim took the
spread of its 12,492 clock pins at SS (late arrivals) from 61.7 to 26.4 ps,
and the slice's sign-off read a clock skew of 22.9 ps.

In the top's final stage of run 57 the slices' means stand 0.5 to 2.7 ps
after the free flops' mean at SS and 2.0 to 11.4 ps after it at FF, against
the 10 ps share, which is met at SS and missed at FF by 1.4 ps, because the
clock trim balances at SS only. The band's gated branches stand within 1.4
ps before and 3.6 ps after that mean at SS. The free flops spread over 84.4
ps at SS and 97.1 ps at FF from least to greatest, more than twice 40 ps, so
the band's share is missed on at least one side of the mean at both
corners.
Over both levels the flat skew check of run 57 reads 84.6 ps at SS and
91.9 ps at FF across 62,144 register and SRAM clock pins, within the 100
ps, with the slices' means 553.2 to 555.2 ps at SS against the top's 553.4
ps.

5.4 Memory read hold
--------------------

The memory read inputs count from the register nearest the clock's mean
arrival with a minimum input delay of 0 ps, and the port register captures
them. At FF the hold check then needs the following data path delay from the
pin to the register. The terms are listed below for run 57's top at its
global routing stage and in its final stage, whose clock the sign-off reads.

======================================================  ======================  ======================
Term                                                    FF, run 57, global      FF, run 57, final
                                                        routing                 stage
======================================================  ======================  ======================
Late derate on the capture clock against the early one  10% of 366.1 ps         10% of 356.0 ps
on the reference (5% each, no common path credit)       = 36.6 ps               = 35.6 ps
Port registers' offset from the mean (5 ps at most)     +16.4 ps, span 21.4 ps  +11.0 ps, span 13.0 ps
Hold uncertainty                                        23 ps                   8 ps
Flop hold time (SDFHx1)                                 4.3 to 5.5 ps           not read
Data delay needed                                       about 82 ps             54.6 ps and the hold
                                                                                time
======================================================  ======================  ======================

The global routing stage holds these registers to a wider margin than
sign-off. It sets 23 ps of hold uncertainty on their clock pins in place of
the clock's 8 ps and repairs with 16 ps of margin on top, so that they leave
the stage with 31 ps beyond the clock's 8 ps. That is the ECO stage's 6 ps
at registers launched from input ports plus the 24.6 ps by which the top's
least hold fell from global routing to the ECO stage's extraction in run 52.
In run 57 the ECO stage found no hold endpoint under its margins, and the
memory read inputs are not among the ten worst hold paths of the top's
sign-off at FF (worst +7.6 ps). The port registers' offset at FF stays over
its 5 ps, because the ECO stage's clock trim balances at SS.

At SS the same path must fit 1,000 - 650 - 30 ps of uncertainty, less the
setup time and the derates on the insertion (613.2 ps for the free flops on
run 57's global routes), so cutting insertion widens the window at both
corners. With 701 ps of insertion at SS and the port registers 26 ps after the
mean at FF (run 47), no delay met both. On run 57's global routes the delay
added for hold at FF put memory read inputs among the worst setup paths at SS.
The input of ``u_ports.rd_data[20]`` passes eight buffers, seven of them hold
buffers, and takes 273.7 ps against the 202.4 ps that its clocks leave (the
reference at 658.0 ps late, the register at 561.1 ps early), so setup misses
by 71.3 ps.

6 Floorplan
===========

6.1 Slice
---------

The slice core is sized from its cells after scan, tree and repair, with
taps, at 54% utilization over cells, taps and macros. The first estimate is
below and is recomputed from each synthesis.

=============================================  ==================
Item                                           Estimate
=============================================  ==================
Standard cells at synthesis                    4,100 um2
After scan, tree and repair (20%), with taps   5,000 um2
SRAMs, 8 x 16.72 x 42.0 um                     5,618 um2
Core at 54%                                    19,700 um2
Core outline                                   86 x 229 um
=============================================  ==================

The first synthesis gave 68,627 cells and about 9,000 um2 of standard cells,
2.6 times the estimate. The flow therefore sizes the core at 54% of the last
routed slice's content (cells, taps and macros, 17,674.0 um2 in run 46), in
the same 86 to 229 aspect ratio. Sized from synthesis with a growth of 1.27
for scan, the tree and repair, runs 41 and 46 came to 54.2% and 53.37%.

The final slice must stand at 54% within one point, so 53.0% to 55.0% over
cells, taps and macros. The core is sized before the tree and repairs, from a
content that then moves by about 1% from run to run (17,709 and 17,564 um2 of
placed area in runs 41 and 46, as the runs table counts them). The die area
goal of 34,300 um2 allows 2% of growth over run 46's content, which alone
moves the figure by 1.1 points. One point either side covers both, and a final
figure outside the band means the core was sized from the wrong content. Run
57's slice came to 53.77% at its sign-off, with 17,712 um2 of cells, taps and
macros on a core of 32,942 um2 and a die of 113.112 x 299.160 um (33,839 um2),
within the band and the die goal.

Set A stands in a column of four SRAMs against the west edge, mirrored so that
its pins face east, and set B in a column against the east edge with its pins
facing west. The columns fill the upper 170 um and sit flush with the core
edge on their backs. The SRAMs of a column stand 0.96 um apart, 20 M4 tracks:
abutting SRAMs left the router's wire on the lowest read data pin within the
M4 spacing of the SRAM below (runs table, run 30). About 5 um of cells stay on the pin side
for hold buffers. The sort datapath lies between the columns. The broadcast
queue, multipliers and compress lie in the lower 59 um, beside the pins.

All slice signal pins lie on the south edge on M5, with ``clk`` at the middle.
The pin plan is symmetric about the slice's vertical center line, so one plan
serves the instances placed R0 and those mirrored MY.

6.2 Top
-------

The four slices stand in a row along the north edge with plain channels of
10 um between them (12 um at most). Slices 0 and 1 are placed R0, and slices
2 and 3 MY, so that the floorplan is symmetric about the die's vertical
center line. The outline follows from the slice.

==============================================  ==================
Item                                            Estimate
==============================================  ==================
Width, 4 x 86 + 3 x 10 + 2 x 6                  386 um
Height, 229 + 64 (band) + 6                     299 um
Aspect ratio                                    1.29 : 1
==============================================  ==================

With the larger slice, the placed top is 479.9 x 358.6 um (1.34 to 1), with
channels of 10.0 um between the slices.

The band under the slices is 64 um high. The memory port register row runs
along the south edge under the port pins. The six staging SRAMs stand in the
middle of the band, in pairs facing a shared pin channel, with the fetch unit
and the broadcaster beside them. The broadcast repeater registers sit under
each slice pair, and the gather east of the SRAMs. The AHB-Lite slave, the
core registers and the clock-crossing handshake sit at the band's west end,
next to their pins.

7 Power and Routing
===================

Slices route signals on M1 to M6, and the top on M1 to M7. The slice grid has
M1 and M2 rails and M5 and M6 straps, with its supply pins on M6 as horizontal
straps symmetric about its middle. The top has rails and straps in the band,
M7 straps that reach the slices' M6 pins, and an M8 and M9 mesh whose M9
straps are the block's supply pins.

Static IR drop is at most 3% of the supply on each rail, with each SRAM taken
at 2.0 mW. The drops of the two levels add, so the limit is shared as 1.0% in
the slice and 2.0% in the top. At most 28% of cells are SLVT.

RVT is the first Vt of synthesis, so flops are RVT. Both levels build their
clock trees from LVT buffers. The top's clock gates are swapped from RVT to
LVT before detailed placement, and the slice's keep the RTL's RVT. The ECO
stage's clock trim then moves cells of the ``clk`` tree, gates included, one
flavour faster or slower among RVT, LVT and SLVT. The repairs take no SLVT
cell.

8 Verification
==============

The reference model (``model/``) computes the C entries of a job bit for bit,
with the tile assignment, stable sort and summation order of the Interface
document. A generator with fixed seeds writes the test cases into
``tests/cases/``. The top and slice testbenches are written from this
specification and the Interface document and compare every C entry with the
model's. The sustained workload prints ``FIGURE products_per_cycle``, and
sign-off requires at least 1.3 on it.

8.1 Slice mutants with no effect at the ports
---------------------------------------------

The mutants check of the sign-off command alters one operator, condition or
register of the slice RTL at a time, and a slice testbench run must then
fail. The mutants below change nothing that the Interface document defines at
the slice ports, so no test written from it can catch them. Three of them
appear at the ports only when a rule of the Interface document is broken (a
tile sent before ``bcast_release``, or a reset of one clock edge), and the
slice testbench keeps those rules. Each is named by its line and change as
the check reports it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - ``slice_broadcast_queue.v:50``, ``to_back`` held at 1 in the clock
       enable of back entry 2
     - Formation takes the head word in each cycle of its formation state,
       because at most five steps are then in flight and a bank queue holds
       at most two records, against a room limit of nine. Words reach the
       slice only in that state, since a tile starts after ``bcast_release``
       (Interface, section 6.1). The back entries are therefore never written
       and the write pointer stays at 0. A tile sent before the release shows
       the change.
   * - ``compress_input.v:64``, bit 51 (bit 19 of the second value) held at 1
       where entry 10 shifts into entry 9
     - The queue reports room while it will hold at most three words, and the
       words that the flag admits arrive six cycles after the count that set
       it (two flag registers, address, memory access, memory output and pair
       stage). The queue therefore holds at most nine words for any
       ``cout_ready`` pattern, and entries 9 to 11 are never read as words.
   * - ``compress.v:147``, the slot comparison of ``forward`` held at 1
     - The change matters only when an accumulating add returns, three cycles
       after its issue, while a later group of the same run adds into another
       partial sum. That needs a gap of one or two cycles without a taken word
       after the fourth group of a run of equal keys. Within a run no C word
       is allocated, so the output buffer cannot hold compress back, and only
       an empty input queue can. With the six-cycle loop of the row above,
       once three words have been taken after an output stall, the input
       queue either keeps up or leaves a gap of four cycles.
   * - ``slice_sequencer.v:55``, ``form_enable`` held at 1
     - The enable holds formation back only while a word waits outside the
       formation state, which the release rule of the first row excludes. A
       tile sent before ``bcast_release`` shows the change.
   * - ``compress_output.v:131``, ``pop`` inverted in the load of
       ``cout_tile``
     - The register then loads the next place's tile in cycles without a pop
       and holds in cycles with one. In the cycle before the first pop of a
       series it has loaded the tile of the word about to leave, because a
       place can leave only 13 cycles after it is allocated. A series never
       spans two tiles, because the word that closes a tile is followed by a
       cycle without a pop. So each C word keeps its own tile number, and only
       ``cout_tile`` in cycles with ``cout_valid`` at 00 changes, where the
       Interface document does not define it.
   * - ``slice_histogram.v:67``, ``count_valid != 2'b00`` held at 1 in the
       counter clock enable
     - With no digit to count, the increment is zero and the counters load
       their own value. The bucket flags and ``count_valid`` are taken from
       one input and differ only at the first edge of a reset, so the change
       needs a reset of a single edge right after a formation step, against
       the minimum of 16 cycles (section 4.2).

The mutated netlists of the check were also simulated beside the RTL in each
run of the slice testbench, with three to five seeds and registers started at
zeros, ones and random values. No port value that the Interface document
defines differed. The broadcast queue and sequencer mutants differed once a
tile was sent before its release, and the histogram mutant once a reset
lasted one edge.
