// GLOP oracle for the total-slack and worst-slack problems
#pragma once

#include <map>
#include <string>

#include "formats.hpp"

namespace skewtest {

struct OracleResult {
    bool optimal = false;
    std::string status;
    double objective = 0.0;
    std::map<std::string, double> slow;
};

// Maximize the sum of t_p less shift cost (and hold shortfall weight in the trim step)
OracleResult solveTotalSlack(const Graph& graph);

// Maximize beta over every setup-kind term under the hard terms
OracleResult solveWorstSlack(const Graph& graph);

}  // namespace skewtest
