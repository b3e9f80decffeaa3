// Skew scheduling engine

#include <chrono>
#include <cmath>
#include <fstream>
#include <iostream>
#include <map>
#include <set>
#include <string>

#include "log.h"
#include "steps.h"

namespace {

const char* kUsage =
    "usage: skew_engine --graph GRAPH --menu MENU --out SCHEDULE [--solver lp|flow] [--log FILE] [--threads N]\n"
    "                   [--no-edits] [--stop-on-promotion PROMOTED]\n";

int reject(const std::vector<std::string>& messages) {
  for (const std::string& message : messages) std::cerr << "skew_engine: " << message << '\n';
  std::cerr << "skew_engine: input rejected, no schedule written\n";
  return 1;
}

}  // namespace

int main(int argc, char** argv) {
  using namespace skew;
  const auto start = std::chrono::steady_clock::now();
  auto seconds = [&] { return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count(); };

  // Read the command line
  std::map<std::string, std::string> options{{"--solver", "lp"}, {"--threads", "1"}};
  bool noEdits = false;
  for (int i = 1; i < argc; ++i) {
    const std::string flag = argv[i];
    if (flag == "--help" || flag == "-h") {
      std::cout << kUsage;
      return 0;
    }
    if (flag == "--no-edits") {
      noEdits = true;
      continue;
    }
    if (flag != "--graph" && flag != "--menu" && flag != "--out" && flag != "--solver" && flag != "--log" &&
        flag != "--threads" && flag != "--stop-on-promotion")
      return reject({"unknown option '" + flag + "'\n" + kUsage});
    if (i + 1 >= argc) return reject({"option " + flag + " needs a value"});
    options[flag] = argv[++i];
  }
  for (const char* required : {"--graph", "--menu", "--out"})
    if (!options.count(required)) return reject({std::string("missing option ") + required + "\n" + kUsage});
  const std::string solver = options["--solver"];
  if (solver != "lp" && solver != "flow") return reject({"--solver must be lp or flow, found '" + solver + "'"});
  const std::string threadText = options["--threads"];
  int threads = 0;
  if (threadText.empty() || threadText.size() > 4 || threadText.find_first_not_of("0123456789") != std::string::npos ||
      (threads = std::stoi(threadText)) < 1 || threads > 256)
    return reject({"--threads must be a whole number from 1 to 256, found '" + threadText + "'"});

  Log log;
  if (options.count("--log") && !log.open(options["--log"]))
    return reject({"cannot open log file " + options["--log"]});

  // Read the registers that the caller has already promoted
  const bool stopOnPromotion = options.count("--stop-on-promotion") > 0;
  std::set<std::string> promoted;
  if (stopOnPromotion) {
    std::ifstream file(options["--stop-on-promotion"]);
    if (!file) return reject({"cannot read promoted registers from " + options["--stop-on-promotion"]});
    for (std::string line; std::getline(file, line);)
      if (!line.empty()) promoted.insert(line);
  }

  // Time each phase for the summary
  std::vector<std::pair<std::string, double>> phases;
  double phaseStart = 0.0;
  auto endPhase = [&](const std::string& name) {
    const double now = seconds();
    phases.push_back({name, now - phaseStart});
    log.line(name + " finished at " + fixed(now, 3) + " s");
    phaseStart = now;
  };

  bool accepted = false;
  try {
    // Read and check the input
    Problem problem;
    readGraph(options["--graph"], problem);
    readMenu(options["--menu"], problem);
    prepareProblem(problem, log);
    log.progress("read " + std::to_string(problem.nodes.size()) + " nodes, " + std::to_string(problem.terms.size()) +
                 " terms, " + std::to_string(problem.pins.size()) + " pins, " +
                 std::to_string(problem.options.size()) + " options (step " + problem.params.step +
                 (problem.unitFactors ? ", unit factors" : ", derated") + ")");
    if (problem.params.holdGuard > 0.0)
      log.progress("passing hold terms carry " + fixed(problem.params.holdGuard, 4) +
                   " ns less slack than the timer gives (hold_guard)");
    if (solver == "flow" && !problem.unitFactors)
      throw InputError({problem.graphPath + ": --solver flow needs every derate factor and every node ratio equal "
                        "to 1, use --solver lp"});
    checkFeasibility(problem, log);
    accepted = true;
    endPhase("read");

    // Solve for the worst and the total slack
    WorstSlack worst = worstSlack(problem, log);
    endPhase("worst slack");
    TotalSlack total = solver == "flow" ? totalSlackFlow(problem, log) : totalSlackLp(problem, log);
    log.progress("total slack (" + total.solver + ") objective " + fixed(total.objective) + ", hold shortfall " +
                 fixed(total.holdShortfall));
    if (problem.unitFactors && log.detailed()) {
      // The lp caps the total hold shortfall and the flow each pin's, so the
      // lp may only be better, and only when a hold pin has a shortfall
      TotalSlack other = solver == "flow" ? totalSlackLp(problem, log) : totalSlackFlow(problem, log);
      const TotalSlack& lp = solver == "flow" ? other : total;
      const TotalSlack& flow = solver == "flow" ? total : other;
      const double tolerance = 1e-4 + 1e-6 * static_cast<double>(problem.pins.size());
      log.line("total slack cross-check: lp " + fixed(lp.objective, 9) + ", flow " + fixed(flow.objective, 9) +
               ", least hold shortfall lp " + fixed(lp.leastShortfall, 9) + ", flow " + fixed(flow.leastShortfall, 9));
      const bool staged = lp.leastShortfall > 0.0 || flow.leastShortfall > 0.0;
      const bool agree = std::fabs(lp.leastShortfall - flow.leastShortfall) <= tolerance &&
                         lp.objective >= flow.objective - tolerance &&
                         (staged || lp.objective <= flow.objective + tolerance);
      if (!agree)
        throw InternalError("total slack: lp and flow disagree (objective " + fixed(lp.objective, 9) + " and " +
                            fixed(flow.objective, 9) + ", least hold shortfall " + fixed(lp.leastShortfall, 9) +
                            " and " + fixed(flow.leastShortfall, 9) + ")");
    }
    for (std::size_t k = 0; k < problem.nodes.size(); ++k)
      if (static_cast<int>(k) != problem.ref)
        log.line("target " + problem.nodes[k].id + " " + fixed(total.x[k]));

    // Round, explain and write
    // With --no-edits every node stays at zero, so the reasons describe the block as it was exported.
    endPhase("total slack");
    Rounding rounding = noEdits ? withoutEdits(problem, total.x, log) : quantize(problem, total.x, log);
    endPhase("rounding");
    // With --stop-on-promotion the caller promotes every new register and
    // solves again, discarding these reasons, so they end with the proofs
    // once a new register is certain. The look-ahead runs early only when
    // the proofs ask for known registers alone.
    std::vector<std::string> lookedAhead;
    bool aheadDone = false;
    double lookAheadSeconds = 0.0;
    auto fresh = [&](const std::vector<std::string>& points) {
      for (const std::string& point : points)
        if (!promoted.count(point)) return true;
      return false;
    };
    auto stop = [&](const Reasons& proved) {
      if (proved.promote.empty()) return false;
      if (fresh(proved.promote)) return true;
      const double start = seconds();
      lookedAhead = lookAheadPromotions(problem, rounding, total.x, proved, log, threads);
      aheadDone = true;
      lookAheadSeconds = seconds() - start;
      return fresh(lookedAhead);
    };
    Reasons reasons = deriveReasons(problem, rounding, total.x, log, threads,
                                    stopOnPromotion ? std::function<bool(const Reasons&)>(stop) : nullptr);
    endPhase("reasons");
    phases.back().second -= lookAheadSeconds;
    phaseStart -= lookAheadSeconds;
    if (!reasons.promote.empty()) {
      const std::size_t asked = reasons.promote.size();
      reasons.promote =
          aheadDone ? lookedAhead : lookAheadPromotions(problem, rounding, total.x, reasons, log, threads);
      log.progress("promotion: " + std::to_string(asked) + " registers asked for, " +
                   std::to_string(reasons.promote.size() - asked) + " more found by look-ahead");
    }
    endPhase("look-ahead");
    if (!reasons.explained)
      log.progress(std::to_string(reasons.reasons.size()) + " failing pins not explained: " +
                   std::to_string(reasons.promote.size()) + " registers to promote, and the graph is solved again");
    Summary summary;
    summary.phases = phases;
    summary.beta = worst.beta;
    summary.betaDefined = worst.defined;
    summary.solver = total.solver;
    summary.seconds = seconds();
    writeSchedule(options["--out"], problem, summary, total.x, rounding, reasons);
    log.progress("wrote " + options["--out"] + " in " + fixed(seconds(), 3) + " s");
    return 0;
  } catch (const InputError& error) {
    log.line("input rejected");
    for (const std::string& message : error.messages()) log.line(message);
    return reject(error.messages());
  } catch (const std::exception& error) {
    std::cerr << "skew_engine: internal error: " << error.what() << '\n';
    log.line(std::string("internal error: ") + error.what());
    if (accepted) writeErrorSchedule(options["--out"], error.what(), seconds());
    return 2;
  }
}
