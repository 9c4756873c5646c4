.. ----------------------------------------------------------------------------
.. thirteenth_pass.rst
.. Run record: the top's scan enable trees, runs 61 and 62
.. ----------------------------------------------------------------------------

=====================================================
Runs 61 and 62: The Top's Scan Enable Trees
=====================================================

Trial e1 of ``twelfth_pass.rst`` laid the current RTL out through the top's
global routing stage and missed the scan enable's 40% share into slice 3.
Runs 61 and 62 change only the top's flow, at the chains stage after global
placement, and lay the top out again on the signed-off slice of run 59. The
SRAMs have a typical view only, so every timing figure is an estimate.

1. The Scan Enable at the Top
=============================

``scan_en`` drives the SE pin of each of the top's 12,644 scan flops, the
clock gates' test enable through one OR gate, and the four slices'
``scan_en`` pins. In shift mode its paths are timed at the tester's 10 ns
period after the tester's 4,000 ps, which leaves 5,970 ps after the setup
uncertainty, and the slice view asks 3,304 ps of that at SS for its own
tree (setup arc of ``scan_en`` against ``clk``, fall).

The pre-placement repair buffers each net by fanout, and for the scan
enable it made one chain of buffers along the net's Steiner route, which
later repair only sized and extended. Trial e1 reached slice 3's pin through
40 buffers that also fed the top's flops, 2,466 ps after the port's input
buffer, and missed by 185.8 ps at SS on its global routes.

At 655d041 the chains stage moved the four slice pins to a buffer of their
own beside the port's input buffer. Run 61's global routes then met every
slice pin, but the top's flops stayed on the old chain: the last gather
flops sat 120 cells behind the port, 5,660 ps after the input buffer, and
missed by 67.4 ps at SS (setup -67.4 ps into
``u_gather.gen_beat[0].stored[224]``, from ``build/spgemm/reports/grt_setup.rpt``).

At d45770d the chains stage takes the whole tree down (943 buffers) and
builds it again: the slices' pins on the one buffer beside the input buffer,
and the top's pins on a tree of 682 buffers in five levels, whose leaves
drive at most 32 pins and whose other buffers at most four, each buffer at
the centre of what it drives; the groups come from halving the pins' box
along its longer side. An own session on a trial's placed top (placement
estimates, ideal clocks) read the top's pins at most 397 ps behind the
input buffer, the slices' worst ``scan_en`` setup +1,607.1 ps and the worst
hold from ``scan_en`` +362.8 ps. The placement stage has 48,941 cells,
against 49,202 in run 61.

2. Run 61
=========

Run 61 is ``make -j2 NUM_CORES=7 CRITICAL_CORES=14 SIGNOFF_ARGS=--record
signoff`` from a clean clone of 655d041, started at 05:20 on a copy of run
60's build, whose slice is run 59's (signed off) and whose top stages all
ran again, synthesis included. The test suite ran beside it at ``JOBS=4``
and the lowest priority: 21 passed, 0 failed, in 1,493 s.

=====================================  ===============  ===============  ===============
Top, run 61                            Placement        Tree stage       Global routing
=====================================  ===============  ===============  ===============
Setup at SS, ps                        +11.9            +10.0            -113.4
TNS, ps                                0                0                -1,449.3
Hold at FF, ps                         +16.7 (SS)       +1.7             -5.7
Cells                                  49,202           60,439           75,714
=====================================  ===============  ===============  ===============

The first global route had no overflow (WNS -168.5 ps before repair), and
the incremental routes after the clock balancing completed. At the end of
the global routing stage the worst paths are the A reorder buffer's, from
``position[3]`` to ``element_data[43]`` (-113.4 ps) and ``element_data[19]``
(-98.8 ps), with the capture flops' leaf about 60 ps before the launch, and
the scan enable's chain into the gather flops (-67.4 ps to -56.4 ps). The
reorder buffer's sixteen beat gates stand 46 to 78 ps after the free flops
at SS, and the balancing, which can only delay a gate, left them there.

Run 61's detailed routing (06:44 to 07:49) ended with 0 violations. Its
ECO stage ran beside run 62, at the lowest priority from 07:56. The clock
trim left setup at -79.7 ps at SS, and the Vt swaps (658 with the trim's)
reached +0.2 ps with hold at -4.3 ps at FF on two endpoints. Two of the
swaps had changed a cell's width (``place23216`` BUFx4f_R to BUFx6f_L,
``place23329`` BUFx10_R to BUFx12f_L); the edit session locks every cell of
the routed input, so these overlapped their neighbours and the placement
check stopped the session (DPL-0033). The stage's fallback kept the routed
input with the swaps alone: no hold cell, and none of the four slew pins
mended. The final stage then stopped on the same cell: ``order_wires``
found net ``net23216`` shorted to another terminal at (71.739, 49.023) um
(ODB-0390), since the wider buffer overlapped the OR3 beside it, and make
ended run 61 there at 07:58. From d0a09e0 the swap session gives such a
cell the new Vt at its old width, or its old master.

3. Run 62
=========

Run 62 is the same make command from a clean clone of d45770d, started at
07:06 on a copy of run 61's build: the slice, and the top's stages from
synthesis to global placement, whose inputs did not change, were kept; the
top ran again from its chains stage. The slice's sign-off ran again inside
make (phony) and gave SIGNOFF PASS with 28 checks. The clone was
fast-forwarded to d0a09e0 at 08:20, during the top's detailed routing; that
commit changes only the ECO stage's script, an input of the stages after
the routing.

=====================================  ===============  ===============  ===============
Top, run 62                            Placement        Tree stage       Global routing
=====================================  ===============  ===============  ===============
Setup at SS, ps                        +11.8            +10.4            -45.2
TNS, ps                                0                0                -274.5
Hold at FF, ps                         +16.7 (SS)       +2.5             -10.0
Cells                                  48,941           60,171           72,586
=====================================  ===============  ===============  ===============

The first global route had no overflow (WNS -150.5 ps before repair, against
-168.5 ps in run 61), and the routes after the balancing completed. No path
from ``scan_en`` is among the stage's 30 worst. The worst paths at the end
of the stage run from a slice reset register to a repeater's valid flag
(-45.2 ps), in the gather unit's entry count (-39.7 ps), in the A reorder
buffer (-26.6 ps) and from slice 3 to ``scan_out[18]`` (-15.4 ps). Hold at
FF misses by up to 10.0 ps on memory read data inputs into their port
registers, which the ECO stage's port hold margin serves. The reorder
buffer's beat gates stand up to 62.3 ps after the free flops at SS.

The top's detailed routing (07:47 to 08:41) ended with 0 violations. In the
ECO stage (08:41 to 09:11, 14 threads) the clock trim swapped 597 cells and
took the spread over the top's 12,561 clock sinks at SS from 118.7 to 70.4
ps, which left setup at -40.2 ps (TNS -154.3 ps). The Vt swaps (610 with the
trim's, none of another width) reached +3.3 ps at SS. One hold cell went in
at a port register, eight inverters were widened for slew and two nets
split, and the 79 nets touched took one routing round of 22.8 minutes with
0 violations.

=====================================  ===============  ===============
Top, run 62                            ECO stage        Final stage
=====================================  ===============  ===============
Setup at SS, ps                        +3.3             +3.3
TNS, ps                                0                0
Hold at SS, ps                         +8.9             +8.9
Hold at FF, ps                         +2.2             +2.2
Cells                                                   68,974
=====================================  ===============  ===============

4. Sign-off of Run 62
=====================

The top's sign-off ran from 09:14 to 09:47 at 14 threads, beside nothing
else heavy, and gave SIGNOFF PASS with 29 checks (DRC 31 minutes of it). The
slice's, inside the same make, gave SIGNOFF PASS with 28 checks. From the
top's ``report.json``:

==========================================  ==========================================
Figure                                      Top, run 62
==========================================  ==========================================
Setup, func, SS                             +3.3 ps, ``element_valid`` to
                                            ``element_data[27]`` in the A reorder
                                            buffer
Hold, func, FF                              +2.2 ps
Setup, shift, SS                            +1,854.8 ps, ``scan_en`` to
                                            ``u_slice3/scan_en``
Hold, shift, FF                             +2.2 ps
Timed endpoints                             65,930
Clock skew, port skew; clock slew at TT     88.2 ps, 43.5 ps; 49.4 ps
IR drop                                     1.50%
Cells at synthesis, placed                  47,733, 68,974
Die area                                    182,638 um2
Lines, branches, mutants (control)          99.4%, 98.4%, 90% (75%)
==========================================  ==========================================

The project checks that ``make signoff`` runs after both sign-offs all
passed (``build/checks``): utilization 53.77%, channels 10.008 um, SLVT
0.22% in the slice, 0.49% in the top and 0.27% over both levels, no unknown
control output after either reset, skew across both levels 66.9 ps at SS
and 74.6 ps at FF over 62,525 clock pins (``hclk`` 4.8 ps), and flat timing
with both levels' netlists and parasitics. The flat sessions met setup by
0.4 ps at SS in func (memory read inputs) and hold by 2.2 ps at FF; the
slices' ``scan_en`` group read +1,626.0 ps setup at SS and +60.6 ps hold at
FF in shift, and every slice port group met its budget. Run 57's flat miss
(-0.4 ps on three memory read inputs) is gone, so the row of
``signoff/pending`` is removed.

The scan shift simulation of ``make signoff`` passed all 20 chains on the
routed netlists: the slice's four of 3,121 flops, and at the top its own
four of 3,160 and 3,161 flops with one lockup latch and the sixteen slice
chains (62,579 scan flops in all).

Both levels' ``--release`` runs were started by hand from run 62's clone at
f423e01 (which changes no input of a layout stage), each with an ``--out``
of its own: ``signoff run signoff/spgemm_slice.toml --release -j 5`` gave
SIGNOFF PASS with 29 checks (09:58 to 10:22). The top's, ``signoff run
signoff/spgemm.toml --release -j 8`` from 09:56, was killed by the kernel's
out-of-memory killer at about 10:03 (12 GB resident), while the flat timing
test's three sessions ran beside it; it left no verdict. It was started
again alone at 10:23 with ``-j 14`` and gave SIGNOFF PASS with 30 checks
(10:23 to 10:55).

5. Tests
========

* The top's sign-off of run 62 ran the top bench's 12 tests on the RTL and
  on the synthesized and final netlists (``bench`` and ``gatesim``), the
  ``panel`` and ``fabric_reset`` tests of the RTL changes among them, and
  all passed.
* The test suite (``scripts/run_tests.sh``, ``JOBS=4``, lowest priority)
  passed 21 of 21 steps in 1,493 s at 655d041, beside run 61. The commits
  after it change the top's chains stage, the ECO stage, records and
  documents, and no RTL, bench or test.
* The flat timing test (``tests/checks/test_flat_timing.sh --signoff`` on
  run 62's ``build/signoff``, from f423e01) passed all 9 cases, the new one
  among them: a shift mode that holds ``scan_en`` fails on the slices'
  ``scan_en`` group (``FAIL  port scan_en_40pct setup shift SS``), where
  the design's own shift mode meets it. The design's flat setup at SS in
  func read +0.4 ps, and -699.6 ps with a 300 ps clock.

6. Not Run or Not Covered
=========================

* The ECO stage's script changed at d0a09e0, after run 62's slice stages
  had been checked, so at the current commit make runs the slice's ECO
  stage again. On a copy of run 62's slice build at 751cc6b, ``make
  slice-views NUM_CORES=4 CRITICAL_CORES=14`` ran that stage alone: its 314
  swaps changed no width (refit 0), its database came out byte for byte
  equal to run 62's (MD5 4f62b71f...), and no later stage ran. The
  signed-off slice is therefore what the current commit builds.
* The ECO stage's refit of a Vt swap that changes a cell's width was seen
  only in an own session on run 61's routed database (both cells took their
  LVT twin of the old width). Run 62's swaps changed no width, so the code
  did not act in a run.
* The scan enable trees have no test of their own. The chains stage stops
  unless it finds the port's input buffer as the port's one load and four
  slice pins on the old tree, and the sign-off times every pin of the trees
  in shift mode (setup +1,854.8 ps at SS, hold +2.2 ps at FF).
* The top's setup margin at SS is 3.3 ps, in the A reorder buffer's read
  path, whose 64-way element multiplexer spans the band from the beats in
  the west to the broadcaster beyond the SRAMs; hold at FF is 2.2 ps.
* The weaknesses listed in section 6 of ``twelfth_pass.rst`` for the RTL
  changes stand: the power-up reset is not watched for HREADYOUT, the
  partial release cycle is not tested, the top bench runs one clock ratio,
  the panel bound has no A stream and no out-of-order responses, the kept
  access relies on the bus driving IDLE in reset, and an interrupt event
  just before ``hresetn`` falls can be lost.
