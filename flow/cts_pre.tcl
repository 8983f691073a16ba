# Clock wires and SRAM clock pins ahead of the tree

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M4 and above, and M5 is
# closer to what the router gives it.
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, which clocked them well ahead of the
# registers. We take the SRAM clock pins off here, and cts_post.tcl hangs them on the register tree.
set ::ftm_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "cts: [$inst getName]/clk is not connected" }
  lappend ::ftm_sram_clocks [$inst getName] [$net getName]
  $iterm disconnect
}
puts "cts: [expr {[llength $::ftm_sram_clocks] / 2}] SRAM clock pins parked"
