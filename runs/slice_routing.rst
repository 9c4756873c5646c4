.. ----------------------------------------------------------------------------
.. slice_routing.rst
.. Run record: slice detailed routing
.. ----------------------------------------------------------------------------

====================================
Slice Runs 17 and 27: Detailed Route
====================================

Run 17 routed the globally routed slice of run 16 with eight threads and up
to 64 iterations. The violations fell from 16,005 after the first pass to 6
by the 20th iteration, and those 6 stood until the 64th. No antenna violation
was found. Filler placement then stopped the stage, and the routed database
was lost with it:

.. code-block:: text

    [ERROR DPL-0050] No fillers found for LVTN.

The stage had been given the fillers of the first Vt only, and LVT cells need
fillers of their own implant. The stage now writes the routed database
before it fills, and fills with the fillers of every Vt in use.

Run 27 routed the same database with ten threads and at most 24 iterations,
in 62 minutes and 27 GB. The violations ran 16,005, 1,607, 587, 12 and 6 over
the first five passes, and 6 remained. Each is an M4 spacing violation between
the ``read_data[0]`` pin wire of an SRAM and the SRAM that abuts it from below,
at the three joints of each SRAM column:

.. code-block:: text

    violation type: Metal Spacing
        srcs: inst:u_ram_b3.u_macro net:u_ram_b2.read_data\[0\]
        bbox = (91.6580, 161.2800) - (91.6820, 161.3280) on Layer M4

The pin lies at the bottom edge of its SRAM, and the abutting SRAM's M4
obstruction leaves no room beside it. The SRAMs have an abstract only and no
layout, so the layout check of the GDS can only see the wire. A gap of one
row between the SRAMs of a column would remove them and is left for the next
floorplan.

=================================  ===========  ===========
Figure                             Run 17       Run 27
=================================  ===========  ===========
Iterations                         64           24
Violations left                    6            6
Antenna violations                 0            0
Wire length, um                                 488,068
Vias                                            779,687
Result                             lost         routed
=================================  ===========  ===========

Signals use M2 to M6, with 236 mm on M3, 110 mm on M2, 83 mm on M4, 56 mm on
M5 and 2.4 mm on M6.

Run 28 extracted the routed slice and found no setup or hold miss, so its
ECO stage changed nothing. At SS, setup is +3.5 ps with no failing endpoint,
and hold is +10.2 ps. At FF, hold is +1.7 ps. Detailed routing gained 19 ps
of setup over the global route's estimate of run 16. The slice holds 75,854
cells besides taps, macros, fillers and decaps, and its utilization is
54.6%, over the 54% that the core was sized for, because the tree and hold
repair added about 6,800 cells after sizing. Its clock arrives at the
registers 348 to 436 ps after the clock edge at SS, 379 ps on average, and
312 ps of that lies behind the root buffer's input.

Sign-off's own extraction read run 28 7 ps worse, at -3.8 ps on four
endpoints, all from ``rst_n`` to the histogram counters. Run 29 repeated the
ECO stage with 10 ps of setup margin, so that repair would act on the routed
database. It stopped in the first repair step:

.. code-block:: text

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
        'u_engine.u_histogram.distance\[0\]$_SDFF_PN0_/QN' ...

The stage reads the routed database, whose nets carry no global routes, and
starts an incremental global route before repair, so the repair looked for
routes to estimate changed nets with and found none. The stage was left as
run 28 used it, and the miss is listed. The stage needs the guides of the
routed nets, or placement estimates for the nets that repair changes, before
it can repair.

Sign-off of run 28 also failed its routing and layout checks, with 17,719
M2 minimum-area markers, thousands of corner-spacing markers on M2 to M4 and
1,055 corner-to-corner spacing errors on M2 and M3 in the GDS, where the
router had left 6. A marker count of the router's own rule check over one
20 by 20 um box found the cause:

=================================  ========
Database                           Markers
=================================  ========
``5_2_route_unfilled.odb``         0
``5_2_route.odb``, filled          0
``5_2_route.odb`` read and written 0
``5_3_eco.odb``                    31,013
``6_final.odb``                    31,013
=================================  ========

The ECO and final stages saved the database after extraction, and the
extractor reorders the routed wires and drops the router's patches. The
final stage now writes the database, DEF and netlist before it extracts, and
the ECO stage passes a database with nothing to repair on unchanged. Its
repair branch still saves after extraction and must not be used until that
is changed. Run 30 is the final stage of the same routed slice with this
fix.
