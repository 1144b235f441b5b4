source [file dirname [info script]]/corners.tcl
load_stage place_detail
if {[info exists ::env(ROUTE_TOOL_SETTINGS)]} {
  source $::env(ROUTE_TOOL_SETTINGS)
}

set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]

# the macros' clock pins join the tree after it is built, on an earlier tap
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[string match *CLK [[$iterm getMTerm] getName]] && $net != "NULL"} {
      dict lappend macro_pins [list [$inst getName] [$net getName]] [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the macros allow 64 fF on an output and 0.6 ns at an input, which repair leaves unmet where their pin
# registers stand far off or their address drivers are weak, so those pins get a buffer of their own that
# later repairs keep
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    lassign [iterm_location $iterm] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[$iterm isOutputSignal]} {
      set reach 0
      foreach load [$net getITerms] {
        lassign [iterm_location $load] load_x load_y
        set reach [expr {max($reach, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
      }
      if {$reach > 150.0} {
        set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location $location -buffer_name macro_output -net_name macro_output]
        incr pin_buffers
      }
    } elseif {[$iterm isInputSignal] && [get_property [get_pins $pin] slew_max] > 0.45} {
      set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -location $location -buffer_name macro_input -net_name macro_input]
      incr pin_buffers
    }
  }
}
puts "cts: $pin_buffers buffers at macro pins"
detailed_placement

# registers without a reset share one tie cell, whose net would span the die
repair_tie_fanout -dont_touch_loads

# the fanout limit of 8 binds the leaves
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 160 -no_gate_clones

# the constraints are read again on the propagated tree: port budgets count from each clock's edge at its
# pad, so the pads and the tree's insertion delay count against them
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# nets of the tree below a root, with the clock upright, as {net driver_pin}
proc upright_taps {root} {
  set taps {}
  set frontier [list [list $root 0]]
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    if {!$inverted} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend taps [list $net "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend frontier [list [$output getNet] [expr {$inverted ^ ($kind == "inv")}]]
        }
      }
    }
  }
  return $taps
}

# a tap within reach whose arrival, plus what comes after it, lies nearest the aim
proc pick_tap {taps location aim after loads} {
  lassign $location x y
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net driver
    if {[llength [$net getITerms]] + $loads > 9} {
      continue
    }
    set driver_iterm [[ord::get_db_block] findITerm $driver]
    lassign [iterm_location $driver_iterm] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$distance > 600.0} {
      continue
    }
    set cost [expr {abs([pin_arrival $driver] + $after - $aim) + $distance * 0.0001}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

# the macros lead the registers by about 0.5 ns at the slow corner, which covers their input hold
set macro_advance 0.5
set register_mean [dict create]
foreach clock {core_clk io_clk jtag_tck} {
  dict set register_mean $clock [mean_clock_arrival $clock slow]
}
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_4]

proc clock_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_name [lindex [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] clocks] 0]]
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# each macro port gets a buffer of its own on a tap of its clock's tree; behind a clock mux the tap is on the
# mux output, and the mux's two clock gates move to earlier taps for the rest of the lead
set macro_ports {}
set index 0
dict for {key pins} $macro_pins {
  lassign $key name root_name
  set inst [$block findInst $name]
  set root [$block findNet $root_name]
  set location [iterm_location [$inst findITerm [lindex $pins 0]]]
  set clock [clock_of $root]
  set aim [expr {[dict get $register_mean $clock] - $macro_advance}]
  set tap [pick_tap [upright_taps $root] $location $aim 0.15 1]
  set buffer [odb::dbInst_create $block $clock_buffer macro_clock_buffer_$index]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend macro_ports [list $name/[lindex $pins 0] $buffer $root $aim $location]
  incr index
}
estimate_parasitics -placement

proc driver_name {net} {
  set driver [driver_of $net]
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

proc gate_moves {} {
  set moves {}
  foreach port $::macro_ports {
    lassign $port pin buffer root aim location
    set mux [[driver_of $root] getInst]
    if {![string match sg13g2_or2_* [[$mux getMaster] getName]]} {
      continue
    }
    set gates {}
    foreach iterm [$mux getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gates [[driver_of [$iterm getNet]] getInst]
      }
    }
    # the core branch is timed only in the bist mode, so its lead is taken from the io branch
    foreach gate $gates {
      if {[string match *gate_io* [$gate getName]]} {
        set behind [expr {[pin_arrival $pin] - [pin_arrival [$gate getName]/CLK]}]
      }
    }
    foreach gate $gates {
      set clock [clock_of [[$gate findITerm CLK] getNet]]
      set gate_aim [expr {[dict get $::register_mean $clock] - $::macro_advance - $behind}]
      lappend moves [list $gate $clock $gate_aim]
    }
  }
  return $moves
}

set pad_roots [dict create]
foreach clock {core_clk io_clk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[$pad findITerm p2c] != "NULL"} {
      dict set pad_roots $clock [[$pad findITerm p2c] getNet]
    }
  }
}

# a few rounds of moving buffers and the muxes' clock gates to other taps, with the delay after each tap as measured
set tolerance 0.05
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  foreach port $macro_ports {
    lassign $port pin buffer root aim location
    set input [$buffer findITerm A]
    set arrival [pin_arrival $pin]
    if {abs($arrival - $aim) > $tolerance} {
      set after [expr {$arrival - [pin_arrival [driver_name [$input getNet]]]}]
      $input disconnect
      $input connect [pick_tap [upright_taps $root] $location $aim $after 1]
      incr moved
    }
  }
  estimate_parasitics -placement
  foreach move [gate_moves] {
    lassign $move gate clock gate_aim
    set clk [$gate findITerm CLK]
    set arrival [pin_arrival [$gate getName]/CLK]
    if {abs($arrival - $gate_aim) > $tolerance} {
      $clk disconnect
      $clk connect [pick_tap [upright_taps [dict get $pad_roots $clock]] [iterm_location $clk] $gate_aim 0.0 1]
      incr moved
    }
  }
  estimate_parasitics -placement
  puts "cts: round $round moved $moved taps"
  if {$moved == 0} {
    break
  }
}

foreach port $macro_ports {
  lassign $port pin buffer root aim
  puts [format "cts: macro clock %s %.3f ns, aim %.3f" $pin [pin_arrival $pin] $aim]
}
foreach move [gate_moves] {
  lassign $move gate clock gate_aim
  puts [format "cts: clock gate %s (%s) %.3f ns, aim %.3f" [$gate getName] $clock [pin_arrival [$gate getName]/CLK] $gate_aim]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
}

add_test_modes
estimate_parasitics -placement

# setup at the slow corner, hold at both; the margin covers the hold of the macros' inputs
repair_timing -setup
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clocks cts
report_slack cts

save_stage cts
