.. ----------------------------------------------------------------------------
.. flat_timing_run57.rst
.. Run record: flat timing of run 57
.. ----------------------------------------------------------------------------

==========================
Run 57: Flat Timing
==========================

The flat timing check links the routed netlist of the slice into the top's
as ``u_slice0`` to ``u_slice3`` and times the whole design in OpenSTA with
the sign-off SPEF of both levels, in func and shift at SS and FF. In run 57
``make signoff`` ran it after both levels' sign-off, as part of
``scripts/checks/run_all.sh --jobs 14``; its four sessions took 8 minutes
beside the top's sign-off of run 58. The check exited with 1: setup misses
by 0.4 ps at SS in func mode on three memory read inputs (TNS -2.1 ps).
Hold is met in both modes at FF (+7.6 ps) and at SS (+20.6 ps), and no
endpoint is negative at FF. The SRAMs have a typical view only, so the slack
of any path through an SRAM is an estimate.

1 Port Budgets
==============

The check's port budget table (``build/checks/port_budgets.rst``, written
by ``scripts/checks/flat_timing.sh``) is reproduced below without its
column of port patterns. Slack is in ps, setup at SS and hold at FF.

=====  ==================  ====  ======  ========  =======  ======  ========  =======  ======
Port group                       func                       shift
-------------------------------  -------------------------  -------------------------  ------
Level  Group               Pins  Budget  Setup SS  Hold FF  Budget  Setup SS  Hold FF  Judged
=====  ==================  ====  ======  ========  =======  ======  ========  =======  ======
slice  input_400ps         576   400     +156.4    +46.6    400     +9156.4   +46.6    yes
slice  rst_n_250ps         4     250     +51.9     +51.3    250     +9051.9   +51.3    yes
slice  output_600ps        496   600     +248.3    +19.8    600     +9248.3   +19.8    yes
slice  scan_in_40pct       16    400     +96.1     +29.2    4000    +5196.1   +29.2    yes
slice  scan_out_40pct      16    400     +8.1      +105.0   4000    +5108.1   +105.0   yes
top    memory_read_in      265   650     -0.4      +26.5    650     +8999.6   +26.5    no
top    memory_read_out     1     650     +39.3     +99.6    650     +9039.3   +99.6    no
top    memory_write_in     1     650     +73.0     +28.2    650     +9073.0   +28.2    no
top    memory_write_out    257   650     +58.2     +31.9    650     +9058.2   +31.9    no
top    memory_request_in   1     650     +1.5      +28.6    650     +9001.5   +28.6    no
top    memory_request_out  42    650     +67.1     +29.1    650     +9067.1   +29.1    no
top    ahb_in              79    900     +245.1    +14.7    900     +8245.1   +14.7    no
top    ahb_out             34    900     +869.5    +58.3    900     +8869.5   +58.3    no
top    irq_out             1     1000    +796.2    +62.5    1000    +8796.2   +62.5    no
top    scan_in             20    100     +96.1     +29.2    4000    +5196.1   +29.2    no
top    scan_out            20    100     +8.1      +73.0    4000    +5108.1   +73.0    no
=====  ==================  ====  ======  ========  =======  ======  ========  =======  ======

Every slice group meets its budget in both modes. Of the top groups, which
the check reports and does not judge, only the memory read inputs are
negative, by 0.4 ps at SS.

2 Worst Paths
=============

The worst path of each path group is listed below from ``func_SS_setup.rpt``,
``shift_SS_setup.rpt``, ``func_FF_hold.rpt`` and ``shift_FF_hold.rpt``,
with the slice pin it crosses, if any.

=====  ===========  =====  ========  ====================================================  ======================================================  ==========================
Mode   Check        Group  Slack ps  Start                                                 End                                                     Slice pin crossed
=====  ===========  =====  ========  ====================================================  ======================================================  ==========================
func   setup, SS    clk    -0.4      port ``mem_rd_data[246]``                             ``u_ports.rd_data[246]``                                none
shift  setup, SS    clk    +4524.4   ``scan_lockup_0``                                     ``u_ports.rd_data[243]``                                none
shift  setup, SS    hclk   +4913.5   ``u_host_if.u_ahb_slave.read_data[3]``                ``scan_lockup_0``                                       none
func   hold, FF     clk    +7.6      ``u_gather.gen_slice[0].gen_entry[2].stored[112]``    ``u_gather.gen_slice[0].gen_entry[1].stored[110]``      none
shift  hold, FF     clk    +7.6      ``u_gather.gen_slice[0].gen_entry[2].stored[112]``    ``u_gather.gen_slice[0].gen_entry[1].stored[110]``      none
=====  ===========  =====  ========  ====================================================  ======================================================  ==========================

The worst path of each slice group crosses the pins below.

====================  ==========================================  ==========================================
Group                 Setup at SS, func                           Hold at FF, func
====================  ==========================================  ==========================================
input_400ps           ``u_slice0/bcast_a_value[30]``, +156.4      ``u_slice3/bcast_valid``, +46.6
rst_n_250ps           ``u_slice1/rst_n``, +51.9                   ``u_slice3/rst_n``, +51.3
output_600ps          ``u_slice0/bcast_credit``, +248.3           ``u_slice3/cout_tile[4]``, +19.8
scan_in_40pct         ``u_slice3/scan_in[0]``, +96.1              ``u_slice0/scan_in[1]``, +29.2
scan_out_40pct        ``u_slice3/scan_out[2]``, +8.1              +105.0 (not read)
====================  ==========================================  ==========================================

3 The Memory Read Miss
======================

The worst setup path runs from the port ``mem_rd_data[246]`` through eight
buffers, seven of them hold buffers, to its port register
(``func_SS_setup.rpt``, lines shortened).

.. code-block:: text

    Startpoint: mem_rd_data[246] (input port clocked by clk)
    Endpoint: u_ports.rd_data[246]$_DFF_P_
                          595.4  595.4   clock network delay (propagated)
                          650.0 1245.4 v input external delay
                           28.5 1276.3 v hold39751/Y (BUFx2_ASAP7_75t_R)
                           ...
                           28.7 1465.1 v hold23901/Y (BUFx2_ASAP7_75t_R)
                                1465.1   data arrival time
                          516.5 1516.5   clock network delay (propagated)
                          -30.0 1486.5   clock uncertainty
                          -21.7 1464.8   library setup time
                                  -0.4   slack (VIOLATED)

The flat session counts the input from a reference register of its own
choice, whose late clock arrival reads 595.4 ps at SS. The top's sign-off
chooses its reference among the top's registers, whose mean arrival is
553.4 ps, and meets setup on the same inputs (+0.1 ps worst over the top).
The skew check of the same run puts the slices' mean arrivals within 1.8 ps
of the top's at SS, and which register the flat session took and why its
arrival reads later was not traced. The port register is clocked at 516.5
ps, and its input passes 217 ps of buffers, most of them placed for hold at
FF, where the group meets hold by 26.5 ps. A fix must clock the memory read
port registers later or take some of the hold buffers out; neither was
tried.

4 Before and After
==================

The check's result on run 57 is compared below with its result on run 52
(``eighth_pass.rst``).

===============================  ======================  ======================
Item                             Run 52                  Run 57
===============================  ======================  ======================
Setup at SS, func, worst         +0.3 ps                 -0.4 ps (memory read
                                                         inputs, TNS -2.1 ps)
Hold at FF, func and shift       -4.7 ps, TNS -146.2     +7.6 ps, none negative
Negative hold endpoints          73 in each mode         0
Slice groups met                 5 of 5                  5 of 5
Exit status                      1                       1
===============================  ======================  ======================

5 Not Run
=========

The TT corner was not run, as the check times SS and FF only. The worst
hold path of the slice's scan outputs was not read.
