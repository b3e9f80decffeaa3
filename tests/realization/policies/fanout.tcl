# Push every leaf to its fanout limit

# The group on the full leaf takes its longest delay cell option. Every other
# node takes the move option with the largest fanout, so that moves land on the
# fullest leaves the menu offers.
proc policy {call} {
  set choices {}
  set group_net [dict get $::parameters group_net]
  foreach node $::nodes {
    set id [dict get $node id]
    if {$id eq "R"} continue
    if {[string match "$group_net:*" [dict get $node name]]} {
      set delays {}
      foreach option [options_of $id add_delay] {
        if {[string match *dlygate* [dict get $option command]]} { lappend delays $option }
      }
      set option [best $delays slow]
    } else {
      set option [best [options_of $id move] fanout]
    }
    if {$option ne {}} { lappend choices [dict get $option id] }
  }
  return [dict create choices $choices]
}
