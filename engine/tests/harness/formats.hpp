// Exchange formats for engine tests
#pragma once

#include <map>
#include <optional>
#include <stdexcept>
#include <string>
#include <vector>

namespace skewtest {

struct FormatError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// A number as printed, with its decimal count, so tolerances can follow the print precision
struct Number {
    double value = 0.0;
    int decimals = 0;
    double halfUnit() const;
};

struct Node {
    std::string id;
    std::string kind;
    std::string name;
    double latSlow = 0.0;
    double latFast = 0.0;
    double lo = 0.0;
    double hi = 0.0;
    double ratioLo = 1.0;
    double ratioHi = 1.0;
    bool dontTouch = false;
    std::string signature;
};

struct Term {
    std::string id;
    std::string check;
    std::string mode;
    std::string pin;
    std::string launchNode;
    std::string launchPoint;
    std::string captureNode;
    std::string capturePoint;
    double slack = 0.0;
    double room = 0.0;

    bool isSetupKind() const;
    bool isHoldKind() const;
    bool isFolded() const;
};

struct Leaf {
    std::string net;
    int free = 0;
};

struct Graph {
    int version = 1;
    std::vector<std::pair<std::string, std::string>> params;
    std::vector<Node> nodes;
    std::vector<Term> terms;
    std::vector<std::string> ports;
    std::vector<Leaf> leaves;

    void setParam(const std::string& name, double value);
    void setParam(const std::string& name, const std::string& value);
    std::optional<std::string> paramText(const std::string& name) const;
    double param(const std::string& name) const;
    const Node* findNode(const std::string& id) const;
    const Term* findTerm(const std::string& id) const;
    bool isPort(const std::string& point) const;
    std::string step() const;
    // Caps as the engine holds them: a cap that the graph breaks at zero
    // shift may not get worse than its value there
    double latencyLimit(const Node& node) const;
    double spreadLimit() const;
    // Typical clock slew limit of the menu, 0.150 ns when the graph gives none
    double slewLimit() const;
};

struct Option {
    std::string id;
    std::string node;
    std::string edit;
    double shiftSlow = 0.0;
    double shiftFast = 0.0;
    int fanout = 1;
    double slewTyp = 0.05;
    double area = 0.0;
    std::string command;
    std::string leafNet = "-";
    int loads = 0;
};

struct Disturb {
    std::string optionId;
    std::string node;
    double shiftSlow = 0.0;
    double shiftFast = 0.0;
};

struct Menu {
    int version = 1;
    std::vector<Option> options;
    std::vector<Disturb> disturbs;
    const Option* findOption(const std::string& id) const;
};

struct TargetRecord {
    std::string node;
    Number xSlow, yFastLo, yFastHi;
};

struct ChoiceRecord {
    std::string node;
    std::string optionId;
    Number shiftSlow, shiftFast;
    std::string command;
};

struct PinRecord {
    std::string mode;
    std::string pin;
    std::string check;
    Number slackBefore, slackAfter;
};

struct ReasonRecord {
    std::string mode;
    std::string pin;
    std::string kind;
    std::string certificateId;
};

struct CertificateRecord {
    std::string id;
    std::string kind;
    Number sum;
    std::string detail;
};

struct MemberRecord {
    std::string certificateId;
    std::string termId;
    Number multiplier;
    Number slack;
    std::optional<Number> ratio;
};

struct Schedule {
    std::vector<std::pair<std::string, std::string>> summary;
    std::vector<TargetRecord> targets;
    std::vector<ChoiceRecord> choices;
    std::vector<PinRecord> pins;
    std::vector<ReasonRecord> reasons;
    std::vector<CertificateRecord> certificates;
    std::vector<MemberRecord> members;
    std::vector<std::string> promotes;

    std::optional<std::string> summaryText(const std::string& key) const;
    const CertificateRecord* findCertificate(const std::string& id) const;
};

// Strict number parsing: the whole field must parse and be finite
Number parseNumber(const std::string& field, const std::string& what);
int parseInteger(const std::string& field, const std::string& what);

Graph readGraph(const std::string& path);
Menu readMenu(const std::string& path);
Schedule readSchedule(const std::string& path);

void writeGraph(const Graph& graph, const std::string& path);
void writeMenu(const Menu& menu, const std::string& path);
void writeSchedule(const Schedule& schedule, const std::string& path);

std::string formatTime(double value);
std::vector<std::string> splitTabs(const std::string& line);

}  // namespace skewtest
