# Excepted endpoints of one mode, by the exception that covers them: openroad -exit scripts/excepted_endpoints.tcl
# Reads FTM_ODB, FTM_SDC, FTM_MODE and FTM_SLOW_LIBS (and FTM_ROOT, which flow/flow.sdc needs).

foreach variable {FTM_ODB FTM_SDC FTM_MODE FTM_SLOW_LIBS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL setup: $variable is not set"
    exit 1
  }
}
foreach file [list $::env(FTM_ODB) $::env(FTM_SDC) {*}$::env(FTM_SLOW_LIBS)] {
  if {![file readable $file]} {
    puts "FAIL setup: $file can't be read"
    exit 1
  }
}
set mode $::env(FTM_MODE)
set sdc_file [file normalize $::env(FTM_SDC)]

proc fail {text} {
  puts "FAIL $::mode: $text"
  exit 1
}

suppress_message STA 1212
read_db $::env(FTM_ODB)
foreach lib $::env(FTM_SLOW_LIBS) { read_liberty $lib }

# commands of an SDC file with their first and last lines
proc file_commands {file} {
  if {[info exists ::commands($file)]} { return $::commands($file) }
  set handle [open $file]
  set number 0
  set text ""
  set found {}
  while {[gets $handle line] >= 0} {
    incr number
    if {$text eq ""} { set first $number }
    append text $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $text]} continue
    set flat [regsub -all {\s+} [string trim [string map {"\\\n" " "} $text]] " "]
    if {$flat ne "" && ![string match "#*" $flat]} { lappend found [list $first $number $flat] }
    set text ""
  }
  close $handle
  set ::commands($file) $found
  return $found
}

# read_sdc evaluates its file command by command and keeps the last line read. A file that
# it sources shows as a source frame instead.
proc sdc_location {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      return [list [file normalize [dict get $frame file]] [dict get $frame line]]
    }
  }
  return [list [file normalize [info script]] $::sta::include_line]
}

proc sdc_command {location} {
  lassign $location file line
  foreach command [file_commands $file] {
    lassign $command first last text
    if {$line >= $first && $line <= $last} { return [list $file $first $last $text] }
  }
  return [list $file $line $line "?"]
}

# Every pattern given to a get_ command while the SDC is read must match something on its own.
set unmatched {}
set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach command $getters {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-of_objects -filter -hsc}} {
        lappend flags $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [uplevel 1 [list ::sdc_COMMAND -quiet {*}$flags $pattern]]]} {
        lappend ::unmatched [list [sdc_location] "COMMAND $pattern"]
      }
    }
    uplevel 1 [list ::sdc_COMMAND {*}$args]
  }]
}

# Path exceptions and clock groups are recorded and set only after their paths are found,
# because a false path or a group removes the very paths that show what it covers. Case analysis
# and disabled arcs are set at once, since the rest of the SDC is read through them.
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [dict create command COMMAND words $args where [sdc_command [sdc_location]]]
  }]
}
foreach command {set_case_analysis set_disable_timing} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [dict create command COMMAND words $args where [sdc_command [sdc_location]]]
    uplevel 1 [list ::sdc_COMMAND {*}$args]
  }]
}

# flow/flow.sdc takes back the case analysis of the file it sources.
rename ::unset_case_analysis ::sdc_unset_case_analysis
proc ::unset_case_analysis {args} {
  set freed {}
  foreach object [lindex $args end] { dict set freed [get_full_name $object] 1 }
  set kept {}
  foreach exception $::exceptions {
    set held 0
    if {[dict get $exception command] eq "set_case_analysis"} {
      set held 1
      foreach object [lindex [dict get $exception words] end] {
        if {![dict exists $freed [get_full_name $object]]} { set held 0 }
      }
    }
    if {!$held} { lappend kept $exception }
  }
  set ::exceptions $kept
  uplevel 1 [list ::sdc_unset_case_analysis {*}$args]
}

if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc stopped: $message"
}
foreach command $getters {
  rename ::$command {}
  rename ::sdc_$command ::$command
}
if {![llength $exceptions]} {
  fail "[file tail $sdc_file] holds no exception"
}

# An object given by name must be found by the timer.
proc resolve {objects label} {
  if {![llength $objects]} { error "$label names nothing" }
  set found {}
  foreach object $objects {
    if {[regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $object]} {
      lappend found $object
      continue
    }
    set matches {}
    foreach getter {get_clocks get_ports get_pins get_cells} {
      set matches [$getter -quiet $object]
      if {[llength $matches]} break
    }
    if {![llength $matches]} { error "$label $object matches nothing" }
    lappend found {*}$matches
  }
  return $found
}

# from, thrus and to as words for find_timing_paths, the sides (max, min) that the exception
# covers, the groups of set_clock_groups, and the objects of case analysis and disabled arcs
proc parse_exception {command words} {
  set parts [dict create from {} thrus {} to {} sides {max min} rise_fall "" groups {} objects {}]
  if {$command in {set_case_analysis set_disable_timing}} {
    dict set parts objects [resolve [lindex $words end] object]
    return $parts
  }
  switch $command {
    set_max_delay - set_multicycle_path { dict set parts sides max }
    set_min_delay { dict set parts sides min }
  }
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -from - -rise_from - -fall_from { dict lappend parts from $word [resolve [lindex $words [incr i]] $word] }
      -to - -rise_to - -fall_to { dict lappend parts to $word [resolve [lindex $words [incr i]] $word] }
      -through - -rise_through - -fall_through { dict lappend parts thrus $word [resolve [lindex $words [incr i]] $word] }
      -group { dict lappend parts groups [resolve [lindex $words [incr i]] $word] }
      -setup { dict set parts sides max }
      -hold { dict set parts sides min }
      -rise { dict set parts rise_fall _rise }
      -fall { dict set parts rise_fall _fall }
      -name - -comment { incr i }
      -ignore_clock_latency - -reset_path - -start - -end - -asynchronous - -logically_exclusive -
      -physically_exclusive - -allow_paths {}
      default {
        if {![string is double -strict $word]} { error "$word is not understood" }
      }
    }
  }
  if {$command eq "set_clock_groups"} {
    if {![llength [dict get $parts groups]]} { error "it names no group" }
  } elseif {![llength [concat [dict get $parts from] [dict get $parts thrus] [dict get $parts to]]]} {
    error "it names no -from, -through or -to"
  }
  return $parts
}

# Endpoints are output ports and pins that carry a setup or hold check.
proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return [expr {[get_property $pin direction] eq "output" ? "output" : ""}]
  }
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} { return "" }
  set name [$cell name]
  if {![info exists ::check_ports($name)]} {
    set ports {}
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] in {setup hold recovery removal}} { dict set ports [[$arcs to] name] 1 }
    }
    set ::check_ports($name) $ports
  }
  if {![dict exists $::check_ports($name) [$pin port_name]]} { return "" }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { return SRAM }
  return register
}

set kinds {}
set endpoints {}
foreach inst [concat [list [sta::top_instance]] [get_cells *]] {
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set kind [endpoint_kind $pin]
    if {$kind eq ""} continue
    dict set kinds [get_full_name $pin] $kind
    lappend endpoints $pin
  }
  $pins finish
}

set all_paths {-group_path_count 100000000 -endpoint_path_count 1}

# The timer also ends paths at inputs where a constant stops them. Those pins are kept apart.
proc path_end_names {path_ends variable {others_variable ""}} {
  upvar 1 $variable found
  if {$others_variable ne ""} { upvar 1 $others_variable others }
  foreach path_end $path_ends {
    set name [get_full_name [$path_end pin]]
    if {[dict exists $::kinds $name]} {
      dict set found $name 1
    } elseif {$others_variable ne ""} {
      dict set others $name 1
    }
  }
}

# endpoints of the paths that an exception names, while none is set, and the other pins
proc path_endpoints {from thrus to sides rise_fall} {
  set found {}
  set others {}
  foreach side $sides {
    path_end_names [find_timing_paths {*}$from {*}$thrus {*}$to -path_delay $side$rise_fall -unconstrained {*}$::all_paths] found others
  }
  return [list $found $others]
}

# endpoints checked against a clock, leaving out path delays and unconstrained paths
proc timed_endpoints {} {
  set checked {}
  foreach path_end [find_timing_paths -path_delay min_max {*}$::all_paths] {
    if {![$path_end is_path_delay] && ![$path_end is_unconstrained]} { lappend checked $path_end }
  }
  set found {}
  path_end_names $checked found
  return $found
}

proc constant_endpoints {} {
  set found {}
  foreach pin $::endpoints {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { dict set found [get_full_name $pin] 1 }
  }
  return $found
}

# paths of each path exception and clock group
set position 0
foreach exception $exceptions {
  lassign [dict get $exception where] file first last text
  set command [dict get $exception command]
  set label "[file tail $file] line $first"
  dict set exception label $label
  if {[catch {parse_exception $command [dict get $exception words]} parts]} {
    fail "$label: can't resolve it ($parts): $text"
  }
  foreach miss $unmatched {
    lassign $miss location pattern
    lassign $location miss_file miss_line
    if {$miss_file eq $file && $miss_line >= $first && $miss_line <= $last} {
      fail "$label: $pattern matches nothing: $text"
    }
  }
  dict set exception parts $parts
  set covered {}
  set others {}
  set from [dict get $parts from]
  set to [dict get $parts to]
  if {$command in {set_false_path set_max_delay set_min_delay set_multicycle_path}} {
    if {[catch {path_endpoints $from [dict get $parts thrus] $to [dict get $parts sides] [dict get $parts rise_fall]} found]} {
      fail "$label: the timer can't find its paths ($found): $text"
    }
    lassign $found covered others
  } elseif {$command eq "set_clock_groups"} {
    foreach launch [dict get $parts groups] {
      foreach capture [dict get $parts groups] {
        if {$launch eq $capture} continue
        lassign [path_endpoints [list -from $launch] {} [list -to $capture] {max min} ""] found other_pins
        set covered [dict merge $covered $found]
        set others [dict merge $others $other_pins]
      }
    }
  }
  dict set exception covered $covered
  dict set exception others $others
  lset exceptions $position $exception
  incr position
}

# The recorded exceptions are then set as the SDC gives them, so that the timer checks them too.
foreach exception $exceptions {
  set command [dict get $exception command]
  if {$command in {set_case_analysis set_disable_timing}} continue
  if {[catch {::sdc_$command {*}[dict get $exception words]} message]} {
    fail "[dict get $exception label]: the timer refuses it ($message)"
  }
}

# Case analysis and disabled arcs remove the checks of the endpoints that they hold at a constant
# and of those that have a clocked path only without them. Each is taken out alone to compare.
set timed [timed_endpoints]
set constant [constant_endpoints]
set position 0
foreach exception $exceptions {
  set command [dict get $exception command]
  if {$command in {set_case_analysis set_disable_timing}} {
    set words [dict get $exception words]
    if {$command eq "set_case_analysis"} {
      ::sdc_unset_case_analysis [dict get $exception parts objects]
    } else {
      unset_disable_timing {*}$words
    }
    set timed_without [timed_endpoints]
    set constant_without [constant_endpoints]
    ::sdc_$command {*}$words
    set covered {}
    foreach name [dict keys $constant] {
      if {![dict exists $constant_without $name]} { dict set covered $name 1 }
    }
    foreach name [dict keys $timed_without] {
      if {![dict exists $timed $name]} { dict set covered $name 1 }
    }
    dict set exception covered $covered
    lset exceptions $position $exception
  }
  incr position
}

# lists by exception, then the counts
set total {}
set summary {}
set path_sum 0
set other_sum 0
foreach exception $exceptions {
  set names [lsort -dictionary [dict keys [dict get $exception covered]]]
  set others [expr {[dict exists $exception others] ? [lsort -dictionary [dict keys [dict get $exception others]]] : {}}]
  set text [lindex [dict get $exception where] 3]
  set counts [dict create register 0 SRAM 0 output 0]
  set by_pin {}
  puts "exception [dict get $exception label]: $text"
  foreach name $names {
    set kind [dict get $kinds $name]
    puts "  $kind $name"
    dict incr counts $kind
    dict incr by_pin [expr {$kind eq "output" ? "port" : [lindex [split $name /] end]}]
    dict set total $name 1
  }
  foreach name $others { puts "  other $name" }
  set pin_counts [lmap pin [lsort [dict keys $by_pin]] { string cat $pin " " [dict get $by_pin $pin] }]
  puts [format "count %s: %d endpoints, %d register pins, %d SRAM pins, %d output ports (%s); %d other pins" \
    [dict get $exception label] [llength $names] [dict get $counts register] [dict get $counts SRAM] \
    [dict get $counts output] [join $pin_counts {, }] [llength $others]]
  lappend summary [list [dict get $exception label] [llength $names] [llength $others] $text]
  if {[dict get $exception command] ni {set_case_analysis set_disable_timing}} {
    incr path_sum [llength $names]
    incr other_sum [llength $others]
  }
}

set counts [dict create register 0 SRAM 0 output 0]
foreach name [dict keys $total] { dict incr counts [dict get $kinds $name] }
puts ""
puts "Excepted endpoints of $mode in [file tail $::env(FTM_ODB)], [file tail $sdc_file] (endpoints, other pins)"
foreach row $summary {
  lassign $row label count other text
  puts [format "  %-22s %6d %4d  %s" $label $count $other $text]
}
puts [format "  path exceptions and clock groups, summed: %d endpoints, %d with the other pins" $path_sum [expr {$path_sum + $other_sum}]]
puts [format "RESULT %s: %d exceptions, %d distinct endpoints of %d, %d register pins, %d SRAM pins, %d output ports" \
  $mode [llength $exceptions] [dict size $total] [dict size $kinds] [dict get $counts register] \
  [dict get $counts SRAM] [dict get $counts output]]
exit 0
