# Hold slack of every endpoint at FF, in one mode, as a CSV: openroad -exit scripts/hold_slacks.tcl
# Reads FTM_ODB, FTM_PLATFORM_DIR, FTM_LIBS (the fast corner), FTM_SDC and FTM_OUT. With FTM_SPEF
# the extracted parasitics are read, else the placement estimate of the tree stage is used.
# FTM_SLACK_MAX (ps, default 100) leaves out endpoints with more slack.
# FTM_CHECK=setup writes setup slack instead, for which FTM_LIBS must be the slow corner.

foreach variable {FTM_ODB FTM_PLATFORM_DIR FTM_LIBS FTM_SDC FTM_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL setup: $variable is not set"
    exit 1
  }
}
set slack_max 100
if {[info exists ::env(FTM_SLACK_MAX)]} { set slack_max $::env(FTM_SLACK_MAX) }
set check hold
if {[info exists ::env(FTM_CHECK)] && $::env(FTM_CHECK) ne ""} { set check $::env(FTM_CHECK) }
if {$check ni {hold setup}} {
  puts "FAIL setup: FTM_CHECK is $check, not hold or setup"
  exit 1
}
set side [expr {$check eq "hold" ? "min" : "max"}]

source $::env(FTM_PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(FTM_LIBS) { read_liberty $lib }
read_db $::env(FTM_ODB)

# parasitics, then the constraints, whose port budgets count from the built tree
if {[info exists ::env(FTM_SPEF)] && $::env(FTM_SPEF) ne ""} {
  read_spef $::env(FTM_SPEF)
  set source extracted
} else {
  source $::env(FTM_PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source estimate
}
set ::clock_tree_built 1
read_sdc $::env(FTM_SDC)
set_propagated_clock [all_clocks]
if {$source eq "estimate"} { estimate_parasitics -placement }

set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $slack_max]
if {![llength $ends]} {
  puts "FAIL no $check endpoint below $slack_max ps in [file tail $::env(FTM_ODB)]"
  exit 1
}

set out [open $::env(FTM_OUT) w]
puts $out "endpoint,kind,slack_ps"
foreach path_end $ends {
  set pin [$path_end pin]
  set name [get_full_name $pin]
  set kind other
  if {[$pin is_top_level_port]} {
    set kind port
  } else {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {[string match fakeram* $cell]} {
      set kind sram
    } elseif {$pin_name eq "SI"} {
      set kind scan
    } elseif {$pin_name eq "D"} {
      set kind data
    }
  }
  puts $out [format "%s,%s,%.2f" $name $kind [sta::time_sta_ui [$path_end slack]]]
}
close $out
puts [format "RESULT %s %s %s %s: %d endpoints below %s ps, worst %.2f ps" [file tail $::env(FTM_ODB)] \
  [file rootname [file tail $::env(FTM_SDC)]] $source $check [llength $ends] $slack_max \
  [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
exit 0
