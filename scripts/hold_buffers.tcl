# Hold buffers by the endpoint they serve: FTM_ODB=... openroad -exit scripts/hold_buffers.tcl

if {![info exists ::env(FTM_ODB)] || $::env(FTM_ODB) eq ""} {
  puts "FAIL setup: FTM_ODB is not set"
  exit 1
}
read_db $::env(FTM_ODB)
set block [ord::get_db_block]

# The resizer names its hold buffers holdN, and the ECO its own eco_holdN. A chain of them ends on
# the pins it was built for, sometimes through a repair buffer or an inverter, which are followed too.
proc is_hold {inst} { regexp {^(eco_)?hold[0-9]+$} [$inst getName] }
proc passes {inst} { expr {[is_hold $inst] || [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} }

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} { return sram }
  if {![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} { return other }
  if {$pin eq "SI"} { return scan }
  if {$pin eq "D"} { return data }
  return other
}

set classes {sram scan data port other}
set counts {}
foreach class $classes { dict set counts $class 0 }
set mixed {}
set unclassed {}
set total 0

foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total

  # loads behind the chain
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  for {set i 0} {$i < [llength $nets] && $i < 64} {incr i} {
    set net [lindex $nets $i]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { dict set found port 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[passes $load]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } else {
        dict set found [endpoint_class $iterm] 1
      }
    }
  }

  # A buffer that serves loads of several kinds counts under the first of them in this order.
  set class ""
  foreach candidate $classes {
    if {[dict exists $found $candidate]} {
      set class $candidate
      break
    }
  }
  if {$class eq ""} {
    lappend unclassed [$inst getName]
    continue
  }
  dict incr counts $class
  if {[dict size $found] > 1} { dict incr mixed $class }
}

set cells [llength [$block getInsts]]
puts "hold buffers in [file tail $::env(FTM_ODB)]: $total of $cells instances"
foreach class $classes {
  set extra [expr {[dict exists $mixed $class] ? " ([dict get $mixed $class] also serve another kind)" : ""}]
  puts [format "  %-6s %6d%s" $class [dict get $counts $class] $extra]
}

if {$total == 0} {
  puts "FAIL no hold buffers (no instance named holdN)"
  exit 1
}
if {[llength $unclassed]} {
  puts "FAIL [llength $unclassed] hold buffers reach no load, first: [join [lrange $unclassed 0 4] {, }]"
  exit 1
}
exit 0
