# Port register bounds against the moving mean

source [file join [file dirname [info script]] common.tcl]
lappend auto_path [file join $repo tcl]
package require nsukka_skew

# Build the package state of one block from a register table
# Each row is pin, node, latency at the slow corner, port flag, clock. The
# fast latency is half the slow one.
proc load_block {rows node_table} {
  set sinks [dict create]
  set nodes [dict create]
  set inst_node [dict create]
  set arrivals [dict create slow [dict create] fast [dict create]]
  set ports {}
  set clocks [dict create]
  foreach {id kind gate} $node_table {
    dict set nodes $id [dict create kind $kind sinks {} gate $gate]
    dict set inst_node u_$id $id
  }
  foreach {pin node latency port clock} $rows {
    dict set sinks $pin [dict create kind register inst [file dirname $pin]]
    if {$node ne "R"} { dict set nodes $node sinks [concat [dict get $nodes $node sinks] [list $pin]] }
    dict set arrivals slow $pin [list $clock $latency]
    dict set arrivals fast $pin [list $clock [expr {$latency / 2.0}]]
    if {$port} { lappend ports $pin }
    dict set clocks $clock 1
  }
  set periods [lmap clock [dict keys $clocks] { list $clock 10.0 }]
  set sessions [dict create]
  foreach corner {slow fast} {
    dict set sessions func,$corner [dict create clocks $periods arrivals [dict get $arrivals $corner] \
      port_registers $ports]
  }
  set nsukka_skew::setup [dict create port_skew_max {} derate 0.05 modes {func {}}]
  set nsukka_skew::limits [dict create macros 1]
  set nsukka_skew::trials [dict create]
  set nsukka_skew::sinks $sinks
  set nsukka_skew::nodes $nodes
  set nsukka_skew::inst_node $inst_node
  return [dict create rows $rows sessions $sessions]
}

# Worst distance of each port register from its clock's mean over every
# corner of the bounds, found by trying them all. Its registers shift by
# their node's shift and by the shift of the gate above it.
proc worst_offsets {block bounds} {
  set rows [dict get $block rows]
  set ids [dict keys $bounds]
  set worst [dict create]
  foreach corner {slow fast} {
    for {set vertex 0} {$vertex < (1 << [llength $ids])} {incr vertex} {
      set shift [dict create R 0.0]
      foreach id $ids bit [lsearch -all $ids *] {
        lassign [dict get $bounds $id] low high - ratio
        set slow [expr {($vertex >> $bit) & 1 ? $high : $low}]
        dict set shift $id [expr {$corner eq "fast" ? $ratio * $slow : $slow}]
      }
      set latency [dict create]
      set sums [dict create]
      foreach {pin node base port clock} $rows {
        set value [expr {$corner eq "fast" ? $base / 2.0 : $base}]
        set value [expr {$value + [dict get $shift $node]}]
        if {$node ne "R"} {
          set gate [dict get $nsukka_skew::nodes $node gate]
          if {$gate ne ""} { set value [expr {$value + [dict get $shift [dict get $nsukka_skew::inst_node $gate]]}] }
        }
        dict set latency $pin $value
        dict lappend sums $clock $value
      }
      foreach {pin node base port clock} $rows {
        if {!$port} continue
        set values [dict get $sums $clock]
        set offset [expr {[dict get $latency $pin] - [tcl::mathop::+ {*}$values] / [llength $values]}]
        if {![dict exists $worst $pin] || abs($offset) > abs([dict get $worst $pin])} { dict set worst $pin $offset }
      }
    }
  }
  return $worst
}

set limit [expr {0.5 / 1.05}]

# Build a slice whose port registers hang on a gate of small shifts
# GA and its group KA hold a third of the clock's registers and may shift
# by 1.0 ns, which alone moves the mean by more than the port registers'
# distance to the limit.
set node_table {GP gate {} GA gate {} KA group u_GA KB group {} KC group {}}
set rows {}
foreach index {0 1} { lappend rows p$index/CLK GP 1.90 1 clk }
foreach index {0 1 2 3} { lappend rows a$index/CLK GA 2.00 0 clk }
foreach index {0 1} { lappend rows b$index/CLK KA 2.05 0 clk }
foreach index {0 1 2 3} { lappend rows c$index/CLK KB 2.00 0 clk }
foreach index {0 1 2 3 4} { lappend rows r$index/CLK R 2.02 0 clk }
lappend rows r5/CLK R 2.05 1 clk
foreach index {0 1 2} { lappend rows d$index/CLK KC 3.00 0 bus }
set block [load_block $rows $node_table]
set menu [dict create GP {-0.3 0.3 0.40 0.45} GA {-0.1 1.0 0.40 0.45} KA {0.0 0.5 0.40 0.45} \
  KB {-0.2 0.8 0.40 0.50} KC {-0.3 0.9 0.40 0.45}]
set before [worst_offsets $block $menu]
puts "port_mean: worst offsets from the menu alone: $before"
check menu_breaks_limit [expr {abs([dict get $before p0/CLK]) > $limit}] \
  "the case needs a menu that moves the mean too far: [dict get $before p0/CLK]"

# Narrow the bounds and try every corner of them
set bounds [nsukka_skew::port_bounds $menu [dict get $block sessions]]
puts "port_mean: bounds $bounds"
set after [worst_offsets $block $bounds]
puts "port_mean: worst offsets within the bounds: $after"
set beyond {}
dict for {pin offset} $after {
  if {abs($offset) > $limit + 1e-6} { lappend beyond "$pin [format %.4f $offset]" }
}
check port_registers_within_limit [expr {[dict size $after] == 3 && [llength $beyond] == 0}] \
  "beyond [format %.4f $limit] ns: $beyond"

# Share the room that the limit leaves
# The mean of clk may rise by half of the limit less p0's distance below it,
# which the nodes' upper bounds must use in full.
set counts {GP 2 GA 6 KA 2 KB 4}
set rise 0.0
dict for {id count} $counts {
  set rise [expr {$rise + $count * [lindex [dict get $bounds $id] 1] / 18.0}]
}
set latencies {}
foreach {pin node latency port clock} $rows {
  if {$clock eq "clk"} { lappend latencies $latency }
}
set room [expr {($limit + 1.90 - [tcl::mathop::+ {*}$latencies] / [llength $latencies]) / 2.0}]
check mean_room_used [expr {abs($rise - $room) < 1e-4 && [lindex [dict get $bounds KB] 1] > 0.0}] \
  "upper bounds move the mean by [format %.4f $rise] ns against a room of [format %.4f $room] ns"
check lower_bounds_kept [expr {[lindex [dict get $bounds GA] 0] == -0.1 && [lindex [dict get $bounds KB] 0] == -0.2}] \
  "lower bounds [lindex [dict get $bounds GA] 0] and [lindex [dict get $bounds KB] 0]"
check other_clock_untouched [expr {[dict get $bounds KC] eq [dict get $menu KC]}] "KC [dict get $bounds KC]"

# Let a register beyond the limit see the mean move only towards it
set at [lsearch -exact $rows r5/CLK]
set rows [lreplace $rows $at+2 $at+2 2.70]
set block [load_block $rows $node_table]
set before [worst_offsets $block [dict map {id range} $menu { list 0.0 0.0 1.0 1.0 }]]
set bounds [nsukka_skew::port_bounds $menu [dict get $block sessions]]
set after [worst_offsets $block $bounds]
puts "port_mean: r5 lies [format %.4f [dict get $before r5/CLK]] ns from the mean, bounds $bounds, worst $after"
set worse {}
dict for {pin offset} $after {
  set allowed [expr {max($limit, abs([dict get $before $pin]))}]
  if {abs($offset) > $allowed + 1e-6} { lappend worse "$pin [format %.4f $offset]" }
}
check beyond_moves_towards_mean [expr {[dict get $before r5/CLK] > $limit && [llength $worse] == 0}] \
  "further out: $worse"
