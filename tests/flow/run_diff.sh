#!/usr/bin/env bash
# Baseline and tool flow comparison
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
block=core_small
runs=0
for arg in "$@"; do
  case $arg in
    --runs) runs=1 ;;
    core|core_small) block=$arg ;;
    *) echo "usage: run_diff.sh [core|core_small] [--runs]"; exit 2 ;;
  esac
done
work=${FLOW_TEST_WORK:-$root/build/skewflow/flow_test}
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

record() {
  if [[ $2 == pass ]]; then
    echo "PASS  $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1"
    [[ -n ${3:-} && -f $3 ]] && sed 's/^/      /' "$3" | head -20
    failed=$((failed + 1))
  fi
}

# Stand-in for make
# Variable dumps go to the real make, so every value is the flow's own. A
# stage's make call is logged one argument a line and leaves empty outputs.
mkdir -p "$work/bin"
cat > "$work/bin/make" <<'EOF'
#!/usr/bin/env bash
for arg in "$@"; do
  [[ $arg == skew-dump-vars || $arg == -n ]] && exec "$FLOW_TEST_REAL_MAKE" "$@"
done
for arg in "$@"; do
  case $arg in
    WORK_HOME=*) work=${arg#*=} ;;
    FLOW_VARIANT=*) variant=${arg#*=} ;;
    DESIGN_CONFIG=*) design=$(basename "$(dirname "${arg#*=}")") ;;
  esac
done
{
  echo "call"
  for arg in "$@"; do
    printf '  %s\n' "${arg//$work/WORK}"
  done
} >> "$work/calls.log"
results=$work/results/ihp-sg13g2/$design/$variant
mkdir -p "$results"
for name in 1_synth.odb 1_2_yosys.v 2_floorplan.odb 3_place.odb 4_1_cts.odb 4_cts.sdc 4_cts.odb \
            5_1_grt.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc 6_1_fill.odb 6_final.gds; do
  [[ -e $results/$name ]] || : > "$results/$name"
done
EOF
chmod +x "$work/bin/make"
real_make=$(command -v make)

# Copy the files that the flow reads or hashes
# A planted copy takes the checkout's tree, since a plant in stage.tcl
# changes no hash of the tree stages.
copy_checkout() {
  local copy=$1
  mkdir -p "$copy"
  cp -r "$root/Makefile" "$root/flow" "$root/tcl" "$root/rtl" "$copy/"
  if [[ -d $work/checkout/build/flow/$block/tree ]]; then
    mkdir -p "$copy/build/flow/$block"
    cp -r "$work/checkout/build/flow/$block/tree" "$copy/build/flow/$block/"
  fi
}

# Run every stage of base, skew and null through the stand-in
run_flows() {
  local copy=$1
  shift
  for run in tree "$@"; do
    target=flow
    [[ $run == tree ]] && target=tree
    ( cd "$copy" && PATH=$work/bin:$PATH FLOW_TEST_REAL_MAKE=$real_make \
        "$real_make" -s $target BLOCK=$block RUN=$run NUM_CORES=2 ) > "$copy/$run.log" 2>&1 || return 1
  done
}

# Write one run's transcript without the tool's own settings
transcript() {
  tclsh "$root/tests/flow/transcript.tcl" "$1/build/flow/$block/$2" "$2" "$FLOW_HOME/Makefile"
}

# Compare one copy: 0 when equal, 1 when the runs differ, 2 when it cannot run
compare_copy() {
  local copy=$1
  shift
  run_flows "$copy" base "$@" || return 2
  transcript "$copy" base > "$copy/base.transcript" 2> "$copy/transcript.log" || return 2
  local status=0
  : > "$copy/all.diff"
  for run in "$@"; do
    transcript "$copy" $run > "$copy/$run.transcript" 2> "$copy/transcript.log" || return 2
    diff "$copy/base.transcript" "$copy/$run.transcript" > "$copy/$run.diff" || status=1
    cat "$copy/$run.diff" >> "$copy/all.diff"
  done
  return $status
}

# Compare the checkout
echo "flow test: stages of base, skew and null on $block"
copy=$work/checkout
copy_checkout "$copy"
compare_copy "$copy" skew null
case $? in
  0) record "base, skew and null run the same ORFS steps with the same variables, the tool's calls aside" pass ;;
  1) record "base, skew and null run the same ORFS steps with the same variables, the tool's calls aside" fail "$copy/all.diff" ;;
  *) record "the stages of base, skew and null run through the stand-in" fail "$(ls -t "$copy"/*.log | head -1)" ;;
esac

# Check the tool's own calls
calls() { cat "$copy/build/flow/$block/$1/calls.log"; }
if calls skew | grep -qE "^  SKEW_SCHEDULE_TCL=/.*/flow/common/skew_schedule\.tcl$" \
   && calls skew | grep -qx "  SKEW_NO_EDITS=0" && calls null | grep -qx "  SKEW_NO_EDITS=1" \
   && ! calls base | grep -q "SKEW_"; then
  record "skew and null call the schedule step, null with -no_edits, base never" pass
else
  record "skew and null call the schedule step, null with -no_edits, base never" fail
fi
if [[ $(calls skew | grep -c -E 'RUN_SCRIPT=.*(trim_step|trim_fill)\.tcl') -eq 2 ]] \
   && [[ -f $copy/build/flow/$block/skew/stamps/trim.hash ]] \
   && ! calls base | grep -q -E 'trim_(step|fill)' && [[ ! -e $copy/build/flow/$block/base/stamps/trim.hash ]]; then
  record "skew and null have a trim stage between route and final, base has none" pass
else
  record "skew and null have a trim stage between route and final, base has none" fail
fi

# Plant a repair setting in the tool runs only
echo "flow test: planted difference in the flow variables"
copy=$work/planted_variable
copy_checkout "$copy"
sed -i 's/set run_settings \[list SKEW_SCHEDULE_TCL=/set run_settings [list HOLD_SLACK_MARGIN=0.077 SKEW_SCHEDULE_TCL=/' \
  "$copy/flow/common/stage.tcl"
if ! grep -q "HOLD_SLACK_MARGIN=0.077" "$copy/flow/common/stage.tcl"; then
  record "the planted variable is in place" fail
else
  compare_copy "$copy" skew
  status=$?
  if [[ $status -eq 1 ]] && grep -qx ">   HOLD_SLACK_MARGIN=0.077" "$copy/skew.diff"; then
    record "the planted variable is caught" pass
    grep -x ">   HOLD_SLACK_MARGIN=0.077" "$copy/skew.diff" | head -1 | sed 's/^/      /'
  else
    record "the planted variable is caught (status $status)" fail "$copy/skew.diff"
  fi
fi

# Plant a dropped step in the final stage of the tool runs
echo "flow test: planted difference in the ORFS steps"
copy=$work/planted_step
copy_checkout "$copy"
sed -i 's/do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds/do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds/' \
  "$copy/flow/common/stage.tcl"
if ! grep -q "do-6_report do-gds" "$copy/flow/common/stage.tcl"; then
  record "the planted step is in place" fail
else
  compare_copy "$copy" skew
  status=$?
  if [[ $status -eq 1 ]] && grep -q "elapsed" "$copy/skew.diff"; then
    record "the planted step is caught" pass
    sed 's/^/      /' "$copy/skew.diff" | head -4
  else
    record "the planted step is caught (status $status)" fail "$copy/skew.diff"
  fi
fi

# Compare the finished runs
# The stage variables that each run recorded must agree, the tool's aside.
# The null run calls the real schedule step without edits, so its final
# netlist and layout must equal the baseline's byte for byte, which holds
# only if its hook ran the same repair. The skew run must differ, to show
# that the comparison can tell. The databases are not compared, because the
# schedule step keeps its caps in the block as properties.
if [[ $runs -eq 1 ]]; then
  built=$root/build/flow/$block
  echo "flow test: finished runs in $built"
  finished=1
  for run in base null skew; do
    if [[ ! -f $built/$run/results/ihp-sg13g2/$block/$run/6_final.def ]]; then
      record "finished runs: $block/$run is finished" fail
      finished=0
    else
      tclsh "$root/tests/flow/transcript.tcl" "$built/$run" $run "$FLOW_HOME/Makefile" > "$work/$run.stages" \
        2> "$work/$run.stages.log" || finished=0
    fi
  done
fi
if [[ $runs -eq 1 && $finished -eq 1 ]]; then
  for run in null skew; do
    if diff "$work/base.stages" "$work/$run.stages" > "$work/$run.stages.diff"; then
      record "finished runs: base and $run recorded the same stage variables, the tool's aside" pass
    else
      record "finished runs: base and $run recorded the same stage variables, the tool's aside" fail "$work/$run.stages.diff"
    fi
  done
  layout() {
    local folder=$built/$1/results/ihp-sg13g2/$block/$1
    echo "$(md5sum < "$folder/6_final.v" | cut -d' ' -f1) $(grep -v '^#' "$folder/6_final.def" | md5sum | cut -d' ' -f1)"
  }
  if [[ $(layout base) == "$(layout null)" ]]; then
    record "finished runs: null leaves the same final netlist and layout as base" pass
  else
    record "finished runs: null leaves the same final netlist and layout as base" fail
  fi
  if [[ $(layout base) != "$(layout skew)" ]]; then
    record "finished runs: skew, which made edits, differs from base" pass
  else
    record "finished runs: skew, which made edits, differs from base" fail
  fi
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
