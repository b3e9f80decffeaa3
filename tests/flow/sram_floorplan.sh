#!/usr/bin/env bash
# SRAM floorplan test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FLOW_TEST_WORK:-$root/build/skewflow/sram_floorplan}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Read one variable of a block's configuration
config_value() {
  make -s -f "$root/flow/$1/config.mk" --eval "sram-test-value: ; @: \$(info \$($2))" sram-test-value
}

# Place the SRAMs of a block and run the pin edge check
# Arguments: case name, block, expected outcome (pass or fail), expected
# fault pattern, and optional overrides of the core area and the row plan.
run_case() {
  local name=$1 block=$2 expected=$3 pattern=$4 core_area=${5:-} row_plan=${6:-}
  local log=$work/$name.log netlist=$work/$name.v

  # Write a netlist of the SRAMs alone
  {
    echo "module $block ();"
    while read -r instance master; do
      [[ -z $instance ]] && continue
      echo "  $master \\$instance ();"
    done < "$root/tests/cases/floorplan/$block.srams"
    echo "endmodule"
  } > "$netlist"

  local die core rows gap halo script
  die=$(config_value "$block" DIE_AREA)
  core=${core_area:-$(config_value "$block" CORE_AREA)}
  rows=${row_plan:-$(config_value "$block" SKEW_MACRO_ROWS)}
  gap=$(config_value "$block" SKEW_MACRO_GAP)
  halo=$(config_value "$block" MACRO_PLACE_HALO)
  script=$(config_value "$block" MACRO_PLACEMENT_TCL)
  script=${script//\$(FLOW_COMMON)/$root/flow/common}

  # The first release's placement runs no check of its own
  local check=""
  [[ $(basename "$script") == macro_place.tcl ]] && check="source $root/flow/common/sram_check.tcl"

  cat > "$work/$name.tcl" <<EOF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] { read_lef \$lef }
read_verilog $netlist
link_design $block
initialize_floorplan -die_area {$die} -core_area {$core} -site CoreSite
source $script
$check
EOF
  env FLOW_COMMON="$root/flow/common" MACRO_PLACE_HALO="$halo" SKEW_MACRO_GAP="$gap" \
    SKEW_MACRO_ROWS="$rows" openroad -no_init -exit "$work/$name.tcl" > "$log" 2>&1
  local status=$?

  local outcome=fail
  if [[ $status -eq 0 ]] && grep -q "^sram_check.tcl: .* pin edges of .* SRAMs face rows" "$log"; then
    outcome=pass
  fi
  if [[ $outcome == "$expected" ]] && grep -qE "$pattern" "$log"; then
    echo "PASS  $name: check ${outcome}ed as expected"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: expected the check to $expected (pattern '$pattern'), openroad status $status"
    tail -12 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

echo "sram floorplan test: placing SRAM plans in $work"

# First release core
# The outer SRAMs of each edge row face a second-row SRAM across its halo,
# and the ends of the middle ones' bands lie in second-row halos.
run_case core_first_release core fail "sram_check.tcl: 7 faults against the floorplan rule"

# L2 slice on the edge rows and island
run_case l2 l2 pass "10 pin edges of 10 SRAMs face rows at least 80.0 um deep"

# Dropped core in four columns
run_case core_drop core_drop pass "11 pin edges of 11 SRAMs face rows at least 80.0 um deep"

# The same plan on a core too low for its bands
run_case l2_low_core l2 fail "shares its rows|faces SRAM" "17.76 18.9 1318.08 720.72"

# A second row that fills every column closes its channel
run_case l2_closed_channel l2 fail "row 'top2' fills every column" "" \
  'top:u_arrays.g_bank\\[0\\].u_data_way0,u_arrays.g_tag\\[0\\].u_tag,u_arrays.g_bank\\[1\\].u_data_way0 top2:u_arrays.g_bank\\[2\\].u_data_way0,u_arrays.g_bank\\[3\\].u_data_way1,u_arrays.g_bank\\[3\\].u_data_way0 bottom2:u_arrays.g_bank\\[2\\].u_data_way1 bottom:u_arrays.g_bank\\[0\\].u_data_way1,u_arrays.g_tag\\[1\\].u_tag,u_arrays.g_bank\\[1\\].u_data_way1'

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
