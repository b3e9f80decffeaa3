#!/usr/bin/env bash
# Judge a flow stage before routing
set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: stage.sh BLOCK RUN STAGE_ODB (for example core base 4_cts.odb)" >&2
  exit 2
fi
block=$1
run=$2
stage=$3
root=$(cd "$(dirname "$0")/.." && pwd)
folder=$run
[[ $stage == 4_1_cts.odb ]] && folder=tree
odb=$root/build/flow/$block/$folder/results/ihp-sg13g2/$block/$folder/$stage
out=$root/build/judge/$block/$run/${stage%.odb}
if [[ ! -f $odb ]]; then
  echo "judge: missing stage database $odb" >&2
  exit 2
fi
mkdir -p "$out/parasitics"
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Estimate parasitics at each corner in its own session
for corner in slow fast; do
  case $corner in
    slow) lib=$platform/sg13g2_stdcell_slow_1p08V_125C.lib; suffix=slow_1p08V_125C ;;
    fast) lib=$platform/sg13g2_stdcell_fast_1p32V_m40C.lib; suffix=fast_1p32V_m55C ;;
  esac
  echo "judge: estimating $stage of $block/$run at the $corner corner"
  JUDGE_ODB=$odb JUDGE_STAGE_LIB=$lib \
    JUDGE_STAGE_MACROS="$srams/RM_IHPSG13_1P_256x32_c2_bm_bist_$suffix.lib $srams/RM_IHPSG13_1P_256x16_c2_bm_bist_$suffix.lib" \
    JUDGE_SPEF_OUT=$out/parasitics/$corner.spef JUDGE_NETLIST_OUT=$out/parasitics/stage.v \
    openroad -no_init -no_splash -exit "$root/judge/stage_parasitics.tcl" > "$out/parasitics/$corner.log" 2>&1 \
    || { echo "judge: estimation failed; see $out/parasitics/$corner.log" >&2; exit 1; }
  [[ -s $out/parasitics/$corner.spef ]] || { echo "judge: no parasitics written for $corner" >&2; exit 1; }
done

# Constraints of the block, the core's where the block has none of its own
sdc=$root/flow/core/core.sdc
[[ -f $root/flow/$block/$block.sdc ]] && sdc=$root/flow/$block/$block.sdc

exec tclsh "$root/judge/judge.tcl" -top "$block" -netlist "$out/parasitics/stage.v" \
  -spef_slow "$out/parasitics/slow.spef" -spef_fast "$out/parasitics/fast.spef" \
  -sdc "$sdc" -out "$out" \
  -note "stage $stage of run $run, placement-estimated parasitics from the platform's layer RC, not a sign-off figure"
