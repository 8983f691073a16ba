# SRAM clocks onto the register tree, constraints again, repair

set block [ord::get_db_block]

proc tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $nets
}

# Clock gates count as no registers here, so an SRAM never lands on the gates' own tree.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] &&
        ![string match ICG* [$master getName]]} { return 1 }
  }
  return 0
}

# Each SRAM takes the leaf net of its own clock whose driver stands nearest its clock pin.
foreach {inst_name net_name} $::ftm_sram_clocks {
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] - pin_x pin_y
  set best [$block findNet $net_name]
  set best_distance inf
  foreach net [tree_nets $best] {
    if {![drives_registers $net]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $pin connect $best
  puts "cts: $inst_name/clk on [$best getName]"
}

# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FTM_SDC)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
log_cmd estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
