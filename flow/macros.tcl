source [file dirname [info script]]/setup.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# every block instance, by the wrapper instance that holds it
proc macro {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}

proc height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

# lower-left corner on the site and row grid of the core
proc put {inst x y orient} {
  set x [expr {$::core_lx + floor(($x - $::core_lx) / $::site_width) * $::site_width}]
  set y [expr {$::core_ly + floor(($y - $::core_ly) / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# pads of a bus, for its span along the north edge
proc pad_span {pattern} {
  set xs {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]
    }
  }
  set xs [lsort -real $xs]
  return [list [lindex $xs 0] [lindex $xs end]]
}

set channel 40.0
set fifo_b [macro u_fifo_b]
set fifo_c [macro u_fifo_c]
set chroma [macro u_chroma]
set seg_in [macro u_seg_in]
set coef0 [macro u_coef0]
set coef1 [macro u_coef1]
set seg_out [macro u_seg_out]

# north strip with pins down, each FIFO under its port and the chroma buffer at the east edge
lassign [pad_span pb_data*] port_b_west port_b_east
lassign [pad_span pc_data*] port_c_west port_c_east
set chroma_x [expr {$core_ux - [width $chroma]}]
set fifo_b_x [expr {($port_b_west + $port_b_east - [width $fifo_b]) / 2.0}]
set fifo_c_x [expr {min(($port_c_west + $port_c_east - [width $fifo_c]) / 2.0, $chroma_x - $channel - [width $fifo_c])}]
put $fifo_b $fifo_b_x [expr {$core_uy - [height $fifo_b]}] R0
put $fifo_c $fifo_c_x [expr {$core_uy - [height $fifo_c]}] R0
put $chroma $chroma_x [expr {$core_uy - [height $chroma]}] R0

# south strip with pins up, segment buffers at the ends and coefficient stores centred
set stores_width [expr {[width $coef0] + $channel + [width $coef1]}]
set coef0_x [expr {($core_lx + $core_ux - $stores_width) / 2.0}]
put $seg_in $core_lx $core_ly MX
put $coef0 $coef0_x $core_ly MX
put $coef1 [expr {$coef0_x + [width $coef0] + $channel}] $core_ly MX
put $seg_out [expr {$core_ux - [width $seg_out]}] $core_ly MX

# keep-out around every macro
set halo 20.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# rows between the strips: the macros block Metal1 to Metal4, so every wire between north and south crosses here
set north_floor $core_uy
foreach inst [list $fifo_b $fifo_c $chroma] {
  set north_floor [expr {min($north_floor, [[$inst getBBox] yMin] / double($dbu))}]
}
set south_roof $core_ly
foreach inst [list $seg_in $coef0 $coef1 $seg_out] {
  set south_roof [expr {max($south_roof, [[$inst getBBox] yMax] / double($dbu))}]
}
set band [expr {$north_floor - $south_roof - 2 * $halo}]
if {$band <= 0} {
  error [format "the strips' halos meet: the core is %.1f um too shallow" [expr {-$band}]]
}
puts [format "macros: %.1f um of rows between the strips, %.0f%% of the core height" $band [expr {100 * $band / ($core_uy - $core_ly)}]]

# channels between macros get no logic, their mouths get it thinly
proc channel_blockage {left right} {
  set lbox [$left getBBox]
  set rbox [$right getBBox]
  set x0 [expr {[$lbox xMax] / double($::dbu)}]
  set x1 [expr {[$rbox xMin] / double($::dbu)}]
  set y0 [expr {min([$lbox yMin], [$rbox yMin]) / double($::dbu)}]
  set y1 [expr {max([$lbox yMax], [$rbox yMax]) / double($::dbu)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
channel_blockage $coef0 $coef1
channel_blockage $fifo_c $chroma

# the trial lanes line the stores' pin edge, so its density is capped to leave room for their wires
set stores_top [expr {[[$coef0 getBBox] yMax] / double($dbu)}]
create_blockage -region [list $coef0_x $stores_top [expr {$coef0_x + $stores_width}] [expr {$stores_top + 30.0}]] -max_density 85

# each macro inside the core, on the manufacturing grid, clear of the others
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
}

save_stage macros
