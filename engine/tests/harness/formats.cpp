// Exchange formats for engine tests

#include <algorithm>
#include "formats.hpp"

#include <cerrno>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <set>
#include <sstream>

namespace skewtest {

namespace {

const std::set<std::string> setupChecks = {"setup", "gating_setup", "folded_setup"};
const std::set<std::string> holdChecks = {"hold", "gating_hold", "folded_hold"};

struct LineReader {
    std::string path;
    std::ifstream stream;
    int lineNumber = 0;

    explicit LineReader(const std::string& filePath) : path(filePath), stream(filePath) {
        if (!stream) throw FormatError(path + ": cannot open");
    }

    [[noreturn]] void fail(const std::string& message) const {
        throw FormatError(path + ":" + std::to_string(lineNumber) + ": " + message);
    }

    // Read the header, which must be the first line, and return the version
    int header(const std::string& formatName, int newest = 1) {
        std::string line;
        if (!std::getline(stream, line)) fail("empty file, header missing");
        lineNumber = 1;
        for (int version = 1; version <= newest; ++version)
            if (line == "format\t" + formatName + "\t" + std::to_string(version)) return version;
        fail("bad header '" + line + "', expected 'format\t" + formatName + "\t" + std::to_string(newest) + "'");
    }

    // Return the next record's fields, skipping blank and comment lines
    bool next(std::vector<std::string>& fields) {
        std::string line;
        while (std::getline(stream, line)) {
            ++lineNumber;
            if (line.empty() || line[0] == '#') continue;
            if (!line.empty() && line.back() == '\r') fail("carriage return at line end");
            fields = splitTabs(line);
            return true;
        }
        return false;
    }

    void expectFields(const std::vector<std::string>& fields, size_t count) const {
        if (fields.size() != count)
            fail("record '" + fields[0] + "' has " + std::to_string(fields.size()) + " fields, expected " +
                 std::to_string(count));
    }

    Number number(const std::string& field, const std::string& what) const {
        try {
            return parseNumber(field, what);
        } catch (const FormatError& error) {
            fail(error.what());
        }
    }

    // Times must carry at least four decimals
    Number time(const std::string& field, const std::string& what) const {
        Number value = number(field, what);
        if (value.decimals < 4) fail(what + " '" + field + "' printed with fewer than four decimals");
        return value;
    }

    int integer(const std::string& field, const std::string& what) const {
        try {
            return parseInteger(field, what);
        } catch (const FormatError& error) {
            fail(error.what());
        }
    }
};

}  // namespace

double Number::halfUnit() const { return 0.5 * std::pow(10.0, -decimals); }

bool Term::isSetupKind() const { return setupChecks.count(check) > 0; }
bool Term::isHoldKind() const { return holdChecks.count(check) > 0; }
bool Term::isFolded() const { return check.rfind("folded_", 0) == 0; }

void Graph::setParam(const std::string& name, double value) { setParam(name, formatTime(value)); }

void Graph::setParam(const std::string& name, const std::string& value) {
    for (auto& entry : params)
        if (entry.first == name) {
            entry.second = value;
            return;
        }
    params.emplace_back(name, value);
}

std::optional<std::string> Graph::paramText(const std::string& name) const {
    for (const auto& entry : params)
        if (entry.first == name) return entry.second;
    return std::nullopt;
}

double Graph::param(const std::string& name) const {
    auto text = paramText(name);
    if (!text) throw FormatError("graph parameter '" + name + "' missing");
    return parseNumber(*text, "parameter " + name).value;
}

const Node* Graph::findNode(const std::string& id) const {
    for (const auto& node : nodes)
        if (node.id == id) return &node;
    return nullptr;
}

const Term* Graph::findTerm(const std::string& id) const {
    for (const auto& term : terms)
        if (term.id == id) return &term;
    return nullptr;
}

bool Graph::isPort(const std::string& point) const {
    for (const auto& port : ports)
        if (port == point) return true;
    return false;
}

std::string Graph::step() const { return paramText("step").value_or(""); }

double Graph::latencyLimit(const Node& node) const { return std::max(param("latency_max"), node.latSlow); }

double Graph::spreadLimit() const {
    double latest = -1e300, earliest = 1e300;
    int count = 0;
    for (const auto& node : nodes) {
        if (node.id == "R") continue;
        latest = std::max(latest, node.latSlow);
        earliest = std::min(earliest, node.latSlow);
        ++count;
    }
    return std::max(param("spread_max"), count >= 2 ? latest - earliest : 0.0);
}

double Graph::slewLimit() const { return paramText("slew_max") ? param("slew_max") : 0.150; }

const Option* Menu::findOption(const std::string& id) const {
    for (const auto& option : options)
        if (option.id == id) return &option;
    return nullptr;
}

std::optional<std::string> Schedule::summaryText(const std::string& key) const {
    for (const auto& entry : summary)
        if (entry.first == key) return entry.second;
    return std::nullopt;
}

const CertificateRecord* Schedule::findCertificate(const std::string& id) const {
    for (const auto& certificate : certificates)
        if (certificate.id == id) return &certificate;
    return nullptr;
}

std::vector<std::string> splitTabs(const std::string& line) {
    std::vector<std::string> fields;
    size_t start = 0;
    while (true) {
        size_t tab = line.find('\t', start);
        if (tab == std::string::npos) {
            fields.push_back(line.substr(start));
            break;
        }
        fields.push_back(line.substr(start, tab - start));
        start = tab + 1;
    }
    return fields;
}

Number parseNumber(const std::string& field, const std::string& what) {
    if (field.empty()) throw FormatError(what + " is empty");
    for (char c : field)
        if (!(std::isdigit(static_cast<unsigned char>(c)) || c == '-' || c == '+' || c == '.' || c == 'e' ||
              c == 'E'))
            throw FormatError(what + " '" + field + "' is not a number");
    errno = 0;
    char* end = nullptr;
    double value = std::strtod(field.c_str(), &end);
    if (end != field.c_str() + field.size() || errno == ERANGE || !std::isfinite(value))
        throw FormatError(what + " '" + field + "' is not a finite number");

    // Count decimals of the mantissa and fold in the exponent
    Number number{value, 0};
    size_t exponentAt = field.find_first_of("eE");
    std::string mantissa = field.substr(0, exponentAt);
    size_t dot = mantissa.find('.');
    if (dot != std::string::npos) number.decimals = static_cast<int>(mantissa.size() - dot - 1);
    if (exponentAt != std::string::npos) number.decimals -= std::atoi(field.c_str() + exponentAt + 1);
    return number;
}

int parseInteger(const std::string& field, const std::string& what) {
    if (field.empty()) throw FormatError(what + " is empty");
    size_t start = (field[0] == '-' || field[0] == '+') ? 1 : 0;
    if (start == field.size()) throw FormatError(what + " '" + field + "' is not an integer");
    for (size_t i = start; i < field.size(); ++i)
        if (!std::isdigit(static_cast<unsigned char>(field[i])))
            throw FormatError(what + " '" + field + "' is not an integer");
    return std::stoi(field);
}

Graph readGraph(const std::string& path) {
    LineReader reader(path);
    Graph graph;
    graph.version = reader.header("nsukka-skew-graph", 2);
    std::vector<std::string> fields;
    while (reader.next(fields)) {
        const std::string& type = fields[0];
        if (type == "param") {
            reader.expectFields(fields, 3);
            graph.params.emplace_back(fields[1], fields[2]);
        } else if (type == "node") {
            reader.expectFields(fields, 12);
            Node node;
            node.id = fields[1];
            node.kind = fields[2];
            node.name = fields[3];
            node.latSlow = reader.number(fields[4], "LAT_SLOW").value;
            node.latFast = reader.number(fields[5], "LAT_FAST").value;
            node.lo = reader.number(fields[6], "LO").value;
            node.hi = reader.number(fields[7], "HI").value;
            node.ratioLo = reader.number(fields[8], "RATIO_LO").value;
            node.ratioHi = reader.number(fields[9], "RATIO_HI").value;
            int flag = reader.integer(fields[10], "DONT_TOUCH");
            if (flag != 0 && flag != 1) reader.fail("DONT_TOUCH must be 0 or 1");
            node.dontTouch = flag == 1;
            node.signature = fields[11];
            graph.nodes.push_back(node);
        } else if (type == "term") {
            reader.expectFields(fields, 11);
            Term term;
            term.id = fields[1];
            term.check = fields[2];
            term.mode = fields[3];
            term.pin = fields[4];
            term.launchNode = fields[5];
            term.launchPoint = fields[6];
            term.captureNode = fields[7];
            term.capturePoint = fields[8];
            term.slack = reader.number(fields[9], "SLACK").value;
            term.room = reader.number(fields[10], "ROOM").value;
            if (!term.isSetupKind() && !term.isHoldKind()) reader.fail("unknown CHECK '" + term.check + "'");
            graph.terms.push_back(term);
        } else if (type == "port") {
            reader.expectFields(fields, 2);
            if (graph.isPort(fields[1])) reader.fail("repeated port '" + fields[1] + "'");
            graph.ports.push_back(fields[1]);
        } else if (type == "leaf" && graph.version >= 2) {
            reader.expectFields(fields, 3);
            graph.leaves.push_back({fields[1], reader.integer(fields[2], "FREE")});
        } else {
            reader.fail("unknown record type '" + type + "'");
        }
    }
    return graph;
}

Menu readMenu(const std::string& path) {
    LineReader reader(path);
    Menu menu;
    menu.version = reader.header("nsukka-skew-menu", 2);
    std::vector<std::string> fields;
    while (reader.next(fields)) {
        const std::string& type = fields[0];
        if (type == "option") {
            reader.expectFields(fields, menu.version >= 2 ? 12 : 10);
            Option option;
            option.id = fields[1];
            option.node = fields[2];
            option.edit = fields[3];
            option.shiftSlow = reader.number(fields[4], "SHIFT_SLOW").value;
            option.shiftFast = reader.number(fields[5], "SHIFT_FAST").value;
            option.fanout = reader.integer(fields[6], "FANOUT");
            option.slewTyp = reader.number(fields[7], "SLEW_TYP").value;
            option.area = reader.number(fields[8], "AREA").value;
            option.command = fields[9];
            if (menu.version >= 2) {
                option.leafNet = fields[10];
                option.loads = reader.integer(fields[11], "LOADS");
            }
            menu.options.push_back(option);
        } else if (type == "disturb") {
            reader.expectFields(fields, 5);
            Disturb disturb;
            disturb.optionId = fields[1];
            disturb.node = fields[2];
            disturb.shiftSlow = reader.number(fields[3], "SHIFT_SLOW").value;
            disturb.shiftFast = reader.number(fields[4], "SHIFT_FAST").value;
            menu.disturbs.push_back(disturb);
        } else {
            reader.fail("unknown record type '" + type + "'");
        }
    }
    return menu;
}

Schedule readSchedule(const std::string& path) {
    LineReader reader(path);
    reader.header("nsukka-skew-schedule");
    Schedule schedule;
    std::vector<std::string> fields;
    while (reader.next(fields)) {
        const std::string& type = fields[0];
        if (type == "summary") {
            reader.expectFields(fields, 3);
            schedule.summary.emplace_back(fields[1], fields[2]);
        } else if (type == "target") {
            reader.expectFields(fields, 5);
            schedule.targets.push_back({fields[1], reader.time(fields[2], "X_SLOW"),
                                        reader.time(fields[3], "Y_FAST_LO"), reader.time(fields[4], "Y_FAST_HI")});
        } else if (type == "choice") {
            reader.expectFields(fields, 6);
            schedule.choices.push_back({fields[1], fields[2], reader.time(fields[3], "SHIFT_SLOW"),
                                        reader.time(fields[4], "SHIFT_FAST"), fields[5]});
        } else if (type == "pin") {
            reader.expectFields(fields, 6);
            schedule.pins.push_back({fields[1], fields[2], fields[3], reader.time(fields[4], "SLACK_BEFORE"),
                                     reader.time(fields[5], "SLACK_AFTER")});
        } else if (type == "reason") {
            reader.expectFields(fields, 5);
            schedule.reasons.push_back({fields[1], fields[2], fields[3], fields[4]});
        } else if (type == "certificate") {
            reader.expectFields(fields, 5);
            schedule.certificates.push_back({fields[1], fields[2], reader.time(fields[3], "SUM"), fields[4]});
        } else if (type == "member") {
            reader.expectFields(fields, 6);
            MemberRecord member;
            member.certificateId = fields[1];
            member.termId = fields[2];
            member.multiplier = reader.number(fields[3], "MULTIPLIER");
            member.slack = reader.time(fields[4], "SLACK");
            if (!fields[5].empty()) member.ratio = reader.number(fields[5], "RATIO");
            schedule.members.push_back(member);
        } else if (type == "promote") {
            reader.expectFields(fields, 2);
            schedule.promotes.push_back(fields[1]);
        } else {
            reader.fail("unknown record type '" + type + "'");
        }
    }
    return schedule;
}

std::string formatTime(double value) {
    char buffer[64];
    if (std::fabs(value) < 5e-7) value = 0.0;
    std::snprintf(buffer, sizeof buffer, "%.6f", value);
    return buffer;
}

namespace {

std::ofstream openForWrite(const std::string& path) {
    std::ofstream stream(path);
    if (!stream) throw FormatError(path + ": cannot write");
    return stream;
}

}  // namespace

void writeGraph(const Graph& graph, const std::string& path) {
    std::ofstream out = openForWrite(path);
    out << "format\tnsukka-skew-graph\t" << graph.version << '\n';
    for (const auto& [name, value] : graph.params) out << "param\t" << name << '\t' << value << '\n';
    for (const auto& node : graph.nodes)
        out << "node\t" << node.id << '\t' << node.kind << '\t' << node.name << '\t' << formatTime(node.latSlow)
            << '\t' << formatTime(node.latFast) << '\t' << formatTime(node.lo) << '\t' << formatTime(node.hi) << '\t'
            << formatTime(node.ratioLo) << '\t' << formatTime(node.ratioHi) << '\t' << (node.dontTouch ? 1 : 0)
            << '\t' << node.signature << '\n';
    for (const auto& term : graph.terms)
        out << "term\t" << term.id << '\t' << term.check << '\t' << term.mode << '\t' << term.pin << '\t'
            << term.launchNode << '\t' << term.launchPoint << '\t' << term.captureNode << '\t' << term.capturePoint
            << '\t' << formatTime(term.slack) << '\t' << formatTime(term.room) << '\n';
    for (const auto& port : graph.ports) out << "port\t" << port << '\n';
    if (graph.version >= 2)
        for (const auto& leaf : graph.leaves) out << "leaf\t" << leaf.net << '\t' << leaf.free << '\n';
}

void writeMenu(const Menu& menu, const std::string& path) {
    std::ofstream out = openForWrite(path);
    out << "format\tnsukka-skew-menu\t" << menu.version << '\n';
    for (const auto& option : menu.options) {
        out << "option\t" << option.id << '\t' << option.node << '\t' << option.edit << '\t'
            << formatTime(option.shiftSlow) << '\t' << formatTime(option.shiftFast) << '\t' << option.fanout << '\t'
            << formatTime(option.slewTyp) << '\t' << formatTime(option.area) << '\t' << option.command;
        if (menu.version >= 2) out << '\t' << option.leafNet << '\t' << option.loads;
        out << '\n';
    }
    for (const auto& disturb : menu.disturbs)
        out << "disturb\t" << disturb.optionId << '\t' << disturb.node << '\t' << formatTime(disturb.shiftSlow)
            << '\t' << formatTime(disturb.shiftFast) << '\n';
}

void writeSchedule(const Schedule& schedule, const std::string& path) {
    std::ofstream out = openForWrite(path);
    auto text = [](const Number& number) { return formatTime(number.value); };
    out << "format\tnsukka-skew-schedule\t1\n";
    for (const auto& [key, value] : schedule.summary) out << "summary\t" << key << '\t' << value << '\n';
    for (const auto& target : schedule.targets)
        out << "target\t" << target.node << '\t' << text(target.xSlow) << '\t' << text(target.yFastLo) << '\t'
            << text(target.yFastHi) << '\n';
    for (const auto& choice : schedule.choices)
        out << "choice\t" << choice.node << '\t' << choice.optionId << '\t' << text(choice.shiftSlow) << '\t'
            << text(choice.shiftFast) << '\t' << choice.command << '\n';
    for (const auto& pin : schedule.pins)
        out << "pin\t" << pin.mode << '\t' << pin.pin << '\t' << pin.check << '\t' << text(pin.slackBefore) << '\t'
            << text(pin.slackAfter) << '\n';
    for (const auto& reason : schedule.reasons)
        out << "reason\t" << reason.mode << '\t' << reason.pin << '\t' << reason.kind << '\t' << reason.certificateId
            << '\n';
    for (const auto& certificate : schedule.certificates)
        out << "certificate\t" << certificate.id << '\t' << certificate.kind << '\t' << text(certificate.sum) << '\t'
            << certificate.detail << '\n';
    for (const auto& member : schedule.members) {
        char multiplier[64];
        std::snprintf(multiplier, sizeof multiplier, "%.6f", member.multiplier.value);
        out << "member\t" << member.certificateId << '\t' << member.termId << '\t' << multiplier << '\t'
            << text(member.slack) << '\t';
        if (member.ratio) out << formatTime(member.ratio->value);
        out << '\n';
    }
    for (const auto& point : schedule.promotes) out << "promote\t" << point << '\n';
}

}  // namespace skewtest
