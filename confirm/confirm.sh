#!/usr/bin/env bash
# Confirm the reasons of a skew schedule

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
usage="usage: confirm.sh --netlist FILE --top NAME --graph FILE --schedule FILE --out DIR
       --sdc MODE=FILE [--sdc MODE=FILE ...] (--spef-slow FILE --spef-fast FILE | --no-spef)
       [--menu FILE] [--lib-slow FILE ...] [--lib-fast FILE ...] [--derate 0.05]
       [--tolerance 0.001] [--shift-tolerance 0.005]"

# Stop with an input error
fail() {
  echo "confirm: error: $*" >&2
  exit 2
}

# Read options
netlist= top= graph= schedule= menu= out= spef_slow= spef_fast= no_spef=0
derate=0.05 tolerance=0.001 shift_tolerance=0.005
sdc_modes=() sdc_files=() lib_slow=() lib_fast=()
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || [ "$1" = --no-spef ] || fail "$1 needs a value"$'\n'"$usage"
  case $1 in
    --netlist) netlist=$2 ;;
    --top) top=$2 ;;
    --graph) graph=$2 ;;
    --schedule) schedule=$2 ;;
    --menu) menu=$2 ;;
    --out) out=$2 ;;
    --sdc)
      [[ $2 == ?*=?* ]] || fail "--sdc takes MODE=FILE"
      sdc_modes+=("${2%%=*}")
      sdc_files+=("${2#*=}") ;;
    --spef-slow) spef_slow=$2 ;;
    --spef-fast) spef_fast=$2 ;;
    --no-spef) no_spef=1; shift; continue ;;
    --lib-slow) lib_slow+=("$2") ;;
    --lib-fast) lib_fast+=("$2") ;;
    --derate) derate=$2 ;;
    --tolerance) tolerance=$2 ;;
    --shift-tolerance) shift_tolerance=$2 ;;
    *) fail "unknown option $1"$'\n'"$usage" ;;
  esac
  shift 2
done
for name in netlist top graph schedule out; do
  [ -n "${!name}" ] || fail "--$name is required"$'\n'"$usage"
done
[ ${#sdc_modes[@]} -gt 0 ] || fail "at least one --sdc MODE=FILE is required"
[ "$(printf '%s\n' "${sdc_modes[@]}" | sort | uniq -d)" = "" ] || fail "a mode is given twice"
if [ $no_spef = 0 ]; then
  [ -n "$spef_slow" ] && [ -n "$spef_fast" ] || fail "give --spef-slow and --spef-fast, or --no-spef"
fi

# Default to the kit's standard cells and SRAM views
libs=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
if [ ${#lib_slow[@]} = 0 ]; then
  lib_slow=("$libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$libs"/sg13g2_sram/lib/*_slow_1p08V_125C.lib)
fi
if [ ${#lib_fast[@]} = 0 ]; then
  lib_fast=("$libs/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" "$libs"/sg13g2_sram/lib/*_fast_1p32V_m55C.lib)
fi

# Check inputs
for file in "$netlist" "$graph" "$schedule" ${menu:+"$menu"} "${sdc_files[@]}" "${lib_slow[@]}" "${lib_fast[@]}"; do
  [ -f "$file" ] && [ -r "$file" ] || fail "cannot read $file"
done
if [ $no_spef = 0 ]; then
  for file in "$spef_slow" "$spef_fast"; do
    [ -f "$file" ] && [ -r "$file" ] || fail "cannot read $file"
  done
fi
command -v sta > /dev/null || fail "sta is not on PATH"
command -v tclsh > /dev/null || fail "tclsh is not on PATH"
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/query_*.tsv "$out"/result_*.tsv "$out"/confirm.rpt

common=(graph="$graph" schedule="$schedule" menu="$menu" work="$out" modes="${sdc_modes[*]}" derate="$derate"
        tolerance="$tolerance" shift_tolerance="$shift_tolerance")

# Plan the timer queries
echo "confirm: reading $graph and $schedule"
tclsh "$here/check.tcl" phase=plan "${common[@]}" || exit 2

# Run one timer session for each mode and corner
# A divided clock takes the wrong latency when two corners share a session, so every session loads one corner.
for index in "${!sdc_modes[@]}"; do
  mode=${sdc_modes[$index]}
  for corner in slow fast; do
    if [ $corner = slow ]; then
      liberty=$(printf '%s\n' "${lib_slow[@]}") spef=$spef_slow
    else
      liberty=$(printf '%s\n' "${lib_fast[@]}") spef=$spef_fast
    fi
    [ $no_spef = 1 ] && spef=
    echo "confirm: timing $mode at the $corner corner"
    start=$SECONDS
    CONFIRM_MODE=$mode CONFIRM_CORNER=$corner CONFIRM_LIBERTY=$liberty CONFIRM_NETLIST=$netlist \
    CONFIRM_TOP=$top CONFIRM_SPEF=$spef CONFIRM_SDC=${sdc_files[$index]} CONFIRM_DERATE=$derate \
    CONFIRM_QUERY=$out/query_${mode}_$corner.tsv CONFIRM_RESULT=$out/result_${mode}_$corner.tsv \
      sta -no_init -no_splash -exit "$here/time.tcl" > "$out/sta_${mode}_$corner.log" 2>&1
    status=$?
    if [ $status != 0 ]; then
      tail -n 5 "$out/sta_${mode}_$corner.log" >&2
      fail "sta failed with status $status in $mode at the $corner corner (see $out/sta_${mode}_$corner.log)"
    fi

    # Stop on constraint warnings, because sta drops a constraint that it warns about
    sdc_name=$(basename "${sdc_files[$index]}")
    if grep -F "$sdc_name line" "$out/sta_${mode}_$corner.log" | grep -q '^Warning'; then
      grep -F "$sdc_name line" "$out/sta_${mode}_$corner.log" | grep '^Warning' >&2
      fail "warning in the constraints of $mode (see $out/sta_${mode}_$corner.log)"
    fi
    echo "confirm: $mode $corner done in $((SECONDS - start)) s"
  done
done

# Judge the reasons
tclsh "$here/check.tcl" phase=judge report="$out/confirm.rpt" "${common[@]}"
status=$?
echo "confirm: report in $out/confirm.rpt"
exit $status
