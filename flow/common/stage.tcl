#!/usr/bin/env tclsh
# Flow stage runner

package require yaml
package require sha256

# Print the hashes without running, with --hash-only
set hash_only [expr {[lindex $argv 0] eq "--hash-only"}]
if {$hash_only} {
  set argv [lrange $argv 1 end]
}
if {[llength $argv] != 3} {
  puts stderr "usage: stage.tcl \[--hash-only\] BLOCK RUN STAGE"
  exit 2
}
lassign $argv block run stage

set root [file normalize [file join [file dirname [info script]] .. ..]]
set flow_home $::env(FLOW_HOME)
set config $root/flow/$block/config.mk
set cores [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
if {![file exists $config]} {
  puts stderr "stage.tcl: no flow configuration for block '$block' ($config)"
  exit 2
}

# Stages
# The tree run owns synthesis, floorplan, placement and the clock tree. Every
# other run starts from a copy of its CTS database.
set tree_stages {synth floorplan place cts}
set run_stages {post_cts grt route wires final}
set orfs_stage {synth synth floorplan floorplan place place cts cts post_cts cts grt grt route route wires route final final}
set outputs {
  synth 1_synth.odb floorplan 2_floorplan.odb place 3_place.odb cts 4_1_cts.odb
  post_cts 4_cts.odb grt 5_1_grt.odb route 5_3_fillcell.odb wires 5_route.odb final 6_final.gds
}
set project_vars {
  CORE_CLOCK_PERIOD synth SKEW_MACRO_GAP floorplan SKEW_MACRO_ROWS floorplan
  SKEW_SDC_FILE post_cts SKEW_SCHEDULE_TCL post_cts SKEW_RUN_INPUTS post_cts
  SKEW_CLOCK_TAP_TCL post_cts SKEW_HOLD_TCL post_cts
  ROUTE_REPAIR_TCL grt SKEW_GRT_HOLD_TCL grt WIRE_REPAIR_TCL wires
}
set per_run_vars {WORK_HOME RESULTS_DIR LOG_DIR OBJECTS_DIR REPORTS_DIR FLOW_VARIANT NUM_CORES
  DESIGN_CONFIG UTILS_DIR SCRIPTS_DIR FLOW_HOME PLATFORM_DIR}

# Stage scripts
# ORFS runs these as RUN_SCRIPT, which no stage variable names, so each is
# hashed in the stage that runs it.
set stage_scripts {
  post_cts {post_cts_step.tcl hold_step.tcl} grt grt_hold_step.tcl wires wire_step.tcl
}

# Tool runs
# The skew and null runs call the schedule step at the top of the post-CTS
# hook and trim the routed block before the final stage. The null run makes
# both steps apply no edit. Their settings are hashed only in these runs, so
# the stages of the other runs keep their hashes.
set tool_runs {skew null}
set run_settings {}
if {$run in $tool_runs} {
  set run_stages {post_cts grt route wires trim final}
  dict set orfs_stage trim route
  dict set outputs trim 6_1_fill.odb
  dict set stage_scripts trim {trim_step.tcl trim_fill.tcl}
  dict set project_vars SKEW_SETUP post_cts SKEW_NO_EDITS post_cts SKEW_TRIM_TCL trim
  set run_settings [list SKEW_SCHEDULE_TCL=$root/flow/common/skew_schedule.tcl \
    SKEW_TRIM_TCL=$root/flow/common/skew_trim.tcl SKEW_SETUP=$root/flow/$block/skew_setup.tcl \
    SKEW_NO_EDITS=[expr {$run eq "null"}] "SKEW_RUN_INPUTS=$root/tcl $root/build/engine/skew_engine"]
}

if {$stage in $tree_stages} {
  set folder tree
} elseif {$stage in $run_stages} {
  if {$run eq "tree"} {
    puts stderr "stage.tcl: the tree run stops at cts"
    exit 2
  }
  set folder $run
} else {
  puts stderr "stage.tcl: unknown stage '$stage'"
  exit 2
}
set work $root/build/flow/$block/$folder

proc orfs_args {work variant} {
  global flow_home config cores run_settings
  set args [list -f $flow_home/Makefile DESIGN_CONFIG=$config WORK_HOME=$work \
    FLOW_VARIANT=$variant NUM_CORES=$cores]
  if {$variant ne "tree"} {
    lappend args {*}$run_settings
  }
  # Build the tree without the post-CTS hook, so 4_1_cts.odb holds the tree
  # before any repair and every run sources the hook from the same database.
  if {$variant eq "tree"} {
    lappend args POST_CTS_TCL=
  }
  return $args
}

proc orfs {work variant args} {
  global flow_home
  set command [list make {*}[orfs_args $work $variant] {*}$args]
  puts "stage.tcl: [join $command]"
  cd $flow_home
  exec {*}$command >@ stdout 2>@ stderr
}

# Hash the stage inputs
# A stage's hash covers the flow variables that it reads, the content of
# every file they name, its stage scripts, every checkout file that those
# Tcl and SDC files source, and the hash of the stage before it, so a new
# checkout with the same content reruns nothing.

# Read the flow variables and the tools' environment
# The recipe prints the environment after a marker that holds the output's
# first NUL.
proc variable_values {work variant names} {
  global flow_home
  set rule "skew-dump-vars:\n\t@printf 'SKEWENV\\0'; env -0"
  append rule {$(foreach v,$(SKEW_DUMP_VARS),$(info SKEWVAR $(v)=$($(v))))}
  set command [list make -s {*}[orfs_args $work $variant] \
    --eval $rule SKEW_DUMP_VARS=$names skew-dump-vars]
  cd $flow_home
  set output [exec {*}$command 2>@ stderr]
  set marker [string first \0 $output]
  if {$marker < 7 || [string range $output $marker-7 $marker-1] ne "SKEWENV"} {
    error "stage.tcl: the variable dump of $variant printed no environment"
  }
  set values {}
  foreach line [split [string range $output 0 $marker-8] \n] {
    if {[regexp {^SKEWVAR ([A-Za-z0-9_]+)=(.*)$} $line -> name value]} {
      dict set values $name [string trim $value]
    }
  }
  set environment {}
  foreach entry [split [string range $output $marker+1 end] \0] {
    if {[regexp {^([^=]+)=(.*)$} $entry -> name value]} {
      dict set environment $name $value
    }
  }
  return [list $values $environment]
}

proc content_hash {path} {
  if {[file isfile $path]} {
    return [lindex [exec sha256sum $path] 0]
  }
  set parts {}
  foreach entry [lsort [glob -nocomplain -directory $path *]] {
    lappend parts "[file tail $entry]:[content_hash $entry]"
  }
  return [sha2::sha256 -hex [join $parts \n]]
}

# Find the source commands of a Tcl script
# The script is cut into commands where Tcl would end them, and every
# braced word that mentions source is searched as a script too.
proc source_commands {script} {
  set commands {}
  set start 0
  foreach end [regexp -all -inline -indices {[\n;]} "$script\n"] {
    set end [lindex $end 0]
    set command [string range $script $start [expr {$end - 1}]]
    set text [string trimleft $command]
    if {![info complete $command] || [regexp {(^|[^\\])(\\\\)*\\$} $command]
        || ([string index $text 0] eq "#" && [string index $script $end] eq ";")} {
      continue
    }
    set start [expr {$end + 1}]
    if {[string index $text 0] eq "#" || ![string match *source* $text]} {
      continue
    }
    if {[catch {llength $text}]} {
      if {[regexp {(^|[\s\[\{;])source\s} $text]} {
        error "cannot read the command '[string trim $text]'"
      }
      continue
    }
    if {[lindex $text 0] eq "source" || [lrange $text 0 1] eq "log_cmd source"} {
      lappend commands [string trim $text]
      continue
    }
    foreach word [lrange $text 1 end] {
      if {[string match *source* $word] && [string first "\{$word\}" $text] >= 0} {
        lappend commands {*}[source_commands $word]
      }
    }
  }
  return $commands
}

proc path_only_file {command args} {
  if {$command ni {dirname join tail rootname extension split normalize}} {
    error "file $command is not allowed in a source path"
  }
  return [file $command {*}$args]
}

proc collect_source {args} {
  lappend ::sourced_paths $args
}

# Find every checkout file that a Tcl file sources
# Each source command runs in a safe interpreter that holds the tools'
# environment, so $::env(...) and [info script] resolve as in the flow, and
# a relative path starts at the flow folder, where ORFS runs its tools. A
# source of an empty variable names no file in this run. A file of ORFS or
# its platform must exist but is left out, as ORFS's own stage scripts are,
# and so is a build output, which an earlier stage's hash covers.
proc sourced_files {path environment} {
  global root flow_home
  set build [file dirname [file normalize $root/build/flow]]
  set found {}
  set pending [list $path]
  while {[llength $pending]} {
    set pending [lassign $pending file]
    if {![string match $root/* $file] || [string match $root/build/* $file]
        || [string match $build/* $file]} {
      continue
    }
    set channel [open $file]
    set script [read $channel]
    close $channel
    if {[catch {source_commands $script} commands]} {
      error "stage.tcl: $file: $commands"
    }
    foreach command $commands {
      set interp [interp create -safe]
      $interp eval [list array set ::env $environment]
      $interp eval [list info script $file]
      $interp alias file path_only_file
      $interp alias source collect_source
      $interp eval {proc log_cmd {args} { uplevel 1 $args }}
      set ::sourced_paths {}
      set code [catch {$interp eval $command} message]
      interp delete $interp
      if {$code} {
        error "stage.tcl: cannot resolve '$command' in $file: $message"
      }
      foreach words $::sourced_paths {
        set target [lindex $words end]
        if {$target eq ""} {
          continue
        }
        set target [file normalize [file join $flow_home $target]]
        if {![file isfile $target]} {
          error "stage.tcl: '$command' in $file sources $target, which does not exist"
        }
        if {![string match $root/* $target] || [string match $root/build/* $target]
            || [string match $build/* $target] || $target eq $path || $target in $found} {
          continue
        }
        lappend found $target
        lappend pending $target
      }
    }
  }
  return $found
}

# Hash what a stage's Tcl files source
# A file that the stage hashes already, by a variable or as a stage script,
# is left out of these lines.
proc sources_line {name files named environment} {
  set sourced {}
  foreach file $files {
    if {[file isfile $file] && [file extension $file] in {.tcl .sdc}} {
      foreach target [sourced_files [file normalize $file] $environment] {
        if {$target ni $sourced && $target ni $named} {
          lappend sourced $target
        }
      }
    }
  }
  if {![llength $sourced]} {
    return {}
  }
  return [list "$name sources=[join [lmap file $sourced {string cat content: [content_hash $file]}] " "]"]
}

proc canonical {name value} {
  set words {}
  foreach word $value {
    if {[file isfile $word] || ($name eq "SKEW_RUN_INPUTS" && [file isdirectory $word])} {
      lappend words "content:[content_hash $word]"
    } else {
      lappend words $word
    }
  }
  return [join $words " "]
}

proc stage_hashes {work variant stages previous} {
  global root flow_home orfs_stage project_vars per_run_vars stage_scripts
  set catalog [yaml::yaml2dict -file $flow_home/scripts/variables.yaml]
  set names [lsort [concat [dict keys $catalog] [dict keys $project_vars]]]
  lassign [variable_values $work $variant $names] values environment
  set hashes {}
  foreach stage $stages {
    set lines [list "previous $previous" "stage $stage"]

    # Pick the variables that the stage reads
    set wanted [dict get $orfs_stage $stage]
    set hashed {}
    foreach name $names {
      if {$name in $per_run_vars || ![dict exists $values $name]} {
        continue
      }
      if {[dict exists $project_vars $name]} {
        set used [expr {[lsearch -exact $stages [dict get $project_vars $name]] >= 0
          && [lsearch -exact $stages [dict get $project_vars $name]]
             <= [lsearch -exact $stages $stage]}]
        if {!$used} {
          continue
        }
      } else {
        set spec [dict get $catalog $name]
        if {[dict exists $spec stages]} {
          set stage_list [dict get $spec stages]
          if {$wanted ni $stage_list && "All stages" ni $stage_list} {
            continue
          }
        }
      }
      lappend hashed $name
    }
    set scripts {}
    if {[dict exists $stage_scripts $stage]} {
      set scripts [lmap name [dict get $stage_scripts $stage] { string cat $root/flow/common/$name }]
    }

    # List the files that the stage names
    set named [lmap file $scripts { file normalize $file }]
    foreach name $hashed {
      foreach word [dict get $values $name] {
        if {[file isfile $word]} {
          lappend named [file normalize $word]
        }
      }
    }

    # Hash the variables, the stage scripts and what they source
    foreach name $hashed {
      lappend lines "$name=[canonical $name [dict get $values $name]]"
      lappend lines {*}[sources_line $name [dict get $values $name] $named $environment]
    }
    if {[llength $scripts]} {
      lappend lines "scripts=[canonical scripts $scripts]"
      lappend lines {*}[sources_line scripts $scripts $named $environment]
    }
    set previous [sha2::sha256 -hex [join $lines \n]]
    dict set hashes $stage $previous
    dict set ::hash_inputs $stage [join $lines \n]
  }
  return $hashes
}

if {[catch {
  set hashes [stage_hashes $root/build/flow/$block/tree tree $tree_stages ""]
  if {$folder ne "tree"} {
    set hashes [dict merge $hashes \
      [stage_hashes $work $run $run_stages [dict get $hashes cts]]]
  }
} message]} {
  puts stderr $message
  exit 2
}
set hash [dict get $hashes $stage]
set sequence [concat $tree_stages $run_stages]

# Print every hash up to the stage and the stage's inputs
if {$hash_only} {
  foreach name [lrange $sequence 0 [lsearch -exact $sequence $stage]] {
    set name_folder [expr {$name in $tree_stages ? "tree" : $folder}]
    puts "stage.tcl: $block/$name_folder $name hash [dict get $hashes $name]"
  }
  puts "stage.tcl: inputs of $block/$folder $stage"
  foreach line [split [dict get $hash_inputs $stage] \n] {
    puts "  $line"
  }
  exit 0
}

proc stage_script {name} {
  global root stage stage_scripts
  if {$name ni [dict get $stage_scripts $stage]} {
    error "stage.tcl: $name is not among the hashed scripts of $stage"
  }
  return $root/flow/common/$name
}

proc recorded_hash {stamp} {
  if {![file exists $stamp]} {
    return ""
  }
  set channel [open $stamp]
  set recorded [string trim [read $channel]]
  close $channel
  return $recorded
}

# Check the stage before
set index [lsearch -exact $sequence $stage]
if {$index > 0} {
  set before [lindex $sequence [expr {$index - 1}]]
  set before_folder [expr {$before in $tree_stages ? "tree" : $folder}]
  set before_stamp $root/build/flow/$block/$before_folder/stamps/$before.hash
  if {[recorded_hash $before_stamp] ne [dict get $hashes $before]} {
    puts stderr "stage.tcl: $block/$before_folder $before is missing or out of date; run it first"
    exit 1
  }
}

# Skip a stage whose inputs are unchanged
set results $work/results/ihp-sg13g2/$block/$folder
set stamp $work/stamps/$stage.hash
set output $results/[dict get $outputs $stage]
if {[recorded_hash $stamp] eq $hash && [file exists $output]} {
  puts "stage.tcl: $block/$folder $stage is up to date"
  exit 0
}
file mkdir [file dirname $stamp]
file delete $stamp

# Run the stage
puts "stage.tcl: $block/$folder $stage starts on $cores cores"
set start [clock seconds]
switch $stage {
  synth {
    orfs $work tree do-yosys-canonicalize do-yosys do-1_synth
  }
  floorplan {
    orfs $work tree do-floorplan
  }
  place {
    orfs $work tree do-place
  }
  cts {
    orfs $work tree do-4_1_cts do-4_cts
  }
  post_cts {
    # Copy the shared stages from the tree run.
    set tree_results $root/build/flow/$block/tree/results/ihp-sg13g2/$block/tree
    file mkdir $results
    foreach file [glob -directory $tree_results {[1-3]_*} 4_1_cts.odb] {
      file copy -force $file $results
    }
    file copy -force $tree_results/4_cts.sdc $results/4_1_cts.sdc
    orfs $work $run run RUN_SCRIPT=[stage_script post_cts_step.tcl] \
      RUN_LOG_NAME_STEM=4_2_post_cts
    # Repair hold one corner a session, slow first (hold_step.tcl).
    foreach corner {slow fast} {
      orfs $work $run run RUN_SCRIPT=[stage_script hold_step.tcl] \
        RUN_LOG_NAME_STEM=4_3_hold_$corner CORNERS=$corner
    }
  }
  grt {
    orfs $work $run do-5_1_grt
    # Repair hold on global-route parasitics one corner a session, slow first (grt_hold_step.tcl).
    foreach corner {slow fast} {
      orfs $work $run run RUN_SCRIPT=[stage_script grt_hold_step.tcl] \
        RUN_LOG_NAME_STEM=5_1_hold_$corner CORNERS=$corner
    }
  }
  route {
    orfs $work $run do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
  }
  wires {
    # Make the flow's layer technology, with which the deck repair streams.
    orfs $work $run do-klayout_tech do-klayout
    foreach part {electrical deck} {
      orfs $work $run run RUN_SCRIPT=[stage_script wire_step.tcl] \
        RUN_LOG_NAME_STEM=5_4_wires_$part WIRE_PART=$part
    }
  }
  trim {
    orfs $work $run run RUN_SCRIPT=[stage_script trim_step.tcl] RUN_LOG_NAME_STEM=5_4_trim
    orfs $work $run run RUN_SCRIPT=[stage_script trim_fill.tcl] RUN_LOG_NAME_STEM=5_5_trim_fill
  }
  final {
    # A trimmed run leaves 6_1_fill.odb from its trim stage.
    if {"trim" in $run_stages} {
      orfs $work $run do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds
    } else {
      orfs $work $run do-finish do-gds
    }
  }
}
if {![file exists $output]} {
  puts stderr "stage.tcl: $block/$folder $stage left no $output"
  exit 1
}

set channel [open $stamp w]
puts $channel $hash
close $channel
set channel [open [file rootname $stamp].inputs w]
puts $channel [dict get $hash_inputs $stage]
close $channel
set channel [open [file rootname $stamp].seconds w]
puts $channel [expr {[clock seconds] - $start}]
close $channel
puts "stage.tcl: $block/$folder $stage done in [expr {[clock seconds] - $start}] s"
