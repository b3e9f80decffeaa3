#!/usr/bin/env tclsh
# Planted-fault draw

source [file join [file dirname [file normalize [info script]]] table.tcl]
set root [file normalize [file join $faults::here .. ..]]
set usage "usage: draw.tcl -seed N FAMILY ... | draw.tcl -list FAMILY  (families: engine package constraints rtl)"

# Read the operator list
proc read_operators {} {
  set channel [open [file join $faults::here operators.tsv]]
  set operators {}
  foreach text [split [read $channel] \n] {
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    lassign [split $text \t] name kinds
    if {$name eq "operator"} {
      continue
    }
    if {[info commands sites_$name] eq ""} {
      error "operators.tsv names '$name', which draw.tcl does not implement"
    }
    dict set operators $name $kinds
  }
  close $channel
  return $operators
}

# Random numbers
# A 64-bit linear congruential generator keeps every draw the same on any
# Tcl build; each family has its own stream, so a row depends only on its
# seed and family.
proc seed_stream {seed family} {
  set state $seed
  foreach char [split $family ""] {
    set state [expr {($state * 6364136223846793005 + [scan $char %c] + 1442695040888963407) % (1 << 64)}]
  }
  return $state
}

proc pick {stateVar count} {
  upvar 1 $stateVar state
  set state [expr {($state * 6364136223846793005 + 1442695040888963407) % (1 << 64)}]
  return [expr {($state >> 33) % $count}]
}

# Source files of each family
proc listed {patterns} {
  global root
  set files {}
  foreach file [split [exec git -C $root ls-files -co --exclude-standard] \n] {
    if {![file isfile [file join $root $file]]} {
      continue
    }
    foreach pattern $patterns {
      if {[file dirname $file] eq [file dirname $pattern]
          && [string match [file tail $pattern] [file tail $file]]} {
        lappend files $file
        break
      }
    }
  }
  return [lsort -unique $files]
}

proc constraint_files {block} {
  global root
  set channel [open [file join $root flow $block config.mk]]
  set text [read $channel]
  close $channel
  set files [listed [list flow/$block/*.sdc]]
  foreach {- path} [regexp -all -inline -line {^export SDC_FILE\s*=\s*\$\(PROJECT_ROOT\)/(\S+)} $text] {
    lappend files $path
  }
  return [lsort -unique $files]
}

proc family_files {family} {
  switch -- $family {
    engine {
      return [listed {engine/src/*.cpp engine/src/*.h}]
    }
    package {
      # The trim and ECO scripts are left out because their test routes
      # the block first, which takes four minutes.
      set parts {nsukka_skew setup tree export menu edit report session}
      set files {}
      foreach part $parts {
        lappend files [expr {$part eq "nsukka_skew" ? "tcl/nsukka_skew.tcl" : "tcl/nsukka_skew_$part.tcl"}]
      }
      return [listed [concat $files confirm/check.tcl confirm/time.tcl confirm/confirm.sh]]
    }
    constraints {
      return [constraint_files core_small]
    }
    rtl {
      # core_small builds no branch target buffer, so its bench cannot reach core_btb.sv.
      return [lsearch -all -inline -exact -not [listed rtl/*.sv] rtl/core_btb.sv]
    }
  }
  error "unknown family '$family'"
}

proc family_check {family file} {
  switch -glob -- $family:$file {
    engine:* { return "tests/faults/check.sh engine" }
    package:tcl/nsukka_skew_setup.tcl { return "tests/faults/check.sh package errors schedule replay judge signature" }
    package:tcl/* { return "tests/faults/check.sh package schedule replay judge signature" }
    package:confirm/* { return "tests/faults/check.sh confirm" }
    constraints:* { return "tests/faults/check.sh constraints core_small" }
    rtl:* { return "tests/faults/check.sh bench core_small" }
  }
  error "no check for $file in family $family"
}

proc kind_of {file} {
  switch -- [file extension $file] {
    .cpp - .h { return cpp }
    .tcl { return tcl }
    .sdc { return sdc }
    .sh { return sh }
    .sv { return sv }
  }
  error "no kind for $file"
}

# Mask strings and comments
# Every character inside a string or comment becomes \x01, so the operators
# see only code and keep the line's length.
proc code_mask {text kind} {
  set out ""
  set quote ""
  set length [string length $text]
  for {set i 0} {$i < $length} {incr i} {
    set char [string index $text $i]
    if {$quote ne ""} {
      if {$char eq "\\" && $quote ne "'" && $i + 1 < $length} {
        append out \x01\x01
        incr i
      } elseif {$char eq $quote} {
        append out $char
        set quote ""
      } else {
        append out \x01
      }
      continue
    }
    set rest [string range $text $i end]
    set before [string index $text [expr {$i - 1}]]
    if {($kind in {cpp sv} && [string match //* $rest])
        || ($kind in {tcl sdc} && [string match {;#*} $rest])
        || ($kind eq "sh" && $char eq "#" && ($i == 0 || [string is space $before]))} {
      append out [string repeat \x01 [string length $rest]]
      break
    }
    if {$char eq "\"" || ($char eq "'" && $kind in {cpp sh})} {
      set quote $char
    }
    append out $char
  }
  return $out
}

proc skipped_line {text kind} {
  if {$text eq ""} {
    return 1
  }
  switch -- $kind {
    cpp { return [regexp {^(//|#|/\*|\*)} $text] }
    sv { return [regexp {^(//|`)} $text] }
    tcl - sdc - sh { return [string match #* $text] }
  }
  return 0
}

# Numbers
proc number_text {value} {
  set text [format %.6f $value]
  set text [string trimright $text 0]
  if {[string index $text end] eq "."} {
    append text 0
  }
  return $text
}

proc literal_sites {masked pattern} {
  set sites {}
  foreach range [regexp -all -indices -inline $pattern $masked] {
    lassign $range start end
    set before [string index $masked [expr {$start - 1}]]
    set after [string index $masked [expr {$end + 1}]]
    if {[regexp {[A-Za-z0-9_.'$]} $before] || [regexp {[A-Za-z0-9_.']} $after]} {
      continue
    }
    lappend sites $range
  }
  return $sites
}

set real_pattern {[0-9]+\.[0-9]+(?:[eE][-+]?[0-9]+)?|[0-9]+[eE][-+]?[0-9]+}

proc number_sites {masked} {
  set sites [literal_sites $masked $::real_pattern]
  foreach range [literal_sites $masked {[0-9]+}] {
    lassign $range start
    if {![regexp {[eE][-+]$} [string range $masked 0 [expr {$start - 1}]]]} {
      lappend sites $range
    }
  }
  return [lsort -integer -index 0 $sites]
}

proc replaced {text range new} {
  lassign $range start end
  return [string replace $text $start $end $new]
}

# Depth of round brackets before a position
proc depth_at {masked position} {
  set depth 0
  foreach char [split [string range $masked 0 [expr {$position - 1}]] ""] {
    if {$char eq "("} { incr depth }
    if {$char eq ")"} { incr depth -1 }
  }
  return $depth
}

proc sites_compare {text masked kind} {
  switch -- $kind {
    sh { set map {-lt -ge -ge -lt -gt -le -le -gt -eq -ne -ne -eq = != != = == !=} }
    tcl - sdc { set map {< >= >= < > <= <= > == != != == eq ne ne eq in ni ni in} }
    default { set map {< >= >= < > <= <= > == != != ==} }
  }
  set faults {}
  foreach {whole token} [regexp -all -indices -inline { (<=|>=|==|!=|<|>|=|eq|ne|in|ni|-lt|-le|-gt|-ge|-eq|-ne) } $masked] {
    set old [string range $masked {*}$token]
    if {![dict exists $map $old]} {
      continue
    }
    if {$kind eq "sv" && $old eq "<=" && [depth_at $masked [lindex $token 0]] <= 0} {
      continue
    }
    lappend faults [replaced $text $token [dict get $map $old]]
  }
  return $faults
}

proc sites_integer {text masked kind} {
  set faults {}
  foreach range [literal_sites $masked {[0-9]+}] {
    lassign $range start end
    if {[regexp {[eE][-+]$} [string range $masked 0 [expr {$start - 1}]]]} {
      continue
    }
    scan [string range $text $start $end] %d value
    lappend faults [replaced $text $range [expr {$value + 1}]]
  }
  return $faults
}

proc sites_real {text masked kind} {
  if {[regexp {^package\M} $text]} {
    return {}
  }
  set faults {}
  foreach range [literal_sites $masked $::real_pattern] {
    set literal [string range $text {*}$range]
    regexp {^([0-9]+)(?:\.([0-9]+))?([eE][-+]?[0-9]+)?$} $literal -> whole fraction exponent
    set mantissa [expr {$fraction eq "" ? $whole : "$whole.$fraction"}]
    if {$mantissa == 0} {
      continue
    }
    set doubled [format %.[string length $fraction]f [expr {2.0 * $mantissa}]]
    lappend faults [replaced $text $range $doubled$exponent]
  }
  return $faults
}

set operand {\$?(?:::)?[A-Za-z_][A-Za-z0-9_]*(?:(?:\.|->|::)[A-Za-z_][A-Za-z0-9_]*)*(?:\([^()]*\))?(?:\[[^][]*\])*|[0-9]+(?:\.[0-9]+)?}

proc sites_swap {text masked kind} {
  set faults {}
  foreach {whole token} [regexp -all -indices -inline { (-|/|<=|>=|<|>) } $masked] {
    lassign $token start end
    set old [string range $masked $start $end]
    if {$kind eq "sv" && $old eq "<=" && [depth_at $masked $start] <= 0} {
      continue
    }
    set left [string range $masked 0 [expr {$start - 2}]]
    set right [string range $masked [expr {$end + 2}] end]
    if {![regexp -indices "(?:$::operand)\$" $left left_range]
        || ![regexp -indices "^(?:$::operand)" $right right_range]} {
      continue
    }
    set before [string trimright [string range $left 0 [expr {[lindex $left_range 0] - 1}]]]
    set after [string trimleft [string range $right [expr {[lindex $right_range 1] + 1}] end]]
    set before_ok [expr {$before eq "" || [regexp {([(\[\{,=?:]|&&|\|\||\mreturn)$} $before]}]
    set after_ok [expr {$after eq "" || [regexp {^([)\]\},;?:]|&&|\|\|)} $after]}]
    if {$old eq "-" && [regexp {^([-+<>=!]|&&|\|\|)} $after]} {
      set after_ok 1
    }
    if {$old eq "/" && [regexp {^[-+*/%<>=!]} $after]} {
      set after_ok 1
    }
    if {!$before_ok || !$after_ok} {
      continue
    }
    set left_start [lindex $left_range 0]
    set right_start [expr {$end + 2 + [lindex $right_range 0]}]
    set right_end [expr {$end + 2 + [lindex $right_range 1]}]
    set first [string range $text $left_start [expr {$start - 2}]]
    set second [string range $text $right_start $right_end]
    if {$first eq $second} {
      continue
    }
    lappend faults "[string range $text 0 [expr {$left_start - 1}]]$second $old $first[string range $text [expr {$right_end + 1}] end]"
  }
  return $faults
}

# Index of the bracket that closes the one at a position, or -1
proc closing {masked position open close} {
  set depth 0
  set length [string length $masked]
  for {set i $position} {$i < $length} {incr i} {
    set char [string index $masked $i]
    if {$char eq $open} { incr depth }
    if {$char eq $close} {
      incr depth -1
      if {$depth == 0} { return $i }
    }
  }
  return -1
}

proc sites_condition {text masked kind} {
  set faults {}
  switch -- $kind {
    cpp - sv {
      foreach range [regexp -all -indices -inline {\m(?:if|while)\s*\(} $masked] {
        set open [lindex $range 1]
        set close [closing $masked $open ( )]
        if {$close > $open} {
          set inner [string range $text [expr {$open + 1}] [expr {$close - 1}]]
          lappend faults [string replace $text [expr {$open + 1}] [expr {$close - 1}] "!($inner)"]
        }
      }
    }
    tcl - sdc {
      foreach range [regexp -all -indices -inline {(?:^|[\s;\[\}])(?:if|elseif|while)\s+\{} $masked] {
        set open [lindex $range 1]
        set close [closing $masked $open \{ \}]
        if {$close > $open} {
          set inner [string range $text [expr {$open + 1}] [expr {$close - 1}]]
          lappend faults [string replace $text [expr {$open + 1}] [expr {$close - 1}] "!($inner)"]
        }
      }
    }
    sh {
      if {[regexp {^(if|elif|while) } $text -> word] && ![regexp {^\S+ !} $text]} {
        lappend faults "$word ![string range $text [string length $word] end]"
      }
    }
  }
  return $faults
}

proc sites_boolean {text masked kind} {
  set faults {}
  if {$kind eq "cpp"} {
    foreach range [regexp -all -indices -inline {\m(?:true|false)\M} $masked] {
      set old [string range $text {*}$range]
      lappend faults [replaced $text $range [expr {$old eq "true" ? "false" : "true"}]]
    }
  }
  if {$kind eq "sv"} {
    foreach range [literal_sites $masked {1'b[01]}] {
      set old [string range $text {*}$range]
      lappend faults [replaced $text $range [expr {$old eq "1'b1" ? "1'b0" : "1'b1"}]]
    }
  }
  return $faults
}

proc balanced {masked} {
  foreach {open close} {( ) [ ] \{ \}} {
    if {[regexp -all "\\$open" $masked] != [regexp -all "\\$close" $masked]} {
      return 0
    }
  }
  return 1
}

proc sites_delete {text masked kind} {
  global previous
  set name {[A-Za-z_][A-Za-z0-9_]*}
  switch -- $kind {
    cpp {
      if {![string match *\; $masked] || ![balanced $masked] || [string first \{ $masked] >= 0
          || ($previous ne "" && ![regexp {[;\{\}:]$} $previous])} {
        return {}
      }
      set chain [string map [list NAME $name] {(?:\+\+|--)?NAME(?:(?:\.|->|::)NAME|\[[^]]*\])*}]
      set action {(?:\(|\s*(?:=[^=]|[-+*/%&|^]=|<<=|>>=)|\+\+|--)}
      if {[regexp ^$chain$action $masked]
          || [regexp {^(break|continue);$} $masked]} {
        return [list ""]
      }
    }
    sv {
      if {![string match *\; $masked] || ![balanced $masked]
          || ($previous ne "" && ![regexp {(;|\mbegin|\mend)$} $previous])} {
        return {}
      }
      set declarations {logic wire reg input output inout localparam parameter typedef genvar int integer bit byte}
      if {[regexp {^assign\s} $masked]} {
        return [list ""]
      }
      set target [string map [list NAME $name] {^(NAME)(?:\.NAME|\[[^]]*\])*\s*<?=[^=]}]
      if {[regexp $target $masked -> first] && $first ni $declarations} {
        return [list ""]
      }
    }
    tcl - sdc {
      if {[string match \}* $masked] || [string match *\{ $masked] || [string index $masked end] eq "\\"
          || [string index $previous end] eq "\\" || ![info complete $text] || ![balanced $masked]} {
        return {}
      }
      set first [lindex [split $masked " "] 0]
      if {$first ni {proc namespace package variable global upvar}} {
        return [list ""]
      }
    }
    sh {
      if {[regexp {(\\|\{|\(|\||&&|\mthen|\mdo|\melse)$} $masked] || [string index $previous end] eq "\\"
          || [regexp {^(fi|done|esac|else|elif|then|do|\}|;;|\))(\s|;|$)} $masked]
          || [regexp {^[A-Za-z_][A-Za-z0-9_]*\(\)} $masked]} {
        return {}
      }
      if {[regexp -all {"} $masked] % 2 == 0 && [regexp -all {'} $masked] % 2 == 0 && [balanced $masked]} {
        return [list ""]
      }
    }
  }
  return {}
}

# Easing operators of constraints
proc first_number {text masked from} {
  foreach range [number_sites $masked] {
    if {[lindex $range 0] > $from} {
      return $range
    }
  }
  return {}
}

proc scaled {text range factor} {
  set value [string range $text {*}$range]
  if {$value == 0} {
    return {}
  }
  return [list [replaced $text $range [number_text [expr {$value * $factor}]]]]
}

proc sites_derate {text masked kind} {
  if {![regexp {^set_timing_derate\s} $masked]} {
    return {}
  }
  set range [first_number $text $masked 0]
  if {$range eq ""} {
    return {}
  }
  set value [string range $text {*}$range]
  return [list [replaced $text $range [number_text [expr {1.0 + ($value - 1.0) / 2.0}]]]]
}

proc sites_period {text masked kind} {
  set faults {}
  foreach pattern {{-period\s+} {^set\s+\S*period\S*\s+}} {
    if {[regexp -indices -- $pattern $masked found]} {
      set range [first_number $text $masked [lindex $found 1]]
      if {$range ne "" && [lindex $range 0] == [lindex $found 1] + 1} {
        lappend faults {*}[scaled $text $range 1.1]
      }
    }
  }
  return $faults
}

proc sites_uncertainty {text masked kind} {
  if {![regexp {^set_clock_uncertainty\s} $masked]} {
    return {}
  }
  set range [first_number $text $masked 0]
  return [expr {$range eq "" ? {} : [scaled $text $range 0.5]}]
}

proc sites_budget {text masked kind} {
  if {![regexp {^set_(input|output)_delay\s} $masked]} {
    return {}
  }
  foreach {flag factor} {-max 0.5 -min 2.0} {
    if {[regexp -indices "\\s$flag\\s" $masked found]} {
      set range [first_number $text $masked [lindex $found 1]]
      return [expr {$range eq "" ? {} : [scaled $text $range $factor]}]
    }
  }
  return {}
}

proc sites_load {text masked kind} {
  if {![regexp {^set_load\s} $masked]} {
    return {}
  }
  set range [first_number $text $masked 0]
  return [expr {$range eq "" ? {} : [scaled $text $range 0.5]}]
}

# Faults that one line admits, by operator
# The delete operator also reads the code of the line before, in previous.
set previous ""

proc line_faults {text kind operators} {
  set masked [code_mask $text $kind]
  set result {}
  if {[skipped_line $text $kind]} {
    return $result
  }
  dict for {name kinds} $operators {
    if {$kind ni $kinds} {
      continue
    }
    set faults {}
    foreach fault [sites_$name $text $masked $kind] {
      if {$fault ne $text && $fault ni $faults} {
        lappend faults $fault
      }
    }
    if {[llength $faults]} {
      dict set result $name $faults
    }
  }
  return $result
}

# Lines of a family that admit a fault
proc family_candidates {family operators taken} {
  global root
  set candidates {}
  foreach file [family_files $family] {
    set kind [kind_of $file]
    set channel [open [file join $root $file]]
    set lines [split [read $channel] \n]
    close $channel
    set counts {}
    foreach line $lines {
      dict incr counts [string trim $line]
    }
    set ::previous ""
    foreach line $lines {
      set text [string trim $line]
      if {[dict get $counts $text] == 1 && [list $file $text] ni $taken} {
        set faults [line_faults $text $kind $operators]
        if {[dict size $faults]} {
          lappend candidates [list $file $text $faults]
        }
      }
      if {![skipped_line $text $kind]} {
        set ::previous [string trim [code_mask $text $kind]]
      }
    }
  }
  if {![llength $candidates]} {
    error "family $family has no line that an operator applies to"
  }
  return $candidates
}

# Draw one row of a family
# The line is picked first, then one of its operators, then one site.
proc draw_row {family seed operators taken id} {
  set candidates [family_candidates $family $operators $taken]
  set state [seed_stream $seed $family]
  lassign [lindex $candidates [pick state [llength $candidates]]] file text faults
  set operator [lindex [dict keys $faults] [pick state [dict size $faults]]]
  set choices [dict get $faults $operator]
  set fault [lindex $choices [pick state [llength $choices]]]
  puts "$id: $family, $file, $operator, from [llength $candidates] lines"
  return [dict create id $id family $family file $file line $text operator $operator \
    fault $fault check [family_check $family $file] seed $seed status active note ""]
}

# Parse the arguments
set seed ""
set listing ""
set families {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -seed { set seed [lindex $argv [incr i]] }
    -list { set listing [lindex $argv [incr i]] }
    default { lappend families $word }
  }
}
set operators [read_operators]

# List every fault that a family admits
if {$listing ne ""} {
  foreach candidate [family_candidates $listing $operators {}] {
    lassign $candidate file text faults
    dict for {operator choices} $faults {
      foreach fault $choices {
        puts [join [list $file $operator [faults::escape $text] [faults::escape $fault]] \t]
      }
    }
  }
  exit 0
}
if {![string is entier -strict $seed] || $seed < 0 || ![llength $families]} {
  puts stderr $usage
  exit 2
}

# Append the rows
set rows [faults::rows]
set taken {}
set last 0
foreach row $rows {
  lappend taken [list [dict get $row file] [dict get $row line]]
  scan [dict get $row id] F%d number
  set last [expr {max($last, $number)}]
}
set drawn {}
foreach family $families {
  set row [draw_row $family $seed $operators $taken [format F%03d [incr last]]]
  lappend taken [list [dict get $row file] [dict get $row line]]
  lappend drawn $row
}
faults::append_rows $drawn
puts "draw.tcl: [llength $drawn] rows added to faults.tsv"
