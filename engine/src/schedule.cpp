// Schedule writer

#include <cmath>
#include <cstdio>
#include <fstream>
#include <limits>
#include <stdexcept>

#include "log.h"
#include "steps.h"

namespace skew {

namespace {

void commit(const std::string& path, const std::string& temporary) {
  if (std::rename(temporary.c_str(), path.c_str()) != 0)
    throw std::runtime_error("cannot write " + path);
}

}  // namespace

void writeSchedule(const std::string& path, const Problem& problem, const Summary& summary,
                   const std::vector<double>& target, const Rounding& rounding, const Reasons& reasons) {
  const std::string temporary = path + ".part";
  std::ofstream out(temporary);
  if (!out) throw std::runtime_error("cannot open " + temporary + " for writing");
  const char tab = '\t';

  // Gather pin figures
  const double infinity = std::numeric_limits<double>::infinity();
  std::vector<double> pinAfter(problem.pins.size(), infinity);
  double wnsBefore = infinity, wnsAfter = infinity, tnsBefore = 0.0, tnsAfter = 0.0, holdShortfall = 0.0;
  for (std::size_t p = 0; p < problem.pins.size(); ++p) {
    const Pin& pin = problem.pins[p];
    for (int i : pin.terms) pinAfter[p] = std::min(pinAfter[p], rounding.after[i]);
    if (pin.setup) {
      wnsBefore = std::min(wnsBefore, pin.before);
      wnsAfter = std::min(wnsAfter, pinAfter[p]);
      tnsBefore += std::min(0.0, pin.before);
      tnsAfter += std::min(0.0, pinAfter[p]);
    } else {
      holdShortfall += std::max(0.0, -pinAfter[p]);
    }
  }
  if (!std::isfinite(wnsBefore)) wnsBefore = wnsAfter = problem.params.wns;

  // Write the header and summary
  out << "format" << tab << "nsukka-skew-schedule" << tab << "1\n";
  auto summaryLine = [&](const std::string& key, const std::string& value) {
    out << "summary" << tab << key << tab << value << '\n';
  };
  summaryLine("status", "ok");
  summaryLine("step", problem.params.step);
  summaryLine("solver", summary.solver);
  summaryLine("beta", fixed(summary.betaDefined ? summary.beta : problem.params.wns));
  summaryLine("wns_before", fixed(wnsBefore));
  summaryLine("wns_after", fixed(wnsAfter));
  summaryLine("tns_before", fixed(tnsBefore));
  summaryLine("tns_after", fixed(tnsAfter));
  summaryLine("hold_shortfall", fixed(holdShortfall));
  summaryLine("edits", std::to_string(rounding.edits));
  summaryLine("area_added", fixed(rounding.area, 4));
  summaryLine("objective", fixed(rounding.objective));
  summaryLine("failing_pins", std::to_string(reasons.reasons.size()));
  if (!reasons.explained) summaryLine("reasons", "not_explained");
  summaryLine("seconds", fixed(summary.seconds, 3));
  for (const auto& phase : summary.phases) {
    std::string key = "seconds_" + phase.first;
    for (char& c : key)
      if (c == ' ' || c == '-') c = '_';
    summaryLine(key, fixed(phase.second, 3));
  }

  // Write targets and choices
  for (std::size_t k = 0; k < problem.nodes.size(); ++k) {
    if (static_cast<int>(k) == problem.ref) continue;
    const Node& node = problem.nodes[k];
    const double x = target[k];
    out << "target" << tab << node.id << tab << fixed(x) << tab << fixed(std::min(node.ratioLo * x, node.ratioHi * x))
        << tab << fixed(std::max(node.ratioLo * x, node.ratioHi * x)) << '\n';
  }
  for (std::size_t k = 0; k < problem.nodes.size(); ++k) {
    const int option = rounding.choice[k];
    if (option < 0) continue;
    const Option& o = problem.options[option];
    out << "choice" << tab << problem.nodes[k].id << tab << o.id << tab << fixed(o.shiftSlow) << tab
        << fixed(o.shiftFast) << tab << o.command << '\n';
  }

  // Write pins and reasons
  for (std::size_t p = 0; p < problem.pins.size(); ++p) {
    const Pin& pin = problem.pins[p];
    out << "pin" << tab << pin.mode << tab << pin.pin << tab << pin.check << tab << fixed(pin.before) << tab
        << fixed(pinAfter[p]) << '\n';
  }
  // Reasons found without their certificates and notes are not written
  if (reasons.explained)
    for (const Reason& reason : reasons.reasons) {
      const Pin& pin = problem.pins[reason.pin];
      out << "reason" << tab << pin.mode << tab << pin.pin << tab << reason.kind << tab << reason.certificate << '\n';
    }
  for (const Certificate& certificate : reasons.certificates) {
    out << "certificate" << tab << certificate.id << tab << certificate.kind << tab << fixed(certificate.sum) << tab
        << certificate.detail << '\n';
    for (const Member& member : certificate.members) {
      const Term& term = problem.terms[member.term];
      out << "member" << tab << certificate.id << tab << term.id << tab << fixed(member.multiplier) << tab
          << fixed(term.slack) << tab << member.ratio << '\n';
    }
  }
  for (const std::string& point : reasons.promote) out << "promote" << tab << point << '\n';
  out.close();
  if (!out) throw std::runtime_error("cannot write " + temporary);
  commit(path, temporary);
}

void writeErrorSchedule(const std::string& path, const std::string& message, double seconds) {
  const std::string temporary = path + ".part";
  std::ofstream out(temporary);
  if (!out) return;
  std::string text = message;
  for (char& c : text)
    if (c == '\t' || c == '\n') c = ' ';
  out << "format\tnsukka-skew-schedule\t1\n";
  out << "summary\tstatus\terror\n";
  out << "summary\tmessage\t" << text << '\n';
  out << "summary\tseconds\t" << fixed(seconds, 3) << '\n';
  out.close();
  if (out) std::rename(temporary.c_str(), path.c_str());
}

}  // namespace skew
