# Reach of the spare groups over the logic cells: FTM_ODB=final.odb openroad -exit scripts/spare_reach.tcl

set reach_um 15.0

if {![info exists ::env(FTM_ODB)] || $::env(FTM_ODB) eq ""} {
  puts "spare_reach: FAIL, FTM_ODB is not set"
  exit 1
}

# group mix
set group_file [file join [file dirname [file dirname [file normalize [info script]]]] eco spare_group.txt]
if {[catch {open $group_file} handle]} {
  puts "spare_reach: FAIL, can't read $group_file"
  exit 1
}
set wanted {}
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string match #* $line]} continue
  if {[llength $line] != 3 || ![string is integer -strict [lindex $line 2]]} {
    puts "spare_reach: FAIL, $group_file has a line that is not KIND MASTER COUNT: $line"
    exit 1
  }
  dict set wanted [lindex $line 0] [lindex $line 2]
}
close $handle

read_db $::env(FTM_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The groups keep out of the channel blockages between the SRAMs, so a cell that the placer left
# in a channel is out of their reach by design. Such cells are counted and measured apart.
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc in_channel {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach channel $::channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}
set channel {}

# spares by group, and the logic cells
set groups {}
set logic {}
set misnamed {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match spare_* $name]} {
    if {![regexp {^spare_(g\d\d_\d\d)_([a-z0-9]+)_\d+$} $name -> group kind] || ![dict exists $wanted $kind]} {
      lappend misnamed $name
      continue
    }
    dict update groups $group entry {
      dict incr entry $kind
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![dict exists $entry box]} {
        dict set entry box $corners
      } else {
        lassign [dict get $entry box] x0 y0 x1 y1
        dict set entry box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
    continue
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  if {[in_channel $box]} {
    lappend channel [list $name [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    continue
  }
  if {[regexp {^(TAPCELL|TAP_|PHY_EDGE_ROW|FILLER|DECAP)} $name] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]} continue
  lappend logic [list $name [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

if {[llength $misnamed]} {
  puts "spare_reach: FAIL, [llength $misnamed] spares not named spare_gRR_CC_KIND_N with a kind of the group, such as [lindex $misnamed 0]"
  exit 1
}
if {![dict size $groups]} {
  puts "spare_reach: FAIL, no spare groups in $::env(FTM_ODB)"
  exit 1
}
if {![llength $logic]} {
  puts "spare_reach: FAIL, no logic cells in $::env(FTM_ODB)"
  exit 1
}

# whole groups
set boxes {}
set broken {}
dict for {group entry} $groups {
  set short {}
  dict for {kind count} $wanted {
    set have [expr {[dict exists $entry $kind] ? [dict get $entry $kind] : 0}]
    if {$have < $count} { lappend short "$have of $count $kind" }
  }
  if {[llength $short]} {
    lappend broken "$group ([join $short {, }])"
  } else {
    lappend boxes [dict get $entry box]
  }
}

# nearest whole group of each logic cell
set worst -1.0
set worst_cell ""
set far 0
set limit [expr {$reach_um * $units}]
foreach cell $logic {
  lassign $cell name x y
  set best 1e30
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $best} { set best $distance }
  }
  if {$best > $limit} { incr far }
  if {$best > $worst} {
    set worst $best
    set worst_cell $name
  }
}

puts "spare_reach: $::env(FTM_ODB)"
puts [format "  %-32s %8d" groups [dict size $groups]]
puts [format "  %-32s %8d" "whole groups" [llength $boxes]]
puts [format "  %-32s %8d" "logic cells outside channels" [llength $logic]]
if {[llength $boxes]} {
  puts [format "  %-32s %8.2f um, %s" "worst distance to a whole group" [expr {$worst / $units}] $worst_cell]
  puts [format "  %-32s %8d" "cells beyond $reach_um um" $far]
  set channel_worst 0.0
  foreach cell $channel {
    lassign $cell name x y
    set best 1e30
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set best [expr {min($best, hypot(max($x0 - $x, 0.0, $x - $x1), max($y0 - $y, 0.0, $y - $y1)))}]
    }
    set channel_worst [expr {max($channel_worst, $best)}]
  }
  puts [format "  %-32s %8d, the farthest %.2f um from a whole group, not judged" "cells in the channels" \
    [llength $channel] [expr {$channel_worst / $units}]]
}

set status 0
if {[llength $broken]} {
  puts "spare_reach: FAIL, [llength $broken] groups are not whole: [join [lrange $broken 0 4] {; }]"
  set status 1
}
if {![llength $boxes]} {
  puts "spare_reach: FAIL, no whole group"
  set status 1
} elseif {$far} {
  puts "spare_reach: FAIL, $far logic cells lie beyond $reach_um um of a whole group"
  set status 1
}
if {!$status} {
  puts "spare_reach: PASS, every logic cell outside the channels within $reach_um um of a whole group; [llength $channel] cells in the channels are not judged"
}
exit $status
