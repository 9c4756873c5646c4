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

Make was started four times in the clone, at commits 3b6f760, a84d6bc and
ef42903 (twice), and stopped between or inside stages to take the later
Makefile (``make -j2`` reads it once, at its start) or to save time:

- At 3b6f760 (``slice-final slice-views top-synth``): slice synthesis to the
  clock tree stage; stopped as its global routing began.
- At a84d6bc (``-j2 signoff``): slice global routing; stopped once the
  slice's detailed routing and early views had begun. Its detailed routing
  ran on to the end outside make, as a process of its own, and wrote
  ``5_2_route.odb``; the early views were made again.
- At ef42903: ``top-place``, then ``-j2 signoff`` for everything after,
  until the top's ECO stage was stopped by hand (Top run 47, below).
- At ef42903 again, once ``5_3_eco.odb`` had been written by the stage's
  fallback session run by hand: ``-j2 signoff`` to the end. It ran the
  slice's ECO stage once more (the passed-on copy kept an older date than
  its hash; fixed in 1f69dc6, content unchanged), the top's final stage and
  both sign-off runs side by side, and was ended by hand in its flat timing
  check (Project checks, below).

No stage's inputs changed under it: the commits up to ef42903 change the
top's constraints (before the top's synthesis, which ran again), the top's
chains stage, the ECO stage (before the slice reached it) and the Makefile.
The commits after ef42903 change the ECO stage's copy date (1f69dc6), the
order of the two sign-off runs and the records; make at the last commit
would run both ECO stages and what follows them again.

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

Top run 47
==========

The top read the early views of run 46 up to placement and the routed
slice's views from its tree on. Its die is 496.776 x 369.360 um with
channels of 10.008 um (run 45: 493.704 x 367.200). Placement met setup at
+10.9 ps (45,609 cells, the band's density 82.0%); the chains stage made the
same four chains of 3,064 to 3,065 flops and swapped the 58 clock gates.

The tree stage balanced the 58 gates to -40.9 to +16.2 ps of the free flops
(free flops at 694.1 ps at SS) and the slice pins, against the routed
slice's insertion of 312.5 ps, to -2.2 to +17.4 ps; it ended at +3.1 ps
setup and -6.1 ps hold at FF (run 45: -23.4 and -16.3 ps). On the global
routes setup read -98.1 ps at first and -57.8 ps after repair (the merged
slice reset register's fanout into the gather and the repeaters), hold
-35.4 ps at FF on memory read data port registers, 67,924 cells. The
gather's gate enables no longer led the setup list.

Detailed routing took 60 minutes at 7 threads (13.9 GB peak): 17,391
violations after the first pass, 1,826 after the second, none at the end.
On the ECO stage's extraction setup read -10.4 ps at SS (the fetch
reorder's element registers) and hold -25.5 ps at FF, with 292 hold
endpoints and 11 setup misses. Three Vt swaps took setup to +2.5 ps. Hold
cells went on 31 endpoints; 261 were skipped since setup could not give the
delay, the memory read data inputs among them. The 70 nets the edits
touched were routed again in the router's incremental mode, over the whole
top: 532 and 386 violations after its first two passes, then DRT-1231 on a
pin of an untouched net; the second round did the same, and the third stood
at 593 violations 30% into its first pass after 40 minutes in all. It was
stopped there by hand, and the stage's own fallback session (routed input
with the three Vt swaps) wrote ``5_3_eco.odb``; make then went on. The
stage's fallback would have run by itself had the third round failed too;
it was started early to save about half an hour.

The final stage read +2.5 ps setup at SS and -25.5 ps hold at FF, 64,309
cells; GDS streamed with the slice's.

Sign-off of run 47
------------------

``make signoff``'s run of ``signoff run signoff/spgemm.toml -j 7`` took 70
minutes (drc 65 minutes of it): SIGNOFF FAIL, 25 passed; failed: slack,
levels, record; open: clocks, electrical.

- slack: setup is met at every corner (+2.5 ps at SS, +126 ps at TT), so the
  pending setup row of run 33 had to go. Hold misses at FF by 24.4 ps (268
  endpoints) and at TT by 11.5 ps (161), worst on memory read data inputs.
- clocks: clock slew at TT 141.1 ps against 60 (40 of 12,278 pins), at the
  repeaters' gated leaves at the top of the band; port skew 26.1 ps; skew
  138.7 ps.
- electrical: 44 pins over the 320 ps slew limit at SS, worst 382 ps at the
  broadcaster's inverters on broadcast B nets to slices 0 and 1.
- levels: the slice's own sign-off run on the same GDS, started by the same
  make beside the top's, had lost one tile of its routing rule check to the
  kernel's out-of-memory killer (openroad exited with -9), so its verdict was
  FAIL and levels found no passing run of the slice.
- record: the top's figures in ``runs/signoff.csv`` were those of run 33
  (one lane); they differ, as the run did not write them (no ``--record``).

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, sdc, constrained, exceptions, goals.

=================================  ==================================
Figure                             Run 47
=================================  ==================================
Die                                496.776 x 369.360 um
Core                               179,755 um2
Placed cells (top's own)           64,309
Setup, worst corner                +2.5 ps (SS)
Hold, worst corner                 -24.4 ps (FF)
Clock skew, port skew              138.7 ps, 26.1 ps
Clock slew                         141.1 ps (TT)
Clock latency                      663 ps
Power (TT), slices included        283.8 mW (record run below)
IR drop                            1.45% (record run below)
Router violations, DRC             0, 0
=================================  ==================================

Top sign-off with the slice's run beside it passing
---------------------------------------------------

Once the slice's run on the same build had passed again on its own, the
top's run was repeated alone with ``--record`` (``signoff run
signoff/spgemm.toml -j 7 --record``, 68 minutes): SIGNOFF OPEN, 26 passed;
open: slack, clocks, electrical, each under its pending row; not applicable:
frozen, antenna, rebuilt, faults, record. Levels now passed. Its figures are
in ``runs/signoff.csv``. With the slice's run passing, sign-off counts the
slices' own power into the top's: 283.8 mW at TT (44.2 mW in the run inside
make, which had no passing slice run to take it from) and IR drop 1.45%
against 2.0% (1.19% there). Every other figure equals the first run's.

Project checks on runs 46 and 47
================================

``make signoff`` ran its checks after both sign-off runs; this record's
figures come from running them again by hand on the same build, for the
reason below.

- utilization 53.37% (at most 54%), channels 10.008 um three times with
  slices 0 and 1 R0 and 2 and 3 MY, SLVT share 0% at both levels, and the
  four-state reset check: pass.
- Scan shift (``scripts/scan_shift/run_levels.sh``): the slice's 4 chains of
  3,121 flops and the top's 20 (its own 3,064 to 3,065, through the one
  lockup latch, and the slices' 16): pass.
- Flat timing: setup met in both modes at SS and FF (+2.5 ps at SS in func);
  every slice port group met (inputs +18.7 ps and outputs +208.8 ps setup at
  SS, outputs +19.6 ps hold at FF; run 44 had -47.5 and -16.4 ps there).
  Hold misses at FF by 15.6 ps (TNS -1,732 ps) in both modes; sign-off's own
  hold figure at FF is -24.4 ps.
- Skew: clk spread 138.7 ps at SS and 112.9 ps at FF (limit 100 ps) over
  62,144 register pins; hclk 3.2 ps. The slices' mean arrivals stand 13 and
  10 ps before the top's mean (slices 0 and 3) and 16 and 17 ps after it
  (slices 1 and 2) at SS; the insertion from each slice pin reads 288 ps at
  SS and 179 ps at FF.

The make run stopped in flat timing: it was ended by hand so that the
slice's sign-off could be run again in its own folder (flat timing reads
that folder), after the out-of-memory loss above. A first try of flat timing
and skew beside the top's ``--record`` run found the top's sign-off folder
emptied by that run and failed as unable to run (missing SPEF), as it
should; the run that gave the figures read a copy of the top's folder from
``make signoff``'s run (same database) and the slice's folder of its run
after.

Report excerpts
===============

Slice run 46, ``signoff run signoff/spgemm_slice.toml -j 6 --record``::

    SIGNOFF PASS spgemm_slice: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

Top run 47, ``signoff run signoff/spgemm.toml -j 7 --record`` (lines
shortened)::

    OPEN  electrical   11 of 13 items passed
      fail slew/func/SS: 44 pins over; worst _51424_/Y 0.382 ns (at most 0.32)
    OPEN  slack        35 of 39 items passed
      fail hold/func/TT: -0.011513 ns, mem_rd_data[201] to
        u_ports.rd_data[201]$_DFF_P_/D; 161 of 25523 endpoints miss
      fail hold/func/FF: -0.024379 ns, mem_rd_data[202] to
        u_ports.rd_data[202]$_DFF_P_/D; 268 of 25523 endpoints miss
    OPEN  clocks       14 of 16 items passed
      fail slew/func/TT: 141.08 ps (at most 60),
        gen_pair[0].u_repeater.bcast_b_value[34]$_DFF_P_/CLK; 40 of 12278 pins
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN spgemm (not signed off): 26 passed; open: slack, clocks,
      electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slice run 46 inside the restarted make (the out-of-memory loss)::

    rules  error  openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 123
      STEP 2428 ;; see .../signoff/spgemm_slice/routing/tile17-1.log
    SIGNOFF FAIL spgemm_slice (not signed off): 27 passed; failed: routing
