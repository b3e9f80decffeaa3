#!/usr/bin/env bash
# Trim result stage test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
block=${1:-core_small}
run=${2:-skew}
routed=$root/build/flow/$block/$run/results/ihp-sg13g2/$block/$run
work=${FLOW_TEST_WORK:-$root/build/skewflow/trim_fill_test}
passed=0
failed=0

record() {
  if [[ $2 == pass ]]; then
    echo "PASS  $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1"
    [[ -n ${3:-} && -f $3 ]] && tail -15 "$3" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

if [[ ! -f $routed/5_route.odb ]]; then
  echo "trim fill test: no routed $block/$run; run 'make flow BLOCK=$block RUN=$run' first"
  echo "0 passed, 1 failed"
  exit 1
fi
rm -rf "$work"

# Run trim_fill.tcl in a scratch variant through ORFS
fill_variant() {
  local variant=$1 script=${2:-$root/flow/common/trim_fill.tcl}
  ( cd "$FLOW_HOME" && make -f Makefile DESIGN_CONFIG="$root/flow/$block/config.mk" WORK_HOME="$work" \
      FLOW_VARIANT=$variant NUM_CORES=1 run RUN_SCRIPT="$script" \
      RUN_LOG_NAME_STEM=5_5_trim_fill ) > "$work/$variant.log" 2>&1
}

# Count fillers and unconnected supply pins of a database
survey() {
  cat > "$work/survey.tcl" <<'EOF'
read_db $::env(SURVEY_ODB)
set fillers 0
set open_supply 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr fillers }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supply }
  }
}
puts "survey $fillers $open_supply [llength [[ord::get_db_block] getInsts]]"
EOF
  SURVEY_ODB=$1 openroad -no_init -no_splash -exit "$work/survey.tcl" 2>&1 | awk '/^survey / { print $2, $3, $4 }'
}

# Rolled back or suppressed trim
echo "trim fill test: without a trimmed database"
results=$work/results/ihp-sg13g2/$block/kept_none
mkdir -p "$results"
cp "$routed/5_route.odb" "$routed/5_route.sdc" "$results/"
if fill_variant kept_none && cmp -s "$results/5_route.odb" "$results/6_1_fill.odb"; then
  record "a trim that was not kept leaves 6_1_fill.odb equal to 5_route.odb" pass
else
  record "a trim that was not kept leaves 6_1_fill.odb equal to 5_route.odb" fail "$work/kept_none.log"
fi

# Kept trim, made here by taking the fillers out and adding one clock buffer
echo "trim fill test: with a trimmed database"
results=$work/results/ihp-sg13g2/$block/kept
mkdir -p "$results"
cp "$routed/5_route.sdc" "$results/"
cat > "$work/make_trim.tcl" <<'EOF'
read_db $::env(TRIM_INPUT)
remove_fillers
set block [ord::get_db_block]
set net ""
foreach candidate [$block getNets] {
  if {[$candidate getSigType] eq "CLOCK" && [llength [$candidate getITerms]] >= 3} { set net $candidate; break }
}
set load [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] trim_test_buffer]
set new_net [odb::dbNet_create $block trim_test_net]
$new_net setSigType CLOCK
$load disconnect
$load connect $new_net
[$inst findITerm X] connect $new_net
[$inst findITerm A] connect $net
lassign [[$load getInst] getLocation] x y
$inst setLocation $x $y
$inst setPlacementStatus PLACED
detailed_placement
write_db $::env(TRIM_OUTPUT)
EOF
TRIM_INPUT=$routed/5_route.odb TRIM_OUTPUT=$results/5_4_trim.odb \
  openroad -no_init -no_splash -exit "$work/make_trim.tcl" > "$work/make_trim.log" 2>&1
read -r route_fillers route_open route_insts <<< "$(survey "$routed/5_route.odb")"
if [[ ! -f $results/5_4_trim.odb ]]; then
  record "the stand-in trimmed database is written" fail "$work/make_trim.log"
elif ! fill_variant kept; then
  record "trim_fill.tcl runs on a trimmed database" fail "$work/kept.log"
else
  read -r fillers open_supply insts <<< "$(survey "$results/6_1_fill.odb")"
  echo "trim fill test: routed block $route_fillers fillers, trimmed and filled $fillers fillers, $open_supply open supply pins"
  if [[ -f $results/6_1_fill.odb && -n $fillers && $fillers -gt 0 ]]; then
    record "the trimmed block is filled again and passes check_placement" pass
  else
    record "the trimmed block is filled again and passes check_placement" fail "$work/kept.log"
  fi
  if [[ $open_supply == 0 ]]; then
    record "every supply pin is connected, the new buffer's too" pass
  else
    record "every supply pin is connected, the new buffer's too ($open_supply open)" fail "$work/kept.log"
  fi
fi

# Plant a fill step that leaves the new cells unconnected
echo "trim fill test: planted fill step without global_connect"
planted=$work/trim_fill_planted.tcl
grep -v "^  global_connect$" "$root/flow/common/trim_fill.tcl" > "$planted"
results=$work/results/ihp-sg13g2/$block/planted
mkdir -p "$results"
cp "$work/results/ihp-sg13g2/$block/kept/5_4_trim.odb" "$work/results/ihp-sg13g2/$block/kept/5_route.sdc" "$results/" 2>/dev/null
if cmp -s "$planted" "$root/flow/common/trim_fill.tcl"; then
  record "the planted fill step differs from trim_fill.tcl" fail
elif fill_variant planted "$planted"; then
  read -r fillers open_supply insts <<< "$(survey "$results/6_1_fill.odb")"
  if [[ -n $open_supply && $open_supply -gt 0 ]]; then
    record "the planted fill step is caught ($open_supply open supply pins)" pass
  else
    record "the planted fill step is caught" fail "$work/planted.log"
  fi
else
  record "the planted fill step runs" fail "$work/planted.log"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
