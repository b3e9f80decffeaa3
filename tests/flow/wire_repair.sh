#!/usr/bin/env bash
# Wire stage test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
block=${1:-core_small}
run=${2:-base}
routed=$root/build/flow/$block/$run/results/ihp-sg13g2/$block/$run
work=${FLOW_TEST_WORK:-$root/build/skewflow/wire_repair_test}
cores=${NUM_CORES:-3}
step=$root/flow/common/wire_step.tcl
passed=0
failed=0

record() {
  if [[ $2 == pass ]]; then
    echo "PASS  $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1"
    [[ -n ${3:-} && -f $3 ]] && grep -v "DRT-0418\|DRT-0349" "$3" | tail -15 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

if [[ ! -f $routed/5_3_fillcell.odb || ! -f $routed/5_4_wires_electrical.odb || ! -f $routed/5_route.sdc ]]; then
  echo "wire repair test: no routed $block/$run; run 'make flow BLOCK=$block RUN=$run' first"
  echo "0 passed, 1 failed"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# Run ORFS targets in a scratch variant
orfs() {
  local variant=$1
  shift
  ( cd "$FLOW_HOME" && make -f Makefile DESIGN_CONFIG="$root/flow/$block/config.mk" WORK_HOME="$work" \
      FLOW_VARIANT=$variant NUM_CORES=$cores "$@" )
}

# Run one session of the stage in a scratch variant
# A planted fault runs a shim that wraps a command and then sources the
# stage's own wire_step.tcl, so the stage files stay as they are.
wire_session() {
  local variant=$1 part=$2 script=${3:-$step}
  orfs "$variant" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=5_4_wires_$part WIRE_PART=$part \
    > "$work/$variant.$part.out" 2>&1
}

# Make a variant from routed results
# It gets the layer technology that the deck session streams with, as the stage makes it.
new_variant() {
  local variant=$1
  shift
  mkdir -p "$work/results/ihp-sg13g2/$block/$variant"
  cp "$@" "$routed/5_route.sdc" "$work/results/ihp-sg13g2/$block/$variant/"
  orfs "$variant" do-klayout_tech do-klayout > "$work/$variant.klayout.out" 2>&1
}

variant_results() { echo "$work/results/ihp-sg13g2/$block/$1"; }
variant_reports() { echo "$work/reports/ihp-sg13g2/$block/$1/wires"; }
variant_log() { echo "$work/logs/ihp-sg13g2/$block/$1/5_4_wires_$2.log"; }

# Distinct pins over a limit in a limits report
violating_pins() {
  awk '/\(VIOLATED\)$/ { print $1 }' "$1" | sort -u | wc -l
}

# Number after a prefix in a wires log line
logged_count() {
  sed -n "s/^wires: $2\([0-9][0-9]*\).*/\1/p" "$1" | tail -1
}

# Fault of a session's antenna repair line, empty when it parses
# The line must follow the reroute line of the same session and end on the
# antenna count that the reroute line gives after the reroute.
antenna_line_fault() {
  local log=$1 part=$2 line after
  line=$(grep "^wires: $part: the router changed the shapes of " "$log" | tail -1)
  after=$(sed -n "s/^wires: $part: [0-9]* nets rerouted in .*, antenna nets [0-9]* -> \([0-9]*\)\$/\1/p" "$log" | tail -1)
  if [[ -z $line ]]; then
    echo "no antenna repair line of the $part reroute"
  elif ! [[ $line =~ ^wires:\ $part:\ the\ router\ changed\ the\ shapes\ of\ [0-9]+\ nets,\ [0-9]+\ of\ them\ over\ an\ antenna\ rule,\ [0-9]+\ diodes\ placed,\ antenna\ nets\ [0-9]+\ -\>\ [0-9]+\ -\>\ ([0-9]+)$ ]]; then
    echo "unread line: $line"
  elif [[ ${BASH_REMATCH[1]} != "$after" ]]; then
    echo "the repair line ends on ${BASH_REMATCH[1]} antenna nets, the reroute line on ${after:-none}"
  fi
}

# Electrical session as the stage runs it
echo "wire repair test: electrical session on $block/$run (about 6 minutes)"
variant=stage
new_variant $variant "$routed/5_3_fillcell.odb"
results=$(variant_results $variant)
reports=$(variant_reports $variant)
log=$(variant_log $variant electrical)
if ! wire_session $variant electrical; then
  record "the electrical session runs" fail "$work/$variant.electrical.out"
elif [[ ! -f $results/5_4_wires_electrical.odb ]]; then
  record "the electrical session writes 5_4_wires_electrical.odb" fail "$log"
else
  record "the electrical session writes 5_4_wires_electrical.odb" pass
  before=$(sed -n 's/^wires: \([0-9]*\) pins over a slew or capacitance limit on [0-9]* signal nets$/\1/p' "$log")
  nets=$(sed -n 's/^wires: [0-9]* pins over a slew or capacitance limit on \([0-9]*\) signal nets$/\1/p' "$log")
  after=$(logged_count "$log" "after the reroute: ")
  violations=$(sed -n 's/^wires: electrical: [0-9]* nets rerouted in [0-9]* s, \([0-9]*\) router violations, [0-9]* nets without a wire, antenna nets [0-9]* -> [0-9]*$/\1/p' "$log")
  echo "wire repair test: logged $before pins on $nets nets before, ${after:-no reroute} after, ${violations:-no} router violations"

  # Compare the logged counts with the limits reports
  if [[ -f $reports/electrical_before.limits.rpt ]]; then
    report_before=$(violating_pins "$reports/electrical_before.limits.rpt")
    echo "wire repair test: electrical_before.limits.rpt has $(grep -c '(VIOLATED)$' "$reports/electrical_before.limits.rpt") VIOLATED lines on $report_before pins"
    if [[ -n $before && $before == "$report_before" ]]; then
      record "the logged pin count before the reroute ($before) agrees with electrical_before.limits.rpt" pass
    else
      record "the logged pin count before the reroute (${before:-none}) agrees with electrical_before.limits.rpt ($report_before)" fail "$log"
    fi
  else
    record "the electrical session writes electrical_before.limits.rpt" fail "$log"
  fi
  if [[ -n $nets && $nets -gt 0 ]]; then
    if [[ -f $reports/electrical_after.limits.rpt ]]; then
      report_after=$(violating_pins "$reports/electrical_after.limits.rpt")
      echo "wire repair test: electrical_after.limits.rpt has $(grep -c '(VIOLATED)$' "$reports/electrical_after.limits.rpt") VIOLATED lines on $report_after pins"
      if [[ -n $after && $after == "$report_after" ]]; then
        record "the logged pin count after the reroute ($after) agrees with electrical_after.limits.rpt" pass
      else
        record "the logged pin count after the reroute (${after:-none}) agrees with electrical_after.limits.rpt ($report_after)" fail "$log"
      fi
    else
      record "the electrical session writes electrical_after.limits.rpt" fail "$log"
    fi
  fi

  # Check the signoff scaling of the extracted capacitance
  if grep -q '^\*C_UNIT 1.12 PF' "$reports/electrical_before.slow.spef" 2>/dev/null \
      && grep -q '^\*C_UNIT 0.88 PF' "$reports/electrical_before.fast.spef" 2>/dev/null; then
    record "the slow and fast parasitics carry capacitance units of 1.12 and 0.88 pF" pass
  else
    record "the slow and fast parasitics carry capacitance units of 1.12 and 0.88 pF" fail "$log"
  fi

  # Check the keep decision and its output
  if [[ -n $nets && $nets -gt 0 && -n $after && -n $violations && $violations -eq 0 && $after -lt $before ]]; then
    expected=kept
  else
    expected="not kept"
  fi
  if grep -q "^wires: electrical repair not kept" "$log"; then
    decision="not kept"
  elif grep -q "^wires: electrical repair kept" "$log"; then
    decision=kept
  else
    decision=none
  fi
  if [[ $decision != "$expected" ]]; then
    record "the electrical repair is $expected (logged: $decision)" fail "$log"
  elif [[ $decision == kept ]] && ! cmp -s "$results/5_3_fillcell.odb" "$results/5_4_wires_electrical.odb"; then
    record "the electrical repair is kept and 5_4_wires_electrical.odb holds the reroute" pass
  elif [[ $decision == "not kept" ]] && cmp -s "$results/5_3_fillcell.odb" "$results/5_4_wires_electrical.odb"; then
    record "the electrical repair is not kept and 5_4_wires_electrical.odb equals 5_3_fillcell.odb" pass
  else
    record "the electrical repair is $decision and its output matches that" fail "$log"
  fi

  # Read the antenna repair of the rerouted nets, and plant a garbled copy
  if [[ -n $nets && $nets -gt 0 ]]; then
    fault=$(antenna_line_fault "$log" electrical)
    if [[ -z $fault ]]; then
      record "the electrical session logs the antenna repair of the rerouted nets" pass
    else
      record "the electrical session logs the antenna repair of the rerouted nets: $fault" fail "$log"
    fi
    sed 's/\(the router changed the shapes of \)[0-9]*/\1some/' "$log" > "$work/garbled_antenna.log"
    if [[ -n $(antenna_line_fault "$work/garbled_antenna.log" electrical) ]]; then
      record "a garbled antenna repair line is caught" pass
    else
      record "a garbled antenna repair line is caught" fail "$work/garbled_antenna.log"
    fi
  fi
fi

# Deck session as the stage runs it
echo "wire repair test: deck session on the electrical result (about 4 minutes)"
log=$(variant_log $variant deck)
if [[ ! -f $results/5_4_wires_electrical.odb ]]; then
  record "the deck session has an electrical result to run on" fail
elif ! wire_session $variant deck; then
  record "the deck session runs" fail "$work/$variant.deck.out"
elif [[ ! -f $results/5_route.odb ]]; then
  record "the deck session writes 5_route.odb" fail "$log"
else
  record "the deck session writes 5_route.odb" pass
  markers=$(logged_count "$log" "deck_before: the deck found ")
  items=$(grep -o '<item>' "$reports/deck_before.lyrdb" 2>/dev/null | wc -l)
  echo "wire repair test: the deck log states ${markers:-no} markers, deck_before.lyrdb holds $items items"
  if [[ -n $markers && $markers == "$items" ]]; then
    record "the deck log states a marker count ($markers) that agrees with deck_before.lyrdb" pass
  else
    record "the deck log states a marker count that agrees with deck_before.lyrdb" fail "$log"
  fi
  if grep -q "^wires: deck repair kept" "$log"; then
    if cmp -s "$results/5_4_wires_electrical.odb" "$results/5_route.odb"; then
      record "a kept deck repair changes the block" fail "$log"
    else
      record "a kept deck repair changes the block" pass
    fi
  elif cmp -s "$results/5_4_wires_electrical.odb" "$results/5_route.odb"; then
    record "without a kept deck repair 5_route.odb equals 5_4_wires_electrical.odb" pass
  else
    record "without a kept deck repair 5_route.odb equals 5_4_wires_electrical.odb" fail "$log"
  fi
fi

# Plant a router violation in the electrical reroute
# The stand-in router routes nothing and reports one violation, so the reroute
# must not be kept and the routed block must go on byte for byte.
echo "wire repair test: planted router violation in the electrical reroute"
variant=router_violation
shim=$work/$variant.tcl
cat > "$shim" <<'EOF'
rename detailed_route detailed_route_stage
proc detailed_route {args} {
  set channel [open [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]] w]
  puts $channel "violation type: Short"
  close $channel
}
EOF
echo "source $step" >> "$shim"
new_variant $variant "$routed/5_3_fillcell.odb"
results=$(variant_results $variant)
log=$(variant_log $variant electrical)
if ! wire_session $variant electrical "$shim"; then
  record "the electrical session runs with the planted router violation" fail "$work/$variant.electrical.out"
elif ! grep -q "^wires: electrical: [0-9]* nets rerouted in [0-9]* s, 1 router violations, [0-9]* nets without a wire, antenna nets [0-9]* -> [0-9]*$" "$log"; then
  record "the planted router violation is counted" fail "$log"
elif grep -q "^wires: electrical repair not kept" "$log" \
    && cmp -s "$results/5_3_fillcell.odb" "$results/5_4_wires_electrical.odb"; then
  record "a reroute with a router violation is not kept and 5_4_wires_electrical.odb equals 5_3_fillcell.odb" pass
else
  record "a reroute with a router violation is not kept and 5_4_wires_electrical.odb equals 5_3_fillcell.odb" fail "$log"
fi

# Output and input of a session
session_output() { [[ $1 == electrical ]] && echo 5_4_wires_electrical.odb || echo 5_route.odb; }
session_input() { [[ $1 == electrical ]] && echo "$routed/5_3_fillcell.odb" || echo "$routed/5_4_wires_electrical.odb"; }

# Run a planted fault that must stop its session
# The session must fail, write no output and name the expected reason.
planted_fault() {
  local variant=$1 part=$2 reason=$3 title=$4 output input log
  output=$(session_output "$part")
  input=$(session_input "$part")
  log=$(variant_log "$variant" "$part")
  echo "wire repair test: planted $title"
  new_variant "$variant" "$input"
  if wire_session "$variant" "$part" "$work/$variant.tcl"; then
    record "$title stops the $part session" fail "$log"
  elif [[ -f $(variant_results "$variant")/$output ]]; then
    record "$title leaves no $output" fail "$log"
  elif ! grep -q "$reason" "$log"; then
    record "$title stops the $part session with '$reason'" fail "$log"
  else
    record "$title stops the $part session and leaves no $output" pass
  fi
}

# Append an unreadable line to the limits report
cat > "$work/unread_line.tcl" <<'EOF'
rename sta::redirect_string_end sta::redirect_string_end_stage
proc sta::redirect_string_end {} {
  set text [sta::redirect_string_end_stage]
  if {[string match limit_violators* [info level -1]]} {
    append text "\nu_planted/A 0.60 0.64 (VIOLATED)\n"
  }
  return $text
}
EOF
echo "source $step" >> "$work/unread_line.tcl"
planted_fault unread_line electrical "wires: unread line in .*limits.rpt: u_planted/A" "an unreadable limits report line"

# Stream without the standard cell layout
cat > "$work/used_cell.tcl" <<'EOF'
set ::env(GDS_FILES) [lsearch -all -inline -not [concat $::env(GDS_FILES)] *sg13g2_stdcell*]
EOF
echo "source $step" >> "$work/used_cell.tcl"
planted_fault used_cell deck "wires: streaming failed: \[ERROR\] LEF Cell 'sg13g2_" "a stream error for a used cell"

# Stream to another file, so that no GDS is where the session looks
cat > "$work/missing_gds.tcl" <<'EOF'
rename exec exec_stage
proc exec {args} {
  if {[lsearch -glob $args *def2stream.py] >= 0} {
    set args [lmap word $args {regsub {^out_file=.*$} $word "out_file=$::env(RESULTS_DIR)/elsewhere.gds"}]
  }
  uplevel 1 [list exec_stage {*}$args]
}
EOF
echo "source $step" >> "$work/missing_gds.tcl"
planted_fault missing_gds deck "wires: streaming wrote no GDS" "a stream that writes no GDS"

# Stand-in decks under a scratch kit root
# Each replaces the kit's deck with a short KLayout script, so that the
# session streams the real block and then reads the planted report.
stand_in_deck() {
  local variant=$1 drc=$work/$1.pdk/ihp-sg13g2/libs.tech/klayout/tech/drc
  mkdir -p "$drc"
  cat > "$drc/ihp-sg13g2.drc"
  echo "set ::env(PDK_ROOT) $work/$variant.pdk" > "$work/$variant.tcl"
  echo "source $step" >> "$work/$variant.tcl"
}

stand_in_deck no_report <<'EOF'
log("stand-in deck: no report")
EOF
planted_fault no_report deck "wires: the deck wrote no report" "a deck that writes no report"

# Leave the report of an earlier deck run in place
# A rerun of the stage finds the last run's report in its reports folder.
stand_in_deck stale_report <<'EOF'
log("stand-in deck: no report")
EOF
earlier=$work/reports/ihp-sg13g2/$block/stage/wires/deck_before.lyrdb
if [[ -f $earlier ]]; then
  mkdir -p "$(variant_reports stale_report)"
  cp "$earlier" "$(variant_reports stale_report)/"
  planted_fault stale_report deck "wires: the deck wrote no report" "a deck that writes no report over an earlier report"
else
  record "an earlier deck report is there to leave in place" fail
fi

stand_in_deck no_shape <<'EOF'
File.write($report, "<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database>\n <items>\n  <item>\n   <category>'M2.b'</category>\n   <cell>#{$topcell}</cell>\n   <values>\n   </values>\n  </item>\n </items>\n</report-database>\n")
EOF
planted_fault no_shape deck "wires: a marker of M2.b without a shape" "a deck marker without a shape"

stand_in_deck no_rule <<'EOF'
File.write($report, "<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database>\n <items>\n  <item>\n   <cell>#{$topcell}</cell>\n   <values>\n    <value>polygon: (100,100;100,101;101,101;101,100)</value>\n   </values>\n  </item>\n </items>\n</report-database>\n")
EOF
planted_fault no_rule deck "wires: a marker without a rule" "a deck marker without a rule"

# Plant a Metal2 spacing marker on one net
# Two short Metal2 stubs 0.1 um apart are appended to the wire of a port net
# in the margin outside the core, at a spot with no other Metal2 within 2 um,
# so the deck flags M2.b there and only that net lies at the marker.
echo "wire repair test: planted Metal2 spacing marker (about 10 minutes)"
variant=marker
results=$(variant_results $variant)
mkdir -p "$results"
cat > "$work/plant_marker.tcl" <<'EOF'
read_db $::env(PLANT_INPUT)
set block [ord::get_db_block]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set half [expr {[$metal2 getWidth] / 2}]

# Collect Metal2 shapes of every net
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal2} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $metal2} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last eq {}} { set last $point }
      if {$layer eq $metal2} {
        lassign $last ax ay
        lassign $point bx by
        lappend shapes [list [expr {min($ax, $bx) - 300}] [expr {min($ay, $by) - 300}] \
          [expr {max($ax, $bx) + 300}] [expr {max($ay, $by) + 300}]]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$last ne {} && $metal2 in [list [$via getBottomLayer] [$via getTopLayer]]} {
        lassign $last ax ay
        lappend shapes [list [expr {$ax - 300}] [expr {$ay - 300}] [expr {$ax + 300}] [expr {$ay + 300}]]
      }
      set layer [$via getTopLayer]
    }
  }
}

# Find a clear spot beside a port pin, halfway across the margin
set die [$block getDieArea]
set core [$block getCoreArea]
set clearance 2000
set found ""
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set box [lindex [$bterm getBPins] 0]
  set box [lindex [$box getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin]} {
    set x [expr {([$die xMin] + [$core xMin]) / 2 / 10 * 10}]
  } elseif {$x > [$core xMax]} {
    set x [expr {([$die xMax] + [$core xMax]) / 2 / 10 * 10}]
  } else {
    continue
  }
  set y [expr {$y + 2000}]
  set stub [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + 300 + $half}] [expr {$y + 1000 + $half}]]
  set clear 1
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$x0 <= [lindex $stub 2] + $clearance && $x1 >= [lindex $stub 0] - $clearance
        && $y0 <= [lindex $stub 3] + $clearance && $y1 >= [lindex $stub 1] - $clearance} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set found $net
    break
  }
}
if {$found eq ""} {
  error "plant: no clear Metal2 spot beside a port pin"
}

# Append the two stubs
set encoder [odb::dbWireEncoder]
$encoder append [$found getWire]
foreach dx {0 300} {
  $encoder newPath $metal2 ROUTED
  $encoder addPoint [expr {$x + $dx}] $y
  $encoder addPoint [expr {$x + $dx}] [expr {$y + 1000}]
}
$encoder end
write_db $::env(PLANT_OUTPUT)
puts "plant [$found getName] [join [lmap value $stub {format %.3f [expr {$value / 1000.0}]}]]"
EOF
PLANT_INPUT=$routed/5_4_wires_electrical.odb PLANT_OUTPUT=$results/5_4_wires_electrical.odb \
  openroad -no_init -no_splash -exit "$work/plant_marker.tcl" > "$work/plant_marker.log" 2>&1
read -r word net x0 y0 x1 y1 <<< "$(grep '^plant ' "$work/plant_marker.log")"
log=$(variant_log $variant deck)
if [[ ${word:-} != plant || ! -f $results/5_4_wires_electrical.odb ]]; then
  record "the planted marker is written" fail "$work/plant_marker.log"
else
  echo "wire repair test: planted two Metal2 stubs on $net at ($x0, $y0) to ($x1, $y1)"
  new_variant $variant
  if ! wire_session $variant deck; then
    record "the deck session runs on the planted marker" fail "$work/$variant.deck.out"
  else
    # Find a logged marker of a Metal2 rule on the stubs
    named=$(awk -v x0="$x0" -v y0="$y0" -v x1="$x1" -v y1="$y1" '
      /^wires:   marker M2\./ {
        gsub(/[(),]/, " ")
        if ($5 >= x0 - 0.5 && $6 >= y0 - 0.5 && $8 <= x1 + 0.5 && $9 <= y1 + 0.5) { print $3; exit }
      }' "$log")
    before=$(logged_count "$log" "deck_before: the deck found ")
    after=$(logged_count "$log" "deck_after: the deck found ")
    echo "wire repair test: the deck found ${before:-no} markers before and ${after:-no} after the reroute"
    if [[ -n $named ]]; then
      record "the deck log names a marker $named on the planted stubs" pass
    else
      record "the deck log names a Metal2 marker on the planted stubs" fail "$log"
    fi
    rerouted=$(sed -n 's/^wires: rerouting [0-9]* nets at the markers: //p' "$log" | tr -d '{}' | tr ' ' '\n')
    if grep -qxF -- "$net" <<< "$rerouted" \
        && grep -q "^wires: deck: [0-9]* nets rerouted in [0-9]* s, 0 router violations, 0 nets without a wire, antenna nets [0-9]* -> [0-9]*$" "$log"; then
      record "the deck session reroutes $net without a router violation" pass
    else
      record "the deck session reroutes $net without a router violation" fail "$log"
    fi
    fault=$(antenna_line_fault "$log" deck)
    if [[ -z $fault ]]; then
      record "the deck session repairs the antennas of the nets it reroutes" pass
    else
      record "the deck session repairs the antennas of the nets it reroutes: $fault" fail "$log"
    fi
    if [[ -n $before && -n $after && $after -lt $before ]]; then
      record "the deck finds fewer markers after the reroute ($before, then $after)" pass
    else
      record "the deck finds fewer markers after the reroute (${before:-none}, then ${after:-none})" fail "$log"
    fi
    if grep -q "^wires: deck repair kept" "$log" && [[ -f $results/5_route.odb ]] \
        && ! cmp -s "$results/5_4_wires_electrical.odb" "$results/5_route.odb"; then
      record "the deck repair is kept and written to 5_route.odb" pass
    else
      record "the deck repair is kept and written to 5_route.odb" fail "$log"
    fi
  fi
fi

# Plant a router violation in the deck reroute of the planted marker
echo "wire repair test: planted router violation in the deck reroute (about 6 minutes)"
variant=marker_violation
planted=$(variant_results marker)/5_4_wires_electrical.odb
log=$(variant_log $variant deck)
if [[ ! -f $planted || -z ${net:-} ]]; then
  record "the planted marker is there for a refused deck reroute" fail
else
  new_variant $variant "$planted"
  results=$(variant_results $variant)
  if ! wire_session $variant deck "$work/router_violation.tcl"; then
    record "the deck session runs with the planted router violation" fail "$work/$variant.deck.out"
  elif ! grep -q "^wires: deck: [0-9]* nets rerouted in [0-9]* s, 1 router violations, [0-9]* nets without a wire, antenna nets [0-9]* -> [0-9]*$" "$log"; then
    record "the planted router violation in the deck reroute is counted" fail "$log"
  elif grep -q "^wires: deck repair not kept" "$log" \
      && cmp -s "$results/5_4_wires_electrical.odb" "$results/5_route.odb"; then
    record "a deck reroute with a router violation is not kept and 5_route.odb equals 5_4_wires_electrical.odb" pass
  else
    record "a deck reroute with a router violation is not kept and 5_route.odb equals 5_4_wires_electrical.odb" fail "$log"
  fi
fi

echo "wire repair test: $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
