# Sink moves keep the gating signature

source [file join [file dirname [info script]] common.tcl]
source [file join $tests_dir load_small.tcl]
set out [file join $scratch schedule work]
set block [ord::get_db_block]

# Trace a net back to its root: port or mux, inversions, gate enables
proc root_of {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set parity 0
  set enables {}
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port:[[lindex [$net getBTerms] 0] getName] $parity $enables]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [list none $parity $enables] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* - sg13g2_dlygate* { set input A }
      sg13g2_inv_* { set input A; set parity [expr {1 - $parity}] }
      sg13g2_slgcp_1 {
        lappend enables [[[$inst findITerm GATE] getNet] getName]
        set input CLK
      }
      sg13g2_mux2_* { return [list mux:[$inst getName] $parity $enables] }
      sg13g2_dfrbp* { return [list divider:[$inst getName] $parity $enables] }
      default { return [list cell:[$inst getName] $parity $enables] }
    }
    set net [[$inst findITerm $input] getNet]
  }
}

set pins_of [dict create]
foreach node [tsv_records $out/r1.graph.tsv node] {
  dict set pins_of [lindex $node 1] [lindex $node 3]
}
set moves 0
set crossings 0
foreach option [tsv_records $out/r1.menu.tsv option] {
  set command [lindex $option 9]
  if {[lindex $command 0] ne "move"} continue
  lassign $command - pins target
  incr moves
  foreach pin $pins {
    set slash [string last / $pin]
    set net [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[root_of [$net getName]] ne [root_of $target]} {
      incr crossings
      puts "crossing: $pin [root_of [$net getName]] to $target [root_of $target]"
    }
  }
}
check signature_moves_offered [expr {$moves > 0}] "no move in the menu"
check signature_moves_keep_root_parity_enables [expr {$crossings == 0}] "$crossings crossings"

# The inverted branch and the second clock port are offered no move from the core tree
set wrong 0
foreach option [tsv_records $out/r1.menu.tsv option] {
  set command [lindex $option 9]
  if {[lindex $command 0] ne "move"} continue
  set target [lindex $command 2]
  lassign [root_of $target] root parity
  set source_pin [lindex [lindex $command 1] 0]
  if {[string match u_sram* $source_pin] && ($parity != 0 || $root ne "mux:u_clkmux")} { incr wrong }
}
check signature_sram_stays_on_core_tree [expr {$wrong == 0}]
