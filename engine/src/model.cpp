// Graph and menu readers

#include "model.h"

#include <algorithm>
#include <cctype>
#include <cmath>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <set>
#include <tuple>

#include "log.h"

namespace skew {

InputError::InputError(std::vector<std::string> messages)
    : std::runtime_error(messages.empty() ? "rejected input" : messages.front()),
      messages_(std::move(messages)) {}

double Problem::setupFloor(const Term& term) const {
  if (term.folded()) return std::min(term.slack, 0.0);
  return std::min(params.wns, term.slack);
}

double Problem::holdFloor(const Term& term) const {
  return std::min(term.slack, 0.0) - term.room;
}

namespace {

constexpr int kMaxMessages = 40;

class Reader {
 public:
  explicit Reader(std::string path) : path_(std::move(path)) {}

  void fail(int line, const std::string& text) {
    if (static_cast<int>(errors_.size()) < kMaxMessages)
      errors_.push_back(path_ + ":" + std::to_string(line) + ": " + text);
  }
  void failFile(const std::string& text) {
    if (static_cast<int>(errors_.size()) < kMaxMessages) errors_.push_back(path_ + ": " + text);
  }
  bool ok() const { return errors_.empty(); }
  void raise() const {
    if (!errors_.empty()) throw InputError(errors_);
  }

  int version() const { return version_; }

  // Read every record after the header and hand its fields to the handler
  void records(const std::string& format,
               const std::function<void(int, const std::vector<std::string>&)>& handler) {
    std::ifstream in(path_);
    if (!in) {
      failFile("cannot open file");
      raise();
    }
    std::string text;
    int number = 0;
    while (std::getline(in, text)) {
      ++number;
      if (!text.empty() && text.back() == '\r') text.pop_back();
      if (number == 1 && text.compare(0, 3, "\xEF\xBB\xBF") == 0) text.erase(0, 3);
      if (number == 1) {
        std::vector<std::string> fields = split(text);
        if (fields.size() != 3 || fields[0] != "format") {
          fail(number, "first line must be the header 'format\t" + format + "\t2'");
          raise();
        }
        if (fields[1] != format) {
          fail(number, "unknown format '" + fields[1] + "', expected '" + format + "'");
          raise();
        }
        if (fields[2] != "1" && fields[2] != "2") {
          fail(number, "unsupported " + format + " version '" + fields[2] + "', expected 1 or 2");
          raise();
        }
        version_ = fields[2] == "1" ? 1 : 2;
        continue;
      }
      if (text.find_first_not_of(" \t") == std::string::npos) continue;
      if (text[0] == '#') continue;
      handler(number, split(text));
    }
    if (version_ == 0) {
      failFile("empty file, expected the header 'format\t" + format + "\t2'");
      raise();
    }
  }

  static std::vector<std::string> split(const std::string& text) {
    std::vector<std::string> fields;
    std::size_t start = 0;
    while (true) {
      std::size_t tab = text.find('\t', start);
      fields.push_back(text.substr(start, tab == std::string::npos ? std::string::npos : tab - start));
      if (tab == std::string::npos) break;
      start = tab + 1;
    }
    return fields;
  }

 private:
  std::string path_;
  std::vector<std::string> errors_;
  int version_ = 0;
};

// Accept only plain decimal numbers, so "nan", "inf" and hex never pass
bool parseNumber(const std::string& text, double& value) {
  std::size_t i = 0;
  const std::size_t n = text.size();
  if (i < n && (text[i] == '+' || text[i] == '-')) ++i;
  std::size_t digits = 0;
  while (i < n && std::isdigit(static_cast<unsigned char>(text[i]))) ++i, ++digits;
  if (i < n && text[i] == '.') {
    ++i;
    while (i < n && std::isdigit(static_cast<unsigned char>(text[i]))) ++i, ++digits;
  }
  if (digits == 0) return false;
  if (i < n && (text[i] == 'e' || text[i] == 'E')) {
    ++i;
    if (i < n && (text[i] == '+' || text[i] == '-')) ++i;
    std::size_t exponent = 0;
    while (i < n && std::isdigit(static_cast<unsigned char>(text[i]))) ++i, ++exponent;
    if (exponent == 0) return false;
  }
  if (i != n) return false;
  value = std::strtod(text.c_str(), nullptr);
  return std::isfinite(value);
}

bool parseCount(const std::string& text, int& value) {
  if (text.empty() || text.size() > 9) return false;
  for (char c : text)
    if (!std::isdigit(static_cast<unsigned char>(c))) return false;
  value = std::stoi(text);
  return true;
}

bool parseFlag(const std::string& text, bool& value) {
  if (text == "1" || text == "true") {
    value = true;
    return true;
  }
  if (text == "0" || text == "false") {
    value = false;
    return true;
  }
  return false;
}

Check parseCheck(const std::string& text, bool& ok) {
  ok = true;
  if (text == "setup") return Check::Setup;
  if (text == "hold") return Check::Hold;
  if (text == "gating_setup") return Check::GatingSetup;
  if (text == "gating_hold") return Check::GatingHold;
  if (text == "folded_setup") return Check::FoldedSetup;
  if (text == "folded_hold") return Check::FoldedHold;
  ok = false;
  return Check::Setup;
}

struct PendingTerm {
  std::string launch;
  std::string capture;
};

}  // namespace

void readGraph(const std::string& path, Problem& problem) {
  Reader reader(path);
  problem.graphPath = path;
  std::map<std::string, std::string> params;
  std::map<std::string, int> paramLine;
  std::vector<PendingTerm> pending;

  // Read records
  reader.records("nsukka-skew-graph", [&](int line, const std::vector<std::string>& f) {
    const std::string& type = f[0];
    auto number = [&](std::size_t index, const char* name, double& value) {
      if (!parseNumber(f[index], value)) {
        reader.fail(line, std::string(name) + " '" + f[index] + "' is not a finite number");
        return false;
      }
      return true;
    };
    if (type == "param") {
      if (f.size() != 3) return reader.fail(line, "param record needs 3 fields, found " + std::to_string(f.size()));
      if (params.count(f[1])) return reader.fail(line, "duplicate param '" + f[1] + "'");
      params[f[1]] = f[2];
      paramLine[f[1]] = line;
    } else if (type == "node") {
      if (f.size() != 12) return reader.fail(line, "node record needs 12 fields, found " + std::to_string(f.size()));
      Node node;
      node.id = f[1];
      node.kind = f[2];
      node.name = f[3];
      node.signature = f[11];
      node.line = line;
      bool ok = true;
      if (node.id.empty()) ok = false, reader.fail(line, "empty node ID");
      if (problem.nodeIndex.count(node.id)) ok = false, reader.fail(line, "duplicate node ID '" + node.id + "'");
      if (node.kind != "sram" && node.kind != "gate" && node.kind != "group" && node.kind != "ref")
        ok = false, reader.fail(line, "node " + node.id + ": unknown KIND '" + node.kind + "'");
      if (node.name.empty()) ok = false, reader.fail(line, "node " + node.id + ": empty NAME");
      ok &= number(4, "LAT_SLOW", node.latSlow);
      ok &= number(5, "LAT_FAST", node.latFast);
      ok &= number(6, "LO", node.lo);
      ok &= number(7, "HI", node.hi);
      ok &= number(8, "RATIO_LO", node.ratioLo);
      ok &= number(9, "RATIO_HI", node.ratioHi);
      if (!parseFlag(f[10], node.dontTouch))
        ok = false, reader.fail(line, "node " + node.id + ": DONT_TOUCH '" + f[10] + "' must be 0 or 1");
      if (!ok) return;
      if (!(node.lo <= 0.0 && 0.0 <= node.hi))
        reader.fail(line, "node " + node.id + ": LO and HI must satisfy LO <= 0 <= HI");
      if (!(node.ratioLo > 0.0 && node.ratioHi > 0.0))
        reader.fail(line, "node " + node.id + ": RATIO_LO and RATIO_HI must be positive");
      else if (node.ratioLo > node.ratioHi)
        reader.fail(line, "node " + node.id + ": RATIO_LO exceeds RATIO_HI");
      if (node.dontTouch && (node.lo != 0.0 || node.hi != 0.0))
        reader.fail(line, "node " + node.id + ": a dont-touch node must have LO = HI = 0");
      if ((node.kind == "ref") != (node.id == "R"))
        reader.fail(line, "node " + node.id + ": the reference node must have ID R and KIND ref, and only it");
      problem.nodeIndex[node.id] = static_cast<int>(problem.nodes.size());
      problem.nodes.push_back(node);
    } else if (type == "term") {
      if (f.size() != 11) return reader.fail(line, "term record needs 11 fields, found " + std::to_string(f.size()));
      Term term;
      term.id = f[1];
      term.checkName = f[2];
      term.mode = f[3];
      term.pin = f[4];
      term.launchPoint = f[6];
      term.capturePoint = f[8];
      term.line = line;
      bool ok = true;
      bool known = false;
      term.check = parseCheck(f[2], known);
      if (term.id.empty()) ok = false, reader.fail(line, "empty term ID");
      if (problem.termIndex.count(term.id)) ok = false, reader.fail(line, "duplicate term ID '" + term.id + "'");
      if (!known) ok = false, reader.fail(line, "term " + term.id + ": unknown CHECK '" + f[2] + "'");
      if (term.mode.empty()) ok = false, reader.fail(line, "term " + term.id + ": empty MODE");
      if (term.pin.empty()) ok = false, reader.fail(line, "term " + term.id + ": empty PIN");
      if (term.launchPoint.empty() || term.capturePoint.empty())
        ok = false, reader.fail(line, "term " + term.id + ": empty LAUNCH_POINT or CAPTURE_POINT");
      ok &= number(9, "SLACK", term.slack);
      ok &= number(10, "ROOM", term.room);
      if (!ok) return;
      if (term.room < 0.0) reader.fail(line, "term " + term.id + ": ROOM must not be negative");
      if (term.setup() && term.room != 0.0) reader.fail(line, "term " + term.id + ": ROOM must be 0 for a setup check");
      if (term.folded() != (term.pin == "*"))
        reader.fail(line, "term " + term.id + ": PIN must be '*' for a folded term and only for it");
      problem.termIndex[term.id] = static_cast<int>(problem.terms.size());
      problem.terms.push_back(term);
      pending.push_back({f[5], f[7]});
    } else if (type == "port") {
      if (f.size() != 2) return reader.fail(line, "port record needs 2 fields, found " + std::to_string(f.size()));
      if (f[1].empty()) return reader.fail(line, "empty port NAME");
      if (!problem.ports.insert(f[1]).second) reader.fail(line, "duplicate port '" + f[1] + "'");
    } else if (type == "leaf" && reader.version() >= 2) {
      if (f.size() != 3) return reader.fail(line, "leaf record needs 3 fields, found " + std::to_string(f.size()));
      Leaf leaf{f[1], 0, line};
      if (leaf.net.empty() || leaf.net == "-") return reader.fail(line, "leaf record needs a net name");
      if (!parseCount(f[2], leaf.free))
        return reader.fail(line, "leaf " + leaf.net + ": FREE '" + f[2] + "' is not a count");
      if (!problem.leafIndex.emplace(leaf.net, static_cast<int>(problem.leaves.size())).second)
        return reader.fail(line, "duplicate leaf '" + leaf.net + "'");
      problem.leaves.push_back(leaf);
    } else {
      reader.fail(line, "unknown record type '" + type + "'");
    }
  });

  problem.graphVersion = reader.version();

  // Resolve node references
  for (std::size_t i = 0; i < problem.terms.size(); ++i) {
    Term& term = problem.terms[i];
    auto launch = problem.nodeIndex.find(pending[i].launch);
    auto capture = problem.nodeIndex.find(pending[i].capture);
    if (launch == problem.nodeIndex.end())
      reader.fail(term.line, "term " + term.id + ": unknown LAUNCH_NODE '" + pending[i].launch + "'");
    else
      term.launch = launch->second;
    if (capture == problem.nodeIndex.end())
      reader.fail(term.line, "term " + term.id + ": unknown CAPTURE_NODE '" + pending[i].capture + "'");
    else
      term.capture = capture->second;
  }

  // Find the reference node
  auto ref = problem.nodeIndex.find("R");
  if (ref == problem.nodeIndex.end())
    reader.failFile("no reference node (exactly one node with ID R and KIND ref is needed)");
  else
    problem.ref = ref->second;

  // A port belongs to R
  if (problem.ref >= 0) {
    for (const Term& term : problem.terms) {
      if (term.launch >= 0 && term.launch != problem.ref && problem.ports.count(term.launchPoint))
        reader.fail(term.line, "term " + term.id + ": LAUNCH_POINT '" + term.launchPoint +
                                   "' is a port, so LAUNCH_NODE must be R");
      if (term.capture >= 0 && term.capture != problem.ref && problem.ports.count(term.capturePoint))
        reader.fail(term.line, "term " + term.id + ": CAPTURE_POINT '" + term.capturePoint +
                                   "' is a port, so CAPTURE_NODE must be R");
    }
  }
  if (problem.ref >= 0) {
    for (const Term& term : problem.terms) {
      if (!term.folded() || term.launch < 0 || term.capture < 0) continue;
      if ((term.launch == problem.ref) == (term.capture == problem.ref))
        reader.fail(term.line, "term " + term.id + ": a folded term must join one node and R");
    }
  }

  // Check parameters
  Params& p = problem.params;
  const char* numeric[] = {"setup_capture_derate", "setup_launch_derate", "hold_launch_derate",
                           "hold_capture_derate", "wns", "latency_max", "spread_max", "window",
                           "setup_guard", "shift_cost", "edit_cost", "hold_weight", "hold_guard", "slew_max"};
  std::set<std::string> knownNames(std::begin(numeric), std::end(numeric));
  knownNames.insert("step");
  for (const auto& entry : params)
    if (!knownNames.count(entry.first))
      reader.fail(paramLine[entry.first], "unknown param '" + entry.first + "'");
  auto stepEntry = params.find("step");
  if (stepEntry == params.end()) {
    reader.failFile("missing param 'step'");
  } else {
    p.step = stepEntry->second;
    if (p.step != "schedule" && p.step != "trim")
      reader.fail(paramLine["step"], "param step must be 'schedule' or 'trim', found '" + p.step + "'");
  }
  auto value = [&](const std::string& name, double& target, bool required, double low, bool lowStrict) {
    auto entry = params.find(name);
    if (entry == params.end()) {
      if (required) reader.failFile("missing param '" + name + "'");
      return;
    }
    if (!parseNumber(entry->second, target)) {
      reader.fail(paramLine[name], "param " + name + " '" + entry->second + "' is not a finite number");
      return;
    }
    if (lowStrict ? !(target > low) : !(target >= low))
      reader.fail(paramLine[name], "param " + name + " must be " + (lowStrict ? "positive" : "non-negative"));
  };
  const double none = -1e300;
  value("setup_capture_derate", p.setupCaptureDerate, true, 0.0, true);
  value("setup_launch_derate", p.setupLaunchDerate, true, 0.0, true);
  value("hold_launch_derate", p.holdLaunchDerate, true, 0.0, true);
  value("hold_capture_derate", p.holdCaptureDerate, true, 0.0, true);
  value("wns", p.wns, true, none, false);
  value("latency_max", p.latencyMax, true, 0.0, true);
  value("spread_max", p.spreadMax, true, 0.0, false);
  value("window", p.window, true, 0.0, false);
  value("setup_guard", p.setupGuard, p.step == "schedule", 0.0, false);
  value("shift_cost", p.shiftCost, true, 0.0, false);
  value("edit_cost", p.editCost, true, 0.0, false);
  value("hold_weight", p.holdWeight, p.step == "trim", 0.0, true);
  value("hold_guard", p.holdGuard, false, 0.0, false);
  p.slewGiven = params.count("slew_max") > 0;
  p.slewMax = kDefaultSlewLimit;
  value("slew_max", p.slewMax, false, 0.0, true);
  if (p.step == "schedule" && p.holdGuard != 0.0)
    reader.fail(paramLine["hold_guard"], "param hold_guard must be 0 at the schedule step");

  // Check step-specific term fields
  if (p.trim()) {
    for (const Term& term : problem.terms)
      if (term.room != 0.0) reader.fail(term.line, "term " + term.id + ": ROOM must be 0 at the trim step");
  }
  reader.raise();
}

void readMenu(const std::string& path, Problem& problem) {
  Reader reader(path);
  problem.menuPath = path;
  problem.nodeOptions.assign(problem.nodes.size(), {});
  struct PendingDisturb {
    std::string option;
    std::string node;
    Disturb disturb;
  };
  std::vector<PendingDisturb> disturbs;

  // Read records
  reader.records("nsukka-skew-menu", [&](int line, const std::vector<std::string>& f) {
    if (reader.version() != problem.graphVersion) {
      reader.fail(1, "menu version " + std::to_string(reader.version()) + " does not match graph version " +
                         std::to_string(problem.graphVersion));
      reader.raise();
    }
    const std::string& type = f[0];
    auto number = [&](std::size_t index, const char* name, double& value) {
      if (!parseNumber(f[index], value)) {
        reader.fail(line, std::string(name) + " '" + f[index] + "' is not a finite number");
        return false;
      }
      return true;
    };
    if (type == "option") {
      const std::size_t fields = reader.version() >= 2 ? 12 : 10;
      if (f.size() != fields)
        return reader.fail(line, "option record needs " + std::to_string(fields) + " fields, found " +
                                     std::to_string(f.size()));
      Option option;
      option.id = f[1];
      option.edit = f[3];
      option.command = f[9];
      option.line = line;
      bool ok = true;
      if (option.id.empty()) ok = false, reader.fail(line, "empty option ID");
      if (problem.optionIndex.count(option.id))
        ok = false, reader.fail(line, "duplicate option ID '" + option.id + "'");
      auto node = problem.nodeIndex.find(f[2]);
      if (node == problem.nodeIndex.end())
        ok = false, reader.fail(line, "option " + option.id + ": unknown NODE '" + f[2] + "'");
      else if (node->second == problem.ref)
        ok = false, reader.fail(line, "option " + option.id + ": the reference node R cannot be edited");
      else
        option.node = node->second;
      if (option.edit != "add_delay" && option.edit != "resize" && option.edit != "remove" &&
          option.edit != "move" && option.edit != "clone")
        ok = false, reader.fail(line, "option " + option.id + ": unknown EDIT '" + option.edit + "'");
      ok &= number(4, "SHIFT_SLOW", option.shiftSlow);
      ok &= number(5, "SHIFT_FAST", option.shiftFast);
      if (!parseCount(f[6], option.fanout))
        ok = false, reader.fail(line, "option " + option.id + ": FANOUT '" + f[6] + "' is not a count");
      ok &= number(7, "SLEW_TYP", option.slewTyp);
      ok &= number(8, "AREA", option.area);
      if (option.command.empty()) ok = false, reader.fail(line, "option " + option.id + ": empty COMMAND");
      if (fields == 12) {
        option.leafNet = f[10];
        const bool negative = !f[11].empty() && f[11][0] == '-';
        if (!parseCount(negative ? f[11].substr(1) : f[11], option.loads))
          ok = false, reader.fail(line, "option " + option.id + ": LOADS '" + f[11] + "' is not a whole number");
        if (negative) option.loads = -option.loads;
        if (option.leafNet.empty()) ok = false, reader.fail(line, "option " + option.id + ": empty LEAF_NET");
      }
      if (!ok) return;
      if (option.leafNet == "-" && option.loads != 0)
        reader.fail(line, "option " + option.id + ": LOADS must be 0 when LEAF_NET is '-'");
      if (!option.leafNet.empty() && option.leafNet != "-") {
        auto leaf = problem.leafIndex.find(option.leafNet);
        if (leaf != problem.leafIndex.end())
          option.leaf = leaf->second;
        else if (option.loads > 0)
          reader.fail(line, "option " + option.id + ": LEAF_NET '" + option.leafNet + "' has no leaf record in the graph");
      }
      if (option.slewTyp < 0.0) reader.fail(line, "option " + option.id + ": SLEW_TYP must not be negative");
      problem.optionIndex[option.id] = static_cast<int>(problem.options.size());
      problem.options.push_back(option);
    } else if (type == "disturb") {
      if (f.size() != 5) return reader.fail(line, "disturb record needs 5 fields, found " + std::to_string(f.size()));
      PendingDisturb entry{f[1], f[2], {}};
      entry.disturb.line = line;
      bool ok = number(3, "SHIFT_SLOW", entry.disturb.slow);
      ok &= number(4, "SHIFT_FAST", entry.disturb.fast);
      if (ok) disturbs.push_back(entry);
    } else {
      reader.fail(line, "unknown record type '" + type + "'");
    }
  });

  // Attach disturbances to their options
  std::set<std::pair<int, int>> seen;
  for (PendingDisturb& entry : disturbs) {
    const int line = entry.disturb.line;
    auto option = problem.optionIndex.find(entry.option);
    auto node = problem.nodeIndex.find(entry.node);
    if (option == problem.optionIndex.end()) {
      reader.fail(line, "disturb: unknown OPTION_ID '" + entry.option + "'");
      continue;
    }
    if (node == problem.nodeIndex.end()) {
      reader.fail(line, "disturb: unknown NODE '" + entry.node + "'");
      continue;
    }
    Option& target = problem.options[option->second];
    if (node->second == target.node) {
      reader.fail(line, "disturb: option " + target.id + " cannot disturb its own node " + entry.node);
      continue;
    }
    if (!seen.insert({option->second, node->second}).second) {
      reader.fail(line, "disturb: duplicate record for option " + target.id + " and node " + entry.node);
      continue;
    }
    entry.disturb.node = node->second;
    target.disturbs.push_back(entry.disturb);
  }
  problem.menuVersion = reader.version();
  if (problem.menuVersion != problem.graphVersion)
    reader.fail(1, "menu version " + std::to_string(problem.menuVersion) + " does not match graph version " +
                       std::to_string(problem.graphVersion));
  reader.raise();
}

void groupTerms(Problem& problem) {
  std::vector<std::string> errors;
  problem.pins.clear();
  problem.groups.clear();
  for (Term& term : problem.terms) term.pinIndex = term.group = -1;

  // Group terms into pins
  std::map<std::string, int> pinIndex;
  for (std::size_t i = 0; i < problem.terms.size(); ++i) {
    Term& term = problem.terms[i];
    if (term.folded()) continue;
    const std::string key = term.mode + '\t' + term.pin + '\t' + term.checkName;
    auto found = pinIndex.find(key);
    if (found == pinIndex.end()) {
      Pin pin;
      pin.mode = term.mode;
      pin.pin = term.pin;
      pin.check = term.checkName;
      pin.setup = term.setup();
      pin.captureNode = term.capture;
      pin.before = term.slack;
      found = pinIndex.emplace(key, static_cast<int>(problem.pins.size())).first;
      problem.pins.push_back(pin);
    }
    Pin& pin = problem.pins[found->second];
    if (pin.captureNode != term.capture && errors.size() < 40)
      errors.push_back(problem.graphPath + ":" + std::to_string(term.line) + ": term " + term.id + ": pin " +
                       term.pin + " in mode " + term.mode + " has terms with different capture nodes");
    pin.terms.push_back(static_cast<int>(i));
    pin.before = std::min(pin.before, term.slack);
    term.pinIndex = found->second;
  }
  if (!errors.empty()) throw InputError(errors);

  // Group shift-dependent terms by kind and node pair, least slack first
  std::map<std::tuple<bool, int, int>, int> groupIndex;
  for (std::size_t i = 0; i < problem.terms.size(); ++i) {
    Term& term = problem.terms[i];
    if (term.constant()) continue;
    auto key = std::make_tuple(term.setup(), term.launch, term.capture);
    auto found = groupIndex.find(key);
    if (found == groupIndex.end()) {
      found = groupIndex.emplace(key, static_cast<int>(problem.groups.size())).first;
      problem.groups.emplace_back();
    }
    term.group = found->second;
    problem.groups[found->second].push_back(static_cast<int>(i));
  }
  for (auto& group : problem.groups)
    std::stable_sort(group.begin(), group.end(),
                     [&](int a, int b) { return problem.terms[a].slack < problem.terms[b].slack; });
}

double spreadAtEntry(const Problem& problem) {
  double highest = -1e300, lowest = 1e300;
  int count = 0;
  for (std::size_t k = 0; k < problem.nodes.size(); ++k) {
    if (static_cast<int>(k) == problem.ref) continue;
    highest = std::max(highest, problem.nodes[k].latSlow);
    lowest = std::min(lowest, problem.nodes[k].latSlow);
    ++count;
  }
  return count >= 2 ? highest - lowest : 0.0;
}

void prepareProblem(Problem& problem, Log& log) {
  groupTerms(problem);

  // Decide whether every factor is one
  const Params& p = problem.params;
  problem.unitFactors = p.setupCaptureDerate == 1.0 && p.setupLaunchDerate == 1.0 &&
                        p.holdLaunchDerate == 1.0 && p.holdCaptureDerate == 1.0;
  for (std::size_t k = 0; k < problem.nodes.size(); ++k)
    if (static_cast<int>(k) != problem.ref &&
        (problem.nodes[k].ratioLo != 1.0 || problem.nodes[k].ratioHi != 1.0))
      problem.unitFactors = false;

  // Hold the caps that the block breaks on entry at their entry values
  problem.entrySpread = spreadAtEntry(problem);
  int above = 0;
  for (std::size_t k = 0; k < problem.nodes.size(); ++k) {
    const Node& node = problem.nodes[k];
    if (static_cast<int>(k) == problem.ref || node.latSlow <= p.latencyMax + 1e-9) continue;
    ++above;
    log.line("latency cap: node " + node.id + " enters at " + fixed(node.latSlow, 4) + " ns, above latency_max " +
             fixed(p.latencyMax, 4) + " ns, and may not get later");
  }
  if (above > 0)
    log.progress("latency cap: " + std::to_string(above) + " nodes enter above latency_max " + fixed(p.latencyMax, 4) +
                 " ns and may not get later (see log)");
  if (problem.entrySpread > p.spreadMax + 1e-9)
    log.progress("spread cap: the nodes enter with a spread of " + fixed(problem.entrySpread, 4) +
                 " ns, above spread_max " + fixed(p.spreadMax, 4) + " ns, which may not grow");

  // Drop options that the engine may not choose
  if (p.slewGiven)
    log.line("menu: typical clock slew limit " + fixed(p.slewMax, 4) + " ns (slew_max)");
  else
    log.progress("graph gives no slew_max, so menu options are held to " + fixed(p.slewMax, 4) + " ns of typical slew");
  problem.nodeOptions.assign(problem.nodes.size(), {});
  int dropped = 0;
  for (std::size_t i = 0; i < problem.options.size(); ++i) {
    Option& option = problem.options[i];
    const Node& node = problem.nodes[option.node];
    if (node.dontTouch)
      option.dropReason = "node is dont-touch";
    else if (option.fanout > kFanoutLimit)
      option.dropReason = "fanout " + std::to_string(option.fanout) + " exceeds " + std::to_string(kFanoutLimit);
    else if (option.slewTyp > p.slewMax + 1e-12)
      option.dropReason = "typical slew " + fixed(option.slewTyp, 4) + " exceeds slew_max " + fixed(p.slewMax, 4);
    else if (option.shiftSlow < node.lo - 1e-9 || option.shiftSlow > node.hi + 1e-9)
      option.dropReason = "shift " + fixed(option.shiftSlow, 4) + " outside [LO, HI] of node " + node.id;
    else if (option.shiftSlow == 0.0 && option.shiftFast == 0.0 && option.disturbs.empty())
      option.dropReason = "no shift";
    for (const Disturb& disturb : option.disturbs)
      if (option.dropReason.empty() && problem.nodes[disturb.node].dontTouch &&
          (disturb.slow != 0.0 || disturb.fast != 0.0))
        option.dropReason = "disturbs dont-touch node " + problem.nodes[disturb.node].id;
    if (!option.dropReason.empty()) {
      option.usable = false;
      ++dropped;
      log.line("menu: option " + option.id + " at " + node.id + " dropped: " + option.dropReason);
      continue;
    }
    if (option.shiftSlow != 0.0) {
      const double ratio = option.shiftFast / option.shiftSlow;
      if (ratio < node.ratioLo - 1e-6 || ratio > node.ratioHi + 1e-6)
        log.line("menu: option " + option.id + " has fast-to-slow ratio " + fixed(ratio, 4) +
                 " outside the node's range [" + fixed(node.ratioLo, 4) + ", " + fixed(node.ratioHi, 4) + "]");
    }
    // Keep an option that overfills its leaf on its own, so a shortfall can name the leaf
    if (option.leaf >= 0 && option.loads > problem.leaves[option.leaf].free)
      log.line("menu: option " + option.id + " at " + node.id + " never fits leaf " + option.leafNet + " (" +
               std::to_string(option.loads) + " loads against free " +
               std::to_string(problem.leaves[option.leaf].free) + ")");
    problem.nodeOptions[option.node].push_back(static_cast<int>(i));
  }
  if (dropped > 0) log.progress(std::to_string(dropped) + " menu options dropped (see log)");
  if (problem.leafFanout())
    log.line("leaf fanout: " + std::to_string(problem.leaves.size()) + " leaves, checked in every rounded set");
  else
    log.progress("menu version 1 gives no leaf fanout, so the fanout of a round is not checked");
}

}  // namespace skew
