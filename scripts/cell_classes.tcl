# Placed cells of a database by class, for the size figures in the README
# Usage: FTM_ODB=final.odb openroad -no_init -exit scripts/cell_classes.tcl

read_db $::env(FTM_ODB)
set block [ord::get_db_block]

set classes {logic clock_tree hold_buffers repair_buffers ties spares srams taps fill_decap}
foreach class $classes { set count($class) 0 }

# Names as OpenROAD's repair and tree steps give them, and the SRAM clock branches of flow/cts_post.tcl
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set class srams
  } elseif {[regexp {^(TAPCELL|TAP_|PHY_EDGE_ROW)} $name] || [string match TAPCELL* $master]} {
    set class taps
  } elseif {[regexp {^(FILLER|DECAP)} $name] || [regexp {^(FILLER|DECAP)} $master]} {
    set class fill_decap
  } elseif {[string match spare_* $name]} {
    set class spares
  } elseif {[string match TIE* $master]} {
    set class ties
  } elseif {[regexp {^(clkbuf|clkload|clknet|cts|delaybuf|sram_branch_buffer_|sram_clock_buffer_)} $name]} {
    set class clock_tree
  } elseif {[regexp {^(eco_)?hold[0-9]} $name]} {
    set class hold_buffers
  } elseif {[regexp {^(place|wire|input|output|rebuffer|split|max_length|load_slew|repair|gate_clone|eco|clipping_buffer|timestamp_buffer|first_beat_buffer)[0-9_]} $name]} {
    set class repair_buffers
  } elseif {[regexp {^(BUF|HB|INV)} $master] && ![regexp {^(_|u_|clipping_|timestamp_|first_beat_)} $name]} {
    error "cell_classes: [$inst getName] ($master) is a buffer of no known class"
  } else {
    set class logic
  }
  incr count($class)
}

set placed 0
foreach class {logic clock_tree hold_buffers repair_buffers ties spares} { incr placed $count($class) }
if {$count(logic) == 0} { error "cell_classes: no logic cells in $::env(FTM_ODB)" }

puts [format "%-16s %8s" class cells]
foreach class $classes { puts [format "%-16s %8d" $class $count($class)] }
puts [format "%-16s %8d" "standard cells" $placed]
puts "standard cells counts logic, clock tree, hold and repair buffers, ties and spares; SRAMs, taps, fill and decap are apart"
