.. ----------------------------------------------------------------------------
.. flat_timing_run47.rst
.. Run record: flat timing of top run 47 on slice run 46
.. ----------------------------------------------------------------------------

==========================================
Top Run 47 on Slice Run 46: Flat Timing
==========================================

The flat timing check links the routed netlist of slice run 46 into top run 47
as ``u_slice0`` to ``u_slice3`` and times the whole design in OpenSTA with the
SPEF of both levels. It was run at commit 87ff30b on the sign-off outputs of
both runs, four sessions one after the other (func and shift at SS and FF),
with its reports written into a scratch folder ``OUT`` outside the build
folder (``build_ref`` links to the build folder of runs 46 and 47):

.. code-block:: text

    scripts/checks/flat_timing.sh --signoff build_ref/signoff --jobs 1 \
        --out OUT --run "top run 47 on slice run 46"

The check took 18 minutes, and a session takes about 5 GB. It exited
with 1 on the same judged figures as the check in ``make signoff``: setup met
in both modes at SS and FF, every slice port group met, and hold at FF short
by 15.6 ps with a TNS of -1,732.5 ps in both modes. What is new is where the
hold misses lie, the worst paths of each path group and each port group, and
the port budget table of both levels. The SRAMs have a typical view only, so
the slack of any path through an SRAM is an estimate. None of the paths named
below passes through an SRAM.

1 Port Budgets
==============

The check's port budget table is reproduced below. It was written again by
``flat_table.sh`` at commit 77e6337 from the same session files, which adds
only the sentence on the SRAMs. Slack is in ps, setup at SS and hold at FF.

=====  ==================  ====  ======  ========  =======  ======  ========  =======  ======  ======================================================================================================
Port group                       func                       shift
-------------------------------  -------------------------  -------------------------  ------  ------------------------------------------------------------------------------------------------------
Level  Group               Pins  Budget  Setup SS  Hold FF  Budget  Setup SS  Hold FF  Judged  Ports
=====  ==================  ====  ======  ========  =======  ======  ========  =======  ======  ======================================================================================================
slice  input_400ps         576   400     +18.7     +35.9    400     +9018.7   +35.9    yes     bcast_valid bcast_last bcast_tile* bcast_row* bcast_a_value* bcast_b_* cout_ready
slice  rst_n_250ps         4     250     +72.2     +51.3    250     +9072.2   +51.3    yes     rst_n
slice  output_600ps        496   600     +208.8    +19.6    600     +9208.8   +19.6    yes     bcast_credit bcast_release cout_valid* cout_key* cout_value* cout_tile* cout_done
slice  scan_in_40pct       16    400     +49.2     +37.1    4000    +5149.2   +37.1    yes     scan_in*
slice  scan_out_40pct      16    400     +14.2     +102.2   4000    +5114.2   +102.2   yes     scan_out*
top    memory_read_in      265   650     +19.9     -15.6    650     +9019.9   -15.6    no      mem_rd_valid mem_rd_data[*] mem_rd_tag[*]
top    memory_read_out     1     650     +187.3    +41.5    650     +9187.3   +41.5    no      mem_rd_ready
top    memory_write_in     1     650     +43.5     +6.2     650     +9043.5   +6.2     no      mem_wr_ready
top    memory_write_out    257   650     +71.7     +41.6    650     +9071.7   +41.6    no      mem_wr_valid mem_wr_data[*]
top    memory_request_in   1     650     +44.0     +4.2     650     +9044.0   +4.2     no      mem_req_ready
top    memory_request_out  42    650     +115.9    +39.9    650     +9115.9   +39.9    no      mem_req_valid mem_req_write mem_req_addr[*] mem_req_len[*] mem_req_tag[*]
top    ahb_in              79    900     +229.8    +3.7     900     +8229.8   +3.7     no      ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_ready ahb_wdata[*]
top    ahb_out             34    900     +846.0    +58.2    900     +8846.0   +58.2    no      ahb_rdata[*] ahb_readyout ahb_resp
top    irq_out             1     1000    +790.6    +64.7    1000    +8790.6   +64.7    no      irq
top    scan_in             20    100     +11.7     +10.2    4000    +5149.2   +10.2    no      scan_in[*]
top    scan_out            20    100     +14.2     +81.7    4000    +5114.2   +81.7    no      scan_out[*]
=====  ==================  ====  ======  ========  =======  ======  ========  =======  ======  ======================================================================================================

Every slice port group meets its budget in both modes. The closest are the
slice scan outputs at +14.2 ps setup in func and the slice outputs at
+19.6 ps hold. The top's memory read inputs are the one group below zero
(-15.6 ps hold at FF). Every group shows the same hold slack in shift as in
func.

2 Hold Endpoints at FF
======================

There are 262 endpoints with negative hold slack at FF in func, and the
same 262 with the same slack in shift. Every one lies in the top, and none
of their paths passes a slice pin. The summary from
``func_FF_hold_endpoints.rpt`` is shown below.

=========  ========  ========  ============================  =======================
Endpoints  Worst ps  Total ps  Start                         End
=========  ========  ========  ============================  =======================
253        -15.6     -1,665.6  ports ``mem_rd_data[*]``      ``u_ports.rd_data``
8          -10.8     -59.7     ports ``mem_rd_tag[*]``       ``u_ports.rd_tag``
1          -7.2      -7.2      ``gen_pair[0].u_repeater``    ``gen_pair[0].u_repeater``
=========  ========  ========  ============================  =======================

The single repeater endpoint is a scan input (``bcast_valid[1]`` register,
pin ``SI``, from the ``bcast_b_col[9]`` register). The worst path is the
following (``func_FF_hold.rpt``, lines shortened).

.. code-block:: text

    Startpoint: mem_rd_data[202] (input port clocked by clk)
    Endpoint: u_ports.rd_data[202]$_DFF_P_
    Slice pins: none
                          381.8  381.8   clock network delay (propagated)
                            0.0  381.8 v input external delay
                           11.0  394.2 v hold28245/Y (BUFx3_ASAP7_75t_R)
                           ...
                           11.5  451.2 v hold28248/Y (BUFx2_ASAP7_75t_R)
                                 451.3   data arrival time
                          455.2  455.2   clock network delay (propagated)
                            8.0  463.2   clock uncertainty
                            3.7  466.9   library hold time
                                 -15.6   slack (VIOLATED)

The input delay counts from the clock reference of the top's constraints at
381.8 ps, and the port register is clocked at 455.2 ps, 73.4 ps later. The
pin's wire, five hold buffers and the input buffer give 69.5 ps of the
85.1 ps that the clock offset, the uncertainty and the hold time ask for. This is the cause that
the sign-off command's hold figure at FF already pointed to (-24.4 ps on
``mem_rd_data[202]``, with the slice as a timing model). The flat figure is
8.8 ps better on the same endpoint. A fix must either clock the read data
port registers nearer the reference or add hold delay on these inputs. The
worst setup slack of the group at SS is +19.9 ps (``mem_rd_valid``), but
the setup slack of each failing bit was not read, so how much delay they can
take is open.

3 Before and After
==================

The check's output on runs 46 and 47 before and after the reports is
compared below.

===============================  ======================  ======================
Item                             make signoff            This run
===============================  ======================  ======================
Hold at FF, func and shift       -15.6 ps, TNS -1,732.5  -15.6 ps, TNS -1,732.5
Negative hold endpoints listed   none                    262 in each mode
Path reports                     none                    setup at SS and hold
                                                         at FF, each mode
Top port groups                  not reported            11, reported only
Port budget table                none                    16 groups
Exit status                      1                       1
===============================  ======================  ======================

4 Not Run
=========

The TT corner was not run, as the check times SS and FF only. Setup at FF and
hold at SS of each port group are in the session files but not in the table.
The skew check was not run. The sessions of ``test_flat_timing.sh`` were run
without parasitics only, and its table tests on their own. An earlier run of
the check on the same inputs was stopped and set aside because its script
changed under its running sessions, and none of its figures is used here.
