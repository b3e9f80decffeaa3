// Random graphs and menus
#pragma once

#include <string>

#include "formats.hpp"

namespace skewtest {

struct RandomSpec {
    unsigned seed = 1;
    int nodes = 6;
    int terms = 30;
    bool unitFactors = false;
    std::string step = "trim";
    bool holdRoom = false;
    bool failingHolds = false;
};

struct Instance {
    Graph graph;
    Menu menu;
};

Instance randomInstance(const RandomSpec& spec);

}  // namespace skewtest
