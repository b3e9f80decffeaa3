L2 slice test block
===================

The L2 slice is the second test block of the skew tool. It is an 8 KiB,
two-way set-associative, write-back and write-allocate cache that serves the
core's bus protocol on its upstream port and reads and writes lines over a
memory port with the same protocol. Its data arrays are split into four
banks by word, its tags into two banks by way, and every bank has its own
clock gate in front of its SRAM clock pins. A miss queue holds the misses
that wait for memory, and a writeback buffer holds the dirty lines that wait
to be written back. The slice has a root clock, a divide-by-two bus clock
for the upstream port and the same test-mode clock mux as the core, so the
tool meets SRAM and gate endpoints behind gates, in two domains and two
modes.

The upstream port runs on the bus clock and the memory port on the root
clock. The slice forwards its bus clock on ``bus_clk``, and the device on
the upstream port times its requests against that pin. A core divides its
own bus clock, so its bus port can be connected to the upstream port
directly only while the two dividers are in phase. That holds when the core
and the slice share their root clock and ``core_rst_n`` and ``l2_rst_n`` are
one signal, because both dividers then leave reset on the same root edge. A
reset of either block alone restarts its divider on either phase of the
other, and a request can then be lost. A slice reset alone therefore needs a
device that times its port on ``bus_clk``.

Ports
-----

Upstream ports are timed on the forwarded ``bus_clk`` and memory ports on
the root clock at its input port. Every output changes after a rising edge
of its clock, and every input is sampled on a rising edge.

==================  =====  =====  ===================================================================
Port                Dir    Width  Function
==================  =====  =====  ===================================================================
l2_clk              in     1      root clock, period P
test_clk            in     1      test clock, selected at the root mux when test_mode is 1
test_mode           in     1      1 selects test_clk and opens every clock gate (static)
l2_rst_n            in     1      slice reset, asserted low asynchronously, released through a synchronizer
bus_rst_n           in     1      bus-domain reset, asserted low asynchronously, released through a synchronizer
bus_clk             out    1      the divide-by-two bus clock, forwarded
bus_req_valid       in     1      a request is offered
bus_req_ready       out    1      the request is accepted on an edge where both are 1
bus_req_write       in     1      1 for a word write, 0 for a line read
bus_req_burst       in     1      1 for a line read (not used by the slice)
bus_req_addr        in     32     byte address
bus_req_wdata       in     32     write data
bus_req_wstrb       in     4      byte enables of a write
bus_rsp_valid       out    1      one read data word is delivered
bus_rsp_rdata       out    32     read data
mem_req_valid       out    1      a request is offered
mem_req_ready       in     1      the request is accepted on an edge where both are 1
mem_req_write       out    1      1 for a word write, 0 for a line read
mem_req_burst       out    1      1 for a line read
mem_req_addr        out    32     byte address
mem_req_wdata       out    32     write data, 0 for a line read
mem_req_wstrb       out    4      byte enables, 1111 for a word write and 0000 for a line read
mem_rsp_valid       in     1      one read data word is delivered
mem_rsp_rdata       in     32     read data
==================  =====  =====  ===================================================================

Upstream port
~~~~~~~~~~~~~

The upstream port is the memory side of the core's bus protocol (see the
core test block's specification, section Bus protocol). A request with
``bus_req_write`` = 0 is a line read of the 16-byte line that holds
``bus_req_addr``, and a request with ``bus_req_write`` = 1 is a word write
of the word that holds it. The slice ignores ``bus_req_burst`` and the
address bits below the line or word.

A line read is answered with the four words of the line, lowest address
first, on four consecutive rising edges of ``bus_clk`` at which
``bus_rsp_valid`` is 1. A word write is posted and gets no response. The
slice applies every write before it answers any read accepted after it.

``bus_req_ready`` is 1 at an edge only if the bus domain is out of reset,
the previous request has been taken by the pipeline, no line read is
waiting for its fourth word and no response is owed (see Clock domain
crossings). The last condition holds in normal operation as well as after
a bus reset. It falls after every edge that accepts a
request, so the slice holds at most one read and never accepts a request
while a read is unanswered. A miss can keep ``bus_req_ready`` at 0 for any
number of cycles.

Memory port
~~~~~~~~~~~

The memory port is the master side of the same protocol, on the root clock.
The slice offers a line read (``mem_req_write`` = 0, ``mem_req_burst`` = 1,
a 16-byte aligned address, ``mem_req_wdata`` and ``mem_req_wstrb`` at 0) to
fetch a line, and a writeback as four word writes (``mem_req_write`` = 1,
``mem_req_burst`` = 0, ``mem_req_wstrb`` = 1111) at increasing addresses.
It holds a request and its fields unchanged until the edge that accepts
it, and offers no request while a line read is outstanding, so at most one
read is outstanding. ``mem_rsp_valid`` is ignored while no line read is
outstanding.

The memory must apply a write before it answers any read accepted after it.
The slice relies on this rule to read back a line that it has just written
back.

The memory must also be reset by ``l2_rst_n``. While ``l2_rst_n`` is low it
drops every line read that it has accepted, and it must send no word of
such a read after it has accepted the slice's next line read. A word sent
before that is ignored, because no line read is outstanding. It keeps its
contents and every write that it has accepted. The reset is the only sign
of the cut, because no request is offered while a line read is
outstanding, and a word of the cut burst would otherwise be taken as the
next line read's data.

Organization
------------

A line is 16 bytes and the slice holds 256 sets of two ways.

=========  ============  ==========================================
Address    Name          Use
=========  ============  ==========================================
31 to 12   tag           compared with the tag array of each way
11 to 4    index         selects the set
3 to 2     word          selects the data bank
1 to 0     byte          selects the byte lanes of a write
=========  ============  ==========================================

Data bank ``b`` holds word ``b`` of every line, in one SRAM for each way,
addressed by the index. A line read or a fill reads or writes all four banks
in one cycle, and a word write touches one bank. Tag bank ``w`` holds the
tag of way ``w`` for every set in bits 19 to 0, and bits 31 to 20 are written
as 0. The tag arrays are written only by fills.

The state of each set is kept in registers, so a slice reset clears the
cache in one cycle and a write hit does not have to write its tag.

==============  =========  =========================================================
Register        Count      Content
==============  =========  =========================================================
valid[w][s]     2 x 256    way ``w`` of set ``s`` holds a line
dirty[w][s]     2 x 256    that line differs from memory
lru[s]          256        the way to replace next in set ``s``
==============  =========  =========================================================

A hit in way ``h`` sets ``lru`` to the other way, a write hit included. A
fill replaces way 0 if it is invalid, otherwise way 1 if that is invalid,
otherwise the way that ``lru`` names, and then sets ``lru`` to the other
way.

SRAMs
~~~~~

The kit offers the macros below. Each one has slow, typical and fast
Liberty, and sizes are taken from its LEF. Byte writes need the bit mask of
the ``_bm_`` macros.

==================================  ==========  ===========  ==========
Macro                               Width (um)  Height (um)  Area (mm²)
==================================  ==========  ===========  ==========
RM_IHPSG13_1P_64x64_c2_bm_bist      784.48      64.36        0.0505
RM_IHPSG13_1P_256x8_c3_bm_bist      236.80      74.10        0.0175
RM_IHPSG13_1P_256x16_c2_bm_bist     236.80      118.78       0.0281
RM_IHPSG13_1P_256x32_c2_bm_bist     416.64      118.78       0.0495
RM_IHPSG13_1P_256x48_c2_bm_bist     596.48      118.78       0.0708
RM_IHPSG13_1P_256x64_c2_bm_bist     784.48      118.78       0.0932
RM_IHPSG13_1P_512x8_c3_bm_bist      236.80      110.38       0.0261
RM_IHPSG13_1P_512x16_c2_bm_bist     236.80      191.34       0.0453
RM_IHPSG13_1P_512x32_c2_bm_bist     416.64      191.34       0.0797
RM_IHPSG13_1P_512x64_c2_bm_bist     784.48      191.34       0.1501
RM_IHPSG13_1P_1024x8_c2_bm_bist     146.88      336.46       0.0494
RM_IHPSG13_1P_1024x16_c2_bm_bist    236.80      336.46       0.0797
RM_IHPSG13_1P_1024x32_c2_bm_bist    416.64      336.46       0.1402
RM_IHPSG13_1P_1024x64_c2_bm_bist    784.48      336.46       0.2639
RM_IHPSG13_1P_2048x64_c2_bm_bist    784.48      626.70       0.4916
RM_IHPSG13_1P_4096x8_c3_bm_bist     236.80      618.30       0.1464
RM_IHPSG13_1P_4096x16_c3_bm_bist    416.64      618.30       0.2576
RM_IHPSG13_1P_8192x32_c4            1520.16     618.30       0.9399
RM_IHPSG13_2P_64x22_c2              526.03      74.87        0.0394
RM_IHPSG13_2P_64x32_c2              702.83      74.87        0.0526
RM_IHPSG13_2P_256x8_c2_bm_bist      278.51      136.97       0.0381
RM_IHPSG13_2P_256x16_c2_bm_bist     419.95      136.97       0.0575
RM_IHPSG13_2P_256x32_c2_bm_bist     702.83      136.97       0.0963
RM_IHPSG13_2P_512x8_c2_bm_bist      261.17      219.77       0.0574
RM_IHPSG13_2P_512x16_c2_bm_bist     402.61      219.77       0.0885
RM_IHPSG13_2P_512x32_c2_bm_bist     685.49      219.77       0.1507
RM_IHPSG13_2P_1024x16_c2_bm_bist    402.61      385.37       0.1552
RM_IHPSG13_2P_1024x32_c2_bm_bist    685.49      385.37       0.2642
==================================  ==========  ===========  ==========

The slice uses ten RM_IHPSG13_1P_256x32_c2_bm_bist, 0.495 mm² in all. One
macro per bank and way gives 256 sets, and a 20-bit tag fits the same
macro. A deeper macro would add area and no logic for the tool to work on.
Every macro has ``A_DLY`` tied to 1 and ``A_BIST_EN`` and the other BIST
inputs tied to 0. A read drives ``A_MEN`` and ``A_REN``, a write drives
``A_MEN`` and ``A_WEN`` with ``A_REN`` at 0, so ``A_DOUT`` keeps the last
read until the next one.

==========================================  ==================================
Instance path                               Array
==========================================  ==================================
``u_arrays.g_bank[b].u_data_way0``          data word ``b`` of way 0
``u_arrays.g_bank[b].u_data_way1``          data word ``b`` of way 1
``u_arrays.g_tag[w].u_tag``                 tags of way ``w``
==========================================  ==================================

Here ``b`` runs from 0 to 3 and ``w`` from 0 to 1.

Pipeline
--------

Every cache operation passes three stages on the root clock, one cycle
each. There are three kinds of operation: a line read and a word write from
the upstream port, and a fill, which writes a line that memory has returned
for the oldest miss.

=====  ===================================================  ================================================================
Stage  Uses                                                 Updates
=====  ===================================================  ================================================================
A      the issue rules below, the hand-off register or      SRAM reads of both tag banks for every operation, and of all
       the head of the miss queue                           data banks of both ways for a line read or a fill
T      the SRAM outputs, ``valid``, ``dirty`` and ``lru``   ``valid``, ``dirty``, ``lru``, the miss queue, the writeback
       of the set, the miss queue, the refill buffer        buffer, the response buffer, all at the end of T
W      the register from T                                  the data SRAMs and the tag SRAM, for a write hit or a fill
=====  ===================================================  ================================================================

Stage A issues at most one operation a cycle. After it issues a word write
or a fill, it issues nothing for two cycles. In any other cycle it issues
the first of these that is allowed:

1. A fill, when the refill buffer holds the whole line for the head of the
   miss queue and the writeback buffer has a free entry. The check must not
   depend on the victim, because a line read that hits in T in the same
   cycle moves ``lru``, and a victim that looks clean in A can then be
   dirty in T.
2. The request in the hand-off register, when the miss queue has a free
   entry and ``bus_phase`` is 1 (see Clock domain crossings).

These are the only stalls. Stages T and W never stall, and the pipeline has
no forwarding path. The two idle cycles after a write or a fill keep every
SRAM write in W apart from every SRAM read in A. They also mean that each
operation reads the arrays after every earlier write to them, and that no
operation is in T while a fill is in W. A read is followed by its response
before the next request, so no two operations that can allocate an entry
are in flight together, and the free-entry checks in A are exact.

Stage T compares the address with both tags. Way ``w`` hits when
``valid[w][s]`` is 1 and its tag equals address bits 31 to 12. It then does
exactly one of the following:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Action
   * - line read, hit in way ``h``
     - The line of way ``h`` goes to the response buffer, and ``lru[s]``
       is set to the other way.
   * - line read, miss, entry for the line
     - The entry's read flag is set. The read is answered by the fill.
   * - line read, miss, no entry
     - A new entry is allocated at the tail with the read flag set and no
       byte strobes.
   * - word write, hit in way ``h``
     - W writes the word into bank ``b``, way ``h``, with ``A_BM`` taken
       from the byte strobes. ``dirty[h][s]`` is set and ``lru[s]`` is set
       to the other way.
   * - word write, miss, entry for the line
     - The written bytes replace those of the entry, and their strobes are
       set.
   * - word write, miss, no entry
     - A new entry is allocated at the tail with the written bytes and their
       strobes.
   * - fill of the head entry
     - The victim way ``v`` is chosen. If ``valid[v][s]`` and
       ``dirty[v][s]`` are both 1, the tag and line of way ``v`` go to a
       free writeback entry. The new line is the refill buffer with every
       strobed byte of the entry in place of its own. W writes it into all
       four banks of way ``v`` and writes the tag into tag bank ``v``.
       ``valid[v][s]`` is set, ``dirty[v][s]`` is set if any strobe was
       set and cleared otherwise, and ``lru[s]`` is set to the other way.
       If the read flag is set, the new line also goes to the response
       buffer. The flag is read in T, not in A, because a line read can
       join the head entry in T in the cycle in which A issues its fill.
       The entry leaves the queue and the refill buffer is freed.

Miss queue and writeback buffer
-------------------------------

The miss queue is a FIFO of ``MISS_QUEUE_DEPTH`` entries. An entry holds a
line address (bits 31 to 4), 16 bytes of write data with a strobe for each
byte, and the read flag. Only the head entry has a line read on the memory
port. At most one entry holds a given line.

The writeback buffer is a FIFO of ``WRITEBACK_DEPTH`` entries. An entry
holds a line address and the 16 bytes of the evicted line. The oldest entry
is written back word by word, and it is freed when memory has accepted its
fourth word.

The memory port chooses its next request when no request is offered and no
line read is outstanding:

1. the line read of the head entry, if it has not been offered, the refill
   buffer is free and no writeback entry holds the same line;
2. otherwise the next word write of the oldest writeback entry.

The refill buffer takes the four words of the line read and is freed by the
fill.

Depths
~~~~~~

The slice takes at most one word write every four root cycles (one cycle
of issue and two idle cycles, and an issue only when ``bus_phase`` is 1).
With a memory latency of 20 root cycles (an assumed figure), a miss holds
the memory port for about 32 cycles: the request, the latency, four words,
the fill and a four-word writeback. A stream of word writes to new lines
then adds an entry every 4 cycles and removes one every 32, so
``MISS_QUEUE_DEPTH`` = 8 takes about nine such writes before
``bus_req_ready`` is held at 0. That covers two drains of the core's
four-entry store buffer to new lines.

A fill creates at most one writeback, and line reads go ahead of
writebacks, so writebacks pile up only while misses stream. With
``WRITEBACK_DEPTH`` = 2, the second fill of such a stream can proceed while
the first writeback waits, and a third waits until the memory port has
written one back.

Ordering rules
--------------

The slice is seen from the upstream port as a memory that applies requests
in the order it accepts them. The rules below give that order wherever two
requests, or a request and the slice's own traffic, meet on one line or one
resource.

1. **Upstream order.** Requests are taken by stage A in the order they were
   accepted and take effect in stage T in that order. A line read returns,
   for each byte, the value of the last write to it accepted before the
   read, or the memory's value if there was none.
2. **Two requests to one line.** While a line has a miss queue entry, every
   word write to it merges into that entry, a later write replacing the
   bytes of an earlier one, and a line read sets the read flag. The fill
   answers the read with the merged line. No second entry is made.
3. **Hit under miss.** A request that hits is served in T while misses to
   other lines wait in the miss queue. A hit never waits for a write miss
   to another line, except through a full miss queue (rule 8). The upstream
   port accepts no request while a line read waits for its fourth word, so
   a hit behind a read miss waits for that miss to be filled.
4. **A hit to a line being filled.** The fill removes its entry and sets
   ``valid`` at the end of T and writes the arrays in W, and stage A issues
   nothing in those two cycles. A request to that line therefore either
   reaches T before the fill and joins the entry, or reaches T after W and
   hits the complete line.
5. **Eviction.** The victim is chosen at the fill, not at the miss. A dirty
   victim goes to the writeback buffer in the fill's T stage, and a clean
   victim is dropped. A line is never valid in the cache while it has a
   miss queue entry or a writeback entry.
6. **A miss to a line in the writeback buffer.** The miss allocates an entry
   as usual. Its line read is not offered until the writeback entry for that
   line has had its fourth word accepted, and the memory's write-before-read
   rule then returns the written-back data. A miss never takes data from the
   writeback buffer. Because the read waits, a line has at most one
   writeback entry.
7. **Writeback and refill on the memory port.** One request is offered at a
   time. The head entry's line read goes ahead of every writeback entry
   whose line differs (rule 6 otherwise), and writeback entries drain
   oldest first, words 0 to 3 in order. Misses are filled in the order they
   were allocated.
8. **Queue full.** While the miss queue is full, a request stays in the
   hand-off register and ``bus_req_ready`` stays 0, even if the request
   would hit. While the writeback buffer is full, a fill waits in the
   refill buffer. Neither can deadlock: the memory port is then free for
   line reads or writebacks, each fill frees a miss queue entry, and each
   writeback frees a writeback entry.
9. **Fills first.** When a fill and a request can both issue, the fill goes
   first. Fills cannot starve requests, since each one removes an entry.

Parameters
----------

==========================  =======  ==================================================
Parameter                   Value    Meaning
==========================  =======  ==================================================
``MISS_QUEUE_DEPTH``        8        miss queue entries, a power of two from 2 to 8
``WRITEBACK_DEPTH``         2        writeback buffer entries, 1 to 4
==========================  =======  ==================================================

The geometry follows from the macro and is fixed in local parameters:
``WAYS`` = 2, ``BANKS`` = 4, ``SETS`` = 256 and ``TAG_BITS`` = 20.

Module hierarchy
----------------

The instance names below are fixed. Generate blocks add their names to the
path (``g_bank[0]``), and the brackets are part of the instance name.

================  ==================  =========================================================
Instance          Module              Contents
================  ==================  =========================================================
``u_clocks``      l2_clocks           root mux, bus clock divider, reset synchronizers
``u_port``        l2_port             upstream port, hand-off register, response buffer
``u_pipeline``    l2_pipeline         stages A, T and W, set state registers, issue rules
``u_miss``        l2_miss_queue       miss queue
``u_writeback``   l2_writeback        writeback buffer
``u_memory``      l2_memory_port      memory port and refill buffer
``u_arrays``      l2_arrays           SRAMs and bank clock gates
================  ==================  =========================================================

Clocks
------

===========  ==============================================  ==========================
Clock        Source                                          Period
===========  ==============================================  ==========================
l2_clk       input port                                      P
test_clk     input port, through the root mux in test mode   P (at-speed test)
bus_clk      divide-by-two of the root clock                 2P
===========  ==============================================  ==========================

The clock cells repeat the core's, with the same instance names, so the
core's clock definitions carry over with the port names changed.

====================================  ===============  =================================================
Instance path                         Cell             Function
====================================  ===============  =================================================
``u_clocks.u_root_mux``               sg13g2_mux2_2    root mux (A0 = l2_clk, A1 = test_clk, S = test_mode)
``u_clocks.u_bus_root_buf``           sg13g2_buf_4     bus clock root, the generated clock's pin is X
``u_clocks.u_bus_port_buf``           sg13g2_buf_4     drives the ``bus_clk`` port
====================================  ===============  =================================================

The divider register is ``u_clocks.bus_divider``. Define the generated bus
clock on ``u_clocks.u_bus_root_buf/X`` with the root mux output as its
master, and a second generated clock on the ``bus_clk`` port for the
upstream port's budgets. The upstream port gives the device outside 30% of
the bus period for setup on inputs and outputs, and the device holds its
outputs for 10% of the bus period. The memory port has the same shares of
P, against the root clock at ``l2_clk`` (``test_clk`` in test mode).

P is chosen once, so that the routed baseline's slow-corner setup WNS lies
between 5% and 10% of P, and then frozen. It is frozen at 9.35 ns after
two attempts on the second floorplan ("Flow and period" below). Stage T carries the critical path, from a tag SRAM through
the tag compare to the way multiplexer, the miss queue and the set state.

Every clock gate is a sg13g2_slgcp_1 with ``SCE`` tied to ``test_mode``.
Its ``GATE`` is the enable of the group or-ed with the reset that clears
the group, as on the core. For the hand-off register that is the slice
reset, because a bus reset must leave an accepted request in place. A bank
gate drives the clock pins of that bank's SRAMs and nothing else.

====================================  ======  ==================================================
Instance path                         Domain  Gated group, enabled when
====================================  ======  ==================================================
``u_arrays.g_bank[b].u_gate``         slice   data bank ``b``, when A reads it or W writes it
``u_arrays.g_tag[w].u_gate``          slice   tag bank ``w``, when A issues or W writes it
``u_miss.g_entry[i].u_gate``          slice   miss queue entry ``i``, on allocation and merge
``u_writeback.g_entry[i].u_gate``     slice   writeback entry ``i``, when T loads it
``u_memory.u_gate_refill``            slice   refill buffer, on each response word
``u_memory.u_gate_request``           slice   memory request register, when a request is chosen
``u_port.u_gate_response``            slice   response buffer, when T loads it
``u_port.u_gate_request``             bus     hand-off register, on each accepted request
====================================  ======  ==================================================

With the default depths the slice has 20 clock gates. The stage registers
and the set state registers are not gated.

Modes
-----

=======  =========  ======================================================
Mode     test_mode  Clocks
=======  =========  ======================================================
func     0          root clock from ``l2_clk``, clock gates follow their enables
test     1          root clock from ``test_clk``, every clock gate is open
=======  =========  ======================================================

``test_mode`` is static. Change it only while ``l2_rst_n`` is asserted. In
test mode every gated register loads on every cycle, so the slice serves no
requests. Only the clocks and resets are defined in this mode: ``bus_clk``
divides ``test_clk`` by two, and both resets act as in the func mode.

Resets
------

Each domain has its own reset, asserted asynchronously and released through
a two-flop synchronizer in ``u_clocks``. Bit 0 of a synchronizer register is
its first stage and bit 1 its second, whose output is the reset of the
domain. Through combinational logic, the reset ports reach the reset pins of
these four stages and nothing else. Every other register with an
asynchronous reset is reset by a second stage. The slice domain holds the
pipeline, the set state, the miss queue, the writeback buffer and the memory
port. The bus domain holds the upstream port.

=============================  ==========  ==============================  ==================================================
Synchronizer                   Clock       Asserted by                     Resets
=============================  ==========  ==============================  ==================================================
``u_clocks.slice_reset_sync``  root clock  ``l2_rst_n``                    the slice domain, and the hand-off register,
                                                                           request toggle and done toggle of the upstream port
``u_clocks.bus_reset_sync``    bus clock   ``l2_rst_n``, ``bus_rst_n``     every other register with a reset in the bus domain
=============================  ==========  ==============================  ==================================================

The three upstream-port registers that only the slice reset clears are
clocked by the bus clock. They keep an accepted request through a bus reset,
and their release is a crossing from the slice domain (see Clock domain
crossings). ``tests/flow/reset_structure.sh`` checks this table on the RTL,
as it does for the core.

Slice reset
~~~~~~~~~~~

A slice reset (``l2_rst_n`` low) resets the whole block, the bus domain
included.

- ``bus_req_ready``, ``bus_rsp_valid`` and ``mem_req_valid`` fall as soon
  as ``l2_rst_n`` is asserted.
- Every ``valid``, ``dirty`` and ``lru`` register is cleared, so the cache
  is empty. The miss queue, the writeback buffer, the hand-off register and
  the response buffer are emptied. Dirty lines, merged writes and
  writebacks that memory has not accepted are lost. A slice reset is not a
  flush.
- A line read outstanding on the memory port is abandoned, and the memory,
  which is reset with the slice, drops the rest of its burst (see Memory
  port).
- A line read accepted on the upstream port whose fourth word has not been
  sent is never answered. The device must therefore reset its bus port
  whenever ``l2_rst_n`` is low, and it can offer the read again after the
  reset. Assert that reset asynchronously, because ``bus_clk`` stops while
  the slice domain is in reset. A directly connected core meets this rule
  through the shared reset.
- No request and no response word is accepted on either port at an edge at
  which the slice domain is in reset.

The slice domain leaves reset on the second rising edge of the root clock
at which ``l2_rst_n`` is high. The bus clock divider is held while the
slice domain is in reset, so ``bus_clk`` stays low. It rises for the first
time on the next root edge, and its rising edges then fall on every second
root edge. The bus domain leaves reset on the second rising edge of
``bus_clk`` at which both resets are released. Call that edge E2. The bus
logic acts from the following edge E3 on, so ``bus_req_ready`` rises after
E3 and a request held from the first cycle after the reset is accepted at
E4. The pipeline and the memory port may act from the first root edge after
the slice domain leaves reset, and ``mem_req_valid`` rises only for a miss
or a writeback.

Bus reset
~~~~~~~~~

A bus reset alone (``bus_rst_n`` low while ``l2_rst_n`` is high) resets the
upstream port and leaves the slice domain and ``bus_clk`` running.

- ``bus_req_ready`` and ``bus_rsp_valid`` fall as soon as ``bus_rst_n`` is
  asserted and stay 0 until the bus domain has left reset.
- No request and no response word is accepted or sent at an edge at which
  the bus domain is in reset.
- The slice domain keeps all of its state and goes on with its work. The
  memory port finishes its line reads and writebacks, and the miss queue is
  filled as usual.
- A write accepted before the reset is applied, including one still in the
  hand-off register, which only the slice reset clears.
- A line read accepted before the reset whose fourth word had not been sent
  is abandoned. Its words that were not sent are never sent. The slice
  domain still completes it, hit or miss, and the bus domain discards its
  response.
- After E3, ``bus_req_ready`` stays 0 until the abandoned read has been
  discarded and the hand-off register has been taken, so the first response
  after the reset always belongs to a read accepted after it. If neither is
  pending, ``bus_req_ready`` rises after E3.

The core re-offers a cut line read whole after its own bus reset, so the two
rules match when the core and the slice share the bus reset. A reset
assertion that coincides with a rising edge of ``bus_clk`` leaves it open
whether that edge completed a handshake, so a testbench should change
``bus_rst_n`` away from that edge. In simulation, drive both resets from
high to low after time zero. In a simulator that starts registers at random,
first run the root clock for ten cycles with ``l2_rst_n`` and ``bus_rst_n``
high. Otherwise a reset synchronizer that starts low gives its output no
edge, and the bus domain, whose clock is held low during a slice reset,
keeps its random state.

Clock domain crossings
----------------------

Every crossing between the slice and bus domains is a synchronous path on
one root, timed at P. None needs a synchronizer, a false path or a
multicycle path. As on the core, a slice-domain register ``bus_phase`` is 1
in the root cycles that end on a falling bus clock edge. Every slice-domain
register that the bus domain reads changes only at the end of such a
cycle, half a bus cycle before the bus domain samples it, which keeps
zero-delay simulation free of races. The response buffer is the exception.
It is loaded at the end of T, which can fall on a rising bus clock edge,
but the bus domain reads it only after the response toggle has flipped,
and the buffer then holds until the done toggle returns.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Signal
     - From, to
     - Rule
   * - hand-off register and request toggle
     - bus, slice
     - loaded at the accepting edge, held until the take toggle returns,
       reset by the slice reset only
   * - take toggle
     - slice, bus
     - flips when stage A issues the request
   * - response owed
     - slice, bus
     - set when A issues a line read, on the same edge as the take toggle
       flips, cleared at the end of the first ``bus_phase`` cycle after the
       done toggle returns
   * - response buffer and response toggle
     - slice, bus
     - the buffer is loaded at the end of T, the toggle flips at the end of
       the next ``bus_phase`` cycle, and both hold until the done toggle
       returns
   * - done toggle
     - bus, slice
     - flips once per response, after its fourth word or when it is
       discarded, reset by the slice reset only
   * - slice reset to the bus domain
     - slice, bus
     - asynchronous assertion, release timed as recovery and removal

The bus domain keeps a flag that is set when it accepts a line read and
cleared by the bus reset. A response that arrives while the flag is clear
is discarded by flipping the done toggle without sending a word.

Response owed and the take toggle must change on the same edge. If the
take toggle flipped first, the bus domain could see the hand-off register
taken with no response owed after a bus reset, and accept a request while
an abandoned read is still pending.

Floorplan
---------

The slice's ten SRAMs stand in edge rows at the top and bottom of the core
and in second rows inside them, with rows in front of every pin edge (see
the pin edge rule and the rows at every pin edge in the floorplan and flow
of the core blocks). Way 0 stands at the top and way 1 at the bottom, and
the tag banks take the middle columns, which face the logic directly.

=========  ===================================================================
Row        Macros, left to right
=========  ===================================================================
top        ``g_bank[0].u_data_way0``, ``g_tag[0].u_tag``, ``g_bank[1].u_data_way0``
top2       ``g_bank[2].u_data_way0``, (empty), ``g_bank[3].u_data_way0``
bottom2    ``g_bank[2].u_data_way1``, (empty), ``g_bank[3].u_data_way1``
bottom     ``g_bank[0].u_data_way1``, ``g_tag[1].u_tag``, ``g_bank[1].u_data_way1``
=========  ===================================================================

The three columns span 1269.92 um, so the core is 1300.32 um wide (2709
sites), as the full core is. With halos of 40 um, an edge row and its halo
block a band 158.78 um deep across the whole width, 206,465 um². Each
second-row macro with its halos blocks 471.84 um by 198.78 um, 93,792 um²,
and stands 123.14 um below its edge row, so 40 um of rows lie between the
two halos. The blocked area is therefore 2 x (206,465 + 2 x 93,792) =
788,100 um², as in the first floorplan, whose second rows stood only two
halos inside.

The routed base run of the first floorplan held 421,300 um² of standard
cells. At 65% utilization that needs 648,200 um² of rows, so the core must
be (648,200 + 788,100) / 1300.32 = 1104.6 um high. The rows cut at the
halos end on whole sites and rows, which cost the first floorplan 2% of its
row area, so the core is 1111.32 um high (294 rows of 3.78 um), where the
same cells would fill 65.4% of the rows. The central band is then 307.7 um
deep between the second rows' halos. The die adds 17.76 um at the sides and
18.90 um at the top and bottom for the supply rings.

=============  ======================
Figure         l2
=============  ======================
die (um)       1335.84 x 1149.12
core (um)      1300.32 x 1111.32
SRAM area      0.495 mm²
blocked area   0.788 mm²
=============  ======================

The first floorplan of the slice stood its second rows 80 um inside the
edge rows, so the outer SRAMs of each edge row faced a channel that the
halos closed. Its routed baseline failed signoff's electrical check at the
data SRAMs (66 slew pins at ``A_BM`` and one tag SRAM clock pin, 71
capacitance pins at ``A_DOUT``), and the pin edge check finds faults in it
like those of the first release's core. Its records are kept under
``runs/l2/first_floorplan``. A trial with the second rows in a centre
island, which the floorplan guide describes, is kept under
``runs/l2/centre_island``.

The SRAM rows cover the top and bottom edges, so the 216 ports are placed
on the left and right edges only, each next to its logic. Each edge offers
about 2,600 Metal3 tracks. The power grid is the core's, with the macro
grid over every SRAM.

Cell estimate
-------------

The estimate counts a register as one cell and a 2-to-1 multiplexer as 1.5
cells a bit. A wider multiplexer costs about one cell for each input and
bit, and an n-bit equality compare 1.3n cells. A register behind a clock
gate needs no load multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Registers
     - Other cells
     - Total
   * - set state: ``valid`` and ``dirty`` of both ways and ``lru``, 256
       sets (write enables 1,920, set decoder 290, five 256-to-1 read
       multiplexers 1,280)
     - 1,280
     - 3,490
     - 4,770
   * - miss queue, 8 entries of 174 bits (byte merge 1,840, line compares
       290, 8-to-1 head multiplexer 1,384, pointers 66)
     - 1,392
     - 3,580
     - 4,972
   * - writeback buffer, 2 entries of 157 bits and a word count (entry
       and word multiplexers 362, line compares 72, control 20)
     - 316
     - 454
     - 770
   * - refill buffer
     - 131
     - 20
     - 151
   * - stage registers, tag compares, way, merge and response
       multiplexers, SRAM address and write data multiplexers
     - 246
     - 1,047
     - 1,293
   * - response buffer
     - 128
     - 10
     - 138
   * - upstream port: hand-off register, response word register, word
       multiplexer
     - 107
     - 160
     - 267
   * - memory port: request register, source multiplexer, arbiter
     - 69
     - 110
     - 179
   * - clocks, resets, toggles and 20 clock gates
     - 10
     - 45
     - 55
   * - synthesized total
     - 3,679
     - 8,916
     - 12,595

On the core's routed baseline, the flow added 10,491 cells to the 18,600
of synthesis: 2,022 antenna diodes and about 1,440 tie and other cells,
which the ten SRAMs set, 1,116 clock buffers and inverters (0.47 per
register), and 5,913 repair buffers (0.32 per synthesized cell). The slice
has ten macros of the same family, so it should get

12,595 + 2,022 + 1,440 + 0.47 x 3,679 + 0.32 x 12,595 = 21,800 placed cells.

Check this against synthesis before the floorplan is frozen. The block is
neither padded nor cut to meet the figure.

Synthesis of the RTL with the core's synthesis settings gives 19,462
cells: the ten SRAMs, 3,682 registers, the 20 clock gates and 15,750 other
cells, of which 1,544 are buffers. The registers match the estimate, but
the other cells are 1.77 times its 8,916, and the standard cells take
318,600 um² against the 263,000 um² that the estimate gives. The floorplan
is therefore derived from synthesis (see Floorplan). The floorplan stage
removes 1,542 buffers and adds 3,063 tie cells in place of the 1,440 tie
and other cells above, and the same growth then gives about 30,500 placed
cells (20,981 + 2,022 + 0.47 x 3,682 + 0.32 x 17,918).

Flow and period
---------------

The slice goes through the core's flow (see the floorplan and flow of the
core blocks) with ``flow/l2/config.mk``, which adds only the floorplan
above, the SRAM rows and one round of antenna repair at global route, as
on the full core. ``flow/l2/l2.sdc`` defines the clocks of section Clocks
in both modes and takes the mode from ``SIGNOFF_MODE``. The memory port is
timed against the root clock at its input port with the same shares of P
that the upstream port has of the bus period, and both resets are bounded
by P with no hold check. The SDC has no false or multicycle path inside a
clock. You run the slice from the repository's root::

    make tree BLOCK=l2 NUM_CORES=4                 # synthesis to the clock tree
    make flow BLOCK=l2 RUN=base NUM_CORES=4        # tree and baseline
    make l2-base                                   # the same, then the run record

P was chosen by the band rule on each floorplan, each attempt from
synthesis on, from the stage judge's figures (``judge/stage.sh``, slow-corner
setup WNS of the func mode at each stage) and the judge's routed figures on
signoff's netlist and parasitics.

=========  ======  ===========  ========  ============  ========  ==========
Floorplan  P       CTS          Post-CTS  Global route  Routed    Share of P
=========  ======  ===========  ========  ============  ========  ==========
first      9.4     −1.309       −0.487    −0.257        −0.305    3.2%
first      9.2     −1.484       −0.563    −0.388        −0.428    4.7%
first      9.0     −2.158       −0.897    −0.613        −0.608    6.8%
second     8.9     −1.765       −1.164    −1.147        −1.370    15.4%
second     9.35    −1.350       −0.790    −0.549        −0.550    5.9%
=========  ======  ===========  ========  ============  ========  ==========

Setup WNS is given in ns. On both floorplans the path that limits the
slice is stage T's tag read into the enable of a miss queue entry's clock
gate. The tree builder clocks the tag SRAM after the gate (about 1.25 ns on
the first floorplan, 1.45 ns on the second), and the SRAM's 5.7 ns access
time leaves the rest of the cycle for the compare. The stock repair
shortens that logic but cannot move the SRAM. On the first floorplan the
routed critical delay stayed near 9.7 ns and P = 9.0 ns was frozen (6.8%).

The second floorplan's first attempt took 8.9 ns from those records, where
a critical delay of 9.61 ns puts the middle of the band, but its routed
critical delay came out at 10.27 ns. The second attempt was chosen at the
first one's global route, whose critical delay of 10.05 ns puts the middle
of the band at 9.35 ns. At 9.35 ns the routed block reads −0.550 ns, 5.9%
of P, inside the band, so P = 9.35 ns is frozen (bus clock 18.7 ns). The
figures of every attempt are kept in ``runs/l2``.

Models
------

The ordering rules above and the pipeline's issue rules are checked in two
Murphi models before the RTL is written. Both run outside CI with rumur,
each within five minutes, and fields of idle entries are left undefined so
that states do not multiply. A model that runs longer is cut down, and this
section then says what it leaves out.

Both models work at a small size at which requests collide: one
requester on the upstream port, one set of two ways, four lines, a line of
two words, a miss queue of two entries and a writeback buffer of one. Three
lines would force an eviction, but they never fill the writeback buffer,
because the only line outside the ways is then the one being written back
and its miss waits for that writeback. One requester is enough, because
posted writes put several requests to one line in flight, and the slice's
own fills and writebacks meet them on the same line. A word write writes
one word, so a word stands for a byte lane with its strobe.

Data is modelled by freshness rather than by value. A word write that the
upstream port accepts marks every other copy of that word stale, in the
arrays, the queue entries, the refill and response buffers, the memory
request and the memory, and a read must return only current words. A new
write can never equal an old value by chance, so this is stronger than a
ghost copy of memory with a one-bit value.

The messages model (``l2_messages``) treats the upstream port, the
pipeline, the miss queue, the writeback buffer, the refill buffer, the
memory port and the memory as agents that exchange messages. Each pipeline
operation is one atomic step, and a line read response and a writeback are
sent word by word. It includes the bus reset alone at any point, with the
requester re-offering a cut read, and the slice reset at any point. A slice
reset also resets the requester's bus port and the memory, which drops a
cut burst, and the copies in memory become the current ones. A message that
the receiving agent's state does not expect is an error, for example a
memory word with no line read outstanding or from a burst that a slice
reset cut, a fill with no complete refill, or a response to a read accepted
before a bus reset. It checks four properties:

- **Data.** Every word that the slice would return is current, in every
  state, and so is every response word.
- **Order.** Memory accepts no line read while a writeback of the same line
  is unaccepted, and a line's writes reach memory in eviction order.
- **Ownership.** A line is held by at most one way, is never valid in the
  cache while it has a miss queue or writeback entry, and has at most one
  entry of each.
- **Deadlock.** From every state the slice can drain with no further
  requests or resets, and no state other than the drained one is stuck.
  The environment can close at any point, so that the drain is checked
  with the slice and memory alone.

The pipeline model (``l2_pipeline``) steps stages A, T and W cycle by
cycle, with ``bus_phase``, the tag and data SRAMs, the ``valid``,
``dirty`` and ``lru`` registers, the queue entries and the refill buffer.
It has only the stalls given under Pipeline and no forwarding. The
upstream requests and memory words arrive nondeterministically. It checks
the same data, ownership and deadlock properties, and also that no SRAM is
read and written in one cycle and that every operation in T sees the arrays
and registers that the sequential order of the operations before it gives.

Each counterexample that a model finds becomes a testbench case. Every
fault seeded into a model must be reported by it, and covers make sure that
the runs reach a line read joining an entry, a merged write, a full miss
queue, a dirty eviction, a fill that answers a read, a miss waiting for its
own writeback, a fill waiting for a free writeback entry, a bus reset
cutting a read and a discarded response.

The models leave out the following, which the testbench must cover:

- the cycle timing of the toggles between the bus and slice domains, which
  ``l2_messages`` treats as messages and ``l2_pipeline`` lets act earlier
  than the bus domain can;
- the E2 and E3 edges after a reset, a reset that coincides with a clock
  edge, the test mode and the clock gates;
- resets in ``l2_pipeline``;
- more than one set, address decode and byte lanes within a word;
- fairness, since the drain property says only that the drained state can
  be reached from every state.

At a writeback depth of two, ``l2_messages`` checks safety and stuck states
only, because its drain check would run past five minutes.

Model findings
--------------

Both models pass every check, and every seeded fault is reported.

====================================  ==========  ========
Check                                 States      Time (s)
====================================  ==========  ========
``l2_messages``                       4,675,010   139
``l2_pipeline``                       981,550     198
``l2_messages``, writeback depth 2    8,168,226   88
====================================  ==========  ========

No ordering rule failed at these sizes. Every line read returns the last
accepted write, a line is held in at most one place, memory never answers
a line read ahead of that line's writeback, and every state drains. The
findings below changed the rules or their wording, and each names the
``l2_tb`` run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Finding
     - Rule and testbench run
   * - A fill must read the head entry's read flag in T. A line read can
       join the head entry in T in the cycle in which A issues that
       entry's fill, and a fill that takes the flag in A loses the read.
       The strobes and data cannot change in that cycle, because a word
       write is followed by two idle cycles.
     - Pipeline, fill of the head entry. ``dt1_read_joins_fill``
   * - The fill's check for a free writeback entry in A must not depend
       on the victim. A line read that hits in T in the same cycle moves
       ``lru``.
     - Pipeline, issue rule 1. ``dt2_hit_moves_lru``,
       ``dt9_fill_waits_writeback``
   * - The memory must send no word of a burst cut by a slice reset after
       it has accepted the slice's next line read. The slice cannot tell
       such a word from the first word of the new line.
     - Memory port. ``dt3_reset_in_burst``, ``slice_reset_cut_burst``
   * - ``bus_req_ready`` waits for response owed to be 0 in normal
       operation as well as after a bus reset, and response owed and the
       take toggle change on the same edge.
     - Upstream port, Clock domain crossings. ``dt4_bus_reset_owed``,
       ``dt8_cut_read_discarded``
   * - A fill on a full writeback buffer needs four lines in one set.
     - Models, Verification. ``dt9_fill_waits_writeback``
   * - Fills first (ordering rule 9) is a policy, not a condition of
       ordering. Both models pass with requests ahead of fills.
     - Rule 9 kept.
   * - The memory port's condition that the head entry's line read has not
       been offered follows from the others (no request offered, no line
       read outstanding, refill buffer free).
     - Memory port, kept as written.
   * - With one read outstanding, a read's entry is always the youngest
       when its fill answers it, and a read never joins an entry while the
       miss queue is full. A read that joins an entry with another behind
       it needs a miss queue of three entries, which the models do not
       have.
     - Covered by the random runs at the default depths only.

The faults seeded into the models became the remaining directed runs:
``dt5_miss_to_writeback`` (a line read passing its line's writeback),
``dt6_writeback_drains`` (a writeback that waits for an empty miss queue),
``dt7_writes_merge`` (a fill that drops a merged write, a second entry for
one line), ``dt10_write_hit_then_fill`` (one or no idle cycle, a fill that
writes no tag) and ``dt11_full_queue_holds_hit`` (a request that ignores a
full miss queue).

Verification
------------

The testbench drives the upstream port with a reference model of memory, a
flat image that applies each write when it is accepted, and a memory on the
memory port with random latency, idle edges and stray response words while
no line read is outstanding. It checks every response word against the
image. The slice writes back whole lines at eviction, so the value of a
memory write is checked against the values that the image held for that
word, and it must be no older than the value that memory already holds. Its
traffic keeps to few lines of few sets so that requests collide.

The testbench has two tops, which include the same bench and tests:

================  =====================  ==========================================
Top               Depths                 Sees
================  =====================  ==========================================
``l2_tb``         8 and 2, the slice's   the ports only, and is the top that signoff
                  own                    runs
``l2_inside_tb``  8 and 2, or 2 and 1    the ports and the slice's own signals
================  =====================  ==========================================

Run every case with ``tb/l2/run.sh``. It builds ``l2_inside_tb`` at both
pairs of depths, elaborates ``l2_tb``, and runs each case at the first
clock's period in ``designs/l2.json``, as signoff does. It prints one line a
run and the pass and fail counts, and exits non-zero on any failure. A case
that passes in ``l2_inside_tb`` at depths 8 and 2 also passes in ``l2_tb``,
because the inside view adds checks and changes no stimulus.

The memory and the requester's bus port are reset with the slice, as the
section Slice reset requires. At every slice reset the testbench reloads
the image from the memory's contents, because the reset loses dirty lines,
merged writes and writebacks that memory has not accepted. A writeback cut
after some of its words leaves a line in memory that is partly old and
partly new, and the reload takes that line in as well. A bus reset alone
leaves the image as it is. The testbench covers:

- each ordering rule above, with both queues full;
- the slice reset alone and the bus reset alone, each in mid-traffic:
  during a response, with a read miss pending, during a line read and
  during a writeback on the memory port;
- a slice reset one root cycle after memory accepts a line read, with a
  memory latency of 20 root cycles, so that the cut burst would overlap
  the next line read;
- a request offered in the first cycle after each reset ends;
- a slice reset in stage A, T or W of a write hit, and just after W;
- a write hit of every byte lane in both ways, and replacement by ``lru``
  after a fill and after a hit;
- the test mode, for clocks, resets and open clock gates.

In the test mode the bench judges no data, with one exception that shows
an open gate at the ports. The refill buffer loads on every edge, so a fill
also takes words that memory drove while ``mem_rsp_valid`` was 0. The
bench drives such words with 0xBAD0 in their upper half. It reads line 0
twice, and the second read, a hit, must return at least one of those words.
Only line 0 is used, because the hand-off register also loads on every bus
edge and then holds the idle address 0.

Covers at the ports
~~~~~~~~~~~~~~~~~~~

The bench judges a cover at the ports wherever they show it. A memory word
write shows a dirty eviction, a line read of the outstanding read's line
shows a read answered by a fill, and a request accepted after a bus reset
that cut a read shows a discarded response. A full queue is proven from
spans of root edges in which an entry must exist:

- a miss queue entry from the acceptance of the request after the last one
  to its line, or from its line read if that is earlier, until the edge
  that takes its line's last word;
- a writeback entry from its first word's offer, or from the line read
  after the last line read into its set that was complete before that
  offer if that is earlier, until its fourth word is accepted.

Where as many spans overlap as the queue has entries, the queue is full,
and a line completed while the writeback buffer is full waits for its fill.

Inside view
~~~~~~~~~~~

``l2_inside_tb`` adds what the ports cannot show:

- no SRAM is read and written in one cycle;
- no SRAM is enabled while the slice domain is in reset;
- the data SRAMs are read only in stage A of a line read or a fill;
- the response buffer holds from the response toggle's flip until the done
  toggle returns;
- nothing issues in the two cycles after a write or a fill;
- every clock gate passes each clock edge in the test mode;
- the covers of a read joining an entry and a merged write
  (``dt7_writes_merge``), a fill in A with a read of its line in T
  (``dt1_read_joins_fill``), a miss waiting for its own writeback
  (``dt5_miss_to_writeback``), a fill waiting for a free writeback entry
  (``dt2_hit_moves_lru`` and ``dt9_fill_waits_writeback``) and a response
  loaded in either bus phase (``response_both_edges``);
- every full queue that the ports claim is full in the slice at that edge,
  and no port cover counts more events than the slice shows.

The ports still see what most of these faults do. A response buffer that
changes returns a wrong word, and a fill that issues in a write's W cycle
reads the write's set, which ``dt10_write_hit_then_fill`` turns into a wrong
writeback by filling another set over a dirty victim. An extra data SRAM
read and an SRAM write under reset change no port (see Mutants).

What signoff runs
~~~~~~~~~~~~~~~~~

``signoff/l2.toml`` names ``designs/l2.json``, whose bench is ``l2_tb``
with the eleven runs listed under Runs, and it adds no other bench. Its
bench, coverage, mutant and gate-level checks all run that top and nothing
else. CI runs signoff's design and bench checks, and the others run outside
CI. The mutant and gate-level checks also build the slice as flat
Verilog, so a top that reads the slice's signals cannot be built there.
Signoff therefore never runs the following, which ``tb/l2/run.sh`` runs in
CI:

- every check and cover of the inside view above;
- every run at the depths of 2 and 1, among them ``dt2_hit_moves_lru``
  and ``dt9_fill_waits_writeback``, which run only there;
- ``response_both_edges`` at seeds 10 and 11;
- the two runs that must fail, and the faults that ``tb/l2/faults.sh``
  plants.

Runs
~~~~

Signoff takes at most twelve runs, so three runs take the directed cases in
turn, each case after a slice reset and so from an empty cache:

===================  ==========================================================
Run                  Cases
===================  ==========================================================
``directed_models``  ``dt1_read_joins_fill``, both ``dt3_reset_in_burst``
                     cases, ``dt4_bus_reset_owed``, ``dt5_miss_to_writeback``,
                     ``dt6_writeback_drains``, ``dt7_writes_merge``,
                     ``dt8_cut_read_discarded``, ``dt10_write_hit_then_fill``
                     and ``dt11_full_queue_holds_hit``
``directed_resets``  ``slice_reset_cut_burst``, ``slice_reset_read_pending``,
                     ``slice_reset_mid_response``, ``slice_reset_bus_phase``,
                     ``slice_reset_dirty_lost``,
                     ``slice_reset_cut_writeback`` and
                     ``slice_reset_write_hit``
``directed_port``    ``hit_behind_read_miss``, ``hit_under_write_miss``,
                     ``response_both_edges``, ``memory_fields``,
                     ``byte_lanes`` and ``lru_order``
===================  ==========================================================

The other signoff runs are the random traffic runs, each reset alone and
the test mode. ``tb/l2/run.sh`` runs these, the three groups and every case
on its own.

The testbench also runs with ``MISS_QUEUE_DEPTH`` = 2 and
``WRITEBACK_DEPTH`` = 1, the models' sizes, to reach both full conditions
often. Its traffic must then include four lines of one set, because three
lines never fill the writeback buffer. ``dt2_hit_moves_lru`` and
``dt9_fill_waits_writeback`` fill the writeback buffer and run at these
depths only.

Two runs must fail, so that the checks are seen to act:
``slice_reset_cut_burst`` with a memory that keeps its cut burst, and
``memory_fields`` with a line read whose strobes the memory model sees as
1111. ``tb/l2/faults.sh`` plants eleven faults, each in its own copy of the
RTL: one for each fault seeded into the models that the RTL can carry, and
the three mutants below. It passes only if the named run fails for each
one, and if the lint catches an unused signal planted in a further copy.

Mutants
~~~~~~~

Signoff's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the eleven runs of ``l2_tb`` on each. It runs
outside CI in about two minutes::

    signoff run signoff/l2.toml --only mutants -j 3

Three mutants of the draw outlived the bench. The test mode's refill check
above now catches the first. The other two change no port, so only the
inside view catches them, and they stay survivors of signoff's draw.

======  ===========================================  ==============  ==============================================
Number  Mutant                                       At the ports    Caught by
======  ===========================================  ==============  ==============================================
7       ``SCE`` of ``u_memory.u_gate_refill`` stuck  in test mode    ``test_mode`` in both tops, and the inside
        at 0                                                         view's open-gate check
22      ``!request_write`` stuck at 0 in             never           the inside view's data-read check, in every
        ``data_read``, so a word write also reads                    run with a word write
        the data SRAMs
95      ``w_write`` never reset                      never           the inside view's reset check, in
                                                                     ``slice_reset_write_hit``
======  ===========================================  ==============  ==============================================

=================================  ========  ========  =====
Draw                               Before    After     Bar
=================================  ========  ========  =====
all modules                        28 of 30  29 of 30  26
control logic                      19 of 20  19 of 20  14
=================================  ========  ========  =====

Mutant 22 changes only the data SRAMs' ``A_DOUT`` after a word write's
stage A. In the func mode ``A_DOUT`` is used only in stage T of a line read
or a fill, and each of these has read the SRAMs again in its own stage A. A
word write takes its data from its own stage registers. In the test mode
the response buffer and the writeback entries load ``A_DOUT`` on every
edge, but the data of that mode is not specified. Even there a response
cannot show the extra read, because the upstream port accepts nothing while
a read is unanswered, so no word write issues between a read and its last
response word.

Mutant 95 lets a write hit that is in W when ``l2_rst_n`` falls reach its
SRAM on the next edge, while the slice domain is in reset. The reset clears
``valid`` and ``dirty``, so the word lands in an invalid line. That line is
never read or written back, because the next use of its way and set is a
fill, which writes all four banks and the tag.

Gate-level simulation
~~~~~~~~~~~~~~~~~~~~~

Signoff's gate-level check runs the eleven runs of ``l2_tb`` on the
synthesized netlist (``files.synth``, from the tree run) and on the final
netlist of a routed run, each from three random starts and from all ones.
It has not been run on the slice. Once the routed baseline exists, run it
from the repository's root::

    nice -n 19 signoff run signoff/l2.toml -D run=base --only gatesim \
      --out build/signoff/l2-base-gatesim -j 3

The checks of the inside view do not run there. The bench passes from
random starts and from all ones in RTL simulation, with ``INIT_SEED`` set
for ``tb/l2/run.sh`` and in the mutant check's own runs.
