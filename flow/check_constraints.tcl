# Constraint check on a placed database: openroad -exit flow/check_constraints.tcl
# Reads FTM_ODB, FTM_ROOT, FTM_SLOW_LIBS and FTM_SDC, one SDC a session. Fails on a name that
# matches nothing and on an unconstrained endpoint.

foreach variable {FTM_ODB FTM_ROOT FTM_SLOW_LIBS FTM_SDC} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL setup: $variable is not set"
    exit 1
  }
}

read_db $::env(FTM_ODB)
foreach lib $::env(FTM_SLOW_LIBS) { read_liberty $lib }

# Every pattern given to a get_ command must match something on its own.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::checked_$command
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
    if {[llength $patterns]} {
      foreach pattern $patterns {
        if {![llength [uplevel 1 [list ::checked_COMMAND -quiet {*}$flags $pattern]]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    } elseif {![llength [uplevel 1 [list ::checked_COMMAND -quiet {*}$flags]]] && "-quiet" ni $flags} {
      lappend ::unmatched "COMMAND $args"
    }
    uplevel 1 [list ::checked_COMMAND {*}$args]
  }]
}

set sdc_name [file tail $::env(FTM_SDC)]
if {[catch {read_sdc $::env(FTM_SDC)} message]} {
  puts "FAIL $sdc_name: read_sdc stopped: $message"
  exit 1
}

set failed 0
if {[llength $unmatched]} {
  puts "FAIL $sdc_name: [llength $unmatched] patterns match nothing: [join [lrange $unmatched 0 9] {; }]"
  set failed 1
} else {
  puts "PASS $sdc_name: every name matches"
}

# check_setup prints its findings. They are counted from its report.
set report_file [file join [file dirname $::env(FTM_ODB)] check_setup.[file rootname $sdc_name].txt]
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks > $report_file
set handle [open $report_file]
set report [read $handle]
close $handle
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift it leaves the
# registers behind each clock gate untimed. Sign-off times them. Endpoints that only rst_n or
# ring_rst_n reach are timed by set_max_delay alone. Both are counted apart, and every other
# finding fails.
proc through_buffers {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return $driver }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return NULL
}

proc gate_held_open {register} {
  if {$register eq "NULL"} { return 0 }
  set clock [$register findITerm CLK]
  if {$clock eq "NULL"} { return 0 }
  set gate [through_buffers [$clock getNet]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} { return 0 }
  set enable [sta::find_pin "[string map {\\ {}} [$gate getName]]/SE"]
  return [expr {$enable ne "NULL" && [sta::pin_sim_logic_value $enable] eq "1"}]
}

# rst_n and ring_rst_n carry no input delay, being timed by set_max_delay alone.
set async_ports {rst_n ring_rst_n}

# Returns gate for an endpoint on such a register, or one whose every startpoint is such a
# register or an asynchronous reset, reset if all its startpoints are resets, else nothing.
proc excuse {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  if {![$pin is_top_level_port] && [gate_held_open [sta::sta_to_db_inst [$pin instance]]]} { return gate }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $starts]} { return "" }
  set kind reset
  foreach start $starts {
    if {[$start is_top_level_port]} {
      if {[get_full_name $start] ni $::async_ports} { return "" }
    } elseif {[gate_held_open [sta::sta_to_db_inst [$start instance]]]} {
      set kind gate
    } else {
      return ""
    }
  }
  return $kind
}

set excused {gate 0 reset 0}
set other {}
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> - what]} {
    set section $what
    continue
  }
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set kind ""
  if {[string match "unconstrained endpoint*" $section]} { set kind [excuse $name] }
  if {[string match "input port*missing*" $section] && $name in $async_ports} { set kind reset }
  if {$kind ne ""} {
    dict incr excused $kind
  } else {
    lappend other "$section: $name"
  }
}
set headers [regexp -all -line {^Warning: There (is|are) \d+} $report]
if {[llength $other] || ($headers && [dict get $excused gate] + [dict get $excused reset] == 0)} {
  puts "FAIL $sdc_name: check_setup reports [llength $other] findings, first: [join [lrange $other 0 4] {; }]"
  set failed 1
} else {
  puts "PASS $sdc_name: no unconstrained endpoint, unclocked register or loop ([dict get $excused gate] endpoints behind clock gates held open by scan_enable and [dict get $excused reset] fed only by the resets, which set_max_delay times, are left to sign-off)"
}
exit $failed
