# Schedule step on skew_small

source [file join [file dirname [info script]] common.tcl]
source [file join $tests_dir load_small.tcl]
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
check graph_header [string match "format\tnsukka-skew-graph\t1*" [slurp [file join $out graph.tsv]]]
check menu_header [string match "format\tnsukka-skew-menu\t1*" [slurp [file join $out menu.tsv]]]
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
  if {[lindex $option 6] > 8 || [lindex $option 7] > 0.150} { incr over }
}
check menu_fanout_and_slew [expr {$over == 0}] "$over options past fanout 8 or 0.150 ns"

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
