# ECO on the routed block: Vt swaps for the last setup misses

foreach variable {FTM_ROOT FTM_ODB_IN FTM_ODB_OUT FTM_REPORT FTM_SLOW_LIBS FTM_FAST_LIBS FTM_PLATFORM_DIR FTM_DONT_USE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "eco: $variable is not set"
  }
}

# corners and database
source $::env(FTM_PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(FTM_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FTM_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FTM_ODB_IN)
source $::env(FTM_PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use $::env(FTM_DONT_USE)

# constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(FTM_ROOT)/flow/flow.sdc
set_propagated_clock [all_clocks]

# parasitics from the routed wires
# The kit has one set of extraction rules, so one SPEF serves both corners.
set spef [file rootname $::env(FTM_ODB_OUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FTM_PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

proc report_state {label} {
  set report [open $::env(FTM_REPORT) a]
  puts $report "== $label"
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set slack [sta::worst_slack -scene $corner -$side]
      puts $report [format "%s %s worst slack %.2f ps" $corner $check $slack]
    }
  }
  close $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(FTM_REPORT)
}

close [open $::env(FTM_REPORT) w]
report_state "routed database"

# setup repair
# Only Vt swaps are allowed. The three flavours share their layouts apart from the implant, so the
# routed wires stay as they are and the block needs no new routing.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -verbose
global_route -end_incremental
report_state "after Vt swaps"

# Anything left needs new cells and new routing, which this stage does not do.
set misses {}
foreach corner {slow fast} {
  foreach side {max min} {
    if {[sta::worst_slack -scene $corner -$side] < 0} {
      lappend misses "$corner $side"
    }
  }
}
if {[llength $misses]} {
  error "eco: slack still below zero after the Vt swaps: [join $misses {, }]"
}

# The extracted parasitics would travel in the database, so they go first.
set block [ord::get_db_block]
$block destroyParasitics [$block getNets]
write_db $::env(FTM_ODB_OUT)
