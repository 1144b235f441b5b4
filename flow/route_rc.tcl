set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc view {kind library file} {
  set local [file join $::platform $kind $file]
  if {[file exists $local]} {
    return $local
  }
  return [file join $::pdk $library $kind $file]
}

read_lef [view lef sg13g2_stdcell sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell sg13g2_stdcell.lef]
read_lef [view lef sg13g2_io sg13g2_io.lef]
read_lef [view lef sg13g2_io bondpad_70x70.lef]
foreach master {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef [view lef sg13g2_sram $master.lef]
}

# fresh views keep the cuts' resistances that the platform's wire estimate lowers tenfold
read_def $::env(RC_DEF)

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] == "CUT" && [$layer getResistance] > 0} {
    puts [format "route_rc: %s %.1f ohm a cut" [$layer getName] [$layer getResistance]]
  }
}

# this runs in the open tool, as sign-off does, since the layout tool's own extractor also couples each
# wire to the pin and blockage metal of the cells and macros beside it: short nets got 10% more
# capacitance and the slow corner 0.11 ns less setup slack than sign-off (run record Release 2.0 outline
# and routed parasitics). The kit's reference rules hold a nominal model only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(RC_SPEF)
puts "route_rc: [llength [[ord::get_db_block] getNets]] nets, wrote $::env(RC_SPEF)"
