# Keep rule of the trim step

source [file join [file dirname [info script]] common.tcl]
lappend auto_path [file join $repo tcl]
package require nsukka_skew

# Build one side of the comparison
proc side {slow fast total wns tns {slew_over 1} {caps {}}} {
  return [dict create holds [dict create slow $slow fast $fast total $total] wns $wns tns $tns slew_over $slew_over \
    caps $caps]
}

set before [side 3 2 -0.5000 -0.3000 -2.0000]
set measured {wns 0.0100 tns 0.0500 measured 1 source route}
set routed {violations 0 antennas_before 3 antennas_after 3 fanout 6 fanout_net clk_leaf_3}
set defaults {fanout_max 8 slew_max 0.150 tolerance 0.0050}
set hold_text "fixable hold failures 5 -> 5, their total slack"

# Cases: name, setup changes, copy, band, route, expected decision, expected verdict (glob)
set cases [list \
  total_worse_rolls_back {} [side 3 2 -0.5200 -0.2000 -1.5000] $measured $routed 0 \
    "$hold_text -0.5000 -> -0.5200 ns against a tolerance of 0.0050 ns" \
  total_better_keeps {} [side 3 2 -0.4800 -0.4000 -2.5000] $measured $routed 1 \
    "$hold_text -0.5000 -> -0.4800 ns against a tolerance of 0.0050 ns" \
  total_within_tolerance_wns_keeps {} [side 2 3 -0.5030 -0.2000 -2.5000] $measured $routed 1 \
    "$hold_text -0.5000 -> -0.5030 ns, setup WNS -0.3000 -> -0.2000 ns against a band of 0.0100 ns" \
  total_within_tolerance_wns_rolls_back {} [side 3 2 -0.4970 -0.4000 -1.5000] $measured $routed 0 \
    "$hold_text -0.5000 -> -0.4970 ns, setup WNS -0.3000 -> -0.4000 ns against a band of 0.0100 ns" \
  total_within_tolerance_tns_keeps {} [side 3 2 -0.5000 -0.3050 -1.9000] $measured $routed 1 \
    "$hold_text -0.5000 -> -0.5000 ns, setup TNS -2.0000 -> -1.9000 ns against a band of 0.0500 ns" \
  total_within_tolerance_inside_band {} [side 3 2 -0.5040 -0.2950 -1.9800] $measured $routed 0 \
    "$hold_text -0.5000 -> -0.5040 ns, setup *; no figure is better beyond the band" \
  total_at_tolerance_falls_through {tolerance 0.125} [side 3 2 -0.6250 -0.2000 -2.0000] $measured $routed 1 \
    "$hold_text -0.5000 -> -0.6250 ns, setup WNS -0.3000 -> -0.2000 ns against a band of 0.0100 ns" \
  total_beyond_tolerance_of_setup {tolerance 0.1} [side 3 2 -0.6250 -0.2000 -2.0000] $measured $routed 0 \
    "$hold_text -0.5000 -> -0.6250 ns against a tolerance of 0.1000 ns" \
  band_from_setup {} [side 3 2 -0.4990 -0.2000 -2.0000] {wns 0.0004 tns 0.0009 measured 1 source setup} $routed 1 \
    "$hold_text -0.5000 -> -0.4990 ns, setup WNS -0.3000 -> -0.2000 ns against a band of 0.0004 ns (from the setup)" \
  band_not_measured {} [side 3 2 -0.5000 -0.2990 -2.0000] {wns 0.0 tns 0.0 measured 0 source none} $routed 1 \
    "$hold_text -0.5000 -> -0.5000 ns, setup WNS -0.3000 -> -0.2990 ns against a band of 0.0000 ns (not measured)" \
  fewer_failures_keep {} [side 1 3 -0.9000 -0.4000 -2.5000] $measured $routed 1 \
    "fixable hold failures 5 -> 4*" \
  more_failures_roll_back {} [side 3 3 -0.1000 -0.1000 -1.0000] $measured $routed 0 \
    "fixable hold failures 5 -> 6*" \
  route_violations_roll_back {} [side 1 1 -0.1000 -0.1000 -1.0000] $measured {violations 2 antennas_before 3 antennas_after 3 fanout 6 fanout_net clk_leaf_3} 0 \
    "*2 violations*" \
  fanout_rolls_back {} [side 1 1 -0.1000 -0.1000 -1.0000] $measured {violations 0 antennas_before 3 antennas_after 3 fanout 9 fanout_net clk_leaf_3} 0 \
    "*clk_leaf_3*9*" \
  fanout_at_limit_keeps {} [side 1 1 -0.1000 -0.1000 -1.0000] $measured {violations 0 antennas_before 3 antennas_after 3 fanout 8 fanout_net clk_leaf_3} 1 \
    "fixable hold failures 5 -> 2*" \
  slew_rolls_back {} [side 1 1 -0.1000 -0.1000 -1.0000 2] $measured $routed 0 \
    "2 clock pins past*" \
  cap_rolls_back {} [side 1 1 -0.1000 -0.1000 -1.0000 1 {G3 "it breaks the latency cap: node G3 ends at 1.2000 ns"}] \
    $measured $routed 0 "the edit at G3 on the routed copy: it breaks the latency cap: node G3 ends at 1.2000 ns" \
  caps_kept_keeps {} [side 1 1 -0.1000 -0.1000 -1.0000 1 {}] $measured $routed 1 \
    "fixable hold failures 5 -> 2*" \
  antennas_roll_back {} [side 1 1 -0.1000 -0.1000 -1.0000] $measured \
    {violations 0 antennas_before 3 antennas_after 4 fanout 6 fanout_net clk_leaf_3} 0 \
    "antenna nets 3 -> 4 after the repair of the rerouted nets" \
  antennas_repaired_keep {} [side 1 1 -0.1000 -0.1000 -1.0000] $measured \
    {violations 0 antennas_before 3 antennas_after 2 fanout 6 fanout_net clk_leaf_3} 1 \
    "fixable hold failures 5 -> 2*"]

# Run every case through a rule and return the failing ones with what they gave
proc rule_faults {rule} {
  global before cases defaults
  set faults {}
  foreach {name changes after band route kept verdict} $cases {
    set nsukka_skew::setup [dict merge $defaults $changes]
    if {[catch {{*}$rule $before $after $band $route} result]} {
      lappend faults $name "error: $result"
      continue
    }
    lassign $result decision text
    if {$decision ne $kept || ![string match $verdict $text]} {
      lappend faults $name "kept $decision, verdict: $text"
    }
  }
  return $faults
}

puts "keep_rule: [expr {[llength $cases] / 7}] cases on nsukka_skew::keep_rule"
set faults [rule_faults nsukka_skew::keep_rule]
foreach {name changes after band route kept verdict} $cases {
  set detail [expr {[dict exists $faults $name] ? "[dict get $faults $name]; expected kept $kept, verdict: $verdict" : ""}]
  check keep_rule_$name [expr {![dict exists $faults $name]}] $detail
}

# Check that a rule which ignores the hold total fails the cases it decides
proc rule_without_total {before after band route} {
  dict set after holds total [dict get $before holds total]
  return [nsukka_skew::keep_rule $before $after $band $route]
}
puts "keep_rule: the same cases on a rule that ignores the hold total"
set caught [dict keys [rule_faults rule_without_total]]
set expected {total_worse_rolls_back total_better_keeps total_beyond_tolerance_of_setup}
set missed {}
foreach name $expected {
  if {$name ni $caught} { lappend missed $name }
}
check keep_rule_catches_rule_without_total [expr {[llength $missed] == 0}] \
  "not caught: $missed (caught: $caught)"

# Check that a rule which ignores the caps of the routed copy fails the case they decide
proc rule_without_caps {before after band route} {
  dict set after caps {}
  return [nsukka_skew::keep_rule $before $after $band $route]
}
puts "keep_rule: the same cases on a rule that ignores the caps"
set caught [dict keys [rule_faults rule_without_caps]]
check keep_rule_catches_rule_without_caps [expr {$caught eq {cap_rolls_back}}] "caught: $caught"
# Check that a rule which ignores the antenna count fails the case it decides
proc rule_without_antennas {before after band route} {
  dict set route antennas_after [dict get $route antennas_before]
  return [nsukka_skew::keep_rule $before $after $band $route]
}
puts "keep_rule: the same cases on a rule that ignores the antenna count"
set caught [dict keys [rule_faults rule_without_antennas]]
check keep_rule_catches_rule_without_antennas [expr {"antennas_roll_back" in $caught}] "caught: $caught"
