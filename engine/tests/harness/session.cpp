// Engine runs and case builders

#include "session.hpp"

#include <fcntl.h>
#include <signal.h>
#include <sys/stat.h>
#include <sys/wait.h>
#include <unistd.h>

#include <chrono>
#include <cstring>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <sstream>
#include <thread>

namespace skewtest {

namespace fs = std::filesystem;

RunResult runProgram(const std::vector<std::string>& arguments, const std::string& directory, int timeoutSeconds) {
    RunResult result;
    for (const auto& argument : arguments) result.command += (result.command.empty() ? "" : " ") + argument;
    const std::string errorPath = directory + "/engine.stderr";
    const std::string outputPath = directory + "/engine.stdout";

    pid_t child = fork();
    if (child < 0) {
        result.standardError = "fork failed";
        return result;
    }
    if (child == 0) {
        int error = open(errorPath.c_str(), O_WRONLY | O_CREAT | O_TRUNC, 0644);
        int output = open(outputPath.c_str(), O_WRONLY | O_CREAT | O_TRUNC, 0644);
        int input = open("/dev/null", O_RDONLY);
        if (error < 0 || output < 0 || input < 0) _exit(127);
        dup2(input, 0);
        dup2(output, 1);
        dup2(error, 2);
        if (chdir(directory.c_str()) != 0) _exit(127);
        std::vector<char*> argv;
        for (const auto& argument : arguments) argv.push_back(const_cast<char*>(argument.c_str()));
        argv.push_back(nullptr);
        execv(argv[0], argv.data());
        std::fprintf(stderr, "cannot execute %s: %s\n", argv[0], std::strerror(errno));
        _exit(127);
    }

    // Poll until exit or time-out, then end only this child
    auto deadline = std::chrono::steady_clock::now() + std::chrono::seconds(timeoutSeconds);
    int status = 0;
    while (true) {
        pid_t done = waitpid(child, &status, WNOHANG);
        if (done == child) break;
        if (std::chrono::steady_clock::now() > deadline) {
            kill(child, SIGKILL);
            waitpid(child, &status, 0);
            result.timedOut = true;
            break;
        }
        std::this_thread::sleep_for(std::chrono::milliseconds(5));
    }
    if (!result.timedOut) {
        if (WIFEXITED(status)) result.exitCode = WEXITSTATUS(status);
        if (WIFSIGNALED(status)) result.signaled = true;
    }
    std::ifstream error(errorPath);
    std::stringstream text;
    text << error.rdbuf();
    result.standardError = text.str();
    return result;
}

Session Session::fromArguments(int argc, char** argv, std::vector<std::string>& rest) {
    Session session;
    session.workRoot = fs::current_path().string();
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        if (argument == "--engine" && i + 1 < argc)
            session.engine = fs::absolute(argv[++i]).string();
        else if (argument == "--work" && i + 1 < argc)
            session.workRoot = argv[++i];
        else
            rest.push_back(argument);
    }
    return session;
}

bool Session::engineUsable(Check& check) const {
    bool usable = !engine.empty() && access(engine.c_str(), X_OK) == 0;
    return check.expect(usable, "engine executable present", engine.empty() ? "no --engine given" : engine);
}

std::string Session::prepare(const std::string& name) const {
    fs::path directory = fs::path(workRoot) / name;
    std::error_code ignored;
    fs::remove_all(directory, ignored);
    fs::create_directories(directory);
    return directory.string();
}

CaseRun Session::run(const std::string& name, const Graph& graph, const Menu& menu, Check& check,
                     const std::vector<std::string>& extra) const {
    std::string directory = prepare(name);
    writeGraph(graph, directory + "/graph.tsv");
    writeMenu(menu, directory + "/menu.tsv");
    return runFiles(name, directory + "/graph.tsv", directory + "/menu.tsv", check, extra);
}

CaseRun Session::runFiles(const std::string& name, const std::string& graphPath, const std::string& menuPath,
                          Check& check, const std::vector<std::string>& extra) const {
    CaseRun caseRun;
    caseRun.directory = (fs::path(workRoot) / name).string();
    fs::create_directories(caseRun.directory);
    caseRun.schedulePath = caseRun.directory + "/schedule.tsv";
    std::error_code ignored;
    fs::remove(caseRun.schedulePath, ignored);
    if (!engineUsable(check)) return caseRun;

    std::vector<std::string> arguments = {engine, "--graph", graphPath, "--menu", menuPath, "--out",
                                          caseRun.schedulePath};
    arguments.insert(arguments.end(), extra.begin(), extra.end());
    caseRun.run = runProgram(arguments, caseRun.directory, timeoutSeconds);
    std::cout << "   run   " << caseRun.run.command << " -> "
              << (caseRun.run.timedOut   ? std::string("time-out")
                  : caseRun.run.signaled ? std::string("killed by signal")
                                         : "exit " + std::to_string(caseRun.run.exitCode))
              << std::endl;
    if (!caseRun.run.standardError.empty()) {
        std::string first = caseRun.run.standardError.substr(0, caseRun.run.standardError.find('\n'));
        std::cout << "   stderr " << first << std::endl;
    }
    caseRun.scheduleWritten = fs::exists(caseRun.schedulePath);
    if (caseRun.run.exitCode == 0 && caseRun.scheduleWritten) {
        try {
            caseRun.schedule = readSchedule(caseRun.schedulePath);
            check.expect(true, "schedule parses strictly");
        } catch (const FormatError& error) {
            check.expect(false, "schedule parses strictly", error.what());
        }
    }
    return caseRun;
}

Graph baseGraph(const std::string& step, bool derated) {
    Graph graph;
    graph.setParam("step", step);
    graph.setParam("setup_capture_derate", derated ? 0.95 : 1.0);
    graph.setParam("setup_launch_derate", derated ? 1.05 : 1.0);
    graph.setParam("hold_launch_derate", derated ? 0.95 : 1.0);
    graph.setParam("hold_capture_derate", derated ? 1.05 : 1.0);
    graph.setParam("wns", 0.0);
    graph.setParam("latency_max", 3.0);
    graph.setParam("spread_max", 2.0);
    graph.setParam("window", 0.5);
    graph.setParam("setup_guard", 0.0);
    graph.setParam("shift_cost", 0.001);
    graph.setParam("edit_cost", 0.0001);
    graph.setParam("hold_weight", 10.0);
    addNode(graph, "R", "ref", 0.0, 0.0, 1.0, 1.0, 1.0);
    return graph;
}

void addNode(Graph& graph, const std::string& id, const std::string& kind, double lo, double hi, double ratioLo,
             double ratioHi, double latSlow, bool dontTouch) {
    Node node;
    node.id = id;
    node.kind = kind;
    node.name = id == "R" ? "reference" : "u_" + id;
    node.latSlow = latSlow;
    node.latFast = 0.5 * latSlow;
    node.lo = lo;
    node.hi = hi;
    node.ratioLo = ratioLo;
    node.ratioHi = ratioHi;
    node.dontTouch = dontTouch;
    node.signature = "root/mux";
    graph.nodes.push_back(node);
}

void addTerm(Graph& graph, const std::string& id, const std::string& check, const std::string& pin,
             const std::string& launchNode, const std::string& launchPoint, const std::string& captureNode,
             const std::string& capturePoint, double slack, double room, const std::string& mode) {
    Term term;
    term.id = id;
    term.check = check;
    term.mode = mode;
    term.pin = pin;
    term.launchNode = launchNode;
    term.launchPoint = launchPoint;
    term.captureNode = captureNode;
    term.capturePoint = capturePoint;
    term.slack = slack;
    term.room = room;
    graph.terms.push_back(term);
}

void addOption(Menu& menu, const std::string& id, const std::string& node, const std::string& edit, double slow,
               double fast, int fanout, double slew) {
    Option option;
    option.id = id;
    option.node = node;
    option.edit = edit;
    option.shiftSlow = slow;
    option.shiftFast = fast;
    option.fanout = fanout;
    option.slewTyp = slew;
    option.area = edit == "remove" ? -7.26 : 7.26;
    option.command = edit + " " + node + " " + id;
    menu.options.push_back(option);
}

void addDisturb(Menu& menu, const std::string& option, const std::string& node, double slow, double fast) {
    menu.disturbs.push_back({option, node, slow, fast});
}

void setBlockWns(Graph& graph) {
    double worst = 1e9;
    for (const auto& term : graph.terms)
        if (term.isSetupKind()) worst = std::min(worst, term.slack);
    graph.setParam("wns", worst);
}

}  // namespace skewtest
