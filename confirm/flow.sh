#!/usr/bin/env bash
# Confirm a tool run of a block

set -u -o pipefail

if [ $# -ne 2 ]; then
  echo "usage: confirm/flow.sh BLOCK RUN" >&2
  exit 2
fi
block=$1
run=$2
root=$(cd "$(dirname "$0")/.." && pwd)
trim=$root/build/flow/$block/$run/skew/trim
signoff=$root/build/signoff/$block-$run
out=$root/build/confirm/$block-$run
odb=$root/build/flow/$block/$run/results/ihp-sg13g2/$block/$run/6_final.odb

# Check the inputs
# A trim step that stopped leaves no schedule of the final block to check.
# The netlist and parasitics must come from signoff's extraction of this
# final layout, at its RC corners.
if [ -f "$trim/failed" ]; then
  echo "confirm: the trim step of $block/$run stopped: $(head -1 "$trim/failed")" >&2
  exit 2
fi
spef_slow=$(ls "$signoff"/parasitics/slow*.spef 2>/dev/null | head -1)
spef_fast=$(ls "$signoff"/parasitics/fast*.spef 2>/dev/null | head -1)
for file in "$odb" "$trim/graph.tsv" "$trim/schedule.tsv" "$trim/menu.tsv" "$signoff/layout/final.v" \
    "$spef_slow" "$spef_fast" "$root/designs/$block.json"; do
  if [ -z "$file" ] || [ ! -f "$file" ]; then
    echo "confirm: missing input ${file:-parasitics in $signoff/parasitics}; run the flow and signoff --only parasitics first" >&2
    exit 2
  fi
done
for file in "$signoff/layout/final.v" "$spef_slow" "$spef_fast"; do
  if [ "$file" -ot "$odb" ]; then
    echo "confirm: $file is older than $odb; run signoff again" >&2
    exit 2
  fi
done

# Write one constraint file for each mode
# core.sdc takes its mode from SIGNOFF_MODE, as signoff and the judge set it.
sdc=$root/flow/core/core.sdc
[[ -f $root/flow/$block/$block.sdc ]] && sdc=$root/flow/$block/$block.sdc
rm -rf "$out"
mkdir -p "$out"
for mode in func test; do
  mkdir -p "$out/sdc/$mode"
  printf 'set ::clock_tree_built 1\nset ::env(SIGNOFF_MODE) %s\nsource {%s}\n' "$mode" "$sdc" \
    > "$out/sdc/$mode/core.sdc"
done

# Take the Liberty that the flow and signoff read
# The kit's own copy of the standard cells is a later revision than the
# platform's, so the platform's files are named here.
macros=$(tclsh <<EOF
package require json
set channel [open {$root/designs/$block.json}]
puts [join [dict get [json::json2dict [read \$channel]] macros] " "]
EOF
) || { echo "confirm: cannot read the macros of designs/$block.json" >&2; exit 2; }
libraries=(--lib-slow "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
           --lib-fast "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib")
for macro in $macros; do
  libraries+=(--lib-slow "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
              --lib-fast "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib")
done

# Confirm the trim step's reasons on the final block
"$root/confirm/confirm.sh" --netlist "$signoff/layout/final.v" --top "$block" \
  --graph "$trim/graph.tsv" --schedule "$trim/schedule.tsv" --menu "$trim/menu.tsv" \
  --sdc func="$out/sdc/func/core.sdc" --sdc test="$out/sdc/test/core.sdc" \
  --spef-slow "$spef_slow" --spef-fast "$spef_fast" "${libraries[@]}" --out "$out"
status=$?

# Summarize the report
if [ -f "$out/confirm.rpt" ]; then
  awk -F'\t' '$1 == "reason" { count[$2]++ } $1 == "uncovered" { uncovered++ }
    END { printf "confirm: %d upheld, %d withheld, %d rejected, %d not checked, %d failing endpoints without a reason\n",
          count["upheld"], count["withheld"], count["rejected"], count["could-not-check"], uncovered }' "$out/confirm.rpt"
  awk -F'\t' '$1 == "reason" && $2 != "upheld" { print "  " $2, $3, $4, $5 ": " $NF } $1 == "uncovered" { print "  uncovered", $2, $3, $4, $5 }' \
    "$out/confirm.rpt" | head -20
fi
exit $status
