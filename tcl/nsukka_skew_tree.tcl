# nsukka-skew clock tree walk

namespace eval nsukka_skew {

  # Classify a master once: buffer, inverter, gate, mux, macro, register or logic
  proc master_class {master_name} {
    variable masters
    variable setup
    if {[dict exists $masters $master_name]} {
      return [dict get $masters $master_name]
    }
    set master [[ord::get_db] findMaster $master_name]
    set inputs {}
    set outputs {}
    set clocks {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type in {POWER GROUND}} continue
      set name [$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs $name
      } else {
        lappend inputs $name
      }
    }
    set library_cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$library_cell ne ""} {
      foreach name $inputs {
        set library_pin [lindex [get_lib_pins -quiet */$master_name/[string map {[ \\[ ] \\]} $name]] 0]
        if {$library_pin ne "" && [get_property $library_pin is_register_clock]} {
          lappend clocks $name
        }
      }
    }
    set class logic
    if {[$master isBlock]} {
      set class macro
    } elseif {$master_name in [dict get $setup clock_gate_cells]} {
      set class gate
    } elseif {[dict exists [dict get $setup clock_mux_cells] $master_name]} {
      set class mux
    } elseif {[llength $clocks] > 0} {
      set class register
    } elseif {$library_cell ne "" && [get_property $library_cell is_buffer]} {
      set class buffer
    } elseif {$library_cell ne "" && [get_property $library_cell is_inverter]} {
      set class inverter
    }
    set record [dict create class $class inputs $inputs outputs $outputs clocks $clocks \
      area [expr {$library_cell eq "" ? 0.0 : [get_property $library_cell area]}]]
    dict set masters $master_name $record
    return $record
  }

  # True where a register output drives clock pins through buffers and inverters
  proc is_divider {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      if {[drives_clock [$iterm getNet] 16]} { return 1 }
    }
    return 0
  }

  proc drives_clock {net depth} {
    if {$depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set record [master_class [[$inst getMaster] getName]]
      set pin [[$iterm getMTerm] getName]
      switch [dict get $record class] {
        register - macro {
          if {$pin in [dict get $record clocks]} { return 1 }
        }
        gate {
          if {$pin eq "CLK"} { return 1 }
        }
        buffer - inverter {
          set out [output_net $inst]
          if {$out ne "NULL" && [drives_clock $out [expr {$depth - 1}]]} { return 1 }
        }
      }
    }
    return 0
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  proc is_dont_touch_net {net} {
    variable setup
    if {[$net isDoNotTouch]} { return 1 }
    set name [$net getName]
    foreach pattern [dict get $setup dont_touch] {
      if {[string match $pattern $name]} { return 1 }
    }
    return 0
  }

  # Walk every clock from its source port down to the sinks
  proc walk_clock_tree {} {
    variable cells
    variable sinks
    variable nets
    variable ports
    set cells [dict create]
    set sinks [dict create]
    set nets [dict create]
    set ports {}
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      set context [dict create port $name parity 0 muxes {} dividers {} enables {} driver port:$name]
      set found [walk_net [$bterm getNet] $context {}]
      if {$found > 0} {
        lappend ports $name
      }
    }
    mark_shared
    return [dict size $sinks]
  }

  # Record one net of the tree and everything below it; returns the sinks reached
  proc walk_net {net context visited} {
    variable cells
    variable sinks
    variable nets
    variable setup
    set net_name [$net getName]
    if {$net_name in $visited} { return 0 }
    lappend visited $net_name

    set found 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      set master_name [[$inst getMaster] getName]
      set record [master_class $master_name]
      set pin [[$iterm getMTerm] getName]
      set pin_name $inst_name/$pin
      switch [dict get $record class] {
        register - macro {
          if {$pin ni [dict get $record clocks]} continue
          set kind [expr {[dict get $record class] eq "macro" ? "sram" : "register"}]
          set divider 0
          if {$kind eq "register" && [is_divider $inst]} {
            set kind divider
            set divider 1
          }
          add_sink $pin_name $inst_name $kind $net_name $context
          lappend loads $pin_name
          incr found
          if {$divider} {
            add_cell $inst_name divider $net_name {} $context
            foreach out_iterm [$inst getITerms] {
              if {[$out_iterm getIoType] ne "OUTPUT" || [$out_iterm getNet] eq "NULL"} continue
              set below [dict merge $context [dict create parity 0 driver $inst_name \
                dividers [concat [dict get $context dividers] $inst_name/[[$out_iterm getMTerm] getName]]]]
              incr found [walk_net [$out_iterm getNet] $below $visited]
            }
          }
        }
        buffer - inverter {
          set out [output_net $inst]
          if {$out eq "NULL"} continue
          set below $context
          dict set below driver $inst_name
          if {[dict get $record class] eq "inverter"} {
            dict set below parity [expr {1 - [dict get $context parity]}]
          }
          set reached [walk_net $out $below $visited]
          if {$reached > 0} {
            add_cell $inst_name [dict get $record class] $net_name [$out getName] $context
            lappend loads $pin_name
            incr found $reached
          }
        }
        gate {
          if {$pin ne "CLK"} continue
          set enables {}
          foreach other [$inst getITerms] {
            set other_pin [[$other getMTerm] getName]
            if {[$other getIoType] eq "OUTPUT" || $other_pin eq "CLK"} continue
            if {[[$other getMTerm] getSigType] in {POWER GROUND}} continue
            set enable_net [$other getNet]
            lappend enables $other_pin=[expr {$enable_net eq "NULL" ? "-" : [$enable_net getName]}]
          }
          set out [output_net $inst]
          add_cell $inst_name gate $net_name [expr {$out eq "NULL" ? "" : [$out getName]}] $context
          add_sink $pin_name $inst_name gate_clock $net_name $context
          lappend loads $pin_name
          if {$out ne "NULL"} {
            set below [dict merge $context [dict create driver $inst_name \
              enables [concat [dict get $context enables] [list [join [lsort $enables] ,]]]]]
            incr found [walk_net $out $below $visited]
          }
          incr found
        }
        mux {
          if {$pin in [dict get [dict get $setup clock_mux_cells] $master_name]} continue
          set out [output_net $inst]
          if {$out eq "NULL"} continue
          set below [dict merge $context [dict create driver $inst_name \
            muxes [concat [dict get $context muxes] $inst_name]]]
          set reached [walk_net $out $below $visited]
          if {$reached > 0} {
            add_cell $inst_name mux $net_name [$out getName] $context
            lappend loads $pin_name
            incr found $reached
          }
        }
        default {
          # A clock that reaches other logic is left there, and its loads stay in R
        }
      }
    }
    if {$found > 0} {
      add_net $net_name $context $loads
    }
    return $found
  }

  proc add_net {net_name context loads} {
    variable nets
    if {[dict exists $nets $net_name]} {
      set record [dict get $nets $net_name]
      dict set record ports [lsort -unique [concat [dict get $record ports] [dict get $context port]]]
      dict set nets $net_name $record
      return
    }
    set net [[ord::get_db_block] findNet $net_name]
    dict set nets $net_name [dict create driver [dict get $context driver] \
      ports [list [dict get $context port]] parity [dict get $context parity] \
      muxes [dict get $context muxes] dividers [dict get $context dividers] \
      enables [dict get $context enables] loads $loads dont_touch [is_dont_touch_net $net]]
  }

  proc add_cell {inst_name kind in_net out_net context} {
    variable cells
    if {[dict exists $cells $inst_name]} return
    set inst [[ord::get_db_block] findInst $inst_name]
    lassign [$inst getLocation] x y
    dict set cells $inst_name [dict create kind $kind master [[$inst getMaster] getName] \
      in_net $in_net out_net $out_net parent [dict get $context driver] x $x y $y \
      dont_touch [$inst isDoNotTouch] shared 0]
  }

  proc add_sink {pin_name inst_name kind net_name context} {
    variable sinks
    if {[dict exists $sinks $pin_name]} return
    set inst [[ord::get_db_block] findInst $inst_name]
    lassign [$inst getLocation] x y
    dict set sinks $pin_name [dict create inst $inst_name kind $kind net $net_name \
      driver [dict get $context driver] parity [dict get $context parity] \
      gated [expr {[llength [dict get $context enables]] > 0}] x $x y $y \
      dont_touch [$inst isDoNotTouch]]
  }

  # Cells above a mux or a divider serve several clocks or modes and are never edited
  proc mark_shared {} {
    variable cells
    foreach inst_name [dict keys $cells] {
      if {[dict get $cells $inst_name kind] ni {mux divider}} continue
      set current $inst_name
      while {[dict exists $cells $current]} {
        dict set cells $current shared 1
        set current [dict get $cells $current parent]
      }
    }
  }

  # Gating signature of a net: root ports, muxes, dividers, inversion parity and enable nets
  proc signature {net_name} {
    variable nets
    set record [dict get $nets $net_name]
    set parts [list ports=[join [dict get $record ports] +]]
    lappend parts mux=[join [dict get $record muxes] +]
    lappend parts div=[join [dict get $record dividers] +]
    lappend parts inv=[dict get $record parity]
    lappend parts en=[join [dict get $record enables] +]
    return [join $parts |]
  }

  # Sinks below a tree cell, down to the next gate
  proc sinks_below {net_name {stop_at_gates 1}} {
    variable nets
    variable sinks
    variable cells
    set found {}
    if {![dict exists $nets $net_name]} { return $found }
    foreach pin [dict get $nets $net_name loads] {
      if {[dict exists $sinks $pin]} {
        set kind [dict get $sinks $pin kind]
        if {$kind eq "gate_clock"} {
          if {!$stop_at_gates} {
            set out [dict get $cells [dict get $sinks $pin inst] out_net]
            lappend found {*}[sinks_below $out 0]
          }
          continue
        }
        lappend found $pin
        if {$kind eq "divider"} {
          set inst [dict get $sinks $pin inst]
          foreach {name record} $nets {
            if {[dict get $record driver] eq $inst} {
              lappend found {*}[sinks_below $name $stop_at_gates]
            }
          }
        }
        continue
      }
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {[dict exists $cells $inst]} {
        set out [dict get $cells $inst out_net]
        if {$out ne ""} {
          lappend found {*}[sinks_below $out $stop_at_gates]
        }
      }
    }
    return $found
  }

  # Nets below a net, itself included
  proc nets_below {net_name} {
    variable nets
    variable cells
    set found [list $net_name]
    if {![dict exists $nets $net_name]} { return $found }
    foreach pin [dict get $nets $net_name loads] {
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {[dict exists $cells $inst]} {
        set out [dict get $cells $inst out_net]
        if {$out ne "" && $out ne $net_name} {
          lappend found {*}[nets_below $out]
        }
      }
    }
    return $found
  }

  # Scheduled nodes: srams and gates from the tree, groups from the paths
  proc build_nodes {groups} {
    variable sinks
    variable cells
    variable nets
    variable nodes
    variable inst_node
    set nodes [dict create]
    set inst_node [dict create]

    set count 0
    foreach pin [lsort [dict keys $sinks]] {
      if {[dict get $sinks $pin kind] ne "sram"} continue
      set net [dict get $sinks $pin net]
      set inst [dict get $sinks $pin inst]
      set id S[incr count]
      dict set nodes $id [dict create kind sram name $pin pins [list $pin] sinks [list $pin] \
        launch [list $inst] capture [list $inst] net $net signature [signature $net] \
        dont_touch [expr {[dict get $sinks $pin dont_touch] || [dict get $nets $net dont_touch]}] gate {}]
      dict set inst_node $inst $id
    }

    # Register groups, one per leaf net
    set pins_of [dict create]
    dict for {pin sink} $sinks {
      dict lappend pins_of [dict get $sink inst] $pin
    }
    set count 0
    foreach {net members} $groups {
      set pins {}
      set insts {}
      foreach inst [lsort -unique $members] {
        if {[dict exists $inst_node $inst] || ![dict exists $pins_of $inst]} continue
        foreach pin [dict get $pins_of $inst] {
          if {[dict get $sinks $pin net] eq $net} {
            lappend pins $pin
            lappend insts $inst
          }
        }
      }
      if {[llength $pins] == 0} continue
      set id K[incr count]
      set dont_touch [dict get $nets $net dont_touch]
      foreach pin $pins {
        if {[dict get $sinks $pin dont_touch]} { set dont_touch 1 }
      }
      dict set nodes $id [dict create kind group name $net:[lindex $insts 0] pins $pins sinks $pins \
        launch $insts capture $insts net $net signature [signature $net] dont_touch $dont_touch \
        gate [gate_above $net]]
      foreach inst $insts { dict set inst_node $inst $id }
    }
    set count 0
    foreach inst [lsort [dict keys $cells]] {
      set cell [dict get $cells $inst]
      if {[dict get $cell kind] ne "gate" || [dict get $cell shared]} continue
      set id G[incr count]
      set below {}
      set registers {}
      if {[dict get $cell out_net] ne ""} {
        foreach pin [sinks_below [dict get $cell out_net]] {
          if {[dict get $sinks $pin kind] eq "sram"} continue
          if {[dict exists $inst_node [dict get $sinks $pin inst]]} continue
          lappend below $pin
          lappend registers [dict get $sinks $pin inst]
        }
      }
      set net [dict get $cell in_net]
      dict set nodes $id [dict create kind gate name $inst pins [list $inst/CLK] sinks [concat [list $inst/CLK] $below] \
        launch $registers capture [concat $registers [list $inst]] net $net signature [signature $net] \
        dont_touch [expr {[dict get $cell dont_touch] || [dict get $nets $net dont_touch]}] gate {}]
      dict set inst_node $inst $id
      foreach register $registers { dict set inst_node $register $id }
    }

    return [dict size $nodes]
  }

  proc gate_above {net_name} {
    variable nets
    variable cells
    while {[dict exists $nets $net_name]} {
      set driver [dict get $nets $net_name driver]
      if {![dict exists $cells $driver]} break
      if {[dict get $cells $driver kind] eq "gate"} { return $driver }
      set net_name [dict get $cells $driver in_net]
    }
    return {}
  }

  proc node_of {point} {
    variable inst_node
    if {[dict exists $inst_node $point]} {
      return [dict get $inst_node $point]
    }
    return R
  }

  # Registers one stage from an sram or gate node on a path inside the window
  proc group_candidates {records window promoted extra} {
    variable sinks
    variable inst_node
    set members [dict create]
    foreach record $records {
      lassign $record mode corner query check start start_point end end_point slack
      if {$corner ne "slow" || $query eq "all" || $query eq "window" || $slack >= $window} continue
      set other [expr {[string match from:* $query] ? $end_point : $start_point}]
      set node [lindex [split $query :] 1]
      if {[node_of $other] eq $node || [string match S* [node_of $other]]} continue
      dict set members $other 1
    }
    foreach inst $extra { dict set members $inst 1 }

    # Only registers on a leaf net of the tree qualify
    set by_net [dict create]
    set groups {}
    foreach pin [lsort [dict keys $sinks]] {
      set sink [dict get $sinks $pin]
      if {[dict get $sink kind] ne "register"} continue
      set inst [dict get $sink inst]
      if {$inst in $promoted} {
        lappend groups [dict get $sink net] [list $inst]
      } elseif {[dict exists $members $inst]} {
        dict lappend by_net [dict get $sink net] $inst
      }
    }
    return [concat $groups $by_net]
  }
}
