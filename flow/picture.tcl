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
read_def $::env(PICTURE_DEF)
set options {}

# gcells of a global route report over their adjusted capacity, drawn as blockages; a gcell is 7.2 um, so
# each is drawn 30 um wide to show at the picture's scale
if {[info exists ::env(PICTURE_CONGESTION)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {15 * $dbu}]
  set handle [open $::env(PICTURE_CONGESTION)]
  set marked 0
  while {[gets $handle line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
      set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
      odb::dbBlockage_create $block [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
      incr marked
    }
  }
  close $handle
  puts "picture: $marked gcells over their adjusted capacity"
  lappend options -display_option [list Instances/StdCells/* false]
}

# supply nets hidden, since they would cover the cells
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}] {*}$options $::env(PICTURE_PNG)
