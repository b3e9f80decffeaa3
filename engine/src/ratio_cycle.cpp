// Cost-to-time ratio cycles

#include "ratio_cycle.h"

#include <algorithm>
#include <cmath>
#include <limits>
#include <stdexcept>

namespace skew {

namespace {

constexpr double kInfinity = std::numeric_limits<double>::infinity();

// Walk parent edges from a node and return the cycle it runs into, if any
bool parentCycle(const RatioGraph& graph, const std::vector<int>& parent, std::vector<int>* cycle) {
  const int n = graph.nodes;
  std::vector<int> mark(n, -1);
  for (int start = 0; start < n; ++start) {
    if (mark[start] != -1) continue;
    int node = start;
    while (node != -1 && mark[node] == -1) {
      mark[node] = start;
      node = parent[node] < 0 ? -1 : graph.edges[parent[node]].from;
    }
    if (node == -1 || mark[node] != start) continue;
    if (cycle) {
      cycle->clear();
      int walk = node;
      do {
        cycle->push_back(parent[walk]);
        walk = graph.edges[parent[walk]].from;
      } while (walk != node);
      std::reverse(cycle->begin(), cycle->end());
    }
    return true;
  }
  return false;
}

}  // namespace

bool negativeCycle(const RatioGraph& graph, double beta, std::vector<int>* cycle) {
  const int n = graph.nodes;
  std::vector<double> dist(n, 0.0);
  std::vector<int> parent(n, -1);
  for (int pass = 0; pass <= n; ++pass) {
    bool changed = false;
    for (std::size_t e = 0; e < graph.edges.size(); ++e) {
      const RatioEdge& edge = graph.edges[e];
      const double candidate = dist[edge.from] + edge.cost - beta * edge.time;
      if (candidate < dist[edge.to] - 1e-12 * (1.0 + std::fabs(dist[edge.to]))) {
        dist[edge.to] = candidate;
        parent[edge.to] = static_cast<int>(e);
        changed = true;
      }
    }
    if (!changed) return false;

    // Check the parent graph early, since a cycle there is negative
    if (parentCycle(graph, parent, cycle)) return true;
  }
  return parentCycle(graph, parent, cycle);
}

double lawlerMinRatio(const RatioGraph& graph, double feasibleBeta, double tolerance, int& tests) {
  tests = 0;
  double low = feasibleBeta;
  double step = 1.0;
  double high = low + step;

  // Grow the bracket until its top is infeasible
  while (!negativeCycle(graph, high, nullptr)) {
    ++tests;
    low = high;
    step *= 2.0;
    high = low + step;
    if (step > 1e6) throw std::runtime_error("Lawler bisection found no upper bound for beta");
  }
  ++tests;

  // Halve the bracket
  while (high - low > tolerance) {
    const double middle = 0.5 * (low + high);
    ++tests;
    if (negativeCycle(graph, middle, nullptr))
      high = middle;
    else
      low = middle;
  }
  return 0.5 * (low + high);
}

RatioCycle howardMinRatio(const RatioGraph& graph) {
  const int n = graph.nodes;
  std::vector<std::vector<int>> out(n);
  for (std::size_t e = 0; e < graph.edges.size(); ++e) out[graph.edges[e].from].push_back(static_cast<int>(e));
  for (int u = 0; u < n; ++u)
    if (out[u].empty()) throw std::runtime_error("Howard: node without an outgoing edge");

  // Start from the cheapest outgoing edge of every node
  std::vector<int> policy(n);
  for (int u = 0; u < n; ++u) {
    int best = out[u][0];
    for (int e : out[u])
      if (graph.edges[e].cost < graph.edges[best].cost) best = e;
    policy[u] = best;
  }

  // Seed the policy with a cycle through an edge with time, and a tree of
  // every node that reaches it. A policy made only of zero-time cycles has
  // no finite ratio to improve towards, and the iteration would stop there.
  std::vector<std::vector<int>> in(n);
  for (std::size_t e = 0; e < graph.edges.size(); ++e) in[graph.edges[e].to].push_back(static_cast<int>(e));
  bool seeded = false;
  for (std::size_t seed = 0; seed < graph.edges.size() && !seeded; ++seed) {
    const RatioEdge& edge = graph.edges[seed];
    if (edge.time <= 0) continue;
    std::vector<int> via(n, -2);
    std::vector<int> queue{edge.to};
    via[edge.to] = -1;
    for (std::size_t head = 0; head < queue.size() && via[edge.from] == -2; ++head)
      for (int e : out[queue[head]])
        if (via[graph.edges[e].to] == -2) {
          via[graph.edges[e].to] = e;
          queue.push_back(graph.edges[e].to);
        }
    if (via[edge.from] == -2) continue;
    std::vector<bool> inTree(n, false);
    for (int node = edge.from; node != edge.to;) {
      const int e = via[node];
      policy[graph.edges[e].from] = e;
      inTree[node] = true;
      node = graph.edges[e].from;
    }
    policy[edge.from] = static_cast<int>(seed);
    inTree[edge.from] = inTree[edge.to] = true;
    std::vector<int> frontier;
    for (int u = 0; u < n; ++u)
      if (inTree[u]) frontier.push_back(u);
    for (std::size_t head = 0; head < frontier.size(); ++head)
      for (int e : in[frontier[head]]) {
        const int u = graph.edges[e].from;
        if (inTree[u]) continue;
        inTree[u] = true;
        policy[u] = e;
        frontier.push_back(u);
      }
    seeded = true;
  }
  if (!seeded) return RatioCycle{};

  std::vector<double> eta(n), value(n);
  std::vector<int> state(n), cycleOf(n);
  RatioCycle result;
  const int maxIterations = 20000;
  for (int iteration = 1; iteration <= maxIterations; ++iteration) {
    result.iterations = iteration;

    // Evaluate the policy: the ratio of the cycle each node runs into, and
    // the distance to that cycle's handle node
    std::fill(state.begin(), state.end(), 0);
    std::vector<std::vector<int>> cycles;
    std::vector<int> stack;
    for (int start = 0; start < n; ++start) {
      if (state[start] != 0) continue;
      stack.clear();
      int node = start;
      while (state[node] == 0) {
        state[node] = 1;
        stack.push_back(node);
        node = graph.edges[policy[node]].to;
      }
      if (state[node] == 1) {
        // A new cycle closes at node
        std::vector<int> members;
        auto it = std::find(stack.begin(), stack.end(), node);
        members.assign(it, stack.end());
        double cost = 0.0;
        int time = 0;
        for (int m : members) {
          cost += graph.edges[policy[m]].cost;
          time += graph.edges[policy[m]].time;
        }
        // A cycle without time bounds no ratio, so it counts as infinite
        const double ratio = time > 0 ? cost / time : kInfinity;
        const int id = static_cast<int>(cycles.size());
        cycles.push_back(members);
        value[node] = 0.0;
        eta[node] = ratio;
        cycleOf[node] = id;
        state[node] = 2;
        for (auto back = members.rbegin(); back != members.rend(); ++back) {
          const int m = *back;
          if (m == node) continue;
          const RatioEdge& edge = graph.edges[policy[m]];
          eta[m] = ratio;
          cycleOf[m] = id;
          value[m] = std::isinf(ratio) ? 0.0 : edge.cost - ratio * edge.time + value[edge.to];
          state[m] = 2;
        }
        stack.erase(it, stack.end());
      }
      // Unwind the tree part onto evaluated nodes
      for (auto back = stack.rbegin(); back != stack.rend(); ++back) {
        const int m = *back;
        const RatioEdge& edge = graph.edges[policy[m]];
        eta[m] = eta[edge.to];
        cycleOf[m] = cycleOf[edge.to];
        value[m] = std::isinf(eta[m]) ? 0.0 : edge.cost - eta[m] * edge.time + value[edge.to];
        state[m] = 2;
      }
    }

    // Improve ratios first
    bool changed = false;
    for (int u = 0; u < n; ++u) {
      int best = -1;
      double bestEta = eta[u];
      for (int e : out[u]) {
        const double candidate = eta[graph.edges[e].to];
        const double margin = std::isinf(bestEta) ? 0.0 : 1e-12 * (1.0 + std::fabs(bestEta));
        if (candidate < bestEta - margin) {
          bestEta = candidate;
          best = e;
        }
      }
      if (best >= 0) {
        policy[u] = best;
        changed = true;
      }
    }
    if (changed) continue;

    // Then improve distances among nodes of equal ratio
    for (int u = 0; u < n; ++u) {
      if (std::isinf(eta[u])) continue;
      int best = -1;
      double bestValue = value[u];
      for (int e : out[u]) {
        const RatioEdge& edge = graph.edges[e];
        if (std::fabs(eta[edge.to] - eta[u]) > 1e-12 * (1.0 + std::fabs(eta[u]))) continue;
        const double candidate = edge.cost - eta[u] * edge.time + value[edge.to];
        if (candidate < bestValue - 1e-10 * (1.0 + std::fabs(bestValue))) {
          bestValue = candidate;
          best = e;
        }
      }
      if (best >= 0) {
        policy[u] = best;
        changed = true;
      }
    }
    if (changed) continue;

    // Report the cycle of least ratio
    int bestCycle = -1;
    double bestRatio = kInfinity;
    for (int u = 0; u < n; ++u)
      if (eta[u] < bestRatio) bestRatio = eta[u], bestCycle = cycleOf[u];
    if (bestCycle < 0) return result;
    result.found = true;
    result.ratio = bestRatio;
    for (int m : cycles[bestCycle]) result.edges.push_back(policy[m]);
    return result;
  }
  throw std::runtime_error("Howard policy iteration did not converge");
}

}  // namespace skew
