# Clock offset of each SRAM against its input registers in a routed database, at one corner
# Usage: FTM_CORNER=ff FTM_LIBS="..." FTM_ODB=final.odb FTM_SPEF=FF.spef FTM_SDC=func.sdc \
#          [FTM_MIN_OFFSET=63] openroad -exit scripts/sram_clock_offset.tcl
# For each SRAM it prints the early clock arrival at its clock pin, the earliest early arrival at
# the registers that drive its inputs (through buffers and inverters only), their difference, and
# the worst hold slack at its input pins. It fails if a figure can't be read, or if any offset is
# below FTM_MIN_OFFSET (ps) when that is set.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach variable {FTM_CORNER FTM_LIBS FTM_ODB FTM_SPEF FTM_SDC} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "setup: $variable is not set" }
}
foreach file [concat $::env(FTM_LIBS) $::env(FTM_ODB) $::env(FTM_SPEF) $::env(FTM_SDC)] {
  if {![file readable $file]} { fail "setup: $file is missing" }
}
set min_offset ""
if {[info exists ::env(FTM_MIN_OFFSET)] && $::env(FTM_MIN_OFFSET) ne ""} {
  set min_offset $::env(FTM_MIN_OFFSET)
  if {![string is double -strict $min_offset]} { fail "setup: FTM_MIN_OFFSET is $min_offset" }
}

foreach lib $::env(FTM_LIBS) { read_liberty $lib }
read_db $::env(FTM_ODB)
read_spef $::env(FTM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FTM_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Registers that drive the SRAM's inputs, through buffers and inverters only
proc launch_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [driver [$iterm getNet]]
    for {set depth 0} {$depth < 8 && $source ne "NULL"} {incr depth} {
      set cell [$source getInst]
      if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} break
      set source [driver [[$cell findITerm A] getNet]]
    }
    if {$source ne "NULL" && [[[$source getInst] getMaster] isSequential]} {
      dict set registers [$source getInst] 1
    }
  }
  return [dict keys $registers]
}

proc early_arrival {inst pin_name} {
  set pin [get_pins -quiet [$inst getName]/$pin_name]
  if {$pin eq ""} { fail "no pin [$inst getName]/$pin_name" }
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
  if {$path eq "NULL"} { fail "no arrival at [$inst getName]/$pin_name" }
  set arrival [sta::time_sta_ui [$path arrival]]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { fail "no arrival at [$inst getName]/$pin_name ($arrival)" }
  return $arrival
}

sta::worst_slack_cmd min
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend srams $inst }
}
if {[llength $srams] != 6} { fail "found [llength $srams] SRAMs, not 6" }

puts [format "%-14s %10s %10s %10s %8s %10s" sram clock_pin first_reg offset regs input_hold]
set failed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  set clock [early_arrival $inst clk]
  set registers [launch_registers $inst]
  if {![llength $registers]} { fail "no register drives [$inst getName]" }
  set first inf
  foreach register $registers {
    set first [expr {min($first, [early_arrival $register CLK])}]
  }
  set hold inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} { set hold [expr {min($hold, $slack)}] }
  }
  if {$hold == inf} { fail "no hold slack at the inputs of [$inst getName]" }
  set offset [expr {$first - $clock}]
  puts [format "%-14s %10.1f %10.1f %10.1f %8d %10.1f" [$inst getName] $clock $first $offset [llength $registers] $hold]
  if {$min_offset ne "" && $offset < $min_offset} {
    puts "FAIL offset: [$inst getName] is clocked [format %.1f $offset] ps ahead of its first input register, under $min_offset ps"
    incr failed
  }
}
if {$failed} { exit 1 }
puts "PASS [llength $srams] SRAMs[expr {$min_offset ne "" ? ", each offset at least $min_offset ps" : ""}]"
