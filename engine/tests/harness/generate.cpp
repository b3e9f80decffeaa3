// Random graphs and menus

#include "generate.hpp"

#include <algorithm>
#include <cmath>
#include <random>

#include "session.hpp"

namespace skewtest {

namespace {

class Draw {
public:
    explicit Draw(unsigned seed) {
        std::seed_seq sequence{seed, 0x5eedu};
        engine_.seed(sequence);
    }
    double uniform(double low, double high) { return std::uniform_real_distribution<double>(low, high)(engine_); }
    int integer(int low, int high) { return std::uniform_int_distribution<int>(low, high)(engine_); }
    bool chance(double probability) { return uniform(0.0, 1.0) < probability; }
    template <typename T>
    const T& pick(const std::vector<T>& items) {
        return items[integer(0, static_cast<int>(items.size()) - 1)];
    }

private:
    std::mt19937_64 engine_;
};

double quantize(double value, double step = 1e-4) { return std::round(value / step) * step; }

}  // namespace

Instance randomInstance(const RandomSpec& spec) {
    Draw draw(spec.seed);
    Instance instance;
    Graph& graph = instance.graph;
    graph = baseGraph(spec.step, !spec.unitFactors);
    graph.nodes.clear();
    const double window = 0.5;

    // Draw scheduled nodes
    addNode(graph, "R", "ref", 0.0, 0.0, 1.0, 1.0, quantize(draw.uniform(0.9, 1.1)));
    const std::vector<std::string> kinds = {"sram", "gate", "group"};
    std::vector<std::string> scheduled, movable;
    for (int k = 1; k <= spec.nodes; ++k) {
        std::string id = "n" + std::to_string(k);
        std::string kind = draw.pick(kinds);
        double latency = quantize(draw.uniform(0.8, 1.2));
        if (draw.chance(0.06)) {
            addNode(graph, id, kind, 0.0, 0.0, 1.0, 1.0, latency, true);
        } else {
            double ratioLo = spec.unitFactors ? 1.0 : quantize(draw.uniform(0.42, 0.55), 0.01);
            double ratioHi = spec.unitFactors ? 1.0 : quantize(ratioLo + draw.uniform(0.0, 0.08), 0.01);
            addNode(graph, id, kind, -quantize(draw.uniform(0.05, 0.35), 0.01), quantize(draw.uniform(0.05, 0.40), 0.01),
                    ratioLo, ratioHi, latency);
            movable.push_back(id);
        }
        graph.nodes.back().name = "u_" + kind + std::to_string(k);
        scheduled.push_back(id);
    }

    // Draw terms, some sharing a pin, a few inside R
    // Name every third point of R a top-level port, without a draw, so each seed keeps its graph
    std::vector<std::string> refPoints, portNames;
    for (int i = 0; i < std::max(4, spec.nodes / 2); ++i) {
        if (i % 3 == 1) {
            portNames.push_back("gpio[" + std::to_string(i) + "]");
            refPoints.push_back(portNames.back());
        } else {
            refPoints.push_back("u_core/r" + std::to_string(i) + "_reg");
        }
    }
    auto pointOf = [&](const std::string& node) {
        if (node == "R") return draw.pick(refPoints);
        const Node* record = graph.findNode(node);
        if (record->kind == "group") return record->name + "/q" + std::to_string(draw.integer(0, 3)) + "_reg";
        return record->name;
    };
    auto pickSide = [&]() { return draw.chance(0.35) ? std::string("R") : draw.pick(scheduled); };

    // Keep paths inside one scheduled node out of random graphs, a worked case covers them
    auto pickOther = [&](const std::string& node) {
        std::string side = pickSide();
        while (side == node && node != "R") side = pickSide();
        return side;
    };
    int pinCount = 0;
    for (int i = 0; i < spec.terms; ++i) {
        Term term;
        term.id = "t" + std::to_string(i + 1);
        bool hold = draw.chance(0.3);
        if (i > 0 && draw.chance(0.2)) {
            // Share the pin of an earlier term with a new launch
            const Term& earlier = graph.terms[draw.integer(0, static_cast<int>(graph.terms.size()) - 1)];
            term = earlier;
            term.id = "t" + std::to_string(i + 1);
            hold = term.isHoldKind();
            term.launchNode = pickOther(term.captureNode);
            term.launchPoint = pointOf(term.launchNode);
        } else {
            term.mode = draw.chance(0.75) ? "func" : "test";
            term.launchNode = pickSide();
            term.captureNode = pickOther(term.launchNode);
            if (term.launchNode == "R" && term.captureNode == "R" && draw.chance(0.7))
                term.captureNode = draw.pick(scheduled);
            term.launchPoint = pointOf(term.launchNode);
            term.capturePoint = pointOf(term.captureNode);
            const Node* capture = graph.findNode(term.captureNode);
            bool gating = capture->kind == "gate" && draw.chance(0.5);
            term.check = gating ? (hold ? "gating_hold" : "gating_setup") : (hold ? "hold" : "setup");
            term.pin = gating ? term.capturePoint + "/GATE" : term.capturePoint + "/D" + std::to_string(++pinCount);
        }
        term.room = 0.0;
        if (!hold) {
            term.slack = quantize(draw.uniform(-0.35, 0.30));
        } else if (spec.failingHolds && draw.chance(0.25)) {
            term.slack = quantize(draw.uniform(-0.06, 0.0));
        } else if (spec.holdRoom && draw.chance(0.3)) {
            term.slack = quantize(draw.uniform(-0.15, 0.0));
            term.room = quantize(draw.uniform(0.0, 0.08));
        } else {
            term.slack = quantize(draw.uniform(0.0, 0.25));
            if (spec.holdRoom && draw.chance(0.3)) term.room = quantize(draw.uniform(0.0, 0.05));
        }
        graph.terms.push_back(term);
    }

    // Record the ports that terms name
    for (const std::string& port : portNames)
        for (const auto& term : graph.terms)
            if (term.launchPoint == port || term.capturePoint == port) {
                graph.ports.push_back(port);
                break;
            }

    // Fold distant paths into one edge per node and direction
    int folded = 0;
    for (const std::string& node : scheduled) {
        for (bool outgoing : {true, false}) {
            if (!draw.chance(0.4)) continue;
            Term term;
            term.id = "f" + std::to_string(++folded);
            bool hold = draw.chance(0.3);
            term.check = hold ? "folded_hold" : "folded_setup";
            term.mode = "func";
            term.pin = "*";
            term.launchNode = outgoing ? node : "R";
            term.captureNode = outgoing ? "R" : node;
            term.launchPoint = outgoing ? graph.findNode(node)->name : "*";
            term.capturePoint = outgoing ? "*" : graph.findNode(node)->name;
            term.slack = quantize(hold ? draw.uniform(0.3, 0.6) : draw.uniform(window, window + 0.4));
            graph.terms.push_back(term);
        }
    }

    // Set block figures and caps, tight in some instances
    setBlockWns(graph);
    double latest = 0.0, earliest = 10.0;
    for (const std::string& node : scheduled) {
        latest = std::max(latest, graph.findNode(node)->latSlow);
        earliest = std::min(earliest, graph.findNode(node)->latSlow);
    }
    graph.setParam("latency_max", quantize(latest + (draw.chance(0.3) ? 0.02 : draw.uniform(0.05, 0.35))));
    graph.setParam("spread_max", quantize(latest - earliest + draw.uniform(0.15, 0.6)));
    graph.setParam("window", window);
    graph.setParam("setup_guard", spec.step == "schedule" ? 0.01 : 0.0);
    graph.setParam("shift_cost", quantize(draw.uniform(0.001, 0.005)));
    graph.setParam("edit_cost", 0.0005);

    // Weigh hold misses far above setup, so the weighted optimum fixes every hold miss that can be fixed
    if (spec.failingHolds) graph.setParam("hold_weight", 1000.0);

    // Offer a few options per movable node, some illegal, some disturbing another node
    Menu& menu = instance.menu;
    int optionCount = 0;
    for (const std::string& id : movable) {
        const Node* node = graph.findNode(id);
        int count = draw.integer(2, 5);
        std::vector<double> used;
        for (int j = 0; j < count; ++j) {
            double shift = quantize(draw.uniform(node->lo, node->hi), 0.005);
            if (std::fabs(shift) < 1e-9 || std::find(used.begin(), used.end(), shift) != used.end()) continue;
            used.push_back(shift);
            double ratio = spec.unitFactors ? 1.0 : draw.uniform(node->ratioLo, node->ratioHi);
            double fast = spec.unitFactors ? shift : quantize(shift * ratio);
            std::string edit = shift > 0 ? (draw.chance(0.7) ? "add_delay" : "move") : (draw.chance(0.5) ? "resize" : "remove");
            std::string optionId = "o" + std::to_string(++optionCount);
            int fanout = draw.chance(0.08) ? draw.integer(9, 12) : draw.integer(1, 8);
            double slew = draw.chance(0.08) ? quantize(draw.uniform(0.151, 0.2)) : quantize(draw.uniform(0.03, 0.14));
            addOption(menu, optionId, id, edit, shift, fast, fanout, slew);
            if (draw.chance(0.15)) {
                std::vector<std::string> targets = movable;
                targets.push_back("R");
                std::string other = draw.pick(targets);
                if (other == id) continue;
                double slow = quantize(draw.uniform(-0.02, 0.03));
                addDisturb(menu, optionId, other, slow, spec.unitFactors ? slow : quantize(0.5 * slow));
            }
        }
    }
    return instance;
}

}  // namespace skewtest
