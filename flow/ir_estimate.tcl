source [file dirname [info script]]/setup.tcl
load_stage place_detail
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 1.2

# cell power by the default activity, scaled to the workload's power below; static drop is linear in current
with_output_to_variable text {report_power}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> estimate]} {
  error "no total in the power report"
}
set workload_mw $::env(IR_WORKLOAD_MW)
set scale [expr {$workload_mw / ($estimate * 1000.0)}]
puts [format "ir_estimate: %.1f mW at the default activity, drops scaled by %.3f to the workload's %.1f mW" \
  [expr {$estimate * 1000.0}] $scale $workload_mw]

# each pad's source is the strap end nearest to it in the pad ring, on the highest layer there, which is the end
# of its own strap; the resistance of the pad ring's rails is left out
proc pad_sources {net_name master_name file} {
  set net [$::block findNet $net_name]
  set core [$::block getCoreArea]
  set reach [expr {round(45 * $::dbu)}]
  set ends {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || ![string match Top* [[$box getTechLayer] getName]]} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x0 < [$core xMin] - $reach} {
        lappend ends [list $x0 [expr {($y0 + $y1) / 2}] [$box getDY]]
      } elseif {$x1 > [$core xMax] + $reach} {
        lappend ends [list $x1 [expr {($y0 + $y1) / 2}] [$box getDY]]
      } elseif {$y0 < [$core yMin] - $reach} {
        lappend ends [list [expr {($x0 + $x1) / 2}] $y0 [$box getDX]]
      } elseif {$y1 > [$core yMax] + $reach} {
        lappend ends [list [expr {($x0 + $x1) / 2}] $y1 [$box getDX]]
      }
    }
  }
  set points {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] != $master_name} {
      continue
    }
    set pad [$inst getBBox]
    set px [expr {([$pad xMin] + [$pad xMax]) / 2}]
    set py [expr {([$pad yMin] + [$pad yMax]) / 2}]
    set best ""
    foreach end $ends {
      lassign $end x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best == "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$end]
      }
    }
    if {$best == ""} {
      error "no $net_name strap reaches the pad ring"
    }
    lassign $best distance x y width
    lappend points [format "%.3f, %.3f, %.3f, %.3f" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
      [expr {$width / double($::dbu)}] $::supply]
    puts [format "ir_estimate: %s %s fed %.1f um from its centre" $net_name [$inst getName] [expr {$distance / double($::dbu)}]]
  }
  set points [lsort -unique $points]
  set handle [open $file w]
  puts $handle [join $points \n]
  close $handle
  return [llength $points]
}

foreach {net master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set sources $build/ir_$net.vsrc
  set count [pad_sources $net $master $sources]
  with_output_to_variable text {analyze_power_grid -net $net -vsrc $sources}
  puts $text
  if {![regexp -line {Worstcase IR drop:\s+(\S+)} $text -> worst]} {
    error "no worst drop for $net"
  }
  set drop [expr {$worst * $scale}]
  puts [format "ir_estimate: %s fed at %d strap ends, worst drop %.2f mV, %.3f%% of %.1f V" $net $count \
    [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $supply]
}
