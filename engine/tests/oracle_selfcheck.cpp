// Oracle against hand-computed optima

#include <cmath>
#include <iostream>
#include <map>
#include <optional>
#include <string>
#include <vector>

#include "harness/evaluate.hpp"
#include "harness/oracle.hpp"
#include "worked_inputs.hpp"

using namespace skewtest;

namespace {

struct Expected {
    std::string name;
    Inputs inputs;
    std::map<std::string, double> slow;
    std::optional<double> objective;
    std::optional<double> beta;
};

}  // namespace

int main() {
    const std::vector<Expected> cases = {
        {"prerepair_hold_room", prerepairHoldRoomInputs(), {{"m", 0.152381}}, -0.055391, std::nullopt},
        {"met_hold_small_margin", metHoldSmallMarginInputs(), {{"grp", 0.004762}}, std::nullopt, std::nullopt},
        {"gate_sinks_as_endpoints", gateSinksAsEndpointsInputs(), {{"g", -0.047619}}, -0.945286, -0.50},
        {"group_lends_slack", groupLendsSlackInputs(), {{"grp", 0.30}}, -0.2503, std::nullopt},
        {"mixed_corner_single_ratio", mixedCornerInputs(false), {{"grp", 0.210526}}, -0.000211, std::nullopt},
        {"mixed_corner_ratio_range", mixedCornerInputs(true), {{"grp", 0.201465}}, std::nullopt, std::nullopt},
        {"rounding_keeps_pin_sum", roundingInputs("trim", 0.0), {{"m", 0.30}}, -0.0003, std::nullopt},
        {"promote_through_r", promoteThroughRInputs(), {{"m", -0.10}, {"r1", 0.05}}, -0.15015, -0.05},
        {"trim_hold_fix", trimHoldFixInputs(), {{"g", 0.042105}}, -0.100042, std::nullopt},
        {"derated_loop_no_conflict", twoNodeLoopInputs(true), {{"A", -0.105}, {"B", -0.095}}, -0.0002, 0.0195},
        {"unit_loop_certificate", twoNodeLoopInputs(false), {{"A", 0.0}, {"B", 0.0}}, -0.02, -0.01},
        {"reasons_after_schedule", reasonsAfterScheduleInputs(), {{"m", 0.40}}, -0.4004, std::nullopt},
        {"cap_latency", capLatencyInputs(), {{"m", 0.10}}, std::nullopt, std::nullopt},
        {"cap_spread", capSpreadInputs(), {{"m1", 0.08}, {"m2", 0.0}}, std::nullopt, std::nullopt},
        {"dont_touch", dontTouchInputs(), {{"m", 0.0}, {"grp", 0.052632}}, std::nullopt, std::nullopt},
        {"zero_slack_ties", zeroSlackTiesInputs(), {{"A", 0.10}, {"B", 0.10}}, -0.0002, std::nullopt},
        {"disconnected_node", disconnectedNodeInputs(), {{"iso", 0.0}, {"m", 0.105263}}, std::nullopt, std::nullopt},
        {"menu_limits", menuLimitsInputs(), {{"m", 0.20}}, std::nullopt, std::nullopt},
        {"disturb_accounting", disturbAccountingInputs(), {{"m", 0.20}, {"n", 0.0}}, std::nullopt, std::nullopt},
        {"disturb_reference", disturbReferenceInputs(), {{"m", 0.20}}, std::nullopt, std::nullopt},
        {"self_loop_derates", selfLoopInputs(), {{"grp", 0.210526}}, -0.020211, std::nullopt},
    };

    int passed = 0, failed = 0;
    for (const auto& expected : cases) {
        Check check("oracle " + expected.name);
        OracleResult total = solveTotalSlack(expected.inputs.graph);
        if (check.expect(total.optimal, "total-slack problem solved", total.status)) {
            for (const auto& [node, x] : expected.slow)
                check.near(total.slow[node], x, 1e-5, "optimal shift of " + node);
            if (expected.objective) check.near(total.objective, *expected.objective, 1e-5, "optimal objective");
        }
        if (expected.beta) {
            OracleResult worst = solveWorstSlack(expected.inputs.graph);
            if (check.expect(worst.optimal, "worst-slack problem solved", worst.status))
                check.near(worst.objective, *expected.beta, 1e-5, "optimal beta");
        }
        if (check.finish() == 0)
            ++passed;
        else
            ++failed;
    }
    std::cout << "cases: " << passed << " passed, " << failed << " failed" << std::endl;
    return failed == 0 ? 0 : 1;
}
