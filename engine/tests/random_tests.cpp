// Random graphs against the GLOP oracle

#include <cmath>
#include <cstdio>
#include <iostream>
#include <string>
#include <vector>

#include "harness/evaluate.hpp"
#include "harness/generate.hpp"
#include "harness/oracle.hpp"
#include "harness/session.hpp"

using namespace skewtest;

namespace {

std::string fixed(double value) {
    char buffer[64];
    std::snprintf(buffer, sizeof buffer, "%.6f", value);
    return buffer;
}

RandomSpec specFor(const std::string& kind, unsigned seed) {
    RandomSpec spec;
    spec.seed = seed;
    if (kind == "unit") {
        spec.unitFactors = true;
        spec.nodes = 3 + seed % 6;
        spec.terms = 10 + (seed * 7) % 31;
    } else if (kind == "derated") {
        bool medium = seed % 3 == 0;
        spec.nodes = medium ? 20 + seed % 21 : 3 + seed % 6;
        spec.terms = medium ? 100 + (seed * 13) % 101 : 10 + (seed * 7) % 31;
    } else if (kind == "schedule") {
        spec.step = "schedule";
        spec.holdRoom = true;
        spec.nodes = 4 + seed % 8;
        spec.terms = 20 + (seed * 7) % 41;
    } else if (kind == "trimhold") {
        spec.failingHolds = true;
        spec.nodes = 4 + seed % 8;
        spec.terms = 20 + (seed * 7) % 41;
    } else if (kind == "large") {
        spec.unitFactors = seed % 2 == 0;
        spec.nodes = 100;
        spec.terms = 300;
    }
    return spec;
}

struct RunScore {
    bool parsed = false;
    double objective = 0.0;
    double tolerance = 0.0;
    double beta = 0.0;
};

// Check one engine run of one instance against the oracle figures
RunScore checkRun(const Session& session, const std::string& name, const Instance& instance,
                  const OracleResult& total, const OracleResult& worst, const std::vector<std::string>& extra,
                  Check& check) {
    RunScore score;
    CaseRun run = session.run(name, instance.graph, instance.menu, check, extra);
    if (!check.expect(run.run.exitCode == 0 && run.schedule.has_value(), "engine exits 0 with a schedule",
                      run.run.standardError.substr(0, 200)))
        return score;
    score.parsed = true;
    Evaluation evaluation = checkSchedule(instance.graph, instance.menu, *run.schedule, check);

    check.section("oracle");
    if (check.expect(total.optimal, "oracle solved the total-slack problem", total.status) && evaluation.complete) {
        double tolerance = evaluation.targetObjectiveTolerance + 1e-6 * (1.0 + std::fabs(total.objective));
        check.near(evaluation.targetObjective, total.objective, tolerance,
                   "targets reach the optimum of the sum of t_p less shift cost");
        score.objective = evaluation.targetObjective;
        score.tolerance = tolerance;
    } else {
        check.expect(false, "targets scored against the oracle");
    }
    double beta = summaryNumber(*run.schedule, "beta", check);
    if (check.expect(worst.optimal, "oracle solved the worst-slack problem", worst.status)) {
        if (worst.objective < 0.0)
            check.near(beta, worst.objective, 1e-4, "summary beta is the worst-slack optimum");
        else
            check.expect(beta >= -1e-4 && beta <= worst.objective + 1e-4, "summary beta within [0, optimum]",
                         fixed(beta) + " vs " + fixed(worst.objective));
    }
    score.beta = beta;
    return score;
}

}  // namespace

int main(int argc, char** argv) {
    std::vector<std::string> rest;
    Session session = Session::fromArguments(argc, argv, rest);
    std::string kind = "unit";
    unsigned first = 1, last = 1;
    bool expectRejection = false;
    for (size_t i = 0; i < rest.size(); ++i) {
        if (rest[i] == "--kind" && i + 1 < rest.size()) kind = rest[++i];
        else if (rest[i] == "--seeds" && i + 1 < rest.size()) {
            std::sscanf(rest[++i].c_str(), "%u-%u", &first, &last);
        } else if (rest[i] == "--expect-rejection") expectRejection = true;
        else {
            std::cerr << "unknown argument " << rest[i] << std::endl;
            return 2;
        }
    }

    int passed = 0, failed = 0, parsedRuns = 0;
    for (unsigned seed = first; seed <= last; ++seed) {
        RandomSpec spec = specFor(kind, seed);
        Instance instance = randomInstance(spec);
        std::string name = "random_" + kind + "_" + std::to_string(seed);
        Check check(name + " (" + std::to_string(spec.nodes) + " nodes, " + std::to_string(instance.graph.terms.size()) +
                    " terms, " + std::to_string(instance.menu.options.size()) + " options, " +
                    (spec.unitFactors ? "unit factors" : "derated") + ", " + spec.step + " step)");
        OracleResult total = solveTotalSlack(instance.graph);
        OracleResult worst = solveWorstSlack(instance.graph);
        check.note("oracle total slack " + fixed(total.objective) + " (" + total.status + "), beta " +
                   fixed(worst.objective) + " (" + worst.status + ")");

        if (spec.unitFactors) {
            // Run both solvers, each against the oracle, then against each other
            check.section("solver lp");
            RunScore lp = checkRun(session, name + "_lp", instance, total, worst, {"--solver", "lp"}, check);
            check.section("solver flow");
            RunScore flow = checkRun(session, name + "_flow", instance, total, worst, {"--solver", "flow"}, check);
            parsedRuns += lp.parsed + flow.parsed;
            check.section("lp and flow agree");
            if (check.expect(lp.parsed && flow.parsed, "both solvers gave a schedule")) {
                check.near(flow.objective, lp.objective, lp.tolerance + flow.tolerance,
                           "flow and lp targets score alike");
                check.near(flow.beta, lp.beta, 2e-4, "flow and lp beta alike");
            }
        } else {
            RunScore run = checkRun(session, name, instance, total, worst, {}, check);
            parsedRuns += run.parsed;
        }
        if (check.finish() == 0)
            ++passed;
        else
            ++failed;
    }

    std::cout << "instances: " << passed << " passed, " << failed << " failed" << std::endl;
    if (expectRejection) {
        // A self-test passes only when a parsed schedule was rejected
        bool rejected = failed > 0 && parsedRuns > 0;
        std::cout << (rejected ? "stand-in engine rejected as expected" : "stand-in engine NOT rejected") << std::endl;
        return rejected ? 0 : 1;
    }
    return failed == 0 ? 0 : 1;
}
