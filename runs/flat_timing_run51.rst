.. ----------------------------------------------------------------------------
.. flat_timing_run51.rst
.. Run record: flat timing of run 51
.. ----------------------------------------------------------------------------

==========================
Run 51: Flat Timing
==========================

The flat timing check links the routed netlist of slice run 51 into top run
51 as ``u_slice0`` to ``u_slice3`` and times the whole design in OpenSTA
with the SPEF of both levels, in func and shift at SS and FF. Run 51 is one
``make -j2 NUM_CORES=7 signoff SIGNOFF_ARGS="--release --record"`` from a
clean clone of commit 4498ade with an empty build folder. Its project checks
(``scripts/checks/run_all.sh build``) ran the check as follows, with the
build folder's path as its run label:

.. code-block:: text

    scripts/checks/flat_timing.sh --signoff build/signoff --jobs 1 \
        --out build/checks --run BUILD

The four sessions took 18 minutes. The check exited with 1: setup misses by
9.9 ps at SS in func mode and hold by 2.1 ps at FF in both modes.

Note that run 51's own sign-off runs stopped at once on both levels
with ``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``, so they wrote no netlist or SPEF. The check read
those of two sign-off runs with ``--record`` alone on the same build: the
slice's, finished before, and the top's, which had started a minute before
the check and wrote its netlist and SPEF within its first 35 s. The first
session (func at SS) may therefore have begun while the top's SPEF was being
written. The shift session at SS started well after, and every port group
reads the same slack in it as in func, the period difference aside, so the
figures below are taken as read on complete files. The SRAMs have a typical
view only, so the slack of any path through an SRAM is an estimate.

1 Port Budgets
==============

The check's port budget table (``build/checks/port_budgets.rst``) is
reproduced below. Slack is in ps, setup at SS and hold at FF.

=====  ==================  ====  ======  ========  =======  ======  ========  =======  ======
Port group                       func                       shift
-------------------------------  -------------------------  -------------------------  ------
Level  Group               Pins  Budget  Setup SS  Hold FF  Budget  Setup SS  Hold FF  Judged
=====  ==================  ====  ======  ========  =======  ======  ========  =======  ======
slice  input_400ps         576   400     +88.9     +63.2    400     +9088.9   +63.2    yes
slice  rst_n_250ps         4     250     +20.4     +64.4    250     +9020.4   +64.4    yes
slice  output_600ps        496   600     +244.8    +7.5     600     +9244.8   +7.5     yes
slice  scan_in_40pct       16    400     +76.8     +23.4    4000    +5176.8   +23.4    yes
slice  scan_out_40pct      16    400     -9.9      +120.3   4000    +5090.1   +120.3   yes
top    memory_read_in      265   650     +22.3     +1.1     650     +9022.3   +1.1     no
top    memory_read_out     1     650     +115.7    +77.9    650     +9115.7   +77.9    no
top    memory_write_in     1     650     +45.7     +25.6    650     +9045.7   +25.6    no
top    memory_write_out    257   650     +69.7     +41.9    650     +9069.7   +41.9    no
top    memory_request_in   1     650     +43.5     +26.9    650     +9043.5   +26.9    no
top    memory_request_out  42    650     +99.8     +40.5    650     +9099.8   +40.5    no
top    ahb_in              79    900     +255.7    +13.2    900     +8255.7   +13.2    no
top    ahb_out             34    900     +869.2    +58.5    900     +8869.2   +58.5    no
top    irq_out             1     1000    +797.7    +62.1    1000    +8797.7   +62.1    no
top    scan_in             20    100     +76.8     +13.8    4000    +5176.8   +13.8    no
top    scan_out            20    100     -9.9      +86.1    4000    +5090.1   +86.1    no
=====  ==================  ====  ======  ========  =======  ======  ========  =======  ======

The slice's scan outputs miss their func budget, and every other slice group
meets its own. The top's memory read inputs, which missed hold by 15.6 ps on
runs 47 and 46, now meet it by 1.1 ps.

2 Worst Paths
=============

The worst path of each path group is listed below from ``func_SS_setup.rpt``,
``shift_SS_setup.rpt``, ``func_FF_hold.rpt`` and ``shift_FF_hold.rpt``,
with the slice pin it crosses, if any.

=====  ===========  ==========  =========  ============================================  ===========================================  ========================
Mode   Check        Group       Slack ps   Start                                         End                                          Slice pin crossed
=====  ===========  ==========  =========  ============================================  ===========================================  ========================
func   setup, SS    clk         -9.9       ``u_slice3/u_engine.u_sort.pointer[55][6]``   port ``scan_out[18]``                        ``u_slice3/scan_out[2]``
func   setup, SS    hclk        +255.7     port ``ahb_wdata[24]``                        ``u_host_if.u_ahb_slave.resp``               none
func   setup, SS    path delay  +165.8     ``u_host_if.u_ahb_slave.hold_index[3]``       ``u_host_if.u_host_core_regs.a_count[23]``   none
shift  setup, SS    clk         +4570.9    ``scan_lockup_0``                             ``u_ports.rd_data[247]``                     none
shift  setup, SS    hclk        +4915.2    ``u_host_if.u_ahb_slave.read_data[26]``       ``scan_lockup_0``                            none
func   hold, FF     clk         -2.1       ``u_fetch.stage_data[76]``                    ``u_staging.u_entry_ram1`` ``wd_in[12]``     none
func   hold, FF     hclk        +13.2      port ``ahb_wdata[15]``                        ``u_host_if.u_ahb_slave.hold_data[15]``      none
shift  hold, FF     clk         -2.1       ``u_fetch.stage_data[76]``                    ``u_staging.u_entry_ram1`` ``wd_in[12]``     none
shift  hold, FF     hclk        +13.2      port ``ahb_wdata[15]``                        ``u_host_if.u_ahb_slave.hold_data[15]``      none
=====  ===========  ==========  =========  ============================================  ===========================================  ========================

In func at SS the worst path that stays in the top is +6.0 ps
(``u_fetch.a_left[13]`` to ``u_ports.req_addr_q[18]``). In shift at SS the
slice 3 scan output is the second path of the clk group, at +5090.1 ps.

The worst path of each slice group crosses the pins below.

====================  =======================================  =====================================
Group                 Setup at SS, func                         Hold at FF, func
====================  =======================================  =====================================
input_400ps           ``u_slice0/bcast_a_value[23]``, +88.9     ``u_slice2/bcast_b_valid[1]``, +63.2
rst_n_250ps           ``u_slice1/rst_n``, +20.4                 ``u_slice3/rst_n``, +64.4
output_600ps          ``u_slice0/bcast_credit``, +244.8         ``u_slice0/cout_key[7]``, +7.5
scan_in_40pct         ``u_slice3/scan_in[0]``, +76.8            ``u_slice0/scan_in[0]``, +23.4
scan_out_40pct        ``u_slice3/scan_out[2]``, -9.9            ``u_slice0/scan_out[0]``, +120.3
====================  =======================================  =====================================

3 The Scan Output Miss
======================

The worst setup path runs from a scan flop of ``u_slice3`` out of its pin
``scan_out[2]`` and across the band to the top's port ``scan_out[18]`` on
the west edge (``func_SS_setup.rpt``, lines shortened).

.. code-block:: text

    Startpoint: u_slice3/u_engine.u_sort.pointer[55][6]$_DFF_P_
    Endpoint: scan_out[18] (output port clocked by clk)
    Slice pins: u_slice3/scan_out[2] (out)
                          559.9  559.9   clock network delay (propagated)
                           82.1  988.1 ^ u_slice3/output29834/Y (BUFx2_ASAP7_75t_R)
                                         u_slice3/scan_out[2] (spgemm_slice)
                           96.8 1113.3 ^ place21939/Y (BUFx3_ASAP7_75t_R)
                           ...
                           47.9 1461.8 ^ output23734/Y (BUFx2_ASAP7_75t_R)
                                1462.3   data arrival time
                         -100.0 1452.3   output external delay
                                  -9.9   slack (VIOLATED)

Inside the slice the path takes 428 ps from the clock pin of the flop to
the slice pin. The top adds 474 ps through six buffers to reach the port
about 456 um to the west. The pin plan check of the hand-off views, which
traces at most four cells from each slice pin, found no top port for the
scan pins of ``u_slice3`` on run 51, which fits a top part of six cells. A fix must shorten the top's
part of this path or give the slices' scan outputs a func budget that the
top can meet. Neither was tried.

4 Before and After
==================

The check's result on run 51 is compared below with its result on top run
47 and slice run 46 (``flat_timing_run47.rst``).

===============================  ======================  ======================
Item                             Runs 47 and 46          Run 51
===============================  ======================  ======================
Setup at SS, func, worst         +2.5 ps                 -9.9 ps (slice 3 scan
                                                         output)
Hold at FF, func and shift       -15.6 ps, TNS -1,732.5  -2.1 ps, TNS -4.1
Negative hold endpoints          262 in each mode        3 in each mode
Where hold misses                memory read inputs      write data inputs of
                                                         the staging SRAMs
Slice groups met                 5 of 5                  4 of 5
Exit status                      1                       1
===============================  ======================  ======================

5 Not Run
=========

The TT corner was not run, as the check times SS and FF only. The three hold
misses end on SRAM pins, whose typical-only view makes them estimates. The
make call's own sign-off produced no outputs, so the check's inputs come
from the separate runs with ``--record`` named above. The skew check and the
scan shift check of the same ``make signoff`` are not part of this record.
