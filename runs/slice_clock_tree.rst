.. ----------------------------------------------------------------------------
.. slice_clock_tree.rst
.. Run record: slice clock tree and global routing
.. ----------------------------------------------------------------------------

=======================================================
Slice Runs 14 to 16: Clock Tree and Global Routing
=======================================================

Runs 14 and 15 built the slice's clock tree on the placed database of run 10
(commit 22c8633), rebuilt from a clean build folder with the same result
(+11.1 ps, 69,079 cells). The SRAM clock pins were taken off the clock net
before the tree was built and each was hung on a leaf buffer of its own, fed
from the parent of the nearest register leaf and placed beside the SRAM's
pin. Timing repair then ran at SS for setup and at FF for hold, with both
corners loaded.

Run 14 let hold repair spend setup slack and kept 15 ps of hold margin. It
inserted 5,408 hold buffers, most of them on scan links between flops of
different leaves, and left setup at -37.7 ps. The worst path ran from the
``rst_n`` input to the clock gate of the histogram counters:

.. code-block:: text

    400.0  848.1 v input external delay
     34.9  886.3 v hold31591/Y (BUFx2_ASAP7_75t_R)
    ...
     3.8 1181.4 ^ u_engine.u_histogram.u_counter_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    240.7 1240.7   clock network delay (propagated)
   -67.0 1143.7   library setup time
                 -37.7   slack (VIOLATED)

The input delay counts from the registers' mean arrival (448 ps), while the
clock gate, which sits above its own subtree, is clocked at 241 ps. A hold
buffer at the port, where one buffer serves every late register, took the
rest of the margin. Run 15 keeps 8 ps of hold margin, forbids hold repair to
create setup misses and repairs setup once more afterwards. It met setup at
+8.9 ps and hold at +7.8 ps with 3,104 hold buffers.

Run 16 routed the slice globally with the layer adjustments of 0.50 on M2,
0.35 on M3 and 0.20 above. There was no overflow. Repair on the global route
parasitics left -15.7 ps on the same reset path to the clock gate and 691
more hold buffers.

=================================  ===========  ===========  ===========
Figure                             Run 14       Run 15       Run 16
=================================  ===========  ===========  ===========
Stage                              tree         tree         global route
Setup WNS at SS, ps                -37.7        +8.9         -15.7
Setup TNS, ps                      -3,290.6     0            -306.2
Hold WNS at FF, ps                 +14.7        +7.8         +9.9
Hold WNS at SS, ps                 +26.2        +15.9        +18.3
Hold buffers                       5,408        3,104        +691
Cells                              80,967       78,662       79,477
Overflow                                                     0
=================================  ===========  ===========  ===========

The tree has 446 ps of mean arrival at SS in run 15, from 424 to 504 ps, and
252 ps at FF. About 118 ps of it is the port itself, driven by the
specification's BUFx2 through the wire to the root buffer, so the tree from
its root is about 330 ps deep. The tree builder clustered the 7,219 ungated
registers into 755 leaves under a six-level H-tree, and put the 50 clock
gates on a tree of their own, with 13 delay buffers to match the two. Two
trials on run 10's database with larger buffers (BUFx16f and BUFx24 LVT)
gave 463 and 475 ps, no better, and one with SLVT buffers did not run, since
their LEF was read after the database. The planned 200 ps was not reached.
