cmake_minimum_required(VERSION 3.18)
project(nsukka_skew_engine LANGUAGES CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()

# LEMON with its GLPK back end
find_path(LEMON_INCLUDE_DIR lemon/lp.h REQUIRED)
find_library(LEMON_LIBRARY NAMES lemon REQUIRED)
find_library(GLPK_LIBRARY NAMES glpk libglpk.so.40)
file(STRINGS "${LEMON_INCLUDE_DIR}/lemon/config.h" LEMON_GLPK REGEX "define LEMON_HAVE_GLPK 1")
if(NOT LEMON_GLPK)
  message(FATAL_ERROR "LEMON at ${LEMON_INCLUDE_DIR} was built without GLPK")
endif()
if(LEMON_LIBRARY MATCHES "\\.a$" AND NOT GLPK_LIBRARY)
  message(FATAL_ERROR "static LEMON needs libglpk, which was not found")
endif()

add_executable(skew_engine
  src/main.cpp
  src/log.cpp
  src/model.cpp
  src/lp_model.cpp
  src/ratio_cycle.cpp
  src/worst_slack.cpp
  src/total_slack.cpp
  src/quantize.cpp
  src/reasons.cpp
  src/promote.cpp
  src/schedule.cpp
)
find_package(Threads REQUIRED)
target_include_directories(skew_engine PRIVATE ${LEMON_INCLUDE_DIR})
target_link_libraries(skew_engine PRIVATE ${LEMON_LIBRARY} Threads::Threads)
if(GLPK_LIBRARY)
  target_link_libraries(skew_engine PRIVATE ${GLPK_LIBRARY})
endif()
target_compile_options(skew_engine PRIVATE -Wall -Wextra)

enable_testing()
if(EXISTS "${CMAKE_CURRENT_SOURCE_DIR}/tests/CMakeLists.txt")
  add_subdirectory(tests)
endif()
