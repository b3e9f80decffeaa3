#!/usr/bin/env bash
# Reset structure test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
sources=${RESET_TEST_SOURCES:-$root}
work=${RESET_TEST_WORK:-$root/build/skewflow/reset_structure}
blocks=${RESET_TEST_BLOCKS:-core core_small core_drop l2}
sram_lib=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Check the tools
for tool in yosys tclsh; do
  if ! command -v "$tool" > /dev/null; then
    echo "reset structure: $tool not found"
    exit 2
  fi
done

# Check one block of a source tree
# The RTL and the design file come from the source tree, the specification
# always from this checkout, so an older RTL is held to today's rules.
check_block() {
  local block=$1 tree=$2 out=$3
  local design=$tree/designs/$block.json
  mkdir -p "$out"
  if [[ ! -f $design ]]; then
    echo "reset structure: $block: ERROR missing design file $design"
    return 1
  fi

  # Read the design file
  local fields top spec ports macros files
  fields=$(tclsh /dev/stdin "$design" 2>&1 <<'EOF'
package require json
set channel [open [lindex $argv 0]]
set design [json::json2dict [read $channel]]
close $channel
set ports [list [dict get $design reset port]]
if {[dict exists $design more_resets] && [dict get $design more_resets] ne "null"} {
  foreach reset [dict get $design more_resets] {
    lappend ports [dict get $reset port]
  }
}
puts [dict get $design top]
puts [dict get $design spec]
puts [join $ports]
puts [join [dict get $design macros]]
puts [join [dict get $design files]]
EOF
  ) || {
    echo "reset structure: $block: ERROR $design lacks a top, spec, reset, macro list or file list"
    echo "$fields" | sed 's/^/      /'
    return 1
  }
  { read -r top; read -r spec; read -r ports; read -r macros; read -r files; } <<< "$fields"

  # Write the yosys script
  local script=$out/read.ys source
  : > "$script"
  for macro in $macros; do
    if [[ ! -f $sram_lib/${macro}_typ_1p20V_25C.lib ]]; then
      echo "reset structure: $block: ERROR no Liberty view of macro $macro"
      return 1
    fi
    echo "read_liberty -lib $sram_lib/${macro}_typ_1p20V_25C.lib" >> "$script"
  done
  local list=("$tree/rtl/sim/sg13g2_clock_cells.sv")
  for source in $files; do
    list+=("$tree/$source")
  done
  for source in "${list[@]}"; do
    if [[ ! -f $source ]]; then
      echo "reset structure: $block: ERROR missing source $source"
      return 1
    fi
  done
  cat >> "$script" <<EOF
read_slang --top $top ${list[*]}
hierarchy -check -top $top
proc
flatten
memory
opt_clean
techmap
opt_clean
write_blif -icells -impltf $out/$block.blif
EOF

  # Flatten the RTL to single-bit cells
  echo "reset structure: $block: reading $top from $tree"
  if ! yosys -q -l "$out/yosys.log" "$script" > /dev/null 2>&1; then
    echo "reset structure: $block: ERROR yosys failed; see $out/yosys.log"
    grep -E "ERROR|error" "$out/yosys.log" | head -5 | sed 's/^/      /'
    return 1
  fi

  tclsh "$root/tests/flow/reset_structure.tcl" "$block" "$out/$block.blif" "$root/$spec" "$ports" "$macros"
}

# Plant a fault in a copy of this checkout and expect the check to catch it
# Arguments: case name, block, file, sed expression, expected fault pattern.
run_fault() {
  local name=$1 block=$2 file=$3 edit=$4 pattern=$5
  local copy=$work/$name/tree log=$work/$name/check.log
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/designs" "$copy/"
  sed -i -e "$edit" "$copy/$file"
  if cmp -s "$root/$file" "$copy/$file"; then
    echo "FAIL  $name: the planted fault changed nothing in $file"
    failed=$((failed + 1))
    return
  fi
  check_block "$block" "$copy" "$work/$name" > "$log" 2>&1
  local status=$?
  if [[ $status -eq 1 ]] && grep -q "FAIL.*$pattern" "$log"; then
    echo "PASS  $name: caught ($(grep -m1 "FAIL.*$pattern" "$log" | sed 's/^reset structure: //'))"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: expected a fault matching '$pattern', status $status"
    tail -8 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# Expect a command to stop on a bad input with a matching error
# Arguments: case name, expected error pattern, command.
run_bad_input() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/bad_inputs/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [[ $status -eq 1 ]] && grep -q "ERROR.*$pattern" "$log"; then
    echo "PASS  $name: stopped ($(grep -m1 "ERROR" "$log" | sed 's/^reset structure: //'))"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: expected an error matching '$pattern', status $status"
    tail -5 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

echo "reset structure test: checking $blocks in $work"

# Check every block
for block in $blocks; do
  if check_block "$block" "$sources" "$work/$block"; then
    echo "PASS  $block"
    passed=$((passed + 1))
  else
    echo "FAIL  $block"
    failed=$((failed + 1))
  fi
done

# Plant faults in copies of the reduced core
# The bus clock divider reset straight from the port, and a bus synchronizer
# that a core reset no longer asserts. These and the bad inputs below run
# only on this checkout's own RTL.
if [[ $sources == "$root" ]]; then
  run_fault divider_from_port core_small rtl/core_clocks.sv \
    '/Divide the root clock/,/~bus_divider/s/core_reset_n/core_rst_n/g' \
    "u_core.u_clocks.bus_divider: its reset pin L is reached from core_rst_n"
  run_fault bus_sync_without_core core_small rtl/core_clocks.sv \
    's/assign bus_reset_request_n = core_rst_n & bus_rst_n;/assign bus_reset_request_n = bus_rst_n;/' \
    "stage 0 of u_clocks.bus_reset_sync is asserted by bus_rst_n, but the specification names bus_rst_n, core_rst_n"

  # Feed the checker bad inputs
  # A netlist line that is not understood, a netlist cut short, a
  # specification without its synchronizer table and a missing design file.
  bad=$work/bad_inputs
  mkdir -p "$bad"
  check_block core_small "$root" "$bad/core_small" > "$bad/core_small.log" 2>&1
  netlist=$bad/core_small/core_small.blif
  checker=("$root/tests/flow/reset_structure.tcl" core_small)
  arguments=("core_rst_n bus_rst_n" RM_IHPSG13_1P_256x32_c2_bm_bist)
  sed '3a .gate sg13g2_inv_1 A=core_rst_n Y=core_rst' "$netlist" > "$bad/unknown_line.blif"
  run_bad_input unknown_line "is not understood" \
    tclsh "${checker[@]}" "$bad/unknown_line.blif" "$root/doc/core.rst" "${arguments[@]}"
  head -n 5000 "$netlist" > "$bad/cut.blif"
  run_bad_input cut_netlist "cut short" \
    tclsh "${checker[@]}" "$bad/cut.blif" "$root/doc/core.rst" "${arguments[@]}"
  sed 's/^Synchronizer  /Register      /' "$root/doc/core.rst" > "$bad/no_table.rst"
  run_bad_input spec_without_table "0 synchronizer tables" \
    tclsh "${checker[@]}" "$netlist" "$bad/no_table.rst" "${arguments[@]}"
  run_bad_input missing_design "missing design file" check_block no_such_block "$root" "$bad/no_such_block"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
