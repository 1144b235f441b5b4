source [file dirname [info script]]/corners.tcl
load_stage cts
add_test_modes

set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]

# the macros' abstracts have no antenna values, so each of their inputs and each gate they drive gets a diode
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {iterm} {
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $::block $::diode macro_diode_$::diodes]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  incr ::diodes
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $load
        }
      }
    }
  }
}
puts "route: $diodes diodes at the macros"
detailed_placement
global_connect

# the router keeps room on the lower layers, which the cells' pins crowd
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_slack route_global

# routed wires take most of the hold margin of the tree stage, so hold is repaired again on them
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_slack route_global

# detailed routing starts only from global routes that nearly meet setup
if {[worst_slack -max -scene slow] < -0.1} {
  error "setup misses by [format %.3f [expr {-[worst_slack -max -scene slow]}]] ns on the global routes"
}

repair_antennas sg13g2_antennanp
check_placement -verbose

# fill cells before detailed routing; decap cells break the Metal1 spacing rules
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
save_stage route_global

detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_antennas -report_file $build/route_antennas.rpt
global_connect

save_stage route
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $build/route.v
