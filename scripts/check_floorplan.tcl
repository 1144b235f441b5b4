set root [file normalize [file join [file dirname [info script]] ..]]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set def_file $::env(CHECK_DEF)
set chain_file $::env(CHECK_CHAINS)
set limits_file [file join $root signoff dvt_chip.limits.toml]
set flow_dir [file join $root flow]

# targets
set utilization_range {0.50 0.60}
set halo 20.0
set chain_count 8
set balance_limit 0.01
set north_strip {u_fifo_b u_fifo_c u_chroma}
set south_strip {u_seg_in u_coef0 u_coef1 u_seg_out}
set core_supply_pads 10
set pad_supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}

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
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {ok message} {
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc pad_of_port {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    return "NULL"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] == "pad"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# cells and macros over the core, fill and decap aside
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
  } elseif {[$master isCore] && ![regexp {_(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
  }
}
set utilization [expr {($cell_area + $macro_area) / [area $core]}]
lassign $utilization_range low high
result [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f%% within %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# macros by their wrapper instance
proc macro {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      return $inst
    }
  }
  return "NULL"
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set core_middle_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set missing 0
foreach name [concat $north_strip $south_strip] {
  set inst [macro $name]
  set macro_of($name) $inst
  if {$inst == "NULL"} {
    result 0 "macro $name is in the layout"
    incr missing
    continue
  }
  set box [$inst getBBox]
  set north [expr {$name in $north_strip}]
  set strip_ok [expr {$north ? [um [$box yMin]] > $core_middle_y : [um [$box yMax]] < $core_middle_y}]
  result $strip_ok "macro $name lies in the [expr {$north ? {north} : {south}}] strip"

  # the mean height of the signal pins tells which edge faces the core's middle
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]}]
    incr count
  }
  set pin_y [expr {$count ? $sum / $count : 0.0}]
  set middle [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set facing [expr {$north ? $pin_y < $middle : $pin_y > $middle}]
  set orient [$inst getOrient]
  result [expr {$facing && $orient == ($north ? "R0" : "MX")}] "macro $name is $orient with its pin edge towards the core's middle"

  # no standard cell within the halo
  set x0 [expr {[$box xMin] - round($halo * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo * $dbu)}]
  set intruders 0
  foreach other [$block getInsts] {
    set cell [$other getBBox]
    if {[[$other getMaster] isCore] && [$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] "macro $name keeps its $halo um halo free ($intruders cells inside)"
}

# macros by the data flow
if {$missing == 0} {
  set pad_b [list [pad_of_port "pb_data\[0\]"] [pad_of_port "pb_data\[15\]"]]
  set pad_c [list [pad_of_port "pc_data\[15\]"] [pad_of_port "pc_data\[0\]"]]
  if {"NULL" ni [concat $pad_b $pad_c]} {
    set fifo_b [centre_x $macro_of(u_fifo_b)]
    set fifo_c [centre_x $macro_of(u_fifo_c)]
    result [expr {$fifo_b > [centre_x [lindex $pad_b 0]] && $fifo_b < [centre_x [lindex $pad_b 1]]}] "u_fifo_b lies below port B"
    result [expr {$fifo_c > [centre_x [lindex $pad_c 0]] && $fifo_c < [centre_x [lindex $pad_c 1]]}] "u_fifo_c lies below port C"
  }
  result [expr {[centre_x $macro_of(u_chroma)] > [centre_x $macro_of(u_fifo_c)]}] "u_chroma lies east of u_fifo_c"
  set order {}
  foreach name $south_strip {
    lappend order [list [centre_x $macro_of($name)] $name]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $order] {
    lappend sorted [lindex $item 1]
  }
  result [expr {$sorted == $south_strip}] "south strip runs [join $south_strip {, }] from west to east"
  set stores [expr {([centre_x $macro_of(u_coef0)] + [centre_x $macro_of(u_coef1)]) / 2.0}]
  set middle_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
  result [expr {abs($stores - $middle_x) < 50.0}] [format "coefficient stores centred (%.1f um off)" [expr {$stores - $middle_x}]]
}

# pad side of each port, and the board's order on the north edge
proc side {inst} {
  set box [$inst getBBox]
  set distances [list \
    [list north [expr {[$::die yMax] - [$box yMax]}]] \
    [list south [expr {[$box yMin] - [$::die yMin]}]] \
    [list east [expr {[$::die xMax] - [$box xMax]}]] \
    [list west [expr {[$box xMin] - [$::die xMin]}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

proc pad_label {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] == "pad" && [$iterm getNet] != "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        return [$bterm getName]
      }
    }
  }
  return [string map {sg13g2_IOPad {}} [[$inst getMaster] getName]]
}

set edges [dict create north {} south {} east {} west {}]
foreach inst [$block getInsts] {
  if {[string match "sg13g2_IOPad*" [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set along [expr {[side $inst] in {north south} ? [$box xMin] : [$box yMin]}]
    dict lappend edges [side $inst] [list $along [pad_label $inst]]
  }
}
proc edge_labels {edge} {
  set labels {}
  foreach item [lsort -integer -index 0 [dict get $::edges $edge]] {
    lappend labels [lindex $item 1]
  }
  return $labels
}

set board_north [list IOVss IOVdd pb_ready pb_valid pb_par]
for {set i 0} {$i < 16} {incr i} {
  lappend board_north "pb_data\[$i\]"
}
lappend board_north IOVss IOVdd
for {set i 15} {$i >= 0} {incr i -1} {
  lappend board_north "pc_data\[$i\]"
}
lappend board_north pc_par pc_valid pc_ready IOVdd IOVss
result [expr {[edge_labels north] == $board_north}] "north pads in the board's order"

proc edge_holds {edge ports supplies} {
  set labels [edge_labels $edge]
  set ok 1
  foreach port $ports {
    if {[lsearch -glob $labels $port] < 0} {
      set ok 0
    }
  }
  foreach {kind count} $supplies {
    if {[llength [lsearch -all -exact $labels $kind]] != $count} {
      set ok 0
    }
  }
  return $ok
}
result [edge_holds south {pa_data* pa_valid pa_ready pd_data* pd_valid pd_sob pd_ready core_clk io_clk test_mode scan_en} {Vdd 3 Vss 3 IOVdd 1 IOVss 1}] \
  "south pads hold ports A and D, clocks, test pins and their supplies"
result [edge_holds east {jtag_tck jtag_tms jtag_tdi jtag_tdo jtag_trst_n} {Vdd 1 Vss 1}] "east pads hold the JTAG port and one supply pair"
result [edge_holds west {core_rst_n io_rst_n} {Vdd 1 Vss 1 IOVdd 1 IOVss 1}] "west pads hold the resets and their supplies"
set south_labels [edge_labels south]
set last_a [lindex [lsort -integer [lsearch -all -glob $south_labels pa_*]] end]
set first_d [lindex [lsort -integer [lsearch -all -glob $south_labels pd_*]] 0]
set middle [lsearch -all -regexp $south_labels {^(core_clk|io_clk|test_mode|scan_en)$}]
set middle_ok [expr {[llength $middle] == 4}]
foreach index $middle {
  if {$index < $last_a || $index > $first_d} {
    set middle_ok 0
  }
}
result [expr {$last_a ne "" && $first_d ne "" && $last_a < $first_d && $middle_ok}] "south pads run port A, clocks and test pins, port D from west to east"

# scan chains
set chains {}
set trees [dict create]
if {[file exists $chain_file]} {
  set handle [open $chain_file]
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
      chain {
        lappend chains [list [lindex $words 1] [lindex $words 2] [lindex $words 3] {}]
      }
      flop -
      lockup {
        set current [lindex $chains end]
        lset current 3 [concat [lindex $current 3] [list [lrange $words 0 2]]]
        lset chains end $current
        if {[lindex $words 0] == "flop"} {
          dict set trees [lindex $words 1] [lindex $words 2]
        }
      }
    }
  }
  close $handle
}
result [expr {[llength $chains] == $chain_count}] "$chain_count scan chains ([llength $chains] listed)"

set lengths {}
foreach chain $chains {
  set flops 0
  foreach element [lindex $chain 3] {
    if {[lindex $element 0] == "flop"} {
      incr flops
    }
  }
  lappend lengths $flops
}
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest > 0 ? ($longest - $shortest) / double($longest) : 1.0}]
  result [expr {$spread <= $balance_limit}] [format "chains balanced within %.0f%% (lengths %s, spread %.2f%%)" \
    [expr {100 * $balance_limit}] [join $lengths {, }] [expr {100 * $spread}]]
}

# every scan flop sits in exactly one chain, and no TAP flop is a scan flop
set scan_flops {}
set tap_scan 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbp_[12]$} [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
    if {[regexp {(^|[./])u_tap[./]} [$inst getName]]} {
      incr tap_scan
    }
  }
}
set listed [lsort [dict keys $trees]]
result [expr {$listed == [lsort -unique $listed] && $listed == [lsort $scan_flops] && [llength $scan_flops] > 0}] \
  "every scan flop in one chain ([llength $scan_flops] in the layout, [llength $listed] listed)"
result [expr {$tap_scan == 0}] "the TAP keeps plain flops"

# a net and the nets of the same value behind the buffers and inverter pairs that it drives
proc buffered {net} {
  set nets {}
  set seen {}
  set frontier [list [list $net 0]]
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] current inverted
    set frontier [lrange $frontier 1 end]
    if {$current == "NULL" || [list $current $inverted] in $seen} {
      continue
    }
    lappend seen [list $current $inverted]
    if {!$inverted} {
      lappend nets $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getIoType] != "INPUT"} {
        continue
      }
      # buffers and the delay cells of hold repair pass the signal on as it is
      if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
        lappend frontier [list [net_of $inst X] $inverted]
      } elseif {[string match "sg13g2_inv_*" $master]} {
        lappend frontier [list [net_of $inst Y] [expr {!$inverted}]]
      }
    }
  }
  return $nets
}

# the net at the head of a clock tree, through its buffers and inverters, and whether it arrives inverted
proc tree_root {net} {
  set inverted 0
  for {set depth 0} {$net != "NULL" && $depth < 100} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] == "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match "sg13g2_buf_*" $master]} {
      set net [net_of $driver A]
    } elseif {[string match "sg13g2_inv_*" $master]} {
      set net [net_of $driver A]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  return [list $net $inverted]
}

proc reaches {from to} {
  return [expr {$from != "NULL" && $to != "NULL" && $to in [buffered $from]}]
}

# connections along each chain, lockups where the clock tree changes, ends clear of synchronizers
proc first_stage {inst} {
  set net [net_of $inst D]
  while {$net != "NULL"} {
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] == "OUTPUT"} {
        set source [$iterm getInst]
      }
    }
    if {$source == "NULL"} {
      return 0
    }
    set master [[$source getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [net_of $source A]
      continue
    }
    if {[string match "sg13g2_tie*" $master]} {
      return 1
    }
    set name [$source getName]
    return [expr {[dict exists $::trees $name] && [dict get $::trees $name] != [dict get $::trees [$inst getName]]}]
  }
  return 1
}

foreach chain $chains {
  lassign $chain index entry exit elements
  set ok 1
  set problem ""
  set entry_pad [pad_of_port $entry]
  set previous_net [expr {$entry_pad == "NULL" ? "NULL" : [net_of $entry_pad p2c]}]
  set previous_flop "NULL"
  set pending_latch "NULL"
  set first_x ""
  foreach element $elements {
    lassign $element kind name
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      set ok 0
      set problem "$name is not in the layout"
      break
    }
    if {$kind == "lockup"} {
      # a latch open while its gate is low, gated by the launching flop's clock tree in the same phase, holds the
      # launched bit through the high phase
      set latch_master [[$inst getMaster] getName]
      if {![reaches $previous_net [net_of $inst D]] || $previous_flop == "NULL"} {
        set ok 0
        set problem "lockup $name is not wired from [expr {$previous_flop == {NULL} ? {the entry} : [$previous_flop getName]}]"
        break
      }
      if {![regexp {^sg13g2_dllrq?_} $latch_master] || [$inst findITerm GATE_N] == "NULL"} {
        set ok 0
        set problem "lockup $name is $latch_master, not a latch open while its gate is low"
        break
      }
      lassign [tree_root [net_of $inst GATE_N]] gate_root gate_inverted
      lassign [tree_root [net_of $previous_flop CLK]] clock_root clock_inverted
      if {$gate_root == "NULL" || $gate_root != $clock_root} {
        set ok 0
        set problem "lockup $name is gated by another clock tree than [$previous_flop getName]"
        break
      }
      if {$gate_inverted != $clock_inverted} {
        set ok 0
        set problem "lockup $name is open while the clock of [$previous_flop getName] is high"
        break
      }
      set pending_latch $inst
      set previous_net [net_of $inst Q]
      continue
    }
    if {![reaches $previous_net [net_of $inst SCD]]} {
      set ok 0
      set problem "scan input of $name is not wired from the element before it"
      break
    }
    if {$previous_flop != "NULL"} {
      set changes [expr {[dict get $trees [$previous_flop getName]] != [dict get $trees $name]}]
      if {$changes != ($pending_latch != "NULL")} {
        set ok 0
        set problem "clock tree change at $name [expr {$changes ? {without} : {with a needless}}] lockup latch"
        break
      }
    }
    if {$first_x eq ""} {
      set first_x [centre_x $inst]
      set first_inst $inst
    }
    set pending_latch "NULL"
    set previous_flop $inst
    set previous_net [net_of $inst Q]
  }
  if {$ok} {
    set exit_pad [pad_of_port $exit]
    set pad_net [expr {$exit_pad == "NULL" ? "NULL" : [net_of $exit_pad c2p]}]
    set reached 0
    if {$pad_net != "NULL" && $previous_net != "NULL"} {
      foreach net [buffered $previous_net] {
        foreach iterm [$net getITerms] {
          set mux [$iterm getInst]
          if {[string match "sg13g2_mux2_*" [[$mux getMaster] getName]] && [[$iterm getMTerm] getName] == "A1" \
              && [reaches [net_of $mux X] $pad_net] && [reaches [net_of [pad_of_port test_mode] p2c] [net_of $mux S]]} {
            set reached 1
          }
        }
      }
    }
    if {!$reached} {
      set ok 0
      set problem "the last flop does not reach $exit through a test_mode mux"
    } elseif {[first_stage $previous_flop] || [first_stage $first_inst]} {
      set ok 0
      set problem "a chain end is a synchronizer's first stage"
    } elseif {$first_x <= [centre_x $previous_flop]} {
      set ok 0
      set problem "the chain does not run from east to west"
    }
  }
  result $ok "chain $index from $entry to $exit [expr {$ok ? {is wired} : "breaks: $problem"}]"
}

# synchronizer first stages, which no chain may start or end on
set first_stages 0
foreach name $scan_flops {
  if {[dict exists $trees $name] && [first_stage [$block findInst $name]]} {
    incr first_stages
  }
}
set clear 1
foreach chain $chains {
  set flops {}
  foreach element [lindex $chain 3] {
    if {[lindex $element 0] == "flop"} {
      lappend flops [lindex $element 1]
    }
  }
  foreach name [list [lindex $flops 0] [lindex $flops end]] {
    if {$name ne "" && [$block findInst $name] != "NULL" && [first_stage [$block findInst $name]]} {
      set clear 0
    }
  }
}
result $clear "no chain starts or ends on one of the $first_stages synchronizer first stages"

# scan enable reaches every scan flop through buffers of its own; the memory clock muxes also take it in
# their test logic, a gate or two whose every load within three levels is a pin of a clock mux cell
proc mux_test_logic {inst} {
  set frontier [list $inst]
  for {set level 0} {$level < 3 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {[$iterm getIoType] != "OUTPUT" || [$iterm getNet] == "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getIoType] != "INPUT"} {
            continue
          }
          set sink [$load getInst]
          if {[string match {u_core.u_clk_mux_*} [$sink getName]]} {
            continue
          }
          if {[[$sink getMaster] getType] != "CORE" || [$sink isBlock]} {
            return 0
          }
          lappend next $sink
        }
      }
    }
    set frontier $next
  }
  return [expr {[llength $frontier] == 0}]
}

set scan_enable_pad [pad_of_port scan_en]
set reached 0
set foreign 0
set mux_loads 0
if {$scan_enable_pad != "NULL"} {
  set frontier [list [net_of $scan_enable_pad p2c]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] != "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_sdfrbp_[12]$} $master] && [[$iterm getMTerm] getName] == "SCE"} {
        incr reached
      } elseif {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
        lappend frontier [net_of $inst [expr {[string match *inv* $master] ? "Y" : "X"}]]
      } elseif {[mux_test_logic $inst]} {
        incr mux_loads
      } else {
        incr foreign
        puts "scan_en: other load [$inst getName] ($master)"
      }
    }
  }
}
result [expr {$reached == [llength $scan_flops] && $foreign == 0 && $reached > 0}] \
  "scan_en reaches all [llength $scan_flops] scan enables through its own buffers ($reached reached, $mux_loads gates of the memory clock muxes' test logic, $foreign other loads)"

# the flow's signal layers and the grid's layers against the limits
set limits [read [open $limits_file]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set layer_settings {}
foreach script [glob -directory $flow_dir *.tcl] {
  set text [read [open $script]]
  foreach {match low high} [regexp -all -inline {set_routing_layers\s+-signal\s+(\w+)-(\w+)} $text] {
    lappend layer_settings $high
  }
}
set settings_ok [expr {[llength $layer_settings] > 0}]
foreach high $layer_settings {
  if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
    set settings_ok 0
  }
}
result $settings_ok "the flow routes signals up to $top_layer at most ([join [lsort -unique $layer_settings] {, }])"

set wrong_signal 0
set routed_nets 0
set high_nets {}
set wrong_supply 0
set vertical_top1 0
set horizontal_top1 0
set vertical_top2 0
set horizontal_top2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer == "NULL" || [$layer getRoutingLevel] == 0} {
        continue
      }
      if {[$layer getRoutingLevel] > $supply_level} {
        incr wrong_supply
      }
      set long_y [expr {[$wire getDY] > 4 * [$wire getDX]}]
      set long_x [expr {[$wire getDX] > 4 * [$wire getDY]}]
      switch [$layer getName] {
        TopMetal1 {
          incr vertical_top1 $long_y
          incr horizontal_top1 $long_x
        }
        TopMetal2 {
          incr vertical_top2 $long_y
          incr horizontal_top2 $long_x
        }
      }
    }
  }
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    incr routed_nets
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set high ""
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer != "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr wrong_signal
        set high [$layer getName]
      }
    }
    if {$high ne ""} {
      lappend high_nets "[$net getName] on $high"
    }
  }
}
result [expr {$wrong_supply == 0}] "supply wires stay at or below $top_supply_layer"
result [expr {$wrong_signal == 0}] "signal wires stay at or below $top_layer ([llength $high_nets] of $routed_nets routed signal nets above[expr {[llength $high_nets] ? {, such as } : {}}][lindex $high_nets 0])"
result [expr {$vertical_top1 > $horizontal_top1 && $horizontal_top2 > $vertical_top2}] \
  "grid stripes run vertical on TopMetal1 ($vertical_top1 to $horizontal_top1) and horizontal on TopMetal2 ($horizontal_top2 to $vertical_top2)"

# every core supply pad meets a strap of its own net on a top layer, joined to the core ring through the grid's
# top-layer shapes and TopVia2 arrays; the pad ring's own rails do not count
proc boxes_meet {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc ring_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via == "NULL"} {
          set via [$shape getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {$layers == {TopMetal1 TopMetal2}} {
          lappend shapes [list $layers $box 0]
        }
      } elseif {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        lappend shapes [list [[$shape getTechLayer] getName] $box [expr {[$shape getWireShapeType] == "RING"}]]
      }
    }
  }

  # spread the ring's reach over shapes that share a layer and overlap
  set reached {}
  set frontier {}
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    if {[lindex $shapes $i 2]} {
      lappend reached $i
      lappend frontier $i
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach i $frontier {
      lassign [lindex $shapes $i] layers box
      for {set j 0} {$j < [llength $shapes]} {incr j} {
        if {$j in $reached} {
          continue
        }
        lassign [lindex $shapes $j] other_layers other_box
        set common 0
        foreach layer $layers {
          if {$layer in $other_layers} {
            set common 1
          }
        }
        if {$common && [boxes_meet $box $other_box]} {
          lappend reached $j
          lappend next $j
        }
      }
    }
    set frontier $next
  }
  set result {}
  foreach i $reached {
    lappend result [lrange [lindex $shapes $i] 0 1]
  }
  return $result
}

set supply_pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $pad_supply_pins $master]} {
    lappend supply_pads $inst
  }
}
result [expr {[llength $supply_pads] == $core_supply_pads}] "$core_supply_pads core supply pads ([llength $supply_pads] in the layout)"

set reach [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $supply_pads] {
  set iterm [$inst findITerm [dict get $pad_supply_pins [[$inst getMaster] getName]]]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    result 0 "core supply pad [$inst getName] has its supply pin on a net"
    continue
  }
  set net_name [$net getName]
  if {![dict exists $reach $net_name]} {
    dict set reach $net_name [ring_shapes $net]
  }
  set met {}
  foreach pair [$iterm getGeometries] {
    lassign $pair layer shape
    set pin [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    foreach item [dict get $reach $net_name] {
      lassign $item layers box
      if {[$layer getName] in $layers && [boxes_meet $pin $box]} {
        lappend met [$layer getName]
      }
    }
  }
  set met [lsort -unique $met]
  result [expr {[llength $met] > 0}] "core supply pad [$inst getName] ([side $inst]) [expr {[llength $met] ? "meets a $net_name strap from the core ring on [join $met { and }]" : "meets no $net_name strap from the core ring"}]"
}

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
