set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# the flow platform's views where it has them, as sign-off reads them, else the kit's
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
foreach master $macro_masters {
  read_lef [view lef sg13g2_sram $master.lef]
}

read_liberty [view lib sg13g2_stdcell sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [view lib sg13g2_io sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $macro_masters {
  read_liberty [view lib sg13g2_sram ${master}_slow_1p08V_125C.lib]
}

set build $::env(PNR_BUILD)

# the TAP keeps its plain flops, so it runs while the chains shift
set tap_pattern {(^|[./])u_tap[./]}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::env(PNR_SDC)
  source $::platform/setRC.tcl
}

set dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllrq_1}

# utilization, worst setup slack per clock and per group of exceptions, total negative slack
proc report_placed {stage} {
  report_design_area
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  lappend groups {path delay} asynchronous
  foreach group $groups {
    set paths [find_timing_paths -path_group $group -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      continue
    }
    puts [format "%s: %s worst setup slack %.3f ns" $stage $group [get_property [lindex $paths 0] slack]]
  }
  puts [format "%s: tns %.3f ns" $stage [sta::total_negative_slack -max]]
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
}

# before the tree, the macro clock pins get the tree's 0.5 ns lead (flow/cts.tcl) as an ideal latency.
# Without it the macros' read paths look 0.5 ns short, and repair sizes the rest of the design down to them.
set macro_advance 0.5
proc advance_macro_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set_clock_latency [expr {-$::macro_advance}] $pins
  return [llength $pins]
}

# every supply pin of every instance on a net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

proc check_constrained {} {
  if {![check_setup -unconstrained_endpoints]} {
    check_setup -verbose -unconstrained_endpoints
    error "unconstrained endpoints"
  }
}
