.. ----------------------------------------------------------------------------
.. top_placement.rst
.. Run record: top placement at 1 GHz
.. ----------------------------------------------------------------------------

================================
Top Runs 5 to 9: Placed Timing
================================

The top is placed with the four slices as macros, timed through Liberty
models written from a placed slice with an ideal clock. Run 5 (commit
6bebc2e) ended at -216.6 ps. Its worst path ran from the gather's buffer
counts into the C entry counter, 23 cells deep, and the request outputs
missed by 80 ps. An SDC fault also showed -8.7 ns of hold on ``test_mode``
paths, which the flow's hold multiplier then fixed.

Commit 57a4915 registered the gather's drain, fed the counters from
registered events and moved the window checks off the full-width
subtraction, and run 6 reached -79.7 ps. Run 7 added a row of memory port
registers placed under their pins after global placement, -56.8 ps. Run 9,
on the slice views of run 8, ended at -1.1 ps on one endpoint, the
``mem_req_ready`` input through the reset gate in front of its register.
Commit e142fad moved that gate behind the register on all three ready and
valid inputs.

=====  =======  ========  ========  ======================================
Run    Commit   WNS ps    TNS ps    Worst path
=====  =======  ========  ========  ======================================
5      6bebc2e  -216.6    -147,630  gather buffer count to C entry counter
6      57946c7  -79.7     -315.5    request outputs
7      255a841  -56.8     -170.1    request outputs before the port row
9      255a841  -1.1      -1.1      mem_req_ready through the reset gate
=====  =======  ========  ========  ======================================

The die is 479.5 by 358.6 um (1.34 to 1), with channels of 10.0 um between
the slices. The band's own cells fill about 20% of the space left to them, so
the band can be lower than 64 um. The top's scan chains are not yet stitched
and have no lockup latch.
