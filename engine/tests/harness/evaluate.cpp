// Schedule evaluation and checks

#include "evaluate.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <iostream>
#include <limits>
#include <set>
#include <sstream>

namespace skewtest {

namespace {

std::string fixed(double value, int decimals = 6) {
    char buffer[64];
    std::snprintf(buffer, sizeof buffer, "%.*f", decimals, value);
    return buffer;
}

const std::set<std::string> reasonKinds = {"cycle", "latency_cap", "spread_cap", "dont_touch", "shortfall",
                                           "unscheduled"};
const std::set<std::string> provenKinds = {"cycle", "latency_cap", "spread_cap", "dont_touch"};

bool isRef(const std::string& node) { return node == "R"; }

}  // namespace

Check::Check(std::string name) : name_(std::move(name)) { std::cout << "== " << name_ << std::endl; }

void Check::section(const std::string& title) { std::cout << "-- " << title << std::endl; }

bool Check::expect(bool condition, const std::string& what, const std::string& detail) {
    if (condition) {
        ++passed_;
        std::cout << "   ok    " << what << (detail.empty() ? "" : " (" + detail + ")") << std::endl;
    } else {
        ++failed_;
        std::cout << "   FAIL  " << what << (detail.empty() ? "" : ": " + detail) << std::endl;
    }
    return condition;
}

bool Check::near(double actual, double expected, double tolerance, const std::string& what) {
    return expect(std::fabs(actual - expected) <= tolerance, what,
                  "got " + fixed(actual) + ", expected " + fixed(expected) + " +/- " + fixed(tolerance));
}

void Check::note(const std::string& text) { std::cout << "   note  " << text << std::endl; }

int Check::finish() {
    std::cout << "== " << name_ << (failed_ == 0 ? " passed" : " FAILED") << std::endl;
    std::cout << "checks: " << passed_ << " passed, " << failed_ << " failed" << std::endl;
    return failed_ == 0 ? 0 : 1;
}

Derates graphDerates(const Graph& graph) {
    Derates derates;
    derates.setupCapture = graph.param("setup_capture_derate");
    derates.setupLaunch = graph.param("setup_launch_derate");
    derates.holdLaunch = graph.param("hold_launch_derate");
    derates.holdCapture = graph.param("hold_capture_derate");
    return derates;
}

Shifts planningShifts(const Graph& graph, const std::map<std::string, double>& slow) {
    Shifts shifts;
    for (const auto& node : graph.nodes) {
        auto found = slow.find(node.id);
        double x = (found == slow.end() || isRef(node.id)) ? 0.0 : found->second;
        double a = node.ratioLo * x, b = node.ratioHi * x;
        shifts[node.id] = {x, x, std::min(a, b), std::max(a, b)};
    }
    return shifts;
}

void addOptionShift(Shifts& shifts, const Option& option) {
    NodeShift& shift = shifts[option.node];
    shift.slowLo += option.shiftSlow;
    shift.slowHi += option.shiftSlow;
    shift.fastLo += option.shiftFast;
    shift.fastHi += option.shiftFast;
}

void addDisturbShift(Shifts& shifts, const Disturb& disturb) {
    NodeShift& shift = shifts[disturb.node];
    if (!isRef(disturb.node)) {
        shift.slowLo += disturb.shiftSlow;
        shift.slowHi += disturb.shiftSlow;
        shift.fastLo += disturb.shiftFast;
        shift.fastHi += disturb.shiftFast;
        return;
    }
    // Widen R from zero to the figure, since only some of its sinks move
    shift.slowLo += std::min(0.0, disturb.shiftSlow);
    shift.slowHi += std::max(0.0, disturb.shiftSlow);
    shift.fastLo += std::min(0.0, disturb.shiftFast);
    shift.fastHi += std::max(0.0, disturb.shiftFast);
}

namespace {

NodeShift shiftOf(const Shifts& shifts, const std::string& node) {
    auto found = shifts.find(node);
    return found == shifts.end() ? NodeShift{} : found->second;
}

// A path inside one scheduled node keeps its slack, since the timer removes the pessimism of the
// common clock path. R takes the worse end of its disturb range at each end, even inside R.
bool shiftInvariant(const Term& term) { return term.launchNode == term.captureNode && !isRef(term.launchNode); }

}  // namespace

double setupAfter(const Term& term, const Shifts& shifts, const Derates& derates) {
    if (shiftInvariant(term)) return term.slack;
    return term.slack + derates.setupCapture * shiftOf(shifts, term.captureNode).slowLo -
           derates.setupLaunch * shiftOf(shifts, term.launchNode).slowHi;
}

double holdAfter(const Term& term, const Shifts& shifts, const Derates& derates) {
    if (shiftInvariant(term)) return term.slack;
    return term.slack + derates.holdLaunch * shiftOf(shifts, term.launchNode).fastLo -
           derates.holdCapture * shiftOf(shifts, term.captureNode).fastHi;
}

double termAfter(const Term& term, const Shifts& shifts, const Derates& derates) {
    return term.isSetupKind() ? setupAfter(term, shifts, derates) : holdAfter(term, shifts, derates);
}

double holdBound(const Term& term) { return std::min(term.slack, 0.0) - term.room; }

std::string pinKey(const std::string& mode, const std::string& pin, const std::string& check) {
    return mode + " " + pin + " " + check;
}

std::string pinKey(const Term& term) { return pinKey(term.mode, term.pin, term.check); }

std::map<std::string, std::vector<const Term*>> pinTerms(const Graph& graph) {
    std::map<std::string, std::vector<const Term*>> pins;
    for (const auto& term : graph.terms)
        if (!term.isFolded()) pins[pinKey(term)].push_back(&term);
    return pins;
}

double setupPinSum(const Graph& graph, const Shifts& shifts) {
    Derates derates = graphDerates(graph);
    double sum = 0.0;
    for (const auto& [key, terms] : pinTerms(graph)) {
        if (!terms.front()->isSetupKind()) continue;
        double worst = 0.0;
        for (const Term* term : terms) worst = std::min(worst, setupAfter(*term, shifts, derates));
        sum += worst;
    }
    return sum;
}

double holdShortfallSum(const Graph& graph, const Shifts& shifts) {
    Derates derates = graphDerates(graph);
    double sum = 0.0;
    for (const auto& [key, terms] : pinTerms(graph)) {
        if (!terms.front()->isHoldKind()) continue;
        double shortfall = 0.0;
        for (const Term* term : terms)
            if (term->slack < 0.0) shortfall = std::max(shortfall, -holdAfter(*term, shifts, derates));
        sum += shortfall;
    }
    return sum;
}

double totalSlackObjective(const Graph& graph, const std::map<std::string, double>& slow, bool withCosts) {
    Shifts shifts = planningShifts(graph, slow);
    double objective = setupPinSum(graph, shifts);
    if (withCosts) {
        double cost = graph.param("shift_cost");
        for (const auto& node : graph.nodes)
            if (!isRef(node.id)) objective -= cost * std::fabs(shifts[node.id].slowLo);
        if (graph.step() == "trim") objective -= graph.param("hold_weight") * holdShortfallSum(graph, shifts);
    }
    return objective;
}

double summaryNumber(const Schedule& schedule, const std::string& key, Check& check) {
    auto text = schedule.summaryText(key);
    if (!check.expect(text.has_value(), "summary " + key + " present")) return std::nan("");
    try {
        Number number = parseNumber(*text, "summary " + key);
        check.expect(number.decimals >= 4, "summary " + key + " printed with at least four decimals", *text);
        return number.value;
    } catch (const FormatError& error) {
        check.expect(false, "summary " + key + " parses", error.what());
        return std::nan("");
    }
}

namespace {

std::vector<std::string> splitOn(const std::string& text, const std::string& separator) {
    std::vector<std::string> parts;
    size_t start = 0;
    while (true) {
        size_t at = text.find(separator, start);
        if (at == std::string::npos) {
            parts.push_back(text.substr(start));
            return parts;
        }
        parts.push_back(text.substr(start, at - start));
        start = at + separator.size();
    }
}

// Split "name key=value key=value" into its name and fields, noting a repeated or malformed field
std::string clauseFields(const std::string& clause, std::map<std::string, std::string>& fields,
                         std::vector<std::string>& errors) {
    std::vector<std::string> words = splitOn(clause, " ");
    for (size_t i = 1; i < words.size(); ++i) {
        size_t equals = words[i].find('=');
        if (equals == std::string::npos || equals == 0) {
            errors.push_back("field '" + words[i] + "' of clause '" + clause + "' is not KEY=VALUE");
            continue;
        }
        if (!fields.emplace(words[i].substr(0, equals), words[i].substr(equals + 1)).second)
            errors.push_back("field '" + words[i].substr(0, equals) + "' repeated in clause '" + clause + "'");
    }
    return words.front();
}

// Parse NODE:VALUE,NODE:VALUE
std::vector<std::pair<std::string, Number>> weightedNodes(const std::string& text, const std::string& what) {
    std::vector<std::pair<std::string, Number>> list;
    if (text.empty()) return list;
    for (const std::string& item : splitOn(text, ",")) {
        size_t colon = item.rfind(':');
        if (colon == std::string::npos || colon == 0) throw FormatError(what + " item '" + item + "' is not NODE:VALUE");
        list.emplace_back(item.substr(0, colon), parseNumber(item.substr(colon + 1), what + " of " + item.substr(0, colon)));
    }
    return list;
}

}  // namespace

CertificateDetail parseDetail(const std::string& detail) {
    CertificateDetail parsed;
    for (const std::string& clause : splitOn(detail, "; ")) {
        try {
            if (clause.rfind("total=", 0) == 0) {
                if (parsed.total) parsed.errors.push_back("total= written twice");
                parsed.total = parseNumber(clause.substr(6), "total");
                continue;
            }
            if (clause.rfind("nodes=", 0) == 0) {
                if (parsed.nodes) parsed.errors.push_back("nodes= written twice");
                parsed.nodes = splitOn(clause.substr(6), ",");
                continue;
            }
            std::map<std::string, std::string> fields;
            std::string name = clauseFields(clause, fields, parsed.errors);
            auto take = [&](const std::string& key) {
                auto found = fields.find(key);
                if (found == fields.end()) throw FormatError("clause '" + clause + "' lacks " + key + "=");
                std::string value = found->second;
                fields.erase(found);
                return value;
            };
            if (name == "latency_cap") {
                LatencyClause cap;
                cap.node = take("node");
                cap.limit = parseNumber(take("limit"), "latency_cap limit");
                cap.latency = parseNumber(take("latency"), "latency_cap latency");
                cap.multiplier = parseNumber(take("multiplier"), "latency_cap multiplier");
                cap.contribution = parseNumber(take("contribution"), "latency_cap contribution");
                parsed.latency.push_back(cap);
            } else if (name == "spread_cap") {
                SpreadClause cap;
                cap.limit = parseNumber(take("limit"), "spread_cap limit");
                cap.multiplier = parseNumber(take("multiplier"), "spread_cap multiplier");
                cap.latest = weightedNodes(take("latest"), "spread_cap latest");
                cap.earliest = weightedNodes(take("earliest"), "spread_cap earliest");
                cap.contribution = parseNumber(take("contribution"), "spread_cap contribution");
                parsed.spread.push_back(cap);
            } else if (name == "dont_touch") {
                parsed.dontTouch.push_back(take("node"));
            } else {
                parsed.errors.push_back("unknown clause '" + clause + "'");
                continue;
            }
            for (const auto& [key, value] : fields)
                parsed.errors.push_back("clause '" + name + "' has an unknown field " + key + "=" + value);
        } catch (const FormatError& error) {
            parsed.errors.push_back(error.what());
        }
    }
    return parsed;
}

std::string rPoint(const Graph& graph, const std::string& point) {
    return graph.isPort(point) ? std::string(portPoint) : point;
}

bool checkCertificate(const Graph& graph, const Schedule& schedule, const CertificateRecord& certificate,
                      Check& check) {
    Derates derates = graphDerates(graph);
    const std::string label = "certificate " + certificate.id + " (" + certificate.kind + ")";
    bool good = true;
    auto require = [&](bool condition, const std::string& what, const std::string& detail = "") {
        good = check.expect(condition, label + ": " + what, detail) && good;
    };

    if (!provenKinds.count(certificate.kind)) {
        require(reasonKinds.count(certificate.kind) > 0, "kind is a reason kind", certificate.kind);
        check.note(label + ": " + certificate.detail);
        return good;
    }

    std::vector<const MemberRecord*> members;
    for (const auto& member : schedule.members)
        if (member.certificateId == certificate.id) members.push_back(&member);
    require(!members.empty(), "has members");

    double sumPrinted = 0.0, sumGraph = 0.0, sumTolerance = certificate.sum.halfUnit() + 1e-6;
    std::map<std::string, double> residual, residualTolerance;
    std::set<std::string> entries, exits, pathNodes;
    bool membersValid = true;
    for (const MemberRecord* member : members) {
        const Term* term = graph.findTerm(member->termId);
        if (!term) {
            require(false, "member term " + member->termId + " exists");
            membersValid = false;
            continue;
        }
        double m = member->multiplier.value;
        if (m < 0.0) require(false, "multiplier of " + term->id + " is non-negative", fixed(m));
        if (term->isFolded()) require(false, "member " + term->id + " is not a folded term");
        if (std::fabs(member->slack.value - term->slack) > member->slack.halfUnit() + 1e-6) {
            require(false, "member " + term->id + " slack equals the graph's",
                    fixed(member->slack.value) + " vs " + fixed(term->slack));
            membersValid = false;
        }
        sumPrinted += m * member->slack.value;
        sumGraph += m * term->slack;
        sumTolerance += member->multiplier.halfUnit() * std::fabs(member->slack.value) + m * member->slack.halfUnit();
        if (m > 1e-9) {
            pathNodes.insert(term->launchNode);
            pathNodes.insert(term->captureNode);
        }

        // Accumulate shift coefficients with derates and ratio
        double ratio = 1.0, ratioError = 0.0;
        if (term->isHoldKind()) {
            if (!member->ratio) {
                require(false, "hold member " + term->id + " prints a ratio");
                membersValid = false;
            } else {
                ratio = member->ratio->value;
                ratioError = member->ratio->halfUnit();
                for (const std::string& end : {term->launchNode, term->captureNode}) {
                    const Node* node = graph.findNode(end);
                    if (node && !isRef(end) && (ratio < node->ratioLo - ratioError - 1e-9 ||
                                                ratio > node->ratioHi + ratioError + 1e-9)) {
                        require(false, "ratio of " + term->id + " lies within node " + end + "'s ratio bounds",
                                fixed(ratio, 4) + " outside [" + fixed(node->ratioLo, 4) + ", " +
                                    fixed(node->ratioHi, 4) + "]");
                        membersValid = false;
                    }
                }
            }
            residual[term->launchNode] += m * derates.holdLaunch * ratio;
            residual[term->captureNode] -= m * derates.holdCapture * ratio;
            residualTolerance[term->launchNode] +=
                derates.holdLaunch * (member->multiplier.halfUnit() * ratio + m * ratioError);
            residualTolerance[term->captureNode] +=
                derates.holdCapture * (member->multiplier.halfUnit() * ratio + m * ratioError);

            // A hold constraint runs from launch to capture, and every port is one point of R
            if (m > 1e-9 && isRef(term->launchNode)) exits.insert(rPoint(graph, term->launchPoint));
            if (m > 1e-9 && isRef(term->captureNode)) entries.insert(rPoint(graph, term->capturePoint));
        } else {
            if (member->ratio) require(false, "setup member " + term->id + " has an empty ratio");
            residual[term->captureNode] += m * derates.setupCapture;
            residual[term->launchNode] -= m * derates.setupLaunch;
            residualTolerance[term->captureNode] += derates.setupCapture * member->multiplier.halfUnit();
            residualTolerance[term->launchNode] += derates.setupLaunch * member->multiplier.halfUnit();

            // A setup constraint runs from capture to launch
            if (m > 1e-9 && isRef(term->captureNode)) exits.insert(rPoint(graph, term->capturePoint));
            if (m > 1e-9 && isRef(term->launchNode)) entries.insert(rPoint(graph, term->launchPoint));
        }
    }
    if (!membersValid || members.empty()) return false;

    require(std::fabs(sumPrinted - sumGraph) <= sumTolerance, "sum of members from the graph's slacks",
            fixed(sumGraph));
    require(std::fabs(certificate.sum.value - sumPrinted) <= sumTolerance, "SUM is the weighted member sum alone",
            fixed(certificate.sum.value) + " vs " + fixed(sumPrinted));
    require(certificate.sum.value < 0.0, "sum is negative", fixed(certificate.sum.value));

    // Check the same-point rule, where a proof closed by a bound may touch R on one side only
    auto pointList = [](const std::set<std::string>& points) {
        std::string text;
        for (const auto& point : points) text += (text.empty() ? "" : ",") + point;
        return text.empty() ? std::string("none") : text;
    };
    if (certificate.kind == "cycle" || (!entries.empty() && !exits.empty()))
        require(entries == exits, "enters and leaves R at the same points",
                "enters at " + pointList(entries) + ", leaves at " + pointList(exits));

    // Check DETAIL clauses against the caps and the graph
    CertificateDetail detail = parseDetail(certificate.detail);
    for (const auto& error : detail.errors) require(false, "DETAIL parses", error);
    const bool anyCap = !detail.latency.empty() || !detail.spread.empty();
    const std::string kindFromDetail = !detail.latency.empty()      ? "latency_cap"
                                       : !detail.spread.empty()     ? "spread_cap"
                                       : !detail.dontTouch.empty()  ? "dont_touch"
                                                                    : "cycle";
    require(kindFromDetail == certificate.kind, "kind is the first bound that DETAIL names",
            kindFromDetail + " from '" + certificate.detail + "'");
    require(detail.total.has_value() == anyCap, "total= written exactly when a cap clause is",
            certificate.detail);
    const bool plainCycle = !anyCap && detail.dontTouch.empty();
    require(detail.nodes.has_value() == plainCycle, "nodes= written exactly when no other clause is",
            certificate.detail);
    if (detail.nodes) {
        std::set<std::string> listed(detail.nodes->begin(), detail.nodes->end());
        require(listed == pathNodes, "nodes= lists the nodes of the member paths",
                pointList(listed) + " vs " + pointList(pathNodes));
    }

    const double latencyMax = graph.param("latency_max");
    const double spreadMax = graph.param("spread_max");
    std::map<std::string, double> closed, closedTolerance;
    double contributions = 0.0, contributionsGraph = 0.0, totalTolerance = sumTolerance;
    for (const auto& cap : detail.latency) {
        const Node* node = graph.findNode(cap.node);
        if (!node || isRef(cap.node)) {
            require(false, "latency_cap names a scheduled node", cap.node);
            continue;
        }
        double mu = cap.multiplier.value, room = latencyMax - node->latSlow;
        require(mu >= 0.0, "latency_cap multiplier of " + cap.node + " is non-negative", fixed(mu));
        require(std::fabs(cap.limit.value - latencyMax) <= cap.limit.halfUnit() + 1e-9,
                "latency_cap limit is latency_max", fixed(cap.limit.value) + " vs " + fixed(latencyMax));
        require(std::fabs(cap.latency.value - node->latSlow) <= cap.latency.halfUnit() + 1e-9,
                "latency_cap latency is LAT_SLOW of " + cap.node,
                fixed(cap.latency.value) + " vs " + fixed(node->latSlow));
        double tolerance = cap.contribution.halfUnit() + cap.multiplier.halfUnit() * std::fabs(room) +
                           mu * (cap.limit.halfUnit() + cap.latency.halfUnit()) + 1e-9;
        require(std::fabs(cap.contribution.value - mu * room) <= tolerance,
                "latency_cap contribution of " + cap.node + " is multiplier * (limit - latency)",
                fixed(cap.contribution.value) + " vs " + fixed(mu * room));
        contributions += cap.contribution.value;
        contributionsGraph += mu * room;
        totalTolerance += cap.contribution.halfUnit() + cap.multiplier.halfUnit() * std::fabs(room);
        closed[cap.node] += mu;
        closedTolerance[cap.node] += cap.multiplier.halfUnit();
    }
    for (const auto& cap : detail.spread) {
        double c = cap.multiplier.value, sumLatest = 0.0, sumEarliest = 0.0, weightError = cap.multiplier.halfUnit();
        double value = c * spreadMax, error = cap.contribution.halfUnit() + cap.multiplier.halfUnit() * spreadMax;
        require(c >= 0.0, "spread_cap multiplier is non-negative", fixed(c));
        require(std::fabs(cap.limit.value - spreadMax) <= cap.limit.halfUnit() + 1e-9, "spread_cap limit is spread_max",
                fixed(cap.limit.value) + " vs " + fixed(spreadMax));
        for (const auto& [side, list] : {std::make_pair(+1, &cap.latest), std::make_pair(-1, &cap.earliest)}) {
            double weightSum = 0.0, weightSumError = weightError;
            for (const auto& [id, weight] : *list) {
                const Node* node = graph.findNode(id);
                if (!node || isRef(id)) {
                    require(false, "spread_cap names a scheduled node", id);
                    continue;
                }
                require(weight.value >= 0.0, "spread_cap weight of " + id + " is non-negative", fixed(weight.value));
                weightSum += weight.value;
                weightSumError += weight.halfUnit();
                value += -side * weight.value * node->latSlow;
                error += weight.halfUnit() * node->latSlow;
                closed[id] += side * weight.value;
                closedTolerance[id] += weight.halfUnit();
            }
            require(std::fabs(weightSum - c) <= weightSumError + 1e-9,
                    std::string("spread_cap ") + (side > 0 ? "latest" : "earliest") + " weights sum to its multiplier",
                    fixed(weightSum) + " vs " + fixed(c));
            (side > 0 ? sumLatest : sumEarliest) = weightSum;
        }
        require(std::fabs(cap.contribution.value - value) <= error + 1e-9,
                "spread_cap contribution is c * S - sum a * t_K + sum b * t_J",
                fixed(cap.contribution.value) + " vs " + fixed(value));
        contributions += cap.contribution.value;
        contributionsGraph += value;
        totalTolerance += error;
    }
    for (const auto& id : detail.dontTouch) {
        const Node* node = graph.findNode(id);
        require(node && node->dontTouch, "dont_touch names a dont-touch node", id);
    }
    if (detail.total) {
        double printed = detail.total->value, tolerance = totalTolerance + detail.total->halfUnit();
        require(std::fabs(printed - (certificate.sum.value + contributions)) <=
                    tolerance + certificate.sum.halfUnit(),
                "total is SUM plus every printed contribution",
                fixed(printed) + " vs " + fixed(certificate.sum.value + contributions));
        require(std::fabs(printed - (sumGraph + contributionsGraph)) <= tolerance,
                "total recomputes from the members, the caps and the graph",
                fixed(printed) + " vs " + fixed(sumGraph + contributionsGraph));
        require(printed < 0.0, "total is negative", fixed(printed));
    }

    // Weighted shifts cancel at every node that can move, less what the named caps close
    std::set<std::string> named(detail.dontTouch.begin(), detail.dontTouch.end());
    std::set<std::string> nodes;
    for (const auto& [id, value] : residual) nodes.insert(id);
    for (const auto& [id, value] : closed) nodes.insert(id);
    for (const auto& id : nodes) {
        if (isRef(id)) continue;
        const Node* node = graph.findNode(id);
        double open = residual[id] - closed[id];
        if (std::fabs(open) <= residualTolerance[id] + closedTolerance[id] + 1e-6) continue;
        // A node that cannot move needs no closure, and the clause naming its zero bound is only noted
        if (node && node->dontTouch) {
            if (!named.count(id))
                check.note(label + ": dont-touch node " + id + " holds " + fixed(open) +
                           " of weighted shift without a dont_touch clause");
            continue;
        }
        require(false, "weighted shift of node " + id + " cancels or is closed by a bound that DETAIL names",
                fixed(open) + " left open");
    }
    return good;
}

bool checkPromotes(const Graph& graph, const Schedule& schedule, Check& check) {
    std::set<std::string> rPoints;
    for (const auto& term : graph.terms) {
        if (isRef(term.launchNode)) rPoints.insert(term.launchPoint);
        if (isRef(term.captureNode)) rPoints.insert(term.capturePoint);
    }
    bool good = true;
    for (const auto& point : schedule.promotes) {
        good = check.expect(rPoints.count(point) > 0, "promote names a point of R", point) && good;
        good = check.expect(!graph.isPort(point), "promote names a register, never a port", point) && good;
    }
    return good;
}

Evaluation checkSchedule(const Graph& graph, const Menu& menu, const Schedule& schedule, Check& check,
                         const CheckOptions& options) {
    Evaluation evaluation;
    Derates derates = graphDerates(graph);
    const bool trim = graph.step() == "trim";
    const double wns = graph.param("wns");
    auto pins = pinTerms(graph);

    // Check summary
    check.section("summary");
    auto status = schedule.summaryText("status");
    check.expect(status && *status == "ok", "summary status is ok", status.value_or("missing"));
    bool anySetup = false;
    for (const auto& term : graph.terms) anySetup = anySetup || term.isSetupKind();
    if (anySetup)
        summaryNumber(schedule, "beta", check);
    else
        check.expect(schedule.summaryText("beta").has_value(), "summary beta present, no setup term bounds it",
                     schedule.summaryText("beta").value_or("missing"));
    double wnsBefore = summaryNumber(schedule, "wns_before", check);
    double wnsAfter = summaryNumber(schedule, "wns_after", check);
    double tnsBefore = summaryNumber(schedule, "tns_before", check);
    double tnsAfter = summaryNumber(schedule, "tns_after", check);
    double holdShortfall = summaryNumber(schedule, "hold_shortfall", check);

    // Check targets
    check.section("targets");
    std::set<std::string> seenTargets;
    bool targetsComplete = true;
    double objectiveTolerance = 1e-6;
    for (const auto& target : schedule.targets) {
        const Node* node = graph.findNode(target.node);
        if (!check.expect(node != nullptr, "target node " + target.node + " exists")) {
            targetsComplete = false;
            continue;
        }
        if (!check.expect(seenTargets.insert(target.node).second, "one target for node " + target.node))
            targetsComplete = false;
        double x = target.xSlow.value, half = target.xSlow.halfUnit();
        evaluation.target[target.node] = x;
        evaluation.targetHalfUnit[target.node] = half;
        if (isRef(target.node)) {
            check.expect(std::fabs(x) <= half, "target of R is zero", fixed(x));
            continue;
        }
        if (x < node->lo - half - 1e-7 || x > node->hi + half + 1e-7)
            check.expect(false, "target of " + node->id + " within [LO, HI]",
                         fixed(x) + " outside [" + fixed(node->lo) + ", " + fixed(node->hi) + "]");
        if (node->dontTouch || (node->lo == 0.0 && node->hi == 0.0))
            check.expect(std::fabs(x) <= half, "dont-touch node " + node->id + " has target zero", fixed(x));
        double a = node->ratioLo * x, b = node->ratioHi * x;
        double tolerance = std::max(node->ratioLo, node->ratioHi) * half + target.yFastLo.halfUnit() + 1e-6;
        if (std::fabs(target.yFastLo.value - std::min(a, b)) > tolerance ||
            std::fabs(target.yFastHi.value - std::max(a, b)) > tolerance + target.yFastHi.halfUnit())
            check.expect(false, "fast range of " + node->id + " is the ratio products",
                         fixed(target.yFastLo.value) + ".." + fixed(target.yFastHi.value) + " vs " +
                             fixed(std::min(a, b)) + ".." + fixed(std::max(a, b)));
    }
    for (const auto& node : graph.nodes)
        if (!isRef(node.id) && !seenTargets.count(node.id)) {
            check.expect(false, "target given for node " + node.id);
            targetsComplete = false;
        }
    check.expect(targetsComplete, "one target for every scheduled node",
                 std::to_string(schedule.targets.size()) + " records");

    // Check that the continuous schedule keeps every hard term and the WNS floor
    if (options.checkTargets && targetsComplete) {
        Shifts planned = planningShifts(graph, evaluation.target);
        int violations = 0;
        for (const auto& term : graph.terms) {
            double after = termAfter(term, planned, derates);
            double error = 1e-6;
            for (const std::string& end : {term.launchNode, term.captureNode})
                if (!isRef(end)) error += 1.05 * evaluation.targetHalfUnit[end];
            if (term.isHoldKind()) {
                if (after < holdBound(term) - error) {
                    ++violations;
                    check.expect(false, "target keeps hold term " + term.id,
                                 fixed(after) + " < " + fixed(holdBound(term)));
                }
            } else if (after < wns - error) {
                ++violations;
                check.expect(false, "target keeps setup term " + term.id + " above the WNS floor",
                             fixed(after) + " < " + fixed(wns));
            }
        }
        double latest = -1e9, earliest = 1e9, capError = 0.0;
        for (const auto& node : graph.nodes) {
            if (isRef(node.id)) continue;
            double latency = node.latSlow + evaluation.target[node.id];
            double half = evaluation.targetHalfUnit[node.id] + 1e-6;
            capError = std::max(capError, half);
            if (latency > graph.latencyLimit(node) + half) {
                ++violations;
                check.expect(false, "target of " + node.id + " keeps the latency cap",
                             fixed(latency) + " > " + fixed(graph.latencyLimit(node)));
            }
            latest = std::max(latest, latency);
            earliest = std::min(earliest, latency);
        }
        if (latest >= earliest && latest - earliest > graph.spreadLimit() + 2 * capError) {
            ++violations;
            check.expect(false, "targets keep the spread cap",
                         fixed(latest - earliest) + " > " + fixed(graph.spreadLimit()));
        }
        check.expect(violations == 0, "continuous targets keep every hard term, cap and the WNS floor");

        // Score the targets as the total-slack step does, with print precision as tolerance
        evaluation.targetObjective = totalSlackObjective(graph, evaluation.target);
        for (const auto& [key, terms] : pins) {
            if (!terms.front()->isSetupKind()) continue;
            double worstError = 0.0;
            for (const Term* term : terms) {
                double error = 0.0;
                if (!isRef(term->captureNode))
                    error += derates.setupCapture * evaluation.targetHalfUnit[term->captureNode];
                if (!isRef(term->launchNode))
                    error += derates.setupLaunch * evaluation.targetHalfUnit[term->launchNode];
                worstError = std::max(worstError, error);
            }
            objectiveTolerance += worstError;
        }
        for (const auto& node : graph.nodes)
            if (!isRef(node.id)) objectiveTolerance += graph.param("shift_cost") * evaluation.targetHalfUnit[node.id];
        if (trim)
            for (const auto& term : graph.terms) {
                if (!term.isHoldKind() || term.slack >= 0.0) continue;
                double error = 0.0;
                for (const std::string& end : {term.launchNode, term.captureNode})
                    if (!isRef(end))
                        error += 1.05 * graph.findNode(end)->ratioHi * evaluation.targetHalfUnit[end];
                objectiveTolerance += graph.param("hold_weight") * error;
            }
        evaluation.targetObjectiveTolerance = objectiveTolerance;
        evaluation.complete = true;
    }

    // Check choices against the menu
    check.section("choices");
    for (const auto& node : graph.nodes) evaluation.rounded[node.id] = {};
    std::set<std::string> chosenOptions;
    for (const auto& choice : schedule.choices) {
        const Option* option = menu.findOption(choice.optionId);
        if (!check.expect(option != nullptr, "choice " + choice.optionId + " is a menu option")) continue;
        check.expect(option->node == choice.node, "choice " + choice.optionId + " belongs to node " + choice.node,
                     "menu says " + option->node);
        check.expect(!evaluation.choiceByNode.count(choice.node), "at most one choice at node " + choice.node);
        evaluation.choiceByNode[choice.node] = &choice;
        chosenOptions.insert(option->id);
        check.expect(std::fabs(choice.shiftSlow.value - option->shiftSlow) <= choice.shiftSlow.halfUnit() + 1e-6 &&
                         std::fabs(choice.shiftFast.value - option->shiftFast) <= choice.shiftFast.halfUnit() + 1e-6,
                     "choice " + option->id + " copies the menu's shifts");
        check.expect(choice.command == option->command, "choice " + option->id + " copies COMMAND unchanged");
        check.expect(option->fanout <= 8, "choice " + option->id + " keeps the fanout limit of 8",
                     std::to_string(option->fanout));
        check.expect(option->slewTyp <= graph.slewLimit() + 1e-9,
                     "choice " + option->id + " keeps the slew limit of " + fixed(graph.slewLimit(), 4) + " ns",
                     fixed(option->slewTyp, 4));
        const Node* node = graph.findNode(choice.node);
        if (node) check.expect(!node->dontTouch, "choice " + option->id + " is not at a dont-touch node");
        addOptionShift(evaluation.rounded, *option);
    }
    for (const auto& disturb : menu.disturbs)
        if (chosenOptions.count(disturb.optionId)) addDisturbShift(evaluation.rounded, disturb);

    // Check that the chosen options fit every leaf's free fanout
    if (menu.version >= 2) {
        std::map<std::string, int> loads;
        for (const auto& id : chosenOptions) {
            const Option* option = menu.findOption(id);
            if (option->leafNet != "-" && option->loads > 0) loads[option->leafNet] += option->loads;
        }
        for (const auto& [net, count] : loads) {
            const Leaf* leaf = nullptr;
            for (const auto& entry : graph.leaves)
                if (entry.net == net) leaf = &entry;
            if (!check.expect(leaf != nullptr, "leaf " + net + " of a chosen option has a leaf record")) continue;
            check.expect(count <= leaf->free, "chosen options fit leaf " + net,
                         std::to_string(count) + " loads against free " + std::to_string(leaf->free));
        }
    }

    // Check the rounded schedule against every hard term and the floor
    check.section("rounded schedule");
    int roundedViolations = 0;
    for (const auto& term : graph.terms) {
        double after = termAfter(term, evaluation.rounded, derates);
        if (term.isHoldKind() && after < holdBound(term) - 1e-6) {
            ++roundedViolations;
            check.expect(false, "rounded schedule keeps hold term " + term.id,
                         fixed(after) + " < " + fixed(holdBound(term)));
        } else if (term.isSetupKind() && after < wns - 1e-6) {
            ++roundedViolations;
            check.expect(false, "rounded schedule keeps setup term " + term.id + " above the WNS floor",
                         fixed(after) + " < " + fixed(wns));
        }
    }
    double latest = -1e9, earliest = 1e9;
    for (const auto& node : graph.nodes) {
        if (isRef(node.id)) continue;
        double x = evaluation.rounded[node.id].slowLo;
        // A disturb may carry a node past its own menu's reach, which is realized all the same
        if (x < node.lo - 1e-6 || x > node.hi + 1e-6)
            check.note("rounded shift of " + node.id + " " + fixed(x) + " lies outside [LO, HI] through disturbs");
        if (node.dontTouch && std::fabs(x) > 1e-9) {
            ++roundedViolations;
            check.expect(false, "dont-touch node " + node.id + " keeps zero shift", fixed(x));
        }
        double latency = node.latSlow + x;
        if (latency > graph.latencyLimit(node) + 1e-6) {
            ++roundedViolations;
            check.expect(false, "rounded shift of " + node.id + " keeps the latency cap", fixed(latency));
        }
        latest = std::max(latest, latency);
        earliest = std::min(earliest, latency);
    }
    if (latest >= earliest && latest - earliest > graph.spreadLimit() + 1e-6) {
        ++roundedViolations;
        check.expect(false, "rounded schedule keeps the spread cap", fixed(latest - earliest));
    }
    check.expect(roundedViolations == 0, "rounded choices keep every hard term, cap and the WNS floor");

    // Check pin records against a recomputation from the rounded choices
    check.section("pins");
    std::set<std::string> listed;
    int pinErrors = 0;
    for (const auto& pin : schedule.pins) {
        std::string key = pinKey(pin.mode, pin.pin, pin.check);
        auto found = pins.find(key);
        if (found == pins.end()) {
            ++pinErrors;
            check.expect(false, "pin record " + key + " names a term pin");
            continue;
        }
        if (!listed.insert(key).second) {
            ++pinErrors;
            check.expect(false, "pin " + key + " listed once");
        }
        evaluation.pinByKey[key] = &pin;
        double before = 1e9, after = 1e9;
        for (const Term* term : found->second) {
            before = std::min(before, term->slack);
            after = std::min(after, termAfter(*term, evaluation.rounded, derates));
        }
        evaluation.afterByKey[key] = after;
        if (std::fabs(pin.slackBefore.value - before) > pin.slackBefore.halfUnit() + 1e-6) {
            ++pinErrors;
            check.expect(false, "pin " + key + " slack before", fixed(pin.slackBefore.value) + " vs " + fixed(before));
        }
        if (std::fabs(pin.slackAfter.value - after) > pin.slackAfter.halfUnit() + 1e-6) {
            ++pinErrors;
            check.expect(false, "pin " + key + " slack after matches the rounded choices",
                         fixed(pin.slackAfter.value) + " vs " + fixed(after));
        }
    }
    for (const auto& [key, terms] : pins)
        if (!listed.count(key)) {
            ++pinErrors;
            check.expect(false, "pin " + key + " is listed");
        }
    check.expect(pinErrors == 0, "every term pin listed once with its slack before and after",
                 std::to_string(pins.size()) + " pins");

    // Check summary figures against the pins
    double tnsBeforeRecomputed = 0.0, tnsAfterRecomputed = 0.0, wnsPins = 1e9, wnsTerms = 1e9, shortfall = 0.0;
    for (const auto& [key, terms] : pins) {
        double before = 1e9, after = 1e9;
        for (const Term* term : terms) {
            before = std::min(before, term->slack);
            after = std::min(after, termAfter(*term, evaluation.rounded, derates));
        }
        if (terms.front()->isSetupKind()) {
            tnsBeforeRecomputed += std::min(before, 0.0);
            tnsAfterRecomputed += std::min(after, 0.0);
            wnsPins = std::min(wnsPins, after);
        } else {
            shortfall += std::max(0.0, -after);
        }
    }
    for (const auto& term : graph.terms)
        if (term.isSetupKind()) wnsTerms = std::min(wnsTerms, termAfter(term, evaluation.rounded, derates));
    evaluation.tnsAfter = tnsAfterRecomputed;
    evaluation.tnsBefore = tnsBeforeRecomputed;
    evaluation.wnsAfter = std::min(wnsPins, wnsTerms);
    double sumTolerance = 1e-4 + 1e-6 * pins.size();
    check.near(tnsBefore, tnsBeforeRecomputed, sumTolerance, "summary tns_before is the sum of failing setup pins");
    check.near(tnsAfter, tnsAfterRecomputed, sumTolerance, "summary tns_after recomputes from the rounded choices");
    // In the trim step a setup loss may buy a hold fix, so compare the weighted sum
    double shortfallBefore = 0.0;
    for (const auto& [key, terms] : pins) {
        if (!terms.front()->isHoldKind()) continue;
        double before = 0.0;
        for (const Term* term : terms) before = std::min(before, term->slack);
        shortfallBefore -= before;
    }
    double weight = trim ? graph.param("hold_weight") : 0.0;
    check.expect(tnsAfterRecomputed - weight * shortfall >= tnsBeforeRecomputed - weight * shortfallBefore - 1e-6,
                 trim ? "rounded TNS less weighted hold shortfall no worse than before" : "rounded TNS no worse than before",
                 fixed(tnsAfterRecomputed - weight * shortfall) + " vs " +
                     fixed(tnsBeforeRecomputed - weight * shortfallBefore));
    double wnsBeforePins = 1e9, wnsBeforeTerms = 1e9;
    for (const auto& term : graph.terms)
        if (term.isSetupKind()) {
            wnsBeforeTerms = std::min(wnsBeforeTerms, term.slack);
            if (!term.isFolded()) wnsBeforePins = std::min(wnsBeforePins, term.slack);
        }
    check.expect(std::fabs(wnsBefore - wns) <= 1e-4 || std::fabs(wnsBefore - wnsBeforePins) <= 1e-4 ||
                     std::fabs(wnsBefore - wnsBeforeTerms) <= 1e-4,
                 "summary wns_before is the block's WNS", fixed(wnsBefore) + " vs " + fixed(wns));
    if (anySetup)
        check.expect(std::fabs(wnsAfter - wnsPins) <= 1e-4 || std::fabs(wnsAfter - wnsTerms) <= 1e-4,
                     "summary wns_after recomputes", fixed(wnsAfter) + " vs " + fixed(std::min(wnsPins, wnsTerms)));
    check.expect((!anySetup || wnsAfter >= wns - 1e-4) && wnsTerms >= wns - 1e-6, "WNS never falls below the floor",
                 fixed(wnsTerms) + " vs floor " + fixed(wns));
    if (trim)
        check.near(holdShortfall, shortfall, sumTolerance, "summary hold_shortfall is the hold miss left after rounding");
    else
        check.note("schedule step: hold_shortfall " + fixed(holdShortfall) + " left to the stock repair");

    // Check reasons, one per failing pin in a mode whatever its checks
    check.section("reasons");
    std::map<std::string, std::vector<std::string>> keysByPin;
    for (const auto& [key, terms] : pins) keysByPin[terms.front()->mode + " " + terms.front()->pin].push_back(key);
    auto printedAfter = [&](const std::string& key) {
        auto found = evaluation.pinByKey.find(key);
        return found != evaluation.pinByKey.end() ? found->second->slackAfter.value : evaluation.afterByKey[key];
    };
    for (const auto& reason : schedule.reasons) {
        std::string modePin = reason.mode + " " + reason.pin;
        auto keys = keysByPin.find(modePin);
        if (!check.expect(keys != keysByPin.end(), "reason names a term pin", modePin)) continue;
        evaluation.reasonsByPin[modePin].push_back(&reason);
        check.expect(reasonKinds.count(reason.kind) > 0, "reason kind of " + reason.pin + " is known", reason.kind);
        if (provenKinds.count(reason.kind) && reason.certificateId.empty() && !schedule.promotes.empty()) {
            check.note("reason of " + reason.pin + " withholds its certificate while promote records stand");
        } else if (provenKinds.count(reason.kind)) {
            const CertificateRecord* certificate = schedule.findCertificate(reason.certificateId);
            if (check.expect(certificate != nullptr, "reason of " + reason.pin + " cites an existing certificate",
                             reason.certificateId)) {
                check.expect(certificate->kind == reason.kind, "certificate kind matches reason kind of " + reason.pin,
                             certificate->kind + " vs " + reason.kind);
                bool ownTerm = false;
                for (const auto& member : schedule.members)
                    if (member.certificateId == certificate->id) {
                        const Term* term = graph.findTerm(member.termId);
                        if (term && term->mode == reason.mode && term->pin == reason.pin && member.multiplier.value > 0)
                            ownTerm = true;
                    }
                check.expect(ownTerm, "certificate of " + reason.pin + " contains the pin's own term");
            }
        }
        if (reason.kind == "unscheduled") {
            bool insideNode = false;
            for (const std::string& key : keys->second)
                for (const Term* term : pins[key])
                    if (term->launchNode == term->captureNode && termAfter(*term, evaluation.rounded, derates) < 0.0)
                        insideNode = true;
            check.expect(insideNode, "unscheduled reason of " + reason.pin + " has a failing path inside one node");
        }
    }
    int missing = 0, extra = 0;
    for (const auto& [modePin, keys] : keysByPin) {
        double printed = 1e9, printedHold = 1e9;
        bool onlyRef = true;
        size_t failingChecks = 0;
        for (const std::string& key : keys) {
            bool hold = pins[key].front()->isHoldKind();
            if (printedAfter(key) < -5e-5) ++failingChecks;
            // A hold miss at the schedule step is left to the stock repair's padding
            if (hold && !trim)
                printedHold = std::min(printedHold, printedAfter(key));
            else
                printed = std::min(printed, printedAfter(key));
            for (const Term* term : pins[key])
                if (!(isRef(term->launchNode) && isRef(term->captureNode))) onlyRef = false;
        }
        if (printedHold < -5e-5 && printed >= -5e-5)
            check.note("hold pin " + modePin + " fails at the schedule step, no reason required");
        size_t count = evaluation.reasonsByPin.count(modePin) ? evaluation.reasonsByPin[modePin].size() : 0;
        if (printed < -5e-5) {
            if (count == 0 && !schedule.promotes.empty()) {
                check.note("failing pin " + modePin + " has no reason while promote records stand");
            } else if (count < 1 || count > failingChecks) {
                // A reason carries no CHECK, so a pin failing two checks may hold one reason for each
                ++missing;
                if (options.requireReasons)
                    check.expect(false, "failing pin " + modePin + " has one reason, or one per failing check",
                                 std::to_string(count) + " given for " + std::to_string(failingChecks) + " checks");
            } else if (onlyRef) {
                check.expect(evaluation.reasonsByPin[modePin].front()->kind == "unscheduled",
                             "failing pin " + modePin + " inside R is unscheduled",
                             evaluation.reasonsByPin[modePin].front()->kind);
            }
        } else if (printed > 5e-5 && printedHold > 5e-5 && count > 0) {
            ++extra;
            check.expect(false, "passing pin " + modePin + " has no reason", std::to_string(count) + " given");
        }
    }
    if (options.requireReasons)
        check.expect(missing == 0 && extra == 0, "every failing pin has one reason and no passing pin has one");

    // Check certificates and promote records
    check.section("certificates");
    std::set<std::string> certificateIds;
    for (const auto& certificate : schedule.certificates) {
        check.expect(certificateIds.insert(certificate.id).second, "certificate id " + certificate.id + " unique");
        checkCertificate(graph, schedule, certificate, check);
    }
    for (const auto& member : schedule.members)
        if (!certificateIds.count(member.certificateId))
            check.expect(false, "member cites an existing certificate", member.certificateId);
    checkPromotes(graph, schedule, check);
    check.note(std::to_string(schedule.certificates.size()) + " certificates, " +
               std::to_string(schedule.promotes.size()) + " promote records, " +
               std::to_string(schedule.choices.size()) + " choices");
    return evaluation;
}

}  // namespace skewtest
