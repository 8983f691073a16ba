# Functional ECO on a released block's final database
# Release 1.3 (the estimate clipping flag, on release 1.2) runs it with the defaults, and release
# 1.4 (the timestamp mend, on release 1.3) sets FTM_ECO_NAME=timestamp and FTM_ECO_BASE=release_1_3.

foreach variable {FTM_ODB_IN FTM_ODB_OUT FTM_CONES FTM_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "functional ECO: $variable is not set"
  }
}
source $::env(FTM_CONES)
set eco_name [expr {[info exists ::env(FTM_ECO_NAME)] ? $::env(FTM_ECO_NAME) : "clipping"}]
set eco_base [expr {[info exists ::env(FTM_ECO_BASE)] ? $::env(FTM_ECO_BASE) : "release_1_2"}]

proc report_line {text} {
  set handle [open $::env(FTM_REPORT) a]
  puts $handle $text
  close $handle
  puts "$::eco_name: $text"
}

# The database keeps brackets in instance and net names escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return $pins
}

read_db $::env(FTM_ODB_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}

# fill and decap out
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master -> kind]} {
    dict incr fill $kind
    odb::dbInst_destroy $inst
  }
}
report_line "fill and decap taken out: [join [lmap {kind count} $fill {format {%d %s} $count $kind}] {, }]"

global_route -start_incremental

# points that change, as the block has them now
report_line "\nPoints that change and what drives them in the block"
foreach point $change_points {
  lassign $point kind name pin net
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "$::eco_name: the block has no port $name" }
    set buffer [[$bterm getNet] getFirstOutput]
    if {$buffer eq "NULL"} { error "$::eco_name: nothing drives port $name" }
    set old_net [[[$buffer getInst] findITerm A] getNet]
    set old_driver [$old_net getFirstOutput]
    report_line [format "  port %-48s buffer %s, from %s (%s), which also drives %d other pins" $name \
      [[$buffer getInst] getName] [[$old_driver getInst] getName] [[[$old_driver getInst] getMaster] getName] \
      [expr {[llength [$old_net getITerms]] - 2}]]
  } else {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      report_line [format "  register %-44s new" $name]
      continue
    }
    set old_net [[$inst findITerm $pin] getNet]
    set old_driver [$old_net getFirstOutput]
    report_line [format "  register %-44s %s from %s (%s)" $name $pin [[$old_driver getInst] getName] \
      [[[$old_driver getInst] getMaster] getName]]
  }
}

# names that the change needs
foreach register $new_registers {
  lassign $register name
  set old [$block findInst [db_name $name]]
  if {$old ne "NULL"} {
    $old rename "[$old getName]_$eco_base"
    report_line "  $name was taken by a register of the block, which is now [$old getName]"
  }
}
foreach cell $cone_cells {
  lassign $cell name
  if {[$block findInst $name] ne "NULL"} { error "$::eco_name: the block already has an instance $name" }
}

# nets of the cones
# Each net of the patched netlist is new, unless it leaves a register or an input port that the
# block already has. An input port's net is the one behind its input buffers.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "$::eco_name: the block has no port $name" }
  set net [$bterm getNet]
  while {[llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} break
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
  return $net
}

set nets {}
foreach leaf $cone_leaves {
  lassign $leaf net_name kind object pin
  if {$kind eq "port"} {
    set net [port_net $object]
  } else {
    set inst [$block findInst [db_name $object]]
    if {$inst eq "NULL"} { error "$::eco_name: the block has no register $object" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$::eco_name: $object/$pin drives no net" }
  }
  dict set nets $net_name $net
  dict set touched [$net getName] $net
}
proc cone_net {name} {
  if {![dict exists $::nets $name]} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "$::eco_name: net $name can't be made" }
    dict set ::nets $name $net
    dict set ::touched $name $net
  }
  return [dict get $::nets $name]
}

# new cells
# Registers take the scan twin of the patched netlist's flop, as the base's scan swap does.
set added {}
foreach register $new_registers {
  lassign $register name master clock pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} { error "$::eco_name: $name is a $master" }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [db_name $name]]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [cone_net $net_name]
  }
  dict set added $inst register
  dict set clock_of $inst $clock
}
foreach cell $cone_cells {
  lassign $cell name master pins
  set db_master [$db findMaster $master]
  if {$db_master eq "NULL"} { error "$::eco_name: no master $master" }
  set inst [odb::dbInst_create $block $db_master $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [cone_net $net_name]
  }
  dict set added $inst gate
}

# points moved to the new cones
set released {}
foreach point $change_points {
  lassign $point kind name pin net_name
  if {$kind eq "port"} {
    set iterm [[[[$block findBTerm $name] getNet] getFirstOutput] getInst]
    set iterm [$iterm findITerm A]
  } else {
    set iterm [[$block findInst [db_name $name]] findITerm $pin]
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    dict set touched [$old_net getName] $old_net
    lappend released $old_net
  }
  $iterm connect [cone_net $net_name]
}

# dead gates
# A gate that drives nothing once the points have moved goes, and so do the gates behind it.
set removed {}
set queue $released
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] eq "BLOCK"} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched [$input getName] $input
    lappend queue $input
  }
}

# places
# Each new cell starts at the mean of the pins it connects, new ones at their last estimate, and
# the placer then moves it to the nearest free site. Every other cell is locked meanwhile.
proc pin_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $::added $other_inst] && ![dict exists $::location $other_inst]} continue
      if {[dict exists $::location $other_inst]} {
        lappend points [dict get $::location $other_inst]
      } else {
        lassign [$other getAvgXY] - x y
        lappend points [list $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

set location {}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst [dict keys $added] {
    set points [pin_points $inst]
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set location $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst [dict keys $added] {
  if {![dict exists $location $inst]} { error "$::eco_name: [$inst getName] connects to nothing placed" }
}

# long cone inputs
# A net of the block whose new loads would lie more than 40 um from its driver feeds them
# through one BUFx4 at the driver, so that the net itself gains one short branch. Release 1.2
# places beat_data[57] 120 um east of the chain 1 compare, and its SDFHx1 alone gave the new
# wire a slew of 0.37 ns against the limit of 0.32 ns.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set buffers 0
report_line "\nCone inputs buffered at their driver"
foreach leaf $cone_leaves {
  set net [dict get $nets [lindex $leaf 0]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  set loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if {![dict exists $added [$iterm getInst]]} continue
    lassign [dict get $location [$iterm getInst]] x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    lappend loads $iterm
  }
  if {$far <= 40 * $dbu} continue
  set name ${eco_name}_buffer[incr buffers]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  dict set added $buffer buffer
  dict set location $buffer [list $driver_x $driver_y]
  dict set touched [$output getName] $output
  report_line [format "  %s drives the %d new loads of %s, the farthest %.1f um from its driver" $name \
    [llength $loads] [$net getName] [expr {double($far) / $dbu}]]
}

if {!$buffers} {
  report_line "  none"
}

foreach inst [dict keys $added] {
  lassign [dict get $location $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

global_connect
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

set moved 0
foreach inst [dict keys $added] {
  lassign [dict get $location $inst] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
report_line [format "\nNew cells placed, the farthest %.1f um from its estimate" [expr {double($moved) / $dbu}]]

# clock and scan of the new registers
# Each register takes the leaf net of the nearest register of its own clock whose clock is not
# gated, and goes into that register's scan chain just ahead of it.
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return gated }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} { return "" }
    set net $input
  }
  return ""
}

set roots {}
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $added $inst] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set scan_net [[$inst findITerm SI] getNet]
  if {$clock_net eq "NULL" || $scan_net eq "NULL"} continue
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_root $clock_net]
  }
  lappend flops [list $inst [dict get $roots $clock_net]]
}

report_line "\nNew registers: clock leaf, and the register they now precede in its scan chain"
foreach inst [dict keys $added] {
  if {[dict get $added $inst] ne "register"} continue
  set clock [dict get $clock_of $inst]
  lassign [$inst getLocation] x y
  set nearest NULL
  set best 1e30
  foreach entry $flops {
    lassign $entry flop root
    if {$root ne $clock} continue
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  if {$nearest eq "NULL"} { error "$::eco_name: no register on an ungated leaf of $clock" }

  set leaf [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  dict set touched [$leaf getName] $leaf

  set scan_in [$nearest findITerm SI]
  set chain_net [$scan_in getNet]
  set link [odb::dbNet_create $block "${eco_name}_scan_[$nearest getId]"]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  [$inst findITerm SI] connect $chain_net
  $scan_in disconnect
  $scan_in connect [[$inst findITerm QN] getNet]
  dict set touched [$chain_net getName] $chain_net
  dict set touched [[[$inst findITerm QN] getNet] getName] [[$inst findITerm QN] getNet]
  odb::dbNet_destroy $link
  report_line [format "  %-52s %-30s %s, %.1f um away" [$inst getName] [$leaf getName] [$nearest getName] \
    [expr {double($best) / $dbu}]]
}

# counts
set classes {}
foreach {inst class} $added {
  dict incr classes $class
}
report_line "\n[dict size $added] cells added: [join [lmap {class count} $classes {format {%d %ss} $count $class}] {, }]"
report_line "[llength $removed] gates removed because they drove nothing"
foreach entry $removed {
  report_line "  $entry"
}

# global routing of the touched nets
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
report_line "$rerouted nets lose their wires and are routed again"

write_db $::env(FTM_ODB_OUT)
