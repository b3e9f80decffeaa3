Core test block
===============

The core is an in-order 32-bit integer processor with a five-stage pipeline,
two-way set-associative instruction and data caches, a branch target buffer
and a bus interface that runs on a divide-by-two bus clock. It gives the skew
tool a block with SRAM and clock-gate endpoints in two clock domains and two
modes. The same RTL builds two tops: ``core`` at full size and
``core_small``, a reduced configuration for continuous integration. Both have
the ports below.

Ports
-----

Every bus port is timed on ``bus_clk`` as it leaves the block: outputs change
after a rising edge of ``bus_clk`` and inputs are sampled on a rising edge.

==================  =====  =====  ==================================================================
Port                Dir    Width  Function
==================  =====  =====  ==================================================================
core_clk            in     1      core clock, period P
test_clk            in     1      test clock, selected at the root mux when test_mode is 1
test_mode           in     1      1 selects test_clk and opens every clock gate (static)
core_rst_n          in     1      core reset, asserted low asynchronously, released through a synchronizer
bus_rst_n           in     1      bus-domain reset, asserted low asynchronously, released through a synchronizer
bus_clk             out    1      the divide-by-two bus clock, forwarded
bus_req_valid       out    1      a request is offered
bus_req_ready       in     1      the request is accepted on an edge where both are 1
bus_req_write       out    1      1 for a write, 0 for a read
bus_req_burst       out    1      1 for a four-word line read, first word at the aligned address
bus_req_addr        out    32     byte address
bus_req_wdata       out    32     write data
bus_req_wstrb       out    4      byte enables of a write
bus_rsp_valid       in     1      one read data word is delivered
bus_rsp_rdata       in     32     read data
==================  =====  =====  ==================================================================

Writes are posted and get no response. Read responses come back in order,
one word per ``bus_rsp_valid`` edge, and at most one read is outstanding.

Bus protocol
------------

The core is the only master on the bus. It offers a request by raising
``bus_req_valid`` after a rising edge of ``bus_clk`` and holds the request and
all of its fields unchanged until an edge at which ``bus_req_ready`` is also 1.
That edge accepts the request. The core never withdraws a request, except when
the bus domain is reset (see Resets).

There are two kinds of request:

==========  =====  =====  ============================================================
Kind        write  burst  Fields
==========  =====  =====  ============================================================
line read   0      1      ``bus_req_addr`` is 16-byte aligned, ``wdata`` and ``wstrb`` are 0
word write  1      0      ``bus_req_addr`` is 4-byte aligned, ``wstrb`` selects the byte lanes
==========  =====  =====  ============================================================

A line read returns exactly four words on ``bus_rsp_rdata``, at increasing
addresses starting with the aligned address, one on each rising edge at which
``bus_rsp_valid`` is 1. The first word may come at the earliest on the edge
after the one that accepted the request, and any number of idle edges may
separate the words. The core ignores ``bus_rsp_valid`` while no line read is
outstanding. It offers no other request until the fourth word of a read has
arrived, so at most one read is ever outstanding.

A word write is posted. It carries the store data in the byte lanes given by
``bus_req_wstrb``, and the other lanes are don't-care. The memory must apply
a write before it answers any read accepted after it. Every store the program
executes appears on the bus exactly once, as one word write, in program
order. Loads and instruction fetches appear only as line reads, and the core
can read lines that the program never uses (fetch past a taken branch, or at
a predicted target), so the memory must answer a line read at any address.

The core does not promise a request rate. In the current design one request
is offered at most every second ``bus_clk`` cycle after the previous one has
completed.

Instruction set
---------------

The core executes RV32I and the multiply instructions of the M extension
(MUL, MULH, MULHSU and MULHU). It has no CSRs, no privilege levels, no
interrupts and no exceptions. Execution starts at ``RESET_PC``
(0x0200_0000) and every register reads 0 after a core reset.

An instruction word is decoded as follows. Every word that matches no row is
executed as a no-op: it writes no register, makes no access and continues at
the next word.

===============================  =======  =======================  ===============
Instructions                     opcode   funct3                   funct7
===============================  =======  =======================  ===============
LUI                              0110111  any                      any
AUIPC                            0010111  any                      any
JAL                              1101111  any                      any
JALR                             1100111  000                      any
BEQ BNE BLT BGE BLTU BGEU        1100011  000 001 100 101 110 111  any
LB LH LW LBU LHU                 0000011  000 001 010 100 101      any
SB SH SW                         0100011  000 001 010              any
ADDI SLTI SLTIU XORI ORI ANDI    0010011  000 010 011 100 110 111  any
SLLI                             0010011  001                      0000000
SRLI SRAI                        0010011  101                      0000000 0100000
ADD SLL SLT SLTU XOR SRL OR AND  0110011  any                      0000000
SUB SRA                          0110011  000 101                  0100000
MUL MULH MULHSU MULHU            0110011  000 001 010 011          0000001
===============================  =======  =======================  ===============

The following rules cover the cases that the base specification leaves to
the implementation or that this core simplifies:

- ECALL, EBREAK, FENCE, FENCE.I, CSR instructions, DIV, DIVU, REM, REMU and
  every word whose two low bits are not 11 are no-ops.
- A load or store address is aligned down to the size of the access. A word
  access ignores address bits 1 and 0, and a halfword access ignores bit 0.
  No access is ever split.
- A jump or branch target is aligned down to a multiple of four. The link
  value of JAL and JALR is the address of the jump plus 4.
- Writes to x0 are discarded. With 16 registers (``REGISTERS`` = 16), a
  register number uses its four low bits only, so x16 to x31 name x0 to x15,
  and x16 reads as 0.
- Stores never update the instruction cache. A program must not write memory
  that it later executes.

Pipeline
--------

The five stages are fetch (IF), decode (ID), execute (EX), memory (MEM) and
writeback (WB).

==========  ==================================================================================
Stage       Work
==========  ==================================================================================
IF          instruction cache and branch target buffer lookup, next fetch address
ID          decode, register file read with write-through of the value written back in that cycle
EX          forwarding, ALU, branch and jump resolution, data address, first multiplier stage
MEM         data cache lookup, store, load alignment, second multiplier stage
WB          register file write
==========  ==================================================================================

Results are forwarded to EX from the ALU result in MEM and from every result
in WB. Loads and multiplies produce their result at the end of MEM, so the
instruction right after one of them waits one cycle in ID if it reads that
result. Every other dependency runs without a stall. While EX is held, its
operands are refreshed from the forwarding paths on every cycle.

Branches and jumps are resolved in EX. When the next address differs from
the one that fetch used, fetch restarts at the correct address and the two
younger instructions are discarded, which costs two cycles.

Multiplies use the full 64-bit product of the operands, each extended as
signed or unsigned as the instruction requires. With ``MULTIPLIER_PIPELINED``
= 1, four partial products are formed in EX and added in MEM, so no path is
longer than one cycle and a multiply never holds the pipeline. With
``MULTIPLIER_PIPELINED`` = 0, a radix-2 unit keeps the multiply in EX for 35
cycles in all, one step per cycle.

Caches
------

Both caches use 16-byte lines and have 1 KiB per way, one
RM_IHPSG13_1P_256x32_c2_bm_bist for the data and one for the tags of each
way. The index is address bits 9 to 4, the word in the line is bits 3 and 2,
and the tag is bits 31 to 10. The tag array holds one entry for every data
word, so both arrays of a way share one address, and a refill writes the
line's tag into all four of its entries.

=========  ===========  ==============================
Tag bits   Name         Content
=========  ===========  ==============================
31         valid        1 when the entry holds a line
30 to 22   spare        written as 0
21 to 0    tag          address bits 31 to 10
=========  ===========  ==============================

With two ways, a flop per set (64 per cache) names the way that was not used
last, and a miss replaces that way. Every hit counts as a use, a store hit
included. With one way, the single way is replaced.
After a core reset, each cache spends 256 core cycles writing every tag entry
to 0 before the first lookup.

The instruction cache is read-only. On a miss, fetch stops, the line is read
from the bus, written into the victim way in four cycles and looked up again.

The data cache is write-through with no write allocate. A load that hits
returns its data at the end of MEM. A load that misses first waits until the
store buffer is empty, then reads the line, writes it in four cycles and looks
up again. A store takes one extra cycle in MEM. It writes its bytes into the
cache if the line is present and is put into the store buffer in either case.
Loads never read the store buffer. A load that hits is correct because every
store to a present line has already updated it, and a load that misses reads
memory only after every older store has been written.

The store buffer holds ``STORE_BUFFER_DEPTH`` stores and drains them to the
bus in order, one word write each. A store that finds it full waits in MEM.

Both caches and the store buffer share one refill buffer and one request
channel in the bus interface. When several want the bus at once, the store
buffer goes first, then the data cache, then the instruction cache.

Branch target buffer
--------------------

The branch target buffer has 256 entries indexed by address bits 9 to 2. The
RM_IHPSG13_1P_256x16_c2_bm_bist holds a valid bit (bit 15) and a partial tag,
address bits 24 to 10 (bits 14 to 0). The RM_IHPSG13_1P_256x32_c2_bm_bist
holds the target (bits 31 to 2, bits 1 and 0 written as 0). A fetch whose
entry is valid and whose partial tag matches goes on at the stored target.
Because the tag is partial, two fetch addresses can share an entry, which
only costs a misprediction.

When an instruction in EX turns out mispredicted, its entry is written in the
next cycle. A taken branch or jump writes its target and sets valid, and any
other instruction, a branch that was not taken included, clears valid. The
write takes the read port, so the fetch in that cycle is not predicted. After
a core reset the valid bits are cleared in 256 cycles, in parallel with the
caches.

Only the first fetch after a restart is left unpredicted. A loop of two
instructions therefore takes two cycles an iteration once its branch is in
the buffer, and a taken branch or jump that is the first fetch after a
restart is always mispredicted. The testbench run ``btb_restart`` times both
on warm code, on ``core`` and on ``core_drop_inside_tb``, and compares the
counts with these rules.

Parameters
----------

==========================  ===========  ============  =================================================
Parameter                   core         core_small    Meaning
==========================  ===========  ============  =================================================
``REGISTERS``               32           16            registers in the register file
``ICACHE_WAYS``             2            1             instruction cache ways (1 or 2)
``DCACHE_WAYS``             2            1             data cache ways (1 or 2)
``BTB_ENABLE``              1            0             branch target buffer present
``STORE_BUFFER_DEPTH``      4            1             store buffer entries (1 or more)
``MULTIPLIER_PIPELINED``    1            0             pipelined multiplier, otherwise radix-2 iterative
``RESET_PC``                0x0200_0000  0x0200_0000   first fetch address
==========================  ===========  ============  =================================================

``core_small`` is a wrapper that instantiates ``core`` as ``u_core`` with the
values above, so every instance path in ``core_small`` begins with
``u_core.``.

Module hierarchy
----------------

The instance names below are fixed. After ``read_slang`` and ``synth
-flatten`` in yosys, a cell keeps its hierarchical path with dots as
separators, and a generate block adds its own name (``g_way1``, ``g_btb``).

===========================  ==================  ===============================================
Instance                     Module              Contents
===========================  ==================  ===============================================
``u_clocks``                 core_clocks         root mux, bus clock divider, reset synchronizers
``u_pipeline``               core_pipeline       fetch, decode, execute, memory and writeback stages
``u_pipeline.u_regfile``     core_regfile        register file in flops
``u_pipeline.u_multiplier``  core_multiplier     multiply unit
``u_icache``                 core_icache         instruction cache controller
``u_icache.u_array``         core_cache_array    instruction cache ways, hit logic and LRU bits
``u_dcache``                 core_dcache         data cache controller and store buffer
``u_dcache.u_array``         core_cache_array    data cache ways, hit logic and LRU bits
``g_btb.u_btb``              core_btb            branch target buffer (absent in core_small)
``u_bus``                    core_bus            bus arbiter, domain crossing and bus port
===========================  ==================  ===============================================

Clocks
------

===========  ==============================================  ==========================
Clock        Source                                          Period
===========  ==============================================  ==========================
core_clk     input port                                      P
test_clk     input port, through the root mux in test mode   P (at-speed test)
bus_clk      divide-by-two of the root clock                 2P
===========  ==============================================  ==========================

The root mux selects ``core_clk`` when ``test_mode`` is 0 and ``test_clk``
when it is 1. Its output is the root clock of the core domain. A flop on the
root clock toggles every cycle, and a buffer after it drives the bus domain,
so the rising edges of the bus clock fall on every second rising edge of the
root clock. Define the generated bus clock on the output pin of that buffer
(``u_clocks.u_bus_root_buf/X``), with the root mux output as its master,
never on the divider flop. A second buffer forwards the bus clock to the
``bus_clk`` port. Both clocks come from one root, so every path between the
core and bus domains is a timed synchronous path.

The clock cells are instantiated in the RTL as kit cells:

====================================  ===============  =================================================
Instance path                         Cell             Function
====================================  ===============  =================================================
``u_clocks.u_root_mux``               sg13g2_mux2_2    root mux (A0 = core_clk, A1 = test_clk, S = test_mode)
``u_clocks.u_bus_root_buf``           sg13g2_buf_4     bus clock root, the generated clock's pin is X
``u_clocks.u_bus_port_buf``           sg13g2_buf_4     drives the ``bus_clk`` port
====================================  ===============  =================================================

The divider register is ``u_clocks.bus_divider``. Its cell name after
synthesis is chosen by the flow, so constraints should reach it through the
buffer above rather than by name.

Every clock gate is a sg13g2_slgcp_1 with ``SCE`` tied to ``test_mode``, so
in test mode every gate is open. ``GATE`` is the enable of the group, which
the cell samples while its clock is low. The enable is or-ed with the reset
that clears the group, so every such gate is open during that reset. The
register file has one gate per register. The brackets in those names are part
of the instance name, so escape them in a Tcl pattern.

===================================================  ======  ======================================================
Instance path                                        Domain  Gated group
===================================================  ======  ======================================================
``u_pipeline.u_gate_fetch``                          core    fetch address register
``u_pipeline.u_gate_decode``                         core    fetch-to-decode register
``u_pipeline.u_gate_execute``                        core    decode-to-execute register, control fields
``u_pipeline.u_gate_operand``                        core    decode-to-execute register, operand values
``u_pipeline.u_gate_memory``                         core    execute-to-memory register
``u_pipeline.u_gate_writeback``                      core    memory-to-writeback register
``u_pipeline.u_regfile.g_register[N].u_gate_write``  core    write of register N, for N from 1 to ``REGISTERS`` - 1
``u_pipeline.u_multiplier.u_gate_product``           core    multiplier stage registers
``u_icache.u_gate_miss``                             core    instruction miss address and victim way
``u_icache.u_array.g_way1.u_gate_lru``               core    instruction cache LRU bits (two ways only)
``u_dcache.u_gate_miss``                             core    data cache victim way and store hit way
``u_dcache.u_gate_store``                            core    store buffer entries
``u_dcache.u_array.g_way1.u_gate_lru``               core    data cache LRU bits (two ways only)
``u_bus.u_gate_command``                             core    bus command register
``u_bus.u_gate_request``                             bus     bus request register
``u_bus.u_gate_refill``                              bus     refill buffer
===================================================  ======  ======================================================

Modes
-----

=======  =========  ======================================================
Mode     test_mode  Clocks
=======  =========  ======================================================
func     0          root clock from ``core_clk``, clock gates follow their enables
test     1          root clock from ``test_clk``, every clock gate is open
=======  =========  ======================================================

``test_mode`` is static. Change it only while ``core_rst_n`` is asserted.

The test mode exists to clock the block from ``test_clk`` for at-speed test.
Because every clock gate is open, gated registers load on every cycle and the
core does not execute a program. Only the clocks and resets are defined in
this mode: ``bus_clk`` divides ``test_clk`` by two, and both resets act as in
the func mode.

Resets
------

Each domain has its own reset, asserted asynchronously and released through
a two-flop synchronizer in ``u_clocks``. Bit 0 of a synchronizer register is
its first stage and bit 1 its second, whose output is the reset of the
domain. Through combinational logic, the reset ports reach the reset pins of
these four stages and nothing else. Every other register with an
asynchronous reset is reset by a second stage.

============================  ==========  ==============================  ===============================================
Synchronizer                  Clock       Asserted by                     Resets
============================  ==========  ==============================  ===============================================
``u_clocks.core_reset_sync``  root clock  ``core_rst_n``                  the core domain and the done toggle
``u_clocks.bus_reset_sync``   bus clock   ``core_rst_n``, ``bus_rst_n``   every other register with a reset in the bus domain
============================  ==========  ==============================  ===============================================

The done toggle (``u_bus.done_toggle``) is clocked by the bus clock, but only
the core reset clears it, so that a request completed before a bus reset is
not offered again. Its release is a crossing from the core domain (see Clock
domain crossings). ``tests/flow/reset_structure.sh`` checks the synchronizers
and the reset of every register against this table on the RTL of all three
core tops and of the L2 slice, and CI runs it.

A core reset (``core_rst_n`` low) resets the whole block, the bus domain
included. The core domain leaves reset on the second rising edge of the root
clock at which ``core_rst_n`` is high. The bus clock divider is held while the
core domain is in reset, so ``bus_clk`` stays low. It rises for the first time
on the next rising edge of the root clock, and its rising edges then fall on
every second root clock edge. The bus domain leaves reset on the second rising
edge of ``bus_clk`` at which both resets are released. Call that edge E2. The
bus logic acts from the following edge E3 on, so ``bus_req_valid`` rises at
the earliest after E3.

A bus reset alone (``bus_rst_n`` low while ``core_rst_n`` is high) resets the
bus port and leaves the core domain and ``bus_clk`` running:

- ``bus_req_valid`` falls as soon as ``bus_rst_n`` is asserted and stays 0
  until the bus domain has left reset as described above. A request that is
  pending when the bus domain leaves reset is offered right after E3.
- No handshake and no response word is accepted at an edge at which the bus
  domain is in reset. A response word that arrives during the reset is lost.
- The core keeps all of its state. A miss or store that was waiting for the
  bus stays pending, and the pipeline waits for it.
- A write whose handshake was completed before the reset is not offered
  again. A write that had been offered but not accepted is offered again,
  with the same address, data and strobes.
- A line read that was accepted but had not delivered its fourth word is
  offered again, whole, from its first word. The words that had arrived are
  discarded. The memory should drop the rest of the cut burst, and any word
  that it still sends before the read is accepted again is ignored.

A reset assertion that coincides with a rising edge of ``bus_clk`` leaves it
open whether that edge completed a handshake, so a testbench should change
``bus_rst_n`` away from that edge. In simulation, drive both resets from high
to low after time zero, because an asynchronous reset that is low from time
zero produces no edge. In a simulator that starts registers at random, first
run the root clock for ten cycles with ``core_rst_n`` and ``bus_rst_n`` high.
Otherwise a reset synchronizer that starts low gives its output no edge, and
the bus domain, whose clock is held low during a core reset, keeps its random
state.

Clock domain crossings
----------------------

Every crossing between the core and bus domains is a synchronous path on one
root, timed by the constraints with the core clock period P as its worst-case
budget. None needs a synchronizer, a false path or a multicycle path.

====================================  =========  ==================================================
Signal                                From, to   Rule
====================================  =========  ==================================================
bus command and its toggle            core, bus  held from the posting edge until the bus returns the toggle
done toggle                           bus, core  changes once per completed request
refill buffer                         bus, core  read only after the done toggle, held until the line is written
core reset to the bus domain          core, bus  asynchronous assertion, release timed as recovery and removal
====================================  =========  ==================================================

The core posts a command only on a root clock edge in the middle of a bus
cycle, half a bus cycle before the bus domain samples it. In hardware the
path is still timed at P, and in zero-delay simulation the bus domain never
samples a value that changes on its own edge.

SRAMs
-----

The full core contains ten macros. Every macro has ``A_DLY`` tied to 1,
``A_BIST_EN`` and the other BIST inputs tied to 0, and is clocked by the
root clock without a gate.

=======================================  ==================================  =========================
Instance path                            Macro                               Array
=======================================  ==================================  =========================
``u_icache.u_array.u_way0_data``         RM_IHPSG13_1P_256x32_c2_bm_bist     instruction data, way 0
``u_icache.u_array.g_way1.u_way1_data``  RM_IHPSG13_1P_256x32_c2_bm_bist     instruction data, way 1
``u_icache.u_array.u_way0_tag``          RM_IHPSG13_1P_256x32_c2_bm_bist     instruction tags, way 0
``u_icache.u_array.g_way1.u_way1_tag``   RM_IHPSG13_1P_256x32_c2_bm_bist     instruction tags, way 1
``u_dcache.u_array.u_way0_data``         RM_IHPSG13_1P_256x32_c2_bm_bist     data, way 0
``u_dcache.u_array.g_way1.u_way1_data``  RM_IHPSG13_1P_256x32_c2_bm_bist     data, way 1
``u_dcache.u_array.u_way0_tag``          RM_IHPSG13_1P_256x32_c2_bm_bist     data tags, way 0
``u_dcache.u_array.g_way1.u_way1_tag``   RM_IHPSG13_1P_256x32_c2_bm_bist     data tags, way 1
``g_btb.u_btb.u_target_ram``             RM_IHPSG13_1P_256x32_c2_bm_bist     branch targets
``g_btb.u_btb.u_tag_ram``                RM_IHPSG13_1P_256x16_c2_bm_bist     branch partial tags
=======================================  ==================================  =========================

``core_small`` keeps only the four way-0 macros of the two caches and has no
branch target buffer.

Netlist drop
------------

The netlist drop is the version of the core that the second release is
measured on. It is built from the same RTL as ``core``, with a deeper store
buffer and a prefetch buffer, an eleventh SRAM that holds instruction lines
read ahead of the fetch. The top
``core_drop`` instantiates ``core`` as ``u_core`` with the parameters below,
as ``core_small`` does, so every instance path in ``core_drop`` begins with
``u_core.``. Everything that this section does not change is as described
above.

==========================  ====  ==========  =========  ==================================================
Parameter                   core  core_small  core_drop  Meaning
==========================  ====  ==========  =========  ==================================================
``STORE_BUFFER_DEPTH``      4     1           8          store buffer entries (1 or more)
``PREFETCH_LINES``          0     0           4          prefetch buffer lines (0 for none, or 1 to 64)
==========================  ====  ==========  =========  ==================================================

Every other parameter of ``core_drop`` takes the value of ``core``.
``PREFETCH_LINES`` is a new parameter of ``core`` and ``core_icache``, and it
defaults to 0. With ``PREFETCH_LINES`` = 0 the RTL must give the same
synthesized netlist as before the drop, so that ``core`` and ``core_small``,
whose runs are recorded, do not change. The prefetch logic therefore sits in
a generate block of ``core_icache``, and ``core_bus`` and ``core_dcache`` are
not edited.

Prefetch buffer
~~~~~~~~~~~~~~~

Each instruction cache miss that is served, from the bus or from the
prefetch buffer, asks for a prefetch of the next line (miss address bits 31
to 4 plus one). The prefetch reads that line over the bus into the prefetch
buffer. A later instruction miss looks in the prefetch buffer first, and on
a match it copies the line into the victim way and frees the entry, without
a bus read.

A prefetch is offered on the instruction cache's own request port, so the
bus arbiter still sees three requesters (store buffer, data cache and
instruction cache, in that order of priority) and one refill buffer. The
instruction cache offers either its miss or a prefetch, never both. Once a
prefetch is offered, it is held until it is acknowledged, because the
instruction cache cannot see whether the arbiter has already taken it. An
instruction miss therefore waits while a prefetch is offered, whatever its
line. The prefetch line then takes the refill buffer, is written into the
SRAM in four cycles, one word per cycle, and releases the refill buffer in
the fourth.

A new prefetch is dropped in two cases: a prefetch is already in flight
(offered, loaded in the refill buffer or being written), or an entry
already holds the next line. The instruction cache is not looked up first,
because that would take a tag read, so a prefetch can bring in a line that
the cache holds. That costs a bus read but never a wrong instruction.

Size. With a memory that answers at once, an instruction miss served from
the bus takes about 19 root cycles from the lookup that misses to the next
instruction, of which the request channel is busy for 13 and the refill
buffer for 17. Served from the prefetch buffer it takes 7 (the cycle that
misses, one that matches and reads the first word, four that write and one
that reads the cache again). Straight-line code uses a line in about four
cycles, so a sequential stream is limited by the bus, and at most one line
read is outstanding. A second line fetched ahead
would therefore wait for the same channel and gain nothing, so the
prefetcher keeps one line in flight. A copied entry is freed, so a stream
occupies one entry however long it runs. The other entries keep lines that
fetch left behind, for example the line after a call, which the return finds
after a callee that has left up to three lines of its own. Four lines
(``PREFETCH_LINES`` = 4) need four 28-bit tags and valid bits in flops and
eight comparators of 28 bits (the copy's match and the drop check on the
next line, both in one cycle), a 28-bit incrementer and the data and
address multiplexers, about 720 cells with 154 flops. The store buffer's
four more entries of 66 bits add about 370 cells and the eleventh SRAM's
pin edge about 340 (78 tie cells, 107 buffers and 155 diodes), so the drop
adds about 1,430 cells. The 64 lines that the macro could hold would need
1,856 flops and 64 comparators, about 5,000 cells or a sixth of the core,
so the tags and not the macro limit the size.

A miss that arrives behind a prefetch pays for it. If the first instruction
of a line that missed jumps to another absent line, that miss waits for the
prefetch's offer, its line read and its write, and its next instruction
comes about 33 root cycles after the lookup instead of 19, for a prefetched
line that is never used.

Macro. The buffer is one RM_IHPSG13_1P_256x32_c2_bm_bist (416.64 by
118.78 µm, 0.0495 mm²), the macro of the caches. Its 32-bit word is the
instruction cache's data word, so a copy moves one word per cycle. A
RM_IHPSG13_1P_256x16_c2_bm_bist (236.8 by 118.78 µm) would need two
accesses per word, which makes a copy nine cycles long and the write eight.
A RM_IHPSG13_1P_64x64_c2_bm_bist (784.48 by 64.36 µm) would need a 64-bit
path and a pin edge almost twice as long as the others. The core then has
eleven macros of 0.52 mm² in all, with 4.4 mm of macro length instead of
4.0 mm. Line e of the buffer occupies SRAM words 4e to 4e + 3,
and word w of the line is at address {e, w}, so only words 0 to 15 are
used.

Replacement. A prefetch is written into the lowest-numbered invalid entry.
When every entry is valid, it replaces the entry named by a round-robin
pointer. After every write, into an invalid entry or not, the pointer moves
to the entry after the one written, so the line just written is the last
that the next replacements reach. This is round robin, not age order: after
a copy frees an entry in the middle and a prefetch fills it, the pointer
can pass over an older line.

Instruction miss
~~~~~~~~~~~~~~~~

The instruction cache captures the missing line and its victim way as
before. In each cycle of its miss state it then takes the first of these
that applies:

1. **Copy.** An entry holds the line and the prefetch buffer's SRAM is
   free. In this cycle the entry's valid bit is cleared and word 0 is read.
   In each of the next four cycles the cache writes word w (data and tag,
   as in a fill) and the SRAM reads word w + 1, and the cache then returns
   to lookup.
2. **Wait.** An entry holds the line but the SRAM is busy with a prefetch
   write, or the port offers a prefetch. The cache makes no request.
3. **Request.** Otherwise the cache offers its miss on the bus, and when it
   is acknowledged it fills from the refill buffer as before.

The prefetch buffer's SRAM has one port. A copy and a prefetch write never
overlap, and when a copy can start in the same cycle as a loaded prefetch
could start its write, the copy goes first, because the pipeline waits for
it. The write then picks its entry when it starts, after the copy has freed
one.

Ordering rules
~~~~~~~~~~~~~~

The rules below give the outcome wherever two requests meet on one address
or one resource in the dropped core. The first two hold at every store
buffer depth, 1, 4 and 8 included.

1. **Load after a store to its address.** There is no forwarding from the
   store buffer and no stall for a load that hits. A store writes its bytes
   into the data cache in the memory stage if its line is present, so a
   later load that hits reads them from the cache. A load that misses waits
   until the store buffer is empty, so its line read follows every older
   store on the bus and the memory returns their data. The bus arbiter
   gives the store buffer priority as well, and either of the two rules
   alone keeps this order (see Model findings). The RTL keeps both.
2. **Stores on the bus.** Every store appears exactly once as a word
   write, oldest first. A store that finds all ``STORE_BUFFER_DEPTH``
   entries full waits in the memory stage, and a store's write never locks
   the refill buffer.
3. **Store to a line in the prefetch buffer.** The entry is neither
   updated nor invalidated. This is the rule of the instruction cache,
   which stores never update, and a program must not write memory that it
   later executes (see Instruction set). A fetch of a written word can
   return the old word from the prefetch buffer, just as it can from the
   instruction cache. The store itself is unaffected. It updates the data
   cache and goes to the bus as usual.
4. **Prefetch and instruction miss to one line.** While the prefetch is
   offered, the miss waits. While its line is loaded in the refill buffer
   or being written, the miss waits too (``miss_hold``, from a compare of
   the missing line with ``line``), and once the write has set the entry's
   valid bit the miss copies the line. The line is read from the bus once,
   whatever the arbiter grants in the cycle that releases the refill
   buffer.
5. **Prefetch and instruction miss to different lines.** The miss waits
   for an offered prefetch, then for the refill buffer, and reads its own
   line. A miss that is served while a prefetch is in flight asks for no
   new prefetch.
6. **Three users of the refill buffer.** The data cache's miss, the
   instruction cache's miss and the prefetch each take the refill buffer
   from their acknowledge to their release, and nothing else is granted a
   line read in between. The data cache and the instruction cache release
   it in the fourth cycle of their fill and the prefetch in the fourth
   cycle of its write. A data miss that arrives behind a prefetch waits for
   the prefetch's line read and its write, about 17 root cycles with a
   memory that answers at once.
7. **Prefetch buffer port.** The SRAM is read or written at most once per
   cycle, and a copy that can start goes ahead of a prefetch write that can
   start.

Resets
~~~~~~

The prefetch buffer is in the core domain and is reset by the core reset
only.

A core reset resets both domains, as before. It clears every valid bit, the
replacement pointer and the prefetch state, so a prefetch in flight is
forgotten and the memory should drop the rest of its burst. The SRAM keeps
its words, but no entry is valid, so the buffer needs no clearing pass.
After the reset the first instruction miss of each line reads the bus.

A bus reset alone leaves the prefetch buffer's valid bits, tags, SRAM
words and replacement pointer as they are. An offered prefetch stays
offered, and if its line read was cut, the bus port offers it again, whole,
once the bus domain has left reset. The refill buffer is not read before
the repeated read has delivered its fourth word. An instruction miss that
waits for the prefetch keeps waiting.

A loaded prefetch or one being written when the bus domain is in reset, in
any cycle from its acknowledge to its fourth write, runs its write to the
end but leaves its entry invalid. The line is asked for again by the next
served miss before it.
``core_prefetch`` sees the bus domain's reset as the bus port does
(``bus_reset``).

Registers
~~~~~~~~~

The registers of the prefetch buffer are in ``core_prefetch``, and you can
probe them by these names from the testbench.

=====================  =====================  ======================================================
Register               Width                  Content
=====================  =====================  ======================================================
``entry_valid``        ``PREFETCH_LINES``     entry holds a line that no miss has used
``entry_tag``          28 per entry           line address (bits 31 to 4) of the entry
``pointer``            log2 of the lines      entry to replace when every entry is valid
``state``              2                      idle, offered, loaded, write
``line``               28                     line address of the prefetch in flight
``count``              2                      word of the write or the copy
``write_entry``        log2 of the lines      entry being written
``copy_entry``         log2 of the lines      entry being copied
=====================  =====================  ======================================================

With ``PREFETCH_LINES`` = 1 the pointer and entry registers have one bit and
stay 0.

Ports of core_prefetch
~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ===========================================================
Port               Dir    Width  Function
=================  =====  =====  ===========================================================
clock              in     1      root clock
reset_n            in     1      core reset, as for the caches
test_mode          in     1      to the SCE pins of the clock gates
miss_valid         in     1      the instruction cache is in its miss state
miss_line          in     28     the missing line
miss_served        in     1      the instruction cache's own line read is acknowledged
copy_start         out    1      an entry holds the line and the SRAM is free: start the copy
miss_hold          out    1      the instruction cache must not offer its miss
copy_write         out    1      write ``copy_word`` of the line into the victim way
copy_word          out    2      word of the line being copied
copy_data          out    32     SRAM read data
prefetch_request   out    1      a prefetch is offered, held until ``refill_ack``
prefetch_line      out    28     the line of the prefetch
refill_ack         in     1      the instruction port's acknowledge
refill_line        in     128    the refill buffer, a bus_clk register, stable from refill_ack to refill_release
bus_phase          in     1      phase of bus_clk in root cycles, as the caches take it
bus_reset          in     1      the bus domain is in reset, as the bus port sees it
refill_release     out    1      the prefetch's fourth write cycle
=================  =====  =====  ===========================================================

In ``core_icache`` the refill request becomes the miss request (miss state,
no copy, no hold) or ``prefetch_request``, and the refill address is
``prefetch_line`` while ``prefetch_request`` is 1. An acknowledge belongs to
the prefetch while ``prefetch_request`` is 1 and to the miss otherwise. The
refill release of ``core_icache`` is that of its fill or'ed with that of
the prefetch.

Instances
~~~~~~~~~

=====================================================  ================================  ====================================
Instance path in core_drop                             Cell or module                    Contents
=====================================================  ================================  ====================================
``u_core.u_icache.g_prefetch.u_prefetch``              core_prefetch                     prefetch buffer
``u_core.u_icache.g_prefetch.u_prefetch.u_line_ram``   RM_IHPSG13_1P_256x32_c2_bm_bist   prefetch lines
``u_core.u_icache.g_prefetch.u_prefetch.u_gate_tag``   sg13g2_slgcp_1                    ``entry_tag`` (at a write's end)
``u_core.u_icache.g_prefetch.u_prefetch.u_gate_line``  sg13g2_slgcp_1                    ``line`` (when a new prefetch starts)
=====================================================  ================================  ====================================

``u_gate_line`` opens only when a served miss asks for a prefetch, no
prefetch is in flight and no entry holds the next line, so ``line`` always
names the prefetch in flight. ``u_line_ram`` is tied and clocked like the other macros (``A_DLY`` 1, BIST
inputs 0, root clock without a gate). Both clock gates are in the core
domain, with ``SCE`` tied to ``test_mode`` and the enable or'ed with the
core reset, which clears both groups. The valid bits, pointer, state and
counters are on the root clock without a gate.

Bus traffic
~~~~~~~~~~~

A prefetch is an ordinary line read on the bus, and nothing on the bus
tells it from an instruction miss or a load miss. It reads the line after
the line of an instruction miss that has just been served, and that line
was read on the bus before, by the miss itself or by an earlier prefetch.
The prefetched line can hold data or lie past the end of the program. If
your testbench checks the order of load misses, it must therefore accept
such a read out of turn, and its memory must answer it like any other
read.

Decisions
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Decision
     - Reason
   * - Stores leave the prefetch buffer alone (rule 3).
     - The self-modifying-code rule already lets fetch see old words in the
       instruction cache, so invalidating the buffer would cost a comparator
       on the store path and change nothing that a program may observe.
   * - The prefetch shares the instruction cache's request port.
     - A fourth requester would change ``core_bus`` and with it the recorded
       netlists of ``core`` and ``core_small``.
   * - An offered prefetch is held, and a miss waits for it.
     - The instruction cache does not see the arbiter's grant, so it can tell
       which read an acknowledge answers only if it never changes an offer.
   * - One prefetch in flight, of the next line only.
     - One line read is outstanding on the bus, so a deeper prefetch gains
       nothing (see Size).
   * - The instruction cache is not looked up before a prefetch.
     - It would take a tag read, and a duplicate line is harmless.
   * - A copy goes ahead of a prefetch write.
     - The pipeline waits for the copy, and the write then picks its entry
       after the copy has freed one.
   * - A copy frees its entry as it starts. A write clears its entry's valid
       bit as it starts and sets it as it ends.
     - A valid entry is then always a whole line under its own tag, which the
       model checks in every state.
   * - Four lines with tags in flops, the lowest invalid entry first, then
       round robin.
     - See Size and Replacement.
   * - The prefetch buffer is reset by the core reset only.
     - It is core-domain logic, and a bus reset only repeats the read that it
       cut.

Model
~~~~~

These ordering rules were checked in a Murphi model (``models/core``)
before the RTL was written. You run it with ``make model``, which also runs
the L2 slice's models and is not part of CI. The model steps the root clock cycle by cycle, and
every decision in a cycle reads the state at its start. It has the memory
stage's lookup of an array read in the cycle before, the store state and
its store buffer stall, the data cache's miss, fill and re-read, the
instruction cache's lookup, miss, fill and copy, the prefetch states, the
arbiter with ``bus_phase``, the refill buffer and its lock, and the bus
domain on every second cycle with its offer, handshake, response words and
done toggle. It has only the stalls and bypasses given above, and no
forwarding from the store buffer.

It runs at the smallest size at which the requests of the rules collide:
three lines, one way and one set in each cache, a store buffer of two
entries, one prefetch entry, and a bus burst of two beats, so that a bus
reset can cut a read in the middle. A configuration with two prefetch
entries also runs, because with one entry a write clears the only entry
and a miss can never wait for the port. With two lines, a valid entry never
meets a second prefetch in flight, so the copy ahead of a loaded prefetch,
a dropped prefetch and the replacement of a valid entry are unreachable.
The model lets a prefetch take any line but the one that missed, so it
covers next-line prefetch and every other choice of address, and it keeps
the lines symmetric. Operations enter the memory stage, and fetches look up
any line, in any cycle in which the stage allows it. The memory accepts and
answers after any number of bus cycles, and a bus reset can be asserted or
released between any two cycles. A core reset returns the model to its
start.

Data is modelled by freshness, as in the L2 slice's models. A store that
leaves the memory stage marks stale every other copy of its line: the data
cache and its array output, older store buffer entries, the command and
bus request, the memory, the burst and the refill buffer. Instruction words
carry only the line they came from, because rule 3 allows old instruction
words. The model checks the following.

- **Data.** A load that hits returns its own line and no stale copy. The
  youngest store buffer entry of a line, or the memory if there is none,
  is current in every state, and so is the data cache's copy.
- **Lines.** A fetch, a fill, a copy and a prefetch write each take the
  line they expect, and never a partly received refill buffer. A valid
  entry holds its own line, and each acknowledge answers the read that the
  instruction cache offered.
- **Order.** No data line read is accepted while a store is buffered, and
  no instruction miss is granted a line read of a line whose prefetch is in
  flight.
- **Resources.** The SRAM is accessed at most once per cycle, the refill
  buffer has at most one reader and is locked while it is read, and the
  store buffer never takes a store while it is full.
- **Deadlock.** From every state, with the bus reset released, no new
  operation or fetch, and a memory that answers at every bus_clk edge, the
  core becomes idle (no operation, empty store buffer, every controller
  idle, no request on the bus) within 68 root cycles, the longest drain
  that the model has. This replaces rumur's liveness property, which
  passed once at this size but took 320 s, past the limit of five
  minutes.

Covers make sure that the runs reach each collision of the rules above, a
bus reset that cuts a prefetch read and a store to a line in the prefetch
buffer. Seeded faults, each a small edit of the model, must each be caught.

The model leaves out the following, which the testbench must cover:

- the store buffer at 8 entries and the prefetch buffer at 4 lines. Neither
  has a rule that depends on the depth other than full and empty, and
  depth 2 is the smallest at which a store waits behind another to the same
  line;
- the words of a line, byte lanes and strobes, more than one set or way,
  the LRU bits, the branch target buffer and the pipeline ahead of the
  memory stage, whose stalls only delay the operations that the model lets
  arrive freely;
- the 256-cycle clearing of the caches after a reset, the E2 and E3 edges,
  a reset that coincides with a clock edge, the test mode and the clock
  gates;
- a core reset in mid-traffic other than as a return to the start, and a
  memory that sends words of a cut burst;
- fairness, since the drain is checked only with a memory that answers at
  once.

Model findings
~~~~~~~~~~~~~~

The model passes every check, and every seeded fault is caught. It was run
with rumur 2025.02.02 on three threads, and the times vary by a few seconds
from run to run with the load on the machine.

============================================  ==========  ========
Check                                         States      Time (s)
============================================  ==========  ========
``pipeline``                                  1,216,934   77
``pipeline-entries2`` (two prefetch entries)  2,542,818   157
``pipeline-store-first-only``                 1,216,934   77
``pipeline-miss-waits-only``                  1,216,934   79
============================================  ==========  ========

No ordering rule of the design failed. The findings below changed the
rules, the model or their wording.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Finding
     - Change
   * - With two lines, six of the collisions can never happen, because a
       valid entry and a second prefetch in flight need three lines.
     - Model size of three lines, with a free choice of prefetch address.
   * - With one prefetch entry, a miss can never wait for the SRAM port.
     - Configuration with two entries.
   * - The drain check found the refill buffer left locked after a store's
       word write in the first version of the model, so a later miss was
       never granted. The RTL locks it only for line reads.
     - Rule 2 now states it, and ``drop_store_then_miss`` tests it.
   * - The data cache's wait for an empty store buffer and the arbiter's
       store-first priority each keep a data line read behind the buffered
       stores. Removing either alone changes nothing that the model sees
       (the same states), and the seeded fault must remove both.
     - Rule 1 states both, and the RTL keeps both.
   * - A miss to the line of a loaded prefetch makes a request that the
       refill lock holds back, and then copies. Without the lock the line
       would be read twice.
     - Rule 4.
   * - An acknowledge must go to the read that was offered. A port that
       offers a miss ahead of an offered prefetch has the miss answered
       with the prefetch's line.
     - Rule 4, Decisions.
   * - Rumur's liveness pass takes 320 s at this size, past the limit of
       five minutes. It passed in that run.
     - Bounded drain check, with 68 root cycles as its bound.

Directed tests
~~~~~~~~~~~~~~

Each test below comes from a counterexample of the model, for a seeded
fault (in brackets) or a finding. The dropped core must pass every one.
Line names stand for lines with no other use in the test. Unless a test
says otherwise, the memory answers at once, and a watchdog fails the test
when an access has not completed 2,000 root cycles after the memory last
held ``bus_req_ready`` or a response at 0.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Test
     - Scenario
     - Expected outcome
   * - ``drop_store_buffer_full``
       [store-ignores-full-buffer, store-hit-skips-cache]
     - Hold ``bus_req_ready`` at 0 and run nine stores, the first to A+0
       whose line is in the data cache, the others to absent lines, then a
       load of A+0. Release the bus after 100 root cycles.
     - The ninth store waits in the memory stage until the first word write
       is accepted. The nine writes appear once each in program order, and
       the load returns the first store's data with no line read.
   * - ``drop_load_miss_behind_stores``
       [load-passes-store-buffer, store-buffer-drains-newest]
     - With B absent from the data cache and writes accepted after random
       delays, run eight stores of different data to B+0, then a load of
       B+0.
     - The line read of B follows the eighth word write, and the load
       returns the eighth store's data.
   * - ``drop_store_then_miss`` [store-locks-refill-buffer]
     - A store to absent line C, then at once a load of absent line D.
     - The word write of C, then the line read of D, and the load completes
       with D's data.
   * - ``drop_store_to_prefetched_line``
     - Let an instruction miss on E put E+1 in the prefetch buffer, then
       store to a word of E+1 and load it.
     - One word write. The entry keeps its tag and valid bit, and the load
       returns the stored data.
   * - ``drop_miss_waits_for_prefetch`` [port-offers-demand-first]
     - After the fill of an instruction miss on F, hold ``bus_req_ready``
       at 0 for 40 root cycles so that the prefetch of F+1 stays offered,
       and jump to F+1.
     - One line read of F+1, and fetch runs F+1's instructions, copied from
       the prefetch buffer.
   * - ``drop_miss_meets_loaded_prefetch``
     - As above, but release the bus so that the jump's miss arrives while
       F+1 is in the refill buffer or being written. Sweep the arrival over
       8 root cycles.
     - One line read of F+1 in every run.
   * - ``drop_copy_during_prefetch`` [served-overwrites-prefetch-line]
     - A miss on G puts G+1 in an entry. A miss on H follows, and its
       prefetch of H+1 is held in flight by the memory. Jump to G+1.
     - G+1 is copied with no line read, no prefetch of G+2 is offered, and
       H+1 is written under its own tag. A later jump to H+1 runs H+1's
       instructions with no line read.
   * - ``drop_copy_before_write`` [write-ignores-copy-start]
     - As above, but time the miss on G+1 to match in the cycle in which
       the prefetch of H+1 could start its write. Sweep over 4 root cycles
       either side.
     - The copy ends before the write starts, ``u_line_ram`` is never read
       and written in one cycle, and both lines run correctly.
   * - ``drop_data_miss_behind_prefetch`` [prefetch-keeps-refill-buffer]
     - A load miss on absent line J while a prefetch's line read is in
       flight.
     - The line read of J follows the prefetch's fourth word and the end of
       its write, and the load returns J's data.
   * - ``drop_bus_reset_in_prefetch`` [bus-reset-drops-prefetch]
     - Assert ``bus_rst_n`` for 2 bus clock cycles after the second word of
       a prefetch's line read, away from ``bus_clk`` edges, with an
       instruction miss waiting for it. Also after the fourth word, and in
       the first cycle after the bus domain leaves reset, an access.
     - After the second word, the prefetch read is offered again, whole,
       after E3, its line is written once, and a jump to the prefetched line
       needs no line read. After the fourth word, the memory drives a
       pattern on ``bus_rsp_rdata`` during the reset. The write leaves its
       entry invalid, a jump to the line reads it from the bus, and fetch
       runs the line's own instructions. In both, the waiting miss then
       reads its own line.
   * - ``drop_core_reset_clears_buffer``
     - Put the line of ``RESET_PC`` in the prefetch buffer (a miss on the
       line before it), fill the other entries, and assert ``core_rst_n``
       in mid-traffic. After the reset, fetch starts at ``RESET_PC`` once
       the caches are cleared, and then jumps to each other prefetched line.
     - Each line is read from the bus again, and no instruction comes from
       the prefetch buffer before it has been written after the reset.
   * - ``drop_miss_at_release``
     - A copy of M starts while the prefetch of L is in flight, so that
       L's write is shifted by one root cycle and ends in an odd
       ``bus_phase``. M's first instruction jumps to L, whose miss arrives
       while the write runs. Sweep the arrival over 8 root cycles.
     - One line read of L in every run. L is copied from the prefetch
       buffer, the prefetch of L+1 is written under its own tag, and
       straight-line code through L and L+1 runs both lines' instructions.
   * - ``drop_replace_oldest``
     - Fill the four entries with A, B, C and D, copy A, prefetch E into
       the freed entry, then prefetch F with every entry valid.
     - F replaces B, the entry written longest ago, and a jump to E
       copies it with no line read.
   * - ``drop_netlist_unchanged``
     - Synthesize ``core`` and ``core_small`` from the dropped RTL.
     - The same cell counts as before the drop, and every instance of the
       previous netlists matched by name, cell and connections. A SAT
       equivalence proof of the core gave no answer in 13 minutes, so the
       check is this structural match.

The testbench has two tops on one bench body. ``core_drop_tb`` sees only the
ports, and signoff's bench check takes its twelve runs from
``designs/core_drop.json``: ten of the first release's runs and
``drop_ordering`` and ``drop_prefetch``, which run every test above except
``drop_netlist_unchanged`` one after another, each from a core reset of its
own. The two groups also hold three tests of the testbench's own:
``drop_load_after_store_depths`` (a load after one to eight buffered stores
to its word, hit and miss), ``drop_three_requesters`` (rule 6) and
``drop_test_mode_resets`` (each reset alone in mid-traffic in the test
mode). ``core_drop_inside_tb`` adds the checks that need the registers and
ports of ``core_prefetch`` and the store buffer's clock gate, and runs every
test alone as well. CI runs the first two rows below. The others take about
two minutes each, so they are left out to keep CI within its twenty-minute
aim, and you run them with ``make core_drop-bench`` after a change to the
core's RTL and before a release. The times were measured on three cores of a
loaded machine.

==============================================  ===  ==========================================
Run                                             CI   Time
==============================================  ===  ==========================================
signoff design and bench checks, 12 runs        yes  41 s (build 32 s, runs 8 s)
directed runs of ``core_drop_inside_tb``, 18    yes  53 s (build 50 s, runs 3 s)
every run of both tops (``tb/run.sh``), 42      no   112 s (two builds, runs 12 s)
``tb/drop_faults.sh``, 18 planted faults        no   116 s
``tb/netlist_unchanged.sh``                     no   103 s (four syntheses, structural match)
==============================================  ===  ==========================================
