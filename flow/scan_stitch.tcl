source [file dirname [info script]]/setup.tcl
load_stage place_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set chain_count 8
set column_width [expr {20 * $dbu}]

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc output_net {inst pin name} {
  set net [net_of $inst $pin]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block $name]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

proc pad_of_port {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] == "pad"} {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

# clock tree of each flop, as the set of clocks that reach its clock pin
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "sg13g2_sdfrbp_1"} {
    continue
  }
  set clocks {}
  foreach clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] {
    lappend clocks [get_name $clock]
  }
  set tree [join [lsort $clocks] +]
  if {$tree == ""} {
    set tree unclocked
  }
  set tree_of($inst) $tree
  lassign [$inst getLocation] x y
  set x_of($inst) $x
  set y_of($inst) $y
  lappend flops $inst
}

# synchronizer first stages, whose data comes from another clock tree or a constant
proc first_stage {inst} {
  if {[string match "*sync_stage1*" [$inst getName]]} {
    return 1
  }
  set net [net_of $inst D]
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [net_of $source A]
      continue
    }
    if {[string match "sg13g2_tie*" $master]} {
      return 1
    }
    return [expr {[info exists ::tree_of($source)] && $::tree_of($source) != $::tree_of($inst)}]
  }
  return 1
}

# serpentine from east to west in columns
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    set column [expr {([[$::block getCoreArea] xMax] - $::x_of($inst)) / $::column_width}]
    set y [expr {$column % 2 ? -$::y_of($inst) : $::y_of($inst)}]
    lappend keyed [list $column $y $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

# the largest tree crosses the band and the others join at its ends
proc band_order {insts} {
  set by_tree [dict create]
  foreach inst $insts {
    dict lappend by_tree $::tree_of($inst) $inst
  }
  set main ""
  set main_size -1
  dict for {tree members} $by_tree {
    if {[llength $members] > $main_size} {
      set main $tree
      set main_size [llength $members]
    }
  }
  set east {}
  set west {}
  foreach tree [lsort [dict keys $by_tree]] {
    if {$tree == $main} {
      continue
    }
    set east_part {}
    set west_part {}
    foreach inst [dict get $by_tree $tree] {
      if {$::x_of($inst) >= $::core_middle} {
        lappend east_part $inst
      } else {
        lappend west_part $inst
      }
    }
    lappend east {*}[keep_end_clear [serpentine $east_part]]
    lappend west {*}[keep_end_clear [serpentine $west_part]]
  }
  return [concat $east [keep_end_clear [serpentine [dict get $by_tree $main]]] $west]
}

# a lockup latch after a synchronizer's first stage would be a second load on it, so no tree segment ends on
# one; chains start and end on head and tail flops chosen clear of first stages
proc keep_end_clear {order} {
  if {[llength $order] < 2} {
    return $order
  }
  set last [lindex $order end]
  if {[first_stage $last]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      set inst [lindex $order $i]
      if {$::tree_of($inst) == $::tree_of($last) && ![first_stage $inst]} {
        set order [lreplace $order $i $i]
        lappend order $inst
        break
      }
    }
  }
  return $order
}

# a lockup latch's input is a second load on the flop before it, so no tree change may follow a first stage:
# the nearest earlier flop of the same tree that is not one takes its place at the change
proc clear_lockup_sources {order} {
  for {set k 1} {$k < [llength $order]} {incr k} {
    set before [lindex $order [expr {$k - 1}]]
    if {$::tree_of($before) == $::tree_of([lindex $order $k]) || ![first_stage $before]} {
      continue
    }
    set moved 0
    for {set j [expr {$k - 2}]} {$j >= 0} {incr j -1} {
      set candidate [lindex $order $j]
      if {$::tree_of($candidate) != $::tree_of($before)} {
        break
      }
      if {![first_stage $candidate]} {
        set order [linsert [lreplace $order $j $j] [expr {$k - 1}] $candidate]
        set moved 1
        break
      }
    }
    if {!$moved} {
      error "scan_stitch: no flop of tree $::tree_of($before) can end its run before [lindex $order $k]"
    }
  }
  return $order
}

# the RTL's test mux is a mux into the pad with a tie cell on its other input
proc placeholder_input {net} {
  set driver [driver_of $net]
  if {$driver == "NULL" || ![string match "sg13g2_mux2_*" [[[$driver getInst] getMaster] getName]]} {
    return "NULL"
  }
  foreach pin {A1 A0} {
    set input [[$driver getInst] findITerm $pin]
    set source [driver_of [$input getNet]]
    if {$source != "NULL" && [string match "sg13g2_tie*" [[[$source getInst] getMaster] getName]]} {
      return $input
    }
  }
  return "NULL"
}

# where synthesis folded the test mux away, a new one goes in front of the pad
proc insert_exit_mux {pad chain} {
  set pad_input [$pad findITerm c2p]
  set functional [$pad_input getNet]
  set mux [odb::dbInst_create $::block $::mux_master "scan_out_mux_$chain"]
  set pad_net [odb::dbNet_create $::block "scan_out_pad_$chain"]
  $pad_input disconnect
  $pad_input connect $pad_net
  [$mux findITerm X] connect $pad_net
  [$mux findITerm A0] connect $functional
  [$mux findITerm S] connect $::test_mode
  set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tielo] "scan_out_mux_${chain}_tie"]
  set low [odb::dbNet_create $::block "scan_out_mux_${chain}_low"]
  [$tie findITerm L_LO] connect $low
  [$mux findITerm A1] connect $low
  lassign [$pad getLocation] x y
  set core [$::block getCoreArea]
  $mux setLocation $x [expr {min(max($y, [$core yMin]), [$core yMax] - 4 * $::dbu)}]
  $mux setPlacementStatus PLACED
  return [$mux findITerm A1]
}

# each chain starts on the port C register of its entry pad and ends next to its exit pad, so the
# scan input is timed like the port's data and the chain's ends stay short
proc distance {inst box} {
  return [expr {abs($::x_of($inst) - ([$box xMin] + [$box xMax]) / 2) + abs($::y_of($inst) - ([$box yMin] + [$box yMax]) / 2)}]
}

proc nearest {candidates box} {
  set best ""
  foreach inst $candidates {
    if {$best == "" || [distance $inst $box] < [distance $best $box]} {
      set best $inst
    }
  }
  return $best
}

proc captures {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[info exists ::tree_of($inst)] && $pin == "D"} {
        lappend found $inst
      } elseif {$pin == "A" && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        lappend frontier [net_of $inst X]
      }
    }
  }
  return $found
}

set taken [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set entry_pad [pad_of_port "pc_data\[$chain\]"]
  set free {}
  foreach inst $flops {
    if {![dict exists $taken $inst] && ![first_stage $inst]} {
      lappend free $inst
    }
  }
  set registers {}
  foreach inst [captures [output_net $entry_pad p2c "scan_in_$chain"]] {
    if {$inst in $free} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    set registers $free
  }
  set head($chain) [nearest $registers [$entry_pad getBBox]]
  dict set taken $head($chain) 1
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set free {}
  foreach inst $flops {
    if {![dict exists $taken $inst] && ![first_stage $inst]} {
      lappend free $inst
    }
  }
  set tail($chain) [nearest $free [[pad_of_port "pb_data\[$chain\]"] getBBox]]
  dict set taken $tail($chain) 1
}

# bands of equal count from south to north, with chain 0 (the outermost pads) in the south
set by_height {}
foreach inst $flops {
  if {![dict exists $taken $inst]} {
    lappend by_height [list $y_of($inst) $x_of($inst) $inst]
  }
}
set by_height [lsort -integer -index 1 $by_height]
set by_height [lsort -integer -index 0 $by_height]
set total [llength $by_height]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

set tiehi [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set mux_master [$db findMaster sg13g2_mux2_1]
set test_mode [[pad_of_port test_mode] findITerm p2c]
set test_mode [$test_mode getNet]

set report [open $build/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$base + ($chain < $extra ? 1 : 0)}]
  set band {}
  foreach item [lrange $by_height $start [expr {$start + $size - 1}]] {
    lappend band [lindex $item 2]
  }
  incr start $size
  set order [clear_lockup_sources [concat $head($chain) [keep_end_clear [band_order $band]] $tail($chain)]]

  # entry at the pc_data pad
  set previous_net [output_net [pad_of_port "pc_data\[$chain\]"] p2c "scan_in_$chain"]
  set previous_inst ""
  set lines {}
  set lockups 0
  foreach inst $order {
    if {$previous_inst != "" && $tree_of($previous_inst) != $tree_of($inst)} {
      # lockup latch, open while the launching clock is low
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tiehi "${name}_tie"]
      set high [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [net_of $previous_inst CLK]
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous_net
      set x [expr {($x_of($previous_inst) + $x_of($inst)) / 2}]
      set y [expr {($y_of($previous_inst) + $y_of($inst)) / 2}]
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      lappend lines "lockup $name $tree_of($previous_inst) $tree_of($inst)"
      incr lockups
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [output_net $inst Q "[$inst getName]_q"]
    $inst setDoNotTouch $held
    set previous_inst $inst
    lappend lines [format "flop %s %s %.2f %.2f" [$inst getName] $tree_of($inst) \
      [expr {$x_of($inst) / double($dbu)}] [expr {$y_of($inst) / double($dbu)}]]
  }

  # exit through the test_mode mux in front of the pb_data pad, on its tied-off input
  set pad [pad_of_port "pb_data\[$chain\]"]
  set pad_input [$pad findITerm c2p]
  set exit_pin [placeholder_input [$pad_input getNet]]
  if {$exit_pin == "NULL"} {
    set exit_pin [insert_exit_mux $pad $chain]
  }
  set placeholder [driver_of [$exit_pin getNet]]
  $exit_pin disconnect
  $exit_pin connect $previous_net
  if {[llength [[$placeholder getNet] getITerms]] == 1} {
    odb::dbInst_destroy [$placeholder getInst]
  }

  puts $report "chain $chain pc_data\[$chain\] pb_data\[$chain\] [llength $order] $lockups"
  puts $report [join $lines \n]
  puts "scan_stitch: chain $chain has [llength $order] flops and $lockups lockup latches"
}
close $report

global_connect
save_stage scan_stitch
