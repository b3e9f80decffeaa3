// Hold guard of the graph

#include <filesystem>
#include <fstream>
#include <functional>
#include <iostream>
#include <iterator>
#include <map>
#include <regex>
#include <string>
#include <vector>

#include "harness/evaluate.hpp"
#include "harness/session.hpp"

using namespace skewtest;

namespace {

namespace fs = std::filesystem;

using Lines = std::vector<std::string>;

const std::string guardLine = "param\thold_guard\t0.0650";

Lines readLines(const std::string& path) {
    std::ifstream stream(path);
    Lines lines;
    std::string line;
    while (std::getline(stream, line)) lines.push_back(line);
    return lines;
}

void writeLines(const Lines& lines, const std::string& path) {
    std::ofstream stream(path);
    for (const auto& line : lines) stream << line << '\n';
}

std::string slurp(const std::string& path) {
    std::ifstream stream(path);
    return std::string((std::istreambuf_iterator<char>(stream)), std::istreambuf_iterator<char>());
}

// Replace the one line that equals old, or fail loudly
void replaceLine(Lines& lines, const std::string& old, const std::string& replacement) {
    for (auto& line : lines)
        if (line == old) {
            line = replacement;
            return;
        }
    throw std::runtime_error("no line '" + old + "'");
}

void removeLine(Lines& lines, const std::string& old) {
    for (auto it = lines.begin(); it != lines.end(); ++it)
        if (*it == old) {
            lines.erase(it);
            return;
        }
    throw std::runtime_error("no line '" + old + "'");
}

// Schedule records without the run times
Lines scheduleRecords(const std::string& path) {
    Lines kept;
    for (const auto& line : readLines(path))
        if (line.rfind("summary\tseconds", 0) != 0 && line.rfind("summary\truntime", 0) != 0) kept.push_back(line);
    return kept;
}

struct Example {
    std::string graph;
    std::string menu;
};

// Hold guard figures that the log gives
std::vector<double> loggedGuards(const std::string& log) {
    static const std::regex pattern(
        R"(passing hold terms carry (\S+) ns less slack than the timer gives \(hold_guard\))");
    std::vector<double> found;
    for (std::sregex_iterator it(log.begin(), log.end(), pattern), end; it != end; ++it) {
        try {
            found.push_back(std::stod((*it)[1].str()));
        } catch (const std::exception&) {
            found.push_back(-1.0);
        }
    }
    return found;
}

struct Edited {
    CaseRun run;
    std::string graphPath;
    std::string log;
    bool applied = false;
};

// Write the example with one edit to the graph and run the engine on it
Edited runEdited(const Session& session, const Example& example, const std::string& name,
                 const std::function<void(Lines&)>& edit, Check& check) {
    Edited result;
    std::string directory = session.prepare(name);
    result.graphPath = directory + "/graph.tsv";
    std::string menuPath = directory + "/menu.tsv";
    Lines graph = readLines(example.graph);
    if (!check.expect(!graph.empty() && fs::exists(example.menu), "example pair readable",
                      example.graph + ", " + example.menu))
        return result;
    try {
        edit(graph);
    } catch (const std::exception& error) {
        check.expect(false, "graph edit applies", error.what());
        return result;
    }
    result.applied = true;
    writeLines(graph, result.graphPath);
    fs::copy_file(example.menu, menuPath, fs::copy_options::overwrite_existing);
    std::string logPath = directory + "/engine.log";
    result.run = session.runFiles(name, result.graphPath, menuPath, check, {"--log", logPath});
    result.log = slurp(logPath);
    return result;
}

// The example as written: accepted, the guard logged once with its figure
int guardLogged(const Session& session, const Example& example) {
    Check check("hold_guard_logged");
    Edited edited = runEdited(session, example, "hold_guard_logged", [](Lines&) {}, check);
    if (!edited.applied) return check.finish();
    if (!check.expect(edited.run.run.exitCode == 0 && edited.run.schedule.has_value(),
                      "engine exits 0 with a schedule", edited.run.run.standardError.substr(0, 200)))
        return check.finish();
    Graph graph = readGraph(edited.graphPath);
    checkSchedule(graph, readMenu(example.menu), *edited.run.schedule, check);
    check.section("hold guard");
    std::vector<double> guards = loggedGuards(edited.log);
    if (check.expect(guards.size() == 1, "log gives the hold guard once", std::to_string(guards.size()) + " lines"))
        check.near(guards.front(), 0.065, 1e-4, "logged hold guard");
    return check.finish();
}

// An edited graph that must give the example's schedule, and log the guard only when it is above zero
int sameSchedule(const Session& session, const Example& example, const std::string& name,
                 const std::function<void(Lines&)>& edit, double guard) {
    Check check(name);
    check.section("example as written");
    Edited reference = runEdited(session, example, name + "_reference", [](Lines&) {}, check);
    check.section("edited graph");
    Edited edited = runEdited(session, example, name, edit, check);
    if (!reference.applied || !edited.applied) return check.finish();
    if (!check.expect(reference.run.run.exitCode == 0 && edited.run.run.exitCode == 0 &&
                          reference.run.schedule.has_value() && edited.run.schedule.has_value(),
                      "both runs exit 0 with a schedule", edited.run.run.standardError.substr(0, 200)))
        return check.finish();
    checkSchedule(readGraph(edited.graphPath), readMenu(example.menu), *edited.run.schedule, check);
    check.section("case figures");
    Lines first = scheduleRecords(reference.run.schedulePath), second = scheduleRecords(edited.run.schedulePath);
    size_t differ = 0;
    for (size_t i = 0; i < std::max(first.size(), second.size()); ++i)
        if (i >= first.size() || i >= second.size() || first[i] != second[i]) {
            if (differ++ < 3)
                check.note("line " + std::to_string(i + 1) + ": '" + (i < first.size() ? first[i] : "") + "' vs '" +
                           (i < second.size() ? second[i] : "") + "'");
        }
    check.expect(differ == 0 && !first.empty(), "schedule equals the example's apart from the run time",
                 std::to_string(differ) + " lines differ");
    std::vector<double> guards = loggedGuards(edited.log);
    if (guard > 0.0) {
        if (check.expect(guards.size() == 1, "log gives the hold guard once", std::to_string(guards.size()) + " lines"))
            check.near(guards.front(), guard, 1e-4, "logged hold guard");
    } else
        check.expect(guards.empty() && !edited.log.empty(), "log has no hold guard line",
                     edited.log.empty() ? "no log" : std::to_string(guards.size()) + " lines");
    return check.finish();
}

// An edited graph that the engine must refuse, naming the parameter
int rejected(const Session& session, const Example& example, const std::string& name,
             const std::function<void(Lines&)>& edit, const std::string& named) {
    Check check(name);
    check.section("example as written");
    Edited reference = runEdited(session, example, name + "_reference", [](Lines&) {}, check);
    check.expect(reference.run.run.exitCode == 0 && reference.run.schedule.has_value(), "unedited graph accepted",
                 reference.run.run.standardError.substr(0, 200));
    check.section("edited graph");
    Edited edited = runEdited(session, example, name, edit, check);
    if (!edited.applied || edited.run.run.command.empty()) return check.finish();
    const RunResult& run = edited.run.run;
    check.expect(!run.timedOut && !run.signaled, "engine ended by itself");
    check.expect(run.exitCode == 1, "exit code 1 for a rejected input", std::to_string(run.exitCode));
    check.expect(run.standardError.find(named) != std::string::npos, "message names " + named,
                 run.standardError.substr(0, 200));
    check.expect(!edited.run.scheduleWritten, "no schedule written");
    return check.finish();
}

void setGuard(Lines& graph, const std::string& value) { replaceLine(graph, guardLine, "param\thold_guard\t" + value); }

void toSchedule(Lines& graph) { replaceLine(graph, "param\tstep\ttrim", "param\tstep\tschedule"); }

}  // namespace

int main(int argc, char** argv) {
    std::vector<std::string> rest;
    Session session = Session::fromArguments(argc, argv, rest);
    std::string cases;
    for (size_t i = 0; i + 1 < rest.size(); ++i)
        if (rest[i] == "--cases") {
            cases = rest[i + 1];
            rest.erase(rest.begin() + i, rest.begin() + i + 2);
            break;
        }
    Example example{cases + "/trim_hold_guard.graph.tsv", cases + "/trim_hold_guard.menu.tsv"};

    const std::map<std::string, std::function<int()>> all = {
        {"hold_guard_logged", [&] { return guardLogged(session, example); }},
        {"hold_guard_absent",
         [&] {
             return sameSchedule(session, example, "hold_guard_absent",
                                 [](Lines& graph) { removeLine(graph, guardLine); }, 0.0);
         }},
        {"hold_guard_zero",
         [&] { return sameSchedule(session, example, "hold_guard_zero", [](Lines& graph) { setGuard(graph, "0.0000"); }, 0.0); }},
        {"hold_guard_other_value",
         [&] {
             return sameSchedule(session, example, "hold_guard_other_value",
                                 [](Lines& graph) { setGuard(graph, "0.2500"); }, 0.25);
         }},
        {"hold_guard_schedule_zero",
         [&] {
             Check check("hold_guard_schedule_zero");
             Edited edited = runEdited(session, example, "hold_guard_schedule_zero",
                                       [](Lines& graph) {
                                           toSchedule(graph);
                                           setGuard(graph, "0.0000");
                                       },
                                       check);
             check.expect(edited.run.run.exitCode == 0 && edited.run.schedule.has_value(),
                          "a zero guard at the schedule step is accepted", edited.run.run.standardError.substr(0, 200));
             check.expect(loggedGuards(edited.log).empty(), "log has no hold guard line");
             return check.finish();
         }},
        {"reject_hold_guard_schedule",
         [&] { return rejected(session, example, "reject_hold_guard_schedule", toSchedule, "hold_guard"); }},
        {"reject_hold_guard_negative",
         [&] {
             return rejected(session, example, "reject_hold_guard_negative",
                             [](Lines& graph) { setGuard(graph, "-0.0100"); }, "hold_guard");
         }},
        {"reject_hold_guard_nan",
         [&] {
             return rejected(session, example, "reject_hold_guard_nan", [](Lines& graph) { setGuard(graph, "nan"); },
                             "hold_guard");
         }},
        {"reject_hold_guard_inf",
         [&] {
             return rejected(session, example, "reject_hold_guard_inf", [](Lines& graph) { setGuard(graph, "inf"); },
                             "hold_guard");
         }},
        {"reject_hold_guard_word",
         [&] {
             return rejected(session, example, "reject_hold_guard_word", [](Lines& graph) { setGuard(graph, "guard"); },
                             "hold_guard");
         }},
        {"reject_hold_guard_repeated",
         [&] {
             return rejected(session, example, "reject_hold_guard_repeated",
                             [](Lines& graph) { graph.push_back(guardLine); }, "hold_guard");
         }},
        {"reject_param_unknown",
         [&] {
             return rejected(session, example, "reject_param_unknown",
                             [](Lines& graph) { replaceLine(graph, guardLine, "param\thold_margin\t0.0650"); },
                             "hold_margin");
         }},
    };
    if (rest.size() == 1 && rest[0] == "--list") {
        for (const auto& [name, run] : all) std::cout << name << std::endl;
        return 0;
    }
    if (rest.size() != 1 || !all.count(rest[0]) || cases.empty()) {
        std::cerr << "usage: engine_guard_cases --engine PATH --cases DIR [--work DIR] CASE | --list" << std::endl;
        return 2;
    }
    return all.at(rest[0])();
}
