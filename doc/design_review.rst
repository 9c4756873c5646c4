.. ----------------------------------------------------------------------------
.. design_review.rst
.. Review findings of the plan and their coverage
.. ----------------------------------------------------------------------------

==========================
Riom-SpGEMM Design Review
==========================

The plan was reviewed before design work by working concrete cases through
it. A second review of the plan added cases S1 to S5 after the first
implementation had started. Each row gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it. Test
names are runs of the top testbench (``spgemm_tb``) or of the slice testbench
(``spgemm_slice_tb``), given by their ``+test`` argument.

1 First Review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In-order broadcast with a fixed owner per row tile blocks the bus while
       any slice sorts. Rows spread at random gave about 0.4 products per
       cycle against 1.3.
     - high
     - The broadcaster fills one slice's tile to 1,024 slots or the panel
       end, then moves round-robin to the next slice that can take a tile.
     - ``spgemm_tb`` ``workload`` (``FIGURE products_per_cycle``, goal 1.3)
   * - R2
     - A 24-bit key cannot hold a 32-bit column, so C(i,5) and C(i,65541)
       were summed into one entry.
     - high
     - Row and column windows of 4,096. The key is the 12-bit row and column
       offsets. Entries outside the window are dropped, counted and raise
       the error interrupt.
     - ``spgemm_tb`` ``window``
   * - R3
     - Registered ports cannot honour a same-cycle handshake, so a write beat
       was lost or written twice when ready fell.
     - high
     - Ready is a registered flow-control level, and a beat transfers
       whenever valid is high. See S1 for the depth of the rule.
     - ``spgemm_tb`` ``flow`` and the channel assertions in every run
   * - R4
     - A core reset alone leaves requests, responses and write bursts in
       flight, so stale data lands in the next job.
     - high
     - ``rst_n`` also resets the controller's side. A response whose tag is
       not outstanding is dropped and counted.
     - ``spgemm_tb`` ``core_reset``
   * - R5
     - ``hresetn`` alone during the handshake cleared the holding register
       while the core captured it, delivering mixed bits.
     - medium
     - Only request and acknowledge are reset. The holding register has no
       reset, so a cut transfer completes whole or is lost whole.
     - ``spgemm_tb`` ``reset_cdc`` and ``fabric_reset``
   * - R6
     - One compress adder adds one value per cycle against two records per
       cycle, and all keys equal took 1,023 cycles.
     - medium
     - Pair, accumulating and finishing adders, with three partial sums. The
       summation order is stated in the Interface document.
     - ``spgemm_slice_tb`` ``equal`` and ``runs``, with the compress cycle
       bound as an assertion, and ``spgemm_tb`` ``keys``
   * - R7
     - A pointer beat holds eight pointers for two single-port memories, so
       back-to-back beats overwrote the stage register.
     - medium
     - A pointer buffer writes one pointer into each memory per cycle. See S3
       for its depth.
     - ``spgemm_tb`` ``panel``, 511 rows with responses back to back, every row checked through the broadcast
   * - R8
     - A pointer lookup per A element left about three idle bus cycles per
       row, so rows of 8 entries used 57% of the bus.
     - medium
     - A lookahead queue of (A element, start, end) at least three deep.
     - ``spgemm_tb`` ``short_rows``, which holds rows of 8 entries to at least 0.85 of the rate of rows of 64
   * - R9
     - The slice core was sized from synthesis area without taps and growth,
       so utilization came to 56 to 60%.
     - medium
     - Core sized from cells after growth, with taps, at 54%, and recomputed
       after the first synthesis.
     - The flow's floorplan check on the placed slice
   * - R10
     - The rule that sets ``LANES`` nearest 26,000 cells could pick one lane,
       which gives about 0.8 products per cycle.
     - medium
     - The goal stays at 1.3. Both counts came out far from 26,000 and
       differ by 4.5%, so the slice keeps two lanes, the specification's
       two products per cycle.
     - Run record of the slice cell count for each value, and the workload
       run's figure with two lanes (1.569 products per cycle)
   * - R11
     - The port bit counts were wrong.
     - low
     - 524 and 43 bits, 567 in all.
     - Port table of the Interface document against the RTL
   * - R12
     - Clock insertion of both levels was charged against the 320 ps left for
       memory outputs.
     - low
     - Port delays count from the mean clock arrival at the port registers,
       which stand as one group with no clock gate in front.
     - Sign-off ``clocks`` and ``sdc`` checks at the top

2 Second Review
===============

The cases of the second review are listed below, each with the outcome on the
design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The ready rule reserved two beats, but a ready that is high in cycles 0
       to 3 permits valid in cycles 2 to 5, so four beats arrive for two
       entries and two are lost.
     - high
     - Ready high means room for four beats beyond those received two cycles
       before. The Interface document gives the cycle sequence.
     - ``spgemm_tb`` ``flow``, with request and write receivers of exactly
       four entries, and the fetch unit test with a conforming sender
   * - S2
     - The reset synchronizer's output falls at no fixed time relative to
       ``hclk`` and gates an accept, so part of the holding register loads and
       the core writes mixed bits.
     - high
     - Two more stages without asynchronous reset follow each synchronizer,
       so an assertion reaches the logic on a clock edge. They are counted in
       the minimum reset length. The AHB slave holds HREADYOUT low while its
       synchronized reset is asserted, so a transfer that starts before the
       release reaches the logic waits.
     - ``spgemm_tb`` ``reset_cdc`` and the host interface unit test, which
       steps each reset across a register write and read
   * - S3
     - One pointer holding register allows one pointer read in flight, so a
       panel load took 6,656 cycles at a latency of 100.
     - high
     - Several pointer reads stay outstanding, and ``mem_rd_ready`` falls
       while the pointer buffer is full, under the rule of S1.
     - ``spgemm_tb`` ``panel``, and the fetch unit test at read latencies of
       5 to 200 cycles
   * - S4
     - The memory output budget omitted clock insertion, which two trees in
       series can use up.
     - medium
     - Already handled by R12, because the budget counts from the mean clock
       arrival at the port registers. The specification also sets insertion
       limits for both trees.
     - Sign-off ``clocks`` at the top on run 57,
       which passed with 19.2 ps of port skew at the port registers (slice
       10.5 ps).
       The insertion limits of section 5.3 of the specification are read in
       the flow's reports of run 57, where the slice stands 13.2 ps over its
       320 ps.
   * - S5
     - Dense 32 by 32 blocks put every bucket start in bank 0 in two of the
       four passes, so the engine fell to about 1.2 products per cycle.
     - medium
     - The bank of a position is the sum of its base-4 digits, modulo 4, for
       every read and write, and formation writes go through the conflict
       queues.
     - ``spgemm_slice_tb`` ``conflict`` (dense 32 by 32 blocks and same-bank
       pairs) and ``spgemm_tb`` ``keys``

3 Closure Review
================

The clock and outline amendments of the closure plan were reviewed by
reading them against the measured runs. The cases are listed below, each
with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A slice die goal at exactly 54% of run 46's content left 78 um2 of
       core between the goal and a utilization check read as at most 54%,
       while the content moves about 1% between runs.
     - high
     - The goal allows 2% of growth (34,300 um2 of die), and the
       specification gives the utilization a tolerance of one point (53% to
       55%) with its derivation.
     - Slice ``goals`` on run 57, a die of 33,839 um2 against 34,300 um2,
       and ``scripts/checks/utilization.tcl`` in the project checks of
       ``make signoff``, which passed at 53.77% on run 57.
   * - C2
     - An insertion budget of 250 ps in the slice and 200 ps of trunk lay
       below every measured figure (288 to 312 ps in the slice, 256 to 297
       ps of trunk).
     - high
     - The budgets come from the tree stage's figures: 320 ps in the slice,
       260 ps from the port to the farthest slice pin and 600 ps to any
       register at SS.
     - The slice's views of run 57 (333.2 ps, 13.2 ps over its budget) and
       the top's latency and branch reports of run 57 at the tree stage,
       within the top's budgets, and on global routes, where the farthest
       slice pin and the mean of all registers exceed theirs. In the top's
       final stage the farthest slice pin stands at 262.1 ps and the mean
       of all registers at 592.9 ps.
   * - C3
     - Cutting insertion alone leaves the skew at about 115 to 119 ps at SS,
       since wire detours and the 30 ps spread of slice means do not scale
       with insertion.
     - high
     - The skew is split between the levels in the specification, the
       band's tree is delayed at its root, and the branches are reported on
       global routes. The slice's own spread (85.0 ps at SS in run 46) and
       the trunk nets of the gates' tree, which grew by half on global
       routes (run 48), remain.
     - ``scripts/checks/skew.sh`` at SS and FF on run 57, which passed
       with 84.6 ps at SS and 91.9 ps at FF.
       The slice's own spread was 26.4 ps at SS in run 57's final stage
       (clock skew 22.9 ps at its sign-off).
   * - C4
     - The insertion cut relieves the memory inputs' hold at FF by 13 to 15
       ps, not 25, which leaves about -10 ps unless the port registers stand
       on the FF mean.
     - medium
     - The port registers' offset from the free flops' mean is reported at
       the tree, global routing and final stages. On the global routes of
       run 48 it was +9.8 ps at SS and +7.2 ps at FF, and on the extracted
       parasitics of run 49 +14.4 and +9.6 ps, against +26 ps at FF in run
       47. The lower insertion met the memory inputs' hold in run 49 even so,
       while the 5 ps of the specification's budget is not met.
     - Top hold at FF and the final stage's branch report of run 57: the
       port registers stand +1.6 ps at SS and +11.0 ps at FF from the free
       flops' mean in the final stage, and the top's sign-off meets hold at
       FF (worst +7.6 ps, on no memory read input). On run 57's global routes the port registers stood +19.9 ps at SS and
       +16.4 ps at FF from the free flops' mean, and the memory read inputs
       met hold at FF by 7.6 ps under the stage's 23 ps of uncertainty.
   * - C5
     - A top die goal below its own derivation would have failed a run 46
       slice with 12 um channels.
     - low
     - The top goal is 187,200 um2, from four slices at the slice goal,
       12 um channels, 6 um edges and the 64 um band.
     - Top ``goals`` on run 57, passed with a die of 494.472 x 369.360 um
       (182,638 um2) against 187,200 um2.
