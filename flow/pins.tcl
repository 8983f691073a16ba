# Pin sides by port group

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $units}]

set row_top 0
set row_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set row_top [expr {max($row_top, double([[$inst getBBox] yMax]) / $units)}]
  set row_east [expr {max($row_east, double([[$inst getBBox] xMax]) / $units)}]
}
set clear [expr {$row_top + $::env(FTM_HALO_Y)}]
set strip [expr {double([[$block getCoreArea] xMax]) / $units - $row_east}]

set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -regexp -- $name {
    {^est_}                                                { lappend west $name }
    {^(ts|result)_}                                        { lappend east $name }
    {^(ring_in_|ring_out_|scan_)|^(clk|rst_n|ring_clk|ring_rst_n)$} { lappend north $name }
    default { error "pins: $name belongs to no port group" }
  }
}

# The SRAM row fills the bottom of the west edge, so the estimate pins start above it. The east
# edge is free down to the bottom where the strip beside the last SRAM is wide enough to use.
set east_low [expr {$strip >= $::env(FTM_EAST_STRIP_MIN) ? 0 : $clear}]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $clear $die_height]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $east_low $die_height]
set_io_pin_constraint -pin_names $north -region top:*
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north"
