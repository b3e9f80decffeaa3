# Flow run transcript

lassign $argv folder run orfs_makefile
set tool_settings {SKEW_SCHEDULE_TCL SKEW_TRIM_TCL SKEW_SETUP SKEW_NO_EDITS SKEW_RUN_INPUTS}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# Expand do-finish as the ORFS Makefile does
set expansion {}
set lines [read_lines $orfs_makefile]
set index [lsearch -exact $lines "do-finish:"]
if {$index < 0 || ![regexp {UNSET_AND_MAKE\)\s+(.*)$} [lindex $lines $index+1] -> expansion]} {
  puts stderr "transcript.tcl: no do-finish recipe in $orfs_makefile"
  exit 2
}

# Write the variables of each stage
foreach stage {post_cts grt route final} {
  puts "stage $stage"
  foreach line [read_lines $folder/stamps/$stage.inputs] {
    regexp {^([A-Za-z0-9_]+)=} $line -> name
    if {[string match "previous *" $line] || ([info exists name] && $name in $tool_settings)} {
      unset -nocomplain name
      continue
    }
    unset -nocomplain name
    puts "  $line"
  }
}

# Write the ORFS calls
# The trim stage's calls and the fill copy that it takes over are left out.
if {![file exists $folder/calls.log]} {
  exit 0
}
set calls {}
foreach line [read_lines $folder/calls.log] {
  if {$line eq "call"} {
    lappend calls {}
  } else {
    lset calls end [concat [lindex $calls end] [list [string range $line 2 end]]]
  }
}
foreach call $calls {
  if {[lsearch -regexp $call {^RUN_SCRIPT=.*/trim_(step|fill)\.tcl$}] >= 0} {
    continue
  }
  set words {}
  foreach word $call {
    if {[regexp {^([A-Za-z0-9_]+)=} $word -> name] && $name in $tool_settings} {
      continue
    }
    if {$word eq "FLOW_VARIANT=$run"} {
      set word FLOW_VARIANT=RUN
    }
    if {$word eq "do-finish"} {
      lappend words {*}$expansion
    } else {
      lappend words $word
    }
  }
  puts "call [join [lsearch -all -inline -not -exact $words do-6_1_fill] { }]"
}
