// Feasibility and worst slack

#include <algorithm>
#include <chrono>
#include <cmath>
#include <limits>
#include <set>

#include "log.h"
#include "lp_model.h"
#include "steps.h"

namespace skew {

namespace {

double upperShift(const Problem& problem, int k) {
  return std::min(problem.nodes[k].hi, problem.latencyRoom(k));
}

bool spreadCanBind(const Problem& problem) {
  double highest = -1e300, lowest = 1e300;
  int count = 0;
  for (std::size_t k = 0; k < problem.nodes.size(); ++k) {
    if (static_cast<int>(k) == problem.ref) continue;
    const Node& node = problem.nodes[k];
    highest = std::max(highest, node.latSlow + std::max(0.0, upperShift(problem, static_cast<int>(k))));
    lowest = std::min(lowest, node.latSlow + node.lo);
    ++count;
  }
  return count >= 2 && highest - lowest > problem.spreadLimit();
}

std::string termList(const Problem& problem, const std::vector<int>& terms) {
  std::string text;
  for (std::size_t i = 0; i < terms.size(); ++i) {
    if (i) text += ' ';
    if (i == 12) return text + "... (" + std::to_string(terms.size()) + " terms)";
    text += problem.terms[terms[i]].id;
  }
  return text;
}

// Least margin above its floor of each group's hard terms (holds, folded
// setups and, when asked, the WNS floors), as the group's term of least margin
std::vector<int> hardRepresentatives(const Problem& problem, bool setupFloors) {
  std::vector<int> result;
  for (const std::vector<int>& group : problem.groups) {
    int best = -1;
    double bestMargin = std::numeric_limits<double>::infinity();
    for (int i : group) {
      const Term& term = problem.terms[i];
      if (term.setup() && !term.folded() && !setupFloors) continue;
      const double margin = term.slack - problem.hardFloor(term);
      if (margin < bestMargin) bestMargin = margin, best = i;
    }
    if (best >= 0) result.push_back(best);
  }
  return result;
}

// Setup members of each group, least slack first, with the next one that
// has not been fixed by a level yet
struct SetupGroup {
  std::vector<int> members;
  std::size_t next = 0;
  bool open() const { return next < members.size(); }
  int current() const { return members[next]; }
};

std::vector<SetupGroup> setupGroups(const Problem& problem) {
  std::vector<SetupGroup> groups;
  for (const std::vector<int>& group : problem.groups) {
    if (!problem.terms[group.front()].setup()) continue;
    SetupGroup entry;
    entry.members = group;
    groups.push_back(entry);
  }
  return groups;
}

// Fix the current member of a group and every member tied with it
std::vector<int> fixGroup(const Problem& problem, SetupGroup& group) {
  std::vector<int> fixedTerms;
  const double slack = problem.terms[group.current()].slack;
  while (group.open() && problem.terms[group.current()].slack <= slack + 1e-9) {
    fixedTerms.push_back(group.current());
    ++group.next;
  }
  return fixedTerms;
}

}  // namespace

RatioGraph unitGraph(const Problem& problem, const std::vector<int>& active,
                     const std::vector<std::pair<int, double>>& fixed, bool setupFloors) {
  RatioGraph graph;
  const int n = static_cast<int>(problem.nodes.size());
  const int r = problem.ref;
  const bool spread = spreadCanBind(problem);
  graph.nodes = spread ? n + 2 : n;
  auto add = [&](int from, int to, double cost, int time, int tag) {
    graph.edges.push_back({from, to, cost, time, tag});
  };

  // Add bounds and latency caps as edges through R
  for (int k = 0; k < n; ++k) {
    if (k == r) continue;
    add(r, k, problem.fixedNode(k) ? 0.0 : std::max(0.0, upperShift(problem, k)), 0, -2);
    add(k, r, problem.fixedNode(k) ? 0.0 : -problem.nodes[k].lo, 0, -2);
  }

  // Add the spread cap through its two auxiliary nodes
  if (spread) {
    for (int k = 0; k < n; ++k) {
      if (k == r) continue;
      add(n, k, -problem.nodes[k].latSlow, 0, -3);
      add(k, n + 1, problem.nodes[k].latSlow, 0, -3);
    }
    add(n + 1, n, problem.spreadLimit(), 0, -3);
  }

  // Add hold floors, folded setup floors and, when asked, the WNS floors
  for (int i : hardRepresentatives(problem, setupFloors)) {
    const Term& term = problem.terms[i];
    if (term.setup())
      add(term.capture, term.launch, term.slack - problem.setupFloor(term), 0, i);
    else
      add(term.launch, term.capture, term.slack - problem.holdFloor(term), 0, i);
  }

  // Add setup terms, active with time 1 or fixed at their level
  for (int i : active) add(problem.terms[i].capture, problem.terms[i].launch, problem.terms[i].slack, 1, i);
  for (const auto& entry : fixed) {
    const Term& term = problem.terms[entry.first];
    add(term.capture, term.launch, term.slack - entry.second, 0, entry.first);
  }
  return graph;
}

void checkFeasibility(const Problem& problem, Log& log) {
  const Params& p = problem.params;
  std::vector<std::string> defects;
  auto defect = [&](const std::string& text) {
    if (defects.size() < 40) defects.push_back(problem.graphPath + ": export defect: " + text);
  };

  // Check every hard term at zero shift
  for (const Term& term : problem.terms) {
    if (term.setup() && !term.folded() && term.slack < p.wns - 1e-6)
      defect("term " + term.id + " (line " + std::to_string(term.line) + ") has setup slack " +
             fixed(term.slack) + " below the block's wns " + fixed(p.wns));
  }
  if (!defects.empty()) throw InputError(defects);

  // Search the hard difference graph for a negative cycle
  if (problem.unitFactors) {
    RatioGraph graph = unitGraph(problem, {}, {}, true);
    std::vector<int> cycle;
    if (negativeCycle(graph, 0.0, &cycle)) {
      std::vector<int> terms;
      for (int e : cycle)
        if (graph.edges[e].tag >= 0) terms.push_back(graph.edges[e].tag);
      throw InputError({problem.graphPath + ": export defect: negative cycle among hard terms: " +
                        termList(problem, terms)});
    }
    log.line("feasibility: zero shift meets every hard term, Bellman-Ford found no negative cycle");
  } else {
    log.line("feasibility: zero shift meets every hard term (derated terms are not difference constraints, "
             "so the zero-shift check is the proof)");
  }
}

namespace {

// Max-beta program over one row per open setup group. Groups and hard rows
// far from binding at zero shift join only when a solution breaks them.
class LevelProgram {
 public:
  using Lp = LpModel::Lp;

  LevelProgram(const Problem& problem, std::vector<SetupGroup>& groups)
      : problem_(problem), groups_(groups), model_(problem), rows_(groups.size(), lemon::INVALID) {
    Lp& lp = model_.lp;
    beta_ = lp.addCol();
    lp.colLowerBound(beta_, -Lp::INF);
    double least = std::numeric_limits<double>::infinity();
    for (const SetupGroup& group : groups) least = std::min(least, problem.terms[group.current()].slack);
    for (std::size_t g = 0; g < groups.size(); ++g)
      if (problem.terms[groups[g].current()].slack < least + kLazyMargin) activate(g);
    for (int i : hardRepresentatives(problem, false)) {
      const Term& term = problem.terms[i];
      model_.addRow(model_.shiftExpr(term), problem.hardFloor(term) - term.slack,
                    term.slack - problem.hardFloor(term) < kLazyMargin);
    }
    model_.addSpreadCap();
    lp.max();
    lp.obj(Lp::Expr(beta_));
  }

  double solve() {
    bool optimal = started_ ? model_.resolve("worst slack") : model_.solve("worst slack");
    started_ = true;
    while (true) {
      // Bound beta with the open group of least slack when no active row does
      if (!optimal) {
        std::size_t least = groups_.size();
        for (std::size_t g = 0; g < groups_.size(); ++g)
          if (rows_[g] == lemon::INVALID && groups_[g].open() &&
              (least == groups_.size() || problem_.terms[groups_[g].current()].slack <
                                              problem_.terms[groups_[least].current()].slack))
            least = g;
        if (least == groups_.size()) break;
        activate(least);
        optimal = model_.resolve("worst slack");
        continue;
      }

      // Add broken hard rows and the open groups that fall below beta
      int added = model_.addBrokenRows();
      const double beta = model_.lp.primal(beta_);
      for (std::size_t g = 0; g < groups_.size(); ++g) {
        if (rows_[g] != lemon::INVALID || !groups_[g].open()) continue;
        if (slackOf(groups_[g].current()) < beta - 1e-9) {
          activate(g);
          ++added;
        }
      }
      if (added == 0) break;
      optimal = model_.resolve("worst slack");
    }
    if (!optimal) throw InternalError("worst slack: linear program not optimal");
    return model_.lp.primal(beta_);
  }
  bool limiting(std::size_t g) {
    return rows_[g] != lemon::INVALID && std::fabs(model_.lp.dual(rows_[g])) > 1e-9;
  }
  double slackOf(int term) { return model_.lp.primal(model_.slackExpr(problem_.terms[term])); }
  int rows() const { return model_.activeRows(); }

  // Hold the fixed member at beta and move the group's row to its next member
  void fix(std::size_t g, const SetupGroup& group, int fixedTerm, double beta) {
    Lp& lp = model_.lp;
    lp.addRow(model_.shiftExpr(problem_.terms[fixedTerm]) >= beta - 1e-9 - problem_.terms[fixedTerm].slack);
    lp.rowLowerBound(rows_[g], group.open() ? -problem_.terms[group.current()].slack : -Lp::INF);
  }

 private:
  static constexpr double kLazyMargin = 0.1;

  void activate(std::size_t g) {
    const Term& term = problem_.terms[groups_[g].current()];
    rows_[g] = model_.lp.addRow(model_.shiftExpr(term) - beta_ >= -term.slack);
  }

  const Problem& problem_;
  std::vector<SetupGroup>& groups_;
  LpModel model_;
  Lp::Col beta_;
  std::vector<Lp::Row> rows_;
  bool started_ = false;
};

}  // namespace

WorstSlack worstSlack(const Problem& problem, Log& log) {
  WorstSlack result;
  const auto start = std::chrono::steady_clock::now();
  auto elapsed = [&] {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  };

  // Constant setup terms bound beta without any shift
  double constantWorst = std::numeric_limits<double>::infinity();
  for (const Term& term : problem.terms)
    if (term.setup() && term.constant()) constantWorst = std::min(constantWorst, term.slack);
  std::vector<SetupGroup> groups = setupGroups(problem);
  if (groups.empty()) {
    result.defined = std::isfinite(constantWorst);
    result.beta = result.defined ? constantWorst : 0.0;
    log.line("worst slack: no shift-dependent setup term");
    return result;
  }

  // The levels after the first only inform the log, so they get a budget
  const int maxLevels = 400;
  const double maxSeconds = 1.0;
  bool stoppedEarly = false;

  if (problem.unitFactors) {
    // Howard levels, each checked by Lawler's bisection
    std::vector<std::pair<int, double>> fixedTerms;
    double feasible = std::numeric_limits<double>::infinity();
    for (const SetupGroup& group : groups) feasible = std::min(feasible, problem.terms[group.current()].slack);
    while (true) {
      std::vector<int> active;
      for (const SetupGroup& group : groups)
        if (group.open()) active.push_back(group.current());
      if (active.empty()) break;
      RatioGraph graph = unitGraph(problem, active, fixedTerms, false);
      RatioCycle cycle = howardMinRatio(graph);
      if (!cycle.found) break;
      int tests = 0;
      const double lawler = lawlerMinRatio(graph, feasible - 1e-6, 1e-9, tests);
      log.line("worst slack level " + std::to_string(result.levels.size() + 1) + ": Howard beta " +
               fixed(cycle.ratio, 9) + " after " + std::to_string(cycle.iterations) + " iterations" +
               (cycle.converged ? "" : " (policy budget spent)") +
               (cycle.refinements > 0 ? ", " + std::to_string(cycle.refinements) + " Bellman-Ford steps" : "") +
               ", Lawler beta " + fixed(lawler, 9) + " after " + std::to_string(tests) + " tests");
      if (std::fabs(cycle.ratio - lawler) > 1e-6)
        throw InternalError("worst slack: Howard beta " + fixed(cycle.ratio, 9) + " and Lawler beta " +
                            fixed(lawler, 9) + " disagree");
      if (result.levels.empty()) {
        // Cross-check the first level against the linear program
        LevelProgram program(problem, groups);
        const double betaLp = program.solve();
        log.line("worst slack level 1: linear program beta " + fixed(betaLp, 9));
        if (std::fabs(betaLp - cycle.ratio) > 1e-6)
          throw InternalError("worst slack: Howard beta " + fixed(cycle.ratio, 9) + " and LP beta " +
                              fixed(betaLp, 9) + " disagree");
      }
      BalanceLevel level;
      level.beta = cycle.ratio;
      std::set<int> limitingTerms;
      for (int e : cycle.edges)
        if (graph.edges[e].time > 0) limitingTerms.insert(graph.edges[e].tag);
      for (SetupGroup& group : groups) {
        if (!group.open() || !limitingTerms.count(group.current())) continue;
        const int representative = group.current();
        for (int i : fixGroup(problem, group)) level.terms.push_back(i);
        fixedTerms.push_back({representative, level.beta - 1e-9});
      }
      result.levels.push_back(level);
      if (level.beta >= 0.0) break;
      feasible = level.beta;
      if (elapsed() > maxSeconds || static_cast<int>(result.levels.size()) == maxLevels) {
        stoppedEarly = true;
        break;
      }
    }
  } else {
    // Linear program levels, fixing the groups with a non-zero dual
    LevelProgram program(problem, groups);
    while (true) {
      bool anyOpen = false;
      for (const SetupGroup& group : groups) anyOpen = anyOpen || group.open();
      if (!anyOpen) break;
      BalanceLevel entry;
      entry.beta = program.solve();
      std::vector<std::size_t> limiting;
      for (std::size_t g = 0; g < groups.size(); ++g)
        if (groups[g].open() && program.limiting(g)) limiting.push_back(g);
      if (limiting.empty()) {
        for (std::size_t g = 0; g < groups.size(); ++g)
          if (groups[g].open() && program.slackOf(groups[g].current()) - entry.beta < 1e-8) limiting.push_back(g);
      }
      if (limiting.empty()) break;
      for (std::size_t g : limiting) {
        const int representative = groups[g].current();
        for (int i : fixGroup(problem, groups[g])) entry.terms.push_back(i);
        program.fix(g, groups[g], representative, entry.beta);
      }
      log.line("worst slack level " + std::to_string(result.levels.size() + 1) + ": linear program beta " +
               fixed(entry.beta, 9) + ", limiting terms " + termList(problem, entry.terms));
      result.levels.push_back(entry);
      if (entry.beta >= 0.0) break;
      if (elapsed() > maxSeconds || static_cast<int>(result.levels.size()) == maxLevels) {
        stoppedEarly = true;
        break;
      }
    }
  }

  if (result.levels.empty()) throw InternalError("worst slack: no level found");
  result.defined = true;
  result.beta = std::min(result.levels.front().beta, constantWorst);
  std::string note = stoppedEarly ? " (level budget reached with beta still negative)" : "";
  log.progress("worst slack beta " + fixed(result.beta) + " in " + std::to_string(result.levels.size()) +
               " minimum-balance levels" + note);
  if (problem.unitFactors) {
    for (std::size_t l = 0; l < result.levels.size(); ++l)
      log.line("worst slack level " + std::to_string(l + 1) + " limiting terms " +
               termList(problem, result.levels[l].terms));
  }
  return result;
}

}  // namespace skew
