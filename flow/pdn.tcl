source [file dirname [info script]]/setup.tcl
read_db $build/scan_swap.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and stripes, TopMetal1 vertical and TopMetal2 horizontal, fed by the supply pads
define_pdn_grid -name core -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 15.0 -spacings 5.0 -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 50.4 -offset 20.0 -extend_to_core_ring

# horizontal stripes at whole rows, about 20 rows apart, centred in the core's height, so that a shallower
# core keeps an even grid from the south ring to the north ring
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
set row_height 3.78
set stripe_width 10.0
set stripes [expr {max(2, round($core_height / (20 * $row_height)))}]
set stripe_pitch [expr {floor($core_height / $stripes / $row_height) * $row_height}]
set stripe_offset [expr {($core_height - ($stripes - 1) * $stripe_pitch - $stripe_width) / 2.0}]
puts [format "pdn: %d TopMetal2 stripes at a pitch of %.2f um, the first %.2f um above the core" $stripes $stripe_pitch $stripe_offset]
add_pdn_stripe -grid core -layer TopMetal2 -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across the macros' vertical Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 5.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# The grid generator joins the pad ring only where the ring's layer runs towards the pads in its preferred
# direction, and a VDD pad's pin lies beyond the pad ring's VSS rail on TopMetal1, so no south pad got a strap.
# Each core supply pad gets one here, on the layer of its pin that no rail of the other net hides from the core,
# or on the other top layer where that one would cross the other net's core ring, with TopVia2 arrays as needed.
set pad_supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}
set top_layers {TopMetal1 TopMetal2}
set strap_widths {30.0 20.0 10.0}
# the widest top metal that needs no slits
set plate_width 30.0
# the kit's space between wide TopMetal2 lines on long runs, kept on both top layers
set strap_space 5.0
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc dbu {um} {
  return [expr {round($um * $::dbu)}]
}

proc overlaps {a b {margin 0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}]
}

proc box {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc pad_side {inst} {
  set box [box [$inst getBBox]]
  set distances [list \
    [list south [expr {[lindex $box 1] - [$::die yMin]}]] \
    [list north [expr {[$::die yMax] - [lindex $box 3]}]] \
    [list west [expr {[lindex $box 0] - [$::die xMin]}]] \
    [list east [expr {[$::die xMax] - [lindex $box 2]}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

# a box by its span along the pad's normal and across it
proc side_box {side along across} {
  lassign $along a0 a1
  lassign $across c0 c1
  if {$side in {south north}} {
    return [list $c0 $a0 $c1 $a1]
  }
  return [list $a0 $c0 $a1 $c1]
}

proc along {side box} {
  lassign $box x0 y0 x1 y1
  return [expr {$side in {south north} ? [list $y0 $y1] : [list $x0 $x1]}]
}

proc across {side box} {
  lassign $box x0 y0 x1 y1
  return [expr {$side in {south north} ? [list $x0 $x1] : [list $y0 $y1]}]
}

# how far a box lies from the die's edge on that side
proc depth {side box} {
  lassign $box x0 y0 x1 y1
  switch $side {
    south { return [expr {$y1 - [$::die yMin]}] }
    north { return [expr {[$::die yMax] - $y0}] }
    west { return [expr {$x1 - [$::die xMin]}] }
    east { return [expr {[$::die xMax] - $x0}] }
  }
}

# special wires and pad ring pins on one layer, as {box same_net} pairs
proc neighbours {net layer window} {
  set boxes {}
  foreach other [$::block getNets] {
    if {![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] == $layer && [overlaps [box $shape] $window]} {
          lappend boxes [list [box $shape] [expr {$other == $net}]]
        }
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isCore] || [[$inst getMaster] isBlock] || ![overlaps [box [$inst getBBox]] $window]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] == $net} {
        continue
      }
      foreach pair [$iterm getGeometries] {
        lassign $pair shape_layer shape
        if {[$shape_layer getName] == $layer && [overlaps [box $shape] $window]} {
          lappend boxes [list [box $shape] 0]
        }
      }
    }
  }
  return $boxes
}

# TopVia2 arrays over the overlap of two boxes, in the stretches across the strap that keep a cut space from the
# net's own vias there, since the ring and the stripes already have arrays of their own at their crossings
proc top_vias {swire net name overlap side} {
  set cut [dbu 0.9]
  set pitch [dbu 1.96]
  set enclosure [dbu 0.55]
  set gap [dbu 1.06]
  set grid 10
  lassign [across $side $overlap] c0 c1
  lassign [along $side $overlap] a0 a1
  set taken {}
  foreach other_swire [$net getSWires] {
    foreach shape [$other_swire getWires] {
      if {![$shape isVia] || ![overlaps [box $shape] $overlap $gap]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via == "NULL"} {
        set via [$shape getTechVia]
      }
      if {[[$via getBottomLayer] getName] == "TopMetal1" && [[$via getTopLayer] getName] == "TopMetal2"} {
        lassign [across $side [box $shape]] o0 o1
        lappend taken [list [expr {$o0 - $gap}] [expr {$o1 + $gap}]]
      }
    }
  }
  set free {}
  set start $c0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span t0 t1
    if {$t0 > $start} {
      lappend free [list $start [expr {min($t0, $c1)}]]
    }
    set start [expr {max($start, $t1)}]
  }
  if {$start < $c1} {
    lappend free [list $start $c1]
  }
  set count 0
  foreach stretch $free {
    lassign $stretch f0 f1
    set f0 [expr {($f0 + $grid - 1) / $grid * $grid}]
    set f1 [expr {$f1 / $grid * $grid}]
    set columns [expr {($f1 - $f0 - 2 * $enclosure - $cut) / $pitch + 1}]
    set rows [expr {($a1 - $a0 - 2 * $enclosure - $cut) / $pitch + 1}]
    if {$f1 - $f0 < 2 * $enclosure + $cut || $columns < 1 || $rows < 1} {
      continue
    }
    set box [side_box $side [list $a0 $a1] [list $f0 $f1]]
    lassign $box x0 y0 x1 y1
    set x_cuts [expr {$side in {south north} ? $columns : $rows}]
    set y_cuts [expr {$side in {south north} ? $rows : $columns}]
    set via [odb::dbVia_create $::block ${name}_$count]
    $via setViaGenerateRule [$::tech findViaGenerateRule viagen67]
    set params [odb::dbViaParams]
    $params setBottomLayer [$::tech findLayer TopMetal1]
    $params setCutLayer [$::tech findLayer TopVia2]
    $params setTopLayer [$::tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setNumCutCols $x_cuts
    $params setNumCutRows $y_cuts
    set x_enclosure [expr {(($x1 - $x0) - ($x_cuts * $pitch - ($pitch - $cut))) / 2 / $grid * $grid}]
    set y_enclosure [expr {(($y1 - $y0) - ($y_cuts * $pitch - ($pitch - $cut))) / 2 / $grid * $grid}]
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    $via setViaParams $params
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2 / $grid * $grid}] [expr {($y0 + $y1) / 2 / $grid * $grid}] STRIPE
    incr count
  }
  if {$count == 0} {
    error "pdn: $name: no room for a TopVia2 array in the overlap"
  }
}

proc intersection {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc pad_strap {inst pin_name} {
  set name [$inst getName]
  set net [[$inst findITerm $pin_name] getNet]
  set side [pad_side $inst]

  # the own ring on this side: the ring shape along the edge nearest to the pad
  set ring ""
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] != "RING"} {
        continue
      }
      lassign [along $side [box $shape]] a0 a1
      lassign [across $side [box $shape]] c0 c1
      if {$c1 - $c0 <= $a1 - $a0} {
        continue
      }
      if {$ring eq "" || [depth $side [box $shape]] < [depth $side [lindex $ring 1]]} {
        set ring [list [[$shape getTechLayer] getName] [box $shape]]
      }
    }
  }
  if {$ring eq ""} {
    error "pdn: $name: no [$net getName] ring on the $side side"
  }
  lassign $ring ring_layer ring_box

  # the pad's own pin on a top layer, nearest the core with no rail of another net in front of it
  set pins {}
  set others {}
  foreach iterm [$inst getITerms] {
    foreach pair [$iterm getGeometries] {
      lassign $pair layer shape
      if {[$layer getName] ni $::top_layers} {
        continue
      }
      if {[$iterm getNet] == $net} {
        lappend pins [list [$layer getName] [box $shape]]
      } else {
        lappend others [list [$layer getName] [box $shape]]
      }
    }
  }
  set pin ""
  foreach candidate $pins {
    lassign $candidate layer pin_box
    set front [depth $side $pin_box]
    set hidden 0
    foreach other $others {
      lassign $other other_layer other_box
      lassign [across $side $other_box] o0 o1
      lassign [across $side $pin_box] p0 p1
      if {$other_layer == $layer && [depth $side $other_box] > $front && $o0 < $p1 && $p0 < $o1} {
        set hidden 1
      }
    }
    if {!$hidden && ($pin eq "" || $front > [depth $side [lindex $pin 1]])} {
      set pin $candidate
    }
  }
  if {$pin eq ""} {
    error "pdn: $name: no [$net getName] pin on a top layer faces the core"
  }
  lassign $pin pin_layer pin_box

  # from the pin's outer edge over the ring
  lassign [along $side $pin_box] p0 p1
  lassign [along $side $ring_box] r0 r1
  set span [list [expr {min($p0, $r0)}] [expr {max($p1, $r1)}]]
  lassign [across $side $pin_box] lateral0 lateral1
  set middle [expr {($lateral0 + $lateral1) / 2}]

  # the pin's own layer first, the other top layer where the pin's layer meets the other net's core ring
  set layers [list $pin_layer {*}[lsearch -all -inline -not $::top_layers $pin_layer]]
  foreach layer $layers {
    set window [side_box $side $span [list [expr {$lateral0 - [dbu 50]}] [expr {$lateral1 + [dbu 50]}]]]
    set nearby [neighbours $net $layer $window]
    foreach width $::strap_widths {
      set half [expr {[dbu $width] / 2}]
      set space [dbu $::strap_space]
      set step [dbu 0.5]
      set best ""
      for {set centre [expr {$lateral0 + $half}]} {$centre + $half <= $lateral1} {incr centre $step} {
        set strap [side_box $side $span [list [expr {$centre - $half}] [expr {$centre + $half}]]]
        # other nets stay a space away, and the net's own shapes either overlap the strap or do so too, as a
        # gap under the space between two shapes of one net is a notch to the rules; the net's shapes that run
        # beside the strap for more than a plate's width must not widen it past a plate either
        set clear 1
        set plate [across $side $strap]
        foreach item $nearby {
          lassign $item other same_net
          if {[overlaps $strap $other $space] && !($same_net && [overlaps $strap $other])} {
            set clear 0
            break
          }
          if {$same_net && [overlaps $strap $other]} {
            lassign [along $side $strap] s0 s1
            lassign [along $side $other] o0 o1
            if {min($s1, $o1) - max($s0, $o0) > [dbu $::plate_width]} {
              lassign [across $side $other] o0 o1
              set plate [list [expr {min([lindex $plate 0], $o0)}] [expr {max([lindex $plate 1], $o1)}]]
            }
          }
        }
        if {[lindex $plate 1] - [lindex $plate 0] > [dbu $::plate_width]} {
          set clear 0
        }
        if {$clear && ($best eq "" || abs($centre - $middle) < abs($best - $middle))} {
          set best $centre
        }
      }
      if {$best ne ""} {
        set strap [side_box $side $span [list [expr {$best - $half}] [expr {$best + $half}]]]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire [$::tech findLayer $layer] {*}$strap STRIPE
        if {$layer != $ring_layer} {
          top_vias $swire $net ${name}_ring_via [intersection $strap $ring_box] $side
        }
        if {$layer != $pin_layer} {
          top_vias $swire $net ${name}_pin_via [intersection $strap $pin_box] $side
        }
        puts [format "pdn: %s %s strap %.1f um wide on %s from the %s ring to the pad's %s pin" \
          $name [$net getName] $width $layer $ring_layer $pin_layer]
        return
      }
    }
  }
  error "pdn: $name: no room for a [$net getName] strap to the core ring"
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $pad_supply_pins $master]} {
    pad_strap $inst [dict get $pad_supply_pins $master]
  }
}

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
