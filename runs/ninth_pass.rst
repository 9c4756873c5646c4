.. ----------------------------------------------------------------------------
.. ninth_pass.rst
.. Run record: SRAM leaves and clock trim through routing, ECO slew repair
.. ----------------------------------------------------------------------------

====================================================================
Runs 54 and 55: SRAM Leaves and Clock Trim Routed, ECO Slew Repair
====================================================================

Run 54 is ``make -j2 NUM_CORES=7 SIGNOFF_ARGS=--record signoff`` from a
clean clone of dd2097f with an empty build folder: the first make run with
the SRAM leaves raised up the tree at the tree stage (4d75974) and the ECO
stage's clock trim by Vt flavours with 12 ps of hold kept at SRAM inputs
(9445534). Run 55 is a set of scratch trials of the global routing and ECO
stages on run 52's databases, made while run 54 ran, each with its
OpenROAD sessions at 4 threads and the lowest priority for the kernel's
out-of-memory killer. Every timing figure is the stage's own unless a
sign-off run or a project check is named; the SRAMs have a typical view
only, so every timing figure is an estimate.

1. Run 54
=========

Run 54 took both levels from synthesis at the flow of dd2097f. The slice
went through to SIGNOFF PASS inside make (28 checks passed), and the top
through its ECO and final stages; the machine was replaced while the top's
sign-off ran, so the top has no sign-off verdict and no project checks ran.
The run is therefore not release evidence; its top figures are the ECO
stage's own after its routing round.

==========================================  ==============  ==============
Slice, run 54 (sign-off unless marked)      Run 52          Run 54
==========================================  ==============  ==============
Verdict                                     PASS            PASS (28)
Setup, SS, ps                               +5.1            +7.1
Hold, FF, ps                                +12.2           +7.2
Clock skew, ps                              n/a             40.6
Port clock skew, ps                         30.6            26.5
Clock slew, ps                              n/a             19.2
IR drop                                     n/a             0.58%
Utilization                                 53.7%           53.70%
Die area, um2                               33,839          33,839
Cells (final stage)                         85,038          84,941
Power, mW                                   59.8            59.8
Clock trim (ECO stage): cells, spread at    none            125 cells,
SS over the slice's sinks, ps                               62.7 to 40.7
==========================================  ==============  ==============

A figure marked n/a is not in run 52's recorded sign-off figures. At the top, the tree stage set the branch offsets within
+35.6 ps; the global routing stage read -72.3 ps of setup at SS
(TNS -7,435 ps), the worst from ``u_gather.requested`` to
``u_ports.wr_data_q`` with the capture clock 98 ps early, with the band's
free flops at 619.8 ps of insertion against the slices' pins 42 to 64 ps
earlier, and six pins near 430 ps of slew at ``u_gather.stored[27]/D``.
Detailed routing ended with no violations. The ECO stage's clock trim (RVT
and LVT only at dd2097f) swapped 145 cells and took the spread from 126.7
to 103.9 ps; setup read -5.7 ps after its sizing, it placed 13 hold cells,
and its routing round took 47.9 minutes. After routing the stage read
-7.4 ps of setup at SS and +2.6 ps of hold at FF. These are the figures
that trials e3 and e5 (sections 2 to 4) were written against; the flow of
0728f90 was not run on run 54's databases.

2. Run 55: Signal Slew at the Top
=================================

Where the five pins came from
-----------------------------

Run 52's top sign-off read five pins over the 320 ps limit at SS. Each net
was read in the flow's own session on the final database with the final
stage's extraction (``report_net``, OpenSTA at SS) and its routed wires
were summed from the final DEF:

==========================================  ==========  ===========  =========
Pin over the limit (sign-off, SS)           Slew, ps    Driver       Net
==========================================  ==========  ===========  =========
``place20634/A``                            392.8       BUFx3, 250   2 pins, 106 um apart, 44.0 fF of wire
``gen_pair[0].u_repeater.done[0]/D``        386.1       AND2x2, 312  2 pins, 74 um apart, 36.8 fF
``_51813_/Y`` (``bcast_b_col[32]``)         330.9       INVx2        3 pins to slices 2 and 3, 36.7 fF
``_51447_/Y``, ``_51509_/Y``                330.2,      INVx2        broadcast nets to the slices
                                            322.2
==========================================  ==========  ===========  =========

The driver column gives the driver's own output slew where the pin is a
load. The first net's wires add up to about 230 um in the DEF for a pin
span of 106 um, with 120 um on the vertical layers M5 and M7; the second's
to about 210 um for 74 um. Over the band's 3,662 signal nets of 2 to 12
pins and 30 um or more of pin span, extracted wire capacitance per micron
of span read a median of 0.196 fF/um and a 90th percentile of 0.26 fF/um,
against 0.173 fF/um in the platform's wire estimate; the five nets read
0.27 to 0.50 fF/um.

The global routing stage judges slew on its global routes (the stage's own
report had these pins at 434.0, 413.6, 342.0 and 320.5 ps) but sizes and
buffers by the resizer's wire estimate per micron of Steiner length, which
does not see the detours.

Wire estimate scaled at global routing (not kept)
-------------------------------------------------

The global routing stage ran from run 52's ``4_cts.odb`` with the top's
signal wire estimate scaled by 1.5 (the 90th percentile above) around each
``repair_design``. Its first repair made the same edits as run 52's to the
instance: 396 slew violations and 392 long wires found, 93 instances
resized and 708 buffers inserted in 523 nets, and the same slack after the
first hold pass (-25.4 ps at SS, -24.0 ps hold at FF). With global routes
as the parasitics' source, the repair's edits did not follow the estimate.
The trial was stopped there and the change is not in the flow.

Slew repair in the ECO stage
----------------------------

The ECO stage reads the routed database's extraction, which sign-off's
figures matched (run 52: the stage's ``eco_electrical.rpt`` and sign-off
both read place20634/A at 392.84 ps). Its edit session now lists standard
cell pins over 304 ps (the limit less 5%), leaving out nets driven by tie
cells (a TIELOx1 on 44 SRAM write data and port pins read 858 ps there;
sign-off does not time constant nets) and the SRAMs', the slices' and the
ports' pins, which carry no limit in sign-off. A driver over the limit
takes the weakest flavour of its function and Vt with at least twice its
drive, or a buffer beside it where it has none; loads over the limit get a
BUFx4f halfway between the driver and them. The new cells are legalized
with the hold cells and their nets routed in the same round
(``flow/eco_slew.tcl``).

Trial e3 ran the whole ECO stage of this form (without the port margin
of section 3) on run 52's ``5_2_route.odb``, with the clock trim of
9445534 in its swap session:

==========================================  ==========  ==========
Top, ECO stage on run 52's routed database  Run 52      Trial e3
==========================================  ==========  ==========
Vt swaps (clock trim and setup sizing)      6           91
Slew pins found (over 304 ps)               n/a         16
Drivers given a stronger flavour            n/a         14 (13 INVx2
                                                        to INVx4, one
                                                        AND2x2 to AND2x4)
Nets split halfway                          n/a         2
Hold cells                                  122         60
Endpoints left without a cell               26          0
Routing round, minutes (violations)         52.7 (0)    73.2 (0)
Pins over 320 ps after routing, stage's     5           0
own extraction
Setup after routing, SS, ps                 +0.3        -0.1
Hold after routing, FF, ps                  -2.2        -0.2
==========================================  ==========  ==========

Run 52's column gives its own ECO stage and, for the pins and slack after
routing, its sign-off run. The trial's routed database had no sign-off
run. The setup miss of -0.1 ps is a memory read input
(``mem_rd_data[6]`` to ``u_ports.rd_data[6]``) through six hold buffers of
the global routing stage and the input buffer; the three hold misses
(``rd_data[96]``, ``[125]``, ``[237]``) are memory read port registers
that stood above the 1 ps margin before the round and so had no cell.

3. Run 55: Hold at the Memory Read Port Registers
=================================================

The 26 memory read port registers that run 52's ECO stage left without a
cell had 38 to 40 ps of setup at SS, and the stage's one hold cell, HB1xp67
in RVT, took that under the 10 ps margin that new nets keep. Measured in
OpenSTA at SS with 40 ps at the input and 1.5 fF of load, HB1xp67 reads
47.2 ps in RVT and 36.6 ps in LVT, BUFx2 31.1 ps in LVT (FF: 25.8, 21.1,
18.6 ps). Where the first hold cell takes the margin, the stage now tries
HB1xp67 and then BUFx2 in the flow's last Vt (LVT), and keeps the first
that leaves the margin (3f766f6). In trial e3, with the clock trim in
front, those registers had 22 to 40 ps of setup and the RVT cell fitted;
three endpoints took an LVT cell.

Flat timing read run 52's memory read port registers 2.5 ps worse at FF
than the top's sign-off (-4.7 ps on 73 registers, against -2.2 ps on 26):
the flat session counts the ports' budgets from the mean clock arrival over
both levels' registers. Registers launched from the block's input ports now
keep 6 ps of hold in the ECO stage. Trial e4 ran the edit session alone on
run 52's routed top: 156 endpoints under their margins (60 without the port
margin), 99 cells, 57 endpoints left without a cell, all at 2.4 to 6.0 ps
of hold, where the shortest cell would have taken setup under its margin.
Its routing was stopped to make room for trial e5 (section 4), which
carries the port margin as well.

4. Run 55: Clock Trim with SLVT Flavours
========================================

The ECO stage's clock trim (``flow/clock_vt.tcl``) moves each tree cell
one flavour slower or faster towards the mean of all sinks. The flow's
libraries are RVT and LVT, and the tree's cells are LVT, so the trim could
slow early branches to RVT but not speed late ones. On run 52's routed top
with its own extraction the trim swapped 78 cells and took the spread over
the top's 12,180 sinks (registers, SRAMs and the slices' pins with their
mean insertion) from 152.0 to 129.4 ps at SS.

Trial v1 ran the swap session's trim on the same database with the SLVT
LEF and libraries loaded: 564 cells swapped, spread 152.0 to 93.3 ps at SS,
setup between registers -23.0 ps (the guard's floor, the value before the
trim, is -26.1 ps).

The flow now names SLVT as a flavour that only the clock trim takes
(``FLOW_CLOCK_VT``): the ECO stage and every stage and view after it load
its libraries, the ECO stage reads its LEF into the routed database, the
repairs there may not use it, and the GDS stream and hand-off views carry
it. Trial e5 ran the whole ECO stage of that form on run 52's
``5_2_route.odb``:

==========================================  ==========  ==========
Top, ECO stage on run 52's routed database  Trial e3    Trial e5
==========================================  ==========  ==========
Flavours the trim may take                  RVT, LVT    RVT, LVT,
                                                        SLVT
Cells swapped by the trim                   78          564
Spread over the top's sinks at SS, ps       152.0 to    152.0 to
(registers, SRAMs, slice pins with their    129.4       93.3
insertion), before and after the trim
Vt swaps in all (trim and setup sizing)     91          607 (363 to
                                                        SLVT)
Hold endpoints under their margin           60          76 (6 ps at
                                                        port registers)
Hold cells, endpoints without one           60, 0       72, 4
Slew pins found, drivers resized, nets      16, 14, 2   16, 14, 2
split
Routing round, minutes (violations)         73.2 (0)    68.8 (0)
Setup after routing, SS, ps                 -0.1        +0.8
Hold after routing, FF, ps                  -0.2        +4.7
Pins over the slew limit after routing      0           0
==========================================  ==========  ==========

Trial e5's first routing round ended after routing, when the filler
placement stopped with DPL-0050 (no fillers for the SLVT implant); the
stage fell back to its Vt swaps alone, as it is written to. Fillers of the
clock flavours were added (``flow/fill.tcl``) and the routing session was
run again on the same edited database; the figures above are from that
second session. The final stage and the GDS stream then ran on it with the
SLVT libraries and cells (65,581 cells), and it went into a scratch copy of
run 52's project for a sign-off run of some checks (section 5).
The 607 swaps leave 363 SLVT cells, 0.6% of the top's cells, under the
specification's 28%.

The scratch copy took trial e5's ``5_3_eco.odb`` and final database,
netlist, DEF, SPEF and GDS in place of run 52's, with run 52's slice, and
``signoff run signoff/spgemm.toml --only
equiv,lvs,routing,placement,parasitics,slack,clocks,electrical`` with an
output folder of its own: placement, equivalence, parasitics, clocks,
routing and LVS passed; every slack and electrical item passed at SS, TT
and FF in both modes (setup +0.8 ps, hold +5.2 ps), and the two checks
failed only because their pending rows (run 52's hold and slew misses)
had nothing left under them. DRC and the other checks were not run on
it.

The project's skew check then ran on the same scratch copy
(``scripts/checks/skew.sh --signoff`` on a folder holding run 52's slice
sign-off and the trial's top sign-off output, both netlists and their
sign-off parasitics):

==========================================  ==============  ==============
Skew over both levels, 62,144 register and  Run 52          Trial e5 on
SRAM clock pins                             (make)          run 52
==========================================  ==============  ==============
Spread at SS, ps                            177.5           92.5
Spread at FF, ps                            109.3           85.5
Slice means at SS, ps                       499.1 to 561.5  546.5 to 555.9
The top's mean at SS, ps                    555.5           555.3
==========================================  ==============  ==============

Both corners are within the specification's 100 ps. The slice in both
columns is run 52's, whose ECO stage had no clock trim. Run 54's slice
ECO stage (trim with RVT and LVT) took its spread from 62.7 to 40.7 ps on
the stage's extraction, and its sign-off read 40.6 ps of clock skew.

The project's flat timing check was started on the same scratch copy; the
machine was replaced before it ended and its output is lost, so trial e5
has no flat timing figure.

5. Open
=======

- The top's global routing repair sizes by the wire estimate and does not
  see detours, so long band nets reach the routed database over the slew
  limit and the ECO stage repairs them (section 2); the cause at the
  global routing stage is not fixed.
- The top's global routing setup of -72.3 ps in run 54 comes from the band's
  delay chains and the clock arrival at the port registers on global
  routes (free flops 43 ps later than at the tree stage); the ECO stage's
  trim and sizing close it, not the stages before routing.
- Trial e5's figures rest on run 52's slice, whose ECO stage had no clock
  trim; the first make run of 0728f90 from a clean clone is run 56
  (``tenth_pass.rst``).
