.. ----------------------------------------------------------------------------
.. twelfth_pass.rst
.. Run record: slave release tail, panel order, scan enable, run 59
.. ----------------------------------------------------------------------------

=====================================================================
Run 59: AHB Slave After hresetn, Panel Load Order, Scan Enable Timing
=====================================================================

Three faults needed changes of the RTL or the constraints, so they were made
together at 64faa32, 3bd4cac and a2f0c3f, and run 59 lays the design out
again from an empty build folder. The benches that stand for them were
written from the interface and specification and seen to fail on the RTL of
run 57 (e462f6c) before the changes. The SRAMs have a typical view only, so
every timing figure is an estimate.

1. AHB Slave After hresetn
==========================

The slave qualified each address phase with its own HREADYOUT, and its
reset branch held HREADYOUT low for as long as the synchronized reset was
asserted, about four ``hclk`` edges after the pin rose. Behind an AHB-Lite
interconnect, whose HREADY is high while no data phase waits, an address
phase taken in that time was never captured, and its data phase ended OKAY
with read data 0 or a lost write. IDLE transfers got wait states, and
HREADYOUT was low from the third edge of a reset. Both benches had driven
HREADY from HREADYOUT, which can never present the case.

The slave now samples every address phase with HSEL, a NONSEQ or SEQ
transfer and the bus's HREADY. One taken while the synchronized reset still
holds the slave sets ``tail_pending``, which holds HREADYOUT low until the
slave has left reset and then serves the access. A new assertion of
``hresetn`` clears it through the reset synchronizer's second stage (the new
``sync_n`` output of ``reset_sync``). HREADYOUT is high and HRESP OKAY from
the second edge after the pin falls.

Both benches now drive HREADY as an interconnect does, start an access in
each of the first four ``hclk`` cycles after the pin rises, and watch
HREADYOUT through every reset after power-up. The checks on the RTL before
and after the change:

=====================================================  ============  ==============
Check                                                  e462f6c       64faa32
=====================================================  ============  ==============
Host interface unit test, five clock configurations    1,507 failed  14,075 passed
Top bench ``fabric_reset``                             219 failed    passed
Top bench ``reset_cdc``                                84 failed     passed
=====================================================  ============  ==============

On the old RTL a read of ``B_ADDR`` started in cycle 0 ended ``OKAY
5a5aa5a5 after 3 wait states`` at every phase tried, and a write of
``IRQ_ENABLE`` read back ``00000000``. The two rows of the first access
after ``hresetn`` that an earlier commit had removed from the pending list
(wrong read data, a lost ``IRQ_ENABLE`` write) fail again on that RTL and
pass on the new one. The host interface mutants were pointed at the new
text, and all 24 are caught.

The other ports were read for the same cause. The core register, event and
interrupt handshakes take four-phase request levels that stay up across a
reset's release tail, so none drops an input there, and the memory
channels' receivers lower their ready in reset and take beats by the
flow-control rule.

2. Panel Load Order
===================

Pointers went first by fixed priority, and the eight-beat pointer buffer,
ready while at most four beats were held, could not take one pointer request
without lowering ``mem_rd_ready``. With a controller that answers in request
order, the 64 pointer beats came first and drained at one beat every four
cycles. The fetch unit now issues one pointer request after every two B
requests, the rate at which the pointer memories take their beats, and the
buffer holds 16 beats, ready while at most 12 are held.

The top bench's ``panel`` run holds a full panel (1,024 entries, 512
pointers, no A stream) against a controller that answers every read in
request order after a fixed latency, to 320 cycles plus the latency plus 16.
The cycles from the first request to the last beat:

==============  ============  ============  =========
Read latency    e462f6c       3bd4cac       Bound
==============  ============  ============  =========
30 cycles       528           349           366
100 cycles      598           419           436
==============  ============  ============  =========

The sustained workload kept its rate, 1.569 products per cycle (1.439 over
the whole run), as in run 57. The fetch unit test's buffer bound follows the
new depth, and its ``STALE_TAGS`` check, which raced a stale beat sent in
the three cycles before it, now waits for the count.

3. Scan Enable Timing
=====================

Both levels' shift modes held ``scan_en`` at 1 by case analysis, so no path
from it was timed at sign-off, and the flow's constraints gave it ten core
cycles after an input delay of 40% of the core period: 9,570 ps where the
tester's 4,000 ps share of its 10 ns period leaves 5,970 ps. Shift mode now
holds only ``test_mode`` and the resets, so the paths from ``scan_en`` to the
scan flops are timed at the shift period beside the capture paths, and the
scan controls' input delay is 4,000 ps in every mode. With ``test_mode`` at
1 the clock gates' test enable is constant, so no path from ``scan_en`` to a
clock gate is timed in shift mode.

4. Run 59
=========

Run 59 is ``make -j2 NUM_CORES=7 CRITICAL_CORES=14 SIGNOFF_ARGS=--record
signoff`` from a clean clone of e6c8b31 with an empty build folder, started
at 23:38 on a new 15-core machine. The clone was fast-forwarded twice while
the slice was routed, at 00:19 to 168eca0 and at 00:22 to 8ea69c7, before
any sign-off had started. Those commits change the benches, unit tests,
sign-off configurations, a project check, documents and records, and none
of them is an input of a layout stage, whose hashes cover the RTL, the flow
settings and scripts and the SDC files. The test suite ran beside it from
23:55 to 00:20 at ``JOBS=4`` and the lowest priority.

The slice's stages took the following times, against run 57:

==========================================  ===============  ===============
Slice stage                                 Run 57           Run 59
==========================================  ===============  ===============
Synthesis to placement                      19 min           10 min
Tree stage                                  29 min           14 min
Global routing                              28 min           16 min
Detailed routing (14 threads)               58 min           25 min
ECO stage, final stage and views            20 min           8 min
Synthesis to views                          2 h 35 min       1 h 14 min
==========================================  ===============  ===============

Detailed routing peaked at 30.3 GB. The slice's RTL did not change, and
every stage figure equals run 57's: setup +0.7 ps and hold +20.1 ps after
global routing, 314 clock trim swaps and no hold cell in the ECO stage, and
setup +20.1 ps at SS, hold +8.0 ps at FF and 85,260 cells after the final
stage. Run 57's build no longer exists, so the netlists were not compared.

The slice's sign-off inside make ran from 00:52 to 01:10 and gave::

    PASS  slack        36 of 36 items passed, 212 s
    PASS  sdc          22 of 22 items passed, 548 s
    SIGNOFF PASS spgemm_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its figures equal run 57's except the timed endpoints, 63,832 against
51,348, since shift mode now times the SE pins of the slice's 12,484
registers. The paths from ``scan_en``, read in an own session on the
sign-off's databases and parasitics, reach all 12,484 registers with setup
+2,123.9 ps at SS and hold +26.6 ps at FF in shift mode. The worst setup in
shift mode at SS is a ``scan_en`` path, and the worst hold (+8.0 ps at FF)
a capture path, as in functional mode.

The top was placed at 00:30 on the slice's early views, and its tree stage
ended at 01:01 with setup -40.0 ps at SS and TNS -75.8 ps. The two worst
paths run from ``hresetn`` to ``ahb_readyout`` and ``ahb_resp``, through
the reset synchronizer's test-mode bypass and the slave's new gating of
those outputs by the synchronized reset. The flow's constraints leave
``test_mode`` free and bound ``hresetn`` to 1,000 ps, which leaves those
paths about 100 ps after the outputs' 900 ps budget. Neither signed-off mode
has them, since functional mode holds ``test_mode`` at 0 and shift mode
holds ``hresetn`` at 1, so the flow's setup figures at the top carry a miss
that sign-off does not see, and the flow repairs it to no purpose.

The top's global routing stage ran from 01:01 to 02:44 and failed. Its
first global route read setup -462.4 ps at SS and hold -95.2 ps at FF, with
the clock's mean arrival at SS 717.9 ps against 631.2 ps at the tree stage,
and the hold passes inserted 10,134 buffers in the first pass. Before the
balancing on global routes, setup stood at -160.4 ps (TNS -15,559.7 ps),
and the sixteen gated branches of the new pointer buffer were the latest of
the top:

======================================  ==================  ==================
Branch offset from the free flops, SS   Tree stage, ps      Global routes, ps
======================================  ==================  ==================
Pointer buffer, 16 gates                +10.7 to +22.3      +118.0 to +130.8
A reorder buffer, 16 gates              -12.9 to -3.5       +64.4 to +76.5
Repeaters' bus and word gates, 6        -4.7 to +71.8       +24.0 to +106.2
Gather unit, 28 gates                   -12.4 to +32.6      -24.8 to +22.3
Slices, 4 clock pins                    -19.6 to -12.0      -67.0 to -11.3
Free flops' span                        46.9                116.8
======================================  ==================  ==================

After the balancing, the incremental route ended with::

    [ERROR GRT-0116] Global routing finished with congestion.

and the stage stopped without a database, so make ended with ``Error 1``.
The stage's congestion report was written again by the failing route,
inside the balancing procedures, and names five gcells at x 226 to 237 um
and y 8 to 12 um with one track of overflow each, among the pointer
buffer's clock nets, the staging SRAMs' read data and the entry write
data. The sixteen ICGs of the buffer stood within
5 um of each other at x 252 um, y 12 to 16 um, each over a three-level
subtree whose 94 flops spread from x 178 to 320 um along the band (read in
an own session on the tree stage's database).

The buffer's entries now take the free clock with a write enable (ba9a475),
so that the free tree's leaf clusters serve them where they lie, and the
flow's constraints except the path from ``hresetn`` to the slave's outputs
through the test-mode bypass (511131e). A copy of the global routing stage
on run 59's tree database (trial t11), started at 02:45, repeated every
figure of run 59's stage and failed the same way at 04:09, inside the
balancing procedures before the route that it was set to catch, with the
same congestion report. Its database from before the balancing was kept
and not examined.

5. Run 60
=========

Run 60 is the same make command at 3f98781 on a copy of run 59's build,
started at 02:48. The slice's stages are unchanged and were not run again.
Make ran the slice's sign-off again, since it is phony (SIGNOFF PASS, 28
checks, at 03:04), and the top from its synthesis.

=====================================  ==============  ==============
Top, SS setup and FF hold              Run 59          Run 60
=====================================  ==============  ==============
Placement, setup ps                    -39.3           -22.7
Tree stage, setup ps                   -40.0           +10.1
Tree stage, hold ps                    +3.0            +3.8
Tree stage, worst branch offset ps     +71.8           +19.5
Tree stage, free flops' mean ps        625.8           578.4
Cells after the tree stage             59,177          62,091
=====================================  ==============  ==============

The hresetn paths are gone from run 60's reports. Its worst path at
placement ran from ``scan_en`` to ``u_slice3/scan_en`` through 36 cells
(2,263 ps), against a setup arc of 3,404 ps in the slice's model: the
tester's 4,000 ps leave 5,970 ps to both levels' scan enable trees, and the
slice's tree takes more than half of them. It met at the tree stage.

The first global route of run 60 ended with overflow, 107 in all (63 on
M6, 30 on M4, 12 on M2), and the stage stopped with GRT-0116 at once. The
congestion report names gcells at x 186 to 241 um and y 35 to 65 um, below
slice 1's pins, with the broadcaster's B column nets and repair buffers
among them. Run 59's first route, with the gated entries, had ended
without overflow. Which cells took the tracks there in run 60 was not
examined.

Two trials on copies of run 60's build then ran the top from the changed
stage to the end of the first global route, at 4 threads each. Trial e1
took the buffer to twelve entries, ready while at most eight beats are
held, which the request order allows. Trial e2 kept sixteen entries and
made the top's global placement routability-driven.

==================================  ================  =================  ================
First global route of the top       Run 60            Trial e1           Trial e2
==================================  ================  =================  ================
Pointer buffer entries              16, free clock    12, free clock     16, free clock
Global placement                    timing-driven     timing-driven      also routability
Setup at the tree stage, SS, ps     +10.1             +10.0              +9.2
Overflow                            107               0                  25
Usage                               16.97%            15.41%             16.60%
Clock arrival at SS, ps             not reached       251.0/655.6/725.2  not reached
==================================  ================  =================  ================

Twelve entries became the design (5e7c345): the fetch unit test and the
top bench pass, and a full panel in request order still loads in 349 cycles
at latency 30 and 419 at 100. Trial e1 went on through the whole global
routing stage beside the test suite and ended it at 04:35, routed without
error:

======================================  ==================  ==================
Top global routing stage                Run 57              Trial e1
======================================  ==================  ==================
Setup at SS, ps                         -78.0               -185.8
Setup TNS, ps                           -11,089.2           -1,085.6
Hold at FF (class uncertainties in)     +7.6                -1.9
Worst branch offset at SS, ps           +46.4               +48.8
Cells                                   70,427              73,355
======================================  ==================  ==================

The worst path runs from ``scan_en`` to ``u_slice3/scan_en``. The port's
net reaches the slice through about fifty buffers, each of which also
feeds some of the top's own scan flops, so the slice pin sees the end of
the top's whole scan enable tree, and the slice's model asks about 3.4 ns
of the remaining 5,970 ps for its own tree. The next worst paths (-120.3
and -71.2 ps) run inside the A reorder buffer, from its late beat gates, as
in run 57.

6. Not Run or Not Covered
=========================

The items below were not run, or are known gaps of the new checks.

* The top bench ran on the RTL, and in the test suite with coverage and
  mutants (top mutants 90%, control mutants 75%). Its gate-level runs come
  with the top's sign-off.
* The flow's constraints have no exception for the paths from ``hresetn``
  to ``ahb_readyout`` and ``ahb_resp`` through the test-mode bypass, which
  exist only with ``test_mode`` free.
* The new session case of the flat timing test (shift mode with
  ``scan_en`` held) needs both levels' netlists and parasitics and has not
  run.
* No top layout of the current RTL has reached detailed routing.
* The tester's 4,000 ps leave 5,970 ps to the top's and the slice's scan
  enable trees together, and the slice's takes about 3.4 ns. Trial e1's
  global routes missed the path into slice 3 by 185.8 ps, so the scan
  enable's share is not met at the top on the current layout flow. The
  slices' pins need a tree of their own from the port, or the slice's tree
  a budget that leaves the top its share.
* The watch of HREADYOUT in reset leaves out the power-up reset, whose pin
  is low from time zero.
* Cycle 0 is taken as the first whole ``hclk`` cycle after the pin rises. An
  address phase in the cycle in which the pin rises is not tested, since
  AHB-Lite releases its reset after a clock edge.
* The top bench runs one clock ratio (2.004 ns against 1.0 ns) at four
  phases, and the unit test the other ratios. Only single transfers are
  started in the release tail at the top, no access that ends with ERROR,
  and BUSY without a transfer before it.
* The panel bound covers a full panel with no A stream and a controller in
  request order. There is no bound with an A stream or with responses out
  of order.
* The kept access relies on the bus driving IDLE while ``hresetn`` is low, as
  AHB-Lite requires of a master in reset.
* Read in the RTL, not tested: an interrupt event that the core signals
  just before ``hresetn`` falls can be lost.
