// Shift variables in a linear program

#include "lp_model.h"

#include <algorithm>
#include <stdexcept>
#include <string>

namespace skew {

LpModel::LpModel(const Problem& problem)
    : problem_(problem),
      movable_(problem.nodes.size(), false),
      x_(problem.nodes.size()),
      u_(problem.nodes.size()),
      v_(problem.nodes.size()),
      hasU_(problem.nodes.size(), false),
      hasV_(problem.nodes.size(), false) {
  lp.messageLevel(Lp::MESSAGE_NOTHING);

  // Add one column per movable node
  for (std::size_t k = 0; k < problem.nodes.size(); ++k) {
    if (problem.fixedNode(static_cast<int>(k))) continue;
    const Node& node = problem.nodes[k];
    const double upper = std::min(node.hi, problem.latencyRoom(static_cast<int>(k)));
    if (upper - node.lo <= 0.0) continue;
    movable_[k] = true;
    x_[k] = lp.addCol();
    lp.colBounds(x_[k], node.lo, upper);
  }
}

LpModel::Lp::Expr LpModel::slow(int node) {
  Lp::Expr expr;
  if (movable_[node]) expr += x_[node];
  return expr;
}

LpModel::Lp::Expr LpModel::fastLow(int node) {
  Lp::Expr expr;
  if (!movable_[node]) return expr;
  const Node& n = problem_.nodes[node];
  if (n.ratioLo == n.ratioHi) {
    expr += n.ratioLo * x_[node];
    return expr;
  }
  if (!hasU_[node]) {
    // Bound u below both products, so any fast shift in range is at least u
    u_[node] = lp.addCol();
    lp.colLowerBound(u_[node], -Lp::INF);
    lp.addRow(u_[node] - n.ratioLo * x_[node] <= 0);
    lp.addRow(u_[node] - n.ratioHi * x_[node] <= 0);
    hasU_[node] = true;
  }
  expr += u_[node];
  return expr;
}

LpModel::Lp::Expr LpModel::fastHigh(int node) {
  Lp::Expr expr;
  if (!movable_[node]) return expr;
  const Node& n = problem_.nodes[node];
  if (n.ratioLo == n.ratioHi) {
    expr += n.ratioLo * x_[node];
    return expr;
  }
  if (!hasV_[node]) {
    v_[node] = lp.addCol();
    lp.colLowerBound(v_[node], -Lp::INF);
    lp.addRow(v_[node] - n.ratioLo * x_[node] >= 0);
    lp.addRow(v_[node] - n.ratioHi * x_[node] >= 0);
    hasV_[node] = true;
  }
  expr += v_[node];
  return expr;
}

LpModel::Lp::Expr LpModel::slackExpr(const Term& term) {
  Lp::Expr expr = shiftExpr(term);
  expr += term.slack;
  return expr;
}

LpModel::Lp::Expr LpModel::shiftExpr(const Term& term) {
  Lp::Expr expr;
  if (term.constant()) return expr;
  const Params& p = problem_.params;
  if (term.setup()) {
    expr += p.setupCaptureDerate * slow(term.capture);
    expr -= p.setupLaunchDerate * slow(term.launch);
  } else {
    expr += p.holdLaunchDerate * fastLow(term.launch);
    expr -= p.holdCaptureDerate * fastHigh(term.capture);
  }
  return expr;
}

void LpModel::addSpreadCap() {
  // Skip the cap when no schedule within the bounds can reach it
  double highest = -1e300, lowest = 1e300;
  int count = 0;
  for (std::size_t k = 0; k < problem_.nodes.size(); ++k) {
    if (static_cast<int>(k) == problem_.ref) continue;
    const Node& node = problem_.nodes[k];
    const double lo = movable_[k] ? lp.colLowerBound(x_[k]) : 0.0;
    const double hi = movable_[k] ? lp.colUpperBound(x_[k]) : 0.0;
    highest = std::max(highest, node.latSlow + hi);
    lowest = std::min(lowest, node.latSlow + lo);
    ++count;
  }
  if (count < 2 || highest - lowest <= problem_.spreadLimit()) return;

  // Bound every insertion delay between the auxiliary columns top and bottom
  Lp::Col top = lp.addCol(), bottom = lp.addCol();
  lp.colLowerBound(top, -Lp::INF);
  lp.colLowerBound(bottom, -Lp::INF);
  for (std::size_t k = 0; k < problem_.nodes.size(); ++k) {
    if (static_cast<int>(k) == problem_.ref) continue;
    const double latency = problem_.nodes[k].latSlow;
    lp.addRow(top - slow(static_cast<int>(k)) >= latency);
    lp.addRow(slow(static_cast<int>(k)) - bottom >= -latency);
  }
  lp.addRow(top - bottom <= problem_.spreadLimit());
}

LpModel::Lp::Expr LpModel::absoluteShift() {
  Lp::Expr sum;
  for (std::size_t k = 0; k < problem_.nodes.size(); ++k) {
    if (!movable_[k]) continue;
    Lp::Col magnitude = lp.addCol();
    lp.colLowerBound(magnitude, 0.0);
    lp.addRow(magnitude - x_[k] >= 0);
    lp.addRow(magnitude + x_[k] >= 0);
    sum += magnitude;
  }
  return sum;
}

std::vector<double> LpModel::shifts() const {
  std::vector<double> x(problem_.nodes.size(), 0.0);
  for (std::size_t k = 0; k < problem_.nodes.size(); ++k)
    if (movable_[k]) x[k] = lp.primal(x_[k]);
  return x;
}

void LpModel::addRow(const Lp::Expr& expr, double lower, bool now) {
  if (now) {
    lp.addRow(expr >= lower);
    ++active_;
  } else {
    pending_.push_back({expr, lower});
  }
}

int LpModel::addBrokenRows() {
  int added = 0;
  for (std::size_t i = 0; i < pending_.size();) {
    if (lp.primal(pending_[i].expr) < pending_[i].lower - 1e-9) {
      lp.addRow(pending_[i].expr >= pending_[i].lower);
      pending_[i] = pending_.back();
      pending_.pop_back();
      ++added;
    } else {
      ++i;
    }
  }
  active_ += added;
  return added;
}

// Solve again after rows were added, which keeps the basis dual feasible
bool LpModel::resolve(const char* step) {
  Lp::SolveExitStatus status = lp.solveDual();
  if (status != Lp::SOLVED) status = lp.solvePrimal();
  if (status != Lp::SOLVED) throw std::runtime_error(std::string(step) + ": GLPK did not finish the linear program");
  return lp.primalType() == Lp::OPTIMAL;
}

bool LpModel::solveLazy(const char* step) {
  bool optimal = solve(step);
  while (optimal && addBrokenRows() > 0) optimal = resolve(step);
  return optimal;
}

bool LpModel::solve(const char* step) {
  if (lp.solve() != Lp::SOLVED)
    throw std::runtime_error(std::string(step) + ": GLPK did not finish the linear program");
  return lp.primalType() == Lp::OPTIMAL;
}

}  // namespace skew
