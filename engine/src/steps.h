// Engine steps
#pragma once

#include <functional>
#include <string>
#include <vector>

#include "model.h"
#include "ratio_cycle.h"
#include "shifts.h"

namespace skew {

class Log;

// Feasibility at zero shift
void checkFeasibility(const Problem& problem, Log& log);

// Difference graph of the unit-factor problem: hard terms, bounds and caps,
// plus setup terms with time 1 (active) or fixed at a level
RatioGraph unitGraph(const Problem& problem, const std::vector<int>& active,
                     const std::vector<std::pair<int, double>>& fixed, bool setupFloors);

// Worst slack by iterated minimum balance
struct BalanceLevel {
  double beta = 0.0;
  std::vector<int> terms;
};
struct WorstSlack {
  bool defined = false;
  double beta = 0.0;
  std::vector<BalanceLevel> levels;
};
WorstSlack worstSlack(const Problem& problem, Log& log);

// Total slack
struct TotalSlack {
  std::string solver;
  std::vector<double> x;
  double objective = 0.0;
  double holdShortfall = 0.0;
  double leastShortfall = 0.0;
};
TotalSlack totalSlackLp(const Problem& problem, Log& log);
TotalSlack totalSlackFlow(const Problem& problem, Log& log);
double continuousObjective(const Problem& problem, const std::vector<double>& x, double* holdShortfall);

// Quantization
struct Rounding {
  std::vector<int> choice;
  ShiftState state;
  std::vector<double> after;
  double objective = 0.0;
  int edits = 0;
  double area = 0.0;
  bool withheld = false;
  // For each node, a better option that its leaf fanout kept out, or empty
  std::vector<std::string> leafNotes;
};
Rounding quantize(const Problem& problem, const std::vector<double>& target, Log& log);
Rounding withoutEdits(const Problem& problem, const std::vector<double>& target, Log& log);
ShiftState realizedState(const Problem& problem, const std::vector<int>& choice);
std::vector<double> roundingFloors(const Problem& problem, const std::vector<double>& target);
// First leaf that a set of choices fills past its free fanout, as
// "leaf NET (N loads against free F)", or empty when every leaf fits
std::string leafBreak(const Problem& problem, const std::vector<int>& choice);

// Reasons
struct Member {
  int term = -1;
  double multiplier = 1.0;
  std::string ratio;
};
struct Certificate {
  std::string id;
  std::string kind;
  double sum = 0.0;
  std::string detail;
  std::vector<Member> members;
};
struct Reason {
  int pin = -1;
  std::string kind;
  std::string certificate;
  // A conflict through R at different points, which waits for promotion
  bool awaiting = false;
};
struct Reasons {
  std::vector<Reason> reasons;
  std::vector<Certificate> certificates;
  std::vector<std::string> promote;
  // False when only the proofs were searched, so the reasons carry no
  // certificate and no shortfall note
  bool explained = true;
};
// Threads explain the failing pins side by side; the reasons do not depend
// on their number. The proofs, which decide the promotions, come before the
// shortfall notes. A stop function sees the reasons of the proofs alone and
// ends the search there when it returns true.
Reasons deriveReasons(const Problem& problem, const Rounding& rounding, const std::vector<double>& target,
                      Log& log, int threads = 1, const std::function<bool(const Reasons&)>& stop = {});

// Promotions that a re-solve would ask for next: the registers that proofs
// pass once the promoted ones have left R, found by splitting them out in turn
std::vector<std::string> lookAheadPromotions(const Problem& problem, const Rounding& rounding,
                                             const std::vector<double>& target, const Reasons& reasons, Log& log,
                                             int threads = 1);

// Schedule file
struct Summary {
  double beta = 0.0;
  bool betaDefined = false;
  double seconds = 0.0;
  // Run time of each phase, in order
  std::vector<std::pair<std::string, double>> phases;
  double objective = 0.0;
  std::string solver;
};
void writeSchedule(const std::string& path, const Problem& problem, const Summary& summary,
                   const std::vector<double>& target, const Rounding& rounding, const Reasons& reasons);
void writeErrorSchedule(const std::string& path, const std::string& message, double seconds);

}  // namespace skew
