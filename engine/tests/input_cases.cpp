// Rejected inputs of the engine

#include <filesystem>
#include <fstream>
#include <functional>
#include <iostream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "harness/evaluate.hpp"
#include "harness/session.hpp"

using namespace skewtest;

namespace {

using Lines = std::vector<std::string>;

Lines readLines(const std::string& path) {
    std::ifstream stream(path);
    Lines lines;
    std::string line;
    while (std::getline(stream, line)) lines.push_back(line);
    return lines;
}

void writeLines(const Lines& lines, const std::string& path) {
    std::ofstream stream(path);
    for (const auto& line : lines) stream << line << '\n';
}

// Replace the first line that starts with prefix, or fail loudly when none does
void replaceLine(Lines& lines, const std::string& prefix, const std::string& replacement) {
    for (auto& line : lines)
        if (line.rfind(prefix, 0) == 0) {
            line = replacement;
            return;
        }
    throw std::runtime_error("no line starts with '" + prefix + "'");
}

void removeLine(Lines& lines, const std::string& prefix) {
    for (auto it = lines.begin(); it != lines.end(); ++it)
        if (it->rfind(prefix, 0) == 0) {
            lines.erase(it);
            return;
        }
    throw std::runtime_error("no line starts with '" + prefix + "'");
}

// A small valid pair that the engine accepts, at the newest version unless asked for version 1
void validInputs(Graph& graph, Menu& menu, int version = 2) {
    graph = baseGraph("trim", true);
    graph.version = version;
    graph.leaves = {{"clk_leaf_m", 3}, {"clk_leaf_n", 0}};
    addNode(graph, "m", "sram", -0.10, 0.30, 0.50, 0.50);
    addTerm(graph, "s_addr", "setup", "mem0/A_ADDR[0]", "R", "addr_reg", "m", "mem0", -0.10);
    addTerm(graph, "s_read", "setup", "rd_reg/D", "m", "mem0", "R", "rd_reg", 0.30);
    addTerm(graph, "h_read", "hold", "rd_reg/D", "m", "mem0", "R", "rd_reg", 0.05);
    addNode(graph, "n", "group", -0.10, 0.10, 0.50, 0.50);
    addTerm(graph, "s_n", "setup", "n_reg/D", "R", "src_reg", "n", "n_reg", 0.20);
    setBlockWns(graph);
    menu = Menu{};
    menu.version = version;
    addOption(menu, "o_m", "m", "add_delay", 0.11, 0.055);
    menu.options.back().leafNet = "clk_leaf_m";
    menu.options.back().loads = -1;
    addOption(menu, "o_n", "n", "move", 0.05, 0.025);
    menu.options.back().leafNet = "clk_leaf_m";
    menu.options.back().loads = 2;
    addDisturb(menu, "o_m", "n", 0.002, 0.001);
}

struct Mutation {
    std::function<void(Lines& graph, Lines& menu)> edit;
    std::vector<std::string> extra;
    std::string graphOverride;
};

// Expect exit code 1, a message, and no schedule
int expectRejected(const Session& session, const std::string& name, const Mutation& mutation) {
    Check check(name);
    Graph graph;
    Menu menu;
    validInputs(graph, menu);
    std::string directory = session.prepare(name);
    std::string graphPath = directory + "/graph.tsv", menuPath = directory + "/menu.tsv";
    writeGraph(graph, graphPath);
    writeMenu(menu, menuPath);
    Lines graphLines = readLines(graphPath), menuLines = readLines(menuPath);
    try {
        mutation.edit(graphLines, menuLines);
    } catch (const std::exception& error) {
        check.expect(false, "input mutation applies", error.what());
        return check.finish();
    }
    writeLines(graphLines, graphPath);
    writeLines(menuLines, menuPath);
    if (!mutation.graphOverride.empty()) graphPath = mutation.graphOverride;

    CaseRun run = session.runFiles(name, graphPath, menuPath, check, mutation.extra);
    if (!run.run.command.empty()) {
        check.expect(!run.run.timedOut && !run.run.signaled, "engine ended by itself");
        check.expect(run.run.exitCode == 1, "exit code 1 for a rejected input", std::to_string(run.run.exitCode));
        check.expect(!run.run.standardError.empty(), "message on standard error");
        if (!mutation.extra.empty())
            check.expect(run.run.standardError.find(mutation.extra.front()) != std::string::npos,
                         "message names " + mutation.extra.front());
        check.expect(!run.scheduleWritten, "no schedule written");
    }
    return check.finish();
}

// The unmodified inputs must pass, so every rejection above is due to its own mutation.
// A version 1 pair, without leaf fanout, is still read.
int expectAccepted(const Session& session, int version) {
    const std::string name = version == 1 ? "valid_v1_inputs_accepted" : "valid_inputs_accepted";
    Check check(name);
    Graph graph;
    Menu menu;
    validInputs(graph, menu, version);
    CaseRun run = session.run(name, graph, menu, check);
    if (check.expect(run.run.exitCode == 0 && run.schedule.has_value(), "engine exits 0 with a schedule"))
        checkSchedule(graph, menu, *run.schedule, check);
    return check.finish();
}

const std::string tab = "\t";

}  // namespace

int main(int argc, char** argv) {
    std::vector<std::string> rest;
    Session session = Session::fromArguments(argc, argv, rest);
    const std::map<std::string, Mutation> mutations = {
        {"reject_empty_file", {[](Lines& graph, Lines&) { graph.clear(); }, {}, ""}},
        {"reject_header_missing", {[](Lines& graph, Lines&) { graph.erase(graph.begin()); }, {}, ""}},
        {"reject_header_name",
         {[](Lines& graph, Lines&) { graph[0] = "format" + tab + "nsukka-skew-menu" + tab + "1"; }, {}, ""}},
        {"reject_header_spaces", {[](Lines& graph, Lines&) { graph[0] = "format nsukka-skew-graph 1"; }, {}, ""}},
        {"reject_graph_version",
         {[](Lines& graph, Lines&) { graph[0] = "format" + tab + "nsukka-skew-graph" + tab + "3"; }, {}, ""}},
        {"reject_menu_version",
         {[](Lines&, Lines& menu) { menu[0] = "format" + tab + "nsukka-skew-menu" + tab + "0"; }, {}, ""}},
        {"reject_node_fields",
         {[](Lines& graph, Lines&) {
              replaceLine(graph, "node" + tab + "m" + tab,
                          "node\tm\tsram\tu_m\t1.0000\t0.5000\t-0.1000\t0.3000\t0.5000\t0.5000\t0");
          },
          {},
          ""}},
        {"reject_term_fields",
         {[](Lines& graph, Lines&) {
              replaceLine(graph, "term" + tab + "s_addr" + tab,
                          "term\ts_addr\tsetup\tfunc\tmem0/A_ADDR[0]\tR\taddr_reg\tm\tmem0\t-0.1000\t0.0000\textra");
          },
          {},
          ""}},
        {"reject_param_fields",
         {[](Lines& graph, Lines&) { replaceLine(graph, "param" + tab + "window", "param\twindow"); }, {}, ""}},
        {"reject_option_fields",
         {[](Lines&, Lines& menu) {
              replaceLine(menu, "option" + tab,
                          "option\to_m\tm\tadd_delay\t0.1100\t0.0550\t2\t0.0600\t7.2600\tadd_delay m o_m");
          },
          {},
          ""}},
        {"reject_disturb_fields",
         {[](Lines&, Lines& menu) { replaceLine(menu, "disturb" + tab, "disturb\to_m\tn\t0.0020\t0.0010\t0.0000"); },
          {},
          ""}},
        {"reject_unknown_record",
         {[](Lines& graph, Lines&) { graph.push_back("edge\tR\tm\t0.1000"); }, {}, ""}},
        {"reject_unparsed_slack",
         {[](Lines& graph, Lines&) {
              replaceLine(graph, "term" + tab + "s_addr" + tab,
                          "term\ts_addr\tsetup\tfunc\tmem0/A_ADDR[0]\tR\taddr_reg\tm\tmem0\t-0.1000x\t0.0000");
          },
          {},
          ""}},
        {"reject_nan_slack",
         {[](Lines& graph, Lines&) {
              replaceLine(graph, "term" + tab + "s_read" + tab,
                          "term\ts_read\tsetup\tfunc\trd_reg/D\tm\tmem0\tR\trd_reg\tnan\t0.0000");
          },
          {},
          ""}},
        {"reject_unknown_check",
         {[](Lines& graph, Lines&) {
              replaceLine(graph, "term" + tab + "h_read" + tab,
                          "term\th_read\trecovery\tfunc\trd_reg/D\tm\tmem0\tR\trd_reg\t0.0500\t0.0000");
          },
          {},
          ""}},
        {"reject_unknown_kind",
         {[](Lines& graph, Lines&) {
              replaceLine(graph, "node" + tab + "m" + tab,
                          "node\tm\tflop\tu_m\t1.0000\t0.5000\t-0.1000\t0.3000\t0.5000\t0.5000\t0\troot/mux");
          },
          {},
          ""}},
        {"reject_unknown_term_node",
         {[](Lines& graph, Lines&) {
              replaceLine(graph, "term" + tab + "s_addr" + tab,
                          "term\ts_addr\tsetup\tfunc\tmem0/A_ADDR[0]\tQ\taddr_reg\tm\tmem0\t-0.1000\t0.0000");
          },
          {},
          ""}},
        {"reject_unknown_option_node",
         {[](Lines&, Lines& menu) {
              replaceLine(menu, "option" + tab,
                          "option\to_m\tQ\tadd_delay\t0.1100\t0.0550\t2\t0.0600\t7.2600\tadd_delay Q o_m\t-\t0");
          },
          {},
          ""}},
        {"reject_unknown_disturb_option",
         {[](Lines&, Lines& menu) { replaceLine(menu, "disturb" + tab, "disturb\to_none\tn\t0.0020\t0.0010"); }, {}, ""}},
        {"reject_version_mismatch",
         {[](Lines&, Lines& menu) {
              menu[0] = "format" + tab + "nsukka-skew-menu" + tab + "1";
              for (auto& line : menu)
                  if (line.rfind("option" + tab, 0) == 0) line = line.substr(0, line.rfind(tab, line.rfind(tab) - 1));
          },
          {},
          ""}},
        {"reject_leaf_fields", {[](Lines& graph, Lines&) { graph.push_back("leaf\tclk_leaf_x"); }, {}, ""}},
        {"reject_leaf_negative_free", {[](Lines& graph, Lines&) { graph.push_back("leaf\tclk_leaf_x\t-1"); }, {}, ""}},
        {"reject_leaf_unparsed_free", {[](Lines& graph, Lines&) { graph.push_back("leaf\tclk_leaf_x\t2.5"); }, {}, ""}},
        {"reject_leaf_repeated", {[](Lines& graph, Lines&) { graph.push_back("leaf\tclk_leaf_m\t1"); }, {}, ""}},
        {"reject_option_unknown_leaf",
         {[](Lines&, Lines& menu) {
              replaceLine(menu, "option" + tab + "o_n" + tab,
                          "option\to_n\tn\tmove\t0.0500\t0.0250\t2\t0.0600\t7.2600\tmove n o_n\tclk_leaf_x\t2");
          },
          {},
          ""}},
        {"reject_option_loads_without_leaf",
         {[](Lines&, Lines& menu) {
              replaceLine(menu, "option" + tab + "o_n" + tab,
                          "option\to_n\tn\tmove\t0.0500\t0.0250\t2\t0.0600\t7.2600\tmove n o_n\t-\t2");
          },
          {},
          ""}},
        {"reject_option_unparsed_loads",
         {[](Lines&, Lines& menu) {
              replaceLine(menu, "option" + tab + "o_n" + tab,
                          "option\to_n\tn\tmove\t0.0500\t0.0250\t2\t0.0600\t7.2600\tmove n o_n\tclk_leaf_m\t+-2");
          },
          {},
          ""}},
        {"reject_missing_ref", {[](Lines& graph, Lines&) { removeLine(graph, "node" + tab + "R" + tab); }, {}, ""}},
        {"reject_second_ref",
         {[](Lines& graph, Lines&) {
              graph.push_back("node\tR2\tref\treference\t1.0000\t0.5000\t0.0000\t0.0000\t1.0000\t1.0000\t0\troot/mux");
          },
          {},
          ""}},
        {"reject_missing_graph_file", {[](Lines&, Lines&) {}, {}, "/nonexistent/graph.tsv"}},
        {"reject_unknown_solver", {[](Lines&, Lines&) {}, {"--solver", "simplex"}, ""}},

        // Thread counts outside 1 to 256, or not a whole number
        {"reject_threads_zero", {[](Lines&, Lines&) {}, {"--threads", "0"}, ""}},
        {"reject_threads_negative", {[](Lines&, Lines&) {}, {"--threads", "-1"}, ""}},
        {"reject_threads_over_limit", {[](Lines&, Lines&) {}, {"--threads", "257"}, ""}},
        {"reject_threads_wrapped", {[](Lines&, Lines&) {}, {"--threads", "4294967297"}, ""}},
        {"reject_threads_word", {[](Lines&, Lines&) {}, {"--threads", "x"}, ""}},
        {"reject_threads_empty", {[](Lines&, Lines&) {}, {"--threads", ""}, ""}},
        {"reject_threads_fraction", {[](Lines&, Lines&) {}, {"--threads", "2.5"}, ""}},
        {"reject_threads_trailing", {[](Lines&, Lines&) {}, {"--threads", "2x"}, ""}},
        {"reject_threads_missing_value", {[](Lines&, Lines&) {}, {"--threads"}, ""}},

        // Hard terms infeasible at zero shift: x_m >= LO = 0.10 and x_m <= x_n + 0.01 <= HI_n = 0.02
        {"reject_hard_negative_cycle",
         {[](Lines& graph, Lines&) {
              replaceLine(graph, "node" + tab + "m" + tab,
                          "node\tm\tsram\tu_m\t1.0000\t0.5000\t0.1000\t0.3000\t1.0000\t1.0000\t0\troot/mux");
              graph.push_back("node\tn\tgroup\tu_n\t1.0000\t0.5000\t-0.1000\t0.0200\t1.0000\t1.0000\t0\troot/mux");
              graph.push_back("term\th_nm\thold\tfunc\tmem0/A_DIN[0]\tn\tu_n_reg\tm\tmem0\t0.0100\t0.0000");
          },
          {},
          ""}},

        // Typical slew limits that are not positive numbers
        {"reject_slew_max_zero",
         {[](Lines& graph, Lines&) { graph.insert(graph.begin() + 1, "param\tslew_max\t0.0000"); }, {}, ""}},
        {"reject_slew_max_negative",
         {[](Lines& graph, Lines&) { graph.insert(graph.begin() + 1, "param\tslew_max\t-0.1500"); }, {}, ""}},
        {"reject_slew_max_word",
         {[](Lines& graph, Lines&) { graph.insert(graph.begin() + 1, "param\tslew_max\tfast"); }, {}, ""}},
    };
    if (rest.size() == 1 && rest[0] == "--list") {
        std::cout << "valid_inputs_accepted" << std::endl << "valid_v1_inputs_accepted" << std::endl;
        for (const auto& [name, mutation] : mutations) std::cout << name << std::endl;
        return 0;
    }
    if (rest.size() != 1) {
        std::cerr << "usage: engine_input_cases --engine PATH [--work DIR] CASE | --list" << std::endl;
        return 2;
    }
    if (rest[0] == "valid_inputs_accepted") return expectAccepted(session, 2);
    if (rest[0] == "valid_v1_inputs_accepted") return expectAccepted(session, 1);
    auto found = mutations.find(rest[0]);
    if (found == mutations.end()) {
        std::cerr << "unknown case " << rest[0] << std::endl;
        return 2;
    }
    return expectRejected(session, found->first, found->second);
}
