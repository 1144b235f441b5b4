# Shared by the hand-off view scripts (mk/views.mk): settings from make, the corners' Liberty, the
# routed design read as sign-off reads it. Each script runs in a session of its own.

# at most four threads; make pins the session to four cores
set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 4}]

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
  return $::env($name)
}

set root [pwd]
set out [need VIEWS_OUT]
set work [need VIEWS_WORK]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# the flow platform's views where it has them, as sign-off reads them, else the kit's (as flow/setup.tcl)
proc view {kind library file} {
  set local [file join $::platform $kind $file]
  if {[file exists $local]} {
    return $local
  }
  return [file join $::pdk $library $kind $file]
}

# the Liberty of each corner, named as sign-off's corners (signoff/dvt_chip.toml) and flow/corners.tcl;
# the pads' files carry the I/O supply in their names, and the memories' fast view is at -55 C
set corner_views {
  slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  typ_1p20V_25C {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
  fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}

# cells first, since the first file sets the units, then pads, then the memories (sign-off's order)
proc read_corner_libs {corner} {
  if {![dict exists $::corner_views $corner]} {
    error "views: no corner $corner (known: [dict keys $::corner_views])"
  }
  set names [dict get $::corner_views $corner]
  set files [list [view lib sg13g2_stdcell sg13g2_stdcell_[dict get $names stdcell].lib] \
    [view lib sg13g2_io sg13g2_io_[dict get $names io].lib]]
  foreach master $::macro_masters {
    lappend files [view lib sg13g2_sram ${master}_[dict get $names sram].lib]
  }
  foreach file $files {
    if {![file exists $file]} {
      error "views: Liberty file $file is missing"
    }
    read_liberty $file
    puts "views: read $file"
  }
}

# the mode's committed SDC, read from the project's root as sign-off reads it, once the tree is built,
# then every clock that has a source propagated and on-chip variation on, as in sign-off's sessions
proc read_mode_sdc {file} {
  set ::clock_tree_built 1
  cd $::root
  source $file
  cd $::root
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# drivers without parasitics: a pin with no net or on a net that has no other pin (an unconnected Q_N, a
# buffer left without load) has nothing to annotate; any other is an error
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  set loose 0
  set ports 0
  set counted 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
      incr counted
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
      if {$pin eq ""} {
        error "views: annotation report line not understood: $line"
      }
      # a port's net, from the bond pad to the pad cell; sign-off's extraction leaves these out, and a model
      # written from its parasitics for comparison may let them pass (VIEWS_PORT_NETS_BARE=1)
      if {[info exists ::env(VIEWS_PORT_NETS_BARE)] && $::env(VIEWS_PORT_NETS_BARE)} {
        incr ports
        continue
      }
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr loose
    } elseif {[info exists ::env(VIEWS_PORT_NETS_BARE)] && $::env(VIEWS_PORT_NETS_BARE) && [llength [get_ports -quiet -of_objects $net]]} {
      incr ports
    } else {
      lappend missing $name
    }
  }
  if {$counted != 2} {
    error "views: the annotation report has no counts"
  }
  puts "views: $loose driver pins without a load, no parasitics needed; $ports port nets let pass without parasitics;\
    [llength $missing] loaded drivers without parasitics"
  if {[llength $missing]} {
    error "views: loaded drivers without parasitics: [lrange $missing 0 9]"
  }
}
