# nsukka-skew setup file

namespace eval nsukka_skew {

  variable defaults [dict create \
    rc_script {} \
    rc_rules {} \
    rc_scale {max 1.12 min 0.88} \
    derate 0.05 \
    latency_max {} \
    spread_max {} \
    cap_guard 0.14 \
    window {} \
    setup_guard 0.05 \
    shift_cost 0.01 \
    edit_cost 0.002 \
    hold_weight {} \
    hold_room_max 0.28 \
    trim_max_shift 0.15 \
    trim_hold_guard 0.065 \
    port_skew_max {} \
    dont_touch {} \
    engine {} \
    openroad {} \
    jobs 3 \
    delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} \
    buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1} \
    clock_mux_cells {sg13g2_mux2_1 S sg13g2_mux2_2 S sg13g2_mux4_1 {S0 S1}} \
    fanout_max 8 \
    slew_max 0.150 \
    slew_margin 0.10 \
    legal_move_max 80.0 \
    realized_delay_tolerance 0.020 \
    realized_delay_fraction 0.10 \
    tolerance {} \
    endpoint_paths 8 \
    move_candidates 4 \
    routing_layers {Metal2 Metal5} \
    routing_adjustment 0.05 \
    trim_band {} \
  ]

  variable required {modes corners}

  # Read a setup script in an interpreter of its own
  proc read_setup {file} {
    variable defaults
    variable required
    if {![file readable $file]} {
      fail "setup file $file cannot be read"
    }
    set child [interp create]
    $child eval [list set setup [dict create]]
    if {[catch {$child eval [list source $file]} message]} {
      interp delete $child
      fail "setup file $file: $message"
    }
    if {[catch {$child eval {dict size $setup}}]} {
      interp delete $child
      fail "setup file $file does not leave a dict in the variable setup"
    }
    set given [$child eval {set setup}]
    interp delete $child

    foreach key [dict keys $given] {
      if {$key ni $required && ![dict exists $defaults $key]} {
        fail "setup file $file: unknown key $key"
      }
    }
    foreach key $required {
      if {![dict exists $given $key]} {
        fail "setup file $file: the key $key is missing"
      }
    }

    set setup [dict merge $defaults $given]
    set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : ""}] platforms ihp-sg13g2]
    if {[dict get $setup rc_script] eq ""} {
      dict set setup rc_script [file join $platform setRC.tcl]
    }
    if {[dict get $setup rc_rules] eq ""} {
      dict set setup rc_rules [file join $platform IHP_rcx_patterns.rules]
    }
    if {[dict get $setup engine] eq ""} {
      variable home
      dict set setup engine [file normalize [file join $home .. build engine skew_engine]]
    }
    if {[dict get $setup openroad] eq ""} {
      dict set setup openroad [info nameofexecutable]
    }
    check_setup $setup $file
    if {[dict get $setup tolerance] eq ""} {
      dict set setup tolerance [expr {[dict get $setup setup_guard] / 10.0}]
    }
    return $setup
  }

  proc check_setup {setup file} {
    # Modes
    set modes [dict get $setup modes]
    if {[catch {dict size $modes}] || [dict size $modes] == 0} {
      fail "setup file $file: modes must map each mode name to its settings"
    }
    dict for {mode settings} $modes {
      if {![regexp {^[A-Za-z0-9_.-]+$} $mode]} {
        fail "setup file $file: mode name '$mode' is not a plain word"
      }
      if {[catch {dict get $settings sdc} sdc] || [llength $sdc] == 0} {
        fail "setup file $file: mode $mode has no sdc"
      }
      foreach key [dict keys $settings] {
        if {$key ni {sdc variables}} {
          fail "setup file $file: mode $mode: unknown key $key"
        }
      }
      foreach path $sdc { need_file $path "mode $mode sdc" }
    }

    # Corners
    set corners [dict get $setup corners]
    if {[catch {dict size $corners}]} {
      fail "setup file $file: corners must map slow, fast and typical to their settings"
    }
    foreach corner {slow fast typical} {
      if {![dict exists $corners $corner]} {
        fail "setup file $file: corner $corner is missing"
      }
    }
    dict for {corner settings} $corners {
      if {$corner ni {slow fast typical}} {
        fail "setup file $file: unknown corner $corner (slow, fast and typical are known)"
      }
      foreach key [dict keys $settings] {
        if {$key ni {liberty rc spef}} {
          fail "setup file $file: corner $corner: unknown key $key"
        }
      }
      if {[catch {dict get $settings liberty} libraries] || [llength $libraries] == 0} {
        fail "setup file $file: corner $corner has no liberty"
      }
      foreach path $libraries { need_file $path "corner $corner liberty" }
      if {[dict exists $settings rc] && [dict get $settings rc] ni {max min}} {
        fail "setup file $file: corner $corner: rc must be max or min"
      }
      if {[dict exists $settings spef]} {
        need_file [dict get $settings spef] "corner $corner spef"
      }
    }

    # Numbers
    foreach key {derate setup_guard cap_guard shift_cost edit_cost hold_room_max trim_max_shift trim_hold_guard slew_margin
        routing_adjustment legal_move_max realized_delay_tolerance realized_delay_fraction} {
      if {![finite_number [dict get $setup $key]] || [dict get $setup $key] < 0} {
        fail "setup file $file: $key must be a number of at least 0"
      }
    }
    if {![finite_number [dict get $setup slew_max]] || [dict get $setup slew_max] <= 0} {
      fail "setup file $file: slew_max must be a positive number"
    }
    if {[dict get $setup slew_margin] >= 1} {
      fail "setup file $file: slew_margin must be a number of at least 0 and below 1"
    }
    foreach key {window tolerance} {
      set value [dict get $setup $key]
      if {$value ne "" && (![finite_number $value] || $value < 0)} {
        fail "setup file $file: $key must be empty or a number of at least 0"
      }
    }
    foreach key {latency_max spread_max hold_weight port_skew_max} {
      set value [dict get $setup $key]
      if {$value ne "" && (![finite_number $value] || $value <= 0)} {
        fail "setup file $file: $key must be empty or a positive number"
      }
    }
    set guard [dict get $setup cap_guard]
    if {[dict get $setup latency_max] ne "" && $guard >= [dict get $setup latency_max]} {
      fail "setup file $file: cap_guard must lie below latency_max"
    }
    if {[dict get $setup spread_max] ne "" && $guard > [dict get $setup spread_max]} {
      fail "setup file $file: cap_guard must not exceed spread_max"
    }
    foreach key {jobs fanout_max endpoint_paths move_candidates} {
      if {![string is integer -strict [dict get $setup $key]] || [dict get $setup $key] < 1} {
        fail "setup file $file: $key must be a positive integer"
      }
    }
    set band [dict get $setup trim_band]
    if {$band ne ""} {
      if {[catch {dict size $band}] || [lsort [dict keys $band]] ne {tns wns}} {
        fail "setup file $file: trim_band must be empty or map wns and tns to numbers"
      }
      dict for {figure value} $band {
        if {![finite_number $value] || $value < 0} {
          fail "setup file $file: trim_band $figure must be a number of at least 0"
        }
      }
    }
    dict for {role scale} [dict get $setup rc_scale] {
      if {$role ni {max min} || ![finite_number $scale]} {
        fail "setup file $file: rc_scale must map max and min to numbers"
      }
    }

    # Tools and cells
    need_file [dict get $setup rc_script] rc_script
    if {![file executable [dict get $setup engine]]} {
      fail "setup file $file: engine [dict get $setup engine] is not an executable file"
    }
    foreach key {delay_cells buffer_cells clock_gate_cells} {
      foreach cell [dict get $setup $key] {
        if {[[ord::get_db] findMaster $cell] eq "NULL"} {
          fail "setup file $file: $key names $cell, which the database does not hold"
        }
      }
    }
    foreach cell [dict get $setup delay_cells] {
      if {[get_lib_cells -quiet */$cell] eq ""} {
        fail "setup file $file: delay cell $cell has no Liberty in this session"
      }
    }
    check_macro_views $setup $file
  }

  # A number that is neither NaN nor infinite
  # string is double takes both, and every comparison with NaN is false.
  proc finite_number {value} {
    return [expr {[string is double -strict $value] && $value == $value && abs($value) < 1e300}]
  }

  # Largest typical clock slew that a placement estimate may show
  # Routing adds to the estimate, so the menu and the realization check keep
  # the share slew_margin of slew_max free; routed slews meet slew_max itself.
  proc placed_slew_limit {setup} {
    return [expr {[dict get $setup slew_max] * (1.0 - [dict get $setup slew_margin])}]
  }

  # Refuse a corner without a view of a macro in the block
  # Each timing session reads only its corner's Liberty files. Without a
  # macro's view the session times the block without the macro's arcs, and
  # a trial session later stops on a NULL instance.
  proc check_macro_views {setup file} {
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
      fail "setup file $file: no design is loaded, so the macros' Liberty views cannot be checked"
    }
    set macros [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && ![dict exists $macros [$master getName]]} {
        dict set macros [$master getName] [$inst getName]
      }
    }
    set cells [dict create]
    foreach corner {slow fast typical} {
      set defined [dict create]
      foreach path [dict get $setup corners $corner liberty] {
        if {![dict exists $cells $path]} {
          dict set cells $path [liberty_cells $path]
        }
        foreach name [dict get $cells $path] { dict set defined $name 1 }
      }
      foreach master [lsort [dict keys $macros]] {
        if {![dict exists $defined $master]} {
          fail "setup file $file: corner $corner has no Liberty view of macro $master\
            (instance [dict get $macros $master]), so its timing sessions cannot time it.\
            Add the macro's $corner view to the corner's liberty list."
        }
      }
    }
  }

  # Read the cell names of a Liberty file
  proc liberty_cells {path} {
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $path]} {
      set text [zlib gunzip $text]
    }
    set names {}
    foreach {- name} [regexp -all -inline {\mcell\s*\(\s*"?([^\s")]+)"?\s*\)} $text] {
      lappend names $name
    }
    return $names
  }

  proc need_file {path what} {
    if {![file readable $path]} {
      fail "$what: file $path cannot be read"
    }
  }
}
