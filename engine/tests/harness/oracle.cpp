// GLOP oracle for the total-slack and worst-slack problems

#include "oracle.hpp"

#include <algorithm>
#include <memory>

#include "evaluate.hpp"
#include "ortools/linear_solver/linear_solver.h"

namespace skewtest {

namespace {

using operations_research::MPConstraint;
using operations_research::MPSolver;
using operations_research::MPVariable;

struct NodeVariables {
    MPVariable* x = nullptr;
    MPVariable* fastLow = nullptr;
    MPVariable* fastHigh = nullptr;
};

// Shared part of both problems: shifts, fast estimates, hard terms and caps
class Model {
public:
    explicit Model(const Graph& graph) : graph_(graph), derates_(graphDerates(graph)) {
        solver_.reset(MPSolver::CreateSolver("GLOP"));
        if (!solver_) return;
        const double infinity = MPSolver::infinity();

        // Declare shift and fast-estimate variables
        for (const auto& node : graph.nodes) {
            if (node.id == "R") continue;
            NodeVariables variables;
            variables.x = solver_->MakeNumVar(node.lo, node.hi, "x_" + node.id);
            variables.fastLow = solver_->MakeNumVar(-infinity, infinity, "u_" + node.id);
            variables.fastHigh = solver_->MakeNumVar(-infinity, infinity, "v_" + node.id);
            for (double ratio : {node.ratioLo, node.ratioHi}) {
                MPConstraint* below = solver_->MakeRowConstraint(-infinity, 0.0);
                below->SetCoefficient(variables.fastLow, 1.0);
                below->SetCoefficient(variables.x, -ratio);
                MPConstraint* above = solver_->MakeRowConstraint(0.0, infinity);
                above->SetCoefficient(variables.fastHigh, 1.0);
                above->SetCoefficient(variables.x, -ratio);
            }
            nodes_[node.id] = variables;
        }

        // Add hold terms with the worst ratio on each side
        for (const auto& term : graph.terms) {
            if (!term.isHoldKind()) continue;
            MPConstraint* row = solver_->MakeRowConstraint(holdBound(term) - term.slack, infinity);
            addHoldShifts(row, term);
        }

        // Add latency and spread caps
        MPVariable* latest = solver_->MakeNumVar(-infinity, infinity, "latest");
        MPVariable* earliest = solver_->MakeNumVar(-infinity, infinity, "earliest");
        MPConstraint* spread = solver_->MakeRowConstraint(-infinity, graph.spreadLimit());
        spread->SetCoefficient(latest, 1.0);
        spread->SetCoefficient(earliest, -1.0);
        for (const auto& node : graph.nodes) {
            if (node.id == "R") continue;
            MPVariable* x = nodes_[node.id].x;
            MPConstraint* cap = solver_->MakeRowConstraint(-infinity, graph.latencyLimit(node) - node.latSlow);
            cap->SetCoefficient(x, 1.0);
            MPConstraint* top = solver_->MakeRowConstraint(node.latSlow, infinity);
            top->SetCoefficient(latest, 1.0);
            top->SetCoefficient(x, -1.0);
            MPConstraint* bottom = solver_->MakeRowConstraint(-infinity, node.latSlow);
            bottom->SetCoefficient(earliest, 1.0);
            bottom->SetCoefficient(x, -1.0);
        }
    }

    bool ready() const { return solver_ != nullptr; }
    MPSolver& solver() { return *solver_; }
    const Derates& derates() const { return derates_; }

    // A path inside one node keeps its slack whatever the node's shift
    void addSetupShifts(MPConstraint* row, const Term& term) {
        if (term.launchNode == term.captureNode) return;
        if (term.captureNode != "R")
            row->SetCoefficient(nodes_[term.captureNode].x,
                                row->GetCoefficient(nodes_[term.captureNode].x) + derates_.setupCapture);
        if (term.launchNode != "R")
            row->SetCoefficient(nodes_[term.launchNode].x,
                                row->GetCoefficient(nodes_[term.launchNode].x) - derates_.setupLaunch);
    }

    void addHoldShifts(MPConstraint* row, const Term& term) {
        if (term.launchNode == term.captureNode) return;
        if (term.launchNode != "R") {
            MPVariable* u = nodes_[term.launchNode].fastLow;
            row->SetCoefficient(u, row->GetCoefficient(u) + derates_.holdLaunch);
        }
        if (term.captureNode != "R") {
            MPVariable* v = nodes_[term.captureNode].fastHigh;
            row->SetCoefficient(v, row->GetCoefficient(v) - derates_.holdCapture);
        }
    }

    OracleResult solve(MPVariable* reported = nullptr) {
        OracleResult result;
        solver_->MutableObjective()->SetMaximization();
        MPSolver::ResultStatus status = solver_->Solve();
        result.optimal = status == MPSolver::OPTIMAL;
        result.status = status == MPSolver::OPTIMAL      ? "optimal"
                        : status == MPSolver::INFEASIBLE ? "infeasible"
                        : status == MPSolver::UNBOUNDED  ? "unbounded"
                                                         : "not solved";
        if (!result.optimal) return result;
        result.objective = reported ? reported->solution_value() : solver_->Objective().Value();
        for (const auto& [id, variables] : nodes_) result.slow[id] = variables.x->solution_value();
        return result;
    }

    std::map<std::string, NodeVariables>& nodes() { return nodes_; }

private:
    const Graph& graph_;
    Derates derates_;
    std::unique_ptr<MPSolver> solver_;
    std::map<std::string, NodeVariables> nodes_;
};

}  // namespace

OracleResult solveTotalSlack(const Graph& graph) {
    Model model(graph);
    if (!model.ready()) return {false, "GLOP not available", 0.0, {}};
    MPSolver& solver = model.solver();
    const double infinity = MPSolver::infinity();
    const double wns = graph.param("wns");
    auto* objective = solver.MutableObjective();

    // Floor every setup term at the block's WNS
    for (const auto& term : graph.terms) {
        if (!term.isSetupKind()) continue;
        MPConstraint* row = solver.MakeRowConstraint(wns - term.slack, infinity);
        model.addSetupShifts(row, term);
    }

    // Give each setup pin its t_p below zero and below each of its terms
    for (const auto& [key, terms] : pinTerms(graph)) {
        if (!terms.front()->isSetupKind()) continue;
        MPVariable* t = solver.MakeNumVar(-infinity, 0.0, "t " + key);
        objective->SetCoefficient(t, 1.0);
        for (const Term* term : terms) {
            MPConstraint* row = solver.MakeRowConstraint(-term->slack, infinity);
            row->SetCoefficient(t, -1.0);
            model.addSetupShifts(row, *term);
        }
    }

    // Charge absolute shift
    const double shiftCost = graph.param("shift_cost");
    for (auto& [id, variables] : model.nodes()) {
        MPVariable* magnitude = solver.MakeNumVar(0.0, infinity, "abs_" + id);
        MPConstraint* above = solver.MakeRowConstraint(0.0, infinity);
        above->SetCoefficient(magnitude, 1.0);
        above->SetCoefficient(variables.x, -1.0);
        MPConstraint* below = solver.MakeRowConstraint(0.0, infinity);
        below->SetCoefficient(magnitude, 1.0);
        below->SetCoefficient(variables.x, 1.0);
        objective->SetCoefficient(magnitude, -shiftCost);
    }

    // Give each failing hold pin of the trim step a weighted shortfall
    if (graph.step() == "trim") {
        const double holdWeight = graph.param("hold_weight");
        for (const auto& [key, terms] : pinTerms(graph)) {
            if (!terms.front()->isHoldKind()) continue;
            MPVariable* shortfall = nullptr;
            for (const Term* term : terms) {
                if (term->slack >= 0.0) continue;
                if (!shortfall) {
                    shortfall = solver.MakeNumVar(0.0, infinity, "h " + key);
                    objective->SetCoefficient(shortfall, -holdWeight);
                }
                MPConstraint* soft = solver.MakeRowConstraint(-term->slack, infinity);
                soft->SetCoefficient(shortfall, 1.0);
                model.addHoldShifts(soft, *term);
            }
        }
    }
    return model.solve();
}

OracleResult solveWorstSlack(const Graph& graph) {
    Model model(graph);
    if (!model.ready()) return {false, "GLOP not available", 0.0, {}};
    MPSolver& solver = model.solver();
    const double infinity = MPSolver::infinity();
    MPVariable* beta = solver.MakeNumVar(-infinity, infinity, "beta");
    solver.MutableObjective()->SetCoefficient(beta, 1.0);
    for (const auto& term : graph.terms) {
        if (!term.isSetupKind()) continue;
        MPConstraint* row = solver.MakeRowConstraint(-term.slack, infinity);
        row->SetCoefficient(beta, -1.0);
        model.addSetupShifts(row, term);
    }
    return model.solve(beta);
}

}  // namespace skewtest
