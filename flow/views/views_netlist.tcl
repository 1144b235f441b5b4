# Netlists of the routed chip: dvt_chip.v without physical-only cells, and dvt_chip.pg.v with the supply
# pins connected and every cell that holds devices, as a layout-versus-schematic compare needs it.
source [file join [file dirname [info script]] views_common.tcl]

read_db [need VIEWS_DB]
set block [ord::get_db_block]

# masters whose cell in the kit's CDL holds devices (transistors, diodes, resistors, subcircuits)
set with_devices {}
foreach file [need VIEWS_CDL] {
  set handle [open $file]
  set name ""
  while {[gets $handle line] >= 0} {
    if {[regexp -nocase {^\s*\.subckt\s+(\S+)} $line -> name]} {
      continue
    }
    if {[regexp -nocase {^\s*\.ends} $line]} {
      set name ""
    } elseif {$name ne "" && [regexp -nocase {^\s*[mdxrcq]\S*\s} $line]} {
      dict set with_devices $name 1
    }
  }
  close $handle
}

set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_TIEHIGH_NEVER PAD_SPACER COVER COVER_BUMP ENDCAP_PRE ENDCAP_POST \
  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set functional_out {}
set lvs_out {}
foreach name [lsort [dict keys $used]] {
  set master [[ord::get_db] findMaster $name]
  set type [$master getType]
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  # without a logic function: fill, decap, tap, antenna diodes, pad fillers, corners, bond pads, and
  # cells with supply pins alone (the supply pads)
  set physical [expr {$type in $physical_types || $signals == 0}]
  if {$physical} {
    lappend functional_out $name
  }
  # a physical cell with no device in the kit's CDL (fill cells, bond pads) has nothing to compare
  if {$physical && ![dict exists $with_devices $name]} {
    lappend lvs_out $name
  }
  puts [format "views: master %-36s %-18s %6d signal pins %d%s%s" $name $type [dict get $used $name] $signals \
    [expr {$physical ? ", left out of dvt_chip.v" : ""}] [expr {$name in $lvs_out ? " and dvt_chip.pg.v (no devices)" : ""}]]
}
if {![llength $functional_out]} {
  error "views: no physical-only master found; the layout is not the routed one"
}

write_verilog -remove_cells $functional_out $out/dvt_chip.v
write_verilog -include_pwr_gnd -remove_cells $lvs_out $out/dvt_chip.pg.v
set kept 0
foreach name [dict keys $used] {
  if {$name ni $functional_out} {
    incr kept [dict get $used $name]
  }
}
puts "views_netlist: [$block getName], $kept instances with a logic function of [llength [$block getInsts]]; left out of dvt_chip.v: [join $functional_out {, }]; left out of dvt_chip.pg.v: [join $lvs_out {, }]"
