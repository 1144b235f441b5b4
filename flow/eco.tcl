source [file dirname [info script]]/corners.tcl

# the routed database of the frozen release
read_db $::env(ECO_START_DB)
if {[info exists ::env(ROUTE_TOOL_SETTINGS)]} {
  source $::env(ROUTE_TOOL_SETTINGS)
}
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
add_test_modes
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5
set db [ord::get_db]
set block [ord::get_db_block]

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack eco_start

proc is_fill {inst} {
  return [string match "sg13g2_fill_*" [[$inst getMaster] getName]]
}

# places and pins of the start, to count what the change moves and which wires it touches
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]:[$inst getOrient]"
  }
  return [lsort $pins]
}
set start_place [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set start_place [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] == "SIGNAL" || [$net getSigType] == "CLOCK"} {
    dict set start_nets [$net getName] [net_key $net]
  }
}

# the patch as database edits
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    error "eco: no instance $name"
  }
  $inst setDoNotTouch 0
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    error "eco: no net $name"
  }
  $net setDoNotTouch 0
  return $net
}
proc eco_net {name} {
  odb::dbNet_create $::block $name
}
proc eco_remove {name} {
  odb::dbInst_destroy [find_inst $name]
}
set new_cells {}
proc eco_cell {name master} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::new_cells $cell
}
proc eco_connect {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco: $name has no pin $pin"
  }
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $net]
}
proc eco_drop_net {name} {
  set net [find_net $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# fillers come back once the new cells have their places
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
puts "eco: [llength $new_cells] cells added by the patch"

# each new cell starts at the middle of the cells it is wired to, over nets of up to 20 pins, those
# between new cells last
proc middle {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 20} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell != $inst && [$cell isPlaced]} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
for {set round 0} {$round < 4} {incr round} {
  foreach cell $new_cells {
    set place [middle $cell]
    if {$place != {}} {
      $cell setLocation {*}$place
      $cell setPlacementStatus PLACED
    }
  }
}
foreach cell $new_cells {
  if {![$cell isPlaced]} {
    error "eco: [$cell getName] has no placed neighbour"
  }
}

# only cells that are new or changed in size move
proc hold_start_cells {} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] == "PLACED" && [dict exists $::start_place $name]
        && [lindex [dict get $::start_place $name] 0] == [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}
proc release {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
proc legalise {} {
  set held [hold_start_cells]
  detailed_placement
  release $held
}

# the new cells are spread over the free sites around their neighbours, so that they do not pile up in the
# gaps next to the logic they replace
set held [hold_start_cells]
global_placement -incremental -density 0.6 -keep_resize_below_overflow 0
detailed_placement
release $held

# a leaf of the tree keeps at most 8 sinks. New flops on a full leaf go, 8 at most to a group of neighbours
# within 60 um, to a new leaf buffer, fed by the nearest net with room that feeds leaves of the same tree, so
# that the new flops sit as deep in the tree as the old ones. The new leaves are buf_8, one size up from most
# of the tree's, since their sinks lie further apart than the tree builder's clusters.
proc inst_xy {inst} {
  return [$inst getLocation]
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc leaf_feeds {root} {
  set feeds {}
  foreach inst [$::block getInsts] {
    if {[string match "clkbuf_leaf_*__$root" [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      if {$net != "NULL" && $net ni $feeds} {
        lappend feeds $net
      }
    }
  }
  return $feeds
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
proc sink_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}
set clock_buffers 0
set group_reach [expr {60 * [$block getDbUnitsPerMicron]}]
set leaf_master [$db findMaster sg13g2_buf_8]
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^clknet_leaf_\d+__(.+)$} $name -> root] || [sink_count $net] <= 8} {
    continue
  }
  set new_sinks {}
  foreach iterm [$net getITerms] {
    if {![dict exists $start_place [[$iterm getInst] getName]]} {
      lappend new_sinks $iterm
    }
  }
  set feeds [leaf_feeds $root]
  while {[llength $new_sinks] > 0} {
    set first [lindex [lsort -integer -index 1 [lmap iterm $new_sinks {list $iterm [lindex [inst_xy [$iterm getInst]] 0]}]] 0 0]
    set origin [inst_xy [$first getInst]]
    set group {}
    foreach item [lsort -integer -index 1 [lmap iterm $new_sinks {list $iterm [manhattan $origin [inst_xy [$iterm getInst]]]}]] {
      if {[llength $group] < 8 && [lindex $item 1] <= $group_reach} {
        lappend group [lindex $item 0]
      }
    }
    set xs [lmap iterm $group {lindex [inst_xy [$iterm getInst]] 0}]
    set ys [lmap iterm $group {lindex [inst_xy [$iterm getInst]] 1}]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set best "NULL"
    foreach feed $feeds {
      if {[sink_count $feed] >= 8} {
        continue
      }
      set distance [manhattan $middle [inst_xy [net_driver $feed]]]
      if {$best == "NULL" || $distance < $best_distance} {
        set best $feed
        set best_distance $distance
      }
    }
    if {$best == "NULL"} {
      error "eco: no net with room feeds the leaves of $root"
    }
    set buffer [odb::dbInst_create $block $leaf_master eco_clkbuf_$clock_buffers]
    set out [odb::dbNet_create $block eco_clknet_$clock_buffers]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $out
    $buffer setLocation {*}$middle
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $out
      set new_sinks [lsearch -all -inline -not -exact $new_sinks $iterm]
    }
    incr clock_buffers
  }
}
puts "eco: $clock_buffers leaf buffers for new flops"
legalise

# wires of nets whose pins changed or moved are routed again
proc clear_changed_wires {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] != "SIGNAL" && [$net getSigType] != "CLOCK"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] != [net_key $net]} {
      set wire [$net getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
  }
  return $count
}
puts "eco: [clear_changed_wires] wires cleared after the patch"
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt

# timing and hold on the global routes of the changed nets, with every other cell in its place
estimate_parasitics -global_routing
report_slack eco_global
# the start's cells keep their size and place: repair sizes the new cells and adds buffers
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $start_place [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
global_route -start_incremental
repair_design
# the layout tool's slack on extracted wires reads up to 0.17 ns better than sign-off's at the slow corner, and
# the grounded metal fill costs the slowest paths up to 0.21 ns more (make fill-margin), so setup is repaired to
# a margin of 0.5 ns: first on the new cells alone
set setup_margin 0.5
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
# a new leaf can reach its flops up to 0.3 ns before the old leaves reach the registers that launch into them,
# and the new logic's long paths into them lose the most to the grounded fill. A new leaf whose flops end paths
# under 1 ns of slack, while the paths that they start have over 1 ns more, gets two buffers at its input
# (about 0.25 ns at the slow corner, 0.1 ns at the fast one), so that its flops capture later; hold repair
# follows below.
proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack == "INF" || $slack == ""} {
    return 1e9
  }
  return $slack
}
set delay_master [$db findMaster sg13g2_buf_1]
set skewed 0
foreach buffer [$block getInsts] {
  if {![string match eco_clkbuf_* [$buffer getName]]} {
    continue
  }
  set leaf [[$buffer findITerm X] getNet]
  set ends {}
  set starts {}
  foreach clock_pin [get_pins -of_objects [get_nets [$leaf getName]]] {
    if {[get_property $clock_pin direction] != "input"} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
      switch [get_property $pin name] {
        D {lappend ends [pin_slack $pin]}
        Q {lappend starts [pin_slack $pin]}
      }
    }
  }
  if {[llength $ends] == 0 || [llength $starts] == 0} {
    continue
  }
  set end [tcl::mathfunc::min {*}$ends]
  set start [tcl::mathfunc::min {*}$starts]
  if {$end >= 1.0 || $start - $end <= 1.0} {
    continue
  }
  set feed [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  set net $feed
  foreach stage {0 1} {
    set delay [odb::dbInst_create $block $delay_master eco_clkdly_${skewed}_$stage]
    set out [odb::dbNet_create $block eco_clkdlynet_${skewed}_$stage]
    $out setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $out
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    set net $out
  }
  [$buffer findITerm A] connect $net
  puts [format "eco: leaf %s (flops end at %.3f ns, start at %.3f ns) fed through two buffers" [$buffer getName] $end $start]
  incr skewed
}
puts "eco: $skewed new leaves fed later"
if {$skewed > 0} {
  legalise
  estimate_parasitics -global_routing
}
# then the start's logic cells on the paths still short of that margin may be sized and buffered as well;
# registers, macros, pads and the clock tree keep their cells
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "CLOCK"} {
      return 1
    }
  }
  return 0
}
set opened {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
  foreach point [get_property $end points] {
    set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] && $inst ni $opened && [lsearch -exact $kept $inst] >= 0 && ![$master isSequential]
        && ![$master isBlock] && [$master getType] == "CORE" && ![on_clock_net $inst]} {
      $inst setDoNotTouch 0
      lappend opened $inst
    }
  }
}
puts "eco: [llength $opened] cells of the start opened to sizing on paths under $setup_margin ns"
if {[llength $opened] > 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
}
repair_timing -hold -hold_margin 0.1 -skip_cell_moves
foreach inst $kept {
  $inst setDoNotTouch 0
}
legalise
puts "eco: [clear_changed_wires] wires cleared after repair"
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_slack eco_repaired

detailed_route -output_drc $build/route_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $build/route_antennas.rpt] > 0} {incr round} {
  set held [hold_start_cells]
  repair_antennas sg13g2_antennanp
  detailed_placement
  release $held
  detailed_route -output_drc $build/route_drc.rpt -verbose 1
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

save_stage route
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $build/route.v

# what the change did to the start's cells
set added 0
set moved 0
set resized 0
set present [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_place $name]} {
    incr added
    continue
  }
  lassign [dict get $start_place $name] master location orient
  if {$master != [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location != [$inst getLocation] || $orient != [$inst getOrient]} {
    incr moved
    puts "eco: moved $name from $location to [$inst getLocation]"
  }
}
set removed 0
foreach name [dict keys $start_place] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clocks route
report_slack route
