.. ----------------------------------------------------------------------------
.. second_pass.rst
.. Run record: slice second pass, top trial route, ECO trials
.. ----------------------------------------------------------------------------

===================================================================
Runs 32 to 36: Slice Second Pass, Top Trial Route and ECO Trials
===================================================================

Run numbers follow the order in which the runs were started. Commit 085bc5c
calls the slice with the new reset budget run 33; it is run 36 here.

Run 32: slice floorplan with SRAM gaps
======================================

Run 30 had two misses of its floorplan: 6 M4 spacing markers where the SRAMs
of a column abut (``slice_routing.rst``), and 54.6% utilization against 54%,
because scan, the tree and repair grew the synthesized cells by 1.23 and the
core had been sized for 1.20. Run 32 stands the SRAMs of a column 0.96 um
apart (20 M4 tracks, so their pins stay on tracks) and sizes the core for a
growth of 1.25. The die went from 109.464 x 288.360 um to 110.904 x
292.680 um. The run also read each library once, where every earlier run
had read the FF RVT SIMPLE library twice (the platform holds it as two files
of one content), and hashed its stage inputs by paths relative to the
project, so it started from synthesis.

The clock tree stage now also balances clock gates (``balance_clock_gates``
in ``flow/clock_pins.tcl``). In the slice it found 50 gates, whose flops were
27 ps late to 30 ps early at SS, and left them 27 ps late to 14 ps early.
After the tree one endpoint missed by 68.5 ps: the enable of the histogram
counters' clock gate, from ``rst_n``:

.. code-block:: text

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_engine.u_histogram.u_counter_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
      454.2  clock network delay (propagated)
      400.0  input external delay
     1211.5  data arrival time
     1241.9  clock clk, gate's clock pin at 241.9 ps
      -68.5  slack (VIOLATED)

The gate stands high in the tree, about 210 ps before the flops it drives,
and the reset crosses the slice from its south pins. The run was stopped in
global routing, and the slice's share of the reset budget was raised from
600 to 750 ps: the top's side of that path is one register per slice beside
the slice, while inside the slice the reset fans out to every counter and
gate enable.

Run 36: slice with the new reset budget
=======================================

Run 36 is run 32 with ``rst_n`` budgeted at 250 ps outside the slice. After
the tree it met setup by 8.7 ps and hold by 7.6 ps at FF, with no failing
endpoint; after global routing and repair, 8.9 ps and 10.0 ps, with 79,954
cells. Detailed routing ended with no violation (run 30 kept 6), and 140,245
fillers were placed. The ECO stage of that commit then stopped on its own
extraction:

.. code-block:: text

    [ERROR STA-1670] build/spgemm_slice/reports/eco_routed.spef line 69930, syntax error
    *76190 clknet_delay_gate_9_u_engine_g_queue\_3\__u_queue_g_entry\_5\__u_gate_u_icg

The clock gate balancing named its buffers and nets after the escaped
instance name of the gate, so a backslash stood inside a plain name. The
final stage now strips them, new buffers no longer take them, and the ECO
stage passes the database on (see run 34). The final stage was run on the
routed database by hand, into a folder beside the build, so that the
sign-off inputs of run 30 stayed in place for the top's trial, and the GDS
was streamed. On the flow's own extraction setup met by 2.9 ps at SS and hold
missed by 3.0 ps at FF, on an SRAM's write data input
(``u_engine.g_queue[3].u_queue.write_record[32]`` to ``u_ram_a3``), with
76,278 cells and no slew or load violation. Utilization was 53.2% (16,807 of
31,580 um2; ``scripts/checks/utilization.tcl`` passes). No sign-off run was
made on run 36 in this pass.

Run 33: top trial on slice run 30
=================================

Run 33 took the top's placed database of run 31, which read the early views
of slice run 30, through the clock tree stage with the changes below, then
global and detailed routing, with the slice views of run 30 throughout.

- The flow SDC bounded the clock crossings from the clocks, so the scan
  ports, budgeted against ``clk``, took the 1 ns crossing bound to ``hclk``
  flops: runs 22 to 31 missed by up to 714 ps on paths that sign-off never
  sees. The bound now starts at the registers only.
- The tree builder balanced clock gate branches coarsely: in run 31 a gated
  flop was clocked at 308 ps and a free one at 461 ps at FF, which cost
  thousands of hold buffers. Gates are now balanced as in the slice: 58
  gates were 38 ps late to 100 ps early at SS and were left 38 ps late to
  9 ps early.
- The slices' flops, at the pin's arrival plus the mean of the model's
  shortest and longest clock tree path (327 ps), were 100 to 178 ps before
  the top's free flops at SS; each slice pin now takes buffers until they
  meet, and they were left 12 ps early to 18 ps late.

After the tree and its repair, setup missed by 78.9 ps on one endpoint
(TNS -78.9 ps; 560 to 714 ps before), hold by 19.2 ps at FF on
``mem_rd_data`` port registers, with 60,473 cells and 7,921 hold buffers.
The setup miss was ``mem_req_ready``, whose port register stood 347 um from
its pin: timing-driven placement had buffered the port wire in a chain deeper
than the three cells that the port register search followed. The search now
follows eight.

Global routing had no overflow (15.7% of the resources used, 690 mm of
wire). With the global routes' parasitics the clock tree read very
differently from placement: the mean arrival of the ``clk`` registers went
from 718 to 774 ps at SS and the latest from 753 to 959 ps. One leaf, whose
BUFx8 drives 9 flops along 47 um of one row, took 183 ps against about 60 ps
before. Hold then missed at 7,155 endpoints, by up to 127.7 ps, and the
repair at global routing took about two and a half hours. It left hold at
-20.3 ps at FF and setup at -105.1 ps at SS (TNS -20.2 ns), on memory port
inputs: their registers were clocked 89 ps before the mean at SS, while at FF
they needed ten hold buffers, each about 30 ps at SS.

Detailed routing of run 33 took 2 h 17 min with nine threads (15.0 GB at
its peak), while the slice's sign-off and CI ran beside it, and ended with no
violation and no antenna violation. Its final stage followed with the slice
views of run 30, and the GDS was streamed with the slice's GDS of run 30. On
the flow's own extraction setup missed by 93.6 ps at SS (TNS -16.2 ns) on
``mem_rd_data`` port inputs behind chains of hold buffers, and hold by 21.3 ps
at FF, from ``u_slice1`` to a repeater register; 61 pins broke the 320 ps
slew limit (worst 588 ps, on a placement buffer); 65,591 cells. The clock
reached the ``clk`` registers and slice pins at 396 to 898 ps, 750 ps on
average, at SS. These are the flow's figures, not sign-off's: no whole
sign-off run was made on the top, and a partial one (lock, size, placement,
structure, macros, routing) was started at the end of the pass.

Run 35: top second pass on slice run 36
=======================================

Run 35 ran the top from synthesis on the early views of run 36, with the
port register search of eight cells. After the tree and repair it missed
setup by 101.9 ps (TNS -1.9 ns) and hold by 23.3 ps at FF, with 60,241
cells. Its global routing stage was stopped after 98 minutes in hold repair,
to leave the machine to run 33's detailed routing and sign-off.

Run 34: ECO trials on slice run 30
==================================

The ECO stage was to repair the routed database on extracted parasitics.
Five arrangements were tried on the final slice of run 30, with a 10 ps
setup margin so that the repair had work to do (the flow read +3.5 ps):

=========================================================  ==============================================
Arrangement                                                Outcome
=========================================================  ==============================================
Full global route, ``-start_incremental``, repair           RSZ-0074, a net's route reaches 1 of 2 pins
``-start_incremental``, placement parasitics set, repair    RSZ-0074 on the same net
Repair with placement parasitics, global route after       Signal 11 in ``GlobalRouter::addDirtyNet``
Full global route first, placement parasitics, repair      RSZ-0074
Placement parasitics without the router's layers set       Signal 11 in ``GlobalRouter::addDirtyNet``
=========================================================  ==============================================

No arrangement reached a repair, so the ECO stage passes the routed database
on unchanged and says so; the final stage reports the routed slack, and a
miss stays listed. Extraction also moved into a session of its own for a
while, since the extractor reorders routed wires (``slice_routing.rst``); the
final stage already writes its database before extracting.

Sign-off of slice run 30 with the new reset budget
==================================================

``signoff run signoff/spgemm_slice.toml -j 5 --record`` on run 30, with the
constraints of commit 0b24c2c (reset budget 250 ps), took 54 minutes:
SIGNOFF FAIL, 20 checks passed. Setup and hold were met in both modes at
every corner, so the pending row for the -3.8 ps reset paths failed as no
longer needed and was removed. ``sdc`` failed because the port budget in
``signoff/spgemm_slice.toml`` still gave ``rst_n`` 400 ps; it now has an
entry of its own at 250 ps, and the early run of CI passes with it.
``routing`` stayed open on the 6 M4 markers of run 30 (listed), and bench,
coverage, mutants and gatesim on the throughput run (listed). The run wrote
the first rows of ``runs/signoff.csv``.

Partial sign-off of top run 33
==============================

With the top's final database and GDS of run 33 (slice views and GDS of run
30), ``signoff run signoff/spgemm.toml --only
lock,size,placement,structure,macros,routing`` was started at the end of the
pass, with its own output folder. Lock, size, placement, macros and
routing (6 of 6 items, 554 s) passed. Structure failed on 32 inputs that no
cell reads (``ahb_addr[10]`` and up, and 27 more), which are listed until
each is examined. A partial run is no sign-off; the
top's whole run, flat timing, skew and scan shift remain to be done.
