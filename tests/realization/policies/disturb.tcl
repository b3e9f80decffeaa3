# Take exactly one edit that loads a net shared with reference sinks

# A move of an SRAM pin onto one of the shared nets comes first, in the order
# given. Otherwise, or when asked for, the resize of a shared buffer is taken.
proc policy {call} {
  set nets [expr {[dict get $::parameters kind] eq "move" ? [dict get $::parameters shared_nets] : {}}]
  foreach net $nets {
    foreach node $::nodes {
      if {[dict get $node kind] ne "sram"} continue
      foreach option [options_of [dict get $node id] move] {
        if {[lindex [dict get $option command] end] eq $net} {
          return [dict create choices [list [dict get $option id]]]
        }
      }
    }
  }
  foreach buffer [dict get $::parameters shared_buffers] {
    foreach option $::options {
      if {[dict get $option edit] eq "resize" && [lsearch -exact [dict get $option command] $buffer] >= 0} {
        return [dict create choices [list [dict get $option id]]]
      }
    }
  }
  return [dict create choices {}]
}
