// Shift variables in a linear program
#pragma once

#include <lemon/lp.h>

#include <vector>

#include "model.h"

namespace skew {

// Columns for the slow shift of every movable node within its menu bounds and
// latency cap, with the robust fast estimates u (launch side) and v (capture
// side) of each node whose ratio bounds differ.
class LpModel {
 public:
  using Lp = lemon::Lp;

  explicit LpModel(const Problem& problem);

  Lp lp;
  Lp::Expr slow(int node);
  Lp::Expr fastLow(int node);
  Lp::Expr fastHigh(int node);
  Lp::Expr slackExpr(const Term& term);
  Lp::Expr shiftExpr(const Term& term);
  void addSpreadCap();
  Lp::Expr absoluteShift();
  std::vector<double> shifts() const;
  bool solve(const char* step);

  // Rows that join the program only once a solution breaks them, so the
  // simplex basis stays small. Each row reads expr >= lower.
  void addRow(const Lp::Expr& expr, double lower, bool now);
  int addBrokenRows();
  bool resolve(const char* step);
  bool solveLazy(const char* step);
  int activeRows() const { return active_; }
  int pendingRows() const { return static_cast<int>(pending_.size()); }

 private:
  const Problem& problem_;
  std::vector<bool> movable_;
  std::vector<Lp::Col> x_, u_, v_;
  std::vector<bool> hasU_, hasV_;
  struct Pending {
    Lp::Expr expr;
    double lower;
  };
  std::vector<Pending> pending_;
  int active_ = 0;
};

}  // namespace skew
