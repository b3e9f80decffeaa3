# Promote registers on every kind of branch, then take a move wherever one is offered

proc policy {call} {
  if {$call == 1} {
    return [dict create promote [dict get $::parameters promote]]
  }
  set choices {}
  foreach node $::nodes {
    set id [dict get $node id]
    if {$id eq "R"} continue
    set option [best [options_of $id move] slow]
    if {$option ne {}} { lappend choices [dict get $option id] }
  }
  return [dict create choices $choices]
}
