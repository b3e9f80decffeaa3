// Cost-to-time ratio cycles

#include "ratio_cycle.h"

#include <algorithm>
#include <cmath>
#include <limits>
#include <stdexcept>
#include <string>

namespace skew {

namespace {

constexpr double kInfinity = std::numeric_limits<double>::infinity();

// A change of distance below this margin does not count as an improvement.
// A cycle without time may sum to a small negative cost from rounding alone.
constexpr double kValueMargin = 1e-10;
constexpr double kTimelessCost = 1e-12;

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

// Strongly connected components by Tarjan's algorithm, without recursion
std::vector<int> components(const RatioGraph& graph, const std::vector<std::vector<int>>& out) {
  const int n = graph.nodes;
  std::vector<int> component(n, -1), order(n, -1), low(n, 0), next(n, 0), open, path;
  int counter = 0, count = 0;
  for (int root = 0; root < n; ++root) {
    if (order[root] >= 0) continue;
    order[root] = low[root] = counter++;
    open.push_back(root);
    path.push_back(root);
    while (!path.empty()) {
      const int u = path.back();
      if (next[u] < static_cast<int>(out[u].size())) {
        const int v = graph.edges[out[u][next[u]++]].to;
        if (order[v] < 0) {
          order[v] = low[v] = counter++;
          open.push_back(v);
          path.push_back(v);
        } else if (component[v] < 0) {
          low[u] = std::min(low[u], order[v]);
        }
        continue;
      }
      path.pop_back();
      if (!path.empty()) low[path.back()] = std::min(low[path.back()], low[u]);
      if (low[u] != order[u]) continue;
      int member;
      do {
        member = open.back();
        open.pop_back();
        component[member] = count;
      } while (member != u);
      ++count;
    }
  }
  return component;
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

  // Seed a cycle through an edge with time in every component that has one,
  // with a tree of every node that reaches it. A node left on a zero-time
  // cycle has an infinite ratio and would never look past it.
  const std::vector<int> component = components(graph, out);
  std::vector<std::vector<int>> in(n);
  for (std::size_t e = 0; e < graph.edges.size(); ++e) in[graph.edges[e].to].push_back(static_cast<int>(e));
  std::vector<bool> inTree(n, false);
  std::vector<int> via(n, -2);
  std::vector<int> queue;
  bool seeded = false;
  for (std::size_t seed = 0; seed < graph.edges.size(); ++seed) {
    const RatioEdge& edge = graph.edges[seed];
    if (edge.time <= 0 || inTree[edge.from] || component[edge.from] != component[edge.to]) continue;

    // Find a way back from the head to the tail inside their component
    queue.assign(1, edge.to);
    via[edge.to] = -1;
    for (std::size_t head = 0; head < queue.size() && via[edge.from] == -2; ++head)
      for (int e : out[queue[head]]) {
        const int to = graph.edges[e].to;
        if (via[to] != -2 || component[to] != component[edge.from]) continue;
        via[to] = e;
        queue.push_back(to);
      }
    std::vector<int> frontier;
    for (int node = edge.from; node != edge.to;) {
      const int e = via[node];
      policy[graph.edges[e].from] = e;
      inTree[node] = true;
      frontier.push_back(node);
      node = graph.edges[e].from;
    }
    for (int node : queue) via[node] = -2;
    policy[edge.from] = static_cast<int>(seed);
    inTree[edge.to] = true;
    frontier.push_back(edge.to);

    // Grow the tree backwards over every node that reaches the cycle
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
  std::vector<std::vector<int>> cycles;
  std::vector<int> stack;
  RatioCycle result;
  bool converged = false;
  const int maxIterations = 20000;
  for (int iteration = 1; iteration <= maxIterations && !converged; ++iteration) {
    result.iterations = iteration;

    // Evaluate the policy: the ratio of the cycle each node runs into, and
    // the distance to that cycle's handle node
    std::fill(state.begin(), state.end(), 0);
    cycles.clear();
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
        // Take the least node of a new cycle as its handle. A handle picked
        // by walk order moves whenever the tree into the cycle changes, and
        // the distance step then swaps forever between loops of equal ratio.
        auto closing = std::find(stack.begin(), stack.end(), node);
        const int handle = *std::min_element(closing, stack.end());
        std::vector<int> members;
        double cost = 0.0;
        int time = 0;
        int member = handle;
        do {
          members.push_back(member);
          cost += graph.edges[policy[member]].cost;
          time += graph.edges[policy[member]].time;
          member = graph.edges[policy[member]].to;
        } while (member != handle);
        if (time == 0 && cost < -kTimelessCost)
          throw std::runtime_error("Howard: cycle without time has negative cost " + std::to_string(cost));

        // Count a cycle without time as an infinite ratio, since it bounds none
        const double ratio = time > 0 ? cost / time : kInfinity;
        const int id = static_cast<int>(cycles.size());
        cycles.emplace_back();
        value[handle] = 0.0;
        for (auto back = members.rbegin(); back != members.rend(); ++back) {
          const RatioEdge& edge = graph.edges[policy[*back]];
          eta[*back] = ratio;
          cycleOf[*back] = id;
          if (*back != handle) value[*back] = std::isinf(ratio) ? 0.0 : edge.cost - ratio * edge.time + value[edge.to];
          state[*back] = 2;
        }
        for (int m : members) cycles[id].push_back(policy[m]);
        stack.erase(closing, stack.end());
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
      for (int e : out[u])
        if (eta[graph.edges[e].to] < bestEta) {
          bestEta = eta[graph.edges[e].to];
          best = e;
        }
      if (best >= 0) {
        policy[u] = best;
        changed = true;
      }
    }
    if (changed) continue;

    // Then improve distances among nodes of exactly equal ratio
    for (int u = 0; u < n; ++u) {
      if (std::isinf(eta[u])) continue;
      int best = -1;
      double bestValue = value[u];
      for (int e : out[u]) {
        const RatioEdge& edge = graph.edges[e];
        if (eta[edge.to] != eta[u]) continue;
        const double candidate = edge.cost - eta[u] * edge.time + value[edge.to];
        if (candidate < bestValue - kValueMargin * (1.0 + std::fabs(bestValue))) {
          bestValue = candidate;
          best = e;
        }
      }
      if (best >= 0) {
        policy[u] = best;
        changed = true;
      }
    }
    converged = !changed;
  }

  // Take the cycle of least ratio, which the seed keeps finite
  int bestCycle = -1;
  double bestRatio = kInfinity;
  for (int u = 0; u < n; ++u)
    if (eta[u] < bestRatio) bestRatio = eta[u], bestCycle = cycleOf[u];
  if (bestCycle < 0) throw std::runtime_error("Howard: seeded policy lost its cycle with time");
  result.edges = cycles[bestCycle];
  result.ratio = bestRatio;

  // Confirm the ratio with Bellman-Ford and step down to any cycle it finds.
  // This also finishes a search that ran out of iterations, since every step
  // strictly lowers the ratio and the graph has finitely many cycles.
  std::vector<int> lower;
  while (negativeCycle(graph, result.ratio, &lower)) {
    ++result.refinements;
    double cost = 0.0;
    int time = 0;
    for (int e : lower) cost += graph.edges[e].cost, time += graph.edges[e].time;
    if (time == 0)
      throw std::runtime_error("Howard: Bellman-Ford found a cycle without time and with negative cost " +
                               std::to_string(cost));
    if (cost / time >= result.ratio) break;
    result.ratio = cost / time;
    result.edges = lower;
  }
  result.converged = converged;
  result.found = true;
  return result;
}

}  // namespace skew
