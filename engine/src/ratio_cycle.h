// Cost-to-time ratio cycles
#pragma once

#include <vector>

namespace skew {

// Edge u -> v stands for x_v - x_u <= cost - beta * time
struct RatioEdge {
  int from = 0;
  int to = 0;
  double cost = 0.0;
  int time = 0;
  int tag = -1;
};

struct RatioGraph {
  int nodes = 0;
  std::vector<RatioEdge> edges;
};

struct RatioCycle {
  bool found = false;
  double ratio = 0.0;
  std::vector<int> edges;
  int iterations = 0;
  bool converged = false;
  int refinements = 0;
};

// Minimum cost-to-time ratio cycle by Howard's policy iteration, confirmed
// by Bellman-Ford at the ratio found. Converged is false when the policy
// budget ran out and Bellman-Ford finished the search.
RatioCycle howardMinRatio(const RatioGraph& graph);

// Same minimum by Lawler's bisection, starting from a feasible beta
double lawlerMinRatio(const RatioGraph& graph, double feasibleBeta, double tolerance, int& tests);

// Bellman-Ford from a virtual source with early cycle detection. Returns true
// and the edges of one negative cycle when the weights cost - beta * time
// have one.
bool negativeCycle(const RatioGraph& graph, double beta, std::vector<int>* cycle);

}  // namespace skew
