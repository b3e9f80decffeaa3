# Engine unit tests

cmake_minimum_required(VERSION 3.20)
if(CMAKE_CURRENT_SOURCE_DIR STREQUAL CMAKE_SOURCE_DIR)
  project(nsukka_skew_engine_tests CXX)
endif()
enable_testing()

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
add_compile_options(-O2 -Wall -Wextra)

# Locate the engine under test
if(TARGET skew_engine)
  set(SKEW_ENGINE_UNDER_TEST $<TARGET_FILE:skew_engine>)
else()
  set(SKEW_ENGINE "" CACHE FILEPATH "skew_engine executable to test when it is not built in this tree")
  if(SKEW_ENGINE)
    set(SKEW_ENGINE_UNDER_TEST ${SKEW_ENGINE})
  else()
    # A missing engine must fail every test, so point at a path that never exists
    set(SKEW_ENGINE_UNDER_TEST ${CMAKE_CURRENT_BINARY_DIR}/skew_engine-not-built)
    message(WARNING "skew_engine target not found and SKEW_ENGINE not set: engine tests will fail")
  endif()
endif()

set(TEST_WORK ${CMAKE_CURRENT_BINARY_DIR}/work)
file(MAKE_DIRECTORY ${TEST_WORK})

# Build the harness without OR-Tools
add_library(skew_test_harness STATIC
  harness/formats.cpp
  harness/evaluate.cpp
  harness/session.cpp
  harness/generate.cpp)
target_include_directories(skew_test_harness PUBLIC ${CMAKE_CURRENT_SOURCE_DIR})

add_executable(engine_worked_cases worked_cases.cpp)
target_link_libraries(engine_worked_cases PRIVATE skew_test_harness)

add_executable(engine_input_cases input_cases.cpp)
target_link_libraries(engine_input_cases PRIVATE skew_test_harness)

# Check that the certificate check rejects faulty DETAIL totals, caps and crossings of R
add_executable(harness_certificate_selfcheck harness/selfcheck_certificates.cpp)
target_link_libraries(harness_certificate_selfcheck PRIVATE skew_test_harness)
add_test(NAME harness.certificate_selfcheck COMMAND harness_certificate_selfcheck)
set_tests_properties(harness.certificate_selfcheck PROPERTIES LABELS selftest TIMEOUT 60)

set(WORKED_CASES
  prerepair_hold_room met_hold_small_margin
  gate_sinks_as_endpoints group_lends_slack_lp group_lends_slack_flow
  mixed_corner_single_ratio mixed_corner_ratio_range
  rounding_keeps_pin_sum rounding_guard_band rounding_retimes_moved_bounds
  promote_through_r promote_look_ahead promote_stop trim_hold_fix no_edits_reasons derated_loop_no_conflict
  unit_loop_certificate_lp unit_loop_certificate_flow reasons_after_schedule three_unit_loops_lp three_unit_loops_flow
  cap_latency cap_spread dont_touch zero_slack_ties disconnected_node empty_graph
  menu_limits menu_slew_max cap_latency_entry_lp cap_latency_entry_flow cap_spread_entry_lp cap_spread_entry_flow
  disturb_accounting disturb_reference disturb_reference_pins disturb_reference_inside
  leaf_fanout_shared leaf_fanout_room leaf_fanout_full
  self_loop_derates
  port_cycle_lp port_cycle_flow port_register_promote port_records_absent port_alternative_proof
  port_spread_cap port_spread_register port_setup_hold port_setup_hold_register port_unused_no_effect
  port_reject_repeated port_reject_short_record port_reject_long_record
  port_reject_launch_point port_reject_capture_point)
foreach(name ${WORKED_CASES})
  add_test(NAME engine.${name}
    COMMAND engine_worked_cases --engine ${SKEW_ENGINE_UNDER_TEST} --work ${TEST_WORK} ${name})
  set_tests_properties(engine.${name} PROPERTIES LABELS worked TIMEOUT 300)
endforeach()

set(INPUT_CASES
  valid_inputs_accepted valid_v1_inputs_accepted
  reject_empty_file reject_header_missing reject_header_name reject_header_spaces
  reject_graph_version reject_menu_version
  reject_node_fields reject_term_fields reject_param_fields reject_option_fields reject_disturb_fields
  reject_unknown_record reject_unparsed_slack reject_nan_slack reject_unknown_check reject_unknown_kind
  reject_unknown_term_node reject_unknown_option_node reject_unknown_disturb_option
  reject_missing_ref reject_second_ref reject_missing_graph_file reject_unknown_solver
  reject_hard_negative_cycle reject_slew_max_zero reject_slew_max_negative reject_slew_max_word
  reject_version_mismatch reject_leaf_fields reject_leaf_negative_free reject_leaf_unparsed_free
  reject_leaf_repeated reject_option_unknown_leaf reject_option_loads_without_leaf reject_option_unparsed_loads
  reject_threads_zero reject_threads_negative reject_threads_over_limit reject_threads_wrapped reject_threads_word
  reject_threads_empty reject_threads_fraction reject_threads_trailing reject_threads_missing_value)
foreach(name ${INPUT_CASES})
  add_test(NAME engine.${name}
    COMMAND engine_input_cases --engine ${SKEW_ENGINE_UNDER_TEST} --work ${TEST_WORK} ${name})
  set_tests_properties(engine.${name} PROPERTIES LABELS input TIMEOUT 120)
endforeach()

# Hold guard of the trim step, edited into the example pair of tests/cases/engine
add_executable(engine_guard_cases guard_cases.cpp)
target_link_libraries(engine_guard_cases PRIVATE skew_test_harness)
get_filename_component(ENGINE_EXAMPLE_CASES ${CMAKE_CURRENT_SOURCE_DIR}/../../tests/cases/engine ABSOLUTE)

set(GUARD_CASES
  hold_guard_logged hold_guard_absent hold_guard_zero hold_guard_other_value hold_guard_schedule_zero
  reject_hold_guard_schedule reject_hold_guard_negative reject_hold_guard_nan reject_hold_guard_inf
  reject_hold_guard_word reject_hold_guard_repeated reject_param_unknown)
foreach(name ${GUARD_CASES})
  add_test(NAME engine.${name}
    COMMAND engine_guard_cases --engine ${SKEW_ENGINE_UNDER_TEST} --work ${TEST_WORK} --cases ${ENGINE_EXAMPLE_CASES} ${name})
  set_tests_properties(engine.${name} PROPERTIES LABELS input TIMEOUT 120)
endforeach()

# Compare schedules written at several thread counts
add_executable(engine_threads_cases threads_cases.cpp)
target_link_libraries(engine_threads_cases PRIVATE skew_test_harness)

function(add_threads_test name)
  add_test(NAME engine.threads_${name}
    COMMAND engine_threads_cases --engine ${SKEW_ENGINE_UNDER_TEST} --work ${TEST_WORK} ${ARGN})
  set_tests_properties(engine.threads_${name} PROPERTIES LABELS threads TIMEOUT 180)
endfunction()

add_threads_test(worked --kind worked --require-failing 64 --add-threads 256)
add_threads_test(unit_1-24 --kind unit --seeds 1-24)
add_threads_test(derated_101-124 --kind derated --seeds 101-124 --require-failing 48)
add_threads_test(schedule_201-224 --kind schedule --seeds 201-224 --require-failing 17)
add_threads_test(trimhold_401-424 --kind trimhold --seeds 401-424 --require-failing 17)
add_threads_test(large_301-308 --kind large --seeds 301-308 --require-failing 100 --repeat 2)
add_threads_test(large_311-312 --kind large --seeds 311-312 --nodes 300 --terms 1500 --require-failing 400)

# Check that the comparison reports a single changed line
add_test(NAME harness.threads_compare_selfcheck COMMAND engine_threads_cases --selfcheck)
set_tests_properties(harness.threads_compare_selfcheck PROPERTIES LABELS selftest TIMEOUT 60)

# Check that a stand-in engine whose reasons change with the thread count is caught
set(altered_reason_header "#!/bin/sh
# Generated by engine/tests/CMakeLists.txt: runs the engine, then alters the first reason unless at 1 thread
engine=\"${SKEW_ENGINE_UNDER_TEST}\"
")
set(altered_reason_body [=[
"$engine" "$@" || exit $?
threads=1
out=
while [ $# -gt 0 ]; do
  case "$1" in
    --threads) threads=$2; shift ;;
    --out) out=$2; shift ;;
  esac
  shift
done
if [ "$threads" != 1 ]; then
  sed -i '0,/^reason\t/s/^\(reason\t[^\t]*\t[^\t]*\t[^\t]*\t\).*/\1C_altered/' "$out" || exit 2
fi
]=])
file(GENERATE OUTPUT ${CMAKE_CURRENT_BINARY_DIR}/altered_reason_engine.sh
  CONTENT "${altered_reason_header}${altered_reason_body}"
  FILE_PERMISSIONS OWNER_READ OWNER_WRITE OWNER_EXECUTE GROUP_READ GROUP_EXECUTE WORLD_READ WORLD_EXECUTE)
add_test(NAME harness.threads_rejects_altered_reason
  COMMAND engine_threads_cases --engine ${CMAKE_CURRENT_BINARY_DIR}/altered_reason_engine.sh
          --work ${TEST_WORK}/selftest_threads --kind worked --expect-difference)
set_tests_properties(harness.threads_rejects_altered_reason PROPERTIES LABELS selftest TIMEOUT 120)

# Build the oracle part, or register its tests as failures when OR-Tools is missing
list(APPEND CMAKE_PREFIX_PATH /opt/or-tools)
find_package(ortools CONFIG QUIET)

set(RANDOM_BATCHES
  "unit 1-8" "unit 9-16"
  "derated 101-108" "derated 109-116" "derated 117-124"
  "schedule 201-206" "schedule 207-212"
  "trimhold 401-408"
  "large 301-304")

if(ortools_FOUND)
  add_library(skew_test_oracle STATIC harness/oracle.cpp)
  target_link_libraries(skew_test_oracle PUBLIC skew_test_harness ortools::ortools)

  add_executable(engine_random_tests random_tests.cpp)
  target_link_libraries(engine_random_tests PRIVATE skew_test_oracle)

  add_executable(engine_oracle_selfcheck oracle_selfcheck.cpp)
  target_link_libraries(engine_oracle_selfcheck PRIVATE skew_test_oracle)

  add_executable(stub_engine stub_engine.cpp)
  target_link_libraries(stub_engine PRIVATE skew_test_oracle)

  foreach(batch ${RANDOM_BATCHES})
    separate_arguments(parts UNIX_COMMAND "${batch}")
    list(GET parts 0 kind)
    list(GET parts 1 seeds)
    add_test(NAME engine.random_${kind}_${seeds}
      COMMAND engine_random_tests --engine ${SKEW_ENGINE_UNDER_TEST} --work ${TEST_WORK} --kind ${kind} --seeds ${seeds})
    set_tests_properties(engine.random_${kind}_${seeds} PROPERTIES LABELS random TIMEOUT 900)
  endforeach()

  # Check the oracle against hand-computed optima of the worked cases
  add_test(NAME harness.oracle_selfcheck COMMAND engine_oracle_selfcheck)
  set_tests_properties(harness.oracle_selfcheck PROPERTIES LABELS selftest TIMEOUT 120)

  # Check that the harness passes an oracle-built schedule and rejects wrong ones
  add_test(NAME harness.reference_stub_passes
    COMMAND engine_random_tests --engine $<TARGET_FILE:stub_engine> --work ${TEST_WORK}/selftest --kind derated --seeds 101-106)
  set_tests_properties(harness.reference_stub_passes PROPERTIES LABELS selftest TIMEOUT 300
    ENVIRONMENT SKEW_STUB_MODE=reference)
  foreach(mode zero nearest badcert)
    add_test(NAME harness.rejects_${mode}_stub
      COMMAND engine_random_tests --engine $<TARGET_FILE:stub_engine> --work ${TEST_WORK}/selftest_${mode}
              --kind derated --seeds 101-106 --expect-rejection)
    set_tests_properties(harness.rejects_${mode}_stub PROPERTIES LABELS selftest TIMEOUT 300
      ENVIRONMENT SKEW_STUB_MODE=${mode})
  endforeach()
  # Check that the guard cases fail a stand-in engine that neither logs nor checks hold_guard
  foreach(name hold_guard_logged reject_hold_guard_negative)
    add_test(NAME harness.guard_${name}_fails_stub
      COMMAND engine_guard_cases --engine $<TARGET_FILE:stub_engine> --work ${TEST_WORK}/selftest_guard
              --cases ${ENGINE_EXAMPLE_CASES} ${name})
    set_tests_properties(harness.guard_${name}_fails_stub PROPERTIES LABELS selftest TIMEOUT 120 WILL_FAIL TRUE
      ENVIRONMENT SKEW_STUB_MODE=reference)
  endforeach()
  add_test(NAME harness.rejects_zero_stub_worked
    COMMAND engine_worked_cases --engine $<TARGET_FILE:stub_engine> --work ${TEST_WORK}/selftest_worked
            --expect-rejection group_lends_slack_lp)
  set_tests_properties(harness.rejects_zero_stub_worked PROPERTIES LABELS selftest TIMEOUT 120
    ENVIRONMENT SKEW_STUB_MODE=zero)
else()
  message(WARNING "OR-Tools not found under /opt/or-tools: oracle tests are registered as failures")
  foreach(batch ${RANDOM_BATCHES})
    separate_arguments(parts UNIX_COMMAND "${batch}")
    list(GET parts 0 kind)
    list(GET parts 1 seeds)
    add_test(NAME engine.random_${kind}_${seeds}
      COMMAND sh -c "echo 'OR-Tools not found, the GLOP oracle cannot run'; exit 1")
    set_tests_properties(engine.random_${kind}_${seeds} PROPERTIES LABELS random)
  endforeach()
endif()
