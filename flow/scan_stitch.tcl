# Scan stitch by location, after the first global placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_clocks $::env(FTM_SCAN_CLOCKS)

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc port_net {block name} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $name} { return [$bterm getNet] }
  }
  error "scan stitch: no port $name"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

# clock domains
# ORFS sources this file inside a procedure, so what the procedures below share lives in ::.
set ::ftm_domain {}
foreach clock [lsort -unique $chain_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $::ftm_domain $inst]} { error "scan stitch: [plain_name $inst] is clocked by two chain clocks" }
    dict set ::ftm_domain $inst $clock
  }
}

# A first stage is named as one, or reads another clock's register or an asynchronous input
# through buffers and inverters alone.
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return NULL
}

proc is_first_stage {inst} {
  if {[regexp $::env(FTM_SYNC_FIRST_STAGE) [plain_name $inst]]} { return 1 }
  set source [driver_through_buffers [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} { return 0 }
  if {[string match *dbBTerm* $source]} { return [expr {[$source getName] in $::env(FTM_ASYNC_PORTS)}] }
  if {![dict exists $::ftm_domain $source]} { return 0 }
  return [expr {[dict get $::ftm_domain $source] ne [dict get $::ftm_domain $inst]}]
}

proc can_end {inst} {
  if {[is_first_stage $inst]} { return 0 }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# Flops by domain and by the clock gate or port that clocks them. Each group runs in serpentine
# order over 5 um bands, and groups follow each other by their centre, so that a shift path
# seldom crosses between branches of the clock tree.
set stripe [expr {5.0 * $units}]
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $::ftm_domain $inst]} { error "scan stitch: [plain_name $inst] has no chain clock" }
  set source [driver_through_buffers [[$inst findITerm CLK] getNet]]
  set group [dict get $::ftm_domain $inst],[expr {$source eq "NULL" ? "" : [$source getName]}]
  dict lappend groups $group $inst
}

set flops {}
set order {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend order [list $group [expr {int($sum_y / [llength $members] / $stripe)}] [expr {$sum_x / [llength $members]}]]
}
foreach entry [lsort -integer -index 1 [lsort -real -index 2 $order]] {
  set group [lindex $entry 0]
  set members {}
  foreach inst [dict get $groups $group] {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $stripe)}]
    lappend members [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set clock [lindex [split $group ,] 0]
  foreach member [lsort -integer -index 0 [lsort -real -index 1 $members]] {
    dict lappend flops $clock [lindex $member 2]
  }
}

set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set members [dict get $flops $clock]
  set count [llength [lsearch -all $chain_clocks $clock]]
  set size [expr {int(ceil(double([llength $members]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set chain [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {![llength $chain]} { error "scan stitch: chain $part on $clock is empty" }
    # A chain must not end on a synchroniser's first stage, nor on a register that already drives a port.
    set last [expr {[llength $chain] - 1}]
    set end $last
    while {$end >= 0 && ![can_end [lindex $chain $end]]} { incr end -1 }
    if {$end < 0} { error "scan stitch: no register can end chain $part on $clock" }
    if {$end != $last} {
      set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    }
    dict lappend chains $clock $chain
  }
}

set index 0
foreach chain_clock $chain_clocks {
  set chain [lindex [dict get $chains $chain_clock] 0]
  dict set chains $chain_clock [lrange [dict get $chains $chain_clock] 1 end]

  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }

  # The RTL ties scan_out low until now. The tie and any buffer behind it go, and the last QN net
  # takes the port.
  set port_name "scan_out\[$index\]"
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL"} {
    set driver NULL
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver ne "NULL" && ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      error "scan stitch: $port_name is driven by [plain_name $driver], not a tie"
    }
    if {$loads} break
    odb::dbNet_destroy $net
    set net NULL
    if {$driver eq "NULL"} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
  }
  $previous rename $port_name
  $bterm connect $previous

  puts "scan stitch: chain $index on $chain_clock, [llength $chain] flops, from [plain_name [lindex $chain 0]] to [plain_name [lindex $chain end]]"
  incr index
}
