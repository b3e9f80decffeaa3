# nsukka-skew clock tree edits

namespace eval nsukka_skew {

  # Search pattern that matches one database name, whether or not its
  # brackets are escaped
  proc sta_name {name} {
    return [string map [list "\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"] $name]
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
        set names [lmap inst $insts { sta_name $inst }]
        lappend lines "if \{\[llength \[get_cells -quiet [list $names]\]\] != [llength $insts]\} \{ error [list "buffers $insts are not all found"] \}"
        lappend lines "remove_buffers [join [lmap name $names { list $name }] { }]"
      }
      move {
        lassign $command - pins target
        lappend lines "# move [join $pins { }] to $target"
        lappend lines "if \{\[\[ord::get_db_block\] findNet [list $target]\] eq \"NULL\"\} \{ error [list "net $target is missing"] \}"
        foreach pin $pins {
          set slash [string last / $pin]
          set net [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm \
            [string range $pin [expr {$slash + 1}] end]] getNet]
          lappend touched [$net getName]
          lappend lines "[iterm_expr $pin] disconnect"
          lappend lines "[iterm_expr $pin] connect \[\[ord::get_db_block\] findNet [list $target]\]"
        }
        lappend touched $target
      }
      clone {
        lassign $command - gate pins chain
        set instance [$block findInst $gate]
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
          set slash [string last / $pin]
          set old [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm \
            [string range $pin [expr {$slash + 1}] end]] getNet]
          lappend touched [$old getName]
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
      lappend lines "insert_buffer -buffer_cell $cell -load_pins \[get_pins [list [lmap pin $loads { sta_name $pin }]]\] -buffer_name $name -net_name $net"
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
  proc apply_text {text command} {
    if {[catch {uplevel #0 $text} message]} {
      return -code error $message
    }
    if {[lindex $command 0] in {resize remove} && [est::have_estimated_parasitics]} {
      estimate_parasitics -placement
    }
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
    set code [catch {detailed_placement} message]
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
