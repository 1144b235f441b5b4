source [file dirname [info script]]/setup.tcl
read_db $build/scan_swap.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and stripes, TopMetal1 vertical and TopMetal2 horizontal, fed by the supply pads
define_pdn_grid -name core -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 15.0 -spacings 5.0 -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 50.4 -offset 20.0 -extend_to_core_ring

# horizontal stripes at whole rows, about 20 rows apart, centred in the core's height, so that a shallower
# core keeps an even grid from the south ring to the north ring
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
set row_height 3.78
set stripe_width 10.0
set stripes [expr {max(2, round($core_height / (20 * $row_height)))}]
set stripe_pitch [expr {floor($core_height / $stripes / $row_height) * $row_height}]
set stripe_offset [expr {($core_height - ($stripes - 1) * $stripe_pitch - $stripe_width) / 2.0}]
puts [format "pdn: %d TopMetal2 stripes at a pitch of %.2f um, the first %.2f um above the core" $stripes $stripe_pitch $stripe_offset]
add_pdn_stripe -grid core -layer TopMetal2 -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across the macros' vertical Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 5.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
