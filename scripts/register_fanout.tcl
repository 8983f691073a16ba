# Registers with many loads, and the SRAM interfaces their loads lie in
# Usage: FTM_ODB=synth.odb [FTM_FANOUT_LIMIT=32] openroad -no_init -exit scripts/register_fanout.tcl

if {![info exists ::env(FTM_ODB)] || $::env(FTM_ODB) eq ""} {
  puts "FAIL setup: FTM_ODB is not set"
  exit 1
}
set limit 32
if {[info exists ::env(FTM_FANOUT_LIMIT)]} { set limit $::env(FTM_FANOUT_LIMIT) }
read_db $::env(FTM_ODB)
set block [ord::get_db_block]

proc is_register {inst} { regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [[$inst getMaster] getName] }
proc is_macro {inst} { expr {[[$inst getMaster] getType] eq "BLOCK"} }
proc passes {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Loads of a register: the input pins behind its outputs, through buffers and inverters
proc register_loads {inst} {
  set loads {}
  set nets [output_nets $inst]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[passes $load]} {
        lappend nets {*}[output_nets $load]
      } else {
        lappend loads $load
      }
    }
  }
  return $loads
}

# Interface of an SRAM: the logic that serves its pins. The wrapper registers every pin and the
# sequencer registers each request once more, so the interface runs from the read data register to
# the next register, and from the wrapper's request registers back to the register before the
# sequencer's.
proc add_cone {members_name start direction depth} {
  upvar $members_name members
  set frontier [list [list $start 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier end] inst level
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {$direction eq "in"} {
        if {![$iterm isInputSignal]} continue
        set next [list [driver_inst $net]]
      } else {
        if {![$iterm isOutputSignal]} continue
        set next {}
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal]} { lappend next [$sink getInst] }
        }
      }
      foreach cell $next {
        if {$cell eq "NULL" || [is_macro $cell] || [dict exists $members $cell]} continue
        set cell_level $level
        if {[is_register $cell]} { incr cell_level }
        if {$cell_level > $depth} continue
        dict set members $cell 1
        lappend frontier [list $cell $cell_level]
      }
    }
  }
}

set srams {}
set interface {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} continue
  set members {}
  add_cone members $inst in 2
  add_cone members $inst out 1
  set name [$inst getName]
  lappend srams $name
  dict for {cell -} $members { dict lappend interface $cell $name }
}
if {![llength $srams]} {
  puts "FAIL no SRAM macro in $::env(FTM_ODB)"
  exit 1
}

# register list
set rows {}
set registers 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  incr registers
  set loads [register_loads $inst]
  if {[llength $loads] <= $limit} continue
  set by_sram {}
  set inside 0
  foreach load $loads {
    if {![dict exists $interface $load]} continue
    incr inside
    foreach sram [dict get $interface $load] { dict incr by_sram $sram }
  }
  lappend rows [list [$inst getName] [llength $loads] $inside $by_sram]
}
if {!$registers} {
  puts "FAIL no registers in $::env(FTM_ODB)"
  exit 1
}

puts "registers with more than $limit loads in [file tail $::env(FTM_ODB)]: [llength $rows] of $registers"
puts "loads: all loads, behind buffers and inverters; in: those in some SRAM's interface; spans: SRAMs served"
puts [format "%-6s %-6s %-6s %s" loads in spans "register, then its loads in each SRAM's interface"]
set spanning 0
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row name count inside by_sram
  set span [dict size $by_sram]
  set mark [expr {$span > 1 ? "*" : ""}]
  if {$span > 1} { incr spanning }
  set detail {}
  foreach sram [lsort [dict keys $by_sram]] {
    lappend detail "[regsub {\.u_macro$} $sram {}]=[dict get $by_sram $sram]"
  }
  puts [format "%-6d %-6d %-6s %s  %s" $count $inside "$span$mark" $name [join $detail " "]]
}
puts "marked (*): $spanning registers whose loads lie in more than one SRAM's interface"
