// Total slack

#include <lemon/list_graph.h>
#include <lemon/network_simplex.h>

#include <algorithm>
#include <cmath>
#include <limits>
#include <map>

#include "log.h"
#include "lp_model.h"
#include "steps.h"

namespace skew {

double continuousObjective(const Problem& problem, const std::vector<double>& x, double* holdShortfall) {
  const ShiftState state = targetState(problem, x);
  double sum = 0.0, shortfall = 0.0, weighted = 0.0;
  for (const Pin& pin : problem.pins) {
    double worst = std::numeric_limits<double>::infinity();
    for (int i : pin.terms) worst = std::min(worst, termAfter(problem, problem.terms[i], state));
    if (pin.setup) {
      sum += std::min(0.0, worst);
    } else {
      shortfall += std::max(0.0, -worst);
      if (problem.params.trim() && pin.before < 0.0) weighted += std::max(0.0, -worst);
    }
  }
  double shift = 0.0;
  for (std::size_t k = 0; k < x.size(); ++k)
    if (static_cast<int>(k) != problem.ref) shift += std::fabs(x[k]);
  if (holdShortfall) *holdShortfall = shortfall;
  return sum - problem.params.shiftCost * shift - problem.params.holdWeight * weighted;
}

namespace {

// Member of least margin above its hard floor in each term group
std::vector<int> leastMargins(const Problem& problem) {
  std::vector<int> result;
  for (const std::vector<int>& group : problem.groups) {
    int best = group.front();
    for (int i : group)
      if (problem.terms[i].slack - problem.hardFloor(problem.terms[i]) <
          problem.terms[best].slack - problem.hardFloor(problem.terms[best]))
        best = i;
    result.push_back(best);
  }
  return result;
}

// Terms of a pin that can bind it: constants, and the least slack of each group
std::vector<int> pinTerms(const Problem& problem, int p) {
  std::map<int, int> least;
  std::vector<int> result;
  for (int i : problem.pins[p].terms) {
    const Term& term = problem.terms[i];
    if (term.constant()) {
      result.push_back(i);
      continue;
    }
    auto found = least.find(term.group);
    if (found == least.end() || term.slack < problem.terms[found->second].slack) least[term.group] = i;
  }
  for (const auto& entry : least) result.push_back(entry.second);
  return result;
}

// Hold pins that get a shortfall variable: failing hold pins at the trim step
std::vector<int> shortfallPins(const Problem& problem) {
  std::vector<int> pins;
  if (!problem.params.trim()) return pins;
  for (std::size_t p = 0; p < problem.pins.size(); ++p)
    if (!problem.pins[p].setup && problem.pins[p].before < 0.0) pins.push_back(static_cast<int>(p));
  return pins;
}

// Solve one stage of the total-slack program. Stage 1 minimizes the hold
// shortfall alone, stage 2 the full objective with the total shortfall
// capped at the stage 1 figure.
std::vector<double> solveLpStage(const Problem& problem, bool stageOne, const std::vector<int>& holdPins,
                                 const std::vector<double>& shortfallCap, std::vector<double>* shortfall) {
  using Lp = LpModel::Lp;
  LpModel model(problem);
  Lp& lp = model.lp;

  // Add the pin variables
  std::vector<Lp::Col> t(problem.pins.size()), h(problem.pins.size());
  std::vector<bool> hasT(problem.pins.size(), false), hasH(problem.pins.size(), false);
  Lp::Expr objective;
  if (!stageOne) {
    for (std::size_t p = 0; p < problem.pins.size(); ++p) {
      if (!problem.pins[p].setup) continue;
      t[p] = lp.addCol();
      lp.colBounds(t[p], -Lp::INF, 0.0);
      hasT[p] = true;
      objective += t[p];
    }
  }
  Lp::Expr totalShortfall;
  for (std::size_t j = 0; j < holdPins.size(); ++j) {
    const int p = holdPins[j];
    h[p] = lp.addCol();
    lp.colLowerBound(h[p], 0.0);
    hasH[p] = true;
    totalShortfall += h[p];
    objective -= (stageOne ? 1.0 : problem.params.holdWeight) * h[p];
  }

  // Keep the least total shortfall of stage 1, however stage 2 spreads it
  if (!stageOne && !holdPins.empty()) lp.addRow(totalShortfall <= shortfallCap.front() + 1e-7);

  // Add each group's floor through its member of least margin. Rows with
  // a wide margin at zero shift join only when a solution breaks them.
  const double lazyMargin = 0.1;
  for (int i : leastMargins(problem)) {
    const Term& term = problem.terms[i];
    const double margin = term.slack - problem.hardFloor(term);
    model.addRow(model.shiftExpr(term), problem.hardFloor(term) - term.slack, margin < lazyMargin);
  }

  // Bound each pin variable by the least slack of every group at the pin
  for (std::size_t p = 0; p < problem.pins.size(); ++p) {
    if (!hasT[p] && !hasH[p]) continue;
    for (int i : pinTerms(problem, static_cast<int>(p))) {
      const Term& term = problem.terms[i];
      if (term.constant()) {
        if (hasT[p]) lp.colUpperBound(t[p], std::min(lp.colUpperBound(t[p]), term.slack));
        if (hasH[p]) lp.colLowerBound(h[p], std::max(lp.colLowerBound(h[p]), -term.slack));
      } else if (hasT[p]) {
        model.addRow(model.shiftExpr(term) - t[p], -term.slack, term.slack < lazyMargin);
      } else {
        model.addRow(model.shiftExpr(term) + h[p], -term.slack, true);
      }
    }
  }
  model.addSpreadCap();
  if (!stageOne && problem.params.shiftCost > 0.0) objective -= problem.params.shiftCost * model.absoluteShift();
  lp.max();
  lp.obj(objective);
  if (!model.solveLazy("total slack")) throw InternalError("total slack: linear program not optimal");
  if (shortfall) {
    shortfall->clear();
    for (int p : holdPins) shortfall->push_back(std::max(0.0, lp.primal(h[p])));
  }
  return model.shifts();
}

}  // namespace

TotalSlack totalSlackLp(const Problem& problem, Log& log) {
  TotalSlack result;
  result.solver = "lp";
  const std::vector<int> holdPins = shortfallPins(problem);
  std::vector<double> cap;
  if (!holdPins.empty()) {
    std::vector<double> shortfall;
    solveLpStage(problem, true, holdPins, cap, &shortfall);
    double total = 0.0;
    for (double value : shortfall) total += value;
    cap.assign(1, total);
    result.leastShortfall = total;
    log.line("total slack stage 1: least hold shortfall " + fixed(total) + " over " +
             std::to_string(holdPins.size()) + " failing hold pins");
  }
  result.x = solveLpStage(problem, false, holdPins, cap, nullptr);
  result.objective = continuousObjective(problem, result.x, &result.holdShortfall);
  return result;
}

namespace {

constexpr double kCostScale = 1e6;
constexpr double kFlowScale = 1e6;

// A tension problem cannot cap a sum, so stage 2 of the flow caps each
// pin's shortfall at its stage 1 value instead
std::vector<double> solveFlowStage(const Problem& problem, bool stageOne, const std::vector<int>& holdPins,
                                   const std::vector<double>& shortfallCap, std::vector<double>* shortfall) {
  using Graph = lemon::ListDigraph;
  using Simplex = lemon::NetworkSimplex<Graph, long long, long long>;
  const int n = static_cast<int>(problem.nodes.size());
  const int r = problem.ref;
  const Params& p = problem.params;

  Graph graph;
  Graph::ArcMap<long long> cost(graph), capacity(graph);
  Graph::NodeMap<long long> supply(graph, 0);
  const long long infinite = std::numeric_limits<long long>::max();
  std::vector<Graph::Node> node(n);
  for (int k = 0; k < n; ++k) node[k] = graph.addNode();

  // Arc u -> v keeps potential(v) - potential(u) <= c. Costs round up, so
  // rounding never makes a zero cycle negative.
  auto arc = [&](Graph::Node from, Graph::Node to, double c, long long cap = -1) {
    Graph::Arc a = graph.addArc(from, to);
    cost[a] = static_cast<long long>(std::ceil(c * kCostScale - 1e-7));
    capacity[a] = cap < 0 ? infinite : cap;
  };
  auto gain = [&](Graph::Node at, double weight) {
    supply[at] -= static_cast<long long>(std::llround(weight * kFlowScale));
  };

  // Add bounds, latency caps and the shift cost
  const long long shiftCapacity = std::llround(p.shiftCost * kFlowScale);
  for (int k = 0; k < n; ++k) {
    if (k == r) continue;
    const Node& data = problem.nodes[k];
    const bool fixedNode = problem.fixedNode(k);
    arc(node[r], node[k], fixedNode ? 0.0 : std::min(data.hi, problem.latencyRoom(k)));
    arc(node[k], node[r], fixedNode ? 0.0 : -data.lo);
    if (!stageOne && !fixedNode && shiftCapacity > 0) {
      arc(node[r], node[k], 0.0, shiftCapacity);
      arc(node[k], node[r], 0.0, shiftCapacity);
    }
  }

  // Add the spread cap
  {
    Graph::Node top = graph.addNode(), bottom = graph.addNode();
    for (int k = 0; k < n; ++k) {
      if (k == r) continue;
      arc(top, node[k], -problem.nodes[k].latSlow);
      arc(node[k], bottom, problem.nodes[k].latSlow);
    }
    arc(bottom, top, problem.spreadLimit());
  }

  // Add pin nodes: w = x_capture - t for setup pins, q = x_capture - h for
  // hold pins with a shortfall variable
  std::vector<Graph::Node> pinNode(problem.pins.size(), lemon::INVALID);
  if (!stageOne) {
    for (std::size_t q = 0; q < problem.pins.size(); ++q) {
      const Pin& pin = problem.pins[q];
      if (!pin.setup) continue;
      pinNode[q] = graph.addNode();
      arc(pinNode[q], node[pin.captureNode], 0.0);
      gain(node[pin.captureNode], 1.0);
      gain(pinNode[q], -1.0);
    }
  }
  for (std::size_t j = 0; j < holdPins.size(); ++j) {
    const Pin& pin = problem.pins[holdPins[j]];
    const double weight = stageOne ? 1.0 : p.holdWeight;
    Graph::Node q = pinNode[holdPins[j]] = graph.addNode();
    arc(node[pin.captureNode], q, 0.0);
    if (!stageOne) arc(q, node[pin.captureNode], shortfallCap[j] + 1e-9);
    gain(node[pin.captureNode], -weight);
    gain(q, weight);
  }

  // Add each group's floor
  for (int i : leastMargins(problem)) {
    const Term& term = problem.terms[i];
    if (term.setup())
      arc(node[term.capture], node[term.launch], term.slack - problem.setupFloor(term));
    else
      arc(node[term.launch], node[term.capture], term.slack - problem.holdFloor(term));
  }

  // Add the pin arcs
  for (std::size_t q = 0; q < problem.pins.size(); ++q) {
    if (pinNode[q] == lemon::INVALID) continue;
    for (int i : pinTerms(problem, static_cast<int>(q))) {
      const Term& term = problem.terms[i];
      if (term.setup())
        arc(pinNode[q], node[term.constant() ? term.capture : term.launch], term.slack);
      else
        arc(node[term.constant() ? term.capture : term.launch], pinNode[q], term.slack);
    }
  }

  Simplex simplex(graph);
  simplex.costMap(cost).upperMap(capacity).supplyMap(supply);
  const Simplex::ProblemType status = simplex.run();
  if (status != Simplex::OPTIMAL)
    throw InternalError(std::string("total slack: network simplex ended ") +
                        (status == Simplex::INFEASIBLE ? "infeasible" : "unbounded"));

  std::vector<double> x(n, 0.0);
  const double base = static_cast<double>(simplex.potential(node[r]));
  for (int k = 0; k < n; ++k)
    if (k != r) x[k] = (static_cast<double>(simplex.potential(node[k])) - base) / kCostScale;
  if (shortfall) {
    shortfall->clear();
    for (int q : holdPins) {
      const double value = (static_cast<double>(simplex.potential(node[problem.pins[q].captureNode])) -
                            static_cast<double>(simplex.potential(pinNode[q]))) / kCostScale;
      shortfall->push_back(std::max(0.0, value));
    }
  }
  return x;
}

}  // namespace

TotalSlack totalSlackFlow(const Problem& problem, Log& log) {
  TotalSlack result;
  result.solver = "flow";
  const std::vector<int> holdPins = shortfallPins(problem);
  std::vector<double> cap;
  if (!holdPins.empty()) {
    solveFlowStage(problem, true, holdPins, cap, &cap);
    double total = 0.0;
    for (double value : cap) total += value;
    result.leastShortfall = total;
    log.line("total slack stage 1 (flow): least hold shortfall " + fixed(total) + " over " +
             std::to_string(holdPins.size()) + " failing hold pins");
  }
  result.x = solveFlowStage(problem, false, holdPins, cap, nullptr);
  result.objective = continuousObjective(problem, result.x, &result.holdShortfall);
  return result;
}

}  // namespace skew
