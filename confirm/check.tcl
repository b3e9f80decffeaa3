# Confirm schedule reasons

set setup_checks {setup gating_setup folded_setup}
set hold_checks {hold gating_hold folded_hold}
set reason_kinds {cycle latency_cap spread_cap dont_touch shortfall unscheduled}

# Menu limits that the engine enforces: clock fanout and typical-corner clock slew
set fanout_max 8
set slew_max 0.150

# Stop on bad input
proc fatal {message} {
  puts stderr "confirm: error: $message"
  exit 2
}

# Check a number
proc is_number {value} {
  return [string is double -strict $value]
}

# Parse one exchange file
# The layouts are given for each version that the reader accepts.
proc read_table {path name versions} {
  if {![file readable $path]} {
    fatal "cannot read $path"
  }
  set stream [open $path r]
  fconfigure $stream -encoding utf-8
  set records {}
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trimright $line "\r"]
    if {$number == 1} {
      set fields [split $line "\t"]
      if {[llength $fields] != 3 || [lindex $fields 0] ne "format" || [lindex $fields 1] ne $name
          || ![dict exists $versions [lindex $fields 2]]} {
        fatal "$path:1: expected header 'format $name [join [dict keys $versions] " or "]'"
      }
      set layouts [dict get $versions [lindex $fields 2]]
      continue
    }
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    set type [lindex $fields 0]
    if {![dict exists $layouts $type]} {
      fatal "$path:$number: unknown record type '$type'"
    }
    set layout [dict get $layouts $type]
    if {[llength $fields] != [llength $layout] + 1} {
      fatal "$path:$number: $type has [expr {[llength $fields] - 1}] fields, expected [llength $layout]"
    }
    set record [dict create type $type line $number]
    foreach spec $layout value [lrange $fields 1 end] {
      lassign [split $spec :] field form
      switch -- $form {
        number {
          if {![is_number $value]} {
            fatal "$path:$number: $field '$value' is not a number"
          }
        }
        ratio {
          foreach part [split $value ,] {
            if {$value ne "" && ![is_number $part]} {
              fatal "$path:$number: $field '$value' is not one or two numbers"
            }
          }
          if {[llength [split $value ,]] > 2} {
            fatal "$path:$number: $field '$value' is not one or two numbers"
          }
        }
        flag {
          if {$value ni {0 1}} {
            fatal "$path:$number: $field '$value' is not 0 or 1"
          }
        }
        text {
        }
        default {
          if {$value eq ""} {
            fatal "$path:$number: $field is empty"
          }
        }
      }
      dict set record $field $value
    }
    lappend records $record
  }
  close $stream
  if {$number == 0} {
    fatal "$path is empty"
  }
  return $records
}

# Read the graph
proc read_graph {path} {
  global setup_checks hold_checks
  set layouts {
    param {name value}
    node {id kind name lat_slow:number lat_fast:number lo:number hi:number
          ratio_lo:number ratio_hi:number dont_touch:flag signature:text}
    term {id check mode pin launch_node launch_point capture_node capture_point
          slack:number room:number}
    port {name}
  }
  set versions [dict create 1 $layouts 2 [dict merge $layouts {leaf {net free:number}}]]
  set graph [dict create params {} nodes {} terms {} ports {} leaves {}]
  foreach record [read_table $path nsukka-skew-graph $versions] {
    set where "$path:[dict get $record line]"
    switch -- [dict get $record type] {
      param {
        dict set graph params [dict get $record name] [dict get $record value]
      }
      node {
        set id [dict get $record id]
        if {[dict exists $graph nodes $id]} {
          fatal "$where: node $id defined twice"
        }
        if {[dict get $record kind] ni {sram gate group ref}} {
          fatal "$where: unknown node kind '[dict get $record kind]'"
        }
        if {([dict get $record kind] eq "ref") != ($id eq "R")} {
          fatal "$where: the reference node must be R with kind ref"
        }
        dict set graph nodes $id $record
      }
      leaf {
        if {[dict exists $graph leaves [dict get $record net]]} {
          fatal "$where: leaf [dict get $record net] given twice"
        }
        dict set graph leaves [dict get $record net] [dict get $record free]
      }
      port {
        if {[dict exists $graph ports [dict get $record name]]} {
          fatal "$where: port [dict get $record name] named twice"
        }
        dict set graph ports [dict get $record name] 1
      }
      term {
        set id [dict get $record id]
        if {[dict exists $graph terms $id]} {
          fatal "$where: term $id defined twice"
        }
        if {[dict get $record check] ni [concat $setup_checks $hold_checks]} {
          fatal "$where: unknown check '[dict get $record check]'"
        }
        dict set graph terms $id $record
      }
    }
  }
  if {![dict exists $graph nodes R]} {
    fatal "$path: no reference node R"
  }
  dict for {id term} [dict get $graph terms] {
    foreach side {launch_node capture_node} {
      if {![dict exists $graph nodes [dict get $term $side]]} {
        fatal "$path:[dict get $term line]: term $id names unknown node [dict get $term $side]"
      }
    }
  }
  foreach name {setup_capture_derate setup_launch_derate hold_launch_derate hold_capture_derate} {
    if {![dict exists $graph params $name] || ![is_number [dict get $graph params $name]]} {
      fatal "$path: parameter $name missing or not a number"
    }
  }
  return $graph
}

# Read the schedule
proc read_schedule {path} {
  global reason_kinds
  set layouts {
    summary {key value:text}
    target {node x_slow:number y_fast_lo:number y_fast_hi:number}
    choice {node option shift_slow:number shift_fast:number command:text}
    pin {mode pin check slack_before:number slack_after:number}
    reason {mode pin kind certificate:text}
    certificate {id kind sum:number detail:text}
    member {certificate term multiplier:number slack:number ratio:ratio}
    promote {point}
  }
  set schedule [dict create summary {} choices {} pins {} reasons {} certificates {} members {} promotes {}]
  foreach record [read_table $path nsukka-skew-schedule [dict create 1 $layouts]] {
    set where "$path:[dict get $record line]"
    switch -- [dict get $record type] {
      summary {
        dict set schedule summary [dict get $record key] [dict get $record value]
      }
      choice {
        if {[dict exists $schedule choices [dict get $record node]]} {
          fatal "$where: node [dict get $record node] has two choices"
        }
        dict set schedule choices [dict get $record node] [dict get $record option]
      }
      pin {
        dict lappend schedule pins $record
      }
      reason {
        if {[dict get $record kind] ni $reason_kinds} {
          fatal "$where: unknown reason kind '[dict get $record kind]'"
        }
        dict lappend schedule reasons $record
      }
      certificate {
        set id [dict get $record id]
        if {[dict exists $schedule certificates $id]} {
          fatal "$where: certificate $id defined twice"
        }
        if {[dict get $record kind] ni $reason_kinds} {
          fatal "$where: unknown certificate kind '[dict get $record kind]'"
        }
        dict set schedule certificates $id $record
      }
      member {
        if {[dict get $record multiplier] < 0} {
          fatal "$where: negative multiplier"
        }
        dict lappend schedule members $record
      }
      promote {
        dict lappend schedule promotes [dict get $record point]
      }
    }
  }
  foreach member [dict get $schedule members] {
    if {![dict exists $schedule certificates [dict get $member certificate]]} {
      fatal "$path:[dict get $member line]: member of unknown certificate [dict get $member certificate]"
    }
  }
  foreach reason [dict get $schedule reasons] {
    set id [dict get $reason certificate]
    if {$id ni {"" -} && ![dict exists $schedule certificates $id]} {
      fatal "$path:[dict get $reason line]: reason names unknown certificate $id"
    }
  }
  if {![dict exists $schedule summary status]} {
    fatal "$path: no summary status"
  }
  if {[dict get $schedule summary status] ne "ok"} {
    fatal "$path: schedule status is '[dict get $schedule summary status]'"
  }
  return $schedule
}

# List the members of one certificate
proc members_of {schedule certificate} {
  set result {}
  foreach member [dict get $schedule members] {
    if {[dict get $member certificate] eq $certificate} {
      lappend result $member
    }
  }
  return $result
}

# Split a certificate detail into clauses
proc parse_detail {detail} {
  set clauses {}
  foreach text [split $detail ";"] {
    set clause [dict create kind ""]
    foreach token [regexp -all -inline {\S+} $text] {
      if {[regexp {^([a-z_]+)=(.*)$} $token -> key value]} {
        dict set clause $key $value
      } elseif {[dict get $clause kind] eq "" && [llength [dict keys $clause]] == 1} {
        dict set clause kind $token
      }
    }
    lappend clauses $clause
  }
  return $clauses
}

# Read the menu's options and their disturbances
proc read_menu {path} {
  set layouts {
    option {id node edit shift_slow:number shift_fast:number fanout:number slew_typ:number area:number command:text}
    disturb {option node shift_slow:number shift_fast:number}
  }
  set versions [dict create 1 $layouts 2 [dict merge $layouts {
    option {id node edit shift_slow:number shift_fast:number fanout:number slew_typ:number area:number command:text
            leaf_net loads:number}
  }]]
  set options [dict create]
  set disturbs [dict create]
  foreach record [read_table $path nsukka-skew-menu $versions] {
    if {[dict get $record type] eq "option"} {
      dict set options [dict get $record id] $record
    } else {
      dict set disturbs [dict get $record option] [dict get $record node] $record
    }
  }
  return [list $options $disturbs]
}

# Pick the corner of a check
proc corner_of {check} {
  global setup_checks
  if {$check in $setup_checks} {
    return slow
  }
  return fast
}

# Pick the path delay of a check
proc delay_of {check} {
  global setup_checks
  if {$check in $setup_checks} {
    return max
  }
  return min
}

# List a node's instances
proc instance_points {graph node} {
  global instance_cache
  if {[info exists instance_cache($node)]} {
    return $instance_cache($node)
  }
  set points {}
  dict for {id term} [dict get $graph terms] {
    foreach side {launch capture} {
      set point [dict get $term ${side}_point]
      if {[dict get $term ${side}_node] eq $node && $point ni {* ""} && $point ni $points} {
        lappend points $point
      }
    }
  }
  set instance_cache($node) $points
  return $points
}

# Write a name as the timer prints it
# The database escapes the brackets of flattened names (a\[0\]), and the netlist reader drops the escapes.
proc plain_name {name} {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

# Name the node of a point
proc node_of_point {point} {
  global points
  set point [plain_name $point]
  if {[dict exists $points $point]} {
    return [dict get $points $point]
  }
  return R
}

# Map scheduled points to nodes
proc scheduled_points {graph} {
  set points [dict create]
  dict for {id term} [dict get $graph terms] {
    foreach side {launch capture} {
      if {[dict get $term ${side}_node] ne "R"} {
        dict set points [plain_name [dict get $term ${side}_point]] [dict get $term ${side}_node]
      }
    }
  }
  return $points
}

# Give a node's latest clock arrival
proc node_latency {mode corner node} {
  global latencies graph
  set points [instance_points $graph $node]
  if {[llength $points] == 0} {
    error "node $node has no instance in any term"
  }
  set latest ""
  foreach point $points {
    if {![dict exists $latencies $mode $corner $node $point]} {
      error "latency of $node at $point was not measured in $mode $corner"
    }
    lassign [dict get $latencies $mode $corner $node $point] pin value
    if {$pin eq "none"} {
      error "no clock latency at $point ($value)"
    }
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  return $latest
}

# Give a node's latest clock arrival over every mode, as the graph takes its latencies
proc block_latency {corner node} {
  global modes
  set latest ""
  foreach mode $modes {
    set value [node_latency $mode $corner $node]
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  return $latest
}

# Give a path's own slack
proc own_slack {key} {
  global paths terms hold_checks hold_guard
  if {![dict exists $paths $key]} {
    error "path for $key was not timed"
  }
  set result [dict get $paths $key]
  if {[lindex $result 0] eq "none"} {
    error "$key: [lindex $result 1]"
  }
  set slack [lindex $result 0]
  if {$hold_guard > 0 && [regexp {^term:(.+)$} $key -> term_id] && [dict exists $terms $term_id]
      && [dict get $terms $term_id check] in $hold_checks && $slack > 0} {
    set slack [expr {max(0.0, $slack - $hold_guard)}]
  }
  return $slack
}

# List a term's shift coefficients
proc coefficients {term ratios} {
  global params setup_checks
  if {[dict get $term check] in $setup_checks} {
    return [list [dict get $term capture_node] [dict get $params setup_capture_derate] \
                 [dict get $term launch_node] [expr {-[dict get $params setup_launch_derate]}]]
  }
  lassign $ratios launch_ratio capture_ratio
  return [list [dict get $term launch_node] [expr {[dict get $params hold_launch_derate] * $launch_ratio}] \
               [dict get $term capture_node] [expr {-[dict get $params hold_capture_derate] * $capture_ratio}]]
}

# Give a member's launch and capture ratios
# A fixed node (R or dont-touch) takes no ratio and stays at 1, as its shift is zero.
proc member_ratios {term ratio problems_name} {
  global nodes setup_checks
  upvar $problems_name problems
  if {[dict get $term check] in $setup_checks} {
    if {$ratio ne ""} {
      lappend problems "setup term [dict get $term id] carries a ratio"
    }
    return {1.0 1.0}
  }
  set free {}
  foreach side {launch_node capture_node} {
    set node [dict get $term $side]
    if {$node ne "R" && ![dict get $nodes $node dont_touch]} {
      lappend free $side
    }
  }
  set values [split $ratio ,]
  if {[llength $free] == 0} {
    return {1.0 1.0}
  }
  if {$ratio eq ""} {
    lappend problems "hold term [dict get $term id] has no ratio"
    return {1.0 1.0}
  }
  if {[llength $values] == 2 && [llength $free] == 1} {
    lappend problems "hold term [dict get $term id] has two ratios for one scheduled node"
  }
  set result [dict create launch_node 1.0 capture_node 1.0]
  foreach side $free value [lrange [concat $values $values] 0 [expr {[llength $free] - 1}]] {
    set node [dict get $term $side]
    if {$value < [dict get $nodes $node ratio_lo] - 1e-4 || $value > [dict get $nodes $node ratio_hi] + 1e-4} {
      lappend problems "ratio $value of [dict get $term id] lies outside node $node's range"
    }
    dict set result $side $value
  }
  return [list [dict get $result launch_node] [dict get $result capture_node]]
}

# Name the point of R at one end of a member, every port as one point.
# The timer decides what is a port, and the graph's port records must agree.
proc r_point {term_id term side problems_name} {
  global paths graph_ports
  upvar $problems_name problems
  set point [dict get $term ${side}_point]
  if {$point eq "*"} {
    return $point
  }
  set port [lindex [dict get $paths term:$term_id] [expr {$side eq "launch" ? 6 : 7}]]
  set named [dict exists $graph_ports $point]
  if {$port ni {0 1}} {
    lappend problems "the timer does not say whether $point is a port"
  } elseif {$port != $named} {
    lappend problems "the graph [expr {$named ? "names" : "does not name"}] $point a port, and the timer disagrees"
  }
  return [expr {$port eq "1" ? "<ports>" : $point}]
}

# Judge a cycle, cap or dont-touch certificate
proc judge_certificate {certificate reason} {
  global schedule terms nodes params tolerance shift_tolerance setup_checks
  set kind [dict get $certificate kind]
  set members [members_of $schedule [dict get $certificate id]]
  set problems {}
  set notes {}
  set rows {}
  set total ""

  # Read the bounds that stand in for paths
  set caps {}
  set spread ""
  set fixed {}
  foreach clause [parse_detail [dict get $certificate detail]] {
    switch -- [dict get $clause kind] {
      latency_cap {
        foreach key {node limit multiplier} {
          if {![dict exists $clause $key] || ($key ne "node" && ![is_number [dict get $clause $key]])} {
            return [list could-not-check "" "latency_cap clause lacks a $key" {}]
          }
        }
        lappend caps $clause
      }
      spread_cap {
        foreach key {limit multiplier latest earliest} {
          if {![dict exists $clause $key]} {
            return [list could-not-check "" "spread_cap clause lacks $key" {}]
          }
        }
        set spread [dict create limit [dict get $clause limit] multiplier [dict get $clause multiplier] \
                      latest {} earliest {}]
        foreach side {latest earliest} {
          foreach item [split [dict get $clause $side] ,] {
            lassign [split $item :] node weight
            if {![is_number $weight]} {
              return [list could-not-check "" "spread_cap $side entry '$item' has no weight" {}]
            }
            dict lappend spread $side $node $weight
          }
        }
        if {![is_number [dict get $spread limit]] || ![is_number [dict get $spread multiplier]]} {
          return [list could-not-check "" "spread_cap limit or multiplier is not a number" {}]
        }
      }
      dont_touch {
        if {![dict exists $clause node]} {
          return [list could-not-check "" "dont_touch clause lacks a node" {}]
        }
        lappend fixed [dict get $clause node]
      }
    }
    if {[dict exists $clause total]} {
      if {![is_number [dict get $clause total]]} {
        return [list could-not-check "" "detail total is not a number" {}]
      }
      set total [dict get $clause total]
    }
  }
  set named [concat $fixed]
  foreach clause $caps {
    lappend named [dict get $clause node]
  }
  if {$spread ne ""} {
    foreach {node weight} [concat [dict get $spread latest] [dict get $spread earliest]] {
      lappend named $node
    }
  }
  foreach node $named {
    if {![dict exists $nodes $node] || $node eq "R"} {
      return [list could-not-check "" "detail names $node, which is not a scheduled node" {}]
    }
  }
  set expected [expr {[llength $caps] > 0 ? "latency_cap" : $spread ne "" ? "spread_cap" :
                      [llength $fixed] > 0 ? "dont_touch" : "cycle"}]
  if {$expected ne $kind} {
    lappend problems "a $kind certificate whose detail describes a $expected"
  }
  if {[llength $members] == 0} {
    return [list could-not-check "" "certificate has no members" {}]
  }

  # Sum members and their shifts
  set residual [dict create]
  set reported 0.0
  set own 0.0
  set positive_points {}
  set negative_points {}
  set reason_is_member 0
  set largest 1.0
  foreach member $members {
    set term_id [dict get $member term]
    if {![dict exists $terms $term_id]} {
      return [list could-not-check "" "unknown term $term_id" $rows]
    }
    set term [dict get $terms $term_id]
    if {[catch {own_slack term:$term_id} slack]} {
      return [list could-not-check "" $slack $rows]
    }
    set multiplier [dict get $member multiplier]
    lappend rows [list $term_id [dict get $term check] [dict get $term mode] [dict get $term launch_point] \
                    [dict get $term pin] $multiplier [dict get $member ratio] [dict get $member slack] $slack]
    if {$multiplier > $largest} {
      set largest $multiplier
    }
    if {abs([dict get $member slack] - [dict get $term slack]) > 1e-4} {
      lappend problems "member $term_id slack [dict get $member slack] differs from the graph's [dict get $term slack]"
    }
    if {[dict get $term pin] eq [dict get $reason pin] && [dict get $term mode] eq [dict get $reason mode]} {
      set reason_is_member 1
    }
    set ratios [member_ratios $term [dict get $member ratio] problems]
    set reported [expr {$reported + $multiplier * [dict get $member slack]}]
    set own [expr {$own + $multiplier * $slack}]
    if {$multiplier > 0} {
      foreach {node factor} [coefficients $term $ratios] {
        set previous [expr {[dict exists $residual $node] ? [dict get $residual $node] : 0.0}]
        dict set residual $node [expr {$previous + $multiplier * $factor}]
      }
      set setup_kind [expr {[dict get $term check] in $setup_checks}]
      foreach {list side} [list positive_points [expr {$setup_kind ? "capture" : "launch"}] \
                                negative_points [expr {$setup_kind ? "launch" : "capture"}]] {
        if {[dict get $term ${side}_node] eq "R"} {
          lappend $list [r_point $term_id $term $side problems]
        }
      }
    }
  }
  if {!$reason_is_member} {
    lappend problems "the reason's pin is not a member"
  }

  # Take the caps' shifts off the residuals
  foreach clause $caps {
    set node [dict get $clause node]
    set previous [expr {[dict exists $residual $node] ? [dict get $residual $node] : 0.0}]
    dict set residual $node [expr {$previous - [dict get $clause multiplier]}]
  }
  if {$spread ne ""} {
    set top [expr {-[dict get $spread multiplier]}]
    set bottom [dict get $spread multiplier]
    foreach {side sign} {latest -1.0 earliest 1.0} {
      foreach {node weight} [dict get $spread $side] {
        set previous [expr {[dict exists $residual $node] ? [dict get $residual $node] : 0.0}]
        dict set residual $node [expr {$previous + $sign * $weight}]
        if {$side eq "latest"} {
          set top [expr {$top + $weight}]
        } else {
          set bottom [expr {$bottom - $weight}]
        }
      }
    }
    dict set residual "spread top" $top
    dict set residual "spread bottom" $bottom
  }

  # Check that shifts cancel at every node that can move
  set cancel_tolerance [expr {1e-3 * $largest}]
  dict for {node value} $residual {
    set movable [expr {![dict exists $nodes $node] || ($node ne "R" && ![dict get $nodes $node dont_touch])}]
    if {$movable && abs($value) > $cancel_tolerance} {
      lappend problems [format "shifts do not cancel at %s (residual %.4f)" $node $value]
    }
    if {!$movable && $node ne "R" && abs($value) > $cancel_tolerance && $node ni $fixed} {
      lappend fixed $node
    }
  }

  # Check the same-point rule at R
  # A chain that touches R on one side only is anchored there and must be closed by a bound.
  if {"*" in [concat $positive_points $negative_points]} {
    lappend problems "passes R at an unnamed point"
  }
  set entering [lsort -unique $positive_points]
  set leaving [lsort -unique $negative_points]
  set bounded [expr {[llength $caps] > 0 || $spread ne "" || [llength $fixed] > 0}]
  if {(!$bounded || ([llength $entering] > 0 && [llength $leaving] > 0)) && $entering ne $leaving} {
    lappend problems "enters and leaves R at different points ([join $entering ,] against [join $leaving ,])"
  }

  # Add the caps with the graph's latencies and with the timer's
  if {[llength $caps] > 0 || $spread ne ""} {
    set bound_graph 0.0
    foreach clause $caps {
      if {![dict exists $params latency_max] || abs([dict get $params latency_max] - [dict get $clause limit]) > 1e-4} {
        lappend problems "latency limit [dict get $clause limit] is not the graph's latency_max"
      }
      set bound_graph [expr {$bound_graph + [dict get $clause multiplier] *
                             ([dict get $clause limit] - [dict get $nodes [dict get $clause node] lat_slow])}]
    }
    if {$spread ne ""} {
      if {![dict exists $params spread_max] || abs([dict get $params spread_max] - [dict get $spread limit]) > 1e-4} {
        lappend problems "spread limit [dict get $spread limit] is not the graph's spread_max"
      }
      set bound_graph [expr {$bound_graph + [dict get $spread multiplier] * [dict get $spread limit]}]
      foreach {side sign} {latest -1.0 earliest 1.0} {
        foreach {node weight} [dict get $spread $side] {
          set bound_graph [expr {$bound_graph + $sign * $weight * [dict get $nodes $node lat_slow]}]
        }
      }
    }
    if {[catch {
      set bound_own 0.0
      foreach clause $caps {
        set bound_own [expr {$bound_own + [dict get $clause multiplier] *
                             ([dict get $clause limit] - [block_latency slow [dict get $clause node]])}]
      }
      if {$spread ne ""} {
        set bound_own [expr {$bound_own + [dict get $spread multiplier] * [dict get $spread limit]}]
        foreach {side sign} {latest -1.0 earliest 1.0} {
          foreach {node weight} [dict get $spread $side] {
            set bound_own [expr {$bound_own + $sign * $weight * [block_latency slow $node]}]
          }
        }
      }
    } message]} {
      return [list could-not-check "" $message $rows]
    }
    set reported_total [expr {$reported + $bound_graph}]
    set own_total [expr {$own + $bound_own}]
    lappend notes [format "member sum %.4f (printed %.4f), caps add %.4f (graph %.4f)" \
                     $own [dict get $certificate sum] $bound_own $bound_graph]
  }

  # Check that dont-touch nodes are fixed and did not move
  foreach node $fixed {
    if {![dict get $nodes $node dont_touch] || [dict get $nodes $node lo] != 0 || [dict get $nodes $node hi] != 0} {
      lappend problems "node $node is not dont-touch with a zero bound in the graph"
    }
    foreach {corner field} {slow lat_slow fast lat_fast} {
      if {[catch {block_latency $corner $node} latency]} {
        return [list could-not-check "" $latency $rows]
      }
      set moved [expr {$latency - [dict get $nodes $node $field]}]
      if {abs($moved) > $shift_tolerance} {
        lappend problems [format "dont-touch node %s moved by %.4f ns at the %s corner" $node $moved $corner]
      }
    }
  }

  # Compare sums
  # SUM is the members' weighted slack, and a cap certificate also prints its total with the caps.
  set margin [expr {$tolerance + 1e-4 * [llength $members] * $largest}]
  if {abs($reported - [dict get $certificate sum]) > $margin} {
    lappend problems [format "printed sum %.4f does not match its members (%.4f)" [dict get $certificate sum] $reported]
  }
  if {$own >= -$tolerance} {
    lappend problems [format "own member sum %.4f is not below -%.4f" $own $tolerance]
  }
  set printed [dict get $certificate sum]
  if {[info exists own_total]} {
    if {$total ne "" && abs($reported_total - $total) > $margin} {
      lappend problems [format "printed total %.4f does not match its members and caps (%.4f)" $total $reported_total]
    }
    if {$own_total >= -$tolerance} {
      lappend problems [format "own total %.4f is not below -%.4f" $own_total $tolerance]
    }
    set own $own_total
    set printed [expr {$total eq "" ? $reported_total : $total}]
  }
  if {[llength $problems] == 0} {
    return [list upheld $own [join $notes "; "] $rows $printed]
  }
  return [list rejected $own [join [concat $notes $problems] "; "] $rows $printed]
}

# List a term's ends with their setup or hold coefficient and the side that hurts it
proc term_ends {term} {
  global params setup_checks
  if {[dict get $term check] in $setup_checks} {
    return [list [dict get $term capture_node] [dict get $params setup_capture_derate] min \
                 [dict get $term launch_node] [expr {-[dict get $params setup_launch_derate]}] max]
  }
  return [list [dict get $term launch_node] [dict get $params hold_launch_derate] min \
               [dict get $term capture_node] [expr {-[dict get $params hold_capture_derate]}] max]
}

# Sum the shifts that a set of chosen options gives one node
# R takes the worse of no shift and each record, because a record of R moves only some of its sinks.
proc chosen_shift {choices node field worse} {
  global menu disturbs
  set total 0.0
  dict for {owner option} $choices {
    if {$owner eq $node} {
      set value [dict get $menu $option $field]
    } elseif {[dict exists $disturbs $option $node]} {
      set value [dict get $disturbs $option $node $field]
      if {$node eq "R"} {
        set value [expr {$worse eq "max" ? max(0.0, $value) : min(0.0, $value)}]
      }
    } else {
      continue
    }
    set total [expr {$total + $value}]
  }
  return $total
}

# Judge a shortfall
# The next option's broken term and every menu and withheld clause are checked, each against the timer.
proc judge_shortfall {certificate reason} {
  global menu
  set problems {}
  set unchecked {}
  set notes {}
  set rows {}
  set withheld 0
  set printed ""

  # Sort the clauses of the detail
  set next ""
  set limits {}
  foreach clause [parse_detail [dict get $certificate detail]] {
    switch -- [dict get $clause kind] {
      menu - withheld { lappend limits $clause }
      default {
        if {[dict exists $clause next]} {
          set next $clause
        }
      }
    }
  }
  if {[llength $limits] == 0 && ($next eq "" || ![dict exists $next breaks])} {
    return [list could-not-check "" "detail names no broken term and no menu limit, so the timer cannot check it" {}]
  }
  if {[dict size $menu] == 0} {
    return [list could-not-check "" "no menu was given, so the options cannot be checked" {}]
  }

  # Check the next option's broken term
  if {$next ne "" && [dict exists $next breaks]} {
    lassign [judge_next $next $certificate $reason] state value text next_rows
    lappend rows {*}$next_rows
    set printed $value
    switch -- $state {
      could-not-check { lappend unchecked $text }
      rejected { lappend problems $text }
      default { lappend notes $text }
    }
  }

  # Check every menu and withheld clause
  foreach clause $limits {
    lassign [judge_limit $clause $reason] state text limit_rows
    lappend rows {*}$limit_rows
    switch -- $state {
      could-not-check { lappend unchecked $text }
      rejected { lappend problems $text }
      withheld {
        set withheld 1
        lappend notes $text
      }
      default { lappend notes $text }
    }
  }

  set own ""
  foreach row $rows {
    if {$own eq "" || [lindex $row end] < $own} {
      set own [lindex $row end]
    }
  }
  if {[llength $unchecked] > 0} {
    return [list could-not-check $own [join [concat $unchecked $problems] "; "] $rows $printed]
  }
  if {[llength $problems] > 0} {
    return [list rejected $own [join [concat $problems $notes] "; "] $rows $printed]
  }
  return [list [expr {$withheld ? "withheld" : "upheld"}] $own [join $notes "; "] $rows $printed]
}

# Measure a node's realized shift at both corners in one mode
# The shift of an edit below the test-mode mux is the same in every mode, and the graph's latencies are the latest
# over the modes, so the shift is taken from the latest arrival over the modes too.
proc realized_shift {node mode} {
  global nodes
  set slow [expr {[block_latency slow $node] - [dict get $nodes $node lat_slow]}]
  set fast [expr {[block_latency fast $node] - [dict get $nodes $node lat_fast]}]
  return [list $slow $fast]
}

# Give a term's value with node K moved from its measured shift to its shift at another option
# Every other end of the term moves by the change in the chosen options' disturbances, and a term that starts and
# ends in one scheduled node keeps its slack. Returns the value, the term's own slack and whether the move reaches
# the term.
proc moved_value {term_id node option measured} {
  global terms schedule
  set term [dict get $terms $term_id]
  set slack [own_slack term:$term_id]
  set current [dict get $schedule choices]
  set following $current
  if {$option eq "no-edit"} {
    dict unset following $node
  } else {
    dict set following $node $option
  }
  set field [expr {[corner_of [dict get $term check]] eq "slow" ? "shift_slow" : "shift_fast"}]
  lassign $measured measured_slow measured_fast
  set start [expr {$field eq "shift_slow" ? $measured_slow : $measured_fast}]
  set change 0.0
  set reached 0
  if {[dict get $term launch_node] ne [dict get $term capture_node] || [dict get $term launch_node] eq "R"} {
    foreach {end coefficient worse} [term_ends $term] {
      if {$end eq $node} {
        set reached 1
        set delta [expr {[chosen_shift $following $end $field $worse] - $start}]
      } else {
        set delta [expr {[chosen_shift $following $end $field $worse] - [chosen_shift $current $end $field $worse]}]
        if {$delta != 0.0} {
          set reached 1
        }
      }
      set change [expr {$change + $coefficient * $delta}]
    }
  }
  return [list [expr {$slack + $change}] $slack $reached]
}

# Give a term's value after the schedule's choices as the graph and menu predict it
proc predicted_value {term_id} {
  global terms schedule
  set term [dict get $terms $term_id]
  set field [expr {[corner_of [dict get $term check]] eq "slow" ? "shift_slow" : "shift_fast"}]
  set value [dict get $term slack]
  if {[dict get $term launch_node] ne [dict get $term capture_node] || [dict get $term launch_node] eq "R"} {
    foreach {end coefficient worse} [term_ends $term] {
      set value [expr {$value + $coefficient * [chosen_shift [dict get $schedule choices] $end $field $worse]}]
    }
  }
  return $value
}

# Check a term of the detail and time it
proc known_term {term_id} {
  global terms
  if {![dict exists $terms $term_id]} {
    error "unknown term $term_id"
  }
  own_slack term:$term_id
  return [dict get $terms $term_id]
}

# Judge the next option's claim: it takes term T below its limit
# The limit is the strict floor of the reasons, min(0, value after the schedule), which the graph and menu give.
# The timer must show T below the same rule on its own figures.
proc judge_next {clause certificate reason} {
  global nodes menu terms tolerance shift_tolerance
  foreach key {node realized next breaks} {
    if {![dict exists $clause $key]} {
      return [list could-not-check "" "next clause names no $key" {}]
    }
  }
  if {![regexp {\((-?[0-9.]+) below limit (-?[0-9.]+)\)} [dict get $certificate detail] -> value limit]} {
    return [list could-not-check "" "detail gives no value and limit of the broken term" {}]
  }
  set node [dict get $clause node]
  set term_id [dict get $clause breaks]
  set next [dict get $clause next]
  if {![dict exists $nodes $node] || $node eq "R"} {
    return [list could-not-check $value "detail names $node, which is not a scheduled node" {}]
  }
  if {$next ne "no-edit" && ![dict exists $menu $next]} {
    return [list could-not-check $value "option $next is not in the menu" {}]
  }
  if {[catch {known_term $term_id} term]} {
    return [list could-not-check $value $term {}]
  }
  set problems {}
  if {$next ne "no-edit" && [dict get $menu $next node] ne $node} {
    lappend problems "option $next belongs to node [dict get $menu $next node]"
  }
  if {![pin_involves $reason $node]} {
    lappend problems "no term of the reason's pin involves node $node"
  }

  # Check the printed limit against the rule
  set rule [expr {min(0.0, [predicted_value $term_id])}]
  if {abs($rule - $limit) > 2e-4} {
    lappend problems [format "limit %.4f of %s is not min(0, %.4f), its value after the schedule" \
                        $limit $term_id [predicted_value $term_id]]
  }

  # Move the node to the next option in the timer's figures
  if {[catch {realized_shift $node [dict get $term mode]} measured]} {
    return [list could-not-check $value $measured {}]
  }
  if {abs([lindex $measured 0] - [dict get $clause realized]) > $shift_tolerance} {
    lappend problems [format "realized shift of %s is %.4f, the report says %.4f" \
                        $node [lindex $measured 0] [dict get $clause realized]]
  }
  lassign [moved_value $term_id $node $next $measured] after slack reached
  set rows [list [list $term_id [dict get $term check] [dict get $term mode] [dict get $term launch_point] \
                    [dict get $term pin] - - $value $after]]
  if {!$reached} {
    lappend problems "neither node $node nor the disturbances of $next reach term $term_id"
  }
  set own_limit [expr {min(0.0, $slack)}]
  if {$after >= $own_limit - $tolerance} {
    lappend problems [format "the next option keeps %s at %.4f, above its limit %.4f" $term_id $after $own_limit]
  }
  set note [format "next %s takes %s to %.4f against %.4f" $next $term_id $after $own_limit]
  if {[llength $problems] > 0} {
    return [list rejected $value [join [concat $problems [list $note]] "; "] $rows]
  }
  return [list upheld $value $note $rows]
}

# Tell whether a term of the reason's pin and mode involves a node
proc pin_involves {reason node} {
  global terms
  foreach term [dict values $terms] {
    if {[dict get $term pin] eq [dict get $reason pin] && [dict get $term mode] eq [dict get $reason mode]
        && $node in [list [dict get $term launch_node] [dict get $term capture_node]]} {
      return 1
    }
  }
  return 0
}

# Tell why an option is not one the engine may choose, or nothing
proc option_dropped {option} {
  global menu nodes fanout_max slew_max
  set record [dict get $menu $option]
  set node [dict get $nodes [dict get $record node]]
  set reasons {}
  if {[dict get $record fanout] > $fanout_max} {
    lappend reasons fanout
  }
  if {[dict get $record slew_typ] > $slew_max + 1e-9} {
    lappend reasons slew
  }
  set shift [dict get $record shift_slow]
  if {$shift < [dict get $node lo] - 1e-4 || $shift > [dict get $node hi] + 1e-4} {
    lappend reasons bound
  }
  return $reasons
}

# Judge a menu or withheld clause
# A menu clause lists every option of node K but the chosen one, each with the limit that stops it. A withheld
# clause names an option that clears the pin's term, which the step did not apply.
proc judge_limit {clause reason} {
  global nodes menu disturbs schedule terms tolerance loads fanout_max
  set kind [dict get $clause kind]
  foreach key [expr {$kind eq "menu" ? {node term options} : {node term option}}] {
    if {![dict exists $clause $key]} {
      return [list could-not-check "$kind clause names no $key" {}]
    }
  }
  set node [dict get $clause node]
  set term_id [dict get $clause term]
  if {![dict exists $nodes $node] || $node eq "R"} {
    return [list could-not-check "$kind clause names $node, which is not a scheduled node" {}]
  }
  if {[catch {known_term $term_id} term]} {
    return [list could-not-check $term {}]
  }
  set problems {}
  if {[dict get $term pin] ne [dict get $reason pin] || [dict get $term mode] ne [dict get $reason mode]} {
    lappend problems "term $term_id does not end at the reason's pin"
  }
  if {$node ni [list [dict get $term launch_node] [dict get $term capture_node]]} {
    lappend problems "term $term_id does not involve node $node"
  }
  if {[catch {realized_shift $node [dict get $term mode]} measured]} {
    return [list could-not-check $measured {}]
  }
  set own [own_slack term:$term_id]
  set rows [list [list $term_id [dict get $term check] [dict get $term mode] [dict get $term launch_point] \
                    [dict get $term pin] - - [dict get $term slack] $own]]
  set chosen [expr {[dict exists $schedule choices $node] ? [dict get $schedule choices $node] : ""}]

  # A withheld option must be one the engine may choose, and must clear the term in the timer's figures
  if {$kind eq "withheld"} {
    set option [dict get $clause option]
    if {$option ne "no-edit"} {
      if {![dict exists $menu $option]} {
        return [list could-not-check "option $option is not in the menu" $rows]
      }
      if {[dict get $menu $option node] ne $node} {
        lappend problems "option $option belongs to node [dict get $menu $option node]"
      } elseif {[llength [option_dropped $option]] > 0} {
        lappend problems "option $option is dropped from the menu ([join [option_dropped $option] ,])"
      }
    }
    if {$option eq $chosen || ($option eq "no-edit" && $chosen eq "")} {
      lappend problems "option $option is the one the schedule chose"
    }
    lassign [moved_value $term_id $node $option $measured] after
    if {$after < -2.0 * $tolerance} {
      lappend problems [format "option %s leaves %s at %.4f" $option $term_id $after]
    }
    set note [format "%s at %s would take %s from %.4f to %.4f, and the step applied no such edit" \
                $option $node $term_id $own $after]
    if {[llength $problems] > 0} {
      return [list rejected [join [concat $problems [list $note]] "; "] $rows]
    }
    return [list withheld $note $rows]
  }

  # Every option of the node but the chosen one must be listed, and no-edit when the node has a choice
  set listed [dict create]
  if {[dict get $clause options] ne "none"} {
    foreach entry [split [dict get $clause options] ,] {
      set parts [split $entry :]
      set option [lindex $parts 0]
      if {[dict exists $listed $option]} {
        lappend problems "option $option is listed twice"
      }
      dict set listed $option [lrange $parts 1 end]
    }
  }
  set expected {}
  dict for {option record} $menu {
    if {[dict get $record node] eq $node && $option ne $chosen} {
      lappend expected $option
    }
  }
  if {$chosen ne ""} {
    lappend expected no-edit
  }
  foreach option $expected {
    if {![dict exists $listed $option]} {
      lappend problems "option $option of $node is not listed"
    }
  }

  # Check the limit that stops each option
  set stopped 0
  dict for {option stop} $listed {
    if {$option ni $expected} {
      lappend problems "option $option is not an option of $node other than the chosen one"
      continue
    }
    set limit [lindex $stop 0]
    set what [lindex $stop 1]
    if {[catch {
      switch -- $limit {
        short {
          lassign [moved_value $term_id $node $option $measured] after
          if {$after >= $tolerance} {
            lappend problems [format "%s takes %s to %.4f" $option $term_id $after]
          }
        }
        pin {
          set other [known_term $what]
          if {[dict get $other pin] ne [dict get $term pin] || [dict get $other mode] ne [dict get $term mode]} {
            lappend problems "$what is not a term of the reason's pin"
          }
          lassign [moved_value $what $node $option $measured] after
          lappend rows [list $what [dict get $other check] [dict get $other mode] [dict get $other launch_point] \
                          [dict get $other pin] - - [dict get $other slack] $after]
          if {$after >= $tolerance} {
            lappend problems [format "%s takes %s to %.4f" $option $what $after]
          }
        }
        breaks {
          set other [known_term $what]
          lassign [moved_value $what $node $option $measured] after slack reached
          lappend rows [list $what [dict get $other check] [dict get $other mode] [dict get $other launch_point] \
                          [dict get $other pin] - - [dict get $other slack] $after]
          if {!$reached || $after >= min(0.0, $slack) - $tolerance} {
            lappend problems [format "%s keeps %s at %.4f, above its limit %.4f" $option $what $after [expr {min(0.0, $slack)}]]
          }
        }
        fanout - slew - bound {
          if {$option eq "no-edit" || $limit ni [option_dropped $option]} {
            lappend problems "$option is not dropped for $limit"
          }
        }
        noshift {
          if {$option eq "no-edit" || [dict get $menu $option shift_slow] != 0 || [dict get $menu $option shift_fast] != 0
              || [dict exists $disturbs $option]} {
            lappend problems "$option has a shift"
          }
        }
        dont_touch {
          if {![dict exists $nodes $what] || ![dict get $nodes $what dont_touch] || ![dict exists $disturbs $option $what]
              || ([dict get $disturbs $option $what shift_slow] == 0 && [dict get $disturbs $option $what shift_fast] == 0)} {
            lappend problems "$option does not move dont-touch node $what"
          }
        }
        leaf {
          if {$option eq "no-edit" || ![dict exists $menu $option leaf_net]} {
            error "the menu gives no leaf net for $option"
          }
          if {[dict get $menu $option leaf_net] ne $what || [dict get $menu $option loads] <= 0} {
            lappend problems "$option adds no load to $what"
          } elseif {![dict exists $loads $what]} {
            error "the loads of net $what were not counted"
          } elseif {[dict get $loads $what] + [dict get $menu $option loads] <= $fanout_max} {
            lappend problems [format "%s adds %d loads to %s, which has %d in the block" $option \
                                [dict get $menu $option loads] $what [dict get $loads $what]]
          }
        }
        default {
          error "option $option is stopped by '$limit', which the timer cannot check"
        }
      }
    } message]} {
      return [list could-not-check $message $rows]
    }
    incr stopped
  }
  set note [format "%d options of %s checked against %s at %.4f" $stopped $node $term_id $own]
  if {[llength $problems] > 0} {
    return [list rejected [join [concat $problems [list $note]] "; "] $rows]
  }
  return [list upheld $note $rows]
}

# Judge an unscheduled reason
# With a certificate every member must hold. Without one, the reason stands on any failing path to the pin
# that runs between two registers of one node: the worst path of each failing check, or a path of the pin's
# terms that start and end in one node.
proc judge_unscheduled {reason index} {
  global schedule terms paths points
  set keys {}
  set checks [dict create]
  set problems {}
  set rows {}

  # Collect the member terms, or the pin's failing checks and single-node terms
  set id [dict get $reason certificate]
  set certified [expr {$id ni {"" -}}]
  if {$certified} {
    foreach member [members_of $schedule $id] {
      set term_id [dict get $member term]
      if {![dict exists $terms $term_id]} {
        return [list could-not-check "" "unknown term $term_id" {}]
      }
      set term [dict get $terms $term_id]
      if {[dict get $term launch_node] ne [dict get $term capture_node]} {
        lappend problems "term $term_id does not start and end in one node"
      }
      if {[dict get $term pin] ne [dict get $reason pin] || [dict get $term mode] ne [dict get $reason mode]} {
        lappend problems "term $term_id does not end at the reason's pin"
      }
      lappend keys term:$term_id [dict get $member slack]
      dict set checks term:$term_id [dict get $term check]
    }
  } else {
    foreach key [lsort [dict keys $paths reason:$index:*]] {
      lappend keys $key -
      dict set checks $key [lindex [split $key :] 2]
    }
  }
  if {[llength $keys] == 0} {
    return [list could-not-check "" "no failing check is named for the pin" {}]
  }

  # Check each path against the timer
  set worst ""
  set standing ""
  set untimed {}
  foreach {key reported} $keys {
    if {[catch {own_slack $key} slack]} {
      if {$certified} {
        return [list could-not-check "" $slack $rows]
      }
      lappend untimed $slack
      continue
    }
    lassign [dict get $paths $key] slack start start_register end end_instance end_register
    set term_id -
    if {[string match term:* $key]} {
      set term_id [string range $key 5 end]
    } elseif {[llength [split $key :]] > 3} {
      set term_id [lindex [split $key :] 3]
    }
    lappend rows [list $term_id [dict get $checks $key] [dict get $reason mode] $start $end - - $reported $slack]
    set path_problems {}
    if {!$start_register || !$end_register} {
      lappend path_problems "path from $start to $end_instance does not run between two registers"
    } elseif {[node_of_point $start] ne [node_of_point $end_instance]} {
      lappend path_problems "launch point $start and capture point $end_instance lie in different nodes"
    }
    if {$slack >= 0} {
      lappend path_problems "path from $start to $end_instance does not fail"
    }
    if {[llength $path_problems] == 0 && ($standing eq "" || $slack < $standing)} {
      set standing $slack
    }
    lappend problems {*}$path_problems
    if {$worst eq "" || $slack > $worst} {
      set worst $slack
    }
  }
  if {$certified} {
    if {[llength $problems] == 0} {
      return [list upheld $worst "" $rows]
    }
    return [list rejected $worst [join $problems "; "] $rows]
  }
  if {$standing ne ""} {
    return [list upheld $standing "" $rows]
  }
  if {[llength $untimed] > 0} {
    return [list could-not-check $worst [join [concat $problems $untimed] "; "] $rows]
  }
  return [list rejected $worst [join [lsort -unique $problems] "; "] $rows]
}

# Read arguments
set options [dict create]
foreach argument $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $argument -> key value]} {
    fatal "bad argument '$argument'"
  }
  dict set options $key $value
}
foreach name {derate tolerance shift_tolerance} {
  if {![is_number [dict get $options $name]] || [dict get $options $name] < 0} {
    fatal "$name '[dict get $options $name]' is not a non-negative number"
  }
}
set work [dict get $options work]
set modes [dict get $options modes]
set graph [read_graph [dict get $options graph]]
set schedule [read_schedule [dict get $options schedule]]
set menu [dict create]
set disturbs [dict create]
if {[dict get $options menu] ne ""} {
  lassign [read_menu [dict get $options menu]] menu disturbs
}
set terms [dict get $graph terms]
set nodes [dict get $graph nodes]
set params [dict get $graph params]
set graph_ports [dict get $graph ports]

# Take the trim step's hold guard off passing hold slack, as the exporter does
set hold_guard 0.0
if {[dict exists $params hold_guard]} {
  set hold_guard [dict get $params hold_guard]
  if {![is_number $hold_guard] || $hold_guard < 0} {
    fatal "graph hold_guard '$hold_guard' is not a number of at least 0"
  }
  if {$hold_guard > 0} {
    puts "confirm: passing hold slack is taken [format %.4f $hold_guard] ns lower, as the graph's hold_guard gives"
  }
}

# Check the graph's derates against the timer's
set derate [dict get $options derate]
foreach {name value} [list setup_capture_derate [expr {1.0 - $derate}] \
                           setup_launch_derate [expr {1.0 + $derate}] \
                           hold_launch_derate [expr {1.0 - $derate}] \
                           hold_capture_derate [expr {1.0 + $derate}]] {
  if {abs([dict get $params $name] - $value) > 1e-6} {
    fatal "graph $name is [dict get $params $name] but the timer is derated by $derate"
  }
}

# Check modes
foreach term [dict values $terms] {
  if {[dict get $term mode] ni $modes} {
    fatal "term [dict get $term id] is in mode [dict get $term mode], which has no SDC"
  }
}
foreach reason [dict get $schedule reasons] {
  if {[dict get $reason mode] ni $modes} {
    fatal "reason for [dict get $reason pin] is in mode [dict get $reason mode], which has no SDC"
  }
}

# Plan queries
if {[dict get $options phase] eq "plan"} {
  set queries [dict create]
  foreach mode $modes {
    dict set queries "$mode slow" [list [list failing max]]
    dict set queries "$mode fast" [list [list failing min]]
  }
  set latency_nodes {}
  set load_queries {}
  dict for {id certificate} [dict get $schedule certificates] {
    set term_ids {}
    foreach member [members_of $schedule $id] {
      lappend term_ids [dict get $member term]
    }
    set named {}
    foreach clause [parse_detail [dict get $certificate detail]] {
      foreach key {breaks term} {
        if {[dict exists $clause $key]} {
          lappend term_ids [dict get $clause $key]
        }
      }
      if {[dict exists $clause options] && [dict get $clause options] ne "none"} {
        foreach entry [split [dict get $clause options] ,] {
          lassign [split $entry :] option limit what
          if {$limit in {pin breaks}} {
            lappend term_ids $what
          } elseif {$limit eq "leaf" && [list loads $what] ni $load_queries} {
            lappend load_queries [list loads $what]
          }
        }
      }
      foreach key {node latest earliest} {
        if {[dict exists $clause $key]} {
          foreach item [split [dict get $clause $key] ,] {
            lappend named [lindex [split $item :] 0]
          }
        }
      }
    }
    foreach term_id $term_ids {
      if {![dict exists $terms $term_id]} {
        continue
      }
      set term [dict get $terms $term_id]
      foreach side {launch_node capture_node} {
        set node [dict get $term $side]
        if {$node ne "R" && [dict get $nodes $node dont_touch] && $node ni $named} {
          lappend named $node
        }
      }
    }
    foreach term_id $term_ids {
      if {![dict exists $terms $term_id]} {
        continue
      }
      set term [dict get $terms $term_id]
      foreach node $named {
        foreach mode $modes {
          lappend latency_nodes $mode $node
        }
      }
      set to [dict get $term pin]
      if {$to eq "*"} {
        set to [dict get $term capture_point]
      }
      if {[dict get $term launch_point] eq "*" || $to eq "*"} {
        continue
      }
      set query [list path term:$term_id [delay_of [dict get $term check]] [dict get $term launch_point] $to]
      set key "[dict get $term mode] [corner_of [dict get $term check]]"
      if {$query ni [dict get $queries $key]} {
        dict lappend queries $key $query
      }
    }
  }
  set index 0
  foreach reason [dict get $schedule reasons] {
    incr index
    if {[dict get $reason kind] ne "unscheduled" || [dict get $reason certificate] ni {"" -}} {
      continue
    }
    foreach pin [dict get $schedule pins] {
      if {[dict get $pin mode] eq [dict get $reason mode] && [dict get $pin pin] eq [dict get $reason pin]
          && [dict get $pin slack_after] < 0} {
        set check [dict get $pin check]
        dict lappend queries "[dict get $reason mode] [corner_of $check]" \
          [list path reason:$index:$check [delay_of $check] - [dict get $reason pin]]
      }
    }

    # Time the pin's paths that start and end in one node as well, since the worst path may not
    dict for {term_id term} $terms {
      if {[dict get $term pin] ne [dict get $reason pin] || [dict get $term mode] ne [dict get $reason mode]
          || [dict get $term launch_node] ne [dict get $term capture_node] || [dict get $term launch_point] eq "*"} {
        continue
      }
      set check [dict get $term check]
      dict lappend queries "[dict get $reason mode] [corner_of $check]" \
        [list path reason:$index:$check:$term_id [delay_of $check] [dict get $term launch_point] [dict get $reason pin]]
    }
  }
  foreach {mode node} $latency_nodes {
    if {![dict exists $nodes $node] || $node eq "R"} {
      continue
    }
    foreach point [instance_points $graph $node] {
      foreach corner {slow fast} {
        set query [list latency $node $point]
        if {$query ni [dict get $queries "$mode $corner"]} {
          dict lappend queries "$mode $corner" $query
        }
      }
    }
  }
  dict lappend queries "[lindex $modes 0] slow" {*}$load_queries
  foreach mode $modes {
    foreach corner {slow fast} {
      set stream [open [file join $work query_${mode}_$corner.tsv] w]
      foreach query [dict get $queries "$mode $corner"] {
        puts $stream [join $query "\t"]
      }
      close $stream
    }
  }
  puts "confirm: [llength [dict get $schedule reasons]] reasons,\
    [dict size [dict get $schedule certificates]] certificates, [dict size $terms] terms in the graph"
  exit 0
}

# Read session results
set paths [dict create]
set latencies [dict create]
set failing [dict create]
set loads [dict create]
foreach mode $modes {
  foreach corner {slow fast} {
    set path [file join $work result_${mode}_$corner.tsv]
    if {![file readable $path]} {
      fatal "no timing result for $mode $corner"
    }
    set stream [open $path r]
    set complete 0
    while {[gets $stream line] >= 0} {
      set fields [split $line "\t"]
      switch -- [lindex $fields 0] {
        path {
          dict set paths [lindex $fields 1] [lrange $fields 2 end]
        }
        latency {
          lassign $fields kind node point pin value
          dict set latencies $mode $corner $node $point [list $pin $value]
        }
        failing {
          lassign $fields kind delay pin slack
          dict set failing $mode $pin $delay $slack
        }
        loads {
          lassign $fields kind net count
          if {[string is integer -strict $count]} {
            dict set loads $net $count
          }
        }
        done {
          set complete 1
        }
        default {
          fatal "$path: unparsed line '$line'"
        }
      }
    }
    close $stream
    if {!$complete} {
      fatal "timing result for $mode $corner is incomplete"
    }
  }
}

# Judge every reason
set tolerance [dict get $options tolerance]
set shift_tolerance [dict get $options shift_tolerance]
set report [open [dict get $options report] w]
puts $report "format\tnsukka-skew-confirm\t1"
puts $report "# graph [dict get $options graph]"
puts $report "# schedule [dict get $options schedule]"
puts $report "# derate $derate, tolerance $tolerance ns, shift tolerance $shift_tolerance ns"
puts $report "# reason\tVERDICT\tMODE\tPIN\tKIND\tCERTIFICATE\tREPORTED\tOWN\tNOTE"
puts $report "# member\tTERM\tCHECK\tMODE\tLAUNCH_POINT\tPIN\tMULTIPLIER\tRATIO\tREPORTED_SLACK\tOWN_SLACK"
puts $report "# uncovered\tMODE\tPIN\tCHECK\tOWN_SLACK"
set points [scheduled_points $graph]
set counts [dict create upheld 0 withheld 0 rejected 0 could-not-check 0]
set total [llength [dict get $schedule reasons]]
set index 0
foreach reason [dict get $schedule reasons] {
  incr index
  set id [dict get $reason certificate]
  set kind [dict get $reason kind]
  set reported ""
  if {$id ni {"" -}} {
    set certificate [dict get $schedule certificates $id]
    set reported [dict get $certificate sum]
    if {[dict get $certificate kind] ne $kind} {
      set verdict [list rejected "" "certificate $id is of kind [dict get $certificate kind]" {}]
    } elseif {$kind eq "shortfall"} {
      set verdict [judge_shortfall $certificate $reason]
    } elseif {$kind eq "unscheduled"} {
      set verdict [judge_unscheduled $reason $index]
    } else {
      set verdict [judge_certificate $certificate $reason]
    }
  } elseif {$kind eq "unscheduled"} {
    set verdict [judge_unscheduled $reason $index]
  } else {
    set verdict [list could-not-check "" "reason of kind $kind names no certificate" {}]
  }
  lassign $verdict result own note rows printed
  if {$printed ne ""} {
    set reported $printed
  }
  if {$id eq ""} {
    set id -
  }
  set mode [dict get $reason mode]
  set pin [dict get $reason pin]
  if {![dict exists $failing $mode [plain_name $pin]]} {
    set note [string trimleft "$note; pin passes in this timer" "; "]
  }
  dict incr counts $result
  set figures {}
  foreach value [list $reported $own] {
    if {$value eq ""} {
      lappend figures -
    } else {
      lappend figures [format %.4f $value]
    }
  }
  puts $report [join [list reason $result $mode $pin $kind $id {*}$figures $note] "\t"]
  foreach row $rows {
    lassign $row term check row_mode from to multiplier ratio member_slack slack
    puts $report [join [list member $term $check $row_mode $from $to $multiplier $ratio $member_slack \
                          [format %.4f $slack]] "\t"]
  }
  puts "confirm: \[$index/$total\] $mode $pin $kind $id: $result (reported [lindex $figures 0],\
    own [lindex $figures 1]) $note"
}

# Check that every failing endpoint has a reason
set covered [dict create]
foreach reason [dict get $schedule reasons] {
  dict set covered [dict get $reason mode] [plain_name [dict get $reason pin]] 1
}
set uncovered 0
dict for {mode pins} $failing {
  dict for {pin checks} $pins {
    if {![dict exists $covered $mode $pin]} {
      incr uncovered
      dict for {delay slack} $checks {
        set check [dict get {max setup min hold} $delay]
        puts $report [join [list uncovered $mode $pin $check $slack] "\t"]
        puts "confirm: $mode $pin fails $check at $slack ns and has no reason"
      }
    }
  }
}
foreach point [dict get $schedule promotes] {
  puts $report "promote\t$point"
}

set summary "[dict get $counts upheld] upheld, [dict get $counts withheld] withheld,\
  [dict get $counts rejected] rejected, [dict get $counts could-not-check] could not be checked,\
  $uncovered failing endpoints without a reason"
puts $report "summary\t$summary"
close $report
puts "confirm: $summary"
if {[dict get $counts withheld] + [dict get $counts rejected] + [dict get $counts could-not-check] + $uncovered > 0} {
  exit 1
}
exit 0
