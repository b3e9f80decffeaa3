// Graph and menu model
#pragma once

#include <algorithm>
#include <map>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

namespace skew {

class Log;

// Name of the one point that stands for every port; names never hold a tab
inline const std::string kPortPoint = "\tport";

enum class Check { Setup, Hold, GatingSetup, GatingHold, FoldedSetup, FoldedHold };

inline bool isSetupKind(Check check) {
  return check == Check::Setup || check == Check::GatingSetup || check == Check::FoldedSetup;
}
inline bool isFolded(Check check) { return check == Check::FoldedSetup || check == Check::FoldedHold; }

struct Params {
  std::string step;
  double setupCaptureDerate = 0.0;
  double setupLaunchDerate = 0.0;
  double holdLaunchDerate = 0.0;
  double holdCaptureDerate = 0.0;
  double wns = 0.0;
  double latencyMax = 0.0;
  double spreadMax = 0.0;
  double window = 0.0;
  double setupGuard = 0.0;
  double shiftCost = 0.0;
  double editCost = 0.0;
  double holdWeight = 1.0;
  double holdGuard = 0.0;
  double slewMax = 0.0;
  bool slewGiven = false;
  bool trim() const { return step == "trim"; }
};

struct Node {
  std::string id;
  std::string kind;
  std::string name;
  double latSlow = 0.0;
  double latFast = 0.0;
  double lo = 0.0;
  double hi = 0.0;
  double ratioLo = 1.0;
  double ratioHi = 1.0;
  bool dontTouch = false;
  std::string signature;
  int line = 0;
};

struct Term {
  std::string id;
  Check check = Check::Setup;
  std::string checkName;
  std::string mode;
  std::string pin;
  int launch = -1;
  std::string launchPoint;
  int capture = -1;
  std::string capturePoint;
  double slack = 0.0;
  double room = 0.0;
  int line = 0;
  int pinIndex = -1;
  int group = -1;
  bool setup() const { return isSetupKind(check); }
  bool folded() const { return isFolded(check); }
  // A shift common to launch and capture is removed by clock reconvergence
  // pessimism removal, so such a term does not depend on any shift.
  bool constant() const { return launch == capture; }
};

// Capture pin in one mode for one check, holding the terms that end there
struct Pin {
  std::string mode;
  std::string pin;
  std::string check;
  bool setup = true;
  int captureNode = -1;
  std::vector<int> terms;
  double before = 0.0;
};

struct Disturb {
  int node = -1;
  double slow = 0.0;
  double fast = 0.0;
  int line = 0;
};

// Net of the clock tree with the loads it can still take
struct Leaf {
  std::string net;
  int free = 0;
  int line = 0;
};

struct Option {
  std::string id;
  int node = -1;
  std::string edit;
  double shiftSlow = 0.0;
  double shiftFast = 0.0;
  int fanout = 0;
  double slewTyp = 0.0;
  double area = 0.0;
  std::string command;
  std::string leafNet;
  int leaf = -1;
  int loads = 0;
  int line = 0;
  std::vector<Disturb> disturbs;
  bool usable = true;
  std::string dropReason;
};

struct Problem {
  std::string graphPath;
  std::string menuPath;
  Params params;
  std::vector<Node> nodes;
  std::map<std::string, int> nodeIndex;
  int ref = -1;
  std::vector<Term> terms;
  std::map<std::string, int> termIndex;
  std::vector<Pin> pins;
  // Top-level ports among the term points. Their timing is set outside the
  // block, so every port is one fixed point of R.
  std::set<std::string> ports;
  // Terms of one check kind between the same two nodes share their shift
  // coefficients, so only the least slack of a group can bind a row
  std::vector<std::vector<int>> groups;
  std::vector<Leaf> leaves;
  std::map<std::string, int> leafIndex;
  std::vector<Option> options;
  std::map<std::string, int> optionIndex;
  int graphVersion = 0;
  int menuVersion = 0;
  std::vector<std::vector<int>> nodeOptions;
  bool unitFactors = false;
  // Spread of the scheduled insertion delays at zero shift
  double entrySpread = 0.0;

  // Fixed nodes never move: the reference node and dont-touch nodes
  bool fixedNode(int node) const { return node == ref || nodes[node].dontTouch; }
  // Version 1 files carry no leaf fanout, so the fanout of a round goes unchecked
  bool leafFanout() const { return menuVersion >= 2; }
  // Loads that an option takes from its leaf; a negative count frees no slot
  int leafLoads(int option) const { return options[option].leaf >= 0 ? std::max(0, options[option].loads) : 0; }
  // Point of R by which a proof enters or leaves, with all ports as one
  std::string pointOf(const std::string& point) const { return ports.count(point) ? kPortPoint : point; }
  bool isPortPoint(const std::string& point) const { return point == kPortPoint; }
  double setupFloor(const Term& term) const;
  double holdFloor(const Term& term) const;
  double hardFloor(const Term& term) const {
    return term.setup() ? setupFloor(term) : holdFloor(term);
  }
  // A cap that the block breaks on entry may not get worse than its entry
  // value, so zero shift always meets the caps
  double latencyRoom(int node) const { return std::max(0.0, params.latencyMax - nodes[node].latSlow); }
  double spreadLimit() const { return std::max(params.spreadMax, entrySpread); }
};

// Rejected input, carrying one message per problem found
class InputError : public std::runtime_error {
 public:
  explicit InputError(std::vector<std::string> messages);
  const std::vector<std::string>& messages() const { return messages_; }

 private:
  std::vector<std::string> messages_;
};

// Failed self-check, such as two solvers that disagree
class InternalError : public std::runtime_error {
 public:
  using std::runtime_error::runtime_error;
};

void readGraph(const std::string& path, Problem& problem);
void readMenu(const std::string& path, Problem& problem);
void prepareProblem(Problem& problem, Log& log);
// Spread of the scheduled insertion delays at zero shift, R aside
double spreadAtEntry(const Problem& problem);
// Pins and shift groups of the terms, rebuilt after terms change nodes
void groupTerms(Problem& problem);

// Limits of the menu that the engine enforces. A graph without slew_max
// was written for signoff's 0.150 ns of typical clock slew.
constexpr int kFanoutLimit = 8;
constexpr double kDefaultSlewLimit = 0.150;

}  // namespace skew
