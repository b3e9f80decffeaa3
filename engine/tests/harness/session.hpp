// Engine runs and case builders
#pragma once

#include <optional>
#include <string>
#include <vector>

#include "evaluate.hpp"
#include "formats.hpp"

namespace skewtest {

struct RunResult {
    int exitCode = -1;
    bool timedOut = false;
    bool signaled = false;
    std::string command;
    std::string standardError;
};

RunResult runProgram(const std::vector<std::string>& arguments, const std::string& directory, int timeoutSeconds);

struct CaseRun {
    RunResult run;
    std::string directory;
    std::string schedulePath;
    bool scheduleWritten = false;
    std::optional<Schedule> schedule;
};

// Settings shared by every test program
struct Session {
    std::string engine;
    std::string workRoot;
    int timeoutSeconds = 120;

    // Parse --engine and --work, leaving the rest in arguments
    static Session fromArguments(int argc, char** argv, std::vector<std::string>& rest);
    bool engineUsable(Check& check) const;
    std::string prepare(const std::string& name) const;

    // Write the inputs, run the engine, and parse the schedule strictly when the exit code is 0
    CaseRun run(const std::string& name, const Graph& graph, const Menu& menu, Check& check,
                const std::vector<std::string>& extra = {}) const;
    CaseRun runFiles(const std::string& name, const std::string& graphPath, const std::string& menuPath, Check& check,
                     const std::vector<std::string>& extra = {}) const;
};

// Builders for hand-written cases
Graph baseGraph(const std::string& step, bool derated);
void addNode(Graph& graph, const std::string& id, const std::string& kind, double lo, double hi, double ratioLo = 1.0,
             double ratioHi = 1.0, double latSlow = 1.0, bool dontTouch = false);
void addTerm(Graph& graph, const std::string& id, const std::string& check, const std::string& pin,
             const std::string& launchNode, const std::string& launchPoint, const std::string& captureNode,
             const std::string& capturePoint, double slack, double room = 0.0, const std::string& mode = "func");
void addOption(Menu& menu, const std::string& id, const std::string& node, const std::string& edit, double slow,
               double fast, int fanout = 2, double slew = 0.06);
void addDisturb(Menu& menu, const std::string& option, const std::string& node, double slow, double fast);

// Set wns to the worst setup-kind slack of the graph
void setBlockWns(Graph& graph);

}  // namespace skewtest
