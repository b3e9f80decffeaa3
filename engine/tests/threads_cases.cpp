// Schedules at several thread counts

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <set>
#include <stdexcept>
#include <sstream>
#include <string>
#include <vector>

#include "harness/evaluate.hpp"
#include "harness/generate.hpp"
#include "harness/session.hpp"
#include "worked_inputs.hpp"

using namespace skewtest;

namespace {

// Failing pins are explained in chunks of a thirty-second of their number, from 4 to 16
int chunkSize(int failing) { return std::min(16, std::max(4, (failing + 31) / 32)); }

struct ThreadCase {
    std::string name;
    Inputs inputs;
    std::vector<std::string> extra;
};

// Schedule text without the run-time lines, split on newlines so a missing final newline still differs
std::vector<std::string> comparedLines(const std::string& text) {
    std::vector<std::string> lines;
    size_t start = 0;
    while (start <= text.size()) {
        size_t end = text.find('\n', start);
        std::string line = text.substr(start, end == std::string::npos ? std::string::npos : end - start);
        if (end == std::string::npos) {
            if (!line.empty()) lines.push_back(line + " <no final newline>");
            break;
        }
        if (line.rfind("summary\tseconds", 0) != 0) lines.push_back(line);
        start = end + 1;
    }
    return lines;
}

std::string shown(const std::string& line) {
    std::string text;
    for (char c : line) text += c == '\t' ? std::string("\\t") : std::string(1, c);
    return "'" + text + "'";
}

struct Comparison {
    bool equal = true;
    int differing = 0;
    std::string first;
};

Comparison compareSchedules(const std::string& reference, const std::string& other) {
    Comparison result;
    std::vector<std::string> left = comparedLines(reference), right = comparedLines(other);
    const std::string none = "<missing>";
    size_t count = std::max(left.size(), right.size());
    for (size_t i = 0; i < count; ++i) {
        const std::string& a = i < left.size() ? left[i] : none;
        const std::string& b = i < right.size() ? right[i] : none;
        if (a == b) continue;
        ++result.differing;
        if (result.first.empty())
            result.first = "kept line " + std::to_string(i + 1) + ": " + shown(a) + " against " + shown(b);
    }
    if (left.size() != right.size())
        result.first += " (" + std::to_string(left.size()) + " against " + std::to_string(right.size()) + " lines)";
    result.equal = result.differing == 0;
    return result;
}

std::string readText(const std::string& path) {
    std::ifstream stream(path, std::ios::binary);
    std::stringstream text;
    text << stream.rdbuf();
    return text.str();
}

// Figures that show what the reference schedule exercised
struct Coverage {
    int cases = 0;
    int failingPins = 0;
    int mostFailing = 0;
    int casesOverChunk = 0;
    int holdReasons = 0;
    int certificates = 0;
    int deratedHoldMembers = 0;
    int promotes = 0;
    int deratedCases = 0;
    int portCases = 0;
    int noEditCases = 0;
    int flowCases = 0;

    void print() const {
        std::cout << "coverage: " << cases << " cases, " << failingPins << " failing pins, most " << mostFailing
                  << " in one case, " << casesOverChunk << " cases over one chunk, " << holdReasons
                  << " on hold pins, " << certificates << " certificates, " << deratedHoldMembers
                  << " derated hold members, " << promotes << " promote records, " << deratedCases
                  << " derated cases, " << portCases << " cases with port records, " << noEditCases
                  << " with --no-edits, " << flowCases << " with --solver flow" << std::endl;
    }
};

bool hasArgument(const std::vector<std::string>& extra, const std::string& argument) {
    for (const auto& item : extra)
        if (item == argument) return true;
    return false;
}

void tally(const ThreadCase& threadCase, const Schedule& schedule, Check& check, Coverage& coverage) {
    std::set<std::string> failingHold;
    for (const auto& pin : schedule.pins)
        if ((pin.check == "hold" || pin.check == "gating_hold") && pin.slackAfter.value < 0.0)
            failingHold.insert(pin.mode + "\t" + pin.pin);
    int holdReasons = 0;
    for (const auto& reason : schedule.reasons) holdReasons += failingHold.count(reason.mode + "\t" + reason.pin);
    bool derated = threadCase.inputs.graph.param("setup_capture_derate") != 1.0;
    int deratedHoldMembers = 0;
    for (const auto& member : schedule.members) deratedHoldMembers += derated && member.ratio.has_value();

    int failing = static_cast<int>(schedule.reasons.size());
    const int size = chunkSize(failing);
    int chunks = (failing + size - 1) / size;
    check.note("failing pins " + std::to_string(failing) + " (" + std::to_string(chunks) + " chunks of " +
               std::to_string(size) + "), " + std::to_string(holdReasons) + " on hold pins, " +
               std::to_string(schedule.certificates.size()) + " certificates, " + std::to_string(schedule.members.size()) + " members, " +
               std::to_string(schedule.promotes.size()) + " promote records, " +
               std::to_string(schedule.choices.size()) + " choices");
    auto summary = schedule.summaryText("failing_pins");
    check.expect(summary == std::optional<std::string>(std::to_string(failing)), "summary failing_pins matches",
                 summary.value_or("missing"));

    ++coverage.cases;
    coverage.failingPins += failing;
    coverage.mostFailing = std::max(coverage.mostFailing, failing);
    coverage.casesOverChunk += failing > chunkSize(failing);
    coverage.holdReasons += holdReasons;
    coverage.certificates += static_cast<int>(schedule.certificates.size());
    coverage.deratedHoldMembers += deratedHoldMembers;
    coverage.promotes += static_cast<int>(schedule.promotes.size());
    coverage.deratedCases += derated;
    coverage.portCases += !threadCase.inputs.graph.ports.empty();
    coverage.noEditCases += hasArgument(threadCase.extra, "--no-edits");
    coverage.flowCases += hasArgument(threadCase.extra, "flow");
}

struct RunSettings {
    std::vector<int> counts = {1, 2, 3, 8};
    int repeats = 1;
};

struct CaseOutcome {
    int result = 1;
    bool referenceWritten = false;
    int failing = 0;
};

// Run one case at every thread count and compare each schedule with the one of a single thread
CaseOutcome runThreadCase(const Session& session, const ThreadCase& threadCase, const RunSettings& settings,
                          Coverage& coverage) {
    CaseOutcome outcome;
    const Graph& graph = threadCase.inputs.graph;
    Check check("threads_" + threadCase.name + " (" + std::to_string(graph.nodes.size()) + " nodes, " +
                std::to_string(graph.terms.size()) + " terms, " +
                std::to_string(threadCase.inputs.menu.options.size()) + " options)");
    std::string base = "threads_" + threadCase.name;
    std::string directory = session.prepare(base);
    std::string graphPath = directory + "/graph.tsv", menuPath = directory + "/menu.tsv";
    writeGraph(graph, graphPath);
    writeMenu(threadCase.inputs.menu, menuPath);

    // Run the single-thread reference first
    auto extra = threadCase.extra;
    extra.insert(extra.end(), {"--threads", "1"});
    CaseRun reference = session.runFiles(base + "/threads_1", graphPath, menuPath, check, extra);
    if (!check.expect(reference.run.exitCode == 0 && reference.schedule.has_value(),
                      "engine exits 0 with a schedule at 1 thread", reference.run.standardError.substr(0, 200))) {
        outcome.result = check.finish();
        return outcome;
    }
    outcome.referenceWritten = true;
    outcome.failing = static_cast<int>(reference.schedule->reasons.size());
    tally(threadCase, *reference.schedule, check, coverage);
    std::string referenceText = readText(reference.schedulePath);

    // Compare the default and every other count with it
    std::vector<std::string> labels = {"default"};
    for (int count : settings.counts)
        if (count != 1)
            for (int repeat = 0; repeat < settings.repeats; ++repeat) labels.push_back(std::to_string(count));
    int run = 0;
    for (const std::string& label : labels) {
        extra = threadCase.extra;
        if (label != "default") extra.insert(extra.end(), {"--threads", label});
        CaseRun other = session.runFiles(base + "/run_" + std::to_string(++run), graphPath, menuPath, check, extra);
        std::string what = label == "default" ? "without --threads" : "at " + label + " threads";
        if (!check.expect(other.run.exitCode == 0 && other.scheduleWritten, "engine exits 0 with a schedule " + what,
                          other.run.standardError.substr(0, 200)))
            continue;
        Comparison comparison = compareSchedules(referenceText, readText(other.schedulePath));
        check.expect(comparison.equal, "schedule " + what + " equals the one at 1 thread",
                     comparison.equal ? "" : std::to_string(comparison.differing) + " lines differ, first " +
                                                 comparison.first);
    }
    outcome.result = check.finish();
    return outcome;
}

// Rename every node, term, point, port, leaf and option of a case, keeping R, so copies stay apart
Inputs renamed(const Inputs& in, const std::string& tag) {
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

// Place copies of worked cases side by side in one graph, which keeps the parameters of the first
Inputs tiled(const std::vector<Inputs>& parts, int copies) {
    for (const auto& part : parts)
        for (const auto& [name, value] : part.graph.params)
            if (name != "wns" && part.graph.paramText(name) != parts.front().graph.paramText(name))
                throw std::runtime_error("tiled parts differ in parameter " + name);

    Inputs out;
    out.graph = parts.front().graph;
    out.graph.nodes.clear();
    out.graph.terms.clear();
    out.graph.ports.clear();
    out.graph.leaves.clear();
    out.graph.nodes.push_back(parts.front().graph.nodes.front());
    for (int copy = 0; copy < copies; ++copy)
        for (size_t part = 0; part < parts.size(); ++part) {
            Inputs piece = renamed(parts[part], "c" + std::to_string(copy) + "p" + std::to_string(part));
            for (const auto& record : piece.graph.nodes)
                if (record.id != "R") out.graph.nodes.push_back(record);
            out.graph.terms.insert(out.graph.terms.end(), piece.graph.terms.begin(), piece.graph.terms.end());
            out.graph.ports.insert(out.graph.ports.end(), piece.graph.ports.begin(), piece.graph.ports.end());
            out.graph.leaves.insert(out.graph.leaves.end(), piece.graph.leaves.begin(), piece.graph.leaves.end());
            out.graph.version = std::max(out.graph.version, piece.graph.version);
            out.menu.options.insert(out.menu.options.end(), piece.menu.options.begin(), piece.menu.options.end());
            out.menu.disturbs.insert(out.menu.disturbs.end(), piece.menu.disturbs.begin(), piece.menu.disturbs.end());
            out.menu.version = std::max(out.menu.version, piece.menu.version);
        }
    setBlockWns(out.graph);
    return out;
}

std::vector<ThreadCase> workedCases() {
    std::vector<ThreadCase> cases = {
        {"prerepair_hold_room", prerepairHoldRoomInputs(), {}},
        {"met_hold_small_margin", metHoldSmallMarginInputs(), {}},
        {"gate_sinks_as_endpoints", gateSinksAsEndpointsInputs(), {}},
        {"group_lends_slack_lp", groupLendsSlackInputs(), {"--solver", "lp"}},
        {"group_lends_slack_flow", groupLendsSlackInputs(), {"--solver", "flow"}},
        {"mixed_corner_single_ratio", mixedCornerInputs(false), {}},
        {"mixed_corner_ratio_range", mixedCornerInputs(true), {}},
        {"rounding_keeps_pin_sum", roundingInputs("trim", 0.0), {}},
        {"rounding_guard_band", roundingInputs("schedule", 0.03), {}},
        {"promote_through_r", promoteThroughRInputs(), {}},
        {"promote_look_ahead", promoteLookAheadInputs(), {}},
        {"promote_look_ahead_flow", promoteLookAheadInputs(), {"--solver", "flow"}},
        {"trim_hold_fix", trimHoldFixInputs(), {}},
        {"no_edits_reasons", trimHoldFixInputs(), {"--no-edits"}},
        {"derated_loop", twoNodeLoopInputs(true), {}},
        {"unit_loop_lp", twoNodeLoopInputs(false), {"--solver", "lp"}},
        {"unit_loop_flow", twoNodeLoopInputs(false), {"--solver", "flow"}},
        {"reasons_after_schedule", reasonsAfterScheduleInputs(), {}},
        {"cap_latency", capLatencyInputs(), {}},
        {"cap_spread", capSpreadInputs(), {}},
        {"dont_touch", dontTouchInputs(), {}},
        {"zero_slack_ties", zeroSlackTiesInputs(), {}},
        {"disconnected_node", disconnectedNodeInputs(), {}},
        {"empty_graph", emptyGraphInputs(), {}},
        {"menu_limits", menuLimitsInputs(), {}},
        {"disturb_accounting", disturbAccountingInputs(), {}},
        {"disturb_reference", disturbReferenceInputs(), {}},
        {"disturb_reference_inside", disturbReferenceInsideInputs(), {}},
        {"self_loop_derates", selfLoopInputs(), {}},
        {"port_cycle", portChainInputs(true), {}},
        {"port_register_promote", portChainInputs(false), {}},
        {"port_records_absent", portChainInputs(false, false), {}},
        {"port_alternative_proof", portAlternativeInputs(), {}},
        {"port_spread_cap", portSpreadInputs(true), {}},
        {"port_spread_register", portSpreadInputs(false), {}},
        {"port_setup_hold", portSetupHoldInputs(true), {}},
        {"port_setup_hold_register", portSetupHoldInputs(false), {}},
        {"leaf_fanout_shared", leafFanoutInputs(4), {}},
        {"leaf_fanout_full", leafFanoutInputs(2), {}},

        // The gate case without edits leaves its 64 sinks failing
        {"gate_sinks_no_edits", gateSinksAsEndpointsInputs(), {"--no-edits"}},
    };

    // Tile the derated trim cases, hold conflicts, ports and disturbs included
    std::vector<Inputs> derated = {metHoldSmallMarginInputs(), mixedCornerInputs(false), mixedCornerInputs(true),
                                   trimHoldFixInputs(),         twoNodeLoopInputs(true), dontTouchInputs(),
                                   selfLoopInputs(),            portSetupHoldInputs(true), portSetupHoldInputs(false),
                                   disturbAccountingInputs()};
    cases.push_back({"tiled_derated", tiled(derated, 6), {}});
    cases.push_back({"tiled_derated_no_edits", tiled(derated, 6), {"--no-edits"}});

    // Tile the unit trim cases, promotions and port loops included
    std::vector<Inputs> unit = {promoteThroughRInputs(), promoteLookAheadInputs(), reasonsAfterScheduleInputs(),
                                portChainInputs(true),   portChainInputs(false),   portAlternativeInputs(),
                                zeroSlackTiesInputs(),   groupLendsSlackInputs()};
    cases.push_back({"tiled_unit", tiled(unit, 6), {}});
    cases.push_back({"tiled_unit_flow", tiled(unit, 6), {"--solver", "flow"}});
    return cases;
}

// Generated cases of each kind, sized as in the oracle batches unless a size is given
std::vector<ThreadCase> generatedCases(const std::string& kind, unsigned first, unsigned last, int nodes, int terms) {
    std::vector<ThreadCase> cases;
    for (unsigned seed = first; seed <= last; ++seed) {
        RandomSpec spec;
        spec.seed = seed;
        std::vector<std::string> extra;
        if (kind == "unit") {
            spec.unitFactors = true;
            spec.nodes = 3 + seed % 6;
            spec.terms = 10 + (seed * 7) % 31;
            if (seed % 2 == 0) extra = {"--solver", "flow"};
        } else if (kind == "derated") {
            bool medium = seed % 3 == 0;
            spec.nodes = medium ? 20 + seed % 21 : 3 + seed % 6;
            spec.terms = medium ? 100 + (seed * 13) % 101 : 10 + (seed * 7) % 31;
        } else if (kind == "schedule") {
            spec.step = "schedule";
            spec.holdRoom = true;
            spec.nodes = 4 + seed % 8;
            spec.terms = 20 + (seed * 7) % 41;
        } else if (kind == "trimhold") {
            spec.failingHolds = true;
            spec.nodes = 4 + seed % 8;
            spec.terms = 20 + (seed * 7) % 41;
            if (seed % 4 == 0) extra = {"--no-edits"};
        } else if (kind == "large") {
            spec.unitFactors = seed % 2 == 0;
            spec.nodes = 100;
            spec.terms = 300;
            spec.failingHolds = seed % 3 == 0;
            if (seed % 4 == 1) extra = {"--no-edits"};
        } else {
            throw std::runtime_error("unknown kind " + kind);
        }
        if (nodes > 0) spec.nodes = nodes;
        if (terms > 0) spec.terms = terms;
        Instance instance = randomInstance(spec);
        cases.push_back({kind + "_" + std::to_string(seed), {instance.graph, instance.menu}, extra});
    }
    return cases;
}

// The comparison must report a change in any one kept line, and only there
int selfcheck() {
    Check check("threads_compare_selfcheck");
    const std::string schedule =
        "format\tnsukka-skew-schedule\t1\n"
        "summary\tstatus\tok\n"
        "summary\tfailing_pins\t2\n"
        "summary\tseconds\t0.012\n"
        "summary\tseconds_reasons\t0.004\n"
        "target\tm\t0.105263\t0.052632\t0.052632\n"
        "choice\tm\to_m\t0.110000\t0.055000\tadd_delay m o_m\n"
        "pin\tfunc\tmem0/A_ADDR[0]\tsetup\t-0.200000\t-0.104500\n"
        "pin\tfunc\trd_reg/D\thold\t0.010000\t-0.020000\n"
        "reason\tfunc\tmem0/A_ADDR[0]\tlatency_cap\tC1\n"
        "reason\tfunc\trd_reg/D\tcycle\tC2\n"
        "certificate\tC1\tlatency_cap\t-0.200000\tlatency_cap node=m limit=1.1000 latency=1.0000 "
        "multiplier=0.950000 contribution=0.095000; total=-0.105000\n"
        "certificate\tC2\tcycle\t-0.020000\tnodes=m\n"
        "member\tC1\ts_addr\t1.000000\t-0.200000\t\n"
        "member\tC2\th_read\t1.000000\t0.010000\t0.5000\n"
        "promote\taddr_reg\n";
    auto changedIn = [](std::string text, const std::string& from, const std::string& to) {
        size_t at = text.find(from);
        if (at == std::string::npos) throw std::runtime_error("self-check text lacks " + from);
        return text.replace(at, from.size(), to);
    };
    auto changed = [&](const std::string& from, const std::string& to) { return changedIn(schedule, from, to); };

    check.section("equal schedules");
    check.expect(compareSchedules(schedule, schedule).equal, "a schedule equals itself");
    std::string timed = changedIn(changed("seconds\t0.012", "seconds\t3.500"), "reasons\t0.004", "reasons\t1.250");
    check.expect(compareSchedules(schedule, timed).equal, "run times are ignored");

    check.section("one line changed");
    const std::vector<std::pair<std::string, std::string>> edits = {
        {"reason\tfunc\trd_reg/D\tcycle\tC2", "reason\tfunc\trd_reg/D\tshortfall\tC2"},
        {"reason\tfunc\trd_reg/D\tcycle\tC2", "reason\tfunc\trd_reg/D\tcycle\t"},
        {"latency=1.0000 multiplier=0.950000", "latency=1.0000 multiplier=0.950001"},
        {"certificate\tC2\tcycle\t-0.020000", "certificate\tC2\tcycle\t-0.020001"},
        {"member\tC2\th_read\t1.000000\t0.010000\t0.5000", "member\tC2\th_read\t1.000000\t0.010000\t0.5200"},
        {"choice\tm\to_m\t0.110000", "choice\tm\to_m\t0.110001"},
        {"target\tm\t0.105263", "target\tm\t0.105264"},
        {"promote\taddr_reg", "promote\tptr_reg"},
        {"summary\tfailing_pins\t2", "summary\tfailing_pins\t3"},
        {"pin\tfunc\trd_reg/D\thold\t0.010000\t-0.020000", "pin\tfunc\trd_reg/D\thold\t0.010000\t-0.020000 "},
    };
    for (const auto& [from, to] : edits) {
        Comparison comparison = compareSchedules(schedule, changed(from, to));
        check.expect(!comparison.equal && comparison.differing == 1, "one differing line reported for " + shown(to),
                     comparison.first);
    }

    check.section("lines moved, lost or added");
    std::string swapped = changed("reason\tfunc\tmem0/A_ADDR[0]\tlatency_cap\tC1\nreason\tfunc\trd_reg/D\tcycle\tC2\n",
                                  "reason\tfunc\trd_reg/D\tcycle\tC2\nreason\tfunc\tmem0/A_ADDR[0]\tlatency_cap\tC1\n");
    check.expect(!compareSchedules(schedule, swapped).equal, "two reasons in swapped order differ");
    check.expect(!compareSchedules(schedule, changed("promote\taddr_reg\n", "")).equal, "a lost promote differs");
    check.expect(!compareSchedules(schedule, schedule + "promote\tptr_reg\n").equal, "an added promote differs");
    check.expect(!compareSchedules(schedule, schedule.substr(0, schedule.size() - 1)).equal,
                 "a missing final newline differs");
    check.expect(!compareSchedules(schedule, changed("member\tC1", "member\tC1\r")).equal, "a carriage return differs");
    check.expect(!compareSchedules(schedule, changed("summary\tstatus\tok\n", "")).equal,
                 "a lost summary line other than a run time differs");
    return check.finish();
}

}  // namespace

int main(int argc, char** argv) {
    std::vector<std::string> rest;
    Session session = Session::fromArguments(argc, argv, rest);
    if (rest.size() == 1 && rest[0] == "--selfcheck") return selfcheck();

    std::string kind;
    unsigned first = 1, last = 1;
    int requireFailing = 0, nodes = 0, terms = 0;
    bool expectDifference = false;
    RunSettings settings;
    try {
        for (size_t i = 0; i < rest.size(); ++i) {
            bool value = i + 1 < rest.size();
            if (rest[i] == "--kind" && value)
                kind = rest[++i];
            else if (rest[i] == "--seeds" && value && std::sscanf(rest[i + 1].c_str(), "%u-%u", &first, &last) == 2)
                ++i;
            else if (rest[i] == "--require-failing" && value)
                requireFailing = std::stoi(rest[++i]);
            else if (rest[i] == "--add-threads" && value)
                settings.counts.push_back(std::stoi(rest[++i]));
            else if (rest[i] == "--repeat" && value)
                settings.repeats = std::stoi(rest[++i]);
            else if (rest[i] == "--nodes" && value)
                nodes = std::stoi(rest[++i]);
            else if (rest[i] == "--terms" && value)
                terms = std::stoi(rest[++i]);
            else if (rest[i] == "--expect-difference")
                expectDifference = true;
            else
                throw std::runtime_error("unknown argument " + rest[i]);
        }
        if (kind.empty()) throw std::runtime_error("no --kind given");
    } catch (const std::exception& error) {
        std::cerr << error.what() << std::endl
                  << "usage: engine_threads_cases --engine PATH [--work DIR] --kind worked|KIND [--seeds A-B]"
                     " [--nodes N --terms N] [--require-failing N] [--add-threads N] [--repeat N]"
                     " [--expect-difference] | --selfcheck"
                  << std::endl;
        return 2;
    }

    std::vector<ThreadCase> cases;
    try {
        cases = kind == "worked" ? workedCases() : generatedCases(kind, first, last, nodes, terms);
    } catch (const std::exception& error) {
        std::cerr << error.what() << std::endl;
        return 2;
    }
    std::string countText;
    for (int count : settings.counts) countText += (countText.empty() ? "" : ", ") + std::to_string(count);
    std::cout << "comparing " << cases.size() << " " << kind << " cases at " << countText
              << " threads and without the option, " << settings.repeats << " run(s) at each count above 1"
              << std::endl;

    Coverage coverage;
    int passed = 0, failed = 0, missed = 0;
    for (const auto& threadCase : cases) {
        CaseOutcome outcome = runThreadCase(session, threadCase, settings, coverage);
        if (outcome.result == 0)
            ++passed;
        else
            ++failed;

        // A stand-in engine that alters a reason must be caught on every case with a reason
        if (expectDifference && (!outcome.referenceWritten || (outcome.failing > 0) != (outcome.result != 0))) {
            ++missed;
            std::cout << "   MISSED " << threadCase.name << (outcome.referenceWritten ? "" : " gave no reference")
                      << std::endl;
        }
    }
    std::cout << "cases: " << passed << " passed, " << failed << " failed" << std::endl;
    coverage.print();

    // A batch that never reaches a second chunk, or misses a feature it is meant to cover, tests too little
    Check batch("threads_" + kind + " batch");
    batch.expect(coverage.cases == static_cast<int>(cases.size()), "every case gave a reference schedule");
    batch.expect(coverage.mostFailing >= requireFailing,
                 "largest case reaches " + std::to_string(requireFailing) + " failing pins",
                 std::to_string(coverage.mostFailing));
    if (kind == "worked") {
        batch.expect(coverage.holdReasons > 0, "hold pins among the reasons");
        batch.expect(coverage.deratedHoldMembers > 0, "derated hold members with their ratio");
        batch.expect(coverage.promotes > 0, "promote records");
        batch.expect(coverage.portCases > 0, "cases with port records");
        batch.expect(coverage.noEditCases > 0 && coverage.flowCases > 0, "runs with --no-edits and --solver flow");
    }
    if (expectDifference) {
        batch.expect(missed == 0, "every altered schedule reported, and no other", std::to_string(missed) + " missed");
        batch.expect(failed > 0, "the stand-in engine was rejected");
        return batch.finish();
    }
    int batchResult = batch.finish();
    return failed == 0 && batchResult == 0 ? 0 : 1;
}
