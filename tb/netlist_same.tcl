#!/usr/bin/env tclsh
# Structural identity of two netlists

# Two flat netlists written by yosys are the same circuit when they hold the same
# instances of the same cells and every pin bit sits on a net that joins the same
# instance pins and ports in both. Net names are free, so a renamed wire passes.
if {[llength $argv] != 2} {
  puts stderr "usage: netlist_same.tcl GOLD.v GATE.v"
  exit 2
}

# Expand one connection into its bits, most significant first
proc expression_bits {text widths} {
  set bits {}
  set rest [string trim $text]
  while {$rest ne ""} {
    if {[regexp {^[{},\s]+(.*)$} $rest -> rest]} {
      continue
    } elseif {[regexp {^(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)(.*)$} $rest -> width base value rest]} {
      set value [string map {_ ""} $value]
      switch -nocase $base {
        b { set binary $value }
        h { set binary [join [lmap digit [split $value ""] {
              expr {[string is xdigit $digit] ? [format %04b [expr 0x$digit]] : [string repeat $digit 4]}}] ""] }
        d { set binary [format %b $value] }
        o { set binary [join [lmap digit [split $value ""] {format %03b $digit}] ""] }
      }
      set binary [string range [string repeat 0 $width]$binary end-[expr {$width - 1}] end]
      foreach bit [split $binary ""] {
        lappend bits "constant $bit"
      }
    } elseif {[regexp {^(\\\S+)\s*(?:\[(\d+)(?::(\d+))?\])?(.*)$} $rest -> name msb lsb rest]
              || [regexp {^([A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?(.*)$} $rest -> name msb lsb rest]} {
      if {$msb eq "" && [dict exists $widths $name]} {
        lassign [dict get $widths $name] msb lsb
      }
      if {$msb eq ""} {
        lappend bits $name
      } else {
        if {$lsb eq ""} {
          set lsb $msb
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set index $msb} {$index != $lsb + $step} {incr index $step} {
          lappend bits "$name\[$index\]"
        }
      }
    } else {
      error "cannot read the connection '$text'"
    }
  }
  return $bits
}

# Read the instances, the ports and the aliases of one netlist
proc read_netlist {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {\(\*.*?\*\)} $text "" text
  set widths {}
  set cells {}
  set members {}
  set ports {}
  set aliases {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> kind msb lsb name]} {
      if {$msb ne ""} {
        dict set widths $name [list $msb $lsb]
      }
      if {$kind ne "wire"} {
        lappend ports $name
      }
    } elseif {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      lappend aliases $left $right
    } elseif {[regexp {^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> cell instance body]} {
      dict set cells $instance $cell
      foreach {-> pin connection} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
        set bits [expression_bits $connection $widths]
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          dict lappend members $bit "$instance $pin $index"
        }
      }
    }
  }

  # Ports join their nets by name, and each assign joins two nets into one
  foreach port $ports {
    foreach bit [expression_bits $port $widths] {
      dict lappend members $bit "port $bit"
    }
  }
  set parent {}
  foreach {left right} $aliases {
    foreach a [expression_bits $left $widths] b [expression_bits $right $widths] {
      dict set parent $a $b
    }
  }
  set nets {}
  dict for {bit list} $members {
    while {[dict exists $parent $bit]} {
      set bit [dict get $parent $bit]
    }
    if {[string match "constant *" $bit]} {
      set list [linsert $list 0 $bit]
    }
    dict lappend nets $bit {*}$list
  }
  set signatures {}
  dict for {bit list} $nets {
    dict set signatures [lsort $list] 1
  }
  return [list $cells $signatures]
}

lassign [read_netlist [lindex $argv 0]] gold_cells gold_nets
lassign [read_netlist [lindex $argv 1]] gate_cells gate_nets

# Compare the instances, then the nets
set differences 0
dict for {instance cell} $gold_cells {
  if {![dict exists $gate_cells $instance] || [dict get $gate_cells $instance] ne $cell} {
    if {[incr differences] <= 5} {
      puts "netlist: $instance ($cell) is missing or of another cell in the second netlist"
    }
  }
}
if {[dict size $gold_cells] != [dict size $gate_cells]} {
  incr differences
  puts "netlist: [dict size $gold_cells] instances against [dict size $gate_cells]"
}
dict for {signature -} $gold_nets {
  if {![dict exists $gate_nets $signature]} {
    if {[incr differences] <= 10} {
      puts "netlist: no net in the second netlist joins exactly [lrange $signature 0 3] ..."
    }
  }
}
if {[dict size $gold_nets] != [dict size $gate_nets]} {
  incr differences
  puts "netlist: [dict size $gold_nets] nets against [dict size $gate_nets]"
}
puts "netlist: [dict size $gold_cells] instances and [dict size $gold_nets] nets compared, $differences differences"
exit [expr {$differences > 0}]
