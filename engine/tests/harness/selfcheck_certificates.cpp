// Certificate check self-test

#include <iostream>
#include <string>
#include <vector>

#include "evaluate.hpp"
#include "session.hpp"

using namespace skewtest;

namespace {

struct Trial {
    std::string name;
    Graph graph;
    Schedule schedule;
    bool valid = true;
};

Number printed(double value) { return Number{value, 6}; }

void addMember(Schedule& schedule, const std::string& term, double multiplier, double slack,
               std::optional<double> ratio = std::nullopt) {
    MemberRecord member{"C1", term, printed(multiplier), printed(slack), std::nullopt};
    if (ratio) member.ratio = Number{*ratio, 4};
    schedule.members.push_back(member);
}

// Latency cap of one SRAM: x <= 1.10 - 1.00, address at -0.20, total -0.20 + 0.95 * 0.10 = -0.105
Trial latencyTrial(const std::string& name, const std::string& detail, bool valid) {
    Trial trial{name, baseGraph("trim", true), {}, valid};
    trial.graph.setParam("latency_max", 1.10);
    addNode(trial.graph, "m", "sram", -0.10, 0.30, 0.50, 0.50, 1.00);
    addTerm(trial.graph, "s_addr", "setup", "mem0/A_ADDR[0]", "R", "addr_reg", "m", "mem0", -0.20);
    trial.schedule.certificates.push_back({"C1", "latency_cap", printed(-0.20), detail});
    addMember(trial.schedule, "s_addr", 1.0, -0.20);
    return trial;
}

// Spread cap between two SRAMs, closed at input port addr_in[0] and output port rd_out[0]
Trial spreadTrial(const std::string& name, const std::string& detail, bool valid) {
    Trial trial{name, baseGraph("trim", true), {}, valid};
    trial.graph.setParam("spread_max", 0.08);
    addNode(trial.graph, "m1", "sram", -0.10, 0.30, 0.50, 0.50, 1.00);
    addNode(trial.graph, "m2", "sram", -0.10, 0.30, 0.50, 0.50, 1.00);
    addTerm(trial.graph, "s_addr1", "setup", "mem1/A_ADDR[0]", "R", "addr_in[0]", "m1", "mem1", -0.19);
    addTerm(trial.graph, "s_read2", "setup", "rd_out[0]", "m2", "mem2", "R", "rd_out[0]", 0.0);
    trial.graph.ports = {"addr_in[0]", "rd_out[0]"};
    trial.schedule.certificates.push_back({"C1", "spread_cap", printed(-0.19), detail});
    addMember(trial.schedule, "s_addr1", 1.0, -0.19);
    addMember(trial.schedule, "s_read2", 0.904762, 0.0);
    return trial;
}

// Unit loop from input port rx_data[0] through the FIFO macro to exitPoint, sum -0.08
Trial loopTrial(const std::string& name, const std::string& exitPoint, bool portRecords, const std::string& detail,
                bool valid) {
    Trial trial{name, baseGraph("trim", false), {}, valid};
    addNode(trial.graph, "m", "sram", -0.10, 0.30);
    addTerm(trial.graph, "s_in", "setup", "fifo0/A_DIN[0]", "R", "rx_data[0]", "m", "fifo0", -0.20);
    addTerm(trial.graph, "s_out", "setup", exitPoint, "m", "fifo0", "R", exitPoint, 0.12);
    if (portRecords) trial.graph.ports = {"rx_data[0]", "tx_data[0]"};
    trial.schedule.certificates.push_back({"C1", "cycle", printed(-0.08), detail});
    addMember(trial.schedule, "s_in", 1.0, -0.20);
    addMember(trial.schedule, "s_out", 1.0, 0.12);
    return trial;
}

}  // namespace

int main() {
    const std::string latencyClause = "latency_cap node=m limit=1.100000 latency=1.000000 multiplier=0.950000 ";
    const std::string spreadClause = "spread_cap limit=0.080000 multiplier=0.950000 latest=m1:0.950000 ";
    std::vector<Trial> trials = {
        latencyTrial("latency cap as derived", latencyClause + "contribution=0.095000; total=-0.105000", true),
        latencyTrial("latency cap total without its contribution",
                     latencyClause + "contribution=0.095000; total=-0.200000", false),
        latencyTrial("latency cap contribution not multiplier * (limit - latency)",
                     latencyClause + "contribution=0.050000; total=-0.150000", false),
        latencyTrial("latency cap multiplier leaves the shift open",
                     "latency_cap node=m limit=1.100000 latency=1.000000 multiplier=0.500000 contribution=0.050000; "
                     "total=-0.150000",
                     false),
        latencyTrial("latency cap limit other than latency_max",
                     "latency_cap node=m limit=1.200000 latency=1.000000 multiplier=0.950000 contribution=0.190000; "
                     "total=-0.010000",
                     false),
        latencyTrial("latency cap without total", latencyClause + "contribution=0.095000", false),
        latencyTrial("latency cap with an unknown clause",
                     latencyClause + "contribution=0.095000; headroom=0.1; total=-0.105000", false),
        spreadTrial("spread cap between two ports as derived",
                    spreadClause + "earliest=m2:0.950000 contribution=0.076000; total=-0.114000", true),
        spreadTrial("spread cap earliest weights short of the multiplier",
                    spreadClause + "earliest=m2:0.500000 contribution=0.076000; total=-0.114000", false),
        spreadTrial("spread cap contribution off",
                    spreadClause + "earliest=m2:0.950000 contribution=0.100000; total=-0.090000", false),
        loopTrial("loop from port to port", "tx_data[0]", true, "nodes=R,m", true),
        loopTrial("loop between two registers when no port is recorded", "tx_data[0]", false, "nodes=R,m", false),
        loopTrial("loop from port to register", "tx_q_reg[0]", true, "nodes=R,m", false),
        loopTrial("loop with nodes= short of its nodes", "tx_data[0]", true, "nodes=m", false),
        loopTrial("loop with a total", "tx_data[0]", true, "nodes=R,m; total=-0.080000", false),
        loopTrial("loop of kind cycle naming a cap", "tx_data[0]", true,
                  "latency_cap node=m limit=3.000000 latency=1.000000 multiplier=0.000000 contribution=0.000000; "
                  "total=-0.080000",
                  false),
    };

    Check summary("certificate check self-test");
    for (auto& trial : trials) {
        std::cout << "-- trial: " << trial.name << (trial.valid ? " (valid)" : " (faulty, failures expected)")
                  << std::endl;
        Check inner(trial.name);
        bool good = checkCertificate(trial.graph, trial.schedule, trial.schedule.certificates.front(), inner);
        bool accepted = good && inner.failures() == 0;
        summary.expect(accepted == trial.valid, trial.valid ? "accepts " + trial.name : "rejects " + trial.name);
    }

    // Check promote records of the port-to-register loop
    for (const auto& [point, valid] : std::vector<std::pair<std::string, bool>>{{"tx_q_reg[0]", true},
                                                                              {"rx_data[0]", false}}) {
        Trial trial = loopTrial("promote " + point, "tx_q_reg[0]", true, "nodes=R,m", valid);
        trial.schedule.certificates.clear();
        trial.schedule.members.clear();
        trial.schedule.promotes = {point};
        std::cout << "-- trial: " << trial.name << (valid ? " (valid)" : " (faulty, failures expected)") << std::endl;
        Check inner(trial.name);
        bool accepted = checkPromotes(trial.graph, trial.schedule, inner) && inner.failures() == 0;
        summary.expect(accepted == valid, (valid ? "accepts " : "rejects ") + trial.name);
    }
    return summary.finish();
}
