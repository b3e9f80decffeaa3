// Worked case inputs
#pragma once

#include <algorithm>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "harness/session.hpp"

namespace skewtest {

struct Inputs {
    Graph graph;
    Menu menu;
};

// Store-data flop into A_DIN at -0.18 ns hold before repair, 0.08 ns of padding room.
// Hold may fall to -0.26, so 1.05 * 0.5 * x <= 0.08 and x <= 0.152381, short of the 0.210526 the address wants.
// o_150 leaves hold at -0.18 - 1.05 * 0.072 = -0.2556 and the address at -0.0575, o_170 would give -0.26568.
inline Inputs prerepairHoldRoomInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("schedule", true);
    graph.setParam("setup_guard", 0.01);
    addNode(graph, "m", "sram", -0.30, 0.40, 0.40, 0.50);
    addTerm(graph, "h_din", "hold", "dcache_data0/A_DIN[3]", "R", "store_data_reg[3]", "m", "dcache_data0", -0.18, 0.08);
    addTerm(graph, "s_addr", "setup", "dcache_data0/A_ADDR[2]", "R", "addr_reg[2]", "m", "dcache_data0", -0.20);
    addTerm(graph, "s_read", "setup", "load_reg[5]/D", "m", "dcache_data0", "R", "load_reg[5]", 0.40);
    setBlockWns(graph);
    addOption(in.menu, "o_150", "m", "add_delay", 0.15, 0.072);
    addOption(in.menu, "o_170", "m", "add_delay", 0.17, 0.0816);
    addOption(in.menu, "o_adv", "m", "resize", -0.30, -0.135);
    return in;
}

// Met holds of 3 and 4 ps. Capture hold 0.003 - 1.05 * 0.6 * x >= 0 gives x <= 0.0047619.
// At the favourable ratio 0.50 the setup-hold conflict stands: -0.05 + (0.95 / 0.525) * 0.003 = -0.044571.
inline Inputs metHoldSmallMarginInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", true);
    addNode(graph, "grp", "group", -0.10, 0.10, 0.50, 0.60);
    addTerm(graph, "h_in", "hold", "ex_q_reg[0]/D", "R", "id_q_reg", "grp", "ex_q_reg[0]", 0.003);
    addTerm(graph, "h_out", "hold", "mem_q_reg[0]/D", "grp", "ex_q_reg[0]", "R", "mem_q_reg[0]", 0.004);
    addTerm(graph, "s_in", "setup", "ex_q_reg[1]/D", "R", "id_q_reg", "grp", "ex_q_reg[1]", -0.05);
    addTerm(graph, "s_out", "setup", "mem_q_reg[1]/D", "grp", "ex_q_reg[1]", "R", "mem_q_reg[1]", 0.20);
    setBlockWns(graph);
    addOption(in.menu, "o_4", "grp", "add_delay", 0.004, 0.0022);
    addOption(in.menu, "o_10", "grp", "add_delay", 0.010, 0.0055);
    return in;
}

// Gate at -0.40 with 64 sinks at -0.05 into R, block WNS -0.50 from a path inside R.
// Sinks clear at x = -0.05 / 1.05 = -0.047619 and the gating check drops to -0.445238.
// With o_m50 the gating pin ends at -0.4475, the sinks at +0.0025, TNS -0.9475 against -4.10 before.
inline Inputs gateSinksAsEndpointsInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", true);
    addNode(graph, "g", "gate", -0.20, 0.30, 0.50, 0.60);
    addTerm(graph, "gate_en", "gating_setup", "icg_ex/GATE", "R", "ex_en_reg", "g", "icg_ex", -0.40);
    for (int i = 0; i < 64; ++i) {
        std::string index = "[" + std::to_string(i) + "]";
        addTerm(graph, "sink" + std::to_string(i), "setup", "dst_reg" + index + "/D", "g", "ex_stage_reg" + index, "R",
                "dst_reg" + index, -0.05);
    }
    addTerm(graph, "mul", "setup", "mul_reg[7]/D", "R", "mul_a_reg[3]", "R", "mul_reg[7]", -0.50);
    setBlockWns(graph);
    addOption(in.menu, "o_m50", "g", "resize", -0.05, -0.0275);
    addOption(in.menu, "o_m30", "g", "resize", -0.03, -0.0165);
    addOption(in.menu, "o_175", "g", "add_delay", 0.175, 0.0963);
    return in;
}

// 8 flops at -0.30 with one outgoing path at +0.05, unit factors.
// x = 0.30 clears the captures and leaves the outgoing pin at -0.25: TNS -2.40 becomes -0.25.
// Keeping the outgoing pin non-negative would stop at x = 0.05 and TNS -2.00.
inline Inputs groupLendsSlackInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", false);
    addNode(graph, "grp", "group", -0.10, 0.40);
    for (int i = 0; i < 8; ++i) {
        std::string index = "[" + std::to_string(i) + "]";
        addTerm(graph, "acc" + std::to_string(i), "setup", "acc_reg" + index + "/D", "R", "ctl_reg", "grp",
                "acc_reg" + index, -0.30);
    }
    addTerm(graph, "out", "setup", "ctl_reg/D", "grp", "acc_reg[7]", "R", "ctl_reg", 0.05);
    setBlockWns(graph);
    addOption(in.menu, "o_300", "grp", "add_delay", 0.30, 0.30);
    addOption(in.menu, "o_050", "grp", "add_delay", 0.05, 0.05);
    return in;
}

// SRAM read data at -0.20 setup and +0.11 hold on the bypass, both launched by the macro.
// With one ratio of 0.48 the window is 0.20 / 0.95 = 0.210526 to 0.11 / (1.05 * 0.48) = 0.218254.
// o_214 gives setup +0.0033 and hold 0.11 - 1.05 * 0.10272 = +0.002144.
// With ratios 0.48 to 0.52 the plan stops at 0.11 / (1.05 * 0.52) = 0.201465, and at the favourable
// ratio the weighted sum is -0.20 + (0.95 / 0.504) * 0.11 = +0.0073, so no certificate stands.
inline Inputs mixedCornerInputs(bool ratioRange) {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", true);
    addNode(graph, "grp", "group", -0.10, 0.30, 0.48, ratioRange ? 0.52 : 0.48);
    addTerm(graph, "s_rd", "setup", "byp_reg/D", "R", "dcache_data1", "grp", "byp_reg", -0.20);
    addTerm(graph, "h_byp", "hold", "byp_reg/D", "R", "dcache_data1", "grp", "byp_reg", 0.11);
    setBlockWns(graph);
    if (ratioRange) {
        addOption(in.menu, "o_200", "grp", "add_delay", 0.20, 0.104);
        addOption(in.menu, "o_214", "grp", "add_delay", 0.214, 0.11128);
    } else {
        addOption(in.menu, "o_200", "grp", "add_delay", 0.20, 0.096);
        addOption(in.menu, "o_214", "grp", "add_delay", 0.214, 0.10272);
        addOption(in.menu, "o_230", "grp", "add_delay", 0.23, 0.1104);
    }
    return in;
}

// 4 address pins at -0.285 and 32 read pins at +0.315, target 0.30 leaves every pin at 0.
// The nearest cell, 0.32, gives 32 * (0.315 - 0.336) = -0.672. 0.275 gives 4 * -0.02375 = -0.095
// with the reads at +0.02625. With a 0.03 guard, 0.25 leaves the reads at +0.0525 and TNS -0.19.
inline Inputs roundingInputs(const std::string& step, double guard) {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph(step, true);
    graph.setParam("setup_guard", guard);
    addNode(graph, "m", "sram", -0.10, 0.40, 0.50, 0.50);
    for (int i = 0; i < 4; ++i) {
        std::string index = "[" + std::to_string(i) + "]";
        addTerm(graph, "addr" + std::to_string(i), "setup", "icache_data0/A_ADDR" + index, "R", "pc_reg" + index, "m",
                "icache_data0", -0.285);
    }
    for (int i = 0; i < 32; ++i) {
        std::string index = "[" + std::to_string(i) + "]";
        addTerm(graph, "read" + std::to_string(i), "setup", "if_reg" + index + "/D", "m", "icache_data0", "R",
                "if_reg" + index, 0.315);
    }
    setBlockWns(graph);
    addOption(in.menu, "o_320", "m", "add_delay", 0.32, 0.16);
    addOption(in.menu, "o_275", "m", "add_delay", 0.275, 0.1375);
    addOption(in.menu, "o_250", "m", "add_delay", 0.25, 0.125);
    return in;
}

// The three terms sum to -0.15 whatever the shifts. The least shift puts it all on r1_reg/D
// (x_m = -0.10, x_r1 = +0.05) and leaves r3_reg/D and mem0/A_ADDR[0] at exactly 0.
inline Inputs promoteThroughRInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", false);
    addNode(graph, "m", "sram", -0.30, 0.30);
    addNode(graph, "r1", "group", -0.30, 0.30);
    addTerm(graph, "t_m_r1", "setup", "r1_reg/D", "m", "mem0", "r1", "r1_reg", -0.30);
    addTerm(graph, "t_r1_r3", "setup", "r3_reg/D", "r1", "r1_reg", "R", "r3_reg", 0.05);
    addTerm(graph, "t_r0_m", "setup", "mem0/A_ADDR[0]", "R", "r0_reg", "m", "mem0", 0.10);
    setBlockWns(graph);
    addOption(in.menu, "o_m", "m", "resize", -0.10, -0.10);
    addOption(in.menu, "o_r1", "r1", "add_delay", 0.05, 0.05);
    return in;
}

// The promote_through_r loop with a second way through R: m is entered from r0_reg (+0.10) or r5_reg
// (+0.12), and r1 leaves to r3_reg (+0.05) or r4_reg (+0.06). The cheapest loop, -0.30 + 0.05 + 0.10 =
// -0.15, asks for r0_reg and r3_reg. With those out of R the next one, -0.30 + 0.06 + 0.12 = -0.12,
// asks for r4_reg and r5_reg, so one schedule names all four.
inline Inputs promoteLookAheadInputs() {
    Inputs in = promoteThroughRInputs();
    addTerm(in.graph, "t_r1_r4", "setup", "r4_reg/D", "r1", "r1_reg", "R", "r4_reg", 0.06);
    addTerm(in.graph, "t_r5_m", "setup", "mem0/A_ADDR[1]", "R", "r5_reg", "m", "mem0", 0.12);
    setBlockWns(in.graph);
    return in;
}

// Hold clears at 0.95 * 0.5 * x = 0.02, x = 0.042105. o_60 gives -0.02 + 0.95 * 0.033 = +0.01135,
// o_20 only -0.00955. The setup pins of the node keep 0.437 and 0.457.
inline Inputs trimHoldFixInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", true);
    addNode(graph, "g", "group", -0.10, 0.10, 0.50, 0.60);
    addTerm(graph, "h_addr", "hold", "dcache_tag0/A_ADDR[4]", "g", "addr_q_reg[4]", "R", "dcache_tag0", -0.02);
    addTerm(graph, "s_addr", "setup", "dcache_tag0/A_ADDR[4]", "g", "addr_q_reg[4]", "R", "dcache_tag0", 0.50);
    addTerm(graph, "s_in", "setup", "addr_q_reg[4]/D", "R", "pc_next_reg[4]", "g", "addr_q_reg[4]", 0.40);
    addTerm(graph, "h_in", "hold", "addr_q_reg[4]/D", "R", "pc_next_reg[4]", "g", "addr_q_reg[4]", 0.30);
    addTerm(graph, "other", "setup", "csr_reg[2]/D", "R", "csr_wdata_reg[2]", "R", "csr_reg[2]", -0.10);
    setBlockWns(graph);
    addOption(in.menu, "o_60", "g", "add_delay", 0.06, 0.033);
    addOption(in.menu, "o_20", "g", "add_delay", 0.02, 0.011);
    return in;
}

// At x_A = x_B = -0.30, A->B is -0.02 - 0.285 + 0.315 = +0.01 and B->A +0.03.
// The least shift passing both is x_A = -0.105, x_B = -0.095, and beta peaks at +0.0195 (x_A = -0.30,
// x_B = -0.29). With unit factors the loop sum is -0.02 for every shift and beta is -0.01.
inline Inputs twoNodeLoopInputs(bool derated) {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", derated);
    double ratioLo = derated ? 0.50 : 1.0, ratioHi = derated ? 0.60 : 1.0;
    addNode(graph, "A", "group", -0.30, 0.10, ratioLo, ratioHi);
    addNode(graph, "B", "group", -0.30, 0.10, ratioLo, ratioHi);
    addTerm(graph, "t_ab", "setup", "b_reg/D", "A", "a_reg", "B", "b_reg", -0.02);
    addTerm(graph, "t_ba", "setup", "a_reg/D", "B", "b_reg", "A", "a_reg", 0.00);
    setBlockWns(graph);
    if (derated) {
        addOption(in.menu, "o_a110", "A", "resize", -0.11, -0.0605);
        addOption(in.menu, "o_a300", "A", "remove", -0.30, -0.165);
        addOption(in.menu, "o_b100", "B", "resize", -0.10, -0.055);
        addOption(in.menu, "o_b300", "B", "remove", -0.30, -0.165);
    } else {
        addOption(in.menu, "o_a110", "A", "resize", -0.11, -0.11);
        addOption(in.menu, "o_b100", "B", "resize", -0.10, -0.10);
    }
    return in;
}

// X = 0.40 clears the three address pins and leaves b1 at -0.30 and b2 at -0.10.
// Certificates: address + b1 = -0.30, address + b2 = -0.10. Both read pins sit on the register that
// launches the address, so every loop closes in R.
inline Inputs reasonsAfterScheduleInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", false);
    addNode(graph, "m", "sram", -0.10, 0.50);
    for (int i = 0; i < 3; ++i)
        addTerm(graph, "addr" + std::to_string(i), "setup", "btb_tag0/A_ADDR[" + std::to_string(i) + "]", "R",
                "ptr_reg", "m", "btb_tag0", -0.40);
    addTerm(graph, "b1", "setup", "ptr_reg/D", "m", "btb_tag0", "R", "ptr_reg", 0.10);
    addTerm(graph, "b2", "setup", "ptr_reg/SCD", "m", "btb_tag0", "R", "ptr_reg", 0.30);
    setBlockWns(graph);
    addOption(in.menu, "o_400", "m", "add_delay", 0.40, 0.40);
    addOption(in.menu, "o_300", "m", "add_delay", 0.30, 0.30);
    addOption(in.menu, "o_200", "m", "add_delay", 0.20, 0.20);
    return in;
}

// Latency cap: x <= 1.10 - 1.00 = 0.10, the address pin ends at -0.20 + 0.095 = -0.105
inline Inputs capLatencyInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", true);
    graph.setParam("latency_max", 1.10);
    addNode(graph, "m", "sram", -0.10, 0.30, 0.50, 0.50, 1.00);
    addTerm(graph, "s_addr", "setup", "mem0/A_ADDR[0]", "R", "addr_reg", "m", "mem0", -0.20);
    addTerm(graph, "s_read", "setup", "rd_reg/D", "m", "mem0", "R", "rd_reg", 0.40);
    setBlockWns(graph);
    addOption(in.menu, "o_100", "m", "add_delay", 0.10, 0.05);
    addOption(in.menu, "o_200", "m", "add_delay", 0.20, 0.10);
    return in;
}

// Spread cap: m2 is held at 0 by its read pin, so x_m1 <= 0.08 and the address ends at -0.19 + 0.076 = -0.114.
// R sits at 1.04 ns, inside the scheduled range, so it does not matter whether R counts in the spread.
inline Inputs capSpreadInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", true);
    graph.setParam("spread_max", 0.08);
    graph.nodes.front().latSlow = 1.04;
    addNode(graph, "m1", "sram", -0.10, 0.30, 0.50, 0.50, 1.00);
    addNode(graph, "m2", "sram", -0.10, 0.30, 0.50, 0.50, 1.00);
    addTerm(graph, "s_addr1", "setup", "mem1/A_ADDR[0]", "R", "addr_reg", "m1", "mem1", -0.19);
    addTerm(graph, "s_read2", "setup", "rd2_reg/D", "m2", "mem2", "R", "rd2_reg", 0.0);
    addTerm(graph, "h_read2", "hold", "rd2_reg/D", "m2", "mem2", "R", "rd2_reg", 0.0);
    setBlockWns(graph);
    addOption(in.menu, "o1_80", "m1", "add_delay", 0.08, 0.04);
    addOption(in.menu, "o1_120", "m1", "add_delay", 0.12, 0.06);
    addOption(in.menu, "o2_40", "m2", "add_delay", 0.04, 0.02);
    return in;
}

// Latency cap broken on entry: m enters at 1.15 ns against a cap of 1.10 ns and may not get later, so its
// address stays at -0.20 with a cap total of -0.20 + (1.10 - 1.15) = -0.25. n has 0.10 ns under the cap,
// which takes its pin from -0.19 to -0.09.
inline Inputs capLatencyEntryInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", false);
    graph.setParam("latency_max", 1.10);
    addNode(graph, "m", "sram", -0.10, 0.30, 1.0, 1.0, 1.15);
    addNode(graph, "n", "group", -0.10, 0.30, 1.0, 1.0, 1.00);
    addTerm(graph, "s_addr", "setup", "mem0/A_ADDR[0]", "R", "addr_reg", "m", "mem0", -0.20);
    addTerm(graph, "s_read", "setup", "rd_reg/D", "m", "mem0", "R", "rd_reg", 0.40);
    addTerm(graph, "s_n", "setup", "n_reg/D", "R", "src_reg", "n", "n_reg", -0.19);
    addTerm(graph, "s_n_out", "setup", "dst_reg/D", "n", "n_reg", "R", "dst_reg", 0.40);
    setBlockWns(graph);
    addOption(in.menu, "o_m50", "m", "add_delay", 0.05, 0.05);
    addOption(in.menu, "o_m_adv", "m", "resize", -0.05, -0.05);
    addOption(in.menu, "o_n100", "n", "add_delay", 0.10, 0.10);
    addOption(in.menu, "o_n200", "n", "add_delay", 0.20, 0.20);
    return in;
}

// Spread cap broken on entry: m1 (1.00 ns, dont-touch) and m2 (1.12 ns) spread 0.12 ns
// against a cap of 0.08 ns. m2 may not get later, so its address stays at -0.10 with a cap total of
// -0.10 + 0.08 - 1.12 + 1.00 = -0.14. m3 (1.05 ns) may move inside the range and takes 0.05 ns.
inline Inputs capSpreadEntryInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", false);
    graph.setParam("spread_max", 0.08);
    graph.nodes.front().latSlow = 1.04;
    addNode(graph, "m1", "sram", 0.0, 0.0, 1.0, 1.0, 1.00, true);
    addNode(graph, "m2", "sram", -0.10, 0.30, 1.0, 1.0, 1.12);
    addNode(graph, "m3", "sram", -0.10, 0.30, 1.0, 1.0, 1.05);
    addTerm(graph, "s_read1", "setup", "rd1_reg/D", "m1", "mem1", "R", "rd1_reg", 0.40);
    addTerm(graph, "s_addr2", "setup", "mem2/A_ADDR[0]", "R", "addr_reg", "m2", "mem2", -0.10);
    addTerm(graph, "s_read2", "setup", "rd2_reg/D", "m2", "mem2", "R", "rd2_reg", 0.40);
    addTerm(graph, "s_addr3", "setup", "mem3/A_ADDR[0]", "R", "addr_reg", "m3", "mem3", -0.05);
    addTerm(graph, "s_read3", "setup", "rd3_reg/D", "m3", "mem3", "R", "rd3_reg", 0.40);
    setBlockWns(graph);
    addOption(in.menu, "o2_40", "m2", "add_delay", 0.04, 0.04);
    addOption(in.menu, "o3_50", "m3", "add_delay", 0.05, 0.05);
    addOption(in.menu, "o3_100", "m3", "add_delay", 0.10, 0.10);
    return in;
}

// Slew limit from the graph: with slew_max 0.20 the 0.160 ns option is kept and the 0.210 ns one dropped.
// o_slew210 would clear the address (-0.22 + 0.95 * 0.25 > 0), o_slew160 leaves -0.03, o_150 -0.0775.
inline Inputs menuSlewMaxInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", true);
    graph.setParam("slew_max", 0.20);
    addNode(graph, "m", "sram", -0.10, 0.30, 0.50, 0.50);
    addTerm(graph, "s_addr", "setup", "mem0/A_ADDR[0]", "R", "addr_reg", "m", "mem0", -0.22);
    addTerm(graph, "s_read", "setup", "rd_reg/D", "m", "mem0", "R", "rd_reg", 0.40);
    setBlockWns(graph);
    addOption(in.menu, "o_slew210", "m", "add_delay", 0.25, 0.125, 4, 0.210);
    addOption(in.menu, "o_slew160", "m", "add_delay", 0.20, 0.10, 4, 0.160);
    addOption(in.menu, "o_150", "m", "add_delay", 0.15, 0.075, 4, 0.09);
    return in;
}

// Dont-touch SRAM next to a movable group: only the group moves, -0.05 + 0.95 * 0.06 = +0.007
inline Inputs dontTouchInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", true);
    addNode(graph, "m", "sram", 0.0, 0.0, 0.50, 0.50, 1.0, true);
    addNode(graph, "grp", "group", -0.10, 0.20, 0.50, 0.50);
    addTerm(graph, "s_addr", "setup", "mem0/A_ADDR[0]", "R", "addr_reg", "m", "mem0", -0.10);
    addTerm(graph, "s_read", "setup", "rd_reg/D", "m", "mem0", "R", "rd_reg", 0.50);
    addTerm(graph, "s_grp", "setup", "acc_reg/D", "R", "ctl_reg", "grp", "acc_reg", -0.05);
    setBlockWns(graph);
    addOption(in.menu, "o_g", "grp", "add_delay", 0.06, 0.03);
    return in;
}

// Zero-slack ties: the only optimum is x_A = x_B = 0.10, where all five pins are exactly 0
inline Inputs zeroSlackTiesInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", false);
    addNode(graph, "A", "group", -0.20, 0.20);
    addNode(graph, "B", "group", -0.20, 0.20);
    addTerm(graph, "t_ab", "setup", "b_reg/D", "A", "a_reg", "B", "b_reg", 0.0);
    addTerm(graph, "t_ba", "setup", "a_reg/D", "B", "b_reg", "A", "a_reg", 0.0);
    addTerm(graph, "t_in", "setup", "a_reg/E", "R", "src_reg", "A", "a_reg", -0.10);
    addTerm(graph, "t_out_a", "setup", "dst_reg/D", "A", "a_reg", "R", "dst_reg", 0.10);
    addTerm(graph, "t_out_b", "setup", "dst2_reg/D", "B", "b_reg", "R", "dst2_reg", 0.10);
    setBlockWns(graph);
    addOption(in.menu, "o_a", "A", "add_delay", 0.10, 0.10);
    addOption(in.menu, "o_b", "B", "add_delay", 0.10, 0.10);
    return in;
}

// Disconnected node: no terms, so any shift only costs
inline Inputs disconnectedNodeInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", true);
    addNode(graph, "m", "sram", -0.10, 0.30, 0.50, 0.50);
    addNode(graph, "iso", "group", -0.20, 0.20, 0.50, 0.50);
    addTerm(graph, "s_addr", "setup", "mem0/A_ADDR[0]", "R", "addr_reg", "m", "mem0", -0.10);
    addTerm(graph, "s_read", "setup", "rd_reg/D", "m", "mem0", "R", "rd_reg", 0.30);
    setBlockWns(graph);
    addOption(in.menu, "o_m", "m", "add_delay", 0.11, 0.055);
    addOption(in.menu, "o_iso_p", "iso", "add_delay", 0.05, 0.025);
    addOption(in.menu, "o_iso_n", "iso", "resize", -0.05, -0.025);
    return in;
}

inline Inputs emptyGraphInputs() {
    Inputs in;
    in.graph = baseGraph("trim", true);
    return in;
}

// Menu limits: the 0.20 ns options break fanout 8 or the 0.150 ns slew, so only 0.15 ns is legal
inline Inputs menuLimitsInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", true);
    addNode(graph, "m", "sram", -0.10, 0.30, 0.50, 0.50);
    addTerm(graph, "s_addr", "setup", "mem0/A_ADDR[0]", "R", "addr_reg", "m", "mem0", -0.19);
    addTerm(graph, "s_read", "setup", "rd_reg/D", "m", "mem0", "R", "rd_reg", 0.40);
    setBlockWns(graph);
    addOption(in.menu, "o_fanout9", "m", "move", 0.20, 0.10, 9, 0.08);
    addOption(in.menu, "o_slew160", "m", "add_delay", 0.20, 0.10, 4, 0.160);
    addOption(in.menu, "o_150", "m", "add_delay", 0.15, 0.075, 4, 0.09);
    return in;
}

// Disturb: o_move delays n by 25 ps at the fast corner, leaving n_reg/D at 0.02 - 1.05 * 0.025 = -0.00625.
// o_buf leaves the address at -0.19 + 0.95 * 0.18 = -0.019.
inline Inputs disturbAccountingInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", true);
    addNode(graph, "m", "sram", -0.10, 0.30, 0.50, 0.50);
    addNode(graph, "n", "group", -0.10, 0.10, 0.80, 0.90);
    addTerm(graph, "s_addr", "setup", "mem0/A_ADDR[0]", "R", "addr_reg", "m", "mem0", -0.19);
    addTerm(graph, "s_read", "setup", "rd_reg/D", "m", "mem0", "R", "rd_reg", 0.40);
    addTerm(graph, "h_n", "hold", "n_reg/D", "R", "src_reg", "n", "n_reg", 0.02);
    setBlockWns(graph);
    addOption(in.menu, "o_move", "m", "move", 0.20, 0.10);
    addDisturb(in.menu, "o_move", "n", 0.03, 0.025);
    addOption(in.menu, "o_buf", "m", "add_delay", 0.18, 0.09);
    return in;
}

// Disturb at R: o_move delays some sinks of R by up to 0.03 ns, so the address launch at R takes the
// full figure and the pin ends at -0.19 + 0.95 * 0.20 - 1.05 * 0.03 = -0.0315. o_buf leaves it at
// -0.019 and wins.
inline Inputs disturbReferenceInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", true);
    addNode(graph, "m", "sram", -0.10, 0.30, 0.50, 0.50);
    addTerm(graph, "s_addr", "setup", "mem0/A_ADDR[0]", "R", "addr_reg", "m", "mem0", -0.19);
    addTerm(graph, "s_read", "setup", "rd_reg/D", "m", "mem0", "R", "rd_reg", 0.40);
    setBlockWns(graph);
    addOption(in.menu, "o_move", "m", "move", 0.20, 0.10);
    addDisturb(in.menu, "o_move", "R", 0.03, 0.025);
    addOption(in.menu, "o_buf", "m", "add_delay", 0.18, 0.09);
    return in;
}

// Disturb at R of both signs, one option at each node. Each end at R takes the worse of zero and every
// figure, so R spans -0.02..+0.03 slow and -0.015..+0.025 fast, and no end gains from a disturb:
// address  -0.19 + 0.95 * 0.20 - 1.05 * 0.03 = -0.0315     read  0.40 - 0.95 * 0.02 - 1.05 * 0.20 = 0.171
// read hold 0.20 + 0.95 * 0.10 - 1.05 * 0.025 = 0.26875    out  -0.05 - 0.95 * 0.02 + 1.05 * 0.05 = -0.0165
// n hold    0.10 - 0.95 * 0.015 + 1.05 * 0.025 = 0.112
// Both options beat either alone (pin sum -0.048 against -0.0815 and -0.2065).
inline Inputs disturbReferencePinsInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", true);
    addNode(graph, "m", "sram", -0.10, 0.30, 0.50, 0.50);
    addNode(graph, "n", "group", -0.10, 0.10, 0.50, 0.50);
    addTerm(graph, "s_addr", "setup", "mem0/A_ADDR[0]", "R", "addr_reg", "m", "mem0", -0.19);
    addTerm(graph, "s_read", "setup", "rd_reg/D", "m", "mem0", "R", "rd_reg", 0.40);
    addTerm(graph, "h_read", "hold", "rd_reg/D", "m", "mem0", "R", "rd_reg", 0.20);
    addTerm(graph, "s_out", "setup", "out_reg/D", "n", "n_reg", "R", "out_reg", -0.05);
    addTerm(graph, "h_in", "hold", "n_reg/D", "R", "src_reg", "n", "n_reg", 0.10);
    setBlockWns(graph);
    addOption(in.menu, "o_move", "m", "move", 0.20, 0.10);
    addDisturb(in.menu, "o_move", "R", 0.03, 0.025);
    addOption(in.menu, "o_n", "n", "resize", -0.05, -0.025);
    addDisturb(in.menu, "o_n", "R", -0.02, -0.015);
    return in;
}

// Paths inside R under the same disturbs: the launch end takes +0.03 (+0.025 fast) and the capture end
// -0.02 (-0.015 fast), since the disturbed sinks need not lie on the common clock path
// setup 0.06 - 0.95 * 0.02 - 1.05 * 0.03 = 0.0095    hold 0.05 - 0.95 * 0.015 - 1.05 * 0.025 = 0.0095
inline Inputs disturbReferenceInsideInputs() {
    Inputs in = disturbReferencePinsInputs();
    addTerm(in.graph, "s_rr", "setup", "b_reg/D", "R", "a_reg", "R", "b_reg", 0.06);
    addTerm(in.graph, "h_rr", "hold", "b_reg/D", "R", "a_reg", "R", "b_reg", 0.05);
    return in;
}

// Paths inside one node: a shift x lies on the common clock path of both registers, so both paths keep
// their slack at either corner. The target is the 0.20 / 0.95 = 0.210526 that cnt_reg[0]/D wants, and
// o_30 (+0.085 there) beats o_10 (-0.105). Reading the paths as SLACK + 0.95 * x - 1.05 * x instead
// would stop the target at 0.015 / (1.05 * 0.6 - 0.95 * 0.5) = 0.096774 and refuse o_30 for breaking
// the hold path at 0.015 - 0.10 * 0.18 = -0.003. The setup path stays at -0.02 and is unscheduled.
inline Inputs selfLoopInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", true);
    addNode(graph, "grp", "group", -0.10, 0.40, 0.50, 0.60);
    addTerm(graph, "s_in", "setup", "cnt_reg[0]/D", "R", "ctl_reg", "grp", "cnt_reg[0]", -0.20);
    addTerm(graph, "s_self", "setup", "cnt_reg[1]/D", "grp", "cnt_reg[0]", "grp", "cnt_reg[1]", -0.02);
    addTerm(graph, "h_self", "hold", "cnt_reg[2]/D", "grp", "cnt_reg[1]", "grp", "cnt_reg[2]", 0.015);
    setBlockWns(graph);
    addOption(in.menu, "o_10", "grp", "add_delay", 0.10, 0.055);
    addOption(in.menu, "o_30", "grp", "add_delay", 0.30, 0.18);
    return in;
}

// Input port rx_data[0] into the FIFO macro and out again, unit factors. For x <= 0.12 the pin sum is
// -0.20 + x, beyond it -0.08, so the shift cost stops the target at 0.12. o_100 leaves fifo0/A_DIN[0] at
// -0.10 and the exit path at +0.02. The loop sums to -0.20 + 0.12 = -0.08 whatever the shift, and the
// feedthrough rx_valid to tx_valid stays at -0.03 inside R.
// With the exit at output port tx_data[0] both ends are the port point, and the loop is a certificate.
// With the exit at register tx_q_reg[0] the loop crosses R between the port point and the register,
// so tx_q_reg[0] is promoted and the port is not.
inline Inputs portChainInputs(bool exitAtPort, bool portRecords = true) {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", false);
    addNode(graph, "m", "sram", -0.10, 0.30);
    addTerm(graph, "s_in", "setup", "fifo0/A_DIN[0]", "R", "rx_data[0]", "m", "fifo0", -0.20);
    if (exitAtPort)
        addTerm(graph, "s_out", "setup", "tx_data[0]", "m", "fifo0", "R", "tx_data[0]", 0.12);
    else
        addTerm(graph, "s_out", "setup", "tx_q_reg[0]/D", "m", "fifo0", "R", "tx_q_reg[0]", 0.12);
    addTerm(graph, "s_feed", "setup", "tx_valid", "R", "rx_valid", "R", "tx_valid", -0.03);
    setBlockWns(graph);
    if (portRecords) {
        graph.ports = {"rx_data[0]", "rx_valid", "tx_valid"};
        if (exitAtPort) graph.ports.push_back("tx_data[0]");
    }
    addOption(in.menu, "o_050", "m", "add_delay", 0.05, 0.05);
    addOption(in.menu, "o_100", "m", "add_delay", 0.10, 0.10);
    return in;
}

// Two exits from the FIFO macro, to register tx_q_reg[0] at +0.12 and to output port tx_data[0] at +0.15.
// The target stops at 0.12 as above, and o_100 leaves the exits at +0.02 and +0.05. The register exit
// gives the tighter loop (-0.08) but crosses R between a port and a register. Split at tx_q_reg[0],
// the loop through the port stands with sum -0.20 + 0.15 = -0.05, so nothing is promoted.
inline Inputs portAlternativeInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", false);
    addNode(graph, "m", "sram", -0.10, 0.30);
    addTerm(graph, "s_in", "setup", "fifo0/A_DIN[0]", "R", "rx_data[0]", "m", "fifo0", -0.20);
    addTerm(graph, "s_reg", "setup", "tx_q_reg[0]/D", "m", "fifo0", "R", "tx_q_reg[0]", 0.12);
    addTerm(graph, "s_port", "setup", "tx_data[0]", "m", "fifo0", "R", "tx_data[0]", 0.15);
    setBlockWns(graph);
    graph.ports = {"rx_data[0]", "tx_data[0]"};
    addOption(in.menu, "o_050", "m", "add_delay", 0.05, 0.05);
    addOption(in.menu, "o_100", "m", "add_delay", 0.10, 0.10);
    return in;
}

// The spread case with input port addr_in[0] launching the address. With the read exit at output port
// rd_out[0] the chain R -> m1 -> spread -> m2 -> R crosses R at the port point only, so it stands.
// Per unit of s_addr1, s_read2 takes 0.95 / 1.05 = 0.904762 to cancel the spread at m2, SUM = -0.19, the spread
// clause has c = a_m1 = b_m2 = 0.95 and C = 0.95 * 0.08 - 0.95 * 1.00 + 0.95 * 1.00 = 0.076, and
// total = -0.19 + 0.076 = -0.114, the address pin's slack after o1_80.
// With the read exit at register rd2_reg the chain crosses R between the port point and rd2_reg, so
// only rd2_reg is promoted.
inline Inputs portSpreadInputs(bool readAtPort) {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", true);
    graph.setParam("spread_max", 0.08);
    graph.nodes.front().latSlow = 1.04;
    addNode(graph, "m1", "sram", -0.10, 0.30, 0.50, 0.50, 1.00);
    addNode(graph, "m2", "sram", -0.10, 0.30, 0.50, 0.50, 1.00);
    addTerm(graph, "s_addr1", "setup", "mem1/A_ADDR[0]", "R", "addr_in[0]", "m1", "mem1", -0.19);
    std::string point = readAtPort ? "rd_out[0]" : "rd2_reg";
    std::string pin = readAtPort ? point : point + "/D";
    addTerm(graph, "s_read2", "setup", pin, "m2", "mem2", "R", point, 0.0);
    addTerm(graph, "h_read2", "hold", pin, "m2", "mem2", "R", point, 0.0);
    setBlockWns(graph);
    graph.ports = {"addr_in[0]"};
    if (readAtPort) graph.ports.push_back("rd_out[0]");
    addOption(in.menu, "o1_80", "m1", "add_delay", 0.08, 0.04);
    addOption(in.menu, "o1_120", "m1", "add_delay", 0.12, 0.06);
    addOption(in.menu, "o2_40", "m2", "add_delay", 0.04, 0.02);
    return in;
}

// The met-hold case with the setup path launched at input port cfg_in[1]. A hold constraint runs from
// launch to capture and a setup constraint the other way, so the conflict leaves R where the hold path
// starts and enters where the setup path starts. With the hold path launched at port cfg_in[0] both are
// the port point, and the certificate stands as in the register case, with h_in at
// 0.95 / (1.05 * 0.50) = 1.809524 per unit of s_in and SUM -0.05 + 1.809524 * 0.003 = -0.044571.
// With the hold path launched at register cfg_q_reg only cfg_q_reg is promoted.
inline Inputs portSetupHoldInputs(bool holdAtPort) {
    Inputs in = metHoldSmallMarginInputs();
    for (auto& term : in.graph.terms) {
        if (term.id == "s_in") term.launchPoint = "cfg_in[1]";
        if (term.id == "h_in") term.launchPoint = holdAtPort ? "cfg_in[0]" : "cfg_q_reg";
    }
    in.graph.ports = {"cfg_in[1]"};
    if (holdAtPort) in.graph.ports.push_back("cfg_in[0]");
    return in;
}

// Two groups at -0.20 each want 0.20 ns, which a move onto leaf clk_leaf_a gives, and each move adds
// 3 loads. With 4 free only the first group's move fits and the second takes its 0.10 ns delay cell,
// leaving its pin at -0.10. With 6 free both moves fit. With 2 free no move fits, even though the
// first group's delay cell takes 2 loads off that leaf, since a freed slot is not lent to another edit.
// Every delay cell frees loads on its own leaf, which has no free slot, and so always fits.
inline void addLeafOption(Menu& menu, const std::string& id, const std::string& node, const std::string& edit,
                          double shift, const std::string& leaf, int loads) {
    addOption(menu, id, node, edit, shift, shift);
    menu.options.back().leafNet = leaf;
    menu.options.back().loads = loads;
}

inline Inputs leafFanoutInputs(int free) {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("trim", false);
    graph.version = 2;
    addNode(graph, "g1", "group", -0.10, 0.30);
    addNode(graph, "g2", "group", -0.10, 0.30);
    addTerm(graph, "s_g1", "setup", "a_reg[0]/D", "R", "src_reg", "g1", "a_reg[0]", -0.20);
    addTerm(graph, "s_g2", "setup", "b_reg[0]/D", "R", "src_reg", "g2", "b_reg[0]", -0.20);
    setBlockWns(graph);
    graph.leaves = {{"clk_leaf_a", free}, {"clk_leaf_g1", 0}, {"clk_leaf_g2", 0}};
    in.menu.version = 2;
    addLeafOption(in.menu, "o_g1_move", "g1", "move", 0.20, "clk_leaf_a", 3);
    addLeafOption(in.menu, "o_g1_delay", "g1", "add_delay", 0.10, free == 2 ? "clk_leaf_a" : "clk_leaf_g1", -2);
    addLeafOption(in.menu, "o_g2_move", "g2", "move", 0.20, "clk_leaf_a", 3);
    addLeafOption(in.menu, "o_g2_delay", "g2", "add_delay", 0.10, "clk_leaf_g2", -1);
    return in;
}

// Thirty address paths launched at R want SRAM m later, and a write path launched at R wants group n
// later. The resize of n also makes some sinks of R earlier, by 0.01 ns slow and 0.005 ns fast, which
// moves only the early bounds of R, and the write path reaches -0.02 + 0.95 * 0.05 = 0.0275. Two
// hundred paths from R to dont-touch gate d pass at zero slack, so none of them is inert, but they read
// only the late slow bound of R. A trial of m re-times the 30 address paths and a trial of n the write
// path, so no trial needs more than 30 term evaluations. Re-timing every term of R would take 231.
inline Inputs retimedBoundsInputs() {
    Inputs in;
    Graph& graph = in.graph;
    graph = baseGraph("schedule", true);
    addNode(graph, "m", "sram", -0.10, 0.30, 0.50, 0.50);
    addNode(graph, "n", "group", -0.10, 0.10, 0.50, 0.50);
    addNode(graph, "d", "gate", 0.0, 0.0, 0.50, 0.50, 1.0, true);
    for (int i = 0; i < 30; ++i) {
        const std::string bit = "[" + std::to_string(i) + "]";
        addTerm(graph, "s_addr" + bit, "setup", "mem0/A_ADDR" + bit, "R", "addr_reg" + bit, "m", "mem0", -0.05);
    }
    addTerm(graph, "s_wr", "setup", "wr_reg/D", "R", "src_reg", "n", "wr_reg", -0.02);
    for (int i = 0; i < 200; ++i) {
        const std::string bit = "[" + std::to_string(i) + "]";
        addTerm(graph, "s_out" + bit, "setup", "out_reg" + bit + "/D", "R", "src_reg", "d", "out_reg" + bit, 0.0);
    }
    setBlockWns(graph);
    addOption(in.menu, "o_m", "m", "add_delay", 0.05, 0.025);
    addOption(in.menu, "o_n", "n", "resize", 0.05, 0.025);
    addDisturb(in.menu, "o_n", "R", -0.01, -0.005);
    return in;
}

// Rename every node, term, point, port, leaf and option of a case, keeping R, so copies stay apart
inline Inputs renamedCopy(const Inputs& in, const std::string& tag) {
    Inputs out = in;
    auto node = [&](const std::string& id) { return id == "R" ? id : id + "_" + tag; };
    auto point = [&](const std::string& name) { return name == "*" ? name : tag + "_" + name; };
    for (auto& record : out.graph.nodes) {
        record.id = node(record.id);
        if (record.id != "R") record.name = point(record.name);
    }
    for (auto& term : out.graph.terms) {
        term.id = term.id + "_" + tag;
        term.pin = point(term.pin);
        term.launchNode = node(term.launchNode);
        term.captureNode = node(term.captureNode);
        term.launchPoint = point(term.launchPoint);
        term.capturePoint = point(term.capturePoint);
    }
    for (auto& port : out.graph.ports) port = point(port);
    for (auto& leaf : out.graph.leaves) leaf.net = point(leaf.net);
    for (auto& option : out.menu.options) {
        option.id = option.id + "_" + tag;
        option.node = node(option.node);
        option.command = option.edit + " " + option.node + " " + option.id;
        if (option.leafNet != "-") option.leafNet = point(option.leafNet);
    }
    for (auto& disturb : out.menu.disturbs) {
        disturb.optionId = disturb.optionId + "_" + tag;
        disturb.node = node(disturb.node);
    }
    return out;
}

// Merge cases into one graph and menu with the R and parameters of the first. The parts must agree
// on every parameter but wns, and no node, term or option ID may repeat.
inline Inputs mergedInputs(const std::vector<Inputs>& parts) {
    Inputs out;
    if (parts.empty()) return out;
    out.graph = parts.front().graph;
    out.graph.nodes = {parts.front().graph.nodes.front()};
    out.graph.terms.clear();
    out.graph.ports.clear();
    out.graph.leaves.clear();

    std::set<std::string> nodes, terms, options;
    auto claim = [](std::set<std::string>& used, const std::string& id, const char* what) {
        if (!used.insert(id).second) throw std::runtime_error(std::string("merged inputs repeat ") + what + " " + id);
    };
    for (const auto& part : parts) {
        for (const auto& [name, value] : part.graph.params)
            if (name != "wns" && part.graph.paramText(name) != parts.front().graph.paramText(name))
                throw std::runtime_error("merged inputs differ in parameter " + name);
        for (const auto& record : part.graph.nodes) {
            if (record.id == "R") continue;
            claim(nodes, record.id, "node");
            out.graph.nodes.push_back(record);
        }
        for (const auto& term : part.graph.terms) {
            claim(terms, term.id, "term");
            out.graph.terms.push_back(term);
        }
        for (const auto& option : part.menu.options) {
            claim(options, option.id, "option");
            out.menu.options.push_back(option);
        }
        out.graph.ports.insert(out.graph.ports.end(), part.graph.ports.begin(), part.graph.ports.end());
        out.graph.leaves.insert(out.graph.leaves.end(), part.graph.leaves.begin(), part.graph.leaves.end());
        out.menu.disturbs.insert(out.menu.disturbs.end(), part.menu.disturbs.begin(), part.menu.disturbs.end());
        out.graph.version = std::max(out.graph.version, part.graph.version);
        out.menu.version = std::max(out.menu.version, part.menu.version);
    }
    setBlockWns(out.graph);
    return out;
}

// The reasons_after_schedule SRAM loop through R beside two copies of the unit two-node loop, tagged
// loop1 and loop2 (5 nodes, 9 terms). The loops never reach R, so each part keeps its own optimum, and
// beta is the SRAM part's -0.15 at x_m = 0.25, where the address and b1 both sit at -0.15.
// The two copies tie at exactly equal ratio, which Howard's distance step must settle.
inline Inputs threeUnitLoopsInputs() {
    return mergedInputs({reasonsAfterScheduleInputs(), renamedCopy(twoNodeLoopInputs(false), "loop1"),
                         renamedCopy(twoNodeLoopInputs(false), "loop2")});
}

}  // namespace skewtest
