# Promote the registers named in the parameters, then choose nothing

proc policy {call} {
  if {$call == 1 && [dict exists $::parameters promote]} {
    return [dict create promote [dict get $::parameters promote]]
  }
  return [dict create choices {}]
}
