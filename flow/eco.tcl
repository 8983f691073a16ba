# ECO on the routed block: Vt swaps for setup, delay cells for hold

set step $::env(FTM_STEP)
set needed(before) {FTM_ROOT FTM_PLATFORM_DIR FTM_LIBS FTM_CORNER FTM_MODE FTM_SDC FTM_ODB_IN FTM_SPEF FTM_REPORT FTM_LABEL}
set needed(check) $needed(before)
set needed(repair) {FTM_ROOT FTM_PLATFORM_DIR FTM_SLOW_LIBS FTM_FAST_LIBS FTM_DONT_USE FTM_ODB_IN FTM_ODB_OUT FTM_SPEF
  FTM_REPORT FTM_ECO_HOLD_MARGIN FTM_ECO_SETUP_MARGIN}
set needed(route) {FTM_ODB_IN FTM_ODB_OUT FTM_REPORT FTM_DRC_REPORT}
if {![info exists needed($step)]} {
  error "eco: FTM_STEP is $step, not before, repair, route or check"
}
foreach variable $needed($step) {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "eco: $variable is not set"
  }
}
foreach variable {FTM_ODB_IN FTM_SPEF FTM_SDC FTM_LIBS FTM_SLOW_LIBS FTM_FAST_LIBS} {
  if {$variable ni $needed($step)} continue
  foreach file $::env($variable) {
    if {![file readable $file]} {
      error "eco: $file ($variable) can't be read"
    }
  }
}

set start [clock seconds]
proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
}

proc report_line {text} {
  set handle [open $::env(FTM_REPORT) a]
  puts $handle $text
  close $handle
  puts "eco: $text"
}

# Slack comes from the path search. After many changes in one session the timer's own worst
# slack has read below what the path search and a fresh session read.
proc worst_slack {side {scenes {}}} {
  set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $scenes]} {
    lappend options -scenes $scenes
  }
  set path_ends [find_timing_paths {*}$options]
  if {![llength $path_ends]} {
    error "eco: no constrained $side path in [expr {[llength $scenes] ? $scenes : {any scene}}]"
  }
  set worst 1e30
  foreach path_end $path_ends {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

# one mode at one corner, as sign-off times it
if {$step in {before check}} {
  source $::env(FTM_PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(FTM_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FTM_ODB_IN)
  read_spef $::env(FTM_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FTM_SDC)
  set_propagated_clock [all_clocks]

  set setup [worst_slack max]
  set hold [worst_slack min]
  report_line [format "%-8s %-8s %-10s %10.2f %10.2f" $::env(FTM_MODE) $::env(FTM_CORNER) $::env(FTM_LABEL) $setup $hold]
  if {$step eq "check" && ($setup < 0 || $hold < 0)} {
    error "eco: $::env(FTM_MODE) at $::env(FTM_CORNER) misses after the ECO: setup $setup ps, hold $hold ps"
  }
  exit 0
}

# detailed routing
# The nets that the repair touched are the ones without wires.
if {$step eq "route"} {
  read_db $::env(FTM_ODB_IN)
  set block [ord::get_db_block]

  proc unrouted_nets {} {
    set names {}
    foreach net [$::block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend names [$net getName]
      }
    }
    return $names
  }
  set rerouted [unrouted_nets]
  if {![llength $rerouted]} {
    report_line "no net to reroute, so the detailed router did not run"
    write_db $::env(FTM_ODB_OUT)
    exit 0
  }

  # Nets with a non-default rule that the repair did not touch (the clock tree's upper nets) lose
  # the rule for this session and get it back before the database is written. With the rule on,
  # the router took up 16 of the 19 such nets on an 8 ps trial, none of them touched, and ended on
  # 51 markers between them and the rails; with it off their wires stayed as they were and the
  # route was clean. The new wires then keep the layers' own spacing to those nets.
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getName] ni $rerouted} {
      lappend ruled $net $rule
      $net setNonDefaultRule NULL
    }
  }
  proc restore_rules {} {
    foreach {net rule} $::ruled {
      $net setNonDefaultRule $rule
    }
  }
  report_line "[expr {[llength $ruled] / 2}] untouched nets routed around without their non-default rule, which they get back"

  # The detailed router can stop on a pin of a net that was not touched, finding no access point
  # next to a new cell (DRT-1231). That net loses its wires too and the router runs again.
  set drt_options [list -output_drc $::env(FTM_DRC_REPORT) -or_seed 42 -verbose 1]
  set pin_stops 0
  for {set round 1} {1} {incr round} {
    if {![catch {tee -variable log [list detailed_route {*}$drt_options]} message]} break
    set stopped {}
    foreach {- pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} continue
      set net [[$inst findITerm $term_name] getNet]
      if {$net ne "NULL"} {
        dict set stopped [$net getName] $net
      }
    }
    if {![dict size $stopped] || $round == 3} {
      error "eco: detailed routing stopped in round $round: $message"
    }
    dict for {name net} $stopped {
      if {$name in $rerouted} {
        error "eco: detailed routing found no access point on $name, a net the ECO rerouted"
      }
      if {[lsearch -exact $ruled $net] >= 0} {
        error "eco: detailed routing found no access point on $name, which would be routed again without its non-default rule"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $name
      incr pin_stops
    }
    puts "eco: DRT-1231 in round $round on [dict size $stopped] untouched nets, routing again"
  }

  puts "eco: detailed routing done at [elapsed]"

  # markers and opens
  # The router checks the connectivity of every net it routed and stops with DRT-0206 on an open,
  # so what is left to count here is its markers and any net that has no wires at all.
  set markers [drt::detailed_route_num_drvs]
  set unrouted 0
  foreach name [unrouted_nets] {
    incr unrouted
    puts "eco: $name has no wires"
  }
  report_line "[llength $rerouted] nets rerouted, $pin_stops of them untouched nets where the router found no pin access"
  report_line "$markers DRC markers after detailed routing, $unrouted nets without wires"
  if {$markers || $unrouted} {
    # The failed database is kept beside the output for inspection, never in its place.
    restore_rules
    write_db $::env(FTM_ODB_OUT).failed
    error "eco: routing left $markers DRC markers and $unrouted nets without wires (database in [file tail $::env(FTM_ODB_OUT)].failed)"
  }

  restore_rules
  write_db $::env(FTM_ODB_OUT)
  exit 0
}

# libraries, database and parasitics
# Each file is read once. The SRAM view is in both lists and serves both corners.
source $::env(FTM_PLATFORM_DIR)/liberty_suppressions.tcl
set read {}
foreach lib [concat $::env(FTM_SLOW_LIBS) $::env(FTM_FAST_LIBS)] {
  if {[dict exists $read $lib]} continue
  read_liberty $lib
  dict set read $lib 1
}
read_db $::env(FTM_ODB_IN)
set_dont_use $::env(FTM_DONT_USE)
set db [ord::get_db]
set block [ord::get_db_block]

set fill 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr fill
  }
}
if {$fill} {
  error "eco: the routed database holds $fill fill or decap cells, which leave no room for hold buffers"
}

# both modes in one session
# A scene is a mode at a corner. Each mode gets its scenes and their parasitics right before its
# SDC, whose port budgets count from the mean clock arrival in those scenes. Scenes defined ahead
# of another mode's SDC timed no path at all, and a SPEF shared by name (define_scene -spef) read
# hold at FF 1 ps below a session of one mode and corner, so each scene reads the SPEF itself.
# The kit has one set of extraction rules, so one SPEF serves both corners. The platform's wire
# RC is left out, because it sizes its tables for the scenes that exist when it is read.
# The sign-off SDC helper remembers for the whole session which ports have an input delay with a
# reference pin, and would refuse them in the second mode's SDC. Its list is emptied before each.
set modes {func shift}
set ::clock_tree_built 1
foreach mode $modes {
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(FTM_SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FTM_FAST_LIBS)
  read_spef -corner ${mode}_slow $::env(FTM_SPEF)
  read_spef -corner ${mode}_fast $::env(FTM_SPEF)
  read_sdc -mode $mode $::env(FTM_ROOT)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
set setup_scenes {func_slow shift_slow}
set hold_scenes {func_fast shift_fast}

proc report_session {label} {
  set row [format "%-28s" $label]
  foreach scene [concat $::setup_scenes $::hold_scenes] side {max max min min} {
    append row [format " %11.2f" [worst_slack $side $scene]]
  }
  report_line $row
}

report_line "\nThe repair session, both modes in one, ps"
report_line [format "%-28s %11s %11s %11s %11s" "" "setup func" "setup shift" "hold func" "hold shift"]
report_line [format "%-28s %11s %11s %11s %11s" "" SS SS FF FF]
report_session "routed database"

# setup repair
# A cell on the worst path under the margin moves one Vt faster (RVT to LVT, LVT to SLVT), the
# swap that gains the endpoint most first, until no setup path is under the margin. The flavours
# share their pins and wires, so no net is rerouted. We swap with odb rather than repair_timing,
# because the resizer drives the global router, whose incremental mode takes the wires off every
# net it touches. An endpoint that no swap helps is left where it is, if it meets timing at all.
set setup_margin $::env(FTM_ECO_SETUP_MARGIN)
set swaps {}
set setup_left {}

proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
    return [$::db findMaster ${base}_ASAP7_75t_L]
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return [$::db findMaster ${base}_ASAP7_75t_SL]
  }
  return NULL
}

proc on_clock_tree {inst} {
  if {[[$inst getMaster] isSequential]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The path's own pin list crashed the timer on the fourth pass (a graph edge out of range), so the
# cells of a path are read from its report instead. Each pin that the report names is looked up
# by the timer, because the database keeps a flop's name with its brackets escaped, and a pin
# that can't be found stops the ECO rather than leaving its cell out.
proc report_instances {text endpoint} {
  set insts {}
  foreach line [split $text "\n"] {
    if {[regexp {\s(\S+/[A-Za-z0-9_]+) \([A-Za-z0-9_]+\)$} $line -> pin_name]} {
      set pin [sta::find_pin $pin_name]
      if {$pin eq "" || $pin eq "NULL"} {
        error "eco: the path report to $endpoint names $pin_name, which the timer does not find"
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[lsearch -exact $insts $inst] < 0} {
        lappend insts $inst
      }
    }
  }
  if {![llength $insts]} {
    error "eco: no cells read from the path report to $endpoint"
  }
  return $insts
}

proc path_instances {endpoint} {
  set command [list report_checks -path_delay max -scenes $::setup_scenes -to [get_full_name $endpoint] -format full -digits 3]
  tee -quiet -variable text $command
  return [report_instances $text [get_full_name $endpoint]]
}

while {[llength $swaps] < 200} {
  set path_ends [find_timing_paths -path_delay max -scenes $setup_scenes -slack_max $setup_margin \
                   -group_path_count [expr {[dict size $setup_left] + 1}] -endpoint_path_count 1]
  set endpoint ""
  foreach path_end $path_ends {
    if {![dict exists $setup_left [get_full_name [$path_end pin]]]} {
      set endpoint [$path_end pin]
      break
    }
  }
  if {$endpoint eq ""} {
    break
  }
  set best NULL
  set best_slack [get_property $endpoint slack_max]
  foreach inst [path_instances $endpoint] {
    if {[on_clock_tree $inst]} {
      continue
    }
    set master [faster_master $inst]
    if {$master eq "NULL"} {
      continue
    }
    set old_master [$inst getMaster]
    $inst swapMaster $master
    set slack [get_property $endpoint slack_max]
    $inst swapMaster $old_master
    if {$slack > $best_slack} {
      set best $inst
      set best_master $master
      set best_slack $slack
    }
  }
  if {$best eq "NULL" && $best_slack < 0} {
    error "eco: no Vt swap on the worst path gains [get_full_name $endpoint]"
  }
  if {$best eq "NULL"} {
    dict set setup_left [get_full_name $endpoint] $best_slack
    continue
  }
  lappend swaps "[$best getName] [[$best getMaster] getName] to [$best_master getName]"
  $best swapMaster $best_master
}

report_session "after [llength $swaps] Vt swaps"
if {[dict size $setup_left]} {
  report_line "[dict size $setup_left] endpoints left under the setup margin of $setup_margin ps, which no swap helps"
  dict for {name slack} $setup_left {
    report_line [format "  %-64s %8.2f ps" $name $slack]
  }
}

# hold repair
# Every endpoint whose hold at FF misses the margin in either mode gets HB delay cells in front
# of its pin, the smallest that reaches the margin, and a chain of them where one HB4 is not
# enough. A cell stays only if the endpoint keeps 5 ps of setup in both modes, or what it had
# where that was less, because the new wires are timed without parasitics until the check.
set hold_margin $::env(FTM_ECO_HOLD_MARGIN)
set setup_floor 5.0
set chain_limit 4
set delay_cells {}
foreach size {1 2 3 4} {
  lappend delay_cells [$db findMaster HB${size}xp67_ASAP7_75t_R]
}
set dbu [$block getDbUnitsPerMicron]


proc hold_misses {} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay min -scenes $::hold_scenes -slack_max $::hold_margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack >= $::hold_margin} continue
    set name [get_full_name [$path_end pin]]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  return [lsort -real -index 1 -stride 2 $worst]
}

proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "BLOCK"} {
    return sram
  }
  if {[$master isSequential]} {
    switch [[$iterm getMTerm] getName] {
      SI { return scan }
      D { return data }
    }
  }
  return other
}

proc endpoint_slacks {pin} {
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# A delay cell goes in front of the pin, on the pin's own spot, and detailed placement moves it
# to the nearest free site later. The resizer appends its own count to the names (eco_holdN).
proc add_delay_cell {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] - x y
  dict set ::touched [[$iterm getNet] getName] 1
  set cell [insert_buffer -buffer_cell [[lindex $::delay_cells 0] getName] -load_pins [list $pin] \
              -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
              -buffer_name eco_hold -net_name eco_hold_net]
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || ![regexp {^eco_hold[0-9]+$} [$inst getName]]} {
    error "eco: insert_buffer made no delay cell named eco_holdN in front of [get_full_name $pin]"
  }
  dict set ::touched [[[$inst findITerm Y] getNet] getName] 1
  return $inst
}

proc remove_delay_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm connect $input
    }
  }
  dict unset ::touched [$output getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc repair_endpoint {pin} {
  lassign [endpoint_slacks $pin] setup hold
  set floor [expr {min($::setup_floor, $setup)}]
  set cells {}
  while {$hold < $::hold_margin} {
    if {[llength $cells] == $::chain_limit} {
      return [list $cells chain]
    }
    set inst [add_delay_cell $pin]
    set kept NULL
    foreach master $::delay_cells {
      $inst swapMaster $master
      lassign [endpoint_slacks $pin] setup_now hold_now
      if {$setup_now < $floor} break
      set kept $master
      set hold $hold_now
      if {$hold >= $::hold_margin} break
    }
    if {$kept eq "NULL"} {
      remove_delay_cell $inst
      return [list $cells setup]
    }
    $inst swapMaster $kept
    lappend cells $inst
    if {$kept ne [lindex $::delay_cells end] && $hold < $::hold_margin} {
      return [list $cells setup]
    }
  }
  return [list $cells met]
}

# hold repair by Vt swaps
# A cell on the data path of a hold miss moves one Vt slower (SLVT to LVT, LVT to RVT), the swap
# that gains the endpoint most first, while every path through the cell keeps the setup floor.
# Swaps keep every wire, so an endpoint that they mend needs no routing. Delay cells take the rest.
proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    return [$::db findMaster ${base}_ASAP7_75t_L]
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return [$::db findMaster ${base}_ASAP7_75t_R]
  }
  return NULL
}

proc hold_path_instances {endpoint} {
  set command [list report_checks -path_delay min -scenes $::hold_scenes -to [get_full_name $endpoint] -format full -digits 3]
  tee -quiet -variable text $command
  return [report_instances $text [get_full_name $endpoint]]
}

proc output_setup {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

set hold_swaps {}
foreach {name slack} [hold_misses] {
  set pin [sta::find_pin $name]
  if {[$pin is_top_level_port]} continue
  set hold [get_property $pin slack_min]
  while {$hold < $hold_margin} {
    set best NULL
    set best_hold $hold
    foreach inst [hold_path_instances $pin] {
      if {[on_clock_tree $inst]} continue
      set master [slower_master $inst]
      if {$master eq "NULL"} continue
      set floor [expr {min($setup_floor, [output_setup $inst])}]
      set old_master [$inst getMaster]
      $inst swapMaster $master
      set hold_now [get_property $pin slack_min]
      set setup_now [output_setup $inst]
      $inst swapMaster $old_master
      if {$setup_now >= $floor && $hold_now > $best_hold} {
        set best $inst
        set best_master $master
        set best_hold $hold_now
      }
    }
    if {$best eq "NULL"} break
    lappend hold_swaps "[$best getName] [[$best getMaster] getName] to [$best_master getName]"
    $best swapMaster $best_master
    set hold $best_hold
  }
}
report_line "\n[llength $hold_swaps] Vt swaps for hold"
foreach swap $hold_swaps {
  report_line "  $swap"
}
report_session "after [llength $hold_swaps] hold swaps"

# The router tracks every net that changes from here on. Swaps change no net, and the incremental
# router would take the wires off the nets of a swapped cell, so they come before it.
global_route -start_incremental

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
set touched {}
set added {}
set left {}
for {set round 1} {$round <= 3} {incr round} {
  set misses [hold_misses]
  set worked 0
  foreach {name slack} $misses {
    if {[dict exists $left $name]} continue
    set pin [sta::find_pin $name]
    set class [endpoint_class $pin]
    if {$class eq "port"} {
      dict set left $name [list $slack port]
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
      dict set left $name [list $slack "clock or dont_touch net"]
      continue
    }
    lassign [repair_endpoint $pin] cells result
    foreach inst $cells {
      dict set added $inst $class
    }
    incr worked [llength $cells]
    if {$result ne "met"} {
      dict set left $name [list [get_property $pin slack_min] $result]
    }
  }
  puts "eco: hold round $round, [expr {[llength $misses] / 2}] endpoints under $hold_margin ps, $worked delay cells, at [elapsed]"
  if {!$worked} break
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

set masters {}
set classes {}
dict for {inst class} $added {
  dict incr masters [[$inst getMaster] getName]
  dict incr classes $class
}
report_line "\n[llength $swaps] Vt swaps"
foreach swap $swaps {
  report_line "  $swap"
}
report_line "[dict size $added] hold buffers where hold at FF missed $hold_margin ps"
report_line "  by cell: [join [lmap {master count} [lsort -stride 2 $masters] {format {%s %d} $master $count}] {, }]"
report_line "  by endpoint: [join [lmap {class count} [lsort -stride 2 $classes] {format {%s %d} $class $count}] {, }]"
report_line "[dict size $left] endpoints left under the margin[expr {[dict size $left] > 20 ? ", the worst 20" : ""}]"
foreach {name values} [lrange [lsort -real -index {1 0} -stride 2 $left] 0 39] {
  lassign $values slack reason
  report_line [format "  %-64s %8.2f ps  %s" $name $slack $reason]
}
report_session "after hold buffers (no wires)"

# legal sites for the new cells
# Every other cell is locked while the placer works, so only the delay cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $added $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# global routing of the touched nets
# Their wires go, and the global router gives them new guides. The detailed router runs in a
# session of its own, which needs as much memory as routing the whole block.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: global routing done at [elapsed]"

write_db $::env(FTM_ODB_OUT)
