#!/usr/bin/env bash
# Verilator lint of the core and L2 slice tops
set -u

rtl_dir=${1:-$(cd "$(dirname "$0")" && pwd)}
sram_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if ! command -v verilator > /dev/null; then
  echo "lint: verilator not found"
  exit 2
fi

sources=(
  "$rtl_dir/lint.vlt"
  "$rtl_dir/sim/sg13g2_clock_cells.sv"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$rtl_dir/core_clocks.sv"
  "$rtl_dir/core_bus.sv"
  "$rtl_dir/core_cache_array.sv"
  "$rtl_dir/core_prefetch.sv"
  "$rtl_dir/core_icache.sv"
  "$rtl_dir/core_dcache.sv"
  "$rtl_dir/core_btb.sv"
  "$rtl_dir/core_regfile.sv"
  "$rtl_dir/core_multiplier.sv"
  "$rtl_dir/core_pipeline.sv"
  "$rtl_dir/core.sv"
  "$rtl_dir/core_small.sv"
  "$rtl_dir/core_drop.sv"
)

l2_sources=(
  "$rtl_dir/lint.vlt"
  "$rtl_dir/sim/sg13g2_clock_cells.sv"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$rtl_dir/l2/l2_clocks.sv"
  "$rtl_dir/l2/l2_port.sv"
  "$rtl_dir/l2/l2_pipeline.sv"
  "$rtl_dir/l2/l2_miss_queue.sv"
  "$rtl_dir/l2/l2_writeback.sv"
  "$rtl_dir/l2/l2_memory_port.sv"
  "$rtl_dir/l2/l2_arrays.sv"
  "$rtl_dir/l2/l2.sv"
)

# Check that every source exists
for source in "${sources[@]}" "${l2_sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "lint: missing $source"
    exit 2
  fi
done

# Lint each top
passed=0
failed=0
for top in core core_small core_drop; do
  echo "lint: $top"
  if verilator --lint-only -Wall -DFUNCTIONAL --top-module "$top" "${sources[@]}"; then
    echo "lint: $top passed"
    passed=$((passed + 1))
  else
    echo "lint: $top FAILED"
    failed=$((failed + 1))
  fi
done

# Lint the slice at its default depths and at the smallest ones
for depths in "8 2" "2 1"; do
  read -r miss_depth writeback_depth <<< "$depths"
  echo "lint: l2 with MISS_QUEUE_DEPTH=$miss_depth WRITEBACK_DEPTH=$writeback_depth"
  if verilator --lint-only -Wall -DFUNCTIONAL --top-module l2 -GMISS_QUEUE_DEPTH="$miss_depth" \
      -GWRITEBACK_DEPTH="$writeback_depth" "${l2_sources[@]}"; then
    echo "lint: l2 $miss_depth/$writeback_depth passed"
    passed=$((passed + 1))
  else
    echo "lint: l2 $miss_depth/$writeback_depth FAILED"
    failed=$((failed + 1))
  fi
done

echo "lint: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
