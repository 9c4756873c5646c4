.. ----------------------------------------------------------------------------
.. slice_routing.rst
.. Run record: slice detailed routing
.. ----------------------------------------------------------------------------

====================================
Slice Runs 17 and 23: Detailed Route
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

Run 23 routed the same database with ten threads and at most 24 iterations,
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
Figure                             Run 17       Run 23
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
