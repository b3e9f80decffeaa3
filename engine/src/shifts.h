// Node shifts and term slack after shifts
#pragma once

#include <vector>

#include "model.h"

namespace skew {

// Each node's slow and fast shift lies in an interval. A realized node has a
// single value, a continuous target has the fast range of its ratio bounds,
// and the reference node widens when an option disturbs some of its sinks.
struct ShiftState {
  std::vector<double> slowLo, slowHi, fastLo, fastHi;
  explicit ShiftState(std::size_t nodes = 0)
      : slowLo(nodes, 0.0), slowHi(nodes, 0.0), fastLo(nodes, 0.0), fastHi(nodes, 0.0) {}
  void setExact(int node, double slow, double fast) {
    slowLo[node] = slowHi[node] = slow;
    fastLo[node] = fastHi[node] = fast;
  }
  void setTarget(const Node& node, int index, double slow) {
    slowLo[index] = slowHi[index] = slow;
    fastLo[index] = std::min(node.ratioLo * slow, node.ratioHi * slow);
    fastHi[index] = std::max(node.ratioLo * slow, node.ratioHi * slow);
  }
};

// Worst-case slack of one term over the intervals of its two nodes
inline double termAfter(const Problem& problem, const Term& term, const ShiftState& state) {
  // Keep paths inside R open to a disturb of R, since the moved sinks need not share their clock path
  if (term.constant() && term.launch != problem.ref) return term.slack;
  const Params& p = problem.params;
  if (term.setup())
    return term.slack + p.setupCaptureDerate * state.slowLo[term.capture] -
           p.setupLaunchDerate * state.slowHi[term.launch];
  return term.slack + p.holdLaunchDerate * state.fastLo[term.launch] -
         p.holdCaptureDerate * state.fastHi[term.capture];
}

// State of the continuous schedule x, with the reference node at zero
inline ShiftState targetState(const Problem& problem, const std::vector<double>& x) {
  ShiftState state(problem.nodes.size());
  for (std::size_t k = 0; k < problem.nodes.size(); ++k)
    if (static_cast<int>(k) != problem.ref) state.setTarget(problem.nodes[k], static_cast<int>(k), x[k]);
  return state;
}

}  // namespace skew
