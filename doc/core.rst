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
``MULTIPLIER_PIPELINED`` = 0, a radix-2 unit holds the multiply in EX for 35
cycles, one step per cycle.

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
the cell samples while its clock is low. The enable is or-ed with the reset of
its domain, so every gate is also open during reset and a gated register sees
its reset at a clock edge in every simulator. The register file has one gate
per register. The brackets in those names are part of the instance name, so
escape them in a Tcl pattern.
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
``g_btb.u_btb.u_gate_update``                        core    branch target buffer update register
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

Each domain has its own reset. Both are asserted asynchronously and released
through a two-flop synchronizer clocked in the domain they reset.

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
  until the bus domain has left reset as described above.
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
zero produces no edge.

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
