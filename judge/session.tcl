# Judge session for one mode and one corner

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "judge: JUDGE_$name is not set"
    exit 2
  }
  return $::env($name)
}

proc require_file {path what} {
  if {![file isfile $path]} {
    puts stderr "judge: missing $what: $path"
    exit 2
  }
  return $path
}

set top [require_env JUDGE_TOP]
set mode [require_env JUDGE_MODE]
set corner [require_env JUDGE_CORNER]
set netlist [require_file [require_env JUDGE_NETLIST] netlist]
set spef [require_file [require_env JUDGE_SPEF] "parasitics ($corner)"]
set sdc [require_file [require_env JUDGE_SDC] constraints]
set out [require_env JUDGE_OUT]
set libraries [require_env JUDGE_LIBS]

# Read the design
foreach library $libraries {
  read_liberty [require_file $library "Liberty ($corner)"]
}
read_verilog $netlist
link_design $top
read_spef $spef

# Read the mode's constraints with the built tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $sdc
sta::set_gated_clk_checks_enabled 1
sta::set_recovery_removal_checks_enabled 1

# Check the constraints
# An unclocked register, a loop or an unconstrained endpoint would hide
# failing paths. Only a port that sources a clock (the forwarded bus clock)
# may stand unconstrained.
set setup_problems {}
foreach option {-no_clock -generated_clocks -loops} {
  sta::redirect_string_begin
  check_setup -verbose $option
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    lappend setup_problems $text
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set lines [split [string trim [sta::redirect_string_end]] \n]
set clock_ports {}
if {[llength $lines]} {
  if {![regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?\.$} [lindex $lines 0] -> - count]
      || $count != [llength $lines] - 1} {
    puts stderr "judge: unparsed check_setup report: '[lindex $lines 0]'"
    exit 3
  }
  foreach name [lrange $lines 1 end] {
    set name [string trim $name]
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend clock_ports $name
    } else {
      lappend setup_problems "unconstrained endpoint $name"
    }
  }
}
set setup_check [join $setup_problems \n]

# Classify an endpoint
# SRAM read paths are launched at an SRAM, SRAM inputs end at one, gate
# enables end at a clock gate or an inferred gating check.
proc endpoint_kind {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {![get_property $start is_port] && [get_property [get_cells -of_objects $start] is_memory]} {
    return sram_read
  }
  if {[get_property $end is_port]} {
    return port
  }
  set cell [get_cells -of_objects $end]
  if {[$path_end is_gated_clock] || [get_property $cell is_clock_gate]} {
    return gate_enable
  }
  if {[get_property $cell is_memory]} {
    return sram_input
  }
  return register
}

# Collect failing endpoints
# One path per endpoint, the worst, as the timer's total negative slack counts.
set kinds {sram_read sram_input gate_enable register port}
set endpoints {}
foreach {side min_max} {setup max hold min} {
  set failing 0
  set total 0.0
  foreach kind $kinds {
    dict set figures $side.$kind.count 0
    dict set figures $side.$kind.tns 0.0
  }
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 100000000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path_end slack]
    if {$slack >= 0.0} {
      continue
    }
    set kind [endpoint_kind $path_end]
    incr failing
    set total [expr {$total + $slack}]
    dict incr figures $side.$kind.count
    dict set figures $side.$kind.tns [expr {[dict get $figures $side.$kind.tns] + $slack}]
    lappend endpoints [list $side $kind [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]] [$path_end check_role] $slack]
  }
  dict set figures $side.failing $failing
  dict set figures $side.tns $total

  # Cross-check the timer's own report
  sta::redirect_string_begin
  report_tns -$min_max -digits 6
  report_worst_slack -$min_max -digits 6
  set report [sta::redirect_string_end]
  foreach line [split [string trim $report] \n] {
    if {[regexp "^tns $min_max (\\S+)\$" $line -> value]} {
      set reported_tns $value
    } elseif {[regexp "^worst slack $min_max (\\S+)\$" $line -> value]} {
      dict set figures $side.wns $value
    } else {
      puts stderr "judge: unparsed report line: '$line'"
      exit 3
    }
  }
  if {![info exists reported_tns] || ![dict exists $figures $side.wns]} {
    puts stderr "judge: report_tns or report_worst_slack printed no figure ($side)"
    exit 3
  }
  if {abs($reported_tns - $total) > 0.001 + 0.001 * abs($reported_tns)} {
    puts stderr "judge: $side TNS from endpoints ($total) differs from report_tns ($reported_tns)"
    exit 3
  }
  unset reported_tns
}

# Write the figures
file mkdir $out
set stem $out/$mode.$corner
set channel [open $stem.figures.tsv w]
puts $channel "figure\tvalue"
foreach key [lsort [dict keys $figures]] {
  puts $channel "$key\t[dict get $figures $key]"
}
close $channel

set channel [open $stem.endpoints.tsv w]
puts $channel "check\tkind\tendpoint\tstartpoint\trole\tslack_ns"
foreach row [lsort -real -index 5 $endpoints] {
  puts $channel [join $row \t]
}
close $channel

# Write the readable report
set channel [open $stem.report.txt w]
puts $channel "Mode $mode, corner $corner\nNetlist $netlist\nParasitics $spef\nConstraints $sdc\n"
puts $channel "check_setup:\n[expr {$setup_check eq "" ? "clean" : $setup_check}]"
puts $channel "Clock ports left unconstrained: [expr {[llength $clock_ports] ? $clock_ports : "none"}]\n"
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $stem.report.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $stem.report.txt

# Measure the insertion delay of every SRAM and clock gate
# The tool's insertion-delay and spread caps are figures without derate, so
# the derates come off, after every timing check above. The timer runs again
# before any arrival is read, since sta crashed reading one from a stale
# timer. An SRAM's test clock pin is often tied off, but every SRAM and every
# gate needs one clocked pin. As the tool counts it, an SRAM's insertion
# delay is its clock pin's arrival and a gate's the latest arrival at the
# register and SRAM clock pins behind it, through buffers and further gates.
proc latest_sink_behind {cell edge} {
  set latest ""
  set pending [get_pins -of_objects $cell -filter "direction==output"]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending driver]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      set name [get_full_name $load]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[get_property $load is_register_clock]} {
        set arrival [get_property $load arrival_max_rise]
        if {![string is double -strict $arrival]} {
          puts stderr "judge: no clock arrival at $name ('$arrival')"
          exit 5
        }
        set arrival [expr {$arrival - $edge}]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
      } elseif {[get_property $load is_clock]} {
        lappend pending {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"]
      }
    }
  }
  return $latest
}

unset_timing_derate
sta::redirect_string_begin
report_tns -max
sta::redirect_string_end
set clock_rows {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_memory]} {
    set kind sram
    set property is_register_clock
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
    set property is_clock
  } else {
    continue
  }
  set clocked 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin $property]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} continue
    set edges [lsort -unique [lmap clock $clocks { sta::time_sta_ui [lindex [$clock waveform] 0] }]]
    if {[llength $edges] != 1} {
      puts stderr "judge: [get_full_name $pin] takes clocks with different rising edges ([get_full_name $clocks])"
      exit 5
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts stderr "judge: no clock arrival at [get_full_name $pin] ('$arrival')"
      exit 5
    }
    set latency [expr {$arrival - $edges}]
    if {$kind eq "gate"} {
      set behind [latest_sink_behind $cell $edges]
      if {$behind ne ""} { set latency $behind }
    }
    lappend clock_rows [list $kind [get_full_name $pin] [join [lsort [lmap clock $clocks { get_full_name $clock }]] ,] \
      [format %.6f $latency]]
    set clocked 1
  }
  if {!$clocked} {
    puts stderr "judge: the [expr {$kind eq "sram" ? "SRAM" : "clock gate"}] [get_full_name $cell] has no clock at its clock pin"
    exit 5
  }
}
set channel [open $stem.clocks.tsv w]
puts $channel "kind\tpin\tclocks\tlatency_ns"
foreach row [lsort -index 1 $clock_rows] {
  puts $channel [join $row \t]
}
close $channel
set latencies [lmap row $clock_rows { lindex $row 3 }]

if {$setup_check ne ""} {
  puts stderr "judge: check_setup is not clean in $mode/$corner:\n$setup_check"
  exit 4
}
if {[llength $latencies] > 0} {
  puts "judge: $mode/$corner clock at [llength [lsearch -all -index 0 $clock_rows sram]] SRAM and\
 [llength [lsearch -all -index 0 $clock_rows gate]] gate pins, latest [tcl::mathfunc::max {*}$latencies] ns,\
 spread [format %.6f [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]] ns without derate"
} else {
  puts "judge: $mode/$corner clock at no SRAM or gate pin"
}
puts "judge: $mode/$corner setup WNS [dict get $figures setup.wns] TNS [format %.3f [dict get $figures setup.tns]]\
 ([dict get $figures setup.failing] endpoints), hold WNS [dict get $figures hold.wns]\
 TNS [format %.3f [dict get $figures hold.tns]] ([dict get $figures hold.failing] endpoints)"
