// Reasons and certificates

#include <lemon/lp.h>

#include <algorithm>
#include <array>
#include <atomic>
#include <cmath>
#include <exception>
#include <functional>
#include <limits>
#include <map>
#include <memory>
#include <mutex>
#include <queue>
#include <set>
#include <sstream>
#include <thread>

#include "log.h"
#include "steps.h"

namespace skew {

namespace {

constexpr double kFailing = 1e-6;
// Failing pins that one set of reasoners explains in turn: a thirty-second
// of them, from 4 to 16. A chunk's first pin takes seconds on a full-size
// block, and the later ones reuse its proofs and bases.
std::size_t chunkPins(std::size_t failing) {
  return std::min<std::size_t>(16, std::max<std::size_t>(4, (failing + 31) / 32));
}
constexpr double kMultiplier = 1e-9;
// Least distance above the failing limit at which a probe takes the value of
// a first program as no proof, far above the rounding error of two bases
constexpr double kFirstMargin = 1e-7;
constexpr double kBoundSlack = 1e-9;
constexpr double kInfinity = std::numeric_limits<double>::infinity();

// A realization limit is claimed only with this much to spare, twice the
// confirm script's default tolerance, so that a timer that reads the same
// figures to four decimals upholds it
constexpr double kClaimMargin = 0.002;

// A term that a timer can time again, from its launch point to its pin, or
// to its capture point for a folded term
bool timerPath(const Term& term) {
  return term.launchPoint != "*" && term.capturePoint != "*" && (term.pin != "*" || term.folded());
}

// The limit of every term in a realization reason: a passing term must keep
// passing and a failing one must not get worse than the rounded schedule
// leaves it. This is stricter than the rounding floors, which let a passing
// setup term lend down to the WNS, and a timer can recompute it.
std::vector<double> strictFloors(const Problem& problem, const Rounding& rounding) {
  std::vector<double> floors(problem.terms.size());
  for (std::size_t i = 0; i < floors.size(); ++i) floors[i] = std::min(0.0, rounding.after[i]);
  return floors;
}

// Figures of the terms under the rounded schedule, found once for every chunk
struct TermFigures {
  TermFigures(const Problem& problem, const Rounding& rounding)
      : floors(strictFloors(problem, rounding)), timed(problem.terms.size()), nodeTerms(problem.nodes.size()) {
    for (std::size_t i = 0; i < problem.terms.size(); ++i) {
      const Term& term = problem.terms[i];
      timed[i] = timerPath(term);
      nodeTerms[term.launch].push_back(static_cast<int>(i));
      if (term.capture != term.launch) nodeTerms[term.capture].push_back(static_cast<int>(i));
    }
  }
  std::vector<double> floors;
  // Terms that a timer can time again
  std::vector<char> timed;
  std::vector<std::vector<int>> nodeTerms;
};

// Entries that depend only on the rounded schedule, shared by every chunk.
// Two threads may compute one entry at once, and both get the same value.
template <typename Value>
class SharedCache {
 public:
  const Value* find(const std::pair<int, int>& key) {
    std::lock_guard<std::mutex> lock(mutex_);
    auto found = entries_.find(key);
    return found == entries_.end() ? nullptr : &found->second;
  }
  const Value& insert(const std::pair<int, int>& key, Value value) {
    std::lock_guard<std::mutex> lock(mutex_);
    return entries_.emplace(key, std::move(value)).first->second;
  }

 private:
  std::mutex mutex_;
  std::map<std::pair<int, int>, Value> entries_;
};

// One inequality of the certificate system, written as
// constant + coefficients * shifts >= bound
enum class RowKind { Term, LatencyCap, SpreadTop, SpreadBottom, SpreadCap };

struct SystemRow {
  RowKind kind = RowKind::Term;
  int term = -1;
  int node = -1;
  double constant = 0.0;
  double bound = 0.0;
};

// Coefficients of one row on the free variables, at most two
struct Coefficients {
  std::array<std::pair<int, double>, 2> entries;
  int size = 0;
  const std::pair<int, double>* begin() const { return entries.data(); }
  const std::pair<int, double>* end() const { return entries.data() + size; }
};

// Multipliers of the rows other than the own term, which always has 1
struct Proof {
  bool bounded = false;
  double objective = 0.0;
  std::vector<std::pair<int, double>> rows;
};

// The pin's own term at zero slack against every other term at its current
// bound, with caps but without the menu's LO and HI, which are the menu's
// limits and so reported as a shortfall. Fixed nodes (R and dont-touch)
// stay at zero. Terms of one group share their coefficients, so each group
// keeps its two cheapest rows: one for any own term, and one more for its
// own member. In the strict system every register or port of R is a free
// variable of its own, so a proof through R must close at the same point.
class System {
 public:
  System(const Problem& problem, const Rounding& rounding, bool strict)
      : problem_(problem), rounding_(rounding), strict_(strict) {
    const int n = static_cast<int>(problem.nodes.size());
    auto layout = std::make_shared<Layout>();
    std::map<std::string, int>& points = layout->points;
    if (strict) {
      for (const Term& term : problem.terms) {
        if (term.constant()) continue;
        if (term.launch == problem.ref)
          points.emplace(problem.pointOf(term.launchPoint), static_cast<int>(points.size()));
        if (term.capture == problem.ref)
          points.emplace(problem.pointOf(term.capturePoint), static_cast<int>(points.size()));
      }
    }
    xhat_.assign(n, 0.0);
    ratio_.assign(n, 1.0);
    for (int k = 0; k < n; ++k) {
      if (k == problem.ref) continue;
      if (!problem.fixedNode(k)) xhat_[k] = rounding.state.slowLo[k];
      const Node& node = problem.nodes[k];
      const int option = rounding.choice[k];
      double start = 0.5 * (node.ratioLo + node.ratioHi);
      if (option >= 0 && problem.options[option].shiftSlow != 0.0)
        start = problem.options[option].shiftFast / problem.options[option].shiftSlow;
      ratio_[k] = std::min(node.ratioHi, std::max(node.ratioLo, start));
    }
    if (problem.unitFactors) std::fill(ratio_.begin(), ratio_.end(), 1.0);

    // Collect term rows
    for (const std::vector<int>& group : problem.groups) {
      std::vector<int> members = group;
      std::stable_sort(members.begin(), members.end(), [&](int a, int b) {
        return problem.terms[a].slack - termBound(a) < problem.terms[b].slack - termBound(b);
      });
      for (std::size_t m = 0; m < members.size() && m < 2; ++m) {
        layout->termRow[members[m]] = static_cast<int>(rows_.size());
        rows_.push_back(rowOf(members[m]));
      }
    }

    // Collect caps
    int others = 0;
    double top = -1e300, bottom = 1e300;
    for (int k = 0; k < n; ++k) {
      if (k == problem.ref) continue;
      ++others;
      const double latency = problem.nodes[k].latSlow + xhat_[k];
      top = std::max(top, latency);
      bottom = std::min(bottom, latency);
      if (problem.fixedNode(k)) continue;
      SystemRow row;
      row.kind = RowKind::LatencyCap;
      row.node = k;
      row.constant = problem.params.latencyMax - problem.nodes[k].latSlow;
      row.bound = std::min(0.0, row.constant - xhat_[k]) - kBoundSlack;
      rows_.push_back(row);
    }
    spread_ = others >= 2;
    top_ = top;
    bottom_ = bottom;
    if (spread_) {
      for (int k = 0; k < n; ++k) {
        if (k == problem.ref) continue;
        const double latency = problem.nodes[k].latSlow;
        SystemRow high;
        high.kind = RowKind::SpreadTop;
        high.node = k;
        high.constant = -latency;
        high.bound = std::min(0.0, top - latency - xhat_[k]) - kBoundSlack;
        rows_.push_back(high);
        SystemRow low;
        low.kind = RowKind::SpreadBottom;
        low.node = k;
        low.constant = latency;
        low.bound = std::min(0.0, xhat_[k] + latency - bottom) - kBoundSlack;
        rows_.push_back(low);
      }
      SystemRow cap;
      cap.kind = RowKind::SpreadCap;
      cap.constant = problem.params.spreadMax;
      cap.bound = std::min(0.0, problem.params.spreadMax - (top - bottom)) - kBoundSlack;
      rows_.push_back(cap);
    }
    // Index the hold rows by node, since only they read a ratio
    layout->holdRows.assign(n, {});
    for (std::size_t j = 0; j < rows_.size(); ++j) {
      if (rows_[j].kind != RowKind::Term) continue;
      const Term& term = problem.terms[rows_[j].term];
      if (term.setup()) continue;
      layout->holdRowList.push_back(static_cast<int>(j));
      layout->holdRows[term.launch].push_back(static_cast<int>(j));
      if (term.capture != term.launch) layout->holdRows[term.capture].push_back(static_cast<int>(j));
    }
    layout_ = layout;
    refreshTermBounds();
  }

  const std::vector<SystemRow>& rows() const { return rows_; }
  // Rows of hold terms in row order
  const std::vector<int>& holdRows() const { return layout_->holdRowList; }
  int variables() const {
    return static_cast<int>(problem_.nodes.size()) + 2 + static_cast<int>(layout_->points.size());
  }
  double ratio(int node) const { return ratio_[node]; }
  bool spread() const { return spread_; }
  double xhat(int node) const { return xhat_[node]; }
  double top() const { return top_; }
  double bottom() const { return bottom_; }

  int termRow(int term) const {
    auto found = layout_->termRow.find(term);
    return found == layout_->termRow.end() ? -1 : found->second;
  }

  SystemRow rowOf(int term) const {
    SystemRow row;
    row.term = term;
    row.constant = problem_.terms[term].slack;
    return row;
  }

  // Coefficients of a row on the free variables: nodes, then top and bottom
  Coefficients coefficients(const SystemRow& row) const {
    Coefficients out;
    const int n = static_cast<int>(problem_.nodes.size());
    auto add = [&](int variable, double value) {
      if (variable < n && problem_.fixedNode(variable)) return;
      for (int e = 0; e < out.size; ++e)
        if (out.entries[e].first == variable) {
          out.entries[e].second += value;
          return;
        }
      out.entries[out.size++] = {variable, value};
    };
    const Params& p = problem_.params;
    switch (row.kind) {
      case RowKind::Term: {
        const Term& term = problem_.terms[row.term];
        const int launch = variableOf(term.launch, term.launchPoint);
        const int capture = variableOf(term.capture, term.capturePoint);
        if (term.setup()) {
          add(capture, p.setupCaptureDerate);
          add(launch, -p.setupLaunchDerate);
        } else {
          add(launch, p.holdLaunchDerate * ratio_[term.launch]);
          add(capture, -p.holdCaptureDerate * ratio_[term.capture]);
        }
        break;
      }
      case RowKind::LatencyCap:
        add(row.node, -1.0);
        break;
      case RowKind::SpreadTop:
        add(n, 1.0);
        add(row.node, -1.0);
        break;
      case RowKind::SpreadBottom:
        add(row.node, 1.0);
        add(n + 1, -1.0);
        break;
      case RowKind::SpreadCap:
        add(n, -1.0);
        add(n + 1, 1.0);
        break;
    }
    return out;
  }

  // Value of a row at the rounded schedule under the current ratios
  double valueAtSchedule(const SystemRow& row) const {
    double value = row.constant;
    for (const auto& entry : coefficients(row)) value += entry.second * shiftOf(entry.first);
    return value;
  }

  // Variable of a term end: its node, or in the strict system its R point
  int variableOf(int node, const std::string& point) const {
    if (!strict_ || node != problem_.ref) return node;
    return static_cast<int>(problem_.nodes.size()) + 2 + layout_->points.at(problem_.pointOf(point));
  }

  double shiftOf(int variable) const {
    const int n = static_cast<int>(problem_.nodes.size());
    if (variable < n) return xhat_[variable];
    if (variable == n) return top_;
    if (variable == n + 1) return bottom_;
    return 0.0;
  }

  void setRatio(int node, double value) {
    ratio_[node] = value;
    for (int j : layout_->holdRows[node]) refreshBound(rows_[j]);
    if (changed_.empty()) changed_.assign(problem_.nodes.size(), 0);
    if (!changed_[node]) changed_[node] = 1, changedNodes_.push_back(node);
  }

  // Hold rows of the nodes whose ratio was set since the last call
  std::vector<int> takeChangedRows() {
    std::vector<int> rows;
    for (int node : changedNodes_) {
      changed_[node] = 0;
      rows.insert(rows.end(), layout_->holdRows[node].begin(), layout_->holdRows[node].end());
    }
    changedNodes_.clear();
    return rows;
  }

 private:
  // Setup terms keep min(0, slack after), hold terms their hard floor
  double termBound(int term) const {
    const Term& data = problem_.terms[term];
    return data.setup() ? std::min(0.0, rounding_.after[term]) : problem_.holdFloor(data);
  }

  // Each bound is lowered to the value at the rounded schedule where needed,
  // so the system without the own term is always feasible
  void refreshTermBounds() {
    for (SystemRow& row : rows_)
      if (row.kind == RowKind::Term) refreshBound(row);
  }

  void refreshBound(SystemRow& row) const {
    row.bound = std::min(termBound(row.term), valueAtSchedule(row)) - kBoundSlack;
  }

  const Problem& problem_;
  const Rounding& rounding_;
  bool strict_ = false;
  // Points of R, the row of each term and the hold rows of each node, which
  // copies of a system share
  struct Layout {
    std::map<std::string, int> points;
    std::map<int, int> termRow;
    std::vector<int> holdRowList;
    std::vector<std::vector<int>> holdRows;
  };
  std::shared_ptr<const Layout> layout_;
  std::vector<double> xhat_, ratio_;
  std::vector<char> changed_;
  std::vector<int> changedNodes_;
  std::vector<SystemRow> rows_;
  bool spread_ = false;
  double top_ = 0.0, bottom_ = 0.0;
};

// Dual of max(own term) over the system: min sum of multiplier * (constant -
// bound) with the weighted coefficients cancelling the own term's
class DualProgram {
 public:
  using Lp = lemon::Lp;

  DualProgram(const Problem& problem, System& system) : problem_(problem), system_(system) {
    lp_.messageLevel(Lp::MESSAGE_NOTHING);
    const int n = static_cast<int>(problem.nodes.size());
    const int variables = system.variables();
    std::vector<Lp::Expr> sums(variables);
    for (const SystemRow& row : system.rows()) {
      Lp::Col col = lp_.addCol();
      lp_.colLowerBound(col, 0.0);
      lp_.objCoeff(col, row.constant - row.bound);
      cols_.push_back(col);
      for (const auto& entry : system.coefficients(row)) sums[entry.first][col] += entry.second;
    }
    equality_.assign(variables, lemon::INVALID);
    for (int v = 0; v < variables; ++v) {
      const bool freeNode = v < n && !problem.fixedNode(v);
      const bool auxiliary = (v == n || v == n + 1) && system.spread();
      const bool point = v >= n + 2;
      if (!freeNode && !auxiliary && !point) continue;
      equality_[v] = lp_.addRow(0.0, sums[v], 0.0);
    }
    lp_.min();
    system_.takeChangedRows();
    rewrite_.assign(cols_.size(), 0);
    std::size_t rows = 0;
    for (Lp::Row row : equality_) rows += row != lemon::INVALID;
    columnWrites_ = cols_.size() >= rows;
  }

  // Rewrite the coefficients and costs of hold rows after a ratio change.
  // Only the rows of changed nodes take new figures, and every basic hold
  // column is written again with its own figures. A write to a basic column
  // drops GLPK's updated basis factorization, so the next solve starts from
  // a fresh one exactly when a write to every hold row would have dropped
  // it, and the pivots stay the same. LEMON writes a coefficient through its
  // whole row when the program has fewer columns than rows, which reorders
  // other columns, so such a program rewrites every hold row.
  void refresh() {
    for (int j : system_.takeChangedRows()) rewrite_[j] = 1;
    for (int j : system_.holdRows()) {
      if (columnWrites_ && !rewrite_[j] && lp_.colStatus(cols_[j]) != Lp::BASIC) continue;
      rewrite_[j] = 0;
      const SystemRow& row = system_.rows()[j];
      lp_.objCoeff(cols_[j], row.constant - row.bound);
      for (const auto& entry : system_.coefficients(row))
        if (equality_[entry.first] != lemon::INVALID) lp_.coeff(equality_[entry.first], cols_[j], entry.second);
    }
  }

  Proof solve(int ownTerm) {
    Proof proof;
    const int ownRow = system_.termRow(ownTerm);
    for (Lp::Row row : equality_)
      if (row != lemon::INVALID) fix(row, 0.0);
    for (const auto& entry : system_.coefficients(system_.rowOf(ownTerm)))
      if (equality_[entry.first] != lemon::INVALID) fix(equality_[entry.first], -entry.second);
    if (ownRow >= 0) lp_.colUpperBound(cols_[ownRow], 0.0);
    // Only the right-hand side changes between own terms, so the last basis
    // stays dual feasible and the dual simplex starts from it
    Lp::SolveExitStatus status = lp_.solveDual();
    if (status != Lp::SOLVED) status = lp_.solvePrimal();
    if (ownRow >= 0) lp_.colUpperBound(cols_[ownRow], Lp::INF);
    if (status != Lp::SOLVED) throw InternalError("reasons: GLPK did not finish a certificate program");
    if (lp_.primalType() != Lp::OPTIMAL) return proof;
    proof.bounded = true;
    proof.objective = lp_.primal();
    for (std::size_t j = 0; j < cols_.size(); ++j) {
      if (static_cast<int>(j) == ownRow) continue;
      const double multiplier = lp_.primal(cols_[j]);
      if (multiplier > kMultiplier) proof.rows.push_back({static_cast<int>(j), multiplier});
    }
    return proof;
  }

 private:
  void fix(Lp::Row row, double value) {
    lp_.rowUpperBound(row, Lp::INF);
    lp_.rowLowerBound(row, value);
    lp_.rowUpperBound(row, value);
  }

  const Problem& problem_;
  System& system_;
  Lp lp_;
  std::vector<char> rewrite_;
  bool columnWrites_ = true;
  std::vector<Lp::Col> cols_;
  std::vector<Lp::Row> equality_;
};

// Shortest path form of the same program for unit factors, giving an
// explicit cycle with every multiplier 1
class CycleSearch {
 public:
  CycleSearch(const Problem& problem, const System& system) {
    const int n = static_cast<int>(problem.nodes.size());
    nodes_ = system.variables();
    out_.assign(nodes_, {});
    potential_.assign(nodes_, 0.0);
    for (int v = 0; v < nodes_; ++v) potential_[v] = system.shiftOf(v);
    const int r = problem.ref;

    // Turn each row into an edge u -> v meaning x_v - x_u <= weight
    for (std::size_t j = 0; j < system.rows().size(); ++j) {
      const SystemRow& row = system.rows()[j];
      const double weight = row.constant - row.bound;
      int from = -1, to = -1;
      switch (row.kind) {
        case RowKind::Term: {
          const Term& term = problem.terms[row.term];
          const int launch = system.variableOf(term.launch, term.launchPoint);
          const int capture = system.variableOf(term.capture, term.capturePoint);
          from = term.setup() ? capture : launch;
          to = term.setup() ? launch : capture;
          break;
        }
        case RowKind::LatencyCap:
          from = r, to = row.node;
          break;
        case RowKind::SpreadTop:
          from = n, to = row.node;
          break;
        case RowKind::SpreadBottom:
          from = row.node, to = n + 1;
          break;
        case RowKind::SpreadCap:
          from = n + 1, to = n;
          break;
      }
      addEdge(from, to, weight, static_cast<int>(j));
    }
    for (int k = 0; k < n; ++k) {
      if (k == r || !problem.nodes[k].dontTouch) continue;
      addEdge(r, k, 0.0, -1 - k);
      addEdge(k, r, 0.0, -1 - k);
    }
  }

  // Shortest path from source to sink that avoids one row, as row indices
  // (negative for a dont-touch bound); false when the sink is out of reach
  bool path(int source, int sink, int avoid, double& distance, std::vector<int>& rows) const {
    std::vector<double> dist(nodes_, kInfinity);
    std::vector<int> parent(nodes_, -1);
    using Entry = std::pair<double, int>;
    std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> queue;
    dist[source] = 0.0;
    queue.push({0.0, source});
    while (!queue.empty()) {
      auto [d, u] = queue.top();
      queue.pop();
      if (d > dist[u]) continue;
      for (int e : out_[u]) {
        const Edge& edge = edges_[e];
        if (edge.row == avoid && avoid >= 0) continue;
        // Reduced weights are non-negative at the rounded schedule, and a
        // rounding residue is clipped
        const double reduced = std::max(0.0, edge.weight + potential_[u] - potential_[edge.to]);
        if (dist[u] + reduced < dist[edge.to]) {
          dist[edge.to] = dist[u] + reduced;
          parent[edge.to] = e;
          queue.push({dist[edge.to], edge.to});
        }
      }
    }
    if (!std::isfinite(dist[sink])) return false;
    rows.clear();
    distance = 0.0;
    for (int v = sink; v != source;) {
      const Edge& edge = edges_[parent[v]];
      rows.push_back(edge.row);
      distance += edge.weight;
      v = edge.from;
    }
    std::reverse(rows.begin(), rows.end());
    return true;
  }

 private:
  struct Edge {
    int from, to;
    double weight;
    int row;
  };
  void addEdge(int from, int to, double weight, int row) {
    out_[from].push_back(static_cast<int>(edges_.size()));
    edges_.push_back({from, to, weight, row});
  }

  int nodes_ = 0;
  std::vector<Edge> edges_;
  std::vector<std::vector<int>> out_;
  std::vector<double> potential_;
};

struct Outcome {
  enum Status { None, Standing, Promote, Folded } status = None;
  Certificate certificate;
  std::vector<std::string> promote;
  int foldedTerm = -1;
  double value = 0.0;
};

// Proof for every own term of one group, found once: the own term's slack
// only shifts the value, so the search does not depend on which member asks
struct GroupProof {
  bool bounded = false;
  double firstObjective = 0.0;
  Proof proof;
  std::map<int, double> ratios;
};

class Reasoner {
 public:
  // A probe solves only the first program of each group. It answers no
  // proof wherever that program leaves the term passing, which is what a
  // full search answers too, and marks itself unsettled anywhere else.
  Reasoner(const Problem& problem, Log& log, const System& system, bool probe = false)
      : problem_(problem), system_(system), probe_(probe) {
    crossCheck_ = problem.unitFactors && log.detailed();
  }

  bool unsettled() const { return unsettled_; }

  Outcome certify(int term) {
    if (problem_.unitFactors) return certifyUnit(term);
    return certifyDerated(term);
  }

 private:
  // Build the programs at first use, since the reasoners of many chunks never
  // need them. Every change to the system is undone before a proof returns,
  // so a program built later starts from the same system.
  DualProgram& dual() {
    if (!dual_) dual_ = std::make_unique<DualProgram>(problem_, system_);
    return *dual_;
  }
  CycleSearch& cycles() {
    if (!cycles_) cycles_ = std::make_unique<CycleSearch>(problem_, system_);
    return *cycles_;
  }

  Outcome certifyUnit(int termIndex) {
    Outcome outcome;
    const Term& term = problem_.terms[termIndex];
    const auto key = std::make_pair(term.group, system_.termRow(termIndex));
    auto cached = unitCache_.find(key);
    if (cached == unitCache_.end()) {
      GroupProof entry;
      const int launch = system_.variableOf(term.launch, term.launchPoint);
      const int capture = system_.variableOf(term.capture, term.capturePoint);
      const int source = term.setup() ? launch : capture;
      const int sink = term.setup() ? capture : launch;
      double distance = 0.0;
      std::vector<int> path;
      entry.bounded = cycles().path(source, sink, key.second, distance, path);
      entry.firstObjective = distance;
      for (int row : path) entry.proof.rows.push_back({row, 1.0});

      // Cross-check the cycle against the dual program in detailed runs
      if (crossCheck_) {
        Proof proof = dual().solve(termIndex);
        const bool agree =
            proof.bounded == entry.bounded && (!entry.bounded || std::fabs(proof.objective - distance) < 1e-6);
        if (!agree) throw InternalError("reasons: cycle search and certificate program disagree on term " + term.id);
      }
      cached = unitCache_.emplace(key, entry).first;
    }
    const GroupProof& entry = cached->second;
    outcome.value = entry.bounded ? term.slack + entry.firstObjective : kInfinity;
    if (!entry.bounded || outcome.value >= -kFailing) return outcome;
    std::vector<std::pair<int, double>> rows;
    std::vector<int> dontTouch;
    for (const auto& row : entry.proof.rows) {
      if (row.first < 0)
        dontTouch.push_back(-1 - row.first);
      else
        rows.push_back(row);
    }
    Outcome result = assemble(termIndex, rows, dontTouch);
    result.value = outcome.value;
    return result;
  }

  Outcome certifyDerated(int termIndex) {
    const Term& term = problem_.terms[termIndex];
    const auto key = std::make_pair(term.group, system_.termRow(termIndex));
    if (probe_) return probeDerated(termIndex, key);
    auto cached = derivedCache_.find(key);
    if (cached == derivedCache_.end()) cached = derivedCache_.emplace(key, searchGroup(termIndex)).first;
    const GroupProof& entry = cached->second;

    Outcome outcome;
    outcome.value = entry.bounded ? term.slack + entry.firstObjective : kInfinity;
    if (!entry.bounded || outcome.value >= -kFailing) return outcome;
    if (!entry.proof.bounded || term.slack + entry.proof.objective >= -kFailing) return outcome;

    // Assemble under the ratios that the search settled on
    std::map<int, double> saved;
    for (const auto& ratio : entry.ratios) {
      saved[ratio.first] = system_.ratio(ratio.first);
      system_.setRatio(ratio.first, ratio.second);
    }
    Outcome result;
    if (ratiosShared(termIndex, entry.proof))
      result = assemble(termIndex, entry.proof.rows, {});
    result.value = outcome.value;
    for (const auto& ratio : saved) system_.setRatio(ratio.first, ratio.second);
    return result;
  }

  // A full search returns no proof when the first program leaves the term
  // passing, and that program's optimum at the starting ratios does not
  // depend on the basis that it starts from
  Outcome probeDerated(int termIndex, const std::pair<int, int>& key) {
    auto found = firstCache_.find(key);
    if (found == firstCache_.end()) {
      const Proof proof = dual().solve(termIndex);
      found = firstCache_.emplace(key, proof.bounded ? proof.objective : kInfinity).first;
    }
    Outcome outcome;
    outcome.value = problem_.terms[termIndex].slack + found->second;
    if (outcome.value < -kFailing + kFirstMargin) unsettled_ = true;
    return outcome;
  }

  // Search each hold node's ratio range for the value most favourable to
  // the schedule, since the conflict stands only if it stays negative there
  GroupProof searchGroup(int termIndex) {
    GroupProof entry;
    Proof proof = dual().solve(termIndex);
    entry.bounded = proof.bounded;
    entry.firstObjective = proof.objective;
    if (!proof.bounded) return entry;
    std::map<int, double> saved;
    for (int sweep = 0; sweep < 2; ++sweep) {
      bool moved = false;
      for (int node : holdNodes(proof)) {
        const Node& data = problem_.nodes[node];
        if (data.ratioLo == data.ratioHi) continue;
        if (!saved.count(node)) saved[node] = system_.ratio(node);
        const double kept = system_.ratio(node);
        double bestRatio = kept;
        Proof best = proof;
        for (double candidate : {data.ratioLo, data.ratioHi}) {
          if (candidate == kept) continue;
          system_.setRatio(node, candidate);
          dual().refresh();
          Proof trial = dual().solve(termIndex);
          const double trialValue = trial.bounded ? trial.objective : kInfinity;
          const double bestValue = best.bounded ? best.objective : kInfinity;
          if (trialValue > bestValue + 1e-9) best = trial, bestRatio = candidate;
        }
        system_.setRatio(node, bestRatio);
        dual().refresh();
        if (bestRatio != kept) moved = true;
        proof = best;
        if (!proof.bounded) break;
      }
      if (!moved || !proof.bounded) break;
    }
    if (proof.bounded) proof = shareRatios(termIndex, proof, saved);
    entry.proof = proof;
    for (const auto& ratio : saved) entry.ratios[ratio.first] = system_.ratio(ratio.first);
    for (const auto& ratio : saved) system_.setRatio(ratio.first, ratio.second);
    if (!saved.empty()) dual().refresh();
    return entry;
  }

  // Give the two ends of every hold member one ratio, so the member prints
  // a single figure. Each group of nodes joined by hold members takes the
  // common value within all their ratio bounds that leaves the proof
  // weakest. Any common value keeps the proof negative, because the search
  // above has already shown it negative at the most favourable ratios.
  Proof shareRatios(int termIndex, Proof proof, std::map<int, double>& saved) {
    // Repeat, since a new proof may join nodes that the last round kept apart
    for (int round = 0; round < 6 && proof.bounded; ++round) {
      if (ratiosShared(termIndex, proof)) return proof;
      proof = shareOnce(termIndex, proof, saved);
    }
    if (proof.bounded && !ratiosShared(termIndex, proof)) proof.bounded = false;
    return proof;
  }

  // Hold members whose two ends carry one ratio within both nodes' bounds
  bool ratiosShared(int termIndex, const Proof& proof) const {
    std::vector<int> terms{termIndex};
    for (const auto& entry : proof.rows)
      if (system_.rows()[entry.first].kind == RowKind::Term) terms.push_back(system_.rows()[entry.first].term);
    for (int i : terms) {
      const Term& term = problem_.terms[i];
      if (term.setup()) continue;
      const int end = term.launch != problem_.ref ? term.launch : term.capture;
      const double ratio = system_.ratio(end);
      for (int k : {term.launch, term.capture}) {
        if (k == problem_.ref) continue;
        if (std::fabs(system_.ratio(k) - ratio) > 1e-12) return false;
        if (ratio < problem_.nodes[k].ratioLo - 1e-12 || ratio > problem_.nodes[k].ratioHi + 1e-12) return false;
      }
    }
    return true;
  }

  Proof shareOnce(int termIndex, Proof proof, std::map<int, double>& saved) {
    const int n = static_cast<int>(problem_.nodes.size());
    std::vector<int> parent(n);
    for (int k = 0; k < n; ++k) parent[k] = k;
    std::function<int(int)> root = [&](int k) { return parent[k] == k ? k : parent[k] = root(parent[k]); };
    std::set<int> members;
    std::vector<int> holdTerms{termIndex};
    for (const auto& entry : proof.rows) {
      const SystemRow& row = system_.rows()[entry.first];
      if (row.kind == RowKind::Term) holdTerms.push_back(row.term);
    }
    for (int i : holdTerms) {
      const Term& term = problem_.terms[i];
      if (term.setup()) continue;
      for (int end : {term.launch, term.capture})
        if (end != problem_.ref) members.insert(end);
      if (term.launch != problem_.ref && term.capture != problem_.ref) parent[root(term.launch)] = root(term.capture);
    }
    std::map<int, std::vector<int>> groups;
    for (int k : members) groups[root(k)].push_back(k);
    for (const auto& entry : groups) {
      const std::vector<int>& group = entry.second;
      double lo = -1e300, hi = 1e300;
      for (int k : group) lo = std::max(lo, problem_.nodes[k].ratioLo), hi = std::min(hi, problem_.nodes[k].ratioHi);
      if (lo > hi + 1e-12) {
        proof.bounded = false;
        return proof;
      }
      const double first = system_.ratio(group.front());
      bool common = first >= lo - 1e-12 && first <= hi + 1e-12;
      for (int k : group) common = common && std::fabs(system_.ratio(k) - first) < 1e-12;
      if (common) continue;
      std::vector<double> candidates{lo, hi};
      for (int k : group) candidates.push_back(std::min(hi, std::max(lo, system_.ratio(k))));
      Proof best;
      double bestRatio = lo, bestValue = 0.0;
      bool haveBest = false;
      for (double candidate : candidates) {
        for (int k : group) {
          if (!saved.count(k)) saved[k] = system_.ratio(k);
          system_.setRatio(k, candidate);
        }
        dual().refresh();
        Proof trial = dual().solve(termIndex);
        const double value = trial.bounded ? trial.objective : kInfinity;
        if (!haveBest || value > bestValue) best = trial, bestRatio = candidate, bestValue = value, haveBest = true;
      }
      for (int k : group) system_.setRatio(k, bestRatio);
      dual().refresh();
      proof = best;
      if (!proof.bounded) return proof;
    }
    return proof;
  }

  std::vector<int> holdNodes(const Proof& proof) const {
    std::set<int> nodes;
    for (const auto& entry : proof.rows) {
      const SystemRow& row = system_.rows()[entry.first];
      if (row.kind != RowKind::Term || problem_.terms[row.term].setup()) continue;
      const Term& term = problem_.terms[row.term];
      if (!problem_.fixedNode(term.launch)) nodes.insert(term.launch);
      if (!problem_.fixedNode(term.capture)) nodes.insert(term.capture);
    }
    return {nodes.begin(), nodes.end()};
  }

  // Every hold member prints one ratio, which the ratio groups make common
  // to both ends of its path
  std::string ratioText(const Term& term) const {
    if (term.setup()) return "";
    const int end = term.launch != problem_.ref ? term.launch : term.capture;
    return fixed(system_.ratio(end), 4);
  }

  Outcome assemble(int ownTerm, const std::vector<std::pair<int, double>>& rows, std::vector<int> dontTouch) {
    Outcome outcome;
    Certificate& certificate = outcome.certificate;
    const Params& p = problem_.params;
    std::vector<std::string> details;
    bool latency = false, spread = false;
    double sum = 0.0, memberSum = 0.0;
    std::map<int, double> fixedWeight;
    std::set<std::string> entries, exits;
    double spreadWeight = 0.0, spreadContribution = 0.0;
    std::vector<std::string> spreadTop, spreadBottom;

    auto addTerm = [&](int index, double multiplier) {
      const Term& term = problem_.terms[index];
      if (term.folded()) {
        outcome.status = Outcome::Folded;
        outcome.foldedTerm = index;
        return false;
      }
      certificate.members.push_back({index, multiplier, ratioText(term)});
      sum += multiplier * term.slack;
      memberSum += multiplier * term.slack;

      // A setup constraint runs from capture to launch and a hold
      // constraint from launch to capture, which sets where R is entered
      if (term.setup()) {
        if (term.launch == problem_.ref) entries.insert(problem_.pointOf(term.launchPoint));
        if (term.capture == problem_.ref) exits.insert(problem_.pointOf(term.capturePoint));
      } else {
        if (term.capture == problem_.ref) entries.insert(problem_.pointOf(term.capturePoint));
        if (term.launch == problem_.ref) exits.insert(problem_.pointOf(term.launchPoint));
      }

      // Track the weight left on dont-touch nodes
      const double launchFactor =
          term.setup() ? -p.setupLaunchDerate : p.holdLaunchDerate * system_.ratio(term.launch);
      const double captureFactor =
          term.setup() ? p.setupCaptureDerate : -p.holdCaptureDerate * system_.ratio(term.capture);
      if (term.launch != problem_.ref && problem_.nodes[term.launch].dontTouch)
        fixedWeight[term.launch] += multiplier * launchFactor;
      if (term.capture != problem_.ref && problem_.nodes[term.capture].dontTouch)
        fixedWeight[term.capture] += multiplier * captureFactor;
      return true;
    };

    if (!addTerm(ownTerm, 1.0)) return outcome;
    for (const auto& entry : rows) {
      const SystemRow& row = system_.rows()[entry.first];
      const double multiplier = entry.second;
      switch (row.kind) {
        case RowKind::Term:
          if (!addTerm(row.term, multiplier)) return outcome;
          break;
        case RowKind::LatencyCap: {
          latency = true;
          const double contribution = multiplier * row.constant;
          sum += contribution;
          const Node& node = problem_.nodes[row.node];
          details.push_back("latency_cap node=" + node.id + " limit=" + fixed(p.latencyMax) + " latency=" +
                            fixed(node.latSlow) + " multiplier=" + fixed(multiplier) + " contribution=" +
                            fixed(contribution));
          break;
        }
        case RowKind::SpreadTop:
          spread = true;
          spreadContribution += multiplier * row.constant;
          spreadTop.push_back(problem_.nodes[row.node].id + ":" + fixed(multiplier));
          break;
        case RowKind::SpreadBottom:
          spread = true;
          spreadContribution += multiplier * row.constant;
          spreadBottom.push_back(problem_.nodes[row.node].id + ":" + fixed(multiplier));
          break;
        case RowKind::SpreadCap:
          spread = true;
          spreadWeight = multiplier;
          spreadContribution += multiplier * row.constant;
          break;
      }
    }
    if (spread) {
      sum += spreadContribution;
      std::string text = "spread_cap limit=" + fixed(p.spreadMax) + " multiplier=" + fixed(spreadWeight) + " latest=";
      for (std::size_t i = 0; i < spreadTop.size(); ++i) text += (i ? "," : "") + spreadTop[i];
      text += " earliest=";
      for (std::size_t i = 0; i < spreadBottom.size(); ++i) text += (i ? "," : "") + spreadBottom[i];
      text += " contribution=" + fixed(spreadContribution);
      details.push_back(text);
    }
    for (const auto& entry : fixedWeight)
      if (std::fabs(entry.second) > 1e-9) dontTouch.push_back(entry.first);
    std::sort(dontTouch.begin(), dontTouch.end());
    dontTouch.erase(std::unique(dontTouch.begin(), dontTouch.end()), dontTouch.end());
    for (int k : dontTouch) details.push_back("dont_touch node=" + problem_.nodes[k].id);

    // Apply the same-point rule at R, with every port as one point. A
    // certificate closed by a cap or a dont-touch bound may cross R once,
    // since those bounds refer to the clock root and not to a register. The
    // registers in which the two sets differ are promoted, never a port.
    const bool bounded = latency || spread || !dontTouch.empty();
    std::vector<std::string> mismatch;
    if (!bounded || (!entries.empty() && !exits.empty()))
      std::set_symmetric_difference(entries.begin(), entries.end(), exits.begin(), exits.end(),
                                    std::back_inserter(mismatch));
    if (!mismatch.empty()) {
      outcome.status = Outcome::Promote;
      for (const std::string& point : mismatch)
        if (!problem_.isPortPoint(point)) outcome.promote.push_back(point);
      return outcome;
    }

    certificate.kind = latency ? "latency_cap" : spread ? "spread_cap" : !dontTouch.empty() ? "dont_touch" : "cycle";
    certificate.sum = memberSum;
    if (latency || spread) details.push_back("total=" + fixed(sum));
    if (details.empty()) {
      std::set<std::string> through;
      for (const Member& member : certificate.members) {
        through.insert(problem_.nodes[problem_.terms[member.term].launch].id);
        through.insert(problem_.nodes[problem_.terms[member.term].capture].id);
      }
      std::string text = "nodes=";
      for (const std::string& id : through) text += (text.size() > 6 ? "," : "") + id;
      details.push_back(text);
    }
    for (std::size_t i = 0; i < details.size(); ++i) certificate.detail += (i ? "; " : "") + details[i];
    outcome.status = sum < -kFailing && memberSum < -kFailing ? Outcome::Standing : Outcome::None;
    return outcome;
  }

  const Problem& problem_;
  System system_;
  bool probe_ = false;
  bool unsettled_ = false;
  bool crossCheck_ = false;
  std::unique_ptr<DualProgram> dual_;
  std::unique_ptr<CycleSearch> cycles_;
  std::map<std::pair<int, int>, GroupProof> unitCache_, derivedCache_;
  std::map<std::pair<int, int>, double> firstCache_;
};

// Shortfall notes, which depend only on the rounded schedule
class ShortfallNotes {
 public:
  ShortfallNotes(const Problem& problem, const Rounding& rounding, const std::vector<double>& target,
                 const TermFigures& figures)
      : problem_(problem), rounding_(rounding), target_(target), figures_(figures) {}

  std::string detail(int termIndex, const std::string& prefix);

 private:
  const Problem& problem_;
  const Rounding& rounding_;
  const std::vector<double>& target_;
  const TermFigures& figures_;
  SharedCache<std::string> shortfallCache_;
};

std::string ShortfallNotes::detail(int termIndex, const std::string& prefix) {
  const Term& term = problem_.terms[termIndex];
  std::string detail = prefix;
  auto add = [&](const std::string& text) { detail += (detail.empty() ? "" : " ") + text; };

  // Pick the node whose realized shift is furthest from its target
  int node = -1;
  double gap = 1e-6;
  for (int k : {term.launch, term.capture}) {
    if (problem_.fixedNode(k)) continue;
    const double realized = rounding_.state.slowLo[k];
    if (std::fabs(target_[k] - realized) > gap) gap = std::fabs(target_[k] - realized), node = k;
  }
  if (node < 0) {
    const double continuous = termAfter(problem_, term, targetState(problem_, target_));
    add("continuous schedule leaves the term at " + fixed(continuous, 4));
    return detail;
  }
  const double realized = rounding_.state.slowLo[node];
  add("node=" + problem_.nodes[node].id + " target=" + fixed(target_[node], 4) + " realized=" + fixed(realized, 4));

  // Find the next option toward the target
  const int current = rounding_.choice[node];
  const double own = current < 0 ? 0.0 : problem_.options[current].shiftSlow;
  const bool up = target_[node] > realized;
  int next = -2;
  double nextShift = 0.0;
  std::vector<int> candidates{-1};
  candidates.insert(candidates.end(), problem_.nodeOptions[node].begin(), problem_.nodeOptions[node].end());
  for (int candidate : candidates) {
    if (candidate == current) continue;
    const double shift = candidate < 0 ? 0.0 : problem_.options[candidate].shiftSlow;
    if (up ? shift <= own + 1e-9 : shift >= own - 1e-9) continue;
    if (next == -2 || (up ? shift < nextShift : shift > nextShift)) next = candidate, nextShift = shift;
  }
  if (next == -2) {
    add(std::string("menu offers no ") + (up ? "larger" : "smaller") + " shift");
    return detail;
  }

  // Name the limit that the next option would break
  if (const std::string* cached = shortfallCache_.find({node, next})) {
    add(*cached);
    return detail;
  }
  std::vector<int> choice = rounding_.choice;
  choice[node] = next;
  const ShiftState state = realizedState(problem_, choice);
  int worst = -1;
  double worstAmount = kClaimMargin, worstValue = 0.0, worstLimit = 0.0;
  for (std::size_t i = 0; i < problem_.terms.size(); ++i) {
    if (!figures_.timed[i]) continue;
    const double value = termAfter(problem_, problem_.terms[i], state);
    const double limit = figures_.floors[i];
    if (limit - value > worstAmount) worstAmount = limit - value, worst = static_cast<int>(i), worstValue = value, worstLimit = limit;
  }
  const std::string nextName = next < 0 ? "no-edit" : problem_.options[next].id;
  std::string text = "next=" + nextName + (rounding_.withheld ? " breaks no limit, edits not applied"
                                                              : " lowers the predicted objective");
  if (worst >= 0)
    text = "next=" + nextName + " breaks=" + problem_.terms[worst].id + " (" + fixed(worstValue, 4) +
           " below limit " + fixed(worstLimit, 4) + ")";
  add(shortfallCache_.insert({node, next}, text));
  return detail;
}

// Realization limit of one failing term at one of its nodes. Every menu
// option of the node other than the chosen one is tried alone, with its
// disturbances and the rest of the rounded schedule, and each gets the
// first limit that stops it: it leaves the term failing, it is dropped from
// the menu, it overfills a leaf, it leaves another term of the pin failing,
// or it takes some other term below its strict floor. An option that clears
// the term and stops at none of these fits, and the edit was withheld.
class Realization {
 public:
  Realization(const Problem& problem, const Rounding& rounding, const TermFigures& figures)
      : problem_(problem), rounding_(rounding), figures_(figures) {
    const int n = static_cast<int>(problem.nodes.size());
    options_.assign(n, {});
    for (std::size_t i = 0; i < problem.options.size(); ++i) options_[problem.options[i].node].push_back(static_cast<int>(i));
    leafUse_.assign(problem.leaves.size(), 0);
    for (int k = 0; k < n; ++k)
      if (rounding.choice[k] >= 0 && problem.leafLoads(rounding.choice[k]) > 0)
        leafUse_[problem.options[rounding.choice[k]].leaf] += problem.leafLoads(rounding.choice[k]);
  }

  // Clause for node k and the worst failing term of pin p, or empty when k
  // cannot move. Sets withheld when an option of k fits.
  std::string clause(int k, int termIndex, int p, bool& withheld) {
    withheld = false;
    if (problem_.fixedNode(k)) return {};
    const Term& term = problem_.terms[termIndex];
    const int current = rounding_.choice[k];
    std::vector<int> candidates;
    if (current >= 0) candidates.push_back(-1);
    for (int option : options_[k])
      if (option != current) candidates.push_back(option);

    std::vector<std::string> entries;
    int fit = -1;
    double fitShift = 0.0, fitValue = 0.0;
    for (int candidate : candidates) {
      const Trial& trial = trialOf(k, candidate);
      const double value = termAfter(problem_, term, trial.state);
      const std::string name = candidate < 0 ? "no-edit" : problem_.options[candidate].id;
      if (value < 0.0) {
        entries.push_back(name + ":short");
        continue;
      }
      const std::string stop = stopOf(candidate, trial, termIndex, p);
      if (!stop.empty()) {
        entries.push_back(name + ":" + stop);
        continue;
      }
      const double shift = candidate < 0 ? 0.0 : std::fabs(problem_.options[candidate].shiftSlow);
      if (fit == -1 || shift < fitShift) fit = candidate < 0 ? -2 : candidate, fitShift = shift, fitValue = value;
    }
    const std::string head = "node=" + problem_.nodes[k].id + " term=" + term.id;
    if (fit != -1) {
      withheld = true;
      const std::string name = fit == -2 ? "no-edit" : problem_.options[fit].id;
      return "withheld " + head + " option=" + name + " value=" + fixed(fitValue, 4);
    }
    std::string list;
    for (const std::string& entry : entries) list += (list.empty() ? "" : ",") + entry;
    return "menu " + head + " value=" + fixed(rounding_.after[termIndex], 4) + " options=" + (list.empty() ? "none" : list);
  }

 private:
  struct Trial {
    ShiftState state;
    // Terms below their strict floor with k at the candidate, worst first
    std::vector<std::pair<double, int>> broken;
  };

  const Trial& trialOf(int k, int candidate) {
    if (const Trial* found = trials_.find({k, candidate})) return *found;
    std::vector<int> choice = rounding_.choice;
    choice[k] = candidate;
    Trial trial;
    trial.state = realizedState(problem_, choice);

    // Re-time the terms of every node whose shift changes
    std::set<int> moved{k};
    for (int option : {rounding_.choice[k], candidate})
      if (option >= 0)
        for (const Disturb& disturb : problem_.options[option].disturbs) moved.insert(disturb.node);
    for (int node : moved)
      for (int i : figures_.nodeTerms[node]) {
        // Take a term between two moved nodes at the first of them
        const Term& term = problem_.terms[i];
        const int other = term.launch == node ? term.capture : term.launch;
        if ((other < node && moved.count(other)) || !figures_.timed[i]) continue;
        const double value = termAfter(problem_, term, trial.state);
        if (value < figures_.floors[i] - kClaimMargin) trial.broken.push_back({value - figures_.floors[i], i});
      }
    std::sort(trial.broken.begin(), trial.broken.end());
    return trials_.insert({k, candidate}, std::move(trial));
  }

  // First limit that stops a candidate which clears the term
  std::string stopOf(int candidate, const Trial& trial, int termIndex, int p) const {
    if (candidate >= 0) {
      const Option& option = problem_.options[candidate];
      if (!option.usable) {
        const std::string& why = option.dropReason;
        if (why.rfind("fanout", 0) == 0) return "fanout";
        if (why.rfind("typical slew", 0) == 0) return "slew";
        if (why.rfind("shift", 0) == 0) return "bound";
        if (why == "no shift") return "noshift";
        for (const Disturb& disturb : option.disturbs)
          if (problem_.nodes[disturb.node].dontTouch && (disturb.slow != 0.0 || disturb.fast != 0.0))
            return "dont_touch:" + problem_.nodes[disturb.node].id;
        return "dropped";
      }
      const int loads = problem_.leafLoads(candidate);
      if (loads > 0 && leafUse_[option.leaf] + loads > problem_.leaves[option.leaf].free)
        return "leaf:" + problem_.leaves[option.leaf].net;
    }
    int worstPin = -1;
    double worstValue = 0.0;
    for (int i : problem_.pins[p].terms) {
      if (i == termIndex) continue;
      const double value = termAfter(problem_, problem_.terms[i], trial.state);
      if (value < worstValue) worstValue = value, worstPin = i;
    }
    if (worstPin >= 0) return "pin:" + problem_.terms[worstPin].id;
    for (const auto& entry : trial.broken)
      if (problem_.terms[entry.second].pinIndex != p) return "breaks:" + problem_.terms[entry.second].id;
    return {};
  }

  const Problem& problem_;
  const Rounding& rounding_;
  const TermFigures& figures_;
  std::vector<std::vector<int>> options_;
  std::vector<int> leafUse_;
  SharedCache<Trial> trials_;
};

std::string pinName(const Problem& problem, int pin) {
  return problem.pins[pin].mode + " " + problem.pins[pin].pin;
}

std::string certificateKey(const Certificate& certificate) {
  std::ostringstream key;
  key << certificate.kind << '|' << certificate.detail << '|';
  std::vector<std::string> parts;
  for (const Member& member : certificate.members)
    parts.push_back(std::to_string(member.term) + ":" + fixed(member.multiplier) + ":" + member.ratio);
  std::sort(parts.begin(), parts.end());
  for (const std::string& part : parts) key << part << ';';
  return key.str();
}

}  // namespace

namespace {

// Reason found for one failing pin and check, before one is kept per pin
struct Candidate {
  int pin = -1;
  std::string kind;
  bool proof = false;
  bool hasCertificate = false;
  Certificate certificate;
  std::vector<std::string> promote;
  // Worst failing term of a shortfall, whose note is written after the proofs
  int shortfallTerm = -1;
};

// Write the note of a shortfall: the limit of its rounding, then the
// realization limit at each node of the worst term, or only the withheld
// fits when a node has one
void noteShortfall(const Problem& problem, ShortfallNotes& notes, Realization& realization, Candidate& candidate) {
  const int worst = candidate.shortfallTerm;
  Certificate& certificate = candidate.certificate;
  certificate.detail = notes.detail(worst, certificate.detail);
  std::vector<std::string> limits, fits;
  const Term& term = problem.terms[worst];
  std::vector<int> ends{term.launch};
  if (term.capture != term.launch) ends.push_back(term.capture);
  for (int k : ends) {
    bool withheld = false;
    const std::string text = realization.clause(k, worst, candidate.pin, withheld);
    if (!text.empty()) (withheld ? fits : limits).push_back(text);
  }
  for (const std::string& text : fits.empty() ? limits : fits) certificate.detail += "; " + text;
}

// Search the proofs of one failing pin and check. A shortfall keeps its
// prefix in the certificate detail until its note is written.
Candidate explainPin(const Problem& problem, const Rounding& rounding, const ShiftState& targetShifts,
                     Reasoner& strict, Reasoner& reasoner, int p) {
  const Pin& pin = problem.pins[p];
  Candidate candidate;
  candidate.pin = p;

  // Find the failing terms of the pin, worst first
  std::vector<int> failing;
  for (int i : pin.terms)
    if (rounding.after[i] < -kFailing) failing.push_back(i);
  std::sort(failing.begin(), failing.end(), [&](int a, int b) { return rounding.after[a] < rounding.after[b]; });
  auto shortfall = [&](const std::string& prefix) {
    const int worst = failing.front();
    candidate.kind = "shortfall";
    candidate.hasCertificate = true;
    candidate.certificate.kind = "shortfall";
    candidate.certificate.sum = rounding.after[worst];
    candidate.certificate.detail = prefix;
    candidate.shortfallTerm = worst;
    return candidate;
  };

  // Report a pin that the continuous target meets as a shortfall
  double atTarget = std::numeric_limits<double>::infinity();
  for (int i : pin.terms) atTarget = std::min(atTarget, termAfter(problem, problem.terms[i], targetShifts));
  if (atTarget >= -kFailing) return shortfall("target meets the pin;");

  // Try the worst few failing terms for a proof
  int foldedTerm = -1;
  bool conflictWithoutProof = false;
  bool portOnly = false;
  const std::size_t tries = std::min<std::size_t>(failing.size(), 3);
  for (std::size_t t = 0; t < tries; ++t) {
    if (problem.terms[failing[t]].constant()) {
      candidate.kind = "unscheduled";
      candidate.proof = true;
      return candidate;
    }
    // A proof that passes R at different points asks for promotion, unless
    // another proof closes at one point of R
    Outcome outcome = reasoner.certify(failing[t]);
    if (outcome.status == Outcome::Promote) {
      Outcome closed = strict.certify(failing[t]);
      if (closed.status == Outcome::Standing) outcome = closed;
    }
    switch (outcome.status) {
      case Outcome::Standing:
        candidate.kind = outcome.certificate.kind;
        candidate.proof = true;
        candidate.hasCertificate = true;
        candidate.certificate = outcome.certificate;
        return candidate;
      case Outcome::Promote:
        candidate.promote.insert(candidate.promote.end(), outcome.promote.begin(), outcome.promote.end());
        if (outcome.promote.empty()) portOnly = true;
        break;
      case Outcome::Folded:
        foldedTerm = outcome.foldedTerm;
        break;
      case Outcome::None:
        if (std::isfinite(outcome.value) && outcome.value < -kFailing) conflictWithoutProof = true;
        break;
    }
  }

  // A conflict through different points of R waits for promotion. Without
  // edits no later round acts on the promotion, so the pin takes the
  // realization limit of the block as it stands, and the promote records are
  // still written.
  if (!candidate.promote.empty()) {
    if (rounding.withheld) return shortfall("conflict passes R at different points;");
    candidate.kind = "cycle";
    return candidate;
  }
  if (foldedTerm >= 0) return shortfall("conflict runs through folded term " + problem.terms[foldedTerm].id + ";");
  if (portOnly) return shortfall("conflict passes R between a port and a register;");
  if (conflictWithoutProof) return shortfall("conflict does not stand with the most favourable ratio;");
  if (!pin.setup && !problem.params.trim()) return shortfall("hold left to the stock repair;");
  return shortfall("");
}

// Run work(index) for every index below count on up to threads threads,
// and rethrow the first error
void runShared(std::size_t count, int threads, const std::function<void(std::size_t)>& work) {
  std::atomic<std::size_t> next{0};
  std::exception_ptr error;
  std::mutex errorMutex;
  auto loop = [&] {
    for (;;) {
      const std::size_t index = next.fetch_add(1);
      if (index >= count) return;
      try {
        work(index);
      } catch (...) {
        // Keep the first error and stop handing out work
        std::lock_guard<std::mutex> lock(errorMutex);
        if (!error) error = std::current_exception();
        next.store(count);
        return;
      }
    }
  };
  const std::size_t workers = std::min<std::size_t>(std::max(1, threads), std::max<std::size_t>(1, count));
  if (workers <= 1) {
    loop();
  } else {
    std::vector<std::thread> pool;
    for (std::size_t t = 0; t < workers; ++t) pool.emplace_back(loop);
    for (std::thread& thread : pool) thread.join();
  }
  if (error) std::rethrow_exception(error);
}

// Keep one reason per pin and mode, since the reason record names no
// check: a proof first, then the check that the step answers for. Without
// certificates the reasons carry their kinds and promotions only.
Reasons collectReasons(const Problem& problem, const std::vector<int>& failingPins,
                       const std::vector<Candidate>& explained, bool certificates, Log& log) {
  Reasons result;
  result.explained = certificates;
  std::map<std::string, std::vector<const Candidate*>> byPin;
  std::vector<std::string> order;
  for (std::size_t j = 0; j < failingPins.size(); ++j) {
    const Pin& pin = problem.pins[failingPins[j]];
    const std::string key = pin.mode + '\t' + pin.pin;
    if (!byPin.count(key)) order.push_back(key);
    byPin[key].push_back(&explained[j]);
  }

  std::map<std::string, std::string> known;
  std::set<std::string> promoted;
  std::map<std::string, int> counts;
  for (const std::string& key : order) {
    const std::vector<const Candidate*>& candidates = byPin[key];
    const Candidate* chosen = candidates.front();
    auto rank = [&](const Candidate& c) {
      const bool answered = problem.pins[c.pin].setup != problem.params.trim();
      return (c.proof ? 2 : 0) + (answered ? 1 : 0);
    };
    for (const Candidate* c : candidates)
      if (rank(*c) > rank(*chosen)) chosen = c;
    if (certificates && candidates.size() > 1)
      log.line("reason " + pinName(problem, chosen->pin) + ": " + std::to_string(candidates.size()) +
               " checks fail, the " + problem.pins[chosen->pin].check + " reason is kept");

    Reason reason;
    reason.pin = chosen->pin;
    reason.kind = chosen->kind;
    reason.awaiting = chosen->kind == "cycle" && !chosen->hasCertificate;
    if (certificates && chosen->hasCertificate) {
      const std::string key = certificateKey(chosen->certificate);
      auto found = known.find(key);
      if (found == known.end()) {
        Certificate certificate = chosen->certificate;
        certificate.id = "C" + std::to_string(result.certificates.size() + 1);
        found = known.emplace(key, certificate.id).first;
        result.certificates.push_back(certificate);
      }
      reason.certificate = found->second;
    }
    for (const std::string& point : chosen->promote)
      if (promoted.insert(point).second) result.promote.push_back(point);
    if (certificates && !chosen->promote.empty())
      log.line("reason " + pinName(problem, chosen->pin) + ": conflict passes R at different points, " +
               std::to_string(chosen->promote.size()) + " points to promote");
    if (reason.awaiting)
      ++counts["promote"];
    else
      ++counts[reason.kind];
    if (reason.kind == "shortfall" && chosen->certificate.detail.find("; withheld ") != std::string::npos)
      ++counts["withheld"];
    result.reasons.push_back(reason);
  }
  if (!certificates) return result;
  log.progress(std::to_string(result.reasons.size()) + " failing pins: " + std::to_string(counts["cycle"]) +
               " cycle, " + std::to_string(counts["latency_cap"] + counts["spread_cap"]) + " cap, " +
               std::to_string(counts["dont_touch"]) + " dont-touch, " + std::to_string(counts["shortfall"]) +
               " shortfall (" + std::to_string(counts["withheld"]) + " with a fitting option withheld), " +
               std::to_string(counts["unscheduled"]) + " unscheduled, " +
               std::to_string(counts["promote"]) + " awaiting promotion");
  return result;
}

}  // namespace

Reasons deriveReasons(const Problem& problem, const Rounding& rounding, const std::vector<double>& target,
                      Log& log, int threads, const std::function<bool(const Reasons&)>& stop) {
  const ShiftState targetShifts = targetState(problem, target);

  // Gather every failing pin and check
  std::vector<int> failingPins;
  for (std::size_t p = 0; p < problem.pins.size(); ++p) {
    bool fails = false;
    for (int i : problem.pins[p].terms) fails = fails || rounding.after[i] < -kFailing;
    if (fails) failingPins.push_back(static_cast<int>(p));
  }

  // Prove them in chunks of consecutive pins. Each chunk has reasoners of
  // its own, since a reasoner's linear programs start from the basis that
  // its last pin left, and a degenerate program can then settle on another
  // proof of the same value. The chunks are the same for any thread count,
  // so the reasons do not depend on it.
  // Build what every chunk shares: the term figures and the two systems as
  // they start
  const TermFigures figures(problem, rounding);
  const System strictStart(problem, rounding, true), looseStart(problem, rounding, false);
  std::vector<Candidate> explained(failingPins.size());
  const std::size_t chunkSize = chunkPins(failingPins.size());
  const std::size_t chunks = (failingPins.size() + chunkSize - 1) / chunkSize;
  runShared(chunks, threads, [&](std::size_t chunk) {
    const std::size_t begin = chunk * chunkSize, end = std::min(failingPins.size(), (chunk + 1) * chunkSize);
    const auto prove = [&](bool probeLoose, bool probeStrict) {
      Reasoner strict(problem, log, strictStart, probeStrict);
      Reasoner reasoner(problem, log, looseStart, probeLoose);
      for (std::size_t j = begin; j < end; ++j) {
        explained[j] = explainPin(problem, rounding, targetShifts, strict, reasoner, failingPins[j]);
        if (strict.unsettled() || reasoner.unsettled()) return false;
      }
      return true;
    };

    // Probe the chunk before searching it. Where every derated proof ends
    // at its first program with the term passing, no proof stands from any
    // basis, so the probe's reasons are final and the ratio searches, which
    // take most of the time, are skipped. A chunk with a loose proof is
    // searched with its strict proofs probed, since a strict proof only
    // counts when it stands and the loose system never sees the strict one.
    // A graph that asks for promotion spends most of its time there. Only a
    // chunk with a strict proof is searched in full. A program that does not
    // finish in a probe is left to the full search.
    if (!problem.unitFactors) {
      for (bool probeLoose : {true, false}) {
        try {
          if (prove(probeLoose, true)) return;
        } catch (const InternalError&) {
        }
      }
    }
    prove(false, false);
  });

  // Stop before the notes when the caller has what it needs from the proofs
  if (stop) {
    Reasons proved = collectReasons(problem, failingPins, explained, false, log);
    if (stop(proved)) return proved;
  }

  // Write the shortfall notes, which share the realization trials and the
  // notes of each node's next option and so do not depend on their order
  ShortfallNotes notes(problem, rounding, target, figures);
  Realization realization(problem, rounding, figures);
  std::vector<std::size_t> shortfalls;
  for (std::size_t j = 0; j < explained.size(); ++j)
    if (explained[j].shortfallTerm >= 0) shortfalls.push_back(j);
  runShared(shortfalls.size(), threads,
            [&](std::size_t index) { noteShortfall(problem, notes, realization, explained[shortfalls[index]]); });
  return collectReasons(problem, failingPins, explained, true, log);
}

}  // namespace skew
