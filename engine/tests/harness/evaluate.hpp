// Schedule evaluation and checks
#pragma once

#include <map>
#include <optional>
#include <string>
#include <vector>

#include "formats.hpp"

namespace skewtest {

// Progress printer and failure counter for one test
class Check {
public:
    explicit Check(std::string name);
    void section(const std::string& title);
    bool expect(bool condition, const std::string& what, const std::string& detail = "");
    bool near(double actual, double expected, double tolerance, const std::string& what);
    void note(const std::string& text);
    int failures() const { return failed_; }
    int finish();

private:
    std::string name_;
    int passed_ = 0;
    int failed_ = 0;
};

struct Derates {
    double setupCapture = 0.95;
    double setupLaunch = 1.05;
    double holdLaunch = 0.95;
    double holdCapture = 1.05;
};

Derates graphDerates(const Graph& graph);

// Shift range of one node at each corner. A scheduled node has one slow shift, and R widens when a
// disturb record moves some of its sinks.
struct NodeShift {
    double slowLo = 0.0;
    double slowHi = 0.0;
    double fastLo = 0.0;
    double fastHi = 0.0;
};

using Shifts = std::map<std::string, NodeShift>;

// Planning shifts of a continuous schedule: fast range from each node's ratio bounds
Shifts planningShifts(const Graph& graph, const std::map<std::string, double>& slow);

// Shifts of a rounded schedule: each chosen option at its node, each disturb record at the node it names
void addOptionShift(Shifts& shifts, const Option& option);
void addDisturbShift(Shifts& shifts, const Disturb& disturb);

double setupAfter(const Term& term, const Shifts& shifts, const Derates& derates);
double holdAfter(const Term& term, const Shifts& shifts, const Derates& derates);
double termAfter(const Term& term, const Shifts& shifts, const Derates& derates);
double holdBound(const Term& term);

std::string pinKey(const std::string& mode, const std::string& pin, const std::string& check);
std::string pinKey(const Term& term);

// Terms grouped by pin (mode, pin, check), folded terms excluded
std::map<std::string, std::vector<const Term*>> pinTerms(const Graph& graph);

// Sum of negative setup pin slacks less shift cost and, in the trim step, weighted hold shortfall
double totalSlackObjective(const Graph& graph, const std::map<std::string, double>& slow, bool withCosts = true);
double holdShortfallSum(const Graph& graph, const Shifts& shifts);
double setupPinSum(const Graph& graph, const Shifts& shifts);

struct Evaluation {
    std::map<std::string, double> target;
    std::map<std::string, double> targetHalfUnit;
    Shifts rounded;
    std::map<std::string, const ChoiceRecord*> choiceByNode;
    std::map<std::string, const PinRecord*> pinByKey;
    std::map<std::string, std::vector<const ReasonRecord*>> reasonsByPin;
    std::map<std::string, double> afterByKey;
    double targetObjective = 0.0;
    double targetObjectiveTolerance = 0.0;
    double tnsAfter = 0.0;
    double tnsBefore = 0.0;
    double wnsAfter = 0.0;
    bool complete = false;
};

struct CheckOptions {
    bool checkTargets = true;
    bool requireReasons = true;
};

// Run every check that follows from the formats and the engine's rules
Evaluation checkSchedule(const Graph& graph, const Menu& menu, const Schedule& schedule, Check& check,
                         const CheckOptions& options = {});

// Parsed DETAIL of a certificate
struct LatencyClause {
    std::string node;
    Number limit, latency, multiplier, contribution;
};

struct SpreadClause {
    Number limit, multiplier, contribution;
    std::vector<std::pair<std::string, Number>> latest, earliest;
};

struct CertificateDetail {
    std::vector<LatencyClause> latency;
    std::vector<SpreadClause> spread;
    std::vector<std::string> dontTouch;
    std::optional<Number> total;
    std::optional<std::vector<std::string>> nodes;
    std::vector<std::string> errors;
};

CertificateDetail parseDetail(const std::string& detail);

// Point of R where a proof crosses it, with every port as one point
inline constexpr const char* portPoint = "<port>";
std::string rPoint(const Graph& graph, const std::string& point);

// Certificate checks, also used by worked cases
bool checkCertificate(const Graph& graph, const Schedule& schedule, const CertificateRecord& certificate, Check& check);

// Promote records name registers of R, never a port
bool checkPromotes(const Graph& graph, const Schedule& schedule, Check& check);

double summaryNumber(const Schedule& schedule, const std::string& key, Check& check);

}  // namespace skewtest
