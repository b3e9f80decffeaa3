// Quantization to the edit menu

#include <algorithm>
#include <array>
#include <chrono>
#include <cmath>
#include <limits>
#include <map>
#include <set>

#include "log.h"
#include "steps.h"

namespace skew {

std::vector<double> roundingFloors(const Problem& problem, const std::vector<double>& target) {
  const ShiftState state = targetState(problem, target);
  const double guard = problem.params.trim() ? 0.0 : problem.params.setupGuard;
  std::vector<double> floors(problem.terms.size());
  for (std::size_t i = 0; i < problem.terms.size(); ++i) {
    const Term& term = problem.terms[i];
    floors[i] = problem.hardFloor(term);
    // A setup term that passes before and at its target keeps passing, with
    // the guard band where its slack before allows. A term that the target
    // lends below zero keeps only the WNS floor.
    if (term.setup() && term.slack >= 0.0 && termAfter(problem, term, state) >= -1e-9)
      floors[i] = std::max(floors[i], std::min(term.slack, guard));
  }
  return floors;
}

namespace {

constexpr double kTolerance = 1e-9;

// Add the shifts that an option causes at the nodes it disturbs, widening R
// since only some of its sinks move
void addDisturbs(const Problem& problem, const Option& option, double sign, ShiftState& add) {
  for (const Disturb& disturb : option.disturbs) {
    const int d = disturb.node;
    if (d == problem.ref) {
      add.slowLo[d] += sign * std::min(0.0, disturb.slow);
      add.slowHi[d] += sign * std::max(0.0, disturb.slow);
      add.fastLo[d] += sign * std::min(0.0, disturb.fast);
      add.fastHi[d] += sign * std::max(0.0, disturb.fast);
    } else {
      add.slowLo[d] += sign * disturb.slow;
      add.slowHi[d] += sign * disturb.slow;
      add.fastLo[d] += sign * disturb.fast;
      add.fastHi[d] += sign * disturb.fast;
    }
  }
}

struct Score {
  double objective = 0.0;
  double violation = 0.0;
  int worstTerm = -1;
  double worstAmount = 0.0;
  double worstValue = 0.0;
  std::string capNote;
};

// Incremental evaluation of a rounded set. Each node sits at its option, at
// zero, or at its continuous target, plus the disturbances of the options
// chosen elsewhere. A change only re-times the terms that read a shift bound
// it moves, and only the terms that can count are summed.
class Evaluator {
 public:
  Evaluator(const Problem& problem, const std::vector<double>& target, const std::vector<double>& floors)
      : problem_(problem),
        target_(target),
        floors_(floors),
        n_(static_cast<int>(problem.nodes.size())),
        choice_(n_, -1),
        realized_(n_, true),
        own_(n_),
        add_(n_),
        state_(n_),
        readers_(4 * static_cast<std::size_t>(n_)),
        nodeStamp_(n_, 0),
        after_(problem.terms.size()),
        pinValue_(problem.pins.size()),
        termStamp_(problem.terms.size(), 0),
        pinStamp_(problem.pins.size(), 0),
        listed_(problem.terms.size(), 0),
        broken_(problem.terms.size(), 0),
        leafUse_(problem.leaves.size(), 0) {
    const std::vector<bool> inert = inertTerms();
    for (std::size_t i = 0; i < problem.terms.size(); ++i) {
      const Term& term = problem.terms[i];
      if (inert[i]) {
        ++inert_;
        continue;
      }
      if (term.constant() && term.launch != problem.ref) continue;
      listed_[i] = 1;
      const Reader reader{term.slack, countsBelow(static_cast<int>(i)), static_cast<int>(i), term.launch,
                          term.capture};
      if (term.setup()) {
        readers_[slot(term.capture, kSlowLo)].push_back(reader);
        readers_[slot(term.launch, kSlowHi)].push_back(reader);
      } else {
        readers_[slot(term.launch, kFastLo)].push_back(reader);
        readers_[slot(term.capture, kFastHi)].push_back(reader);
      }
    }
    refreshAll();
  }

  int choice(int node) const { return choice_[node]; }
  long trials() const { return trials_; }
  long evaluations() const { return evaluations_; }
  int inert() const { return inert_; }
  const std::vector<int>& choices() const { return choice_; }
  const Score& score() const { return current_; }
  double after(int term) const { return after_[term]; }

  // Score a set of changes without keeping them. In relative scoring a term
  // only needs to stay above the lower of its floor and its present value.
  Score trial(const std::vector<std::pair<int, int>>& changes, bool relative) {
    ++trials_;
    const long scanned = scanned_;
    apply(changes);
    evaluations_ += scanned_ - scanned;
    Score result = relative ? relativeScore() : current_;
    undo();
    return result;
  }

  void commit(const std::vector<std::pair<int, int>>& changes) {
    apply(changes);
    bool moved = false;
    for (const auto& entry : counted_) {
      const char now = floors_[entry.first] - after_[entry.first] > kTolerance;
      if (now != broken_[entry.first]) broken_[entry.first] = now, moved = true;
    }
    if (moved) {
      brokenList_.erase(std::remove_if(brokenList_.begin(), brokenList_.end(), [&](int i) { return !broken_[i]; }),
                        brokenList_.end());
      for (const auto& entry : counted_)
        if (broken_[entry.first] && floors_[entry.first] - entry.second <= kTolerance)
          brokenList_.push_back(entry.first);
      std::sort(brokenList_.begin(), brokenList_.end());
    }
    journal_.clear();
    retimed_.clear();
    counted_.clear();
    pinJournal_.clear();
  }

  // Place nodes at their continuous targets until they are rounded
  void setTargets(const std::vector<int>& nodes) {
    for (int node : nodes) {
      if (realized_[node] && choice_[node] >= 0) useLeaf(choice_[node], -1);
      realized_[node] = false;
      choice_[node] = -1;
    }
    refreshAll();
  }

  // First leaf that a set of changes would fill past its free fanout, as
  // "leaf NET (N loads against free F)", or empty when every leaf fits
  std::string overfill(const std::vector<std::pair<int, int>>& changes) const {
    if (!problem_.leafFanout()) return {};
    std::vector<std::pair<int, int>> delta;
    auto add = [&](int option, int sign) {
      const int loads = problem_.leafLoads(option);
      if (loads == 0) return;
      const int leaf = problem_.options[option].leaf;
      for (auto& entry : delta)
        if (entry.first == leaf) return void(entry.second += sign * loads);
      delta.push_back({leaf, sign * loads});
    };
    for (const auto& change : changes) {
      const int k = change.first;
      if (realized_[k] && choice_[k] >= 0) add(choice_[k], -1);
      if (change.second >= 0) add(change.second, 1);
    }
    for (const auto& entry : delta) {
      const Leaf& leaf = problem_.leaves[entry.first];
      const int use = leafUse_[entry.first] + entry.second;
      if (entry.second > 0 && use > leaf.free)
        return "leaf " + leaf.net + " (" + std::to_string(use) + " loads against free " + std::to_string(leaf.free) +
               ")";
    }
    return {};
  }

 private:
  struct NodeRecord {
    int node;
    int choice;
    bool realized;
  };

  // Shift bounds of a node that terms read
  enum Bound { kSlowLo, kSlowHi, kFastLo, kFastHi };
  static std::size_t slot(int node, Bound bound) { return 4 * static_cast<std::size_t>(node) + bound; }
  static std::vector<double>& part(ShiftState& state, int bound) {
    switch (bound) {
      case kSlowLo: return state.slowLo;
      case kSlowHi: return state.slowHi;
      case kFastLo: return state.fastLo;
      default: return state.fastHi;
    }
  }

  // Term that reads one shift bound, with what it needs to be re-timed
  struct Reader {
    double slack;
    double countsBelow;
    int term;
    int launch;
    int capture;
  };

  // Shifts of a touched node before a change, for an exact undo
  struct NodeShifts {
    std::array<double, 4> own;
    std::array<double, 4> add;
    std::array<double, 4> state;
  };

  bool objectivePin(int p) const { return problem_.pins[p].setup || problem_.params.trim(); }

  // At or above this value a term neither breaks its floor nor fails an
  // objective pin, so it cannot change a score
  double countsBelow(int i) const {
    const int p = problem_.terms[i].pinIndex;
    return p >= 0 && objectivePin(p) ? std::max(floors_[i], 0.0) : floors_[i];
  }

  // Terms that no reachable set of choices takes below zero or below their
  // floor. Such a term never changes a score, so trials leave it alone.
  std::vector<bool> inertTerms() const {
    std::vector<double> slowLo(n_, 0.0), slowHi(n_, 0.0), fastLo(n_, 0.0), fastHi(n_, 0.0);
    auto widen = [](double& lo, double& hi, double a, double b) {
      lo = std::min(lo, std::min(a, b));
      hi = std::max(hi, std::max(a, b));
    };
    for (int k = 0; k < n_; ++k) {
      if (k == problem_.ref) continue;
      const Node& node = problem_.nodes[k];
      const double x = target_[k];
      widen(slowLo[k], slowHi[k], x, x);
      widen(fastLo[k], fastHi[k], node.ratioLo * x, node.ratioHi * x);
      for (int option : problem_.nodeOptions[k]) {
        widen(slowLo[k], slowHi[k], problem_.options[option].shiftSlow, problem_.options[option].shiftSlow);
        widen(fastLo[k], fastHi[k], problem_.options[option].shiftFast, problem_.options[option].shiftFast);
      }
    }

    // Add each node's widest disturbance of every other node, one option a node
    std::vector<double> addSlowLo(n_, 0.0), addSlowHi(n_, 0.0), addFastLo(n_, 0.0), addFastHi(n_, 0.0);
    std::map<int, std::array<double, 4>> reach;
    for (int k = 0; k < n_; ++k) {
      reach.clear();
      for (int option : problem_.nodeOptions[k])
        for (const Disturb& d : problem_.options[option].disturbs) {
          auto& r = reach.emplace(d.node, std::array<double, 4>{0.0, 0.0, 0.0, 0.0}).first->second;
          r[0] = std::min(r[0], d.slow), r[1] = std::max(r[1], d.slow);
          r[2] = std::min(r[2], d.fast), r[3] = std::max(r[3], d.fast);
        }
      for (const auto& entry : reach) {
        addSlowLo[entry.first] += entry.second[0], addSlowHi[entry.first] += entry.second[1];
        addFastLo[entry.first] += entry.second[2], addFastHi[entry.first] += entry.second[3];
      }
    }
    for (int k = 0; k < n_; ++k) {
      slowLo[k] += addSlowLo[k], slowHi[k] += addSlowHi[k];
      fastLo[k] += addFastLo[k], fastHi[k] += addFastHi[k];
    }

    // Keep a margin well above rounding noise in the running sums
    const Params& p = problem_.params;
    constexpr double kMargin = 1e-6;
    std::vector<bool> inert(problem_.terms.size(), false);
    for (std::size_t i = 0; i < problem_.terms.size(); ++i) {
      const Term& term = problem_.terms[i];
      if (term.constant() && term.launch != problem_.ref) continue;
      const double least = term.setup()
                               ? term.slack + p.setupCaptureDerate * slowLo[term.capture] -
                                     p.setupLaunchDerate * slowHi[term.launch]
                               : term.slack + p.holdLaunchDerate * fastLo[term.launch] -
                                     p.holdCaptureDerate * fastHi[term.capture];
      inert[i] = least >= std::max(floors_[i], 0.0) + kMargin;
    }
    return inert;
  }

  void useLeaf(int option, int sign) {
    const int loads = problem_.leafLoads(option);
    if (loads != 0) leafUse_[problem_.options[option].leaf] += sign * loads;
  }

  void setOwn(int k) {
    if (k == problem_.ref) {
      own_.setExact(k, 0.0, 0.0);
    } else if (!realized_[k]) {
      own_.setTarget(problem_.nodes[k], k, target_[k]);
    } else if (choice_[k] >= 0) {
      const Option& option = problem_.options[choice_[k]];
      own_.setExact(k, option.shiftSlow, option.shiftFast);
    } else {
      own_.setExact(k, 0.0, 0.0);
    }
  }

  void refreshNode(int k) {
    setOwn(k);
    state_.slowLo[k] = own_.slowLo[k] + add_.slowLo[k];
    state_.slowHi[k] = own_.slowHi[k] + add_.slowHi[k];
    state_.fastLo[k] = own_.fastLo[k] + add_.fastLo[k];
    state_.fastHi[k] = own_.fastHi[k] + add_.fastHi[k];
  }

  void refreshAll() {
    for (int k = 0; k < n_; ++k) refreshNode(k);
    for (std::size_t i = 0; i < problem_.terms.size(); ++i) after_[i] = termAfter(problem_, problem_.terms[i], state_);
    for (std::size_t p = 0; p < problem_.pins.size(); ++p) pinValue_[p] = pinWorst(static_cast<int>(p));
    brokenList_.clear();
    for (std::size_t i = 0; i < problem_.terms.size(); ++i) {
      broken_[i] = listed_[i] && floors_[i] - after_[i] > kTolerance;
      if (broken_[i]) brokenList_.push_back(static_cast<int>(i));
    }
    current_ = fullScore();
  }

  double pinWorst(int p) const {
    double worst = std::numeric_limits<double>::infinity();
    for (int i : problem_.pins[p].terms) worst = std::min(worst, after_[i]);
    return worst;
  }

  double pinObjective(int p, double worst) const {
    if (problem_.pins[p].setup) return std::min(0.0, worst);
    return problem_.params.trim() ? -problem_.params.holdWeight * std::max(0.0, -worst) : 0.0;
  }

  double shiftCost(int k) const {
    if (k == problem_.ref) return 0.0;
    return problem_.params.shiftCost * std::max(std::fabs(state_.slowLo[k]), std::fabs(state_.slowHi[k])) +
           (choice_[k] >= 0 ? problem_.params.editCost : 0.0);
  }

  double capExcess(std::string* note) const {
    double excess = 0.0, highest = -1e300, lowest = 1e300;
    for (int k = 0; k < n_; ++k) {
      if (k == problem_.ref) continue;
      const double latency = problem_.nodes[k].latSlow;
      const double over = state_.slowHi[k] - problem_.latencyRoom(k);
      if (over > kTolerance) {
        excess += over;
        if (note) *note = "latency cap at " + problem_.nodes[k].id;
      }
      highest = std::max(highest, latency + state_.slowHi[k]);
      lowest = std::min(lowest, latency + state_.slowLo[k]);
    }
    if (highest - lowest - problem_.spreadLimit() > kTolerance) {
      excess += highest - lowest - problem_.spreadLimit();
      if (note) *note = "spread cap";
    }
    return excess;
  }

  void noteViolation(Score& score, int i, double limit, double value) const {
    const double shortBy = limit - value;
    if (shortBy <= kTolerance) return;
    score.violation += shortBy;
    if (shortBy > score.worstAmount) score.worstAmount = shortBy, score.worstTerm = i, score.worstValue = value;
  }

  Score fullScore() {
    Score score;
    for (std::size_t i = 0; i < problem_.terms.size(); ++i)
      noteViolation(score, static_cast<int>(i), floors_[i], after_[i]);
    capBase_ = capExcess(&score.capNote);
    score.violation += capBase_;
    for (std::size_t p = 0; p < problem_.pins.size(); ++p) score.objective += pinObjective(static_cast<int>(p), pinValue_[p]);
    for (int k = 0; k < n_; ++k) score.objective -= shiftCost(k);
    return score;
  }

  // Re-time the terms of every shift bound that a set of changes moves, and
  // keep a journal so the changes can be undone. Only the terms that count
  // before or after, and the broken terms of the touched nodes, enter the
  // sums, in index order, so every sum adds up as it would over every term
  // of the touched nodes.
  void apply(const std::vector<std::pair<int, int>>& changes) {
    journal_.clear();
    retimed_.clear();
    counted_.clear();
    pinJournal_.clear();
    before_ = current_;
    ++stamp_;
    touched_.clear();
    for (const auto& change : changes) {
      touched_.push_back(change.first);
      if (choice_[change.first] >= 0)
        for (const Disturb& d : problem_.options[choice_[change.first]].disturbs) touched_.push_back(d.node);
      if (change.second >= 0)
        for (const Disturb& d : problem_.options[change.second].disturbs) touched_.push_back(d.node);
    }
    std::sort(touched_.begin(), touched_.end());
    touched_.erase(std::unique(touched_.begin(), touched_.end()), touched_.end());
    double costBefore = 0.0;
    saved_.clear();
    for (int k : touched_) {
      costBefore += shiftCost(k);
      nodeStamp_[k] = stamp_;
      NodeShifts shifts;
      for (int b = 0; b < 4; ++b) {
        shifts.own[b] = part(own_, b)[k];
        shifts.add[b] = part(add_, b)[k];
        shifts.state[b] = part(state_, b)[k];
      }
      saved_.push_back(shifts);
    }
    for (const auto& change : changes) {
      const int k = change.first;
      journal_.push_back({k, choice_[k], realized_[k]});
      if (realized_[k] && choice_[k] >= 0) {
        addDisturbs(problem_, problem_.options[choice_[k]], -1.0, add_);
        useLeaf(choice_[k], -1);
      }
      choice_[k] = change.second;
      realized_[k] = true;
      if (change.second >= 0) {
        addDisturbs(problem_, problem_.options[change.second], 1.0, add_);
        useLeaf(change.second, 1);
      }
    }
    for (int k : touched_) refreshNode(k);

    // Re-time the readers of each moved bound, and keep broken terms whose slack stays
    for (std::size_t j = 0; j < touched_.size(); ++j)
      for (int b = 0; b < 4; ++b)
        if (part(state_, b)[touched_[j]] != saved_[j].state[b]) retime(touched_[j], static_cast<Bound>(b));
    for (int i : brokenList_) {
      const Term& term = problem_.terms[i];
      if (termStamp_[i] != stamp_ && (nodeStamp_[term.launch] == stamp_ || nodeStamp_[term.capture] == stamp_))
        counted_.push_back({i, after_[i]});
    }
    std::sort(counted_.begin(), counted_.end(),
              [](const std::pair<int, double>& a, const std::pair<int, double>& b) { return a.first < b.first; });

    // Re-time the pins whose objective can move
    pins_.clear();
    for (const auto& entry : counted_) {
      const int p = problem_.terms[entry.first].pinIndex;
      if (p < 0 || pinStamp_[p] == stamp_ || !objectivePin(p)) continue;
      if (entry.second >= 0.0 && after_[entry.first] >= 0.0) continue;
      pinStamp_[p] = stamp_;
      pins_.push_back(p);
    }
    std::sort(pins_.begin(), pins_.end());
    double objective = current_.objective;
    for (int p : pins_) {
      pinJournal_.push_back({p, pinValue_[p]});
      const double worst = pinWorst(p);
      objective += pinObjective(p, worst) - pinObjective(p, pinValue_[p]);
      pinValue_[p] = worst;
    }
    double costAfter = 0.0;
    for (int k : touched_) costAfter += shiftCost(k);
    objective -= costAfter - costBefore;

    // Update the violation from the counted terms and the caps
    Score next = current_;
    next.objective = objective;
    for (const auto& entry : counted_) {
      const int i = entry.first;
      next.violation -= std::max(0.0, floors_[i] - entry.second > kTolerance ? floors_[i] - entry.second : 0.0);
      next.violation += std::max(0.0, floors_[i] - after_[i] > kTolerance ? floors_[i] - after_[i] : 0.0);
    }
    const double capBefore = capBase_;
    std::string note;
    capBase_ = capExcess(&note);
    next.violation += capBase_ - capBefore;
    next.capNote = note;
    if (next.violation < kTolerance) next.violation = 0.0;
    next.worstTerm = -1;
    next.worstAmount = 0.0;
    for (const auto& entry : counted_) {
      const int i = entry.first;
      if (floors_[i] - after_[i] > std::max(kTolerance, next.worstAmount))
        next.worstAmount = floors_[i] - after_[i], next.worstTerm = i, next.worstValue = after_[i];
    }
    capBefore_ = capBefore;
    current_ = next;
  }

  // Re-time the terms that read one bound of a node. A term that reads two
  // moved bounds is re-timed at the first and left alone at the second.
  void retime(int node, Bound bound) {
    const std::vector<Reader>& readers = readers_[slot(node, bound)];
    const Params& p = problem_.params;
    scanned_ += static_cast<long>(readers.size());
    const bool setup = bound == kSlowLo || bound == kSlowHi;
    for (const Reader& reader : readers) {
      // Keep the sum order of termAfter so the slack is bit for bit the same
      const double value =
          setup ? reader.slack + p.setupCaptureDerate * state_.slowLo[reader.capture] -
                      p.setupLaunchDerate * state_.slowHi[reader.launch]
                : reader.slack + p.holdLaunchDerate * state_.fastLo[reader.launch] -
                      p.holdCaptureDerate * state_.fastHi[reader.capture];
      const double was = after_[reader.term];
      if (value == was) continue;
      retimed_.push_back({reader.term, was});
      after_[reader.term] = value;
      if (value < reader.countsBelow || was < reader.countsBelow) {
        termStamp_[reader.term] = stamp_;
        counted_.push_back({reader.term, was});
      }
    }
  }

  // Restore the shifts of the touched nodes exactly, since adding a
  // disturbance and taking it off again can leave a rounding residue
  void undo() {
    for (auto it = journal_.rbegin(); it != journal_.rend(); ++it) {
      const int k = it->node;
      if (choice_[k] >= 0) useLeaf(choice_[k], -1);
      choice_[k] = it->choice;
      realized_[k] = it->realized;
      if (realized_[k] && choice_[k] >= 0) useLeaf(choice_[k], 1);
    }
    for (std::size_t j = 0; j < touched_.size(); ++j)
      for (int b = 0; b < 4; ++b) {
        part(own_, b)[touched_[j]] = saved_[j].own[b];
        part(add_, b)[touched_[j]] = saved_[j].add[b];
        part(state_, b)[touched_[j]] = saved_[j].state[b];
      }
    for (const auto& entry : retimed_) after_[entry.first] = entry.second;
    for (const auto& entry : pinJournal_) pinValue_[entry.first] = entry.second;
    capBase_ = capBefore_;
    current_ = before_;
    journal_.clear();
    retimed_.clear();
    counted_.clear();
    pinJournal_.clear();
  }

  // Violation of the touched terms measured against their values before the
  // change, and any growth of the cap excess
  Score relativeScore() const {
    Score score = current_;
    score.violation = 0.0;
    score.worstTerm = -1;
    score.worstAmount = 0.0;
    for (const auto& entry : counted_) {
      const int i = entry.first;
      noteViolation(score, i, std::min(floors_[i], entry.second), after_[i]);
    }
    score.violation += std::max(0.0, capBase_ - capBefore_);
    return score;
  }

  const Problem& problem_;
  const std::vector<double>& target_;
  const std::vector<double>& floors_;
  int n_;
  std::vector<int> choice_;
  std::vector<bool> realized_;
  ShiftState own_, add_, state_;
  std::vector<std::vector<Reader>> readers_;
  std::vector<unsigned> nodeStamp_;
  std::vector<double> after_, pinValue_;
  Score current_, before_;
  double capBase_ = 0.0, capBefore_ = 0.0;
  std::vector<NodeRecord> journal_;
  std::vector<NodeShifts> saved_;
  std::vector<int> touched_, pins_;
  std::vector<std::pair<int, double>> retimed_, counted_, pinJournal_;
  std::vector<unsigned> termStamp_, pinStamp_;
  unsigned stamp_ = 0;
  std::vector<char> listed_, broken_;
  std::vector<int> brokenList_;
  std::vector<int> leafUse_;
  long trials_ = 0;
  long scanned_ = 0, evaluations_ = 0;
  int inert_ = 0;
};

std::string optionText(const Problem& problem, int option) {
  if (option < 0) return "no edit";
  const Option& o = problem.options[option];
  return "option " + o.id + " (" + o.edit + ", " + fixed(o.shiftSlow, 4) + " slow, " + fixed(o.shiftFast, 4) +
         " fast)";
}

std::string violationText(const Problem& problem, const Score& s) {
  if (s.worstTerm >= 0) {
    const Term& term = problem.terms[s.worstTerm];
    return "term " + term.id + " would reach " + fixed(s.worstValue, 4) + ", " + fixed(s.worstAmount, 4) +
           " below its limit";
  }
  return s.capNote.empty() ? "a cap would break" : s.capNote + " would break";
}

// Options that would beat a node's rounded choice but fill a leaf past its
// free fanout, as notes for the node's shortfall
std::vector<std::string> leafShortfalls(const Problem& problem, Evaluator& evaluator, const std::vector<int>& order,
                                        Log& log) {
  std::vector<std::string> notes(problem.nodes.size());
  if (!problem.leafFanout()) return notes;
  int blocked = 0;
  for (int k : order) {
    const Score current = evaluator.score();
    double bestObjective = current.objective + 1e-7;
    for (int option : problem.nodeOptions[k]) {
      if (option == evaluator.choice(k)) continue;
      const std::string full = evaluator.overfill({{k, option}});
      if (full.empty()) continue;
      Score s = evaluator.trial({{k, option}}, false);
      if (s.violation > kTolerance || s.objective <= bestObjective) continue;
      bestObjective = s.objective;
      notes[k] = "option " + problem.options[option].id + " fills " + full;
    }
    if (notes[k].empty()) continue;
    ++blocked;
    log.line("fanout " + problem.nodes[k].id + ": " + notes[k] + ", kept " +
             optionText(problem, evaluator.choice(k)));
  }
  if (blocked > 0) log.progress(std::to_string(blocked) + " nodes kept from a better option by leaf fanout (see log)");
  return notes;
}

}  // namespace

ShiftState realizedState(const Problem& problem, const std::vector<int>& choice) {
  const int n = static_cast<int>(problem.nodes.size());
  ShiftState own(n), add(n), state(n);
  for (int k = 0; k < n; ++k) {
    if (k == problem.ref || choice[k] < 0) continue;
    const Option& option = problem.options[choice[k]];
    own.setExact(k, option.shiftSlow, option.shiftFast);
    addDisturbs(problem, option, 1.0, add);
  }
  for (int k = 0; k < n; ++k) {
    state.slowLo[k] = own.slowLo[k] + add.slowLo[k];
    state.slowHi[k] = own.slowHi[k] + add.slowHi[k];
    state.fastLo[k] = own.fastLo[k] + add.fastLo[k];
    state.fastHi[k] = own.fastHi[k] + add.fastHi[k];
  }
  return state;
}

std::string leafBreak(const Problem& problem, const std::vector<int>& choice) {
  if (!problem.leafFanout()) return {};
  std::vector<int> use(problem.leaves.size(), 0);
  for (std::size_t k = 0; k < choice.size(); ++k)
    if (choice[k] >= 0 && problem.leafLoads(choice[k]) > 0) use[problem.options[choice[k]].leaf] += problem.leafLoads(choice[k]);
  for (std::size_t leaf = 0; leaf < use.size(); ++leaf)
    if (use[leaf] > problem.leaves[leaf].free)
      return "leaf " + problem.leaves[leaf].net + " (" + std::to_string(use[leaf]) + " loads against free " +
             std::to_string(problem.leaves[leaf].free) + ")";
  return {};
}

Rounding quantize(const Problem& problem, const std::vector<double>& target, Log& log) {
  const int n = static_cast<int>(problem.nodes.size());
  const std::vector<double> floors = roundingFloors(problem, target);

  // Start every node without options at zero and the rest at their targets
  auto started = std::chrono::steady_clock::now();
  Evaluator evaluator(problem, target, floors);
  const Score idle = evaluator.score();
  std::vector<int> order;
  for (int k = 0; k < n; ++k) {
    if (k == problem.ref) continue;
    if (problem.nodeOptions[k].empty()) {
      if (std::fabs(target[k]) > 1e-6)
        log.line("round " + problem.nodes[k].id + ": target " + fixed(target[k], 4) +
                 " kept at zero, the menu offers no usable option");
      continue;
    }
    order.push_back(k);
  }
  evaluator.setTargets(order);
  std::stable_sort(order.begin(), order.end(),
                   [&](int a, int b) { return std::fabs(target[a]) > std::fabs(target[b]); });
  auto candidatesOf = [&](int k) {
    std::vector<int> list{-1};
    list.insert(list.end(), problem.nodeOptions[k].begin(), problem.nodeOptions[k].end());
    return list;
  };
  auto shiftOf = [&](int option) { return option < 0 ? 0.0 : problem.options[option].shiftSlow; };

  // Time each pass for the log
  long trialsBefore = 0, evaluationsBefore = 0;
  auto timePass = [&](const std::string& name) {
    const auto now = std::chrono::steady_clock::now();
    log.line("rounding pass " + name + ": " + std::to_string(evaluator.trials() - trialsBefore) + " trials, " +
             std::to_string(evaluator.evaluations() - evaluationsBefore) + " term evaluations in " +
             fixed(std::chrono::duration<double>(now - started).count(), 3) + " s");
    started = now;
    trialsBefore = evaluator.trials();
    evaluationsBefore = evaluator.evaluations();
  };
  log.line("rounding: " + std::to_string(evaluator.inert()) + " of " + std::to_string(problem.terms.size()) +
           " terms stay above zero and their floor under every choice and are not re-timed");
  timePass("setup");

  // Round node by node, largest target first, against the targets of the
  // nodes not yet rounded. An option that would fill a leaf past its free
  // fanout is never chosen, not even as the least violation.
  for (int k : order) {
    const double before = evaluator.score().objective;
    int best = -2, fallback = -2;
    Score bestScore, fallbackScore;
    std::vector<std::string> rejected;
    for (int candidate : candidatesOf(k)) {
      const std::string full = evaluator.overfill({{k, candidate}});
      if (!full.empty()) {
        rejected.push_back(optionText(problem, candidate) + ": fills " + full);
        continue;
      }
      Score s = evaluator.trial({{k, candidate}}, true);
      if (s.violation > kTolerance) {
        rejected.push_back(optionText(problem, candidate) + ": " + violationText(problem, s));
        if (fallback == -2 || s.violation < fallbackScore.violation) fallback = candidate, fallbackScore = s;
        continue;
      }
      const bool better = best == -2 || s.objective > bestScore.objective + kTolerance ||
                          (s.objective > bestScore.objective - kTolerance &&
                           std::fabs(shiftOf(candidate) - target[k]) < std::fabs(shiftOf(best) - target[k]));
      if (better) best = candidate, bestScore = s;
    }
    const int chosen = best != -2 ? best : fallback;
    evaluator.commit({{k, chosen}});
    std::string text = "round " + problem.nodes[k].id + ": target " + fixed(target[k], 4) + " -> " +
                       optionText(problem, chosen);
    if (best == -2)
      text += ", every choice breaks a limit, least violation kept";
    else
      text += ", predicted objective " + fixed(bestScore.objective, 4) + " (was " + fixed(before, 4) + ")";
    log.line(text);
    for (const std::string& entry : rejected) log.line("  rejected " + entry);
  }
  timePass("first");

  // Repair any limit that the rounded set still breaks. A node is a culprit
  // when a broken term ends at it or at a node that its option disturbs.
  for (int round = 0; round <= n && evaluator.score().violation > kTolerance; ++round) {
    const Score current = evaluator.score();
    std::vector<bool> broken(n, false);
    for (std::size_t i = 0; i < problem.terms.size(); ++i) {
      if (floors[i] - evaluator.after(static_cast<int>(i)) <= kTolerance) continue;
      broken[problem.terms[i].launch] = broken[problem.terms[i].capture] = true;
    }
    std::vector<int> culprits;
    for (int k = 0; k < n; ++k) {
      const int option = evaluator.choice(k);
      if (option < 0) continue;
      bool involved = current.capNote.size() > 0 || broken[k];
      for (const Disturb& d : problem.options[option].disturbs) involved = involved || broken[d.node];
      if (involved) culprits.push_back(k);
    }
    int bestNode = -1, bestOption = -1;
    Score bestScore;
    for (int k : culprits) {
      for (int candidate : candidatesOf(k)) {
        if (candidate == evaluator.choice(k) || !evaluator.overfill({{k, candidate}}).empty()) continue;
        Score s = evaluator.trial({{k, candidate}}, false);
        if (s.violation < current.violation - kTolerance &&
            (bestNode < 0 || s.violation < bestScore.violation - kTolerance ||
             (s.violation < bestScore.violation + kTolerance && s.objective > bestScore.objective)))
          bestNode = k, bestOption = candidate, bestScore = s;
      }
    }
    if (bestNode < 0) {
      if (culprits.empty()) break;
      std::vector<std::pair<int, int>> drop;
      for (int k : culprits) {
        log.line("repair " + problem.nodes[k].id + ": " + optionText(problem, evaluator.choice(k)) +
                 " dropped, no single change removes the broken limit");
        drop.push_back({k, -1});
      }
      evaluator.commit(drop);
      continue;
    }
    log.line("repair " + problem.nodes[bestNode].id + ": " + optionText(problem, evaluator.choice(bestNode)) +
             " -> " + optionText(problem, bestOption) + " to keep every limit");
    evaluator.commit({{bestNode, bestOption}});
  }
  timePass("repair");

  // Improve one node at a time against the realized set
  for (int sweep = 0; sweep < 3 && evaluator.score().violation <= kTolerance; ++sweep) {
    bool improved = false;
    for (int k : order) {
      const Score current = evaluator.score();
      const int kept = evaluator.choice(k);
      int best = kept;
      Score bestScore = current;
      for (int candidate : candidatesOf(k)) {
        if (candidate == kept || !evaluator.overfill({{k, candidate}}).empty()) continue;
        Score s = evaluator.trial({{k, candidate}}, false);
        if (s.violation <= kTolerance && s.objective > bestScore.objective + 1e-7) best = candidate, bestScore = s;
      }
      if (best == kept) continue;
      evaluator.commit({{k, best}});
      improved = true;
      log.line("improve " + problem.nodes[k].id + ": " + optionText(problem, kept) + " -> " +
               optionText(problem, best) + ", predicted objective " + fixed(current.objective, 4) + " -> " +
               fixed(bestScore.objective, 4));
    }
    if (!improved) break;
  }
  timePass("improve");

  // Try joint moves of the two nodes of each failing term, since a loop can
  // need both ends to change at once
  if (evaluator.score().violation <= kTolerance) {
    std::set<std::pair<int, int>> pairs;
    for (std::size_t i = 0; i < problem.terms.size(); ++i) {
      const Term& term = problem.terms[i];
      if (term.constant() || evaluator.after(static_cast<int>(i)) >= -1e-9) continue;
      const int a = std::min(term.launch, term.capture), b = std::max(term.launch, term.capture);
      if (a == problem.ref || problem.nodeOptions[a].empty() || problem.nodeOptions[b].empty()) continue;
      pairs.insert({a, b});
      if (pairs.size() >= 200) break;
    }
    for (const auto& pair : pairs) {
      const int a = pair.first, b = pair.second;
      const int keptA = evaluator.choice(a), keptB = evaluator.choice(b);
      int bestA = keptA, bestB = keptB;
      Score bestScore = evaluator.score();
      for (int first : candidatesOf(a))
        for (int second : candidatesOf(b)) {
          if (first == keptA && second == keptB) continue;
          if (!evaluator.overfill({{a, first}, {b, second}}).empty()) continue;
          Score s = evaluator.trial({{a, first}, {b, second}}, false);
          if (s.violation <= kTolerance && s.objective > bestScore.objective + 1e-7)
            bestA = first, bestB = second, bestScore = s;
        }
      if (bestA == keptA && bestB == keptB) continue;
      evaluator.commit({{a, bestA}, {b, bestB}});
      log.line("improve " + problem.nodes[a].id + " and " + problem.nodes[b].id + " together: " +
               optionText(problem, bestA) + ", " + optionText(problem, bestB) + ", predicted objective " +
               fixed(bestScore.objective, 4));
    }
  }
  timePass("joint");

  // Keep the rounded set only if it beats no edit at all
  Rounding result;
  result.choice = evaluator.choices();
  result.leafNotes.assign(n, {});
  Score final = evaluator.score();
  if (final.violation > kTolerance || final.objective < idle.objective - kTolerance) {
    log.line(std::string("rounding: rounded set ") +
             (final.violation > kTolerance ? "breaks a limit" : "predicts less than no edit") +
             ", every edit dropped");
    result.choice.assign(n, -1);
    final = idle;
  } else {
    result.leafNotes = leafShortfalls(problem, evaluator, order, log);
  }
  result.state = realizedState(problem, result.choice);
  result.after.resize(problem.terms.size());
  for (std::size_t i = 0; i < problem.terms.size(); ++i)
    result.after[i] = termAfter(problem, problem.terms[i], result.state);
  result.objective = final.objective;
  for (int k = 0; k < n; ++k) {
    if (result.choice[k] < 0) continue;
    ++result.edits;
    result.area += problem.options[result.choice[k]].area;
  }
  log.progress("rounding chose " + std::to_string(result.edits) + " edits, predicted objective " +
               fixed(result.objective, 4) + " (no edit " + fixed(idle.objective, 4) + ")");
  return result;
}

Rounding withoutEdits(const Problem& problem, const std::vector<double>& target, Log& log) {
  Evaluator evaluator(problem, target, roundingFloors(problem, target));
  Rounding result;
  result.withheld = true;
  result.choice.assign(problem.nodes.size(), -1);
  result.leafNotes.assign(problem.nodes.size(), {});
  result.state = realizedState(problem, result.choice);
  result.after.resize(problem.terms.size());
  for (std::size_t i = 0; i < problem.terms.size(); ++i)
    result.after[i] = termAfter(problem, problem.terms[i], result.state);
  result.objective = evaluator.score().objective;
  log.progress("no edits: every node stays at zero shift, predicted objective " + fixed(result.objective, 4));
  return result;
}

}  // namespace skew
