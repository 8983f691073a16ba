# SRAM row on the south edge, channel blockages

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $units}]
set core_y [expr {double([$core yMin]) / $units}]

# West to east. The LEF pins sit on the west edge, so MY turns them east. Each pair faces a
# channel with its pins, and the backs of neighbouring pairs meet.
set row {
  ing0 MY channel
  ing1 R0 back
  xa0  MY channel
  xb0  R0 back
  xa1  MY channel
  xb1  R0 end
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {[regexp {(^|\.)u_ram_(ing[01]|xa[01]|xb[01])\.u_macro$} [$inst getName] -> - key]} {
    dict set macros $key $inst
  } else {
    error "macro placement: [$inst getName] is not one of the six SRAMs"
  }
}
if {[dict size $macros] != 6} { error "macro placement: found [dict size $macros] SRAMs, not 6" }

set x $core_x
set channels {}
foreach {key orient after} $row {
  set inst [dict get $macros $key]
  set width [expr {double([[$inst getMaster] getWidth]) / $units}]
  set height [expr {double([[$inst getMaster] getHeight]) / $units}]
  place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
  if {$after eq "channel"} {
    lappend channels [list $x [expr {$x + $::env(FTM_CHANNEL)}] [expr {$core_y + $height}]]
    set x [expr {$x + $::env(FTM_CHANNEL)}]
  }
}

# The placer would fill the channels with logic and choke their mouths. Soft blockages keep them
# for the SRAM pins' wiring and the hold buffers that repair puts there.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
foreach channel $channels {
  lassign $channel left right top
  set blockage [odb::dbBlockage_create $block [expr {round($left * $units)}] [expr {round($core_y * $units)}] \
    [expr {round($right * $units)}] [expr {round($top * $units)}]]
  $blockage setSoft
}
puts "macro placement: six SRAMs placed, row ends at [format %.3f [expr {$x - $core_x}]] um, [llength $channels] channel blockages"

# repair_tie_fanout drops its tie cells at the core origin, inside the first SRAM, before anything
# is placed. Unplaced, they start from their loads in global placement.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] ne "BLOCK"} {
    $inst setPlacementStatus NONE
  }
}
