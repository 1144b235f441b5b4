source [file dirname [info script]]/setup.tcl

read_verilog $::env(PNR_NETLIST)
link_design dvt_chip
read_sdc $::env(PNR_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pad ring geometry
set pad_width 80.0
set pad_length 180.0
set seal_and_bond 140.0
set supply_filler 5.0
set ring_space 50.0

# pads by the port on their pad pin, supply pads by master
proc pad_of_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] != "CORE" && [[$iterm getMTerm] getName] == "pad"} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $name reaches no pad"
}

set supply_pads [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {[lsearch {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} $master] >= 0} {
    dict lappend supply_pads $master [$inst getName]
  }
}

# a supply pad named for its edge (u_pad_vdd_s0) goes there, others fill in
proc supply {kind edge} {
  set master [dict get {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} $kind]
  set names [dict get $::supply_pads $master]
  set index [lsearch -regexp $names "_${edge}\\d+\$"]
  if {$index < 0} {
    set index [lsearch -regexp -not $names {_[nsew]\d+$}]
  }
  if {$index < 0} {
    set index 0
  }
  dict set ::supply_pads $master [lreplace $names $index $index]
  return [lindex $names $index]
}

proc port_pads {name first last} {
  set names {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend names [pad_of_port "$name\[$i\]"]
  }
  return $names
}

# north edge in the board's order, west to east
set north [list [supply IOVSS n] [supply IOVDD n] \
  [pad_of_port pb_ready] [pad_of_port pb_valid] [pad_of_port pb_par] {*}[port_pads pb_data 0 15] \
  [supply IOVSS n] [supply IOVDD n] \
  {*}[port_pads pc_data 15 0] [pad_of_port pc_par] [pad_of_port pc_valid] [pad_of_port pc_ready] \
  [supply IOVDD n] [supply IOVSS n]]

# south edge, west to east
set south [list [supply VSS s] [supply VDD s] \
  {*}[port_pads pa_data 0 7] [pad_of_port pa_valid] [pad_of_port pa_ready] \
  [supply IOVSS s] [supply IOVDD s] \
  [pad_of_port core_clk] [pad_of_port io_clk] [supply VDD s] [supply VSS s] [pad_of_port test_mode] [pad_of_port scan_en] \
  {*}[port_pads pd_data 0 7] [pad_of_port pd_valid] [pad_of_port pd_sob] [pad_of_port pd_ready] \
  [supply VDD s] [supply VSS s]]

# east edge and west edge, south to north
set east [list [pad_of_port jtag_tck] [pad_of_port jtag_tms] [supply VDD e] [supply VSS e] \
  [pad_of_port jtag_tdi] [pad_of_port jtag_tdo] [pad_of_port jtag_trst_n]]
set west [list [pad_of_port core_rst_n] [pad_of_port io_rst_n] [supply VDD w] [supply VSS w] \
  [supply IOVDD w] [supply IOVSS w]]

dict for {master names} $supply_pads {
  if {[llength $names] > 0} {
    error "supply pads left over: $names"
  }
}

proc is_supply {name} {
  return [string match "sg13g2_IOPad*V*" [[[$::block findInst $name] getMaster] getName]]
}

# north edge width, with a filler on both sides of each supply pad
set north_offsets {}
set x 0.0
set previous_supply 0
foreach name $north {
  set supply [is_supply $name]
  if {$supply || $previous_supply} {
    set x [expr {$x + $supply_filler}]
  }
  lappend north_offsets $x
  set x [expr {$x + $pad_width}]
  set previous_supply $supply
}
if {$previous_supply} {
  set x [expr {$x + $supply_filler}]
}
set edge_length $x
set io_depth [expr {$seal_and_bond + $pad_length}]
set die_width [expr {$edge_length + 2 * $io_depth}]

# core width from the pad ring, core height for 52% utilization
set core_util 0.52
set site_width 0.48
set row_height 3.78
set core_margin [expr {$io_depth + $ring_space}]
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]

set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    if {[regexp {^sg13g2_dfrbpq?_[12]$} [$master getName]] && ![regexp $tap_pattern [$inst getName]]} {
      set area [expr {max($area, $scan_area)}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]

# a cell area given for development stands in for the netlist's, to try a shallower core on an older netlist
if {[info exists ::env(PNR_CELL_AREA)]} {
  set cell_area $::env(PNR_CELL_AREA)
  puts [format "floorplan: core sized for a given cell area of %.0f um2" $cell_area]
}
if {[info exists ::env(PNR_CORE_HEIGHT)]} {
  set core_height $::env(PNR_CORE_HEIGHT)
  puts [format "floorplan: core height frozen at %.2f um" $core_height]
} else {
  set core_height [expr {($cell_area + $macro_area) / $core_util / $core_width}]
  puts [format "floorplan: core height %.2f um for %.0f%% utilization" $core_height [expr {100 * $core_util}]]
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

set core_x [expr {round(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_margin [expr {$core_x + $core_width}] [expr {$core_margin + $core_height}]]

# routing tracks on the cells' grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $seal_and_bond

foreach name $north offset $north_offsets {
  place_pad -row IO_NORTH -location [expr {$io_depth + $offset}] $name
}

# other edges spread evenly, so that no two pads abut and the core supply pads keep their share of the ring;
# an edge too short for its pads and a filler between each pair stops the floorplan
proc spread_pads {row names length} {
  set count [llength $names]
  set pitch [expr {$length / double($count)}]
  if {$pitch < $::pad_width + $::supply_filler} {
    error [format "%s: %d pads need %.0f um, the edge has %.0f um" $row $count \
      [expr {$count * ($::pad_width + $::supply_filler)}] $length]
  }
  puts [format "floorplan: %s %d pads at a pitch of %.1f um" $row $count $pitch]
  set i 0
  foreach name $names {
    set start [expr {$::io_depth + ($i + 0.5) * $pitch - $::pad_width / 2.0}]
    place_pad -row $row -location [expr {round($start)}] $name
    incr i
  }
}
spread_pads IO_SOUTH $south $edge_length
spread_pads IO_EAST $east [expr {$die_height - 2 * $io_depth}]
spread_pads IO_WEST $west [expr {$die_height - 2 * $io_depth}]

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
# supply nets are named before the ring joins the pads
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

connect_by_abutment
place_bondpad -bond bondpad_70x70 [concat $north $south $east $west] -offset [list 5.0 [expr {-$seal_and_bond / 2.0}]]
remove_io_rows

save_stage floorplan
