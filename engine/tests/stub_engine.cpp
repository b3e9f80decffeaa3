// Stand-in engine for harness self-tests

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <iostream>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "harness/evaluate.hpp"
#include "harness/formats.hpp"
#include "harness/oracle.hpp"

using namespace skewtest;

namespace {

Number number(double value) { return Number{value, 6}; }

struct Rounding {
    std::map<std::string, const Option*> chosen;
};

Shifts shiftsOf(const Graph& graph, const Menu& menu, const Rounding& rounding) {
    Shifts shifts;
    for (const auto& node : graph.nodes) shifts[node.id] = {};
    std::set<std::string> ids;
    for (const auto& [node, option] : rounding.chosen) {
        ids.insert(option->id);
        addOptionShift(shifts, *option);
    }
    for (const auto& disturb : menu.disturbs)
        if (ids.count(disturb.optionId)) addDisturbShift(shifts, disturb);
    return shifts;
}

bool keepsHardTerms(const Graph& graph, const Shifts& shifts) {
    Derates derates = graphDerates(graph);
    double wns = graph.param("wns");
    for (const auto& term : graph.terms) {
        double after = termAfter(term, shifts, derates);
        if (term.isHoldKind() ? after < holdBound(term) - 1e-9 : after < wns - 1e-9) return false;
    }
    double latest = -1e9, earliest = 1e9;
    for (const auto& node : graph.nodes) {
        if (node.id == "R") continue;
        double x = shifts.at(node.id).slowLo;
        if (x < node.lo - 1e-9 || x > node.hi + 1e-9) return false;
        if (node.latSlow + x > graph.latencyLimit(node) + 1e-9) return false;
        latest = std::max(latest, node.latSlow + x);
        earliest = std::min(earliest, node.latSlow + x);
    }
    return latest < earliest || latest - earliest <= graph.spreadLimit() + 1e-9;
}

// Round node by node, largest target first, keeping hard terms and the pin sum
Rounding roundTargets(const Graph& graph, const Menu& menu, const std::map<std::string, double>& target, bool checked) {
    Rounding rounding;
    std::vector<std::string> order;
    for (const auto& [node, x] : target) order.push_back(node);
    std::sort(order.begin(), order.end(),
              [&](const std::string& a, const std::string& b) { return std::fabs(target.at(a)) > std::fabs(target.at(b)); });
    const double editCost = graph.param("edit_cost");
    double best = setupPinSum(graph, shiftsOf(graph, menu, rounding));
    for (const std::string& node : order) {
        std::vector<const Option*> candidates;
        for (const auto& option : menu.options)
            if (option.node == node && option.fanout <= 8 && option.slewTyp <= graph.slewLimit()) candidates.push_back(&option);
        std::sort(candidates.begin(), candidates.end(), [&](const Option* a, const Option* b) {
            return std::fabs(a->shiftSlow - target.at(node)) < std::fabs(b->shiftSlow - target.at(node));
        });
        for (const Option* option : candidates) {
            Rounding trial = rounding;
            trial.chosen[node] = option;
            Shifts shifts = shiftsOf(graph, menu, trial);
            double score = setupPinSum(graph, shifts) - editCost;
            if (!checked) {
                if (std::fabs(target.at(node)) > 1e-3) rounding = trial;
                break;
            }
            if (keepsHardTerms(graph, shifts) && score > best + 1e-9) {
                rounding = trial;
                best = score;
                break;
            }
        }
    }
    return rounding;
}

}  // namespace

int main(int argc, char** argv) {
    std::string graphPath, menuPath, outPath;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string flag = argv[i];
        if (flag == "--graph") graphPath = argv[i + 1];
        if (flag == "--menu") menuPath = argv[i + 1];
        if (flag == "--out") outPath = argv[i + 1];
    }
    const char* modeText = std::getenv("SKEW_STUB_MODE");
    const std::string mode = modeText ? modeText : "zero";

    Graph graph;
    Menu menu;
    try {
        graph = readGraph(graphPath);
        menu = readMenu(menuPath);
    } catch (const FormatError& error) {
        std::cerr << "stub_engine: " << error.what() << std::endl;
        return 1;
    }

    // Choose targets
    std::map<std::string, double> target;
    for (const auto& node : graph.nodes)
        if (node.id != "R") target[node.id] = 0.0;
    double beta = 0.0;
    for (const auto& term : graph.terms)
        if (term.isSetupKind()) beta = std::min(beta, term.slack);
    if (mode != "zero") {
        OracleResult total = solveTotalSlack(graph);
        OracleResult worst = solveWorstSlack(graph);
        if (!total.optimal) {
            std::cerr << "stub_engine: oracle " << total.status << std::endl;
            return 2;
        }
        for (auto& [node, x] : target) x = total.slow[node];
        beta = worst.optimal ? worst.objective : 0.0;
    }
    Rounding rounding = mode == "zero" ? Rounding{} : roundTargets(graph, menu, target, mode != "nearest");
    Shifts rounded = shiftsOf(graph, menu, rounding);
    Derates derates = graphDerates(graph);

    // Write the schedule
    Schedule schedule;
    auto pins = pinTerms(graph);
    double tnsBefore = 0.0, tnsAfter = 0.0, wnsAfter = 1e9, shortfall = 0.0;
    for (const auto& [key, terms] : pins) {
        double before = 1e9, after = 1e9;
        for (const Term* term : terms) {
            before = std::min(before, term->slack);
            after = std::min(after, termAfter(*term, rounded, derates));
        }
        if (terms.front()->isSetupKind()) {
            tnsBefore += std::min(before, 0.0);
            tnsAfter += std::min(after, 0.0);
            wnsAfter = std::min(wnsAfter, after);
        } else {
            shortfall += std::max(0.0, -after);
        }
        const Term& first = *terms.front();
        schedule.pins.push_back({first.mode, first.pin, first.check, number(before), number(after)});
        if (after >= -1e-9) continue;
        bool refOnly = true;
        for (const Term* term : terms)
            if (term->launchNode != "R" || term->captureNode != "R") refOnly = false;
        bool alreadyReasoned = false;
        for (const auto& reason : schedule.reasons)
            if (reason.mode == first.mode && reason.pin == first.pin) alreadyReasoned = true;
        if (alreadyReasoned) continue;
        if (refOnly) {
            schedule.reasons.push_back({first.mode, first.pin, "unscheduled", ""});
        } else if (mode == "badcert") {
            std::string id = "c" + std::to_string(schedule.certificates.size() + 1);
            schedule.reasons.push_back({first.mode, first.pin, "cycle", id});
            schedule.certificates.push_back({id, "cycle", number(first.slack), "loop"});
            schedule.members.push_back({id, first.id, number(1.0), number(first.slack), std::nullopt});
        } else {
            schedule.reasons.push_back({first.mode, first.pin, "shortfall", ""});
        }
    }
    schedule.summary = {{"status", "ok"},
                        {"beta", formatTime(beta)},
                        {"wns_before", formatTime(graph.param("wns"))},
                        {"wns_after", formatTime(wnsAfter)},
                        {"tns_before", formatTime(tnsBefore)},
                        {"tns_after", formatTime(tnsAfter)},
                        {"hold_shortfall", formatTime(shortfall)},
                        {"run_time", "0.0000"}};
    for (const auto& node : graph.nodes) {
        if (node.id == "R") continue;
        double x = target[node.id];
        double a = node.ratioLo * x, b = node.ratioHi * x;
        schedule.targets.push_back({node.id, number(x), number(std::min(a, b)), number(std::max(a, b))});
    }
    for (const auto& [node, option] : rounding.chosen)
        schedule.choices.push_back(
            {node, option->id, number(option->shiftSlow), number(option->shiftFast), option->command});
    writeSchedule(schedule, outPath);
    return 0;
}
