.. ----------------------------------------------------------------------------
.. top_port_row.rst
.. Run record: memory port registers left away from their pins
.. ----------------------------------------------------------------------------

===================================
Top Runs 11 to 13: Port Register Row
===================================

Run 11 placed the top on the RTL as it stands (commit 22c8633) and the slice
views of run 10. It ended at -138.3 ps, where run 9 had reached -1.1 ps. The
two failing endpoints were output ports.

=======  ====  ==================  ================
Slack    Cells Startpoint          Endpoint
=======  ====  ==================  ================
-138.3   5     u_ports.req_addr_q  mem_req_addr[*]
-72.9    4     u_ports.req_tag_q   mem_req_tag[*]
=======  ====  ==================  ================

The register of ``mem_req_addr[19]`` stood at x = 45 um, 420 um from its pin
at x = 466 um, and that of ``mem_req_tag[7]`` at x = 112 um. The flow moves
each port register under its pin after global placement, finding it from the
pin through at most three inverters and buffers. Timing-driven global
placement had already buffered these two long wires with four buffers, so
the search found nothing and the registers stayed where the placer had put
them.

Run 12 spread the registers over four rows in pin order, which the row's
density called for, but could not change the result (-139.2 ps). A run that
searched eight cells deep in every direction wandered through shared buffer
trees onto unrelated registers and moved them to the pins, and read -1,198 ps
after global placement. Its final figure was not read. Run 13 follows only the
driver of each net from an output pin back to its register, and moves the
register with the buffers between them. Every port register then stands
under its pin, and the top met timing at +12.5 ps after repair, with the
reorder buffer's element select and the gather's word select as the
tightest paths.

=====================================  ========  ========  ========
Figure                                 Run 11    Run 12    Run 13
=====================================  ========  ========  ========
WNS after global placement, ps         -280.3    -277.1    -983.9
WNS after repair, ps                   -138.3    -139.2    +12.5
TNS after repair, ps                   -211.2    -212.2    0
=====================================  ========  ========  ========

Run 13's figure after global placement is worse because the moved buffer
chains are stacked at the pins until repair removes them.
