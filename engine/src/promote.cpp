// Promotion look-ahead

#include <algorithm>
#include <chrono>
#include <set>

#include "log.h"
#include "steps.h"

namespace skew {

namespace {

constexpr int kLookAheadSteps = 16;

// Copy of the problem with each point split out of R as a group node of its
// own, as the Tcl package schedules a promoted register. The new node takes
// the widest bounds and ratios of the graph's groups and R's latency.
Problem splitPoints(const Problem& problem, const std::vector<std::string>& points) {
  Problem split = problem;
  Node shape;
  bool found = false;
  for (const std::string& kind : {std::string("group"), std::string()}) {
    for (std::size_t k = 0; k < problem.nodes.size() && !found; ++k) {
      const Node& node = problem.nodes[k];
      if (problem.fixedNode(static_cast<int>(k)) || (!kind.empty() && node.kind != kind)) continue;
      shape = node;
      found = true;
    }
    if (found) break;
  }
  for (std::size_t k = 0; k < problem.nodes.size() && found; ++k) {
    const Node& node = problem.nodes[k];
    if (problem.fixedNode(static_cast<int>(k)) || (node.kind != shape.kind)) continue;
    shape.lo = std::min(shape.lo, node.lo);
    shape.hi = std::max(shape.hi, node.hi);
    shape.ratioLo = std::min(shape.ratioLo, node.ratioLo);
    shape.ratioHi = std::max(shape.ratioHi, node.ratioHi);
  }
  if (!found) shape.lo = shape.hi = 0.0, shape.ratioLo = shape.ratioHi = 1.0;

  // Add one node a point, with an ID that no file can hold
  std::map<std::string, int> pointNode;
  for (const std::string& point : points) {
    Node node = shape;
    node.id = "\tpromote" + std::to_string(pointNode.size() + 1);
    node.kind = "group";
    node.name = point;
    node.latSlow = problem.nodes[problem.ref].latSlow;
    node.latFast = problem.nodes[problem.ref].latFast;
    node.dontTouch = false;
    const int index = static_cast<int>(split.nodes.size());
    split.nodes.push_back(node);
    split.nodeIndex[node.id] = index;
    split.nodeOptions.emplace_back();
    pointNode[point] = index;
  }

  // Move the point's terms to its node; a folded term stays with R
  for (Term& term : split.terms) {
    if (term.folded()) continue;
    if (term.launch == problem.ref && pointNode.count(term.launchPoint)) term.launch = pointNode[term.launchPoint];
    if (term.capture == problem.ref && pointNode.count(term.capturePoint)) term.capture = pointNode[term.capturePoint];
  }
  groupTerms(split);
  return split;
}

std::string pinKey(const Pin& pin) { return pin.mode + '\t' + pin.pin + '\t' + pin.check; }

// Pins that wait for promotion
std::set<std::string> waitingPins(const Problem& problem, const Reasons& reasons) {
  std::set<std::string> keys;
  for (const Reason& reason : reasons.reasons)
    if (reason.awaiting) keys.insert(pinKey(problem.pins[reason.pin]));
  return keys;
}

// Keep only the given pins, so that the reasons explain only them. Every term
// stays, since a proof for a kept pin may run through any of them.
void keepPins(Problem& problem, const std::set<std::string>& keys) {
  std::vector<Pin> kept;
  for (Term& term : problem.terms) term.pinIndex = -1;
  for (Pin& pin : problem.pins) {
    if (!keys.count(pinKey(pin))) continue;
    for (int i : pin.terms) problem.terms[i].pinIndex = static_cast<int>(kept.size());
    kept.push_back(std::move(pin));
  }
  problem.pins = std::move(kept);
}

}  // namespace

std::vector<std::string> lookAheadPromotions(const Problem& problem, const Rounding& rounding,
                                             const std::vector<double>& target, const Reasons& reasons, Log& log,
                                             int threads) {
  std::vector<std::string> points = reasons.promote;
  std::set<std::string> seen(points.begin(), points.end());
  std::set<std::string> waiting = waitingPins(problem, reasons);
  Log quiet = Log::quiet();
  for (int step = 1; step <= kLookAheadSteps && !points.empty(); ++step) {
    const auto start = std::chrono::steady_clock::now();

    // Explain the waiting pins again with every point so far out of R
    Problem split = splitPoints(problem, points);
    keepPins(split, waiting);
    Rounding extended = rounding;
    extended.choice.resize(split.nodes.size(), -1);
    extended.leafNotes.resize(split.nodes.size());
    extended.state = realizedState(split, extended.choice);
    for (std::size_t i = 0; i < split.terms.size(); ++i)
      extended.after[i] = termAfter(split, split.terms[i], extended.state);
    std::vector<double> shifted = target;
    shifted.resize(split.nodes.size(), 0.0);
    std::vector<std::string> fresh;
    try {
      // Stop at the proofs, since the look-ahead reads nothing else
      const auto proofsOnly = [](const Reasons&) { return true; };
      const Reasons more = deriveReasons(split, extended, shifted, quiet, threads, proofsOnly);
      for (const std::string& point : more.promote)
        if (seen.insert(point).second) fresh.push_back(point);
      waiting = waitingPins(split, more);
    } catch (const std::exception& error) {
      log.warn("promotion look-ahead stops at step " + std::to_string(step) + ": " + error.what());
      break;
    }
    std::string text;
    for (const std::string& point : fresh) text += " " + point;
    log.line("promotion look-ahead " + std::to_string(step) + ": " + std::to_string(points.size()) +
             " registers out of R, " + std::to_string(split.pins.size()) + " waiting pins explained again, " +
             std::to_string(fresh.size()) + " more to promote" +
             (fresh.empty() ? "" : ":" + text) + " (" +
             fixed(std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count(), 3) + " s)");
    if (fresh.empty()) break;
    points.insert(points.end(), fresh.begin(), fresh.end());
    if (step == kLookAheadSteps) log.line("promotion look-ahead stops after " + std::to_string(step) + " steps");
  }
  return points;
}

}  // namespace skew
