# ECO route of the trim step on the routed skew_small

source [file join [file dirname [info script]] common.tcl]
source [file join $tests_dir trim_checks.tcl]
set routed $::env(SKEW_SMALL_DB)
set out [file join $scratch eco_route]
file delete -force $out
file mkdir $out
set stdcell $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $stdcell/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $routed
lappend auto_path [file join $repo tcl]
package require nsukka_skew
set threads [expr {[info exists ::env(PACKAGE_TEST_THREADS)] ? $::env(PACKAGE_TEST_THREADS) : 3}]

# Write the request of one ECO session, as the trim step does
proc write_request {name edits cells nets} {
  global out repo stdcell sram routed threads
  set request [dict create package [file join $repo tcl] \
    liberty [list $stdcell/sg13g2_stdcell_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
    odb $routed edits $edits cells $cells nets $nets placement [file join $out $name.placement.tcl] \
    output [file join $out $name.odb] spef [file join $out $name.spef] scales {slow 1.12 fast 0.88} \
    rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
    rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl routing_layers {Metal2 Metal5} \
    routing_adjustment 0.05 droute_iterations [nsukka_skew::route_iterations] threads $threads]
  set file [file join $out $name.request]
  set channel [open $file w]
  puts $channel $request
  close $channel
  return $file
}

# Run one ECO session and record what the router was asked to do
# The session runs through a shim that runs a prelude once the database is
# read, counts the calls of detailed_route and, when the session writes its
# database, writes the special nets, the
# non-default rules and the wires of the block that it leaves. Extraction
# reorders the wires in the session afterwards, so the summary is taken at
# write_db.
proc run_session {name request {prelude {}}} {
  global out repo threads
  set shim [file join $out $name.shim.tcl]
  set channel [open $shim w]
  puts $channel [join [list \
    "rename read_db shimmed_read_db" \
    "proc read_db {args} {" \
    "  shimmed_read_db {*}\$args" \
    {*}$prelude \
    "}" \
    "set ::detailed_route_calls 0" \
    "rename detailed_route counted_detailed_route" \
    "proc detailed_route {args} { incr ::detailed_route_calls; uplevel 1 \[list counted_detailed_route {*}\$args\] }" \
    "rename write_db summarized_write_db" \
    "proc write_db {file} {" \
    "  set specials {}" \
    "  set rules {}" \
    "  set wires {}" \
    "  foreach net \[\[ord::get_db_block\] getNets\] {" \
    "    if {\[\$net isSpecial\]} { lappend specials \[\$net getName\] }" \
    "    if {\[\$net getNonDefaultRule\] ne \"NULL\"} { lappend rules \[\$net getName\] \[\[\$net getNonDefaultRule\] getName\] }" \
    "    set wire \[\$net getWire\]" \
    "    if {\$wire ne \"NULL\"} { lappend wires \"\[\$net getName\] \[\$wire length\] \[\$wire count\]\" }" \
    "  }" \
    "  set channel \[open [list [file join $out $name.summary]] w\]" \
    "  puts \$channel \[list calls \$::detailed_route_calls specials \[lsort \$specials\] rules \$rules wires \[lsort \$wires\]\]" \
    "  close \$channel" \
    "  summarized_write_db \$file" \
    "}" \
    [list source [file join $repo tcl nsukka_skew_eco.tcl]]] \n]
  close $channel
  file delete -force [file join $out $name.summary]
  puts "eco_route: $name session"
  set start [clock seconds]
  set code [catch {exec env NSUKKA_SKEW_REQUEST=$request openroad -no_init -no_splash -exit -threads $threads $shim \
    > [file join $out $name.log] 2>@1} message]
  puts "eco_route: $name session ended after [expr {[clock seconds] - $start}] s"
  set summary [file join $out $name.summary]
  if {$code || ![file exists $summary]} {
    return [dict create failed "session failed: [string range $message 0 300]"]
  }
  return [slurp $summary]
}

# The block as read, in the terms of the summary
proc input_summary {} {
  set specials {}
  set rules {}
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { lappend specials [$net getName] }
    if {[$net getNonDefaultRule] ne "NULL"} { lappend rules [$net getName] [[$net getNonDefaultRule] getName] }
    set wire [$net getWire]
    if {$wire ne "NULL"} { lappend wires "[$net getName] [$wire length] [$wire count]" }
  }
  return [dict create specials [lsort $specials] rules $rules wires [lsort $wires]]
}
set input [input_summary]

# Session without an edit
set empty [file join $out empty.edits.tcl]
set channel [open $empty w]
puts $channel ""
close $channel
set quiet [run_session quiet [write_request quiet $empty {} {}]]
set quiet_record [route_file_record [file join $out quiet.odb.route]]
set fault [no_route_fault $quiet $quiet_record]
check eco_no_edit_routes_nothing [expr {$fault eq ""}] $fault
if {[dict exists $quiet wires]} {
  lassign [fingerprint_difference [dict get $quiet wires] [dict get $input wires]] extra missing
  check eco_no_edit_keeps_every_wire [expr {[llength $extra] == 0 && [llength $missing] == 0}] "[llength $missing] wires changed"
} else {
  check eco_no_edit_keeps_every_wire 0 "no wires from the session"
}

# Session with one edit: a buffer ahead of one register's clock pin
# The register is the first by name, among those with plain names, whose
# clock pin sits on a clock net. The edit is written as the trim step
# writes a buffer ahead of a pin.
set register ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
  if {[[$inst getMaster] isBlock] || ![regexp {^[A-Za-z0-9_.]+$} [$inst getName]]} continue
  set register [$inst getName]
  set leaf [[$iterm getNet] getName]
  break
}
check eco_edit_has_a_register [expr {$register ne ""}]
set cells {eco_test_1}
set nets [list $leaf eco_test_1_n]
set edits [file join $out buffer.edits.tcl]
set channel [open $edits w]
puts $channel [join [list \
  "insert_buffer -buffer_cell sg13g2_buf_2 -load_pins \[list \[sta::find_pin $register/CLK\]\] -buffer_name eco_test_1 -net_name eco_test_1_n" \
  "\[\[\[\[ord::get_db_block\] findInst $register\] findITerm CLK\] getNet\] rename eco_test_1_n" \
  "\[\[\[\[ord::get_db_block\] findNet eco_test_1_n\] getFirstOutput\] getInst\] rename eco_test_1"] \n]
close $channel
set pin $register/CLK
set edited [run_session buffer [write_request buffer $edits $cells $nets]]
set record [route_file_record [file join $out buffer.odb.route]]
set rewired [expr {[file exists [file join $out buffer.odb.rewired]] ? [split [string trim [slurp [file join $out buffer.odb.rewired]]] \n] : {}}]
puts "eco_route: buffer ahead of $pin, route record $record"
set fault [bounded_route_fault $edited $record $rewired $nets 10]
check eco_edit_rewires_a_bounded_number_of_nets [expr {$fault eq ""}] $fault
check eco_edit_leaves_no_marker [expr {[dict exists $record violations] && [dict get $record violations] == 0}] $record
check eco_edit_adds_no_antenna_net [expr {[dict exists $record antennas_after]
  && [dict get $record antennas_after] <= [dict get $record antennas_before]}] $record
if {[dict exists $edited specials]} {
  check eco_edit_leaves_no_net_special [expr {[dict get $edited specials] eq [dict get $input specials]}] \
    "special after the session: [lrange [dict get $edited specials] 0 5]"
  check eco_edit_gives_every_rule_back \
    [expr {[lsort -stride 2 [dict get $edited rules]] eq [lsort -stride 2 [dict get $input rules]]}] \
    "[expr {[llength [dict get $edited rules]] / 2}] nets with a rule after, [expr {[llength [dict get $input rules]] / 2}] before"
} else {
  check eco_edit_leaves_no_net_special 0 "no summary from the session"
  check eco_edit_gives_every_rule_back 0 "no summary from the session"
}
check eco_edit_writes_diode_lines [file exists [file join $out buffer.odb.diodes.tcl]]

# Session with the same edit under a tight antenna rule
# A cumulative area ratio of 5 on every metal layer instead of the kit's 200
# puts a third of the block's nets over the rule, the rerouted ones among
# them. Only those may get diodes, so every diode line must connect to a
# rewired net.
set tight [list {  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    [[[ord::get_db_tech] findLayer $layer] getDefaultAntennaRule] setCAR 5
  }}]
set tight_summary [run_session antenna [write_request antenna $edits $cells $nets] $tight]
set tight_record [route_file_record [file join $out antenna.odb.route]]
set tight_rewired [expr {[file exists [file join $out antenna.odb.rewired]] ? [split [string trim [slurp [file join $out antenna.odb.rewired]]] \n] : {}}]
set diode_lines [file join $out antenna.odb.diodes.tcl]
set diode_text [expr {[file exists $diode_lines] ? [slurp $diode_lines] : ""}]
puts "eco_route: tight antenna rule, route record $tight_record"

# Nets that diode lines connect, and those of them outside a list
proc diode_nets {text} {
  return [lmap {- name} [regexp -all -inline -line {findITerm \S+\] connect \[\[ord::get_db_block\] findNet (\S+)\]$} $text] {
    set name
  }]
}
proc diode_scope_fault {record text rewired} {
  set fault [record_fault $record]
  if {$fault ne ""} { return $fault }
  if {[dict get $record antenna_nets] == 0 || [dict get $record diodes] == 0} {
    return "the repair did not run: [dict get $record antenna_nets] rerouted nets over the rule, [dict get $record diodes] diodes"
  }
  set connected [diode_nets $text]
  if {[llength $connected] != [dict get $record diodes]} {
    return "[llength $connected] diode connections for [dict get $record diodes] diodes"
  }
  foreach name $connected {
    if {$name ni $rewired} { return "a diode on $name, which the route did not change" }
  }
  return ""
}
set fault [diode_scope_fault $tight_record $diode_text $tight_rewired]
check eco_antenna_diodes_only_on_rerouted_nets [expr {$fault eq ""}] $fault
set diodes [expr {[dict exists $tight_record diodes] ? [dict get $tight_record diodes] : 0}]
set fault [bounded_route_fault $tight_summary $tight_record $tight_rewired $nets [expr {10 + $diodes}]]
check eco_antenna_route_stays_bounded [expr {$fault eq ""}] $fault
if {[dict exists $tight_summary specials]} {
  check eco_antenna_leaves_no_net_special [expr {[dict get $tight_summary specials] eq [dict get $input specials]}] \
    "special after the session: [lrange [dict get $tight_summary specials] 0 5]"
} else {
  check eco_antenna_leaves_no_net_special 0 "no summary from the session"
}

# Every check must fail on a planted bad input
# The session with the edit called the router, so it must fail the check
# of a session that routes nothing, and records past the bound, without a
# figure or with a dirty net that kept its old wire must fail the other.
set planted [dict create]
dict set planted routed_session [no_route_fault $edited $record]
dict set planted calls_router [no_route_fault [dict replace $quiet calls 1] $quiet_record]
dict set planted rewires_a_net [no_route_fault $quiet [dict replace $quiet_record rewired 1]]
dict set planted past_bound [bounded_route_fault $edited [dict replace $record rewired [expr {[dict get $record dirty] + 11}]] \
  $rewired $nets 10]
dict set planted dirty_net_kept [bounded_route_fault $edited $record [lrange $rewired 1 end] $nets 10]
dict set planted no_call [bounded_route_fault [dict replace $edited calls 0] $record $rewired $nets 10]
dict set planted figure_missing [bounded_route_fault $edited [dict remove $record seconds] $rewired $nets 10]
set garbled [file join $out garbled.route]
set channel [open $garbled w]
puts $channel [dict replace $record rewired 4.5]
close $channel
dict set planted figure_garbled [bounded_route_fault $edited [route_file_record $garbled] $rewired $nets 10]
set outsider [lindex [lmap line [dict get $input wires] {
  expr {[lindex $line 0] in $tight_rewired ? [continue] : [lindex $line 0]}
}] 0]
dict set planted diode_elsewhere [diode_scope_fault $tight_record \
  "$diode_text\n\[\[\[ord::get_db_block\] findInst ANTENNA_planted\] findITerm A\] connect \[\[ord::get_db_block\] findNet $outsider\]" \
  $tight_rewired]
dict set planted no_repair [diode_scope_fault [dict replace $tight_record diodes 0] $diode_text $tight_rewired]
dict for {name fault} $planted {
  check eco_planted_${name}_fails [expr {$fault ne ""}] "the check passed a planted $name"
}
