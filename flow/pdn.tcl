# Power grid: M1 and M2 rails, M5 to M9 straps, supply pins on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
set row_top [expr {double($row_top - [[$block getCoreArea] yMin]) / $units}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 1.0

# The SRAM row draws the most current per area, so its M8 straps are the widest and closest.
set sram_straps [expr {int(($row_top - 5.0) / 10.8) + 1}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 1.0 -number_of_straps $sram_straps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset [expr {$row_top + 3.0}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cuts between M6 and M7 break the deck's V6 spacing, and those between M8 and M9
# its wire rules, hence the wider cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their supply pins are M4 bars across the whole macro. The M5 straps cross them.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo [list $::env(FTM_HALO_X) $::env(FTM_HALO_Y) $::env(FTM_HALO_X) $::env(FTM_HALO_Y)] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
