.. ----------------------------------------------------------------------------
.. integration.rst
.. Integration of the top block into a chip
.. ----------------------------------------------------------------------------

===============================
Riom-SpGEMM Integration Notes
===============================

The engine is delivered as one hard block, ``spgemm``, of 494.472 by 369.360
um in ASAP7 (run 57). It holds four hardened slices (``u_slice0`` to
``u_slice3``, each an instance of ``spgemm_slice``) in a row along its north
edge, and a band of 64 um under them with the top's own logic and six
staging SRAMs. The block is clocked at 1.0 GHz (``clk``) and 500 MHz
(``hclk``), is supplied through M9 straps, and routes its signals on M2 to
M7.

Every figure below names its run. Most come from run 57, one ``make -j2
NUM_CORES=7 CRITICAL_CORES=14 SIGNOFF_ARGS=--record signoff`` at commit
c3659b0 from an empty build folder, whose hand-off views were built from its
build; its slice is signed off, and its top passed every sign-off check but
one, which run 58 passed on the same layout (section 8.2).

The layout signed off at both levels on the current RTL is run 62's
(``runs/thirteenth_pass.rst``). It keeps run 57's outline, slice placements,
pin positions and power grid, since the stages that set them did not change,
and its slice is the layout of run 59, whose figures equal run 57's. The
top's logic, clock tree and routes are new, so its timing, IR-drop, scan
chain and flat timing figures differ from those below; run 62's are in its
record and in the README. The hand-off views of section 8 have not been
built from run 62.

1 Outline
=========

The outline and the slice placements below are read from the top's global
routing database of run 57, as its floorplan stage set them. Coordinates are
in um from the block's lower left corner.

=============================  ================================================
Item                           Value (run 57)
=============================  ================================================
Block outline                  494.472 x 369.360 um (182,638 um2)
Core                           490.104 x 365.040 um, 2.160 um in from the west,
                               south and north edges, 2.208 um from the east
Slice outline                  113.112 x 299.160 um
Slice lower left corners       x = 6.000, 129.120, 252.240 and 375.360, y = 63.990
Slice orientation              ``u_slice0`` and ``u_slice1`` R0, ``u_slice2``
                               and ``u_slice3`` MY
Channels between slices        10.008 um, three
Routing layers                 M2 to M7 for signals, M4 to M7 for the clock
                               trees, M8 and M9 for the grid
=============================  ================================================

The top's abstract is written by ``write_abstract_lef -bloat_occupied_layers``
on the top's final database (section 7.1). It obstructs every layer that the
block uses over the extent of its shapes, so no chip route crosses the block
on those layers. In run 57 it is one rectangle from 0, 0 to 492.264 x
367.223 um on M1 to M9 and on the LVT, RVT and SLVT implant layers.

2 Pins
======

2.1 Top pins
------------

Every signal pin is on the south or the west edge, as listed below from the
top's global routing database of run 57, where its pin stage placed them.
South pins are M5 shapes of 0.024 x 0.480 um and west pins M4 shapes of 0.480
x 0.024 um, each standing on the die edge. Positions are the centers of the
pin shapes, in um along the edge.

=====================  ======  =====  ====================  ========  ====  =====================================
Group                  Edge    Layer  Position (um)         Pitch um  Pins  Order
=====================  ======  =====  ====================  ========  ====  =====================================
Read channel           south   M5     42.972 to 246.492     0.768     266   ``mem_rd_data[255]`` west to
                                                                            ``mem_rd_ready`` east
``clk``                south   M5     247.260                         1
``rst_n``              south   M5     248.028                         1
Request, write         south   M5     248.796 to 479.196    0.768     301   ``mem_req_ready`` west to
                                                                            ``mem_wr_data[255]`` east
Host                   west    M4     1.932 to 46.092       0.384     116   ``hclk``, ``hresetn``, ``irq``, then
                                                                            the AHB-Lite slave, south to north
Scan                   west    M4     46.476 to 62.220      0.384     42    ``scan_en``, ``test_mode``,
                                                                            ``scan_in``, ``scan_out``
=====================  ======  =====  ====================  ========  ====  =====================================

Every west pin stays beside the band, so no chip route reaches it over a
slice. The pins of each channel follow the port lists of the Riom-SpGEMM
Interface, section 1.1, in bit order.

2.2 Slice pins and their top connections
----------------------------------------

Every signal pin of a slice lies on its south edge on M5, with ``clk`` on the
slice's vertical center line and the other pins at 0.192 um steps on either
side. Each slot and its mirror image fall on an M5 track of the top, so the
one plan serves R0 and MY instances. The plan is listed below as seen in an
R0 instance, from the slice's abstract of run 57. The top's side of each
group is the one that ``flow/handoff/pin_plan.tcl`` traced on the top's
final database of run 57. In an MY instance, west and east change
places.

==============  ======  ===========  =================  =====  ==============================  ===================================
Slice pins      Pins    Edge, layer  Slice x (um, R0)   Pitch  Order, from ``clk`` outward      Top side that meets it
==============  ======  ===========  =================  =====  ==============================  ===================================
``clk``         1       south, M5    56.556                                                    BUFx4 (LVT) of the ``clk`` tree
                                                                                               that drives the pin
``rst_n``       1       south, M5    56.748                    first slot east                 ``slice_rst_n`` register of that
                                                                                               slice, under the pin
Broadcast word  143     south, M5    56.940 to 84.204   0.192  east: ``bcast_valid``,          repeater registers
                                                               ``last``, ``b_valid``,          ``gen_pair[p].u_repeater``
                                                               ``tile``, ``row``,
                                                               ``a_value``, ``b_col``,
                                                               ``b_value``
Credit          2       south, M5    56.172 to 56.364   0.192  west: ``bcast_credit``,         ``gen_pair[p].u_repeater``
                                                               ``bcast_release``
``cout_ready``  1       south, M5    55.980                    third slot west                 ``u_gather``
C word          122     south, M5    32.556 to 55.788   0.192  west: ``cout_done``,            word registers
                                                               ``valid``, ``tile``, ``key``,   ``gen_pair[p].u_repeater.gen_word[w]``
                                                               ``value``                       and their clock gates ``u_word_gate``
Scan            10      south, M5    30.636 to 32.364   0.192  west: ``scan_out``,             ports ``scan_in``, ``scan_out``
                                                               ``scan_in``, ``scan_en``,       (chains 4 + 4s to 7 + 4s),
                                                               ``test_mode``                   ``scan_en``, ``test_mode``
Supplies        2 x 55  M6           straps across the  5.4    ``VSS`` and ``VDD`` in turn,    M7 straps of the same net
                                     slice (2.3)               from the south
==============  ======  ===========  =================  =====  ==============================  ===================================

Slices 0 and 1 meet the repeater pair ``gen_pair[0]``, and slices 2 and 3
``gen_pair[1]``, where slice ``s`` of a pair takes word ``w`` = ``s`` mod 2.
The script prints, for every instance, each group's edge, layer, span and
pitch, its pins on M5 tracks and the distance from each pin to the nearest
route of its top net. Its figures on the same database are listed below.

==================================  ============  ============  ============  ============
Figure (run 57, final database)     u_slice0 R0   u_slice1 R0   u_slice2 MY   u_slice3 MY
==================================  ============  ============  ============  ============
Signal pins, south edge, M5         280           280           280           280
Pins on an M5 track                 280           280           280           280
``clk`` at x, um                    62.556        185.676       308.796       431.916
Broadcast word span, um             62.940 to     186.060 to    281.148 to    404.268 to
                                    90.204        213.324       308.412       431.532
M6 supply pins crossed by M7        110 of 110    110 of 110    110 of 110    110 of 110
==================================  ============  ============  ============  ============

On the top's final database of run 57 (``pin_plan.txt`` of ``make
handoff``) every signal pin of every instance lies on its top route (0.000
um), every group's pins stand on M5 tracks, and the script reported no
failure.

The script names the top's side of each pin by tracing at most four cells
from it. For the scan groups of slices 0 to 3 it named 9, 8, 5 and 0 top
objects on the final database of run 57, so the scan nets to the east slices pass more than four
buffers. Those nets were not traced further.

2.3 Slice abstract
------------------

The slice's abstract is written by the slice's views stage with
``write_abstract_lef -bloat_occupied_layers`` on its final database. The
abstract of run 57 (``build/spgemm_slice/spgemm_slice.lef``) holds the
following.

=====================  =========================================================
Item                   Value (run 57)
=====================  =========================================================
Size                   113.112 x 299.160 um, class BLOCK, origin at 0, 0
Signal pins            280, each one M5 rectangle of 0.024 x 0.480 um on the
                       south edge (y = 0 to 0.480), centers 30.636 to 84.204
                       um at 0.192 um
Supply pins            ``VDD`` and ``VSS``, 55 M6 rectangles each, x = 1.080
                       to 111.996 um, 0.288 um high, 5.4 um pitch, the first
                       ``VSS`` at y = 3.300 um and the first ``VDD`` at 3.684
                       um
Obstructions           one rectangle, x = 1.080 to 111.996 um and y = 0 to
                       298.103 um, on M1 to M6 and on the LVT, RVT and SLVT
                       implant layers (N and P each)
=====================  =========================================================

The M5 obstruction reaches the south edge, so it covers the signal pin
shapes as well. M7 and above stay free over the slice, where the top's M7
straps cross the M6 supply pins. The top's global routing database of run
57 holds the slice abstract of the slice's global routing stage
(``build/spgemm_slice/early``), with which the top was placed. It has the
same size, pins and obstructions but for the SLVT implant layers, which only
the final abstract obstructs.

3 Power
=======

3.1 Supply pins
---------------

The block's supply pins are its M9 straps, which the chip's grid must reach
from above. The M9 straps are the top layer of an M8 and M9 mesh that feeds
M7 straps across the whole die, and these land on the slices' M6 supply pins
and on the band's own M5 and M6 grid. The pins are listed below from the
top's global routing database of run 57, as its power stage made them.

=============  =====  =====  ========  ========  ======================  =============
Pin            Layer  Count  Width um  Pitch um  First strap center, x   y extent (um)
=============  =====  =====  ========  ========  ======================  =============
``VSS``        M9     23     1.600     21.600    6.160                   2.151 to 367.209
``VDD``        M9     23     1.600     21.600    9.360                   2.151 to 367.209
=============  =====  =====  ========  ========  ======================  =============

The same database has 17 M8 straps and 46 M7 straps of each net.

3.2 IR drop
-----------

The specification allows 3% static IR drop on each rail, shared as 1.0% in
the slice and 2.0% in the top, since the drops of the two levels add. The
figures below are estimates (section 8.1).

=======  ========  =====================================  ===================================
Level    Share     Worst drop                             Run and conditions
=======  ========  =====================================  ===================================
Slice    1.0%      0.58% (4.08 mV, VDD), 0.54% (3.75      run 57, sign-off with
                   mV, VSS)                               ``--release``, 60.0 mW at TT, 0.70 V
Top      2.0%      1.48% (10.3 mV, VDD), 1.60% (11.2      run 57, sign-off, with the slices'
                   mV, VSS)                               power counted
=======  ========  =====================================  ===================================

Each level's drop is counted from its own supply pins held at the supply
(the slice's from its 55 M6 pin shapes of each net), so the 3% is used up
inside the block. The chip's own drop down to the M9 straps comes on top of
it and must be budgeted by the chip.

4 Clocks and Resets
===================

4.1 Clocks
----------

The block has two clocks, each with its own tree inside. The ``clk`` tree
reaches the top's registers through the band's tree, and each slice pin
through a chain of its own from a head buffer beside the ``clk`` port, with
delay buffers ahead of the pin that balance the slices against the band's
free flops. In run 57 these chains have four stages over 246 um to slices 0
and 3 and two stages over 123 um to slices 1 and 2. The ``hclk`` tree is
delayed at its root to match ``clk``, because shift mode runs both clocks in
phase. The insertion below is the mean clock arrival at the registers, from
the clock pin, as the top's sign-off reads it.

=========  ========  ======  ================================================================
Clock      Period    Pin     Insertion at SS, TT and FF (run 57)
=========  ========  ======  ================================================================
clk        1.000 ns  south   553.4, 413.4 and 333.5 ps
hclk       2.000 ns  west    510.4, 376.8 and 297.1 ps
=========  ========  ======  ================================================================

Inside each slice, its own tree adds the delays below from the slice's clock
pin, as the slice's sign-off and views of run 57 read them.

=============================================  ==========  ==========  ==========
Slice figure (run 57)                          SS, ps      TT, ps      FF, ps
=============================================  ==========  ==========  ==========
Mean arrival at the registers, sign-off        376.4       275.0       220.2
Port registers from that mean, at most         10.1        10.0        10.5
Clock tree paths of the timing model (rise)    290.0 to    221.3 to    181.6 to
                                               325.8       256.2       221.2
=============================================  ==========  ==========  ==========

The sign-off figures take the BUFx2 driving cell of the slice's constraints
on ``clk``. The views skip it, because the top's tree drives the pin. The
session of the slow model puts the mean register insertion at 333.2 ps over
12,492 clock pins (``spgemm_slice_insertion_ss.txt``), and the top's tree
stage balanced the slice pins to that figure.

The block's port budgets count from a reference register, the register whose
clock arrival is nearest the mean arrival of its clock at the corner in
hand. Every input and output delay of the hand-off constraints therefore
names the clock pin of that register with ``-reference_pin``. In run 57's
top sign-off and func hand-off SDC they are the ``clk`` registers
``u_gather.gen_slice[2].gen_entry[1].stored[78]`` at SS,
``u_gather.gen_beat[1].stored[119]`` at TT and
``u_gather.gen_beat[3].stored[55]`` at FF, and the ``hclk`` registers
``u_host_if.u_ahb_slave.hold_index[5]``, ``read_data[23]`` and
``hold_data[3]``. Its port registers stand within 19.2 ps of the mean (the
sign-off's port skew, worst corner). The
slice's sign-off of run 57 took ``u_engine.u_histogram.hit1[50]$_SDFF_PN0_``
at SS, ``u_compress.u_output.value_q[4]$_DFFE_PP_`` at TT and
``u_compress.u_output.slot_value0[0][31]$_DFFE_PP_`` at FF, in both modes.
Seen from the pin, without the reference, derate or uncertainty, an input
must be held up to 409.0 ps after the clock edge at SS (memory inputs)
and 262.0 ps at FF (scan inputs), as the read-back of the top's netlist in
run 57 reads it,
so the chip's tree must balance the block's clock pins by their insertion.
The top's timing models carry the shortest and longest clock tree path of
each clock for the chip's tree builder; their values are not listed here.

4.2 Resets
----------

Both resets are asserted asynchronously and released through a two-flop
synchronizer and two more stages inside the block. Their timing is bounded
to one core period from the pin, and hold is not checked on them. The
minimum lengths below are those of the specification, section 4.2.

===========  ======  ===============  ==================================================
Reset        Pin     Minimum length   Note
===========  ======  ===============  ==================================================
``rst_n``    south   16 cycles of     Also resets the controller's side of the memory
                     ``clk``          channels. Each slice takes its reset from a
                                      register of its own under its pin (four in run
                                      57), with 250 ps of the period for the top and
                                      750 ps for the slice.
``hresetn``  west    4 cycles of      Resets the AHB-Lite slave and the interrupt
                     ``hclk``         registers
===========  ======  ===============  ==================================================

5 Modes and Scan
================

5.1 Modes
---------

The block has the two modes below. ``scan_en`` and ``test_mode`` must be 0
in functional operation.

=======  ===========  ===============  ======================  ==========================
Mode     ``scan_en``  ``test_mode``    ``rst_n``, ``hresetn``  Clocks
=======  ===========  ===============  ======================  ==========================
func     0            0                free                    clk 1.0 ns, hclk 2.0 ns
shift    free         1                held at 1               both 10 ns, in phase
=======  ===========  ===============  ======================  ==========================

5.2 Scan chains
---------------

The block has 20 scan chains, each from a ``scan_in`` port to the
``scan_out`` port of the same index, with the lengths below from run 57. The
top's chains are stitched by its chain stage before detailed placement
(``build/spgemm/reports/scan_chains.txt``), and no later stage stitches them
again, so their lengths hold for the routed top. The slices' chains, as the
slice's placement stitched them, run from the top's ports to the slice pins
with no top register between them.

========  ======================  ==============  ===============================
Chains    Owner                   Flops a chain   Note
========  ======================  ==============  ===============================
0         top                     3,064           passes from ``hclk`` to ``clk``
                                                  flops through the lockup latch
                                                  ``scan_lockup_0`` (DLLx1),
                                                  transparent while ``hclk`` is
                                                  low
1 to 3    top                     3,065
4 to 7    ``u_slice0``            3,121
8 to 11   ``u_slice1``            3,121
12 to 15  ``u_slice2``            3,121
16 to 19  ``u_slice3``            3,121
========  ======================  ==============  ===============================

The longest chain is 1.9% longer than the shortest. The top's 14 reset and
clock-crossing synchronizer flops stay off the chains, and the slice has
none off them (run 57). Scan shift through all 20 chains on the final
netlists is a project check of ``make signoff`` (section 8.2).

6 Timing
========

6.1 Top ports
-------------

The top's port budgets are those of the specification, section 5.1. The
top's sign-off reads them with the slices as their timing models, and its
figures are listed below.

========================  ==========  ==============================================
Figure                    Corner      Functional mode (run 57)
========================  ==========  ==============================================
Setup, worst              SS          +0.1 ps
Setup, worst              TT          +104.9 ps
Hold, worst               TT          +13.6 ps
Hold, worst               FF          +7.6 ps
========================  ==========  ==============================================

6.2 Slice port budgets in flat timing
-------------------------------------

Each slice port group has a share of the period outside the slice, the input
or output delay of the slice's constraints, and the slice keeps the rest. The
flat timing check (``scripts/checks/flat_timing.sh`` in ``make signoff``)
times both levels' sign-off netlists and parasitics as one design, judges
each slice group by its worst slack in each mode, setup at SS and hold at
FF, and writes its table into ``build/checks/port_budgets.rst``. The shares
are listed below.

====================================  =========  ================================
Slice port group                      Direction  Delay in the slice's constraints
====================================  =========  ================================
Broadcast word and ``cout_ready``     in         400 ps
``rst_n``                             in         250 ps
Credit, C word and ``cout_done``      out        600 ps
``scan_in``                           in         40% of the period
``scan_out``                          out        40% of the period
====================================  =========  ================================

The flat slack of each slice group in run 57 is listed below in ps, setup
at SS and hold at FF (``runs/flat_timing_run57.rst``). Every group meets its
budget in both modes.

====================================  ========  =======  ========  =======
Slice port group                      func               shift
------------------------------------  -----------------  -----------------
Group                                 Setup SS  Hold FF  Setup SS  Hold FF
====================================  ========  =======  ========  =======
Broadcast word and ``cout_ready``     +156.4    +46.6    +9156.4   +46.6
``rst_n``                             +51.9     +51.3    +9051.9   +51.3
Credit, C word and ``cout_done``      +248.3    +19.8    +9248.3   +19.8
``scan_in``                           +96.1     +29.2    +5196.1   +29.2
``scan_out``                          +8.1      +105.0   +5108.1   +105.0
====================================  ========  =======  ========  =======

6.3 Timing model read-back
--------------------------

The top's timing models are read back in OpenROAD with its abstract, in a
wrapper netlist that places the block alone, and compared with the routed
netlist with its extracted parasitics (``flow/handoff/chip.tcl``). Both sides
use the same constraints: both clocks propagated from their pins, no derate,
no uncertainty, no driving cell, a 4 fF load on every output, and zero input
and output delays, so that a group's slack is the time that the block itself
leaves of the period.

The model's input checks are the netlist's own margins, so they must agree
to the rounding of the Liberty values, and the tolerance is 0.1 ps. The
clock-to-output tables are indexed by the load outside the block and leave
out the port net's own capacitance, so an output reads early by that
capacitance times the driver's delay slope. The tolerance for outputs is
1.0 ps, set for port nets of at most 0.28 fF behind a slope of 3.4 ps/fF
(run 47, SS). A larger port net reads early by more, and the comparison
shows it only where the port is the worst of its group. In run 57's final
SPEF every output port net carries 0.31 fF or less (``mem_req_len[2]`` the
largest), except ``scan_out[2]`` and ``scan_out[3]`` with 21.1 and 20.9 fF
and the tied ``mem_req_tag[4]`` with 32.5 fF. The model's figures for
those two scan outputs may therefore be early. The comparison, which reads
the worst port of each group, agreed within 0.21 ps for the scan outputs,
and why the two nets did not show was not examined.
The model keeps only the latest clock-to-output delay of each port, so output
hold is listed and not compared.

The groups compared are the memory channel inputs and outputs, the AHB-Lite
inputs, the AHB-Lite outputs with ``irq``, and the scan inputs and outputs.
The resets, ``scan_en`` and ``test_mode`` carry exceptions in the
constraints that the model is built from, and are not compared. Hold at the
chip's outputs must be taken from the top's own figures (section 6.1). The
differences of run 57, the model's figure less the netlist's, are listed
below from ``make handoff``'s read-back, in ps. Every input group agreed
exactly at each corner.

===========  ================  ================  ================
Group        SS                TT                FF
===========  ================  ================  ================
mem_out      +0.19             +0.19             +0.18
ahb_out      +0.20             +0.22             +0.21
scan_out     +0.19             +0.20             +0.21
===========  ================  ================  ================

Output hold in the model read 20.8 to 26.2 ps later than in the netlist at
SS and 9.3 to 12.7 ps later at FF, since the model keeps the latest arrival
only.

7 Hand-off Views
================

7.1 Views
---------

``make handoff`` runs the final stages of both levels and the slice's views
stage if they are not done, writes the views below into ``build/handoff``
from the final databases of both levels, and then reads each back with the
tool that consumes it (``flow/handoff/readback.sh``). The target fails if a
read-back fails. ``make handoff-views`` does the same on the databases in
``BUILD`` as they stand, without running any stage. None of the views is
kept in the repository. Both scripts set ``FLOW_CLOCK_VT`` (SLVT unless set
otherwise), so their sessions that read the cell libraries load SLVT beside
RVT and LVT, because the ECO stage's clock trim may swap clock buffers to
SLVT. The
slice's final netlist of run 57 holds 188 SLVT cells (110 BUFx8, 69 BUFx12f
and 9 BUFx4) and the top's 933. The netlist read-back reads the SLVT LEF
for them too. The views of run 57 were built and read back by ``make
handoff-views`` on run 57's build, from the hand-off scripts of the release
commit, and every read-back passed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Made by
     - Read back by
   * - ``spgemm.gds``, the top with its four slices
     - copy of the final stage's GDS, which was streamed with the slice's
       abstract and GDS
     - KLayout: one top cell of the die's size, the slice cell of its
       abstract's size, the four instances at their placements and
       orientations, no empty cell but the SRAMs
   * - ``spgemm.lef``, top abstract
     - ``write_abstract_lef`` on the top's final database
     - OpenROAD, with the model in a wrapper netlist, its pins against the
       model's and the netlist's ports
   * - ``spgemm_slice.lef``, slice abstract
     - the slice's views stage (section 2.3)
     - OpenROAD, linking the top netlist, and KLayout against the slice cell
   * - ``spgemm_{ss,tt,ff}.lib``, top timing models
     - ``write_timing_model``, one corner a session, on the top's flow
       constraints without ``set_driving_cell`` and with the extracted
       parasitics
     - OpenROAD, in the wrapper netlist against the routed netlist (section
       6.3)
   * - ``spgemm_slice_{ss,tt,ff}.lib``, slice timing models
     - the slice's views stage, as the top reads them
     - OpenROAD, linking the top netlist
   * - ``spgemm.v``, ``spgemm_slice.v``
     - copies of the final stage's netlists
     - OpenROAD, linked against the cell, SRAM and hand-off slice views
   * - ``<level>_{ss,tt,ff}.spef``
     - copies of the final stage's extraction, one file a corner
     - OpenSTA at TT with the netlist, and the SS and FF files compared with it
   * - ``<level>_<mode>_<corner>.sdc``
     - the SDC files of the level's sign-off configuration for the mode, read
       at the corner with the parasitics and written out resolved
     - OpenSTA at TT in func mode, with the netlist and the SPEF
   * - ``pin_plan.txt``
     - ``flow/handoff/pin_plan.tcl`` on the top's final database
     - section 2.2

The kit has one set of extraction rules, so the three SPEF files of a level
are the same extraction. The slice's sign-off of run 57 extracted each
corner again, and its SS, TT and FF files equal the final stage's SPEF apart
from the date line, as do the top's. The SDC is
written at each corner because the reference register of the port budgets
is chosen there (section 4.1), and its times are in ps, the unit of the
libraries. The hand-off constraints are read one corner a session, as
sign-off reads them, so they should name sign-off's reference registers. In
run 57 the func files of both levels name sign-off's registers at every
corner. The shift files name other ``clk`` reference registers than
sign-off's shift sessions at every corner, in both levels (at SS in the
slice ``u_compress.value1_delay[1][30]`` against sign-off's
``u_engine.u_histogram.hit1[50]``), as on run 51, and why was not traced.

The netlists read back with the func TT constraints and SPEF must give the
sign-off figures at TT. The slice's sign-off of run 57 read setup +170.0 ps
and hold +14.6 ps there, and the top's figures are those of section 6.1.
In run 57 the read-back gave the same figures: setup +170.0 ps and hold
+14.6 ps for the slice, setup +104.9 ps and hold +13.6 ps for the top.

``tests/handoff/test_readback.sh`` runs the read-back on views as made and
on broken copies (a model cut off halfway, a model with every setup check 5
ps larger, a GDS without the slice cell), and each broken copy must fail.

7.2 Opening the top with its slices
-----------------------------------

The top's final database holds the slices as their abstract. With the
corner's libraries of the cells, the SRAMs and the slice loaded first, the
database times with the slices, and the hand-off SPEF and SDC can be read on
it, for example at SS in functional mode:

.. code-block:: tcl

   # FLOW_HOME=/opt/orfs/flow FLOW_LEVEL=spgemm FLOW_SLICE=build/handoff FLOW_VT="RVT LVT" FLOW_CLOCK_VT=SLVT FLOW_REPORTS=/tmp openroad -gui
   source flow/common.tcl
   read_libraries WC
   read_db build/spgemm/6_final.odb
   read_spef build/handoff/spgemm_ss.spef
   read_sdc build/handoff/spgemm_func_ss.sdc

``FLOW_CLOCK_VT=SLVT`` must be set, or the SLVT cells of the clock trim are
read without a timing view. The slice's own database,
``build/spgemm_slice/6_final.odb``, opens the same way with
``FLOW_LEVEL=spgemm_slice``. The slices' layout is seen in the merged GDS,
``build/handoff/spgemm.gds``, for example in KLayout. Its top cell
``spgemm`` holds four instances of the cell ``spgemm_slice``, and the SRAM
cells are empty, because the SRAM models have an abstract only.

8 Estimates and Open Items
==========================

8.1 Estimates
-------------

The SRAMs (``fakeram_256x64`` and ``fakeram7_256x32``) have a typical view
only, which every corner reads with a 10% derate on its arcs. Every slack and
power figure of this document, and the IR drop that follows from the power,
therefore rests on a typical-only SRAM model and is an estimate, as the
slice's sign-off of run 57 notes for its slack, power and IR drop. The clock
figures take the SRAM clock pins' load from the same view. The top's own
figures, its sign-off and its timing models also read the slices through
their abstract and timing models, and its tree stage balanced the slice pins
to the slow model's mean insertion of 333.2 ps (section 4.1), so they are
estimates as well. The flat timing and skew figures read both levels'
netlists instead.

8.2 Open items
--------------

The slice of run 57 is signed off and the top is not. The verdicts of the
sign-off command are listed below.

=====  ===============================================  ==========================================
Level  Verdict (run 57)                                 Checks not applicable
=====  ===============================================  ==========================================
Slice  SIGNOFF PASS, 28 checks inside make with         frozen, antenna, rebuilt, levels and
       ``--record``, 29 with ``--release``              faults, and record inside make
Top    SIGNOFF FAIL, 28 checks passed, ``macros``       frozen, antenna, rebuilt, faults and
       failed; in run 58 SIGNOFF PASS, 29 checks        record
=====  ===============================================  ==========================================

The top's ``macros`` check found the slice master in the top's database
without the SLVT implant obstructions of the final abstract, because the
top was placed on the early abstract (``runs/eleventh_pass.rst``, section
9). The layout, netlist and parasitics are not affected. Run 58, the same ``make signoff`` at 01988ae on a copy of run 57's build,
runs that stage before the top's final stage, and its sign-off of the top
gave SIGNOFF PASS with the figures of run 57 (``runs/eleventh_pass.rst``,
section 11). The top's ``--release`` run has not been made.

The project checks of ``make signoff`` ran after both levels' sign-off, with
the results below.

=============  ==============================================================
Check          Result (run 57)
=============  ==============================================================
utilization    passed, 53.77% (53.0% to 55.0%)
channels       passed, 10.008 um three times, slices 0 and 1 R0, 2 and 3 MY
slvt_share     passed, 0.22% in the slice, 0.54% in the top, 0.27% over both
reset_x        passed, no unknown control output after either reset
flat_timing    failed, setup -0.4 ps at SS in func on three memory read inputs
               (TNS -2.1 ps), hold met in both modes, every slice group met
skew           passed, clk 84.6 ps at SS and 91.9 ps at FF, hclk 3.3 ps
scan shift     passed, all 20 chains on the final netlists
=============  ==============================================================

The following also stays open at hand-off.

* The models' output hold is optimistic, because a model keeps only the
  latest clock-to-output delay of each port (section 6.3).
* The views are read back by the tools above, and have not been used in a
  chip's floorplan, routing or sign-off. Of the SDC files only func at TT is
  read back. On runs 51 and 57 the shift files named other ``clk``
  reference registers than sign-off's shift sessions, and why was not
  traced.
