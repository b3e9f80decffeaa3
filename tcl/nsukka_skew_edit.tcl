# nsukka-skew clock tree edits

namespace eval nsukka_skew {

  # Exact timer lookup of a database pin name, since a get_pins pattern
  # misreads the escaped brackets of flattened names
  proc pin_lookup {name} {
    return "\[sta::find_pin [list $name]\]"
  }

  proc iterm_expr {pin} {
    set slash [string last / $pin]
    set inst [string range $pin 0 [expr {$slash - 1}]]
    set mterm [string range $pin [expr {$slash + 1}] end]
    return "\[\[\[ord::get_db_block\] findInst [list $inst]\] findITerm [list $mterm]\]"
  }

  proc input_pin {master_name} {
    return [lindex [dict get [master_class $master_name] inputs] 0]
  }

  proc pin_iterm {pin} {
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { return NULL }
    return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  }

  # Count every load of a net, the dummy loads of clock tree synthesis and output ports included
  proc net_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} { incr count }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
  }

  # Tell a dummy load, a buffer or inverter whose output is left open
  proc is_dummy_load {inst} {
    if {[dict get [master_class [[$inst getMaster] getName]] class] ni {buffer inverter}} { return 0 }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
  }

  # Find the buffers and inverters that drive no sink once the pins in losses
  # (net to pins) have left their nets. A chain that empties is followed
  # upwards, up to the net that receives the pins. Each entry gives the cell,
  # its output net, its input net and the dummy loads left on the output net.
  proc orphaned_cells {losses receiver} {
    variable cells
    set block [ord::get_db_block]
    set result {}
    set done [dict create]
    set queue [dict keys $losses]
    while {[llength $queue] > 0} {
      set queue [lassign $queue name]
      set net [$block findNet $name]
      if {$name eq $receiver || $net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set gone [dict get $losses $name]
      set driver NULL
      set dummies {}
      set live 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver $inst
        } elseif {"[$inst getName]/[[$iterm getMTerm] getName]" ni $gone} {
          if {![is_dummy_load $inst]} { set live 1 }
          lappend dummies [$inst getName]
        }
      }
      if {$live || $driver eq "NULL" || [dict exists $done [$driver getName]]} continue
      set driver_name [$driver getName]
      if {[dict get [master_class [[$driver getMaster] getName]] class] ni {buffer inverter} || [$driver isDoNotTouch]} continue
      if {[info exists cells] && [dict exists $cells $driver_name] && [dict get $cells $driver_name shared]} continue
      dict set done $driver_name 1
      set in_name ""
      foreach iterm [$driver getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          set in_name [[$iterm getNet] getName]
          dict lappend losses $in_name $driver_name/[[$iterm getMTerm] getName]
          lappend queue $in_name
        }
      }
      lappend result [list $driver_name $name $in_name $dummies]
    }
    return $result
  }

  # Delete orphaned cells with their dummy loads and output nets
  proc orphan_text {orphans} {
    set lines {}
    foreach orphan $orphans {
      lassign $orphan inst net - dummies
      lappend lines "# delete $inst, which drives no sink any more"
      foreach name [concat $dummies [list $inst]] {
        lappend lines "if \{\[\[ord::get_db_block\] findInst [list $name]\] eq \"NULL\"\} \{ error [list "cell $name is missing"] \}"
        lappend lines "odb::dbInst_destroy \[\[ord::get_db_block\] findInst [list $name]\]"
      }
      lappend lines "odb::dbNet_destroy \[\[ord::get_db_block\] findNet [list $net]\]"
    }
    return $lines
  }

  # Nets that remove_buffers merges away along a chain. Each removal keeps
  # the buffer's input net, unless only its output net has a port.
  proc removal_nets {insts} {
    set block [ord::get_db_block]
    set result {}
    foreach name $insts {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set input NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          set input [$iterm getNet]
        }
      }
      set output [output_net $inst]
      if {$input eq "NULL" || $output eq "NULL"} continue
      if {[llength [$output getBTerms]] > 0 && [llength [$input getBTerms]] == 0} {
        lappend result [$input getName]
      } else {
        lappend result [$output getName]
      }
    }
    return $result
  }

  # Group pins by the nets they leave
  proc pin_losses {pins {target ""}} {
    set losses [dict create]
    foreach pin $pins {
      set iterm [pin_iterm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set name [[$iterm getNet] getName]
      if {$name ne $target} { dict lappend losses $name $pin }
    }
    return $losses
  }

  # Check an edit against the loads that the nets it adds to hold now, so
  # that the limit holds after every edit of a round and not only for each
  # option alone. Returns the excess, or nothing.
  proc fanout_excess {command limit} {
    set block [ord::get_db_block]
    set counts [dict create]
    set orphans {}
    switch [lindex $command 0] {
      add_delay {
        dict set counts "the new net ahead of [lindex $command 2 0]" [llength [lindex $command 2]]
      }
      remove {
        set insts [lindex $command 1]
        set top [$block findInst [lindex $insts end]]
        set bottom [$block findInst [lindex $insts 0]]
        if {$top eq "NULL" || $bottom eq "NULL"} { return "" }
        set above NULL
        foreach iterm [$top getITerms] {
          if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set above [$iterm getNet]
          }
        }
        set below [output_net $bottom]
        if {$above eq "NULL" || $below eq "NULL"} { return "" }
        dict set counts [$above getName] [expr {[net_load_count $above] - 1 + [net_load_count $below]}]
      }
      move {
        lassign $command - pins target
        set net [$block findNet $target]
        if {$net eq "NULL"} {
          variable merged
          if {[dict exists $merged $target]} {
            return "its target $target is gone, merged into the net above by the removal of [join [dict get $merged $target] { and }]"
          }
          return "its target $target is not in the block"
        }
        set losses [pin_losses $pins $target]
        set added 0
        dict for {name gone} $losses { incr added [llength $gone] }
        dict set counts $target [expr {[net_load_count $net] + $added}]
        set orphans [orphaned_cells $losses $target]
      }
      clone {
        lassign $command - gate pins
        set inst [$block findInst $gate]
        if {$inst eq "NULL"} { return "" }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
        dict set counts [[$clock getNet] getName] [expr {[net_load_count [$clock getNet]] + 1}]
        dict set counts "the clone's net" [llength $pins]
        set orphans [orphaned_cells [pin_losses $pins] [[$clock getNet] getName]]
      }
    }

    # A cell that the edit deletes takes its load off the net above
    foreach orphan $orphans {
      set above [lindex $orphan 2]
      if {[dict exists $counts $above]} { dict incr counts $above -1 }
    }
    dict for {name count} $counts {
      if {$count > $limit} { return "$name would drive $count loads, above fanout_max $limit" }
    }
    return ""
  }

  # Plain OpenROAD and odb commands for one edit. Returns the text, the cells it
  # creates and the nets whose pins change.
  proc edit_text {command prefix} {
    set kind [lindex $command 0]
    set lines {}
    set created {}
    set touched {}
    set block [ord::get_db_block]
    switch $kind {
      add_delay {
        lassign $command - chain pins
        lassign [chain_text $chain $pins $prefix] lines created new_nets
        set first [lindex $pins 0]
        set slash [string last / $first]
        set net [[[$block findInst [string range $first 0 [expr {$slash - 1}]]] findITerm \
          [string range $first [expr {$slash + 1}] end]] getNet]
        set touched [concat [list [$net getName]] $new_nets]
        set lines [linsert $lines 0 "# add [join $chain { and }] ahead of [join $pins { }]"]
      }
      resize {
        lassign $command - inst cell
        lappend lines "# resize $inst to $cell"
        lappend lines [list replace_cell $inst $cell]
        set instance [$block findInst $inst]
        foreach iterm [$instance getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend touched [[$iterm getNet] getName]
          }
        }
      }
      remove {
        lassign $command - insts
        if {[llength $insts] == 0} {
          fail "internal: an empty removal would strip every buffer"
        }
        lappend lines "# remove [join $insts { }]"
        foreach inst $insts {
          lappend lines "if \{\[\[ord::get_db_block\] findInst [list $inst]\] eq \"NULL\"\} \{ error [list "buffer $inst is missing"] \}"
          set instance [$block findInst $inst]
          foreach iterm [$instance getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
              lappend touched [[$iterm getNet] getName]
            }
          }
        }
        # Guard the removal, since remove_buffers with no argument strips every buffer
        lappend lines "set removal \[list [join [lmap inst $insts { string cat {[sta::find_instance } [list $inst] {]} }] { }]\]"
        lappend lines "if \{\[lsearch -exact \$removal {}\] >= 0 || \[llength \$removal\] != [llength $insts]\} \{ error [list "buffers $insts are not all found"] \}"
        lappend lines "remove_buffers {*}\$removal"
      }
      move {
        lassign $command - pins target
        set orphans [orphaned_cells [pin_losses $pins $target] $target]
        lappend lines "# move [join $pins { }] to $target"
        lappend lines "if \{\[\[ord::get_db_block\] findNet [list $target]\] eq \"NULL\"\} \{ error [list "net $target is missing"] \}"
        foreach pin $pins {
          lappend touched [[[pin_iterm $pin] getNet] getName]
          lappend lines "[iterm_expr $pin] disconnect"
          lappend lines "[iterm_expr $pin] connect \[\[ord::get_db_block\] findNet [list $target]\]"
        }
        lappend touched $target
        lappend lines {*}[orphan_text $orphans]
        foreach orphan $orphans { lappend touched {*}[lsearch -all -inline -not -exact [lrange $orphan 1 2] ""] }
      }
      clone {
        lassign $command - gate pins chain
        set instance [$block findInst $gate]
        set orphans [orphaned_cells [pin_losses $pins] [[[$instance findITerm CLK] getNet] getName]]
        set master [[$instance getMaster] getName]
        set name ${prefix}c
        set net ${name}_n
        lappend lines "# clone $gate for [join $pins { }]"
        lappend lines "odb::dbInst_create \[ord::get_db_block\] \[\[ord::get_db\] findMaster $master\] $name"
        foreach iterm [$instance getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$iterm getIoType] eq "OUTPUT" || [$iterm getNet] eq "NULL"} continue
          lappend lines "[iterm_expr $name/[$mterm getName]] connect \[[iterm_expr $gate/[$mterm getName]] getNet\]"
          if {[$mterm getName] eq "CLK"} {
            lappend touched [[$iterm getNet] getName]
          }
        }
        lappend lines "odb::dbNet_create \[ord::get_db_block\] $net"
        lappend lines "[iterm_expr $name/GCLK] connect \[\[ord::get_db_block\] findNet $net\]"
        foreach pin $pins {
          lappend touched [[[pin_iterm $pin] getNet] getName]
          lappend lines "[iterm_expr $pin] disconnect"
          lappend lines "[iterm_expr $pin] connect \[\[ord::get_db_block\] findNet $net\]"
        }
        lassign [$instance getLocation] x y
        lappend lines "\[\[ord::get_db_block\] findInst $name\] setLocation $x $y"
        lappend lines "\[\[ord::get_db_block\] findInst $name\] setPlacementStatus PLACED"
        lappend created $name
        lappend touched $net

        # Delay cells ahead of the clone, wired in odb like the clone itself
        set source "\[[iterm_expr $gate/CLK] getNet\]"
        set index 0
        foreach cell $chain {
          set cell_name ${prefix}d[incr index]
          set cell_net ${cell_name}_n
          set cell_output [lindex [dict get [master_class $cell] outputs] 0]
          lappend lines "odb::dbInst_create \[ord::get_db_block\] \[\[ord::get_db\] findMaster $cell\] $cell_name"
          lappend lines "odb::dbNet_create \[ord::get_db_block\] $cell_net"
          lappend lines "[iterm_expr $cell_name/[input_pin $cell]] connect $source"
          lappend lines "[iterm_expr $cell_name/$cell_output] connect \[\[ord::get_db_block\] findNet $cell_net\]"
          lappend lines "\[\[ord::get_db_block\] findInst $cell_name\] setLocation $x $y"
          lappend lines "\[\[ord::get_db_block\] findInst $cell_name\] setPlacementStatus PLACED"
          set source "\[\[ord::get_db_block\] findNet $cell_net\]"
          lappend created $cell_name
          lappend touched $cell_net
        }
        if {[llength $chain] > 0} {
          lappend lines "[iterm_expr $name/CLK] disconnect"
          lappend lines "[iterm_expr $name/CLK] connect $source"
        }
        lappend lines {*}[orphan_text $orphans]
        foreach orphan $orphans { lappend touched {*}[lsearch -all -inline -not -exact [lrange $orphan 1 2] ""] }
      }
      default {
        fail "internal: unknown edit $kind"
      }
    }
    return [list [join $lines \n] $created [lsort -unique $touched]]
  }

  # Cells inserted ahead of load pins, the last cell of the chain nearest the pins
  proc chain_text {chain pins prefix} {
    set lines {}
    set created {}
    set nets {}
    set loads $pins
    set index [llength $chain]
    foreach cell [lreverse $chain] {
      set name $prefix$index
      set net ${name}_n
      lappend lines "insert_buffer -buffer_cell $cell -load_pins \[list [join [lmap pin $loads { pin_lookup $pin }] { }]\] -buffer_name $name -net_name $net"
      lappend lines "\[[iterm_expr [lindex $loads 0]] getNet\] rename $net"
      lappend lines "\[\[\[\[ord::get_db_block\] findNet $net\] getFirstOutput\] getInst\] rename $name"
      lappend created $name
      lappend nets $net
      set loads [list $name/[input_pin $cell]]
      incr index -1
    }
    return [list $lines $created $nets]
  }

  # Resizer edits go first. After replace_cell or an odb connect, an active
  # parasitic estimator rejects insert_buffer and remove_buffers (EST-0104)
  # until it runs again, so a resize or removal is followed by a new estimate.
  proc edit_rank {command} {
    return [lsearch -exact {add_delay resize remove clone move} [lindex $command 0]]
  }

  # Run edit text in the live session
  # After replace_cell or an odb connect an active estimator rejects
  # remove_buffers (EST-0104), so the estimate is brought up to date just
  # before a removal, once for every run of edits, rather than after each
  # edit. A full estimate of the core takes over a second.
  # A removal's merged nets are kept, so that a move of the round onto one
  # of them is left out with the removal named.
  variable estimate_stale 1
  variable merged [dict create]
  proc apply_text {text command} {
    variable estimate_stale
    variable merged
    set gone {}
    if {[lindex $command 0] eq "remove"} {
      set gone [removal_nets [lindex $command 1]]
      if {$estimate_stale && [est::have_estimated_parasitics]} {
        estimate_parasitics -placement
        set estimate_stale 0
      }
    }
    set estimate_stale 1
    if {[catch {uplevel #0 $text} message]} {
      return -code error $message
    }
    foreach net $gone { dict set merged $net [lindex $command 1] }
  }

  # Legalize new and resized cells with every other instance locked
  proc legalize {names} {
    set block [ord::get_db_block]
    set keep [dict create]
    foreach name $names { dict set keep $name 1 }
    set saved {}
    foreach inst [$block getInsts] {
      if {[dict exists $keep [$inst getName]]} continue
      set status [$inst getPlacementStatus]
      if {$status in {NONE UNPLACED LOCKED FIRM COVER}} continue
      lappend saved $inst $status
      $inst setPlacementStatus LOCKED
    }
    # A new cell in a full row finds no site within the placer's default
    # reach (DPL-0036); it then gets one more try with a wider reach, and
    # the trim step's re-timing judges whether the longer wires still pay.
    set code [catch {detailed_placement} message]
    if {$code} {
      log "legalization failed within the default reach ($message); trying a reach of 200 by 100 um"
      set code [catch {detailed_placement -max_displacement {200 100}} message]
    }
    foreach {inst status} $saved {
      $inst setPlacementStatus $status
    }
    if {$code} {
      return -code error "detailed_placement: $message"
    }

    # Write the legal places into the change list
    set lines {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      lassign [$inst getLocation] x y
      lappend lines "\[\[ord::get_db_block\] findInst [list $name]\] setOrient [$inst getOrient]"
      lappend lines "\[\[ord::get_db_block\] findInst [list $name]\] setLocation $x $y"
      lappend lines "\[\[ord::get_db_block\] findInst [list $name]\] setPlacementStatus PLACED"
    }
    return [join $lines \n]
  }
}
