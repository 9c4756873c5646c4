.. ----------------------------------------------------------------------------
.. eco_routing.rst
.. Run record: ECO stage routing on the routed top
.. ----------------------------------------------------------------------------

===================================================
Top Run 47: ECO Stage that Routes the Changed Nets
===================================================

The ECO stage puts hold cells ahead of the endpoints of the routed database
and swaps cells to the low-Vt flavor for setup. In run 47 its detailed
routing worked over the whole top, stopped twice with DRT-1231 on nets that
no edit had touched, and the stage's fallback kept the routed input with the
3 swaps, leaving 261 hold endpoints unrepaired. This record traces both
faults on run 47's routed top and shows the changed stage on the same
database. Every figure is at the stage's own SS and FF timing on the
extracted routes; the SRAMs have a typical view only, so the figures are
estimates.

1. Why the Whole Top Was Routed Again
=====================================

The global router's incremental mode notes each net whose pins are
connected, disconnected or moved between ``-start_incremental`` and
``-end_incremental``. At the end it destroys the detailed wire of every net
it noted, and routes globally only those whose pins ended elsewhere; a net
that changed and changed back keeps its old guides and loses its wire. The
stage tried a hold cell at each of the 292 endpoints inside that mode and
took it out again at the 261 where setup could not give the delay.

A copy of the stage was run on run 47's routed top up to the end of the
incremental mode, with the wires counted on each side of it. The router
printed::

    [INFO GRT-0009] rerouting 51 nets.

The wires counted were as follows.

==================================================  ===========
Signal nets of run 47's routed top                  Count
==================================================  ===========
With a wire before ``-end_incremental``             64,121
With a wire after it                                63,830
Lost their wires                                    291
Of these, nets whose pins the edits changed          30
Of these, nets that ended unchanged                 261
New nets of the 31 hold cells                       31
Cells moved inside the incremental end               0
==================================================  ===========

The stage destroyed the wires of 9 more nets on the 3 swapped cells, so the
detailed router met some 330 nets without wires where 61 had changed. The
same copy with ``-allow_congestion`` lost the same 291 nets, so the
router's congestion fallback (rip-up of every net through an overflowing
gcell) did not take part here.

The detailed router switches to an incremental mode when any net arrives
with a wire. In its first three passes it routes only the nets without
wires, but it visits every tile of the die in each of them, and each pass
took 27 to 30 minutes at 4 threads, about as long as a pass of the full
route at 7 threads (19 to 24 minutes in run 47's route stage).

2. DRT-1231 on Nets that Were Not Touched
=========================================

Run 47's stage stopped with::

    [ERROR DRT-1231] Pin u_fetch.u_pointer_fifo.gen_entry\[3\].entry\[0\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_gather.gen_slice\[2\].gen_entry\[3\].stored\[51\]$_DFF_P_/SI does not have access point

Neither named pin has a new or moved cell within 3 um, and both nets kept
their wires through the global router (net15916, scan enable of
``u_fetch.u_pointer_fifo``, 18 pins; net34610, 2 pins). In its incremental
passes the detailed router builds each routed net's pins again from the ends
of its wire inside each tile, and stops when none of the pin's access points
lies in that tile. A tile is 7 gcells of 0.570 um (3.99 um), shifted by 0, 2
and 5 gcells in the first three passes. In both cases the input's wire ends
exactly on a tile edge over the pin, and the access points lie in the other
tile.

The two pins compare as follows (x in um). The first lies in
``u_fetch.u_pointer_fifo``, the second in ``u_gather.gen_slice[2]``.

================================  ===============  ========  ============  =========  ====
Pin                               Pin span         Wire end  Access point  Tile edge  Pass
================================  ===============  ========  ============  =========  ====
``gen_entry[3].entry[0]/SE``      190.507-191.546  191.520   190.521       191.520    0
``gen_entry[3].stored[51]/SI``    332.183-332.312  332.310   332.217       332.310    2
================================  ===============  ========  ============  =========  ====

The route stage does not meet this, since its first pass routes every net
afresh and its later passes visit only tiles with violations. The fault
lies in the routed input, not in the edits: the changed stage met the same
two pins in the same passes, and a third (section 4). A scan of run 47's
routed top for wire points on M2 that lie on such a tile edge inside a pin
of their own net finds 51 nets, the three named ones among them; it cannot
tell which of them lack an access point on the other side.

3. The Changed Stage
====================

The stage now runs each step in a session of its own (extraction, Vt swaps,
edits, routing, fallback), and the session that make starts holds no design
while the router runs.

- The hold cells are found by trial before the global router's incremental
  mode starts, taken out again, and inserted once more inside it, so that
  only the nets they change lose their wires. Every cell of the input is
  locked while the new cells are legalized.
- The Vt swaps are applied before the incremental mode as well, and their
  nets keep their routes; run 41's 15 opens fit the wires that the global
  router destroyed on swapped cells, in a round that did not route again.
- ``-end_incremental`` runs with ``-allow_congestion``.
- The edit session stops with an error when a net that the edits did not
  change has lost its wire, or a changed net has no global route.
- A routing round that stops with DRT-1231 writes the named nets to a file
  and ends. The next round reads the edited database again and destroys
  those nets' wires too, so that they are routed from their guides. A net
  named twice, a fourth failed round or router violations at the end lead to
  the fallback, which is unchanged. A database that needs no edit is passed
  on as before.

The edit session also destroys beforehand the wires of nets whose input
wire ends on M2 over one of their own pins on a tile edge of the first three
passes, so that the router does not stop on them one round at a time. On
run 47's routed top this finds 51 nets in 9 seconds, the three nets that
DRT-1231 named in the trial below among them.

The check is seen to fail on a small routed case of 14 cells in the
project's check tests: a hold cell tried and taken out inside the
incremental mode costs net ``n6`` its wire, and the check fails with::

    FAIL  1 unchanged nets lost their wires, n6 first

The same trial before the mode passes, and detailed routing then routes the
2 changed nets and leaves the points of the 12 other wires as they were::

    pass  12 unchanged routes kept, 2 nets routed again

4. Trial on Run 47's Routed Top
===============================

The stage ran as make runs it, with 4 threads, on run 47's routed top
(``5_2_route.odb`` and the slice views of run 46), writing to a scratch
folder.

The edits were those of run 47: 292 endpoints under +5 ps of hold, 3 Vt
swaps that took setup at SS from -10.4 to +2.5 ps, 30 HB1 and 1 HB2 cells on
31 endpoints, and 261 endpoints skipped since setup could not give the delay,
258 of them memory read data and tag port registers. With the hold cells
found before the incremental mode, 61 nets lost their wires: the 30 whose
pins changed and the 31 new ones, and no other.

The stage of commit d18279a, which relies on the router's error alone,
needed a round for each named net, as the following table shows.

=====  ==========  ===================  ============  =======  ===========================================
Round  Nets to     Passes               Violations    Minutes  End
       route                            after passes
=====  ==========  ===================  ============  =======  ===========================================
1      61          0 (10%)              none          7.1      DRT-1231, ``entry[0]/SE`` (net15916)
2      62          0, 1, 2 (10%)        362, 325      58.5     DRT-1231, ``stored[51]/SI`` (net34610)
3      63          0, 1, 2 (40%)        362, 325      63.9     DRT-1231, ``stored[42]/SE`` (net15531)
4      64          0                    none                   stopped by hand
=====  ==========  ===================  ============  =======  ===========================================

Each pass took 27 to 30 minutes at 4 threads, and the router held 12.5 GB
(12.9 GB for all sessions of the stage). After the first pass of each round
the violations were 54 M1 and 268 M2 spacing violations and 40 others; the
322 spacing violations stayed through the second pass, since the
incremental passes do not touch routed nets. The fourth round was stopped
so that the stage of commit 6bdb97d, which drops the 51 edge nets
beforehand, could run on the same input.

That stage routed 112 nets in one round. Its first pass met no DRT-1231,
where the rounds above had stopped, and left 501 violations (54 M1 and 270
M2 spacing violations, 70 shorts, 46 rechecks and others), in 29.7 minutes
at 12.6 GB. Its second pass left 341 violations in 30.1 minutes: the 54 M1
and 267 M2 spacing violations, 3 on M3, 16 rechecks and 1 end-of-line
keep-out, so every short of the rerouted nets was gone. Its third pass had
passed the point where round 2 stopped, again without DRT-1231, when this
record was written; the router's peak stood at 12.7 GB (13.0 GB for all
sessions).

The stages compare with run 47's as follows.

=======================================  ================  ===============  ===============
Figure                                   Run 47            Commit d18279a   Commit 6bdb97d
=======================================  ================  ===============  ===============
Threads                                  7                 4                4
Hold endpoints under +5 ps               292               292              292
Hold cells                               31                31               31
Vt swaps                                 3                 3                3
Setup at SS, before and after swaps      -10.4, +2.5 ps    -10.4, +2.5 ps   -10.4, +2.5 ps
Hold at FF before repair                 -25.5 ps          -25.5 ps         -25.5 ps
Nets without wires at detailed routing   about 330         61 to 64         112
Violations after passes 0 and 1          532, 386          362, 325         501, 341
Minutes per pass                         16                27 to 30         30
Router's peak memory                     18.2 GB           12.5 GB          12.7 GB
DRT-1231 stops                           2                 3                none in pass 0
Result                                   fallback          stopped          in pass 2
=======================================  ================  ===============  ===============

No figure after repair exists yet: setup and hold on the repaired routes
need a round that ends, and none did within the time given to this trial.

5. Not Tried or Not Checked
===========================

- The stage of commit 6bdb97d had not ended its passes when this record
  was written. Whether the repair passes from the fourth on remove the 322
  spacing violations, the figures after repair, fill, the final stage and a
  sign-off run of the result are not checked.
- What the 322 spacing violations on M1 and M2 lie on was not traced, since
  the router writes its violations only at its end. They come in nearly equal
  number in every round whatever nets were destroyed (run 47: 66 and 297), so
  they may lie in the routed input itself; a router check of the unchanged
  input was not run.
- The edge scan reroutes 51 nets that no edit changed, among them the net of
  one clock delay cell (``delaynet_105_clk``). Which of them really lack an
  access point in the other tile was not found, as the access points of the
  routed input could not be read from a script. The scan mirrors the
  router's tile size and shifts, which a new router may change.
- The router's incremental passes visit every tile even where none holds a
  violation; why was not traced. Each round therefore costs three passes of
  about 30 minutes at 4 threads on the top.
- The stage was not run on the slice of run 46. Its ECO stage in run 46 found
  nothing to repair, so the pass-on path of the changed stage, and its
  fallback session, were not exercised in a run.
