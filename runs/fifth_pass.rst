.. ----------------------------------------------------------------------------
.. fifth_pass.rst
.. Run record: make signoff from a clean checkout
.. ----------------------------------------------------------------------------

===============================================
Runs 46 and 47: make signoff from a Clean Checkout
===============================================

This pass ran ``make -j2 NUM_CORES=7 signoff`` in a fresh clone with an empty
build folder: the slice (run 46) and the top (run 47) from synthesis to GDS,
the sign-off command on each, and the project's own checks. The flow changes
below went in while the slice was in its first stages; each was committed
and pulled into the clone before make reached a stage that reads it, so
every stage ran on the committed files that its hash names.

How make was driven
===================

Make was started three times in the clone, at commits 3b6f760, a84d6bc and
ef42903, and stopped twice between or inside stages to take the later
Makefile (``make -j2`` reads it once, at its start):

- At 3b6f760 (``slice-final slice-views top-synth``): slice synthesis to the
  clock tree stage; stopped as its global routing began.
- At a84d6bc (``-j2 signoff``): slice global routing; stopped once the
  slice's detailed routing and early views had begun. Its detailed routing
  ran on to the end outside make, as a process of its own, and wrote
  ``5_2_route.odb``; the early views were made again.
- At ef42903: ``top-place``, then ``-j2 signoff`` for everything after.

No stage's inputs changed under it: the later commits change the top's
constraints, the top's chains stage, the ECO stage (before the slice reached
it) and the Makefile.

Flow changes of this pass
=========================

Port references in the flow
---------------------------

Port budgets count from the register nearest the clock's mean arrival.
Sign-off reads one corner a session; the flow loads both, and
``at_mean_arrival`` then takes the register nearest both means. At the
top's global routing of run 45 no register stood near both: the one taken
stood 41 ps before the mean at FF, so hold repair asked each memory read
input for that much more delay than sign-off would, and setup at SS could
not give it (``fourth_pass.rst``).

The top's constraints now take, with several corners loaded, an input
reference at the fast corner's mean that the slow corner clocks no earlier
than its own mean, and an output reference at the slow corner's mean that
the fast corner clocks no earlier than its own (a84d6bc). One corner a
session keeps ``at_mean_arrival``. A trial on run 45's global routing
database, with the global routes' parasitics, read:

=====================  ========================  =========================
Reference              Off the mean at FF, ps    Off the mean at SS, ps
=====================  ========================  =========================
clk inputs             +0.05                     +0.66
clk outputs            +0.11                     +0.02
=====================  ========================  =========================

In that trial ``mem_rd_tag[0]`` still missed hold by 24.1 ps at FF with
+35.4 ps of setup at SS: its port register is clocked 26 ps after the mean
at FF and on the mean at SS, so the memory read window stays short by
itself (below, What is open). The top's early sign-off run (``--early``)
passed ``sdc``, ``constrained`` and ``exceptions`` on these constraints.

Clock gates in the low-Vt flavor
--------------------------------

The gather's four write beat gates missed setup by up to 38 ps at run 45's
global routing: each gate is clocked about 270 ps before its 256 flops,
which lie in a 100 x 20 um stripe at the write port's pins, and its enable
crosses the band from the gather's control 320 um west. At SS the low-Vt
gate asks 14 to 17 ps less enable setup, so the top's chains stage now
swaps all 58 clock gates to it (``flow/spgemm/clock_gates.tcl``, a84d6bc).
A trial of the chains stage on run 45's global placement gave the same
chains (3,064 to 3,065 flops) with 58 gates swapped.

ECO fallback
------------

A round of the ECO stage whose detailed routing stops or leaves violations
now writes the routed input with its Vt swaps alone, from a session of its
own, and make goes on (a84d6bc). That session was tried on run 41's routed
slice with one swap.

The top's tree on the routed slice's views
------------------------------------------

The top's clock tree, global and detailed routing stages now read the
routed slice's views (ef42903), so its tree balances each slice pin by the
routed slice's own register insertion. The
early views had read that insertion 40 ps later than the routed slice (353.5
against 312.9 ps at SS, run 41). The top waits about half an hour for them.

Flat checks on runs 44 and 41
=============================

The flat timing and skew scripts ran for the first time on a top of the
two-lane slice: run 44's sign-off outputs (a partial sign-off run, so its
netlist and SPEF) with run 41's. Run 44 is no valid top (8 undriven pins,
``fourth_pass.rst``), so the figures only show the scripts at work and where
the pair stood:

- Flat timing: setup -47.5 ps at SS in func mode, on the slices' 400 ps
  input group; hold -31.2 ps at FF (TNS -6,235 ps), with the slices'
  600 ps output group at -16.4 ps; scan inputs -1.7 ps at SS in func mode.
- Skew: clk spread 165.3 ps at SS and 119.4 ps at FF (limit 100 ps over
  62,143 pins); hclk 5.2 ps. Slices 0 and 3 were clocked 48 and 55 ps before
  the top's mean at SS, slices 1 and 2 within 10 ps; the insertion from each
  slice pin read 289 ps at SS and 180 ps at FF.

The outer slices' 50 ps fits the early views' error of 40 ps; why the inner
two landed near the mean was not traced (the balancing can only add delay
ahead of a pin, so a pin that was late already stays late).

Slice run 46
============

Synthesis (72,470 cells) and the floorplan of 2b6c2e2, which counts taps as
a share of the core and allows 27% growth, gave a die of 113.688 x 299.160
um (run 41: 112.920 x 297.000). Placement met setup at +9.9 ps at 50.0%
utilization, and the tree stage reached +8.6 ps setup and +7.9 ps hold at
FF. On the global routes setup read -69.2 ps at first; repair ended at -0.6
ps setup and +20.2 ps hold at FF, 88,493 cells. Detailed routing took 48
minutes at 7 threads (27.5 GB peak, 16,335 violations after the first
pass) and ended with none. The flow's extraction read +12.0 ps setup at SS
and +9.7 ps hold at FF, so the ECO stage found nothing to repair and passed
the database on. The final stage counted 84,721 cells and 53.4%
utilization; GDS streamed.

The routed slice's mean register insertion reads 312.5 ps at SS, the early
views' 355.4 ps.

Sign-off of run 46
------------------

``make signoff`` ran ``signoff run signoff/spgemm_slice.toml -j 7``:
SIGNOFF PASS, 28 checks passed (not applicable: frozen, antenna, rebuilt,
levels, goals, faults). The same command with ``--record`` was run once more
on the same build, for the figures in ``runs/signoff.csv``: SIGNOFF PASS, 27
passed (record not applicable there).

=================================  ==================================
Figure                             Run 46
=================================  ==================================
Die                                113.688 x 299.160 um
Core                               111.510 x 297.000 um (33,118 um2)
Utilization (sign-off's count)     53.37%
Placed cells                       84,721
Setup, worst corner                +12.0 ps (SS)
Hold, worst corner                 +9.7 ps (FF)
Clock skew, port skew              62.8 ps, 38.4 ps
Clock slew                         22.1 ps
Power (TT)                         59.9 mW
IR drop                            0.74%
Router violations, DRC             0, 0
=================================  ==================================
