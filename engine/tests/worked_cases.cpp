// Worked cases of the engine

#include <cmath>
#include <cstdio>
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
#include "worked_inputs.hpp"

using namespace skewtest;

namespace {

std::string fixed(double value) {
    char buffer[64];
    std::snprintf(buffer, sizeof buffer, "%.6f", value);
    return buffer;
}

bool parsedAny = false;

struct Outcome {
    std::optional<Schedule> schedule;
    Evaluation evaluation;
    bool ok = false;
};

// Run a case and apply every generic check before the case's own
Outcome runCase(const Session& session, const std::string& name, const Graph& graph, const Menu& menu, Check& check,
                const std::vector<std::string>& extra = {}) {
    Outcome outcome;
    CaseRun run = session.run(name, graph, menu, check, extra);
    if (!check.expect(run.run.exitCode == 0 && run.schedule.has_value(), "engine exits 0 with a schedule",
                      run.run.standardError.substr(0, 200)))
        return outcome;
    parsedAny = true;
    outcome.schedule = run.schedule;
    outcome.evaluation = checkSchedule(graph, menu, *outcome.schedule, check);
    outcome.ok = true;
    check.section("case figures");
    return outcome;
}

double targetOf(const Outcome& outcome, const std::string& node) {
    auto found = outcome.evaluation.target.find(node);
    return found == outcome.evaluation.target.end() ? std::nan("") : found->second;
}

std::string choiceOf(const Outcome& outcome, const std::string& node) {
    auto found = outcome.evaluation.choiceByNode.find(node);
    return found == outcome.evaluation.choiceByNode.end() ? "none" : found->second->optionId;
}

double afterOf(const Outcome& outcome, const std::string& pin, const std::string& checkKind,
               const std::string& mode = "func") {
    auto found = outcome.evaluation.afterByKey.find(pinKey(mode, pin, checkKind));
    return found == outcome.evaluation.afterByKey.end() ? std::nan("") : found->second;
}

// Slack after as the engine printed it in the pin record
double printedOf(const Outcome& outcome, const std::string& pin, const std::string& checkKind,
                 const std::string& mode = "func") {
    auto found = outcome.evaluation.pinByKey.find(pinKey(mode, pin, checkKind));
    return found == outcome.evaluation.pinByKey.end() ? std::nan("") : found->second->slackAfter.value;
}

const ReasonRecord* reasonOf(const Outcome& outcome, const std::string& pin, const std::string& mode = "func") {
    auto found = outcome.evaluation.reasonsByPin.find(mode + " " + pin);
    if (found == outcome.evaluation.reasonsByPin.end() || found->second.empty()) return nullptr;
    return found->second.front();
}

// Certificate sum per unit multiplier of the pin's own term
double normalizedSum(const Outcome& outcome, const Graph& graph, const ReasonRecord& reason) {
    const CertificateRecord* certificate = outcome.schedule->findCertificate(reason.certificateId);
    if (!certificate) return std::nan("");
    double own = 0.0;
    for (const auto& member : outcome.schedule->members) {
        if (member.certificateId != certificate->id) continue;
        const Term* term = graph.findTerm(member.termId);
        if (term && term->pin == reason.pin && term->mode == reason.mode) own = std::max(own, member.multiplier.value);
    }
    return own > 0.0 ? certificate->sum.value / own : std::nan("");
}

const MemberRecord* memberOf(const Outcome& outcome, const std::string& certificateId, const std::string& termId) {
    for (const auto& member : outcome.schedule->members)
        if (member.certificateId == certificateId && member.termId == termId) return &member;
    return nullptr;
}

bool hasPromote(const Outcome& outcome, const std::string& point) {
    for (const auto& promote : outcome.schedule->promotes)
        if (promote == point) return true;
    return false;
}

// Expect a proven reason of the given kind, or a promote record with the certificate withheld
void expectReasonOrPromote(const Outcome& outcome, const std::string& pin, const std::string& kind,
                           const std::string& point, Check& check) {
    const ReasonRecord* reason = reasonOf(outcome, pin);
    if (hasPromote(outcome, point) && (!reason || reason->certificateId.empty())) {
        check.expect(true, point + " promoted out of R, certificate of " + pin + " withheld this round");
        return;
    }
    if (check.expect(reason != nullptr, pin + " has a reason"))
        check.expect(reason->kind == kind && !reason->certificateId.empty(),
                     "reason of " + pin + " is " + kind + " with a certificate", reason->kind);
}

// Multiplier of the pin's own term in a certificate, by which hand figures per unit are scaled
double ownMultiplier(const Outcome& outcome, const Graph& graph, const ReasonRecord& reason) {
    double own = 0.0;
    for (const auto& member : outcome.schedule->members) {
        if (member.certificateId != reason.certificateId) continue;
        const Term* term = graph.findTerm(member.termId);
        if (term && term->pin == reason.pin && term->mode == reason.mode) own = std::max(own, member.multiplier.value);
    }
    return own > 0.0 ? own : std::nan("");
}

// Reason of a pin, required to cite a certificate of the given kind
const CertificateRecord* provenBy(const Outcome& outcome, const std::string& pin, const std::string& kind,
                                  Check& check) {
    const ReasonRecord* reason = reasonOf(outcome, pin);
    if (!check.expect(reason != nullptr, pin + " has a reason")) return nullptr;
    if (!check.expect(reason->kind == kind && !reason->certificateId.empty(),
                      "reason of " + pin + " is " + kind + " with a certificate",
                      reason->kind + " " + reason->certificateId))
        return nullptr;
    return outcome.schedule->findCertificate(reason->certificateId);
}

std::string promoteList(const Outcome& outcome) {
    std::string text;
    for (const auto& point : outcome.schedule->promotes) text += (text.empty() ? "" : ",") + point;
    return text.empty() ? "none" : text;
}

int prerepairHoldRoom(const Session& session) {
    Check check("prerepair_hold_room");
    Inputs in = prerepairHoldRoomInputs();
    Outcome outcome = runCase(session, "prerepair_hold_room", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "m"), 0.152381, 5e-4, "SRAM target stops at the hold padding room");
        check.expect(targetOf(outcome, "m") > 0.0, "no SRAM advance is demanded");
        check.expect(choiceOf(outcome, "m") == "o_150", "rounded to the 0.15 ns cell", choiceOf(outcome, "m"));
        check.near(afterOf(outcome, "dcache_data0/A_DIN[3]", "hold"), -0.2556, 1e-4, "hold pin after");
        check.near(afterOf(outcome, "dcache_data0/A_ADDR[2]", "setup"), -0.0575, 1e-4, "address pin after");
    }
    return check.finish();
}

int metHoldSmallMargin(const Session& session) {
    Check check("met_hold_small_margin");
    Inputs in = metHoldSmallMarginInputs();
    Outcome outcome = runCase(session, "met_hold_small_margin", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "grp"), 0.004762, 2e-4, "group target at the 3 ps hold limit");
        check.expect(choiceOf(outcome, "grp") == "o_4", "rounded to the 4 ps option", choiceOf(outcome, "grp"));
        check.expect(afterOf(outcome, "ex_q_reg[0]/D", "hold") >= 0.0, "3 ps hold stays met");
        check.expect(afterOf(outcome, "mem_q_reg[0]/D", "hold") >= 0.0, "4 ps hold stays met");
        const ReasonRecord* reason = reasonOf(outcome, "ex_q_reg[1]/D");
        if (check.expect(reason != nullptr, "failing setup pin has a reason") &&
            check.expect(reason->kind == "cycle", "reason is a setup-hold cycle", reason->kind)) {
            check.near(normalizedSum(outcome, in.graph, *reason), -0.044571, 2e-4, "certificate sum per unit of s_in");
            const MemberRecord* hold = memberOf(outcome, reason->certificateId, "h_in");
            if (check.expect(hold && hold->ratio, "certificate prints the hold member's ratio"))
                check.near(hold->ratio->value, 0.50, 1e-4, "ratio is the most favourable, RATIO_LO");
        }
    }
    return check.finish();
}

int gateSinksAsEndpoints(const Session& session) {
    Check check("gate_sinks_as_endpoints");
    Inputs in = gateSinksAsEndpointsInputs();
    Outcome outcome = runCase(session, "gate_sinks_as_endpoints", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "g"), -0.047619, 5e-4, "gate target advances to clear its 64 sinks");
        check.expect(choiceOf(outcome, "g") == "o_m50", "rounded to the -0.05 ns resize", choiceOf(outcome, "g"));
        check.near(outcome.evaluation.tnsAfter, -0.9475, 2e-4, "TNS after");
        check.near(afterOf(outcome, "icg_ex/GATE", "gating_setup"), -0.4475, 1e-4, "gating pin after");
        check.expect(afterOf(outcome, "dst_reg[63]/D", "setup") >= 0.0, "sinks pass");
    }
    return check.finish();
}

int groupLendsSlack(const Session& session, const std::string& solver) {
    Check check("group_lends_slack_" + solver);
    Inputs in = groupLendsSlackInputs();
    Outcome outcome = runCase(session, "group_lends_slack_" + solver, in.graph, in.menu, check, {"--solver", solver});
    if (outcome.ok) {
        check.near(targetOf(outcome, "grp"), 0.30, 1e-3, "group target lends the outgoing slack");
        check.expect(choiceOf(outcome, "grp") == "o_300", "rounded to 0.30 ns", choiceOf(outcome, "grp"));
        check.near(outcome.evaluation.tnsAfter, -0.25, 1e-4, "TNS after");

        // The loop through ctl_reg enters and leaves R at one register: -0.30 + 0.05
        const ReasonRecord* reason = reasonOf(outcome, "ctl_reg/D");
        if (check.expect(reason != nullptr, "lending pin has a reason") &&
            check.expect(reason->kind == "cycle", "reason is a cycle", reason->kind))
            check.near(normalizedSum(outcome, in.graph, *reason), -0.25, 1e-4, "certificate sum");
    }
    return check.finish();
}

int mixedCornerSingleRatio(const Session& session) {
    Check check("mixed_corner_single_ratio");
    Inputs in = mixedCornerInputs(false);
    Outcome outcome = runCase(session, "mixed_corner_single_ratio", in.graph, in.menu, check);
    if (outcome.ok) {
        double x = targetOf(outcome, "grp");
        check.expect(x >= 0.210526 - 2e-4 && x <= 0.218254 + 2e-4, "target inside the window", fixed(x));
        check.expect(choiceOf(outcome, "grp") == "o_214", "rounded to 0.214 ns", choiceOf(outcome, "grp"));
        check.expect(afterOf(outcome, "byp_reg/D", "setup") >= 0.0, "setup pin fixed");
        check.expect(afterOf(outcome, "byp_reg/D", "hold") >= 0.0, "hold pin kept");
        check.expect(outcome.schedule->certificates.empty(), "no certificate issued",
                     std::to_string(outcome.schedule->certificates.size()));
    }
    return check.finish();
}

int mixedCornerRatioRange(const Session& session) {
    Check check("mixed_corner_ratio_range");
    Inputs in = mixedCornerInputs(true);
    Outcome outcome = runCase(session, "mixed_corner_ratio_range", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "grp"), 0.201465, 5e-4, "target at the worst-ratio hold limit");
        check.expect(choiceOf(outcome, "grp") == "o_200", "rounded to 0.20 ns", choiceOf(outcome, "grp"));
        check.near(afterOf(outcome, "byp_reg/D", "setup"), -0.01, 1e-4, "setup pin after");
        check.expect(afterOf(outcome, "byp_reg/D", "hold") >= 0.0, "hold pin kept");
        bool mixed = false;
        for (const auto& member : outcome.schedule->members)
            if (member.termId == "h_byp") mixed = true;
        check.expect(!mixed, "no certificate uses the hold term");
        const ReasonRecord* reason = reasonOf(outcome, "byp_reg/D");
        if (check.expect(reason != nullptr, "failing pin has a reason"))
            check.expect(reason->kind == "shortfall", "reason is a realization shortfall", reason->kind);
    }
    return check.finish();
}

int roundingKeepsPinSum(const Session& session) {
    Check check("rounding_keeps_pin_sum");
    Inputs in = roundingInputs("trim", 0.0);
    Outcome outcome = runCase(session, "rounding_keeps_pin_sum", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "m"), 0.30, 5e-4, "continuous target");
        check.expect(choiceOf(outcome, "m") == "o_275", "rounded down to 0.275 ns", choiceOf(outcome, "m"));
        check.near(outcome.evaluation.tnsAfter, -0.095, 1e-4, "TNS after");
        check.expect(afterOf(outcome, "if_reg[31]/D", "setup") >= 0.0, "read pins pass");
    }
    return check.finish();
}

int roundingGuardBand(const Session& session) {
    Check check("rounding_guard_band");
    Inputs in = roundingInputs("schedule", 0.03);
    Outcome outcome = runCase(session, "rounding_guard_band", in.graph, in.menu, check);
    if (outcome.ok) {
        check.expect(choiceOf(outcome, "m") == "o_250", "rounded to 0.25 ns for the guard", choiceOf(outcome, "m"));
        check.near(outcome.evaluation.tnsAfter, -0.19, 1e-4, "TNS after");
        check.expect(afterOf(outcome, "if_reg[0]/D", "setup") >= 0.03 - 1e-6, "read pins keep the guard");
    }
    return check.finish();
}

int promoteThroughR(const Session& session) {
    Check check("promote_through_r");
    Inputs in = promoteThroughRInputs();
    Outcome outcome = runCase(session, "promote_through_r", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "m"), -0.10, 5e-4, "SRAM target");
        check.near(targetOf(outcome, "r1"), 0.05, 5e-4, "group target");
        check.near(afterOf(outcome, "r1_reg/D", "setup"), -0.15, 1e-4, "r1_reg/D after");
        check.expect(hasPromote(outcome, "r0_reg"), "r0_reg promoted");
        check.expect(hasPromote(outcome, "r3_reg"), "r3_reg promoted");
        const ReasonRecord* reason = reasonOf(outcome, "r1_reg/D");
        check.expect(!reason || reason->certificateId.empty(), "no certificate cited for r1_reg/D",
                     reason ? reason->kind + " " + reason->certificateId : "none");
        bool loop = false;
        for (const auto& member : outcome.schedule->members)
            if (member.termId == "t_r1_r3" || member.termId == "t_r0_m") loop = true;
        check.expect(!loop, "no certificate uses the R-m-r1-R loop");
    }
    return check.finish();
}

int promoteLookAhead(const Session& session) {
    Check check("promote_look_ahead");
    Inputs in = promoteLookAheadInputs();
    Outcome outcome = runCase(session, "promote_look_ahead", in.graph, in.menu, check);
    if (outcome.ok) {
        for (const char* point : {"r0_reg", "r3_reg", "r4_reg", "r5_reg"})
            check.expect(hasPromote(outcome, point), std::string(point) + " promoted in one schedule",
                         promoteList(outcome));
        check.expect(outcome.schedule->promotes.size() == 4, "no other register promoted", promoteList(outcome));
    }
    return check.finish();
}

std::vector<std::string> scheduleLines(const std::string& path) {
    std::vector<std::string> lines;
    std::ifstream stream(path);
    std::string line;
    while (std::getline(stream, line))
        if (line.rfind("summary\tseconds", 0) != 0) lines.push_back(line);
    return lines;
}

// Target, choice, pin and promote records of a schedule
std::vector<std::string> recordLines(const std::string& path) {
    std::vector<std::string> lines;
    for (const std::string& line : scheduleLines(path))
        for (const char* type : {"target\t", "choice\t", "pin\t", "promote\t"})
            if (line.rfind(type, 0) == 0) lines.push_back(line);
    return lines;
}

std::string fileText(const std::string& path) {
    std::ifstream stream(path);
    return std::string((std::istreambuf_iterator<char>(stream)), std::istreambuf_iterator<char>());
}

// The promote_look_ahead graph with --stop-on-promotion. A call that will be
// repeated after a new promotion ends at the proofs, with the promotions of a
// full call and no reason record. When every register asked for is known it
// explains the pins as a call without the option does.
int promoteStop(const Session& session) {
    Check check("promote_stop");
    Inputs in = promoteLookAheadInputs();
    Outcome full = runCase(session, "promote_stop_full", in.graph, in.menu, check);
    if (!full.ok) return check.finish();
    const std::string fullPath = session.workRoot + "/promote_stop_full/schedule.tsv";
    const std::vector<std::string> fullLines = scheduleLines(fullPath), fullRecords = recordLines(fullPath);
    check.expect(!full.schedule->reasons.empty(), "a call without the option explains its failing pins");

    struct Known {
        std::string name;
        std::vector<std::string> registers;
        bool stops;
    };
    const std::vector<Known> calls = {
        {"promote_stop_none_known", {}, true},
        {"promote_stop_proofs_known", {"r0_reg", "r3_reg"}, true},
        {"promote_stop_all_known", {"r0_reg", "r3_reg", "r4_reg", "r5_reg"}, false},
    };
    for (const Known& call : calls) {
        check.section(call.name);
        const std::string promoted = session.workRoot + "/" + call.name + ".promoted.txt";
        std::ofstream file(promoted);
        for (const std::string& name : call.registers) file << name << '\n';
        file.close();
        const std::string directory = session.workRoot + "/" + call.name;
        Outcome outcome = runCase(session, call.name, in.graph, in.menu, check,
                                  {"--stop-on-promotion", promoted, "--log", directory + "/engine.log"});
        if (!outcome.ok) continue;
        const std::string log = fileText(directory + "/engine.log");
        const bool notExplained = log.find("failing pins not explained") != std::string::npos;
        check.expect(promoteList(outcome) == promoteList(full), "promotions as without the option",
                     promoteList(outcome) + " vs " + promoteList(full));
        if (!call.stops) {
            check.expect(scheduleLines(directory + "/schedule.tsv") == fullLines,
                         "schedule as without the option when no register is new");
            check.expect(!notExplained, "log gives no early end");
            continue;
        }
        check.expect(outcome.schedule->summaryText("reasons") == std::optional<std::string>("not_explained"),
                     "summary says the reasons were not explained");
        check.expect(outcome.schedule->reasons.empty() && outcome.schedule->certificates.empty(),
                     "no reason or certificate record",
                     std::to_string(outcome.schedule->reasons.size()) + " reasons");
        check.expect(outcome.schedule->summaryText("failing_pins") == full.schedule->summaryText("failing_pins"),
                     "summary counts the failing pins");
        check.expect(recordLines(directory + "/schedule.tsv") == fullRecords,
                     "targets, choices, pins and promotions as without the option");
        check.expect(notExplained, "log says the failing pins were not explained");
    }

    // Reject an unreadable file of promoted registers
    check.section("unreadable file");
    CaseRun missing = session.run("promote_stop_missing", in.graph, in.menu, check,
                                  {"--stop-on-promotion", session.workRoot + "/promote_stop_missing/none.txt"});
    check.expect(missing.run.exitCode == 1 && !missing.scheduleWritten, "a missing file is rejected",
                 "exit " + std::to_string(missing.run.exitCode));
    return check.finish();
}

int trimHoldFix(const Session& session) {
    Check check("trim_hold_fix");
    Inputs in = trimHoldFixInputs();
    Outcome outcome = runCase(session, "trim_hold_fix", in.graph, in.menu, check);
    if (outcome.ok) {
        check.expect(targetOf(outcome, "g") >= 0.042105 - 2e-4, "target clears the hold miss",
                     fixed(targetOf(outcome, "g")));
        check.expect(choiceOf(outcome, "g") == "o_60", "rounded to the 0.06 ns cell", choiceOf(outcome, "g"));
        check.near(afterOf(outcome, "dcache_tag0/A_ADDR[4]", "hold"), 0.01135, 1e-4, "address hold after");
        check.near(summaryNumber(*outcome.schedule, "hold_shortfall", check), 0.0, 1e-4, "no hold shortfall left");
    }
    return check.finish();
}

// The hold case of trim_hold_fix with --no-edits: nothing is chosen, and the
// reasons describe the block at zero shift, so the hold miss keeps its -0.02
int noEditsReasons(const Session& session) {
    Check check("no_edits_reasons");
    Inputs in = trimHoldFixInputs();
    Outcome chosen = runCase(session, "no_edits_reasons_chosen", in.graph, in.menu, check);
    if (chosen.ok) check.expect(choiceOf(chosen, "g") != "none", "without the flag the engine chooses an edit");
    Outcome outcome = runCase(session, "no_edits_reasons", in.graph, in.menu, check, {"--no-edits"});
    if (outcome.ok) {
        check.expect(targetOf(outcome, "g") >= 0.042105 - 2e-4, "target as without the flag",
                     fixed(targetOf(outcome, "g")));
        check.expect(choiceOf(outcome, "g") == "none", "no choice", choiceOf(outcome, "g"));
        check.near(afterOf(outcome, "dcache_tag0/A_ADDR[4]", "hold"), -0.02, 1e-4, "address hold keeps its slack");
        check.expect(outcome.schedule->summaryText("edits") == std::optional<std::string>("0"), "summary counts no edit");
        const ReasonRecord* reason = reasonOf(outcome, "dcache_tag0/A_ADDR[4]");
        if (check.expect(reason != nullptr, "the hold miss has a reason") &&
            check.expect(reason->kind == "shortfall", "the reason is a shortfall", reason->kind)) {
            const CertificateRecord* certificate = outcome.schedule->findCertificate(reason->certificateId);
            if (check.expect(certificate != nullptr, "the shortfall cites its certificate")) {
                const std::string& detail = certificate->detail;
                check.expect(detail.find("node=g ") != std::string::npos &&
                                 detail.find("realized=0.0000") != std::string::npos,
                             "the detail gives node g at zero shift", detail);
                check.expect(detail.find("next=o_20 ") != std::string::npos, "the next option is the smallest",
                             detail);
                check.expect(detail.find("lowers the predicted objective") == std::string::npos &&
                                 (detail.find("breaks no limit, edits not applied") != std::string::npos ||
                                  detail.find("breaks=") != std::string::npos),
                             "the tail says that no edit was applied or names a broken term", detail);
            }
        }
        const ReasonRecord* other = reasonOf(outcome, "csr_reg[2]/D");
        check.expect(other != nullptr && other->kind == "unscheduled", "the path inside R is unscheduled");
    }
    return check.finish();
}

int deratedLoopNoConflict(const Session& session) {
    Check check("derated_loop_no_conflict");
    Inputs in = twoNodeLoopInputs(true);
    Outcome outcome = runCase(session, "derated_loop_no_conflict", in.graph, in.menu, check);
    if (outcome.ok) {
        double pinSum = totalSlackObjective(in.graph, outcome.evaluation.target, false);
        check.expect(pinSum >= -1e-4, "targets pass both pins", fixed(pinSum));
        check.expect(afterOf(outcome, "b_reg/D", "setup") >= 0.0, "A->B passes after rounding");
        check.expect(afterOf(outcome, "a_reg/D", "setup") >= 0.0, "B->A passes after rounding");
        check.expect(outcome.schedule->certificates.empty(), "no certificate issued");
        check.expect(outcome.schedule->reasons.empty(), "no reason issued");
        double beta = summaryNumber(*outcome.schedule, "beta", check);
        check.expect(beta >= -1e-4 && beta <= 0.0195 + 1e-4, "beta is not negative", fixed(beta));
    }
    return check.finish();
}

int unitLoopCertificate(const Session& session, const std::string& solver) {
    Check check("unit_loop_certificate_" + solver);
    Inputs in = twoNodeLoopInputs(false);
    Outcome outcome = runCase(session, "unit_loop_certificate_" + solver, in.graph, in.menu, check, {"--solver", solver});
    if (outcome.ok) {
        check.near(targetOf(outcome, "A") - targetOf(outcome, "B"), 0.0, 2e-4, "equal targets");
        check.expect(outcome.schedule->choices.empty(), "no edit chosen");
        check.near(summaryNumber(*outcome.schedule, "beta", check), -0.01, 1e-4, "beta");
        const ReasonRecord* reason = reasonOf(outcome, "b_reg/D");
        if (check.expect(reason != nullptr, "failing pin has a reason") &&
            check.expect(reason->kind == "cycle", "reason is a cycle", reason->kind)) {
            check.near(normalizedSum(outcome, in.graph, *reason), -0.02, 1e-4, "certificate sum");
            check.expect(memberOf(outcome, reason->certificateId, "t_ba") != nullptr, "certificate holds B->A");
        }
    }
    return check.finish();
}

int reasonsAfterSchedule(const Session& session) {
    Check check("reasons_after_schedule");
    Inputs in = reasonsAfterScheduleInputs();
    Outcome outcome = runCase(session, "reasons_after_schedule", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "m"), 0.40, 1e-3, "SRAM target");
        check.expect(choiceOf(outcome, "m") == "o_400", "rounded to 0.40 ns", choiceOf(outcome, "m"));
        check.near(afterOf(outcome, "ptr_reg/D", "setup"), -0.30, 1e-4, "b1 after");
        check.near(afterOf(outcome, "ptr_reg/SCD", "setup"), -0.10, 1e-4, "b2 after");
        for (const auto& [pin, sum] : std::vector<std::pair<std::string, double>>{{"ptr_reg/D", -0.30},
                                                                               {"ptr_reg/SCD", -0.10}}) {
            const ReasonRecord* reason = reasonOf(outcome, pin);
            if (check.expect(reason != nullptr, pin + " has a reason") &&
                check.expect(reason->kind == "cycle", pin + " reason is a cycle", reason->kind))
                check.near(normalizedSum(outcome, in.graph, *reason), sum, 1e-4, pin + " certificate sum");
        }
    }
    return check.finish();
}

// Reason kind of every pin printed with negative slack after, keyed by pin
std::map<std::string, std::string> failingKinds(const Outcome& outcome) {
    std::map<std::string, std::string> kinds;
    for (const auto& pin : outcome.schedule->pins) {
        if (pin.slackAfter.value >= 0.0) continue;
        const ReasonRecord* reason = reasonOf(outcome, pin.pin, pin.mode);
        kinds[pin.pin] = reason ? reason->kind : "none";
    }
    return kinds;
}

std::string kindList(const std::map<std::string, std::string>& kinds) {
    std::string text;
    for (const auto& [pin, kind] : kinds) text += (text.empty() ? "" : ", ") + pin + " " + kind;
    return text.empty() ? "none" : text;
}

// The reasons_after_schedule loop and two copies of the unit loop in one graph. Each part must keep
// the figures and reasons that it gets alone, and the worst slack is the SRAM loop's.
int threeUnitLoops(const Session& session, const std::string& solver) {
    const std::string name = "three_unit_loops_" + solver;
    Check check(name);
    const std::vector<std::string> solverArguments = {"--solver", solver};

    // Run the unit loop alone for the reasons each copy must match
    check.section("unit loop alone");
    Inputs loop = twoNodeLoopInputs(false);
    Outcome alone = runCase(session, name + "_alone", loop.graph, loop.menu, check, solverArguments);
    std::map<std::string, std::string> aloneKinds;
    if (alone.ok) {
        aloneKinds = failingKinds(alone);
        check.expect(!aloneKinds.empty(), "the loop alone leaves a failing pin");
        check.note("loop alone: " + kindList(aloneKinds));
    }

    // Run the merged graph
    check.section("merged graph");
    Inputs in = threeUnitLoopsInputs();
    check.expect(in.graph.nodes.size() == 6 && in.graph.terms.size() == 9, "5 nodes besides R and 9 terms",
                 std::to_string(in.graph.nodes.size() - 1) + " nodes, " + std::to_string(in.graph.terms.size()) +
                     " terms");
    Outcome outcome = runCase(session, name, in.graph, in.menu, check, solverArguments);
    if (!outcome.ok) return check.finish();
    check.near(summaryNumber(*outcome.schedule, "beta", check), -0.15, 1e-4, "beta is the SRAM loop's optimum");

    // Check the SRAM part against reasons_after_schedule
    check.near(targetOf(outcome, "m"), 0.40, 1e-3, "SRAM target");
    check.expect(choiceOf(outcome, "m") == "o_400", "SRAM rounded to 0.40 ns", choiceOf(outcome, "m"));
    for (const auto& [pin, sum] : std::vector<std::pair<std::string, double>>{{"ptr_reg/D", -0.30},
                                                                           {"ptr_reg/SCD", -0.10}}) {
        check.near(printedOf(outcome, pin, "setup"), sum, 1e-4, pin + " after");
        if (provenBy(outcome, pin, "cycle", check))
            check.near(normalizedSum(outcome, in.graph, *reasonOf(outcome, pin)), sum, 1e-4, pin + " certificate sum");
    }

    // Check each copy against the loop alone
    std::map<std::string, std::string> kinds = failingKinds(outcome);
    for (const std::string tag : {"loop1", "loop2"}) {
        const std::string prefix = tag + "_";
        check.near(targetOf(outcome, "A_" + tag) - targetOf(outcome, "B_" + tag), 0.0, 2e-4, tag + " equal targets");
        check.expect(choiceOf(outcome, "A_" + tag) == "none" && choiceOf(outcome, "B_" + tag) == "none",
                     tag + " has no edit chosen");

        std::map<std::string, std::string> copyKinds;
        for (const auto& [pin, kind] : kinds)
            if (pin.rfind(prefix, 0) == 0) copyKinds[pin.substr(prefix.size())] = kind;
        check.expect(!copyKinds.empty() && copyKinds == aloneKinds,
                     tag + " fails at the pins of the loop alone, with the same reason kinds",
                     kindList(copyKinds) + " against " + kindList(aloneKinds));

        const std::string pin = prefix + "b_reg/D";
        const CertificateRecord* certificate = provenBy(outcome, pin, "cycle", check);
        if (!certificate) continue;
        check.near(normalizedSum(outcome, in.graph, *reasonOf(outcome, pin)), -0.02, 1e-4, pin + " certificate sum");
        check.expect(memberOf(outcome, certificate->id, "t_ba_" + tag) != nullptr, "certificate holds " + tag + " B->A");
        const std::string suffix = "_" + tag;
        std::string strangers;
        for (const auto& member : outcome.schedule->members) {
            const std::string& id = member.termId;
            bool own = id.size() > suffix.size() && id.compare(id.size() - suffix.size(), suffix.size(), suffix) == 0;
            if (member.certificateId == certificate->id && !own) strangers += (strangers.empty() ? "" : ",") + id;
        }
        check.expect(strangers.empty(), "certificate of " + pin + " stays inside " + tag, strangers);
    }
    return check.finish();
}

int capLatency(const Session& session) {
    Check check("cap_latency");
    Inputs in = capLatencyInputs();
    Outcome outcome = runCase(session, "cap_latency", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "m"), 0.10, 5e-4, "target at the cap");
        check.expect(choiceOf(outcome, "m") == "o_100", "0.20 ns option refused", choiceOf(outcome, "m"));
        check.near(afterOf(outcome, "mem0/A_ADDR[0]", "setup"), -0.105, 1e-4, "address pin after");
        expectReasonOrPromote(outcome, "mem0/A_ADDR[0]", "latency_cap", "addr_reg", check);

        // Per unit of s_addr the SUM is -0.20 and the cap adds 0.95 * 0.10, so the total is -0.105
        const ReasonRecord* reason = reasonOf(outcome, "mem0/A_ADDR[0]");
        const CertificateRecord* certificate =
            reason ? outcome.schedule->findCertificate(reason->certificateId) : nullptr;
        if (certificate) {
            double own = ownMultiplier(outcome, in.graph, *reason);
            CertificateDetail detail = parseDetail(certificate->detail);
            check.near(certificate->sum.value / own, -0.20, 1e-4, "certificate SUM per unit of s_addr");
            if (check.expect(detail.latency.size() == 1 && detail.total, "one latency_cap clause and a total",
                             certificate->detail)) {
                check.expect(detail.latency[0].node == "m", "cap of node m", detail.latency[0].node);
                check.near(detail.latency[0].multiplier.value / own, 0.95, 1e-4, "cap multiplier per unit");
                check.near(detail.latency[0].contribution.value / own, 0.095, 1e-4, "cap contribution per unit");
                check.near(detail.total->value / own, -0.105, 1e-4, "certificate total per unit");
            }
        }
    }
    return check.finish();
}

int capSpread(const Session& session) {
    Check check("cap_spread");
    Inputs in = capSpreadInputs();
    Outcome outcome = runCase(session, "cap_spread", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "m1"), 0.08, 5e-4, "m1 target at the spread cap");
        check.near(targetOf(outcome, "m2"), 0.0, 5e-4, "m2 target");
        check.expect(choiceOf(outcome, "m1") == "o1_80", "0.12 ns option refused", choiceOf(outcome, "m1"));
        check.near(afterOf(outcome, "mem1/A_ADDR[0]", "setup"), -0.114, 1e-4, "address pin after");
        expectReasonOrPromote(outcome, "mem1/A_ADDR[0]", "spread_cap", "addr_reg", check);
    }
    return check.finish();
}

// Certificate total per unit of the pin's own term
double totalPerUnit(const Outcome& outcome, const Graph& graph, const std::string& pin) {
    const ReasonRecord* reason = reasonOf(outcome, pin);
    const CertificateRecord* certificate =
        reason ? outcome.schedule->findCertificate(reason->certificateId) : nullptr;
    if (!certificate) return std::nan("");
    CertificateDetail detail = parseDetail(certificate->detail);
    if (!detail.total) return std::nan("");
    return detail.total->value / ownMultiplier(outcome, graph, *reason);
}

int capLatencyEntry(const Session& session, const std::string& solver) {
    Check check("cap_latency_entry_" + solver);
    Inputs in = capLatencyEntryInputs();
    Outcome outcome = runCase(session, "cap_latency_entry_" + solver, in.graph, in.menu, check, {"--solver", solver});
    if (outcome.ok) {
        check.expect(targetOf(outcome, "m") <= 5e-4, "m above the cap is not scheduled later",
                     std::to_string(targetOf(outcome, "m")));
        check.near(targetOf(outcome, "n"), 0.10, 5e-4, "n target at the cap");
        check.expect(choiceOf(outcome, "m") == "none", "no later option at m", choiceOf(outcome, "m"));
        check.expect(choiceOf(outcome, "n") == "o_n100", "0.20 ns option at n refused", choiceOf(outcome, "n"));
        check.near(afterOf(outcome, "mem0/A_ADDR[0]", "setup"), -0.20, 1e-4, "address pin of m after");
        check.near(afterOf(outcome, "n_reg/D", "setup"), -0.09, 1e-4, "pin of n after");
        expectReasonOrPromote(outcome, "mem0/A_ADDR[0]", "latency_cap", "addr_reg", check);
        expectReasonOrPromote(outcome, "n_reg/D", "latency_cap", "src_reg", check);
        check.near(totalPerUnit(outcome, in.graph, "mem0/A_ADDR[0]"), -0.25, 1e-4, "cap total of m per unit");
        check.near(totalPerUnit(outcome, in.graph, "n_reg/D"), -0.09, 1e-4, "cap total of n per unit");
    }
    return check.finish();
}

int capSpreadEntry(const Session& session, const std::string& solver) {
    Check check("cap_spread_entry_" + solver);
    Inputs in = capSpreadEntryInputs();
    Outcome outcome = runCase(session, "cap_spread_entry_" + solver, in.graph, in.menu, check, {"--solver", solver});
    if (outcome.ok) {
        check.expect(targetOf(outcome, "m2") <= 5e-4, "m2 at the top of the range is not scheduled later",
                     std::to_string(targetOf(outcome, "m2")));
        check.near(targetOf(outcome, "m1"), 0.0, 1e-6, "dont-touch m1 stays");
        check.expect(choiceOf(outcome, "m2") == "none", "no later option at m2", choiceOf(outcome, "m2"));
        check.expect(choiceOf(outcome, "m3") == "o3_50", "m3 moves inside the range", choiceOf(outcome, "m3"));
        check.near(afterOf(outcome, "mem2/A_ADDR[0]", "setup"), -0.10, 1e-4, "address pin of m2 after");
        expectReasonOrPromote(outcome, "mem2/A_ADDR[0]", "spread_cap", "addr_reg", check);
        check.near(totalPerUnit(outcome, in.graph, "mem2/A_ADDR[0]"), -0.14, 1e-4, "spread cap total per unit");
    }
    return check.finish();
}

int menuSlewMax(const Session& session) {
    Check check("menu_slew_max");
    Inputs in = menuSlewMaxInputs();
    Outcome outcome = runCase(session, "menu_slew_max", in.graph, in.menu, check);
    if (outcome.ok) {
        check.expect(choiceOf(outcome, "m") == "o_slew160", "option slewing 0.160 ns kept under slew_max 0.20 ns",
                     choiceOf(outcome, "m"));
        check.near(afterOf(outcome, "mem0/A_ADDR[0]", "setup"), -0.03, 1e-4, "address pin after");
    }
    return check.finish();
}

int dontTouch(const Session& session) {
    Check check("dont_touch");
    Inputs in = dontTouchInputs();
    Outcome outcome = runCase(session, "dont_touch", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "m"), 0.0, 1e-6, "dont-touch target is zero");
        check.expect(choiceOf(outcome, "m") == "none", "no choice at the dont-touch node");
        check.expect(choiceOf(outcome, "grp") == "o_g", "the other node still moves", choiceOf(outcome, "grp"));
        check.near(afterOf(outcome, "mem0/A_ADDR[0]", "setup"), -0.10, 1e-4, "address pin stays");
        expectReasonOrPromote(outcome, "mem0/A_ADDR[0]", "dont_touch", "addr_reg", check);
    }
    return check.finish();
}

int zeroSlackTies(const Session& session) {
    Check check("zero_slack_ties");
    Inputs in = zeroSlackTiesInputs();
    Outcome outcome = runCase(session, "zero_slack_ties", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "A"), 0.10, 5e-4, "A target");
        check.near(targetOf(outcome, "B"), 0.10, 5e-4, "B target");
        check.near(outcome.evaluation.tnsAfter, 0.0, 1e-9, "TNS after is zero");
        check.expect(outcome.schedule->reasons.empty(), "no reason for a zero-slack pin");
        check.expect(outcome.schedule->certificates.empty(), "no certificate for a zero-sum loop");
        for (const auto& pin : outcome.schedule->pins)
            check.expect(pin.slackAfter.value >= 0.0, "pin " + pin.pin + " printed non-negative",
                         fixed(pin.slackAfter.value));
    }
    return check.finish();
}

int disconnectedNode(const Session& session) {
    Check check("disconnected_node");
    Inputs in = disconnectedNodeInputs();
    Outcome outcome = runCase(session, "disconnected_node", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "iso"), 0.0, 1e-4, "isolated node target is zero");
        check.expect(choiceOf(outcome, "iso") == "none", "no edit at the isolated node", choiceOf(outcome, "iso"));
        check.expect(choiceOf(outcome, "m") == "o_m", "connected node still fixed", choiceOf(outcome, "m"));
    }
    return check.finish();
}

int emptyGraph(const Session& session) {
    Check check("empty_graph");
    Inputs in = emptyGraphInputs();
    Outcome outcome = runCase(session, "empty_graph", in.graph, in.menu, check);
    if (outcome.ok) {
        check.expect(outcome.schedule->pins.empty(), "no pins");
        check.expect(outcome.schedule->choices.empty(), "no choices");
        check.near(outcome.evaluation.tnsAfter, 0.0, 1e-9, "TNS zero");
    }
    return check.finish();
}

int disturbReference(const Session& session) {
    Check check("disturb_reference");
    Inputs in = disturbReferenceInputs();
    Outcome outcome = runCase(session, "disturb_reference", in.graph, in.menu, check);
    if (outcome.ok) {
        check.expect(choiceOf(outcome, "m") == "o_buf", "move that delays R refused", choiceOf(outcome, "m"));
        check.near(afterOf(outcome, "mem0/A_ADDR[0]", "setup"), -0.019, 1e-4, "address pin after");
    }
    return check.finish();
}

int disturbReferencePins(const Session& session) {
    Check check("disturb_reference_pins");
    Inputs in = disturbReferencePinsInputs();
    Outcome outcome = runCase(session, "disturb_reference_pins", in.graph, in.menu, check);
    if (outcome.ok) {
        check.expect(choiceOf(outcome, "m") == "o_move", "m takes its only option", choiceOf(outcome, "m"));
        check.expect(choiceOf(outcome, "n") == "o_n", "n takes its only option", choiceOf(outcome, "n"));
        check.near(printedOf(outcome, "mem0/A_ADDR[0]", "setup"), -0.0315, 1e-4,
                   "launch at R takes the late disturb, +0.03");
        check.near(printedOf(outcome, "rd_reg/D", "setup"), 0.171, 1e-4, "capture at R takes the early disturb, -0.02");
        check.near(printedOf(outcome, "out_reg/D", "setup"), -0.0165, 1e-4,
                   "capture at R takes -0.02 on the other node's path too");
        check.near(printedOf(outcome, "rd_reg/D", "hold"), 0.26875, 1e-4, "hold capture at R takes +0.025 fast");
        check.near(printedOf(outcome, "n_reg/D", "hold"), 0.112, 1e-4, "hold launch at R takes -0.015 fast");
    }
    return check.finish();
}

int disturbReferenceInside(const Session& session) {
    Check check("disturb_reference_inside");
    Inputs in = disturbReferenceInsideInputs();
    Outcome outcome = runCase(session, "disturb_reference_inside", in.graph, in.menu, check);
    if (outcome.ok) {
        check.expect(choiceOf(outcome, "m") == "o_move", "m takes its only option", choiceOf(outcome, "m"));
        check.expect(choiceOf(outcome, "n") == "o_n", "n takes its only option", choiceOf(outcome, "n"));
        check.near(printedOf(outcome, "b_reg/D", "setup"), 0.0095, 1e-4,
                   "setup path inside R takes +0.03 at launch and -0.02 at capture");
        check.near(printedOf(outcome, "b_reg/D", "hold"), 0.0095, 1e-4,
                   "hold path inside R takes -0.015 at launch and +0.025 at capture");
    }
    return check.finish();
}

int selfLoop(const Session& session) {
    Check check("self_loop_derates");
    Inputs in = selfLoopInputs();
    Outcome outcome = runCase(session, "self_loop_derates", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "grp"), 0.210526, 5e-4, "target ignores the paths inside the group");
        check.expect(choiceOf(outcome, "grp") == "o_30", "rounded to 0.30 ns", choiceOf(outcome, "grp"));
        check.near(printedOf(outcome, "cnt_reg[0]/D", "setup"), 0.085, 1e-4, "entering path after");
        check.near(printedOf(outcome, "cnt_reg[1]/D", "setup"), -0.02, 1e-4,
                   "setup path inside the group keeps its slack");
        check.near(printedOf(outcome, "cnt_reg[2]/D", "hold"), 0.015, 1e-4,
                   "hold path inside the group keeps its slack");
        const ReasonRecord* reason = reasonOf(outcome, "cnt_reg[1]/D");
        if (check.expect(reason != nullptr, "failing path inside the group has a reason"))
            check.expect(reason->kind == "unscheduled" && reason->certificateId.empty(),
                         "reason is unscheduled without a certificate", reason->kind + " " + reason->certificateId);
    }
    return check.finish();
}

int menuLimits(const Session& session) {
    Check check("menu_limits");
    Inputs in = menuLimitsInputs();
    Outcome outcome = runCase(session, "menu_limits", in.graph, in.menu, check);
    if (outcome.ok) check.expect(choiceOf(outcome, "m") == "o_150", "legal 0.15 ns option chosen", choiceOf(outcome, "m"));
    return check.finish();
}

int disturbAccounting(const Session& session) {
    Check check("disturb_accounting");
    Inputs in = disturbAccountingInputs();
    Outcome outcome = runCase(session, "disturb_accounting", in.graph, in.menu, check);
    if (outcome.ok) {
        check.expect(choiceOf(outcome, "m") == "o_buf", "disturbing move refused", choiceOf(outcome, "m"));
        check.expect(afterOf(outcome, "n_reg/D", "hold") >= 0.0, "disturbed hold kept");
        check.near(afterOf(outcome, "mem0/A_ADDR[0]", "setup"), -0.019, 1e-4, "address pin after");
    }
    return check.finish();
}

int portCycle(const Session& session, const std::string& solver) {
    Check check("port_cycle_" + solver);
    Inputs in = portChainInputs(true);
    Outcome outcome = runCase(session, "port_cycle_" + solver, in.graph, in.menu, check, {"--solver", solver});
    if (outcome.ok) {
        check.near(targetOf(outcome, "m"), 0.12, 5e-4, "target stops where the exit path reaches 0");
        check.expect(choiceOf(outcome, "m") == "o_100", "rounded to 0.10 ns", choiceOf(outcome, "m"));
        check.near(printedOf(outcome, "fifo0/A_DIN[0]", "setup"), -0.10, 1e-4, "entry pin after");
        check.near(printedOf(outcome, "tx_data[0]", "setup"), 0.02, 1e-4, "exit pin after");
        check.near(printedOf(outcome, "tx_valid", "setup"), -0.03, 1e-4, "feedthrough keeps its slack");
        check.near(outcome.evaluation.tnsAfter, -0.13, 1e-4, "TNS after");
        check.expect(outcome.schedule->promotes.empty(), "no promote record", promoteList(outcome));
        const CertificateRecord* certificate = provenBy(outcome, "fifo0/A_DIN[0]", "cycle", check);
        if (certificate) {
            check.near(normalizedSum(outcome, in.graph, *reasonOf(outcome, "fifo0/A_DIN[0]")), -0.08, 1e-4,
                       "loop from port to port sums to -0.08");
            check.expect(memberOf(outcome, certificate->id, "s_out") != nullptr, "certificate holds the exit path");
        }
        const ReasonRecord* feed = reasonOf(outcome, "tx_valid");
        if (check.expect(feed != nullptr, "feedthrough pin has a reason"))
            check.expect(feed->kind == "unscheduled" && feed->certificateId.empty(),
                         "path between two ports is unscheduled", feed->kind + " " + feed->certificateId);
    }
    return check.finish();
}

int portRegisterPromote(const Session& session) {
    Check check("port_register_promote");
    Inputs in = portChainInputs(false);
    Outcome outcome = runCase(session, "port_register_promote", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "m"), 0.12, 5e-4, "target stops where the exit path reaches 0");
        check.expect(choiceOf(outcome, "m") == "o_100", "rounded to 0.10 ns", choiceOf(outcome, "m"));
        check.near(printedOf(outcome, "fifo0/A_DIN[0]", "setup"), -0.10, 1e-4, "entry pin after");
        check.expect(hasPromote(outcome, "tx_q_reg[0]"), "register tx_q_reg[0] promoted", promoteList(outcome));
        check.expect(!hasPromote(outcome, "rx_data[0]"), "port rx_data[0] never promoted", promoteList(outcome));
        check.expect(outcome.schedule->promotes.size() == 1, "exactly one promote record", promoteList(outcome));
        const ReasonRecord* reason = reasonOf(outcome, "fifo0/A_DIN[0]");
        if (check.expect(reason != nullptr, "entry pin has a reason"))
            check.expect(reason->kind == "cycle" && reason->certificateId.empty(),
                         "reason is a cycle waiting for promotion", reason->kind + " " + reason->certificateId);
        bool loop = false;
        for (const auto& member : outcome.schedule->members)
            if (member.termId == "s_in" || member.termId == "s_out") loop = true;
        check.expect(!loop, "no certificate uses the loop between a port and a register");
    }
    return check.finish();
}

int portRecordsAbsent(const Session& session) {
    Check check("port_records_absent");
    Inputs in = portChainInputs(false, false);
    Outcome outcome = runCase(session, "port_records_absent", in.graph, in.menu, check);
    if (outcome.ok) {
        check.expect(hasPromote(outcome, "tx_q_reg[0]"), "tx_q_reg[0] promoted", promoteList(outcome));
        check.expect(hasPromote(outcome, "rx_data[0]"), "rx_data[0] promoted, read as a register",
                     promoteList(outcome));
        const ReasonRecord* feed = reasonOf(outcome, "tx_valid");
        if (check.expect(feed != nullptr, "path inside R has a reason"))
            check.expect(feed->kind == "unscheduled", "path inside R is unscheduled", feed->kind);
    }
    return check.finish();
}

int portAlternativeProof(const Session& session) {
    Check check("port_alternative_proof");
    Inputs in = portAlternativeInputs();
    Outcome outcome = runCase(session, "port_alternative_proof", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "m"), 0.12, 5e-4, "target stops at the register exit");
        check.expect(choiceOf(outcome, "m") == "o_100", "rounded to 0.10 ns", choiceOf(outcome, "m"));
        check.near(printedOf(outcome, "fifo0/A_DIN[0]", "setup"), -0.10, 1e-4, "entry pin after");
        check.near(printedOf(outcome, "tx_q_reg[0]/D", "setup"), 0.02, 1e-4, "register exit after");
        check.near(printedOf(outcome, "tx_data[0]", "setup"), 0.05, 1e-4, "port exit after");
        check.expect(outcome.schedule->promotes.empty(), "nothing promoted, a loop between ports stands",
                     promoteList(outcome));
        const CertificateRecord* certificate = provenBy(outcome, "fifo0/A_DIN[0]", "cycle", check);
        if (certificate) {
            check.near(normalizedSum(outcome, in.graph, *reasonOf(outcome, "fifo0/A_DIN[0]")), -0.05, 1e-4,
                       "loop through the port exit sums to -0.05");
            const MemberRecord* port = memberOf(outcome, certificate->id, "s_port");
            const MemberRecord* reg = memberOf(outcome, certificate->id, "s_reg");
            check.expect(port && port->multiplier.value > 0.0, "certificate holds the port exit");
            check.expect(!reg || reg->multiplier.value == 0.0, "certificate leaves out the register exit");
        }
    }
    return check.finish();
}

int portSpreadCap(const Session& session) {
    Check check("port_spread_cap");
    Inputs in = portSpreadInputs(true);
    Outcome outcome = runCase(session, "port_spread_cap", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "m1"), 0.08, 5e-4, "m1 target at the spread cap");
        check.expect(choiceOf(outcome, "m1") == "o1_80", "0.12 ns option refused", choiceOf(outcome, "m1"));
        check.near(printedOf(outcome, "mem1/A_ADDR[0]", "setup"), -0.114, 1e-4, "address pin after");
        check.expect(outcome.schedule->promotes.empty(), "no promote record", promoteList(outcome));
        const CertificateRecord* certificate = provenBy(outcome, "mem1/A_ADDR[0]", "spread_cap", check);
        if (certificate) {
            double own = ownMultiplier(outcome, in.graph, *reasonOf(outcome, "mem1/A_ADDR[0]"));
            CertificateDetail detail = parseDetail(certificate->detail);
            check.near(certificate->sum.value / own, -0.19, 1e-4, "SUM per unit of s_addr1");
            const MemberRecord* read = memberOf(outcome, certificate->id, "s_read2");
            if (check.expect(read != nullptr, "certificate holds the read path"))
                check.near(read->multiplier.value / own, 0.904762, 1e-4, "read path multiplier per unit");
            if (check.expect(detail.spread.size() == 1 && detail.latency.empty() && detail.total,
                             "one spread_cap clause and a total", certificate->detail)) {
                const SpreadClause& cap = detail.spread[0];
                check.near(cap.multiplier.value / own, 0.95, 1e-4, "spread multiplier per unit");
                check.expect(cap.latest.size() == 1 && cap.latest[0].first == "m1", "latest node is m1");
                check.expect(cap.earliest.size() == 1 && cap.earliest[0].first == "m2", "earliest node is m2");
                check.near(cap.contribution.value / own, 0.076, 1e-4, "spread contribution per unit");
                check.near(detail.total->value / own, -0.114, 1e-4, "certificate total per unit");
            }
        }
    }
    return check.finish();
}

int portSpreadRegister(const Session& session) {
    Check check("port_spread_register");
    Inputs in = portSpreadInputs(false);
    Outcome outcome = runCase(session, "port_spread_register", in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(printedOf(outcome, "mem1/A_ADDR[0]", "setup"), -0.114, 1e-4, "address pin after");
        check.expect(hasPromote(outcome, "rd2_reg"), "register rd2_reg promoted", promoteList(outcome));
        check.expect(!hasPromote(outcome, "addr_in[0]"), "port addr_in[0] never promoted", promoteList(outcome));
        check.expect(outcome.schedule->promotes.size() == 1, "exactly one promote record", promoteList(outcome));
        const ReasonRecord* reason = reasonOf(outcome, "mem1/A_ADDR[0]");
        if (check.expect(reason != nullptr, "address pin has a reason"))
            check.expect(reason->kind == "cycle" && reason->certificateId.empty(),
                         "reason is a cycle waiting for promotion", reason->kind + " " + reason->certificateId);
    }
    return check.finish();
}

int portSetupHold(const Session& session, bool holdAtPort) {
    const std::string name = holdAtPort ? "port_setup_hold" : "port_setup_hold_register";
    Check check(name);
    Inputs in = portSetupHoldInputs(holdAtPort);
    Outcome outcome = runCase(session, name, in.graph, in.menu, check);
    if (outcome.ok) {
        check.near(targetOf(outcome, "grp"), 0.004762, 2e-4, "group target at the 3 ps hold limit");
        check.expect(choiceOf(outcome, "grp") == "o_4", "rounded to the 4 ps option", choiceOf(outcome, "grp"));
        if (holdAtPort) {
            check.expect(outcome.schedule->promotes.empty(), "no promote record", promoteList(outcome));
            const CertificateRecord* certificate = provenBy(outcome, "ex_q_reg[1]/D", "cycle", check);
            if (certificate) {
                check.near(normalizedSum(outcome, in.graph, *reasonOf(outcome, "ex_q_reg[1]/D")), -0.044571, 2e-4,
                           "certificate sum per unit of s_in");
                const MemberRecord* hold = memberOf(outcome, certificate->id, "h_in");
                if (check.expect(hold && hold->ratio, "certificate prints the hold member's ratio"))
                    check.near(hold->ratio->value, 0.50, 1e-4, "ratio is the most favourable, RATIO_LO");
            }
        } else {
            check.expect(hasPromote(outcome, "cfg_q_reg"), "register cfg_q_reg promoted", promoteList(outcome));
            check.expect(!hasPromote(outcome, "cfg_in[1]"), "port cfg_in[1] never promoted", promoteList(outcome));
            check.expect(outcome.schedule->promotes.size() == 1, "exactly one promote record", promoteList(outcome));
            const ReasonRecord* reason = reasonOf(outcome, "ex_q_reg[1]/D");
            if (check.expect(reason != nullptr, "failing setup pin has a reason"))
                check.expect(reason->kind == "cycle" && reason->certificateId.empty(),
                             "reason is a cycle waiting for promotion", reason->kind + " " + reason->certificateId);
        }
    }
    return check.finish();
}

// Port records that no term names leave every record but the run time unchanged
int portUnusedNoEffect(const Session& session) {
    Check check("port_unused_no_effect");
    Inputs plain = portChainInputs(false);
    Inputs spare = plain;
    spare.graph.ports.push_back("scan_en");
    spare.graph.ports.push_back("spare_in[3]");
    CaseRun first = session.run("port_unused_no_effect_plain", plain.graph, plain.menu, check);
    CaseRun second = session.run("port_unused_no_effect_spare", spare.graph, spare.menu, check);
    if (check.expect(first.run.exitCode == 0 && second.run.exitCode == 0 && first.schedule && second.schedule,
                     "both runs exit 0 with a schedule")) {
        parsedAny = true;
        checkSchedule(spare.graph, spare.menu, *second.schedule, check);
        check.section("case figures");
        std::vector<std::string> a = scheduleLines(first.schedulePath), b = scheduleLines(second.schedulePath);
        size_t differ = 0;
        for (size_t i = 0; i < std::max(a.size(), b.size()); ++i)
            if (i >= a.size() || i >= b.size() || a[i] != b[i]) {
                if (differ++ < 3)
                    check.note("line " + std::to_string(i + 1) + ": '" + (i < a.size() ? a[i] : "") + "' vs '" +
                               (i < b.size() ? b[i] : "") + "'");
            }
        check.expect(differ == 0, "schedule unchanged apart from the run time",
                     std::to_string(differ) + " lines differ");
    }
    return check.finish();
}

// Run the valid graph first, so that exit code 1 comes from the edit alone
int portRejected(const Session& session, const std::string& name,
                 const std::function<void(std::vector<std::string>&)>& edit) {
    Check check(name);
    Inputs in = portChainInputs(true);
    check.section("valid inputs");
    CaseRun control = session.run(name + "_valid", in.graph, in.menu, check);
    check.expect(control.run.exitCode == 0 && control.schedule.has_value(), "unedited graph accepted",
                 control.run.standardError.substr(0, 200));

    check.section("edited graph");
    std::string directory = session.prepare(name);
    std::string graphPath = directory + "/graph.tsv", menuPath = directory + "/menu.tsv";
    writeGraph(in.graph, graphPath);
    writeMenu(in.menu, menuPath);
    std::vector<std::string> lines;
    {
        std::ifstream stream(graphPath);
        std::string line;
        while (std::getline(stream, line)) lines.push_back(line);
    }
    size_t before = lines.size();
    std::vector<std::string> original = lines;
    edit(lines);
    if (!check.expect(lines != original, "edit applies", std::to_string(before) + " lines"))
        return check.finish();
    {
        std::ofstream stream(graphPath);
        for (const auto& line : lines) stream << line << '\n';
    }
    CaseRun run = session.runFiles(name, graphPath, menuPath, check);
    if (!run.run.command.empty()) {
        parsedAny = parsedAny || run.schedule.has_value();
        check.expect(!run.run.timedOut && !run.run.signaled, "engine ended by itself");
        check.expect(run.run.exitCode == 1, "exit code 1 for a rejected input", std::to_string(run.run.exitCode));
        check.expect(!run.run.standardError.empty(), "message on standard error");
        check.expect(!run.scheduleWritten, "no schedule written");
    }
    return check.finish();
}

// Replace the term record of the given ID, keeping its other fields
void editTerm(std::vector<std::string>& lines, const std::string& id, size_t field, const std::string& value) {
    for (auto& line : lines) {
        std::vector<std::string> fields = splitTabs(line);
        if (fields.size() == 11 && fields[0] == "term" && fields[1] == id) {
            fields[field] = value;
            line.clear();
            for (size_t i = 0; i < fields.size(); ++i) line += (i ? "\t" : "") + fields[i];
            return;
        }
    }
}

int leafFanout(const Session& session, const std::string& name, int free) {
    Check check(name);
    Inputs in = leafFanoutInputs(free);
    const std::string log = session.workRoot + "/" + name + "/engine.log";
    Outcome outcome = runCase(session, name, in.graph, in.menu, check, {"--log", log});
    if (!outcome.ok) return check.finish();
    std::ifstream stream(log);
    std::string text((std::istreambuf_iterator<char>(stream)), std::istreambuf_iterator<char>());
    if (free == 4) {
        check.expect(choiceOf(outcome, "g1") == "o_g1_move", "first group moves", choiceOf(outcome, "g1"));
        check.expect(choiceOf(outcome, "g2") == "o_g2_delay", "second group keeps to its delay cell",
                     choiceOf(outcome, "g2"));
        check.near(printedOf(outcome, "b_reg[0]/D", "setup"), -0.10, 1e-4, "second group's pin after");
        check.expect(text.find("fanout g2: option o_g2_move fills leaf clk_leaf_a (6 loads against free 4)") !=
                         std::string::npos,
                     "log names the leaf that kept the second move out");
    } else if (free == 6) {
        check.expect(choiceOf(outcome, "g1") == "o_g1_move" && choiceOf(outcome, "g2") == "o_g2_move",
                     "both groups move", choiceOf(outcome, "g1") + " " + choiceOf(outcome, "g2"));
        check.near(outcome.evaluation.tnsAfter, 0.0, 1e-4, "TNS after");
    } else {
        check.expect(choiceOf(outcome, "g1") == "o_g1_delay" && choiceOf(outcome, "g2") == "o_g2_delay",
                     "no move fits, not even into the slots that a delay cell frees",
                     choiceOf(outcome, "g1") + " " + choiceOf(outcome, "g2"));
        check.expect(text.find("never fits leaf clk_leaf_a (3 loads against free 2)") != std::string::npos,
                     "log names the leaf that no move fits");
    }
    return check.finish();
}

int roundingRetimesMovedBounds(const Session& session) {
    Check check("rounding_retimes_moved_bounds");
    Inputs in = retimedBoundsInputs();
    const std::string log = session.workRoot + "/rounding_retimes_moved_bounds/engine.log";
    Outcome outcome = runCase(session, "rounding_retimes_moved_bounds", in.graph, in.menu, check, {"--log", log});
    if (!outcome.ok) return check.finish();
    check.expect(choiceOf(outcome, "n") == "o_n", "n takes its resize", choiceOf(outcome, "n"));
    check.expect(choiceOf(outcome, "m") == "o_m", "m takes its delay cell", choiceOf(outcome, "m"));
    check.near(printedOf(outcome, "wr_reg/D", "setup"), 0.0275, 1e-4, "write path after");
    check.near(printedOf(outcome, "out_reg[0]/D", "setup"), 0.0, 1e-4, "path out of R keeps its slack");

    // Read the inert count and each pass's trials and term evaluations from the log
    std::ifstream stream(log);
    std::string line;
    static const std::regex inertLine(R"(^rounding: (\d+) of (\d+) terms stay above zero)");
    static const std::regex passLine(R"(^rounding pass (\S+): (\d+) trials, (\d+) term evaluations in )");
    bool inertSeen = false;
    long trials = 0;
    int passes = 0;
    std::smatch match;
    while (std::getline(stream, line)) {
        if (std::regex_search(line, match, inertLine)) {
            inertSeen = true;
            check.expect(match[1] == "0" && match[2] == "231", "every term takes part in the trials", line);
        } else if (std::regex_search(line, match, passLine)) {
            ++passes;
            const long passTrials = std::stol(match[2]);
            const long evaluations = std::stol(match[3]);
            trials += passTrials;
            check.expect(evaluations <= 30 * passTrials,
                         "pass " + std::string(match[1]) + " re-times at most 30 terms a trial", line);
        }
    }
    check.expect(inertSeen, "log gives the inert terms");
    check.expect(passes == 5, "log gives every rounding pass", std::to_string(passes));
    check.expect(trials > 0, "rounding ran trials", std::to_string(trials));
    return check.finish();
}

}  // namespace

int main(int argc, char** argv) {
    std::vector<std::string> rest;
    Session session = Session::fromArguments(argc, argv, rest);
    const std::map<std::string, std::function<int()>> cases = {
        {"prerepair_hold_room", [&] { return prerepairHoldRoom(session); }},
        {"met_hold_small_margin", [&] { return metHoldSmallMargin(session); }},
        {"gate_sinks_as_endpoints", [&] { return gateSinksAsEndpoints(session); }},
        {"group_lends_slack_lp", [&] { return groupLendsSlack(session, "lp"); }},
        {"group_lends_slack_flow", [&] { return groupLendsSlack(session, "flow"); }},
        {"mixed_corner_single_ratio", [&] { return mixedCornerSingleRatio(session); }},
        {"mixed_corner_ratio_range", [&] { return mixedCornerRatioRange(session); }},
        {"rounding_keeps_pin_sum", [&] { return roundingKeepsPinSum(session); }},
        {"rounding_guard_band", [&] { return roundingGuardBand(session); }},
        {"rounding_retimes_moved_bounds", [&] { return roundingRetimesMovedBounds(session); }},
        {"promote_through_r", [&] { return promoteThroughR(session); }},
        {"promote_look_ahead", [&] { return promoteLookAhead(session); }},
        {"promote_stop", [&] { return promoteStop(session); }},
        {"trim_hold_fix", [&] { return trimHoldFix(session); }},
        {"no_edits_reasons", [&] { return noEditsReasons(session); }},
        {"derated_loop_no_conflict", [&] { return deratedLoopNoConflict(session); }},
        {"unit_loop_certificate_lp", [&] { return unitLoopCertificate(session, "lp"); }},
        {"unit_loop_certificate_flow", [&] { return unitLoopCertificate(session, "flow"); }},
        {"reasons_after_schedule", [&] { return reasonsAfterSchedule(session); }},
        {"three_unit_loops_lp", [&] { return threeUnitLoops(session, "lp"); }},
        {"three_unit_loops_flow", [&] { return threeUnitLoops(session, "flow"); }},
        {"cap_latency", [&] { return capLatency(session); }},
        {"cap_spread", [&] { return capSpread(session); }},
        {"dont_touch", [&] { return dontTouch(session); }},
        {"zero_slack_ties", [&] { return zeroSlackTies(session); }},
        {"disconnected_node", [&] { return disconnectedNode(session); }},
        {"empty_graph", [&] { return emptyGraph(session); }},
        {"menu_limits", [&] { return menuLimits(session); }},
        {"menu_slew_max", [&] { return menuSlewMax(session); }},
        {"cap_latency_entry_lp", [&] { return capLatencyEntry(session, "lp"); }},
        {"cap_latency_entry_flow", [&] { return capLatencyEntry(session, "flow"); }},
        {"cap_spread_entry_lp", [&] { return capSpreadEntry(session, "lp"); }},
        {"cap_spread_entry_flow", [&] { return capSpreadEntry(session, "flow"); }},
        {"disturb_accounting", [&] { return disturbAccounting(session); }},
        {"leaf_fanout_shared", [&] { return leafFanout(session, "leaf_fanout_shared", 4); }},
        {"leaf_fanout_room", [&] { return leafFanout(session, "leaf_fanout_room", 6); }},
        {"leaf_fanout_full", [&] { return leafFanout(session, "leaf_fanout_full", 2); }},
        {"disturb_reference", [&] { return disturbReference(session); }},
        {"disturb_reference_pins", [&] { return disturbReferencePins(session); }},
        {"disturb_reference_inside", [&] { return disturbReferenceInside(session); }},
        {"self_loop_derates", [&] { return selfLoop(session); }},
        {"port_cycle_lp", [&] { return portCycle(session, "lp"); }},
        {"port_cycle_flow", [&] { return portCycle(session, "flow"); }},
        {"port_register_promote", [&] { return portRegisterPromote(session); }},
        {"port_records_absent", [&] { return portRecordsAbsent(session); }},
        {"port_alternative_proof", [&] { return portAlternativeProof(session); }},
        {"port_spread_cap", [&] { return portSpreadCap(session); }},
        {"port_setup_hold", [&] { return portSetupHold(session, true); }},
        {"port_setup_hold_register", [&] { return portSetupHold(session, false); }},
        {"port_spread_register", [&] { return portSpreadRegister(session); }},
        {"port_unused_no_effect", [&] { return portUnusedNoEffect(session); }},
        {"port_reject_repeated",
         [&] { return portRejected(session, "port_reject_repeated", [](auto& lines) { lines.push_back("port\trx_valid"); }); }},
        {"port_reject_short_record",
         [&] { return portRejected(session, "port_reject_short_record", [](auto& lines) { lines.push_back("port"); }); }},
        {"port_reject_long_record",
         [&] {
             return portRejected(session, "port_reject_long_record",
                                 [](auto& lines) { lines.push_back("port\tscan_en\tinput"); });
         }},
        {"port_reject_launch_point",
         [&] {
             return portRejected(session, "port_reject_launch_point",
                                 [](auto& lines) { editTerm(lines, "s_out", 6, "rx_valid"); });
         }},
        {"port_reject_capture_point",
         [&] {
             return portRejected(session, "port_reject_capture_point",
                                 [](auto& lines) { editTerm(lines, "s_in", 8, "tx_data[0]"); });
         }},
    };
    if (rest.size() == 1 && rest[0] == "--list") {
        for (const auto& [name, run] : cases) std::cout << name << std::endl;
        return 0;
    }
    bool expectRejection = false;
    if (!rest.empty() && rest[0] == "--expect-rejection") {
        expectRejection = true;
        rest.erase(rest.begin());
    }
    if (rest.size() != 1 || !cases.count(rest[0])) {
        std::cerr << "usage: engine_worked_cases --engine PATH [--work DIR] [--expect-rejection] CASE | --list"
                  << std::endl;
        return 2;
    }
    int result = cases.at(rest[0])();
    if (!expectRejection) return result;

    // A self-test passes only when a parsed schedule was rejected
    bool rejected = result != 0 && parsedAny;
    std::cout << (rejected ? "stand-in engine rejected as expected" : "stand-in engine NOT rejected") << std::endl;
    return rejected ? 0 : 1;
}
