.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers, formats and protocols of Riom-SpGEMM
.. ----------------------------------------------------------------------------

=============================
Riom-SpGEMM Interface
=============================

Riom-SpGEMM multiplies a sparse matrix A by a sparse matrix B and writes the
products, sorted and summed by key, as C entries. A job covers one panel of B
rows and the A elements that use it. This document gives what is seen at the
ports and registers, fully enough to verify the design from. Times are in
cycles of ``clk`` unless another clock is named.

1 Ports
=======

1.1 Top level
-------------

The top level ``spgemm`` has the following ports. The edge column gives the
side of the block on which the pin is placed.

================  =====  =========  ======  ======  ===========================================
Port              Dir    Width      Clock   Edge    Function
================  =====  =========  ======  ======  ===========================================
clk               in     1                  south   Core clock, 1.0 GHz
rst_n             in     1                  south   Core reset, active low, asynchronous assert
mem_rd_valid      in     1          clk     south   Read data beat present
mem_rd_data       in     256        clk     south   Read data beat
mem_rd_tag        in     8          clk     south   Tag of the request that the beat answers
mem_rd_ready      out    1          clk     south   Engine can take read beats (section 3.1)
mem_wr_valid      out    1          clk     south   Write data beat present
mem_wr_data       out    256        clk     south   Write data beat
mem_wr_ready      in     1          clk     south   Controller can take write beats
mem_req_valid     out    1          clk     south   Request present
mem_req_write     out    1          clk     south   1 for a write request, 0 for a read
mem_req_addr      out    28         clk     south   First beat address, in 32-byte beats
mem_req_len       out    4          clk     south   Number of beats minus one
mem_req_tag       out    8          clk     south   Read tag, zero for writes
mem_req_ready     in     1          clk     south   Controller can take requests
hclk              in     1                  west    Fabric clock, 500 MHz, asynchronous to clk
hresetn           in     1                  west    Fabric reset, active low, asynchronous assert
ahb_sel           in     1          hclk    west    AHB-Lite HSEL
ahb_addr          in     32         hclk    west    HADDR
ahb_trans         in     2          hclk    west    HTRANS
ahb_write         in     1          hclk    west    HWRITE
ahb_size          in     3          hclk    west    HSIZE
ahb_burst         in     3          hclk    west    HBURST, not used
ahb_prot          in     4          hclk    west    HPROT, not used
ahb_ready         in     1          hclk    west    HREADY of the bus
ahb_wdata         in     32         hclk    west    HWDATA
ahb_rdata         out    32         hclk    west    HRDATA
ahb_readyout      out    1          hclk    west    HREADYOUT
ahb_resp          out    1          hclk    west    HRESP, 1 for ERROR
irq               out    1          hclk    west    Interrupt, active high, level
scan_in           in     20         both    west    Scan chain inputs, chains 0 to 19
scan_out          out    20         both    west    Scan chain outputs
scan_en           in     1                  west    Scan shift enable
test_mode         in     1                  west    Test mode, 0 in functional operation
================  =====  =========  ======  ======  ===========================================

The read and write channels carry 524 bits and the request channel 43 bits,
567 in all. ``scan_en`` and ``test_mode`` must be 0 in functional operation.
Chains 0 to 3 are the top's own, and chains 4 + 4s to 7 + 4s are those of
slice s.

1.2 Slice partition
-------------------

The slice ``spgemm_slice`` is placed four times (``u_slice0`` to
``u_slice3``). Its ports are the following. Every output comes straight from a
register, and every input goes straight into a register.

================  =====  =====  ===================================================
Port              Dir    Width  Function
================  =====  =====  ===================================================
clk               in     1      Core clock
rst_n             in     1      Synchronous reset, active low, from the top
bcast_valid       in     1      Broadcast word for this slice
bcast_last        in     1      Last word of the tile
bcast_tile        in     7      Tile number, constant within a tile
bcast_row         in     12     Row offset of the A element
bcast_a_value     in     32     A value, FP32
bcast_b_valid     in     2      Entry valid, bit 0 for entry 0
bcast_b_col       in     24     Column offsets, entry 0 in bits 11:0
bcast_b_value     in     64     B values, FP32, entry 0 in bits 31:0
bcast_credit      out    1      One-cycle pulse for each queue entry freed
bcast_release     out    1      One-cycle pulse when the slice can take a new tile
cout_valid        out    2      C entry valid, bit 0 for entry 0
cout_key          out    48     Keys, entry 0 in bits 23:0
cout_value        out    64     Values, FP32, entry 0 in bits 31:0
cout_tile         out    7      Tile number of the entries
cout_done         out    1      One-cycle pulse after the last entry of a tile
cout_ready        in     1      Receiver can take C words (section 6.3)
scan_en           in     1      Scan shift enable
test_mode         in     1      Test mode
scan_in           in     4      Scan chain inputs
scan_out          out    4      Scan chain outputs
================  =====  =====  ===================================================

2 Data in memory
================

2.1 Addresses and beats
-----------------------

Memory is addressed in beats of 256 bits (32 bytes). A beat holds four 64-bit
items (item j in bits 64j + 63 to 64j) or eight 32-bit items (item j in bits
32j + 31 to 32j). Every address register holds a beat address in bits 27:0.
Beat addresses wrap modulo 2^28, also within a request.

2.2 B panel
-----------

A panel holds up to 1,024 B entries (``B_COUNT``) of up to 511 consecutive B
rows (``ROW_COUNT``), row by row. Each entry is 64 bits, as follows.

=========  ====================================================
Bits       Field
=========  ====================================================
31:0       Column index j, unsigned
63:32      Value, FP32
=========  ====================================================

The panel's row pointers are ``ROW_COUNT`` + 1 unsigned 32-bit words at
``PTR_ADDR``. Row k of the panel holds entries ``ptr[k]`` to ``ptr[k+1]`` - 1.
Pointers must not decrease and must not exceed ``B_COUNT``. The engine uses
bits 10:0 of each pointer, and a row whose end is not above its start is
empty.

An entry is in the column window when ``j - COL_BASE`` (modulo 2^32) is below
4,096. Its column offset is then the low 12 bits of that difference. Entries
outside the window are dropped and counted in ``DROP_B``, once per entry and
job.

2.3 A stream
------------

The A stream holds ``A_COUNT`` elements of 64 bits at ``A_ADDR``, in the order
in which they are to be used. The last beat may be partly filled, and its
unused items are ignored.

=========  ====================================================
Bits       Field
=========  ====================================================
31:0       Value, FP32
40:32      B row k within the panel
43:41      Reserved, zero
63:44      Row index i, unsigned
=========  ====================================================

An element is used when k is below ``ROW_COUNT`` and ``i - ROW_BASE`` (modulo
2^20) is below 4,096. Its row offset is then the low 12 bits of that
difference. Other elements are dropped and counted in ``DROP_A``.

2.4 C entries
-------------

The engine writes C entries, four to a beat, at consecutive beat addresses from
``C_ADDR``. Each entry is 64 bits, as follows.

=========  ====================================================
Bits       Field
=========  ====================================================
31:0       Value, FP32
43:32      Column offset
55:44      Row offset
62:56      Tile number, modulo 128
63         1 for an entry, 0 in padding
=========  ====================================================

The key of an entry is bits 55:32. The last beat of a job is padded with zero
items. The order of C entries is free. One key appears at most once in a tile,
but can appear in several tiles of one job, and software sums those entries.
The C buffer must have room for one entry per product of the job plus one
beat.

3 Memory channels
=================

3.1 Flow control
----------------

Each channel has one sender and one receiver, and both register their pins.
A beat (or request) transfers in every cycle in which its valid is high, so
ready is a flow-control level, not a handshake. The rule is the same on the
three channels.

* The sender may drive valid high in cycle t only if ready was high at its pin
  in cycle t - 2.
* The receiver may drive ready high in cycle t only if it can store four beats
  beyond all beats that it received up to cycle t - 2, because beats can
  still arrive in cycles t - 1 to t + 2.

The following sequence shows the case of a receiver with room for exactly
four beats and an empty store, where R is ready and V is valid at the pins.

=====  =====  =====  ===============================================
Cycle  R      V      Note
=====  =====  =====  ===============================================
0      1      0      room for four beats, none received
1      0      0      the receiver lowers ready at once
2      0      1      beat 1, allowed by R in cycle 0
3      0      0      R in cycle 1 was low
=====  =====  =====  ===============================================

A receiver that keeps ready high over cycles 0 to 3 must have room for the
beats of cycles 2 to 5, four beats. The engine's receivers use this rule, and
the controller must use it too.

On the read channel the engine is the receiver. It reserves room for every A
and B beat when it issues the request, and lowers ``mem_rd_ready`` only while
pointer beats wait to be written into the pointer memories.

3.2 Requests
------------

A request asks for ``mem_req_len`` + 1 beats from ``mem_req_addr`` onwards.
Reads carry a tag. A tag is not used again until every beat of its previous
request has arrived.

====================  ==========================================
Tag                   Request
====================  ==========================================
8'h00 to 8'h0F        B panel, beats 16n to 16n + 15 of the panel
8'h40 to 8'h47        Row pointers, beats 8n to 8n + 7
8'h80 to 8'h87        A stream, a block of up to four beats
====================  ==========================================

The engine reads only the beats that a job needs.

3.3 Read responses
------------------

Responses to different requests can arrive in any order and can interleave
beat by beat. The beats of one request arrive in address order. The engine
places B and pointer beats by their tag and position, and puts A beats back in
stream order, so the result of a job does not depend on the response order.

A beat whose tag is not outstanding is dropped and counted in
``STALE_TAGS``. A controller that keeps section 3.5 never sends one.

3.4 Writes
----------

Each write request is followed by its data beats on the write data channel,
in request order. A data beat is never sent before its request. C beats go to
consecutive addresses from ``C_ADDR``, and the engine may group them into
requests of one to sixteen beats.

3.5 Core reset
--------------

``rst_n`` is also the reset of the controller's side of the channels. From
the fifth rising edge of ``clk`` after ``rst_n`` falls until the core has left
reset, every valid and ready of the engine is low. No request, response or
write beat survives a core reset on either side.

4 Registers
===========

4.1 Access
----------

The registers are reached over AHB-Lite. Only 32-bit transfers to
word-aligned addresses are taken. The slave decodes ``ahb_addr[7:0]``. An
access ends with an ERROR response, over the usual two cycles, in any of the
following cases.

* The size is not 32 bits, or the address is not word-aligned.
* The address holds no register.
* A job register or ``CTRL`` is written while ``STATUS.BUSY`` is 1.
* ``B_COUNT`` is written with a value above 1,024, or ``ROW_COUNT`` with 0 or
  a value above 511, as 32-bit values.
* The register is in the core domain and the core is in reset (section 7.2).

A write that ends with ERROR changes nothing. IDLE and BUSY transfers get a
zero-wait OKAY. Bursts are taken beat by beat. Writes to read-only registers
are ignored with OKAY. Registers in the core domain are reached through a
handshake between the clocks. An access to a core register ends within 20
cycles of ``hclk``, and a write has taken effect when it ends with OKAY.

4.2 Register map
----------------

The registers are listed below. All reset to 0 except ``ID``.

======  ============  ======  =====  ===============================================
Offset  Name          Access  Clock  Function
======  ============  ======  =====  ===============================================
0x00    ID            RO      hclk   32'h5350_4731
0x04    CTRL          WO      clk    Bit 0 START, reads 0
0x08    STATUS        RO      clk    Bit 0 BUSY, bit 1 DONE
0x0C    IRQ_STATUS    W1C     hclk   Bit 0 DONE, bit 1 ERROR
0x10    IRQ_ENABLE    RW      hclk   Bit 0 DONE, bit 1 ERROR
0x20    B_ADDR        RW      clk    Panel entries, bits 27:0
0x24    B_COUNT       RW      clk    Entries in the panel, 0 to 1,024
0x28    PTR_ADDR      RW      clk    Row pointers, bits 27:0
0x2C    ROW_COUNT     RW      clk    Rows in the panel, 1 to 511
0x30    A_ADDR        RW      clk    A stream, bits 27:0
0x34    A_COUNT       RW      clk    Elements in the A stream, bits 23:0
0x38    ROW_BASE      RW      clk    First row of the window, bits 19:0
0x3C    COL_BASE      RW      clk    First column of the window
0x40    C_ADDR        RW      clk    C buffer, bits 27:0
0x50    C_COUNT       RO      clk    C entries written by the job
0x54    C_BEATS       RO      clk    C beats written by the job
0x58    DROP_B        RO      clk    B entries outside the column window
0x5C    DROP_A        RO      clk    A elements dropped
0x60    STALE_TAGS    RO      clk    Read beats with a tag not outstanding
0x64    TILES         RO      clk    Tiles of the job
======  ============  ======  =====  ===============================================

Unused bits read 0 and are ignored on write. Writing 1 to ``CTRL.START``
clears ``DONE``, ``C_COUNT``, ``C_BEATS``, ``DROP_B``, ``DROP_A`` and
``TILES``, sets ``BUSY`` and starts a job. ``START`` with ``ROW_COUNT`` at
its reset value of 0 runs a job of no rows. Within 8 cycles of ``clk`` after
the last C beat of the job, ``BUSY`` falls and ``DONE`` rises. ``STALE_TAGS``
counts from reset.

Registers can be read at any time, and counters read during a job give their
value at some cycle of the access. During a job ``C_COUNT`` counts entries as
the gather unit takes them, and ``DROP_B`` is final 8 cycles of ``clk`` after
the panel's last B beat.

4.3 Interrupt
-------------

``irq`` is ``IRQ_STATUS`` AND ``IRQ_ENABLE``, ORed over both bits, from a
register in the ``hclk`` domain. ``IRQ_STATUS.DONE`` is set at the end of each
job, and ``IRQ_STATUS.ERROR`` whenever ``DROP_B``, ``DROP_A`` or
``STALE_TAGS`` counts. An event sets its bit within 20 cycles of ``hclk``.
Both are cleared by writing 1. A set and a clear in one cycle leave the bit
set.

5 Operation
===========

5.1 Job
-------

A job runs in three steps, as follows.

1. The panel is loaded. B entries and row pointers are read into the staging
   memories, and entries outside the column window are counted.
2. The A stream is read in order. For every element that is used, each entry
   of its B row gives one product in order of the entries. Products are
   grouped into tiles, which the slices sort and compress.
3. The C entries of each tile are written. ``DONE`` is raised once every tile
   has been written.

A job with no used element, or only empty rows, has no tile and ends after the
panel load.

5.2 Tiles
---------

The broadcaster sends the entries of each B row two at a time, as one word
with the A element, starting at the row's first entry. A word holds two
consecutive entries of one row, and the last word of a row of odd length
holds one. Each entry takes one of the tile's 1,024 slots, including an entry
outside the column window, which is sent with its valid bit low. A tile is
closed when its slots are full or the A stream ends. A word that would
overflow the tile is split, so its first entry closes the tile and its second
opens the next, and the row goes on in pairs from there.

Tiles are numbered from 0 in each job. Each goes to the next slice, in
round-robin order, that can take a tile, so which slice takes a tile depends
on timing. Products, sums and tile numbers do not.

5.3 Records and order within a tile
-----------------------------------

Each product with a valid entry becomes a record with the key
``{row offset, column offset}`` and the value ``a * b``. Records are numbered
in tile order, entry 0 of a word before entry 1, from position 0 up. The sort
is stable, so records of one key keep that order.

5.4 Arithmetic
--------------

Values are IEEE 754 binary32, with the following rules.

* A subnormal input is taken as zero of the same sign.
* The exact result is rounded to 24 significant bits, to nearest with ties to
  even, with an unbounded exponent.
* A rounded result of magnitude below 2^-126 becomes zero of its sign.
* A rounded result of magnitude 2^128 or more becomes infinity of its sign.
* A NaN result is 32'h7FC0_0000. Infinity times zero, and the sum of two
  infinities of opposite sign, give NaN, as does any NaN input.
* An exact zero sum is +0, except that the sum of two -0 values is -0. The
  sign of a product is the XOR of the signs.

5.5 Summation order
-------------------

The records of one key in one tile form a run at consecutive positions of the
sorted tile, and give one C entry. Its value is formed as follows.

1. Group values. Records at positions 2n and 2n + 1 of the sorted tile form a
   pair. The run's records in one pair give one group value, the record
   itself when alone and the sum of the two otherwise. The run gives group
   values g(0) to g(m-1) in position order.
2. Partial sums. s(0), s(1) and s(2) take g(0), g(1) and g(2). Each later
   group value g(n) is added to s(n mod 3), as s(n mod 3) + g(n).
3. Result. With one group value the result is g(0), with two it is
   s(0) + s(1), and with three or more it is (s(0) + s(1)) + s(2).

Each sum is one rounded addition by section 5.4. A run of one record gives its
value unchanged, so a -0 or a NaN product keeps its code.

5.6 Throughput
--------------

A slice keeps two records per cycle in formation, in each pass and in
compress, for any key pattern except bank conflicts (section 6.2). The
sustained workload of the specification reaches at least 1.3 products per
cycle over the engine.

6 Slice partition
=================

6.1 Broadcast input
-------------------

The top sends words to a slice at most eight ahead of its credits. The slice
starts with eight credits after reset and returns one by a pulse on
``bcast_credit`` for each word that it takes from its queue. A word is taken
in every cycle in which ``bcast_valid`` is high. The words of a tile end with
one in which ``bcast_last`` is high.

The top sends the first word of a new tile to a slice only after the slice
has pulsed ``bcast_release`` since its previous tile. The slice pulses
``bcast_release`` when the four passes of a tile have ended and its
formation set is free. A slice is free after reset without a pulse. A credit
or release pulsed in cycle t can be used by a word in cycle t + 1.

6.2 Sort
--------

Formation writes record p (position within the tile) into one set of four
256x64 memories. Each pass moves every record to its bucket position in the
other set. The memory (bank) of position p is the sum of the five base-4
digits of p, modulo 4, and its address is p div 4. Two records are read per
cycle, and the two writes of a cycle meet in one bank when their positions
share a bank value. A queue for each bank then holds one of them, and the
pass stops reading while a queue is nearly full. No record is lost, and the
worst key pattern slows a pass to one record per cycle.

Two records of one cycle can fall in one bucket. The first then takes the
bucket pointer and the second the next position.

6.3 C output
------------

The slice presents a C word (``cout_valid`` not zero) in cycle t only if
``cout_ready`` was high in cycle t - 2, and each word presented transfers. The
receiver keeps ``cout_ready`` high only while it has room for three words
beyond those it has received. ``cout_done`` pulses once for each tile, after
the tile's last C word, also for a tile with no records. Tiles leave in the
order in which they were sent, and a tile's ``cout_done`` comes before the
first C word of the next.

7 Clocks and resets
===================

7.1 Clocks
----------

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz, with no fixed phase between
them. In scan shift both run at 100 MHz in phase.

7.2 Resets
----------

Both resets are asserted asynchronously and released through a synchronizer,
followed by two more stages, before any logic uses them. The effects of each
reset are given below.

============  ===========================================================
Reset         Effect
============  ===========================================================
rst_n         Ends the job, clears the core registers and counters, and
              resets the slices and the controller's side of the memory
              channels. An access to a core register that starts 6 cycles
              of ``clk`` and 4 of ``hclk`` after ``rst_n`` falls, or later,
              ends with ERROR while the core is in reset. ``IRQ_STATUS``
              and ``IRQ_ENABLE`` keep their values.
hresetn       Resets the AHB slave, ``IRQ_STATUS`` and ``IRQ_ENABLE``. A
              running job goes on. Its end sets ``STATUS.DONE``, and an
              event that the core signals while ``hresetn`` is asserted
              sets its ``IRQ_STATUS`` bit after the release.
============  ===========================================================

The minimum lengths are 16 cycles of ``clk`` for ``rst_n`` and 4 cycles of
``hclk`` for ``hresetn``. Both resets can be asserted in any order and at any
time. An AHB access can start in the first ``hclk`` cycle after ``hresetn``
is released, and is then held with wait states until the slave has left
reset and the core handshake is idle. From the second rising edge of
``hclk`` after ``hresetn`` falls, the slave drives HREADYOUT high and HRESP
OKAY, except for such a held access. An access to a core register is answered with ERROR until the core
domain has left reset, which takes up to 12 cycles of ``clk`` after
``rst_n`` is released, plus two cycles of ``hclk``.

A register write that is cut by either reset is either done whole or not
done. It never writes a mix of old and new bits. A write cut by ``rst_n``
leaves the register at its reset value.
