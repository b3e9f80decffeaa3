#!/usr/bin/env tclsh
# Timing judge

set usage "usage: judge.tcl -top TOP -netlist FILE -spef_slow FILE -spef_fast FILE -sdc FILE -out DIR \[-modes {func test}\] \[-note TEXT\]"

set options {-modes {func test} -note ""}
if {[llength $argv] % 2} {
  puts stderr $usage
  exit 2
}
foreach {key value} $argv {
  if {$key ni {-top -netlist -spef_slow -spef_fast -sdc -out -modes -note}} {
    puts stderr "judge: unknown option $key\n$usage"
    exit 2
  }
  dict set options $key $value
}
foreach key {-top -netlist -spef_slow -spef_fast -sdc -out} {
  if {![dict exists $options $key]} {
    puts stderr "judge: $key is missing\n$usage"
    exit 2
  }
}
foreach key {-netlist -spef_slow -spef_fast -sdc} {
  if {![file isfile [dict get $options $key]]} {
    puts stderr "judge: missing input for $key: [dict get $options $key]"
    exit 2
  }
}

set here [file dirname [file normalize [info script]]]
set out [file normalize [dict get $options -out]]
file mkdir $out

# Corner libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [dict create \
  slow [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
    $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $srams/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $srams/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib]]

# Run one session for each mode and corner
# A divided clock takes the slow corner's latency at the fast corner when
# both corners share a session, so every corner gets a fresh timer.
set failed 0
foreach mode [dict get $options -modes] {
  foreach corner {slow fast} {
    puts "judge: timing $mode at the $corner corner"
    set ::env(JUDGE_TOP) [dict get $options -top]
    set ::env(JUDGE_MODE) $mode
    set ::env(JUDGE_CORNER) $corner
    set ::env(JUDGE_NETLIST) [file normalize [dict get $options -netlist]]
    set ::env(JUDGE_SPEF) [file normalize [dict get $options -spef_$corner]]
    set ::env(JUDGE_SDC) [file normalize [dict get $options -sdc]]
    set ::env(JUDGE_LIBS) [dict get $libraries $corner]
    set ::env(JUDGE_OUT) $out
    set log $out/$mode.$corner.log
    if {[catch {exec sta -no_init -no_splash -exit $here/session.tcl >& $log} error]} {
      puts stderr "judge: the $mode/$corner session failed; see $log"
      foreach line [lrange [split [string trim [exec tail -5 $log]] \n] 0 end] {
        puts stderr "  $line"
      }
      set failed 1
      continue
    }
    puts [exec grep {^judge:} $log]
  }
}
if {$failed} {
  puts stderr "judge: FAIL, a session did not finish"
  exit 1
}

# Read the figures
proc read_tsv {path} {
  if {![file isfile $path]} {
    puts stderr "judge: missing session output $path"
    exit 1
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return [lrange $lines 1 end]
}

set rows {}
foreach mode [dict get $options -modes] {
  foreach corner {slow fast} {
    foreach line [read_tsv $out/$mode.$corner.figures.tsv] {
      lassign [split $line \t] key value
      if {![string is double -strict $value]} {
        puts stderr "judge: unparsed figure line in $mode.$corner.figures.tsv: '$line'"
        exit 1
      }
      dict set figures $mode $corner $key $value
    }
  }
}

# Read the clock at the SRAM and gate pins
# Every session times the same netlist, so each must list the same pins.
set sessions {}
set clock_pins [dict create]
foreach mode [dict get $options -modes] {
  foreach corner {slow fast} {
    set lines [read_tsv $out/$mode.$corner.clocks.tsv]
    set pins {}
    foreach line $lines {
      set fields [split $line \t]
      lassign $fields kind pin clocks latency
      if {[llength $fields] != 4 || $kind ni {sram gate} || ![string is double -strict $latency]} {
        puts stderr "judge: unparsed clock line in $mode.$corner.clocks.tsv: '$line'"
        exit 1
      }
      dict set clock_pins $pin kind $kind
      dict set clock_pins $pin $mode.$corner $latency
      lappend pins $pin
    }
    if {[llength $sessions] == 0} {
      set first_pins [lsort $pins]
    } elseif {[lsort $pins] ne $first_pins} {
      puts stderr "judge: $mode.$corner.clocks.tsv lists other SRAM and gate pins than [lindex $sessions 0]"
      exit 1
    }
    lappend sessions $mode.$corner
  }
}
set channel [open $out/clocks.tsv w]
puts $channel "kind\tpin\t[join $sessions \t]"
foreach pin [lsort [dict keys $clock_pins]] {
  puts $channel "[dict get $clock_pins $pin kind]\t$pin\t[join [lmap session $sessions { dict get $clock_pins $pin $session }] \t]"
}
close $channel

# Write the summary
set kinds {sram_read sram_input gate_enable register port}
set columns {setup.wns setup.tns setup.failing hold.wns hold.tns hold.failing}
foreach side {setup hold} {
  foreach kind $kinds {
    lappend columns $side.$kind.count $side.$kind.tns
  }
}
set channel [open $out/summary.tsv w]
puts $channel "mode\tcorner\t[join $columns \t]"
foreach mode [dict get $options -modes] {
  foreach corner {slow fast} {
    set values {}
    foreach column $columns {
      lappend values [dict get $figures $mode $corner $column]
    }
    puts $channel "$mode\t$corner\t[join $values \t]"
  }
}
close $channel

set entries {}
foreach mode [dict get $options -modes] {
  foreach corner {slow fast} {
    set fields {}
    foreach column $columns {
      lappend fields "\"$column\": [dict get $figures $mode $corner $column]"
    }
    lappend entries "    {\"mode\": \"$mode\", \"corner\": \"$corner\", [join $fields {, }]}"
  }
}
set channel [open $out/summary.json w]
puts $channel "{\n  \"top\": \"[dict get $options -top]\",\n  \"note\": \"[string map {\" '} [dict get $options -note]]\",\n  \"sessions\": \[\n[join $entries ,\n]\n  \]\n}"
close $channel

# Write the readable report
set channel [open $out/report.txt w]
puts $channel "Timing judge: [dict get $options -top]"
puts $channel "Netlist: [dict get $options -netlist]"
puts $channel "Parasitics: slow [dict get $options -spef_slow], fast [dict get $options -spef_fast]"
puts $channel "Constraints: [dict get $options -sdc]"
if {[dict get $options -note] ne ""} {
  puts $channel "Note: [dict get $options -note]"
}
puts $channel ""
puts $channel [format "%-5s %-5s %9s %11s %7s %9s %11s %7s" mode corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach mode [dict get $options -modes] {
  foreach corner {slow fast} {
    set f [dict get $figures $mode $corner]
    puts $channel [format "%-5s %-5s %9.3f %11.3f %7d %9.3f %11.3f %7d" $mode $corner \
      [dict get $f setup.wns] [dict get $f setup.tns] [dict get $f setup.failing] \
      [dict get $f hold.wns] [dict get $f hold.tns] [dict get $f hold.failing]]
  }
}
puts $channel "\nFailing endpoints by kind (count, TNS in ns)\n"
puts $channel [format "%-5s %-5s %-6s %-18s %-18s %-18s %-18s %-18s" mode corner check {*}$kinds]
foreach mode [dict get $options -modes] {
  foreach corner {slow fast} {
    foreach side {setup hold} {
      set cells {}
      foreach kind $kinds {
        lappend cells [format "%5d %11.3f" [dict get $figures $mode $corner $side.$kind.count] \
          [dict get $figures $mode $corner $side.$kind.tns]]
      }
      puts $channel [format "%-5s %-5s %-6s %-18s %-18s %-18s %-18s %-18s" $mode $corner $side {*}$cells]
    }
  }
}
foreach mode [dict get $options -modes] {
  foreach corner {slow fast} {
    puts $channel "\nWorst failing endpoints, $mode at the $corner corner\n"
    set shown 0
    foreach line [read_tsv $out/$mode.$corner.endpoints.tsv] {
      lassign [split $line \t] side kind endpoint startpoint role slack
      puts $channel [format "  %-5s %-11s %9.3f  %s (from %s)" $side $kind $slack $endpoint $startpoint]
      if {[incr shown] == 20} {
        break
      }
    }
    if {!$shown} {
      puts $channel "  none"
    }
  }
}
puts $channel "\nClock at the SRAM and gate pins without derate (ns), latest and spread\n"
foreach session $sessions {
  set latencies [lmap pin [dict keys $clock_pins] { dict get $clock_pins $pin $session }]
  if {[llength $latencies] == 0} {
    puts $channel [format "  %-10s no SRAM or gate pin" $session]
    continue
  }
  set latest [tcl::mathfunc::max {*}$latencies]
  puts $channel [format "  %-10s %3d pins %9.3f %9.3f" $session [llength $latencies] $latest \
    [expr {$latest - [tcl::mathfunc::min {*}$latencies]}]]
}
puts $channel "\nEvery failing endpoint is in MODE.CORNER.endpoints.tsv, the worst paths in MODE.CORNER.report.txt\
  and the clock at every SRAM and gate pin in clocks.tsv."
close $channel
puts "judge: summary in $out/summary.tsv, $out/summary.json, $out/clocks.tsv and $out/report.txt"
