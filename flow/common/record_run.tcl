#!/usr/bin/env tclsh
# Run record

package require json
source [file join [file dirname [info script]] record_parse.tcl]

if {[llength $argv] != 2} {
  puts stderr "usage: record_run.tcl BLOCK RUN"
  exit 2
}
lassign $argv block run
set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root
set work build/flow/$block/$run
set results $work/results/ihp-sg13g2/$block/$run
set signoff_out build/signoff/$block-$run
set scratch build/skewflow/$block-$run
set record runs/$block/$run
set checks [expr {[info exists ::env(SIGNOFF_CHECKS)] ? $::env(SIGNOFF_CHECKS)
  : "timing,placement,routing,antenna,grid,equiv,drc,crossings,structure"}]
set cores [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

proc fail {message} {
  puts stderr "record: $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Run a tool, echo its output and return its exit status
proc run_tool {name log args} {
  puts "record: $name: [join $args]"
  set start [clock seconds]
  set code [catch {exec {*}$args > $log 2>@1} message options]
  set status 0
  if {$code} {
    set error [dict get $options -errorcode]
    if {[lindex $error 0] ne "CHILDSTATUS"} {
      fail "$name did not run: $message"
    }
    set status [lindex $error 2]
  }
  foreach line [lrange [split [string trim [read_text $log]] \n] end-3 end] {
    puts "  $line"
  }
  puts "record: $name ended with status $status after [expr {[clock seconds] - $start}] s"
  dict set ::figures ${name}_seconds [expr {[clock seconds] - $start}]
  return $status
}

# Check the run
foreach file [list $results/6_final.odb $results/6_final.gds \
    build/flow/$block/tree/results/ihp-sg13g2/$block/tree/1_2_yosys.v] {
  if {![file isfile $file]} {
    fail "$block/$run is not finished: $file is missing"
  }
}
set tool_run [file isdirectory $work/skew/trim]
file delete -force $scratch $record/figures.tsv $record/report.txt
file mkdir $scratch $record
set figures [dict create block $block run $run]
set excerpts {}

# Name the commit
# A baseline run reads neither the package nor the engine, so only a tool
# run counts their uncommitted changes.
set commit [string trim [exec git rev-parse --short=12 HEAD]]
set sources {flow judge signoff :(glob)rtl/*.sv Makefile}
if {$tool_run} {
  lappend sources tcl engine confirm
}
if {[string trim [exec git status --porcelain --untracked-files=no -- {*}$sources]] ne ""} {
  append commit "+uncommitted"
}
dict set figures commit $commit

# Run signoff
# A failing check is a result, so only an unreadable configuration or a
# missing report stops the record.
# With RECORD_REUSE_SIGNOFF set, a signoff report newer than the final
# database is read again instead of running signoff.
set report_file $signoff_out/report.json
if {[info exists ::env(RECORD_REUSE_SIGNOFF)] && [file isfile $report_file]
    && [file mtime $report_file] >= [file mtime $results/6_final.odb]} {
  puts "record: signoff: reusing $report_file"
  dict set figures signoff_reused 1
} else {
  set status [run_tool signoff $scratch/signoff.log signoff run signoff/$block.toml -D run=$run \
    --only $checks --out $signoff_out -j $cores]
  if {$status > 1 || ![file isfile $report_file]} {
    fail "signoff could not judge $block-$run (status $status); see $scratch/signoff.log"
  }
}
set report [json::json2dict [read_text $report_file]]
dict set figures signoff_verdict [dict get $report verdict]
dict for {name check} [dict get $report checks] {
  dict set figures check_$name [dict get $check status]
}
foreach name {cell_area_um2 placed_cells utilisation_pct router_violations drc_violations wire_length_um
              setup_slack_ns hold_slack_ns clock_slew_ps clock_latency_ns clock_skew_ns} {
  if {[dict exists $report figures $name]} {
    dict set figures $name [dict get $report figures $name]
  } else {
    dict set figures $name n/a
  }
}

# Count the electrical violations of each mode and corner
if {[catch {electrical_items $report} electrical]} {
  fail $electrical
}
if {$electrical ne ""} {
  dict set figures electrical_error_items [dict get $electrical errors]
  dict for {name count} [dict get $electrical counts] {
    lassign [split $name /] kind mode corner
    dict set figures electrical_${kind}_pins/$mode/$corner $count
  }
}

# Count the nets over an antenna rule
if {[catch {antenna_nets $report} count]} {
  fail $count
}
if {$count ne ""} {
  dict set figures antenna_nets $count
}
lappend excerpts "signoff (--only $checks): [dict get $report verdict]"
dict for {name check} [dict get $report checks] {
  set failed [lmap item [dict get $check items] {
    expr {[dict get $item status] eq "fail" ? "[dict get $item name]: [dict get $item text]" : [continue]}
  }]
  lappend excerpts [format "  %-12s %s" $name [dict get $check status]]
  foreach line [lrange $failed 0 4] {
    lappend excerpts "      $line"
  }
  if {[llength $failed] > 5} {
    lappend excerpts "      ... [expr {[llength $failed] - 5}] more failing items"
  }
}

# Run the timing judge on signoff's parasitics
if {[run_tool judge $scratch/judge.log judge/judge.sh $block $run] != 0} {
  fail "the judge failed on $block-$run; see $scratch/judge.log"
}
set summary [split [string trim [read_text build/judge/$block/$run/summary.tsv]] \n]
set columns [split [lindex $summary 0] \t]
foreach line [lrange $summary 1 end] {
  set values [split $line \t]
  set mode [lindex $values 0]
  set corner [lindex $values 1]
  foreach column [lrange $columns 2 end] value [lrange $values 2 end] {
    if {[regexp {^(setup|hold)\.[a-z_]+\.(count|tns)$} $column] && $value == 0} {
      continue
    }
    dict set figures judge_${mode}_${corner}_$column $value
  }
}

# Take the clock at the SRAM and gate pins from the judge
if {[catch {clock_figures build/judge/$block/$run/clocks.tsv} clocks]} {
  fail "the judge's clock table: $clocks"
}
dict set figures clock_sram_pins [dict get $clocks sram]
dict set figures clock_gate_pins [dict get $clocks gate]
foreach {key name} {latency clock_node_latency_ns spread clock_node_spread_ns} {
  if {[dict exists $clocks $key]} {
    dict set figures $name [dict get $clocks $key]
  }
}

lappend excerpts "" "judge (signoff's parasitics)"
foreach line [lrange [split [read_text build/judge/$block/$run/report.txt] \n] 5 37] {
  lappend excerpts "  $line"
}

# Report a trim step that stopped
# The confirm script then has no trim schedule to check, and the trim step
# no run time or edit count.
set trim_failed [file isfile $work/skew/trim/failed]
if {$trim_failed} {
  set reason [string trim [read_text $work/skew/trim/failed]]
  dict set figures trim_status failed
  dict set figures confirm_status "not run"
  lappend excerpts "" "trim step stopped; the routed block went on unchanged" "  $reason" \
    "confirm script not run: the trim step left no schedule"
}

# Run the confirm script on the trim step
if {$tool_run && !$trim_failed} {
  set trim $work/skew/trim
  set sdc $root/flow/core/core.sdc
  if {[file exists $root/flow/$block/$block.sdc]} { set sdc $root/flow/$block/$block.sdc }
  foreach mode {func test} {
    file mkdir $scratch/sdc/$mode
    set channel [open $scratch/sdc/$mode/core.sdc w]
    puts $channel "set ::clock_tree_built 1\nset ::env(SIGNOFF_MODE) $mode\nsource [list $sdc]"
    close $channel
  }
  set spef_slow [lindex [glob -nocomplain $signoff_out/parasitics/slow*.spef] 0]
  set spef_fast [lindex [glob -nocomplain $signoff_out/parasitics/fast*.spef] 0]

  # Give the confirm script the Liberty that the flow and signoff read,
  # since the kit's own copy of the standard cells is a later revision.
  set design [json::json2dict [read_text designs/$block.json]]
  set libraries {}
  foreach {corner sram_corner} {slow slow_1p08V_125C fast fast_1p32V_m55C} {
    set stdcell_corner [expr {$corner eq "slow" ? "slow_1p08V_125C" : "fast_1p32V_m40C"}]
    lappend libraries --lib-$corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell_corner.lib
    foreach macro [dict get $design macros] {
      lappend libraries --lib-$corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
    }
  }
  set status [run_tool confirm $scratch/confirm.log confirm/confirm.sh --netlist $signoff_out/layout/final.v \
    --top $block --graph $trim/graph.tsv --schedule $trim/schedule.tsv --menu $trim/menu.tsv \
    --sdc func=$scratch/sdc/func/core.sdc --sdc test=$scratch/sdc/test/core.sdc \
    --spef-slow $spef_slow --spef-fast $spef_fast {*}$libraries --out $scratch/confirm]
  if {$status > 1} {
    fail "the confirm script could not run on $block-$run; see $scratch/confirm.log"
  }
  dict set figures confirm_status [expr {$status == 0 ? "pass" : "fail"}]
  set counts [dict create upheld 0 rejected 0 could-not-check 0 uncovered 0]
  lappend excerpts "" "confirm script (trim step's graph and schedule, final block)"
  foreach line [split [read_text $scratch/confirm/confirm.rpt] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      reason {
        dict incr counts [lindex $fields 1]
        if {[lindex $fields 1] ne "upheld"} {
          lappend excerpts "  [join [lrange $fields 1 4] { }]: [lindex $fields end]"
        }
      }
      uncovered {
        dict incr counts uncovered
        lappend excerpts "  uncovered [join [lrange $fields 1 end] { }]"
      }
    }
  }
  dict for {name count} $counts {
    dict set figures confirm_$name $count
  }
  lappend excerpts "  [dict get $counts upheld] upheld, [dict get $counts rejected] rejected,\
    [dict get $counts could-not-check] not checked, [dict get $counts uncovered] endpoints without a reason"

  dict set figures trim_kept [file isfile $trim/trim.odb]
}

# Read the tool's own account
foreach step [expr {$tool_run ? ($trim_failed ? {schedule} : {schedule trim}) : {}}] {
  set log $work/skew/$step/nsukka_skew.log
  if {![file isfile $log]} {
    fail "the $step step left no log ($log)"
  }
  set text [read_text $log]
  if {![regexp -line {run time total\s+([0-9.]+) s} $text -> seconds]} {
    fail "$log gives no total run time"
  }
  dict set figures ${step}_seconds $seconds
  foreach {- name phase} [regexp -all -inline -line {run time (\S+)\s+([0-9.]+) s} $text] {
    dict set figures ${step}_time_$name $phase
  }
  set edits 0
  foreach {- count} [regexp -all -inline -line {^\S+ r\d+: (\d+) edits applied} $text] {
    incr edits $count
  }
  if {[regexp -line {trim: kept, (\d+) edits} $text -> count]} {
    incr edits $count
  }
  dict set figures ${step}_edits $edits
  lappend excerpts "" "$step step log"
  foreach line [split $text \n] {
    if {[regexp {edits|kept|rolled back|final:|trim:|WNS|run time} $line]} {
      lappend excerpts "  [regsub {^\d\d:\d\d:\d\d } $line {}]"
    }
  }
}

# Compare the clock latencies with the tool's caps
# The caps come from the schedule step's log. The arrival table lists the
# scheduled nodes and the registers that the edits reached, not every sink,
# so signoff's insertion delay and spread stand beside these figures.
foreach step [expr {$tool_run ? ($trim_failed ? {schedule} : {schedule trim}) : {}}] {
  set text [read_text $work/skew/$step/nsukka_skew.log]
  foreach cap {latency_max spread_max} {
    if {[regexp -line "caps kept in the block for the trim step: .*$cap (\\S+) ns" $text -> value]
        || [regexp -line "^\\S+ $cap (\\S+) ns" $text -> value]} {
      dict set figures ${step}_cap_$cap $value
    }
  }
  set table $work/skew/$step/arrivals.csv
  if {![file isfile $table]} {
    fail "the $step step left no arrival table ($table)"
  }
  set lines [split [string trim [read_text $table]] \n]
  set columns [split [lindex $lines 0] ,]
  set kind_column [lsearch -exact $columns kind]
  set mode_column [lsearch -exact $columns mode]
  set arrival_column [lsearch -exact $columns realized_arrival_slow]
  if {$kind_column < 0 || $mode_column < 0 || $arrival_column < 0} {
    fail "$table lacks the kind, mode or realized_arrival_slow column"
  }
  set highest ""
  set node_arrivals {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    set arrival [lindex $fields $arrival_column]
    if {[lindex $fields $mode_column] ne "func" || ![string is double -strict $arrival]} {
      continue
    }
    if {$highest eq "" || $arrival > $highest} {
      set highest $arrival
    }
    if {[lindex $fields $kind_column] in {sram gate}} {
      lappend node_arrivals $arrival
    }
  }
  if {$highest ne ""} {
    dict set figures ${step}_latency_highest_listed $highest
  }
  if {[llength $node_arrivals] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$node_arrivals] - [tcl::mathfunc::min {*}$node_arrivals]}]
    dict set figures ${step}_node_spread [format %.4f $spread]
  }
  set caps_text [expr {[dict exists $figures ${step}_cap_latency_max]
    ? "caps latency_max [dict get $figures ${step}_cap_latency_max] ns, spread_max [dict get $figures ${step}_cap_spread_max] ns"
    : "no caps in the log"}]
  lappend excerpts "" "$step step latency against its caps (slow corner, func mode)" \
    "  $caps_text" \
    "  latest listed arrival [expr {$highest eq "" ? "none" : $highest}] ns,\
      spread of the SRAM and gate nodes [expr {[llength $node_arrivals] ? [format %.4f $spread] : "none"}] ns"
}

# Take the caps from the block's setup file
# A setup file that sets no cap leaves it to the schedule step, which derives
# it from the tree it starts from and logs it.
set setup_file flow/$block/skew_setup.tcl
set caps {}
# Read the setup as the flow runs it
# A setup file may take the block's SDC from SKEW_SDC_FILE, which the block's
# config.mk exports to the flow.
set ::env(SKEW_SDC_FILE) $root/flow/core/core.sdc
if {[file exists $root/flow/$block/$block.sdc]} { set ::env(SKEW_SDC_FILE) $root/flow/$block/$block.sdc }
if {[file isfile $setup_file] && [catch {setup_caps $setup_file} caps]} {
  fail $caps
}
foreach cap {latency_max spread_max} {
  if {[dict exists $caps $cap]} {
    dict set figures cap_$cap [dict get $caps $cap]
    dict set figures cap_${cap}_source "setup file"
  } elseif {[dict exists $figures schedule_cap_$cap]} {
    dict set figures cap_$cap [dict get $figures schedule_cap_$cap]
    dict set figures cap_${cap}_source "schedule step"
  }
}
set caps_line {}
foreach cap {latency_max spread_max} {
  if {[dict exists $figures cap_$cap]} {
    lappend caps_line "$cap [dict get $figures cap_$cap] ns ([dict get $figures cap_${cap}_source])"
  } else {
    lappend caps_line "no $cap"
  }
}
set shown [lmap name {clock_node_latency_ns clock_node_spread_ns} {
  expr {[dict exists $figures $name] ? "[dict get $figures $name] ns" : "none"}
}]
lappend excerpts "" "clock at the SRAM and gate pins (judge, slow corner, latest over the modes, without derate)" \
  "  [dict get $figures clock_sram_pins] SRAM and [dict get $figures clock_gate_pins] gate pins,\
    latest [lindex $shown 0], spread [lindex $shown 1]" \
  "  caps: [join $caps_line {, }]"

# Collect the stage times
foreach {folder stages} [list tree {synth floorplan place cts} $run {post_cts grt route wires trim final}] {
  foreach stage $stages {
    set file build/flow/$block/$folder/stamps/$stage.seconds
    if {[file isfile $file]} {
      dict set figures stage_${stage}_seconds [string trim [read_text $file]]
    }
  }
}

# Note the machine's load during the tool's stages
# build/flow/load.log holds one line a minute (epoch seconds and
# /proc/loadavg) while a sampler runs beside the flow.
set load_log build/flow/load.log
set processors [exec nproc]
foreach stage {post_cts trim} {
  set stamp build/flow/$block/$run/stamps/$stage.seconds
  if {![file isfile $stamp]} {
    continue
  }
  set end [file mtime $stamp]
  set start [expr {$end - [string trim [read_text $stamp]]}]
  set samples {}
  if {[file isfile $load_log]} {
    foreach line [split [read_text $load_log] \n] {
      lassign $line time load
      if {[string is integer -strict $time] && $time >= $start && $time <= $end} {
        lappend samples $load
      }
    }
  }
  if {[llength $samples] == 0} {
    dict set figures stage_${stage}_load "not sampled"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$samples] / [llength $samples]}]
  dict set figures stage_${stage}_load [format "%.1f of %d processors" $mean $processors]
  lappend excerpts "  $stage stage: mean load [format %.1f $mean] on $processors processors ([llength $samples] samples)"
}

# Write the record
set channel [open $record/figures.tsv w]
puts $channel "# Generated by flow/common/record_run.tcl from build/flow/$block/$run; do not edit."
puts $channel "figure\tvalue"
dict for {name value} $figures {
  puts $channel "$name\t$value"
}
close $channel
set channel [open $record/report.txt w]
puts $channel "Generated by flow/common/record_run.tcl from build/flow/$block/$run; do not edit.\n"
puts $channel "$block, run $run, commit $commit\n"
puts $channel [join $excerpts \n]
close $channel
puts "record: $record/figures.tsv and $record/report.txt written"
