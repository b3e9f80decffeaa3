# Schedule step on skew_small

source [file join [file dirname [info script]] common.tcl]
source [file join $tests_dir load_small.tcl]
add_supplies
set out [file join $scratch schedule]
file delete -force $out
set setup_file [expr {[info exists ::env(NSUKKA_SKEW_SETUP)] ? $::env(NSUKKA_SKEW_SETUP) : [file join $tests_dir stub_setup.tcl]}]

# Run three rounds
set code [catch {nsukka_skew::schedule -setup $setup_file -out $out -rounds 3} message]
check schedule_runs [expr {$code == 0}] $message
write_db [file join $out scheduled.odb]
set channel [open [file join $out scheduled.fingerprint] w]
puts $channel [join [design_fingerprint] \n]
close $channel

# Check the outputs
foreach name {change.tcl arrivals.csv reasons.rpt graph.tsv menu.tsv schedule.tsv nsukka_skew.log} {
  check output_$name [file exists [file join $out $name]]
}
check graph_header [string match "format\tnsukka-skew-graph\t2*" [slurp [file join $out graph.tsv]]]
check menu_header [string match "format\tnsukka-skew-menu\t2*" [slurp [file join $out menu.tsv]]]
set change [slurp [file join $out change.tcl]]
check change_has_edits [regexp -line {^(insert_buffer|replace_cell|remove_buffers|\[\[\[ord::get_db_block\] findInst .*\] findITerm .*\] connect|odb::dbInst_create) } $change]
set bad_inserts 0
set bad_removes 0
foreach line [split $change \n] {
  if {[string match insert_buffer* $line] && (![string match *-buffer_name* $line] || ![string match *-net_name* $line])} { incr bad_inserts }
  if {[regexp {^remove_buffers\s*$} $line]} { incr bad_removes }
}
check insert_buffer_names [expr {$bad_inserts == 0}]
check remove_buffers_never_empty [expr {$bad_removes == 0}]
set log [slurp [file join $out nsukka_skew.log]]
check log_run_time [string match "*run time total*" $log]
check rounds_finish [expr {![string match "*round * stops*" $log]}] [lindex [regexp -inline -line {round \d stops.*} $log] 0]

# Menu limits
set over 0
foreach option [tsv_records [file join $out menu.tsv] option] {
  if {[lindex $option 6] > 8 || [lindex $option 7] > 0.135} { incr over }
}
check menu_fanout_and_slew [expr {$over == 0}] "$over options past fanout 8 or 0.135 ns (0.150 ns less the routing margin)"

# Arrival table rows for the srams and gates in both modes
set rows [split [string trim [slurp [file join $out arrivals.csv]]] \n]
foreach pin {u_sram0/A_CLK u_sram1/A_CLK u_icg_rd/CLK u_icg_addr/CLK} {
  set found [llength [lsearch -all -glob $rows "$pin,*"]]
  check arrivals_$pin [expr {$found == 2}] "$found rows"
}

# Every failing endpoint has a reason
set report [split [slurp [file join $out reasons.rpt]] \n]
set endpoints [llength [lsearch -all -regexp $report {^\S+ \S+ \S+ slack }]]
set reasons [llength [lsearch -all -regexp $report {^  reason }]]
check every_failure_has_reason [expr {$endpoints == $reasons}] "$endpoints endpoints, $reasons reasons"

# Supply pins of new cells are connected, in the session and in the change list
set open_pins [unconnected_supply_pins]
check supply_pins_connected [expr {[llength $open_pins] == 0}] "[llength $open_pins] open: [lrange $open_pins 0 3]"
check change_connects_supplies [regexp -line {^global_connect$} $change]

# Defaults as the user guide derives them, from the first graph
set period 1e9
foreach clock [all_clocks] {
  set clock_period [get_property $clock period]
  if {$clock_period > 0} { set period [expr {min($period, $clock_period)}] }
}
set shift [expr {0.105 * $period}]
set first [file join $out work r1.graph.tsv]
set params [graph_params $first]
check default_window [expr {abs([dict get $params window] - (1.05 * $shift + 0.05)) < 2e-4}] \
  "window [dict get $params window] for P = $period"
check default_setup_guard [expr {[dict get $params setup_guard] == 0.05}] "setup_guard [dict get $params setup_guard]"
set latencies {}
set scheduled {}
foreach node [tsv_records $first node] {
  lappend latencies [lindex $node 4]
  if {[lindex $node 1] ne "R"} { lappend scheduled [lindex $node 4] }
}
set latency_cap [expr {[tcl::mathfunc::max {*}$latencies] + $shift}]
set spread_cap [expr {[tcl::mathfunc::max {*}$scheduled] - [tcl::mathfunc::min {*}$scheduled] + $shift}]
check default_caps [expr {abs([dict get $params latency_max] - ($latency_cap - 0.14)) < 2e-4
  && abs([dict get $params spread_max] - ($spread_cap - 0.14)) < 2e-4}] \
  "latency_max [dict get $params latency_max] against $latency_cap less cap_guard 0.14,\
  spread_max [dict get $params spread_max] against $spread_cap less cap_guard 0.14"
set kept [odb::dbDoubleProperty_find [ord::get_db_block] nsukka_skew_latency_max]
check caps_kept_in_block [expr {$kept ne "NULL" && abs([$kept getValue] - $latency_cap) < 2e-4}]

# Final latency and spread against the caps, in the log and the reasons
set report [slurp [file join $out reasons.rpt]]
set parsed 0
foreach figure {latency spread} {
  if {[regexp -line "^  $figure (\\S+) ns, ${figure}_max (\\S+) ns, on entry (\\S+) ns: (met|held|broken)\$" $report -> value cap]} {
    if {abs($cap - ($figure eq "latency" ? $latency_cap : $spread_cap)) < 2e-4} { incr parsed }
  }
}
check caps_reported [expr {$parsed == 2 && [regexp -line {^  cap_guard 0\.1400 ns} $report]
  && [regexp -line {caps: latency \S+ ns against latency_max} $log]}] "$parsed of 2 cap lines"

# Hold weight and hold room
set setup_slack [dict create]
foreach term [tsv_records $first term] {
  lassign $term - id kind mode pin - - - - slack
  if {$kind in {setup gating_setup}} {
    set key $mode,$pin
    if {![dict exists $setup_slack $key] || $slack < [dict get $setup_slack $key]} { dict set setup_slack $key $slack }
  }
}
check default_hold_weight [expr {abs([dict get $params hold_weight] - 2.5 * [dict size $setup_slack]) < 1e-3}] \
  "hold_weight [dict get $params hold_weight] for [dict size $setup_slack] setup pins"
set share [expr {0.95 * 0.46 / 1.05}]
set least [expr {min(0.28, $share * ([dict get $params window] - 0.05))}]
set checked 0
set wrong {}
foreach term [tsv_records $first term] {
  lassign $term - id kind mode pin - - - - slack room
  if {$kind ni {hold gating_hold}} continue
  incr checked
  if {[dict exists $setup_slack $mode,$pin]} {
    set expected [expr {min(0.28, max(0.0, $share * ([dict get $setup_slack $mode,$pin] - 0.05)))}]
    if {abs($room - $expected) > 2e-4} { lappend wrong "$id $room against $expected" }
  } elseif {$room < $least - 2e-4 || $room > 0.28 + 1e-6} {
    lappend wrong "$id $room outside \[$least, 0.28\]"
  }
}
check default_hold_room [expr {$checked > 0 && [llength $wrong] == 0}] "$checked hold terms, wrong: [lrange $wrong 0 3]"

# A port record for every port among the term points, and for nothing else
set block [ord::get_db_block]
set ports [dict create]
foreach record [tsv_records $first port] { dict set ports [lindex $record 1] 1 }
set missing {}
foreach term [tsv_records $first term] {
  foreach point [list [lindex $term 6] [lindex $term 8]] {
    if {[$block findBTerm $point] ne "NULL" && ![dict exists $ports $point]} { lappend missing $point }
  }
}
set extra {}
foreach port [dict keys $ports] {
  if {[$block findBTerm $port] eq "NULL"} { lappend extra $port }
}
check port_records [expr {[dict size $ports] > 0 && [llength $missing] == 0 && [llength $extra] == 0}] \
  "[dict size $ports] records, missing [lrange [lsort -unique $missing] 0 3], not ports [lrange $extra 0 3]"
