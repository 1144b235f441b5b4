set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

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

# setup is repaired at the slow corner, hold at both
define_corners slow fast
set libraries [dict create slow {} fast {}]
proc read_corner {corner file} {
  read_liberty -corner $corner $file
  dict lappend ::libraries $corner [file rootname [file tail $file]]
}
read_corner slow [view lib sg13g2_stdcell sg13g2_stdcell_slow_1p08V_125C.lib]
read_corner slow [view lib sg13g2_io sg13g2_io_slow_1p08V_3p0V_125C.lib]
read_corner fast [view lib sg13g2_stdcell sg13g2_stdcell_fast_1p32V_m40C.lib]
read_corner fast [view lib sg13g2_io sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $macro_masters {
  read_corner slow [view lib sg13g2_sram ${master}_slow_1p08V_125C.lib]
  read_corner fast [view lib sg13g2_sram ${master}_fast_1p32V_m55C.lib]
}

set build $::env(ROUTE_BUILD)
set sdc $::env(ROUTE_SDC)
set dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllrq_1}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# after the tree the constraints propagate every clock through it
proc load_stage {name} {
  read_db $::build/$name.odb
  set ::clock_tree_built [expr {$name != "place_detail"}]
  read_sdc $::sdc
  source $::platform/setRC.tcl
}

# the registers' mean clock arrival (mean_clock_arrival), as sign-off's helper computes it, for the clock reports
source /opt/signoff/sdc.tcl

# midway between early and late, as the sign-off helper counts it
proc pin_arrival {name {scene slow}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $name]}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return NaN
  }
  return [expr {($early + $late) / 2.0}]
}

# latency and spread of the registers by clock and corner, and the macros' lead on them
proc report_clocks {stage} {
  set means [dict create]
  foreach clock {core_clk io_clk jtag_tck} {
    dict set means $clock [mean_clock_arrival $clock slow]
    foreach corner {slow fast} {
      set times {}
      foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![string match RM_* [get_property [get_property $pin instance] ref_name]]} {
          lappend times [pin_arrival [get_full_name $pin] $corner]
        }
      }
      set times [lsort -real $times]
      puts [format "%s: %s %s latency %.3f ns, registers %.3f to %.3f ns" $stage $clock $corner \
        [mean_clock_arrival $clock $corner] [lindex $times 0] [lindex $times end]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![regexp {^[AB]_CLK$} $name] || [$iterm getNet] == "NULL"} {
        continue
      }
      set pin [$inst getName]/$name
      set clock [get_name [lindex [get_property [get_pins $pin] clocks] 0]]
      puts [format "%s: %s leads the %s registers by %.3f ns" $stage $pin $clock [expr {[dict get $means $clock] - [pin_arrival $pin]}]]
    }
  }
}

# the scan modes time the crossings between the system clocks, whose hold the main mode leaves out
proc add_test_modes {} {
  if {![info exists ::env(ROUTE_TEST_SDC)]} {
    return
  }
  read_sdc -mode [file rootname [file tail $::sdc]] $::sdc
  foreach file $::env(ROUTE_TEST_SDC) {
    set mode [file rootname [file tail $file]]
    read_sdc -mode $mode $file
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $::libraries $corner]
    }
  }
}

proc report_slack {stage} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "%s: %s setup wns %.3f ns, tns %.3f ns; hold wns %.3f ns, tns %.3f ns" $stage $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
}

# routed wires are timed on the open extractor's SPEF of the routed DEF, which is sign-off's; the kit's
# rules hold one nominal model, and sign-off scales its capacitance by 1.12 at the slow corner and 0.88 at
# the fast one through the file's unit line, which is done here the same way
set rc_scale {slow 1.12 fast 0.88}

proc read_routed_parasitics {nominal} {
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  if {[string first "*C_UNIT 1 PF" $text] < 0 || [string first "*D_NET" $text] < 0} {
    error "$nominal holds no nominal parasitics"
  }
  dict for {corner scale} $::rc_scale {
    set file [file rootname $nominal]_$corner.spef
    set handle [open $file w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $handle
    # each scene of a test mode takes its corner's file by its own name, or it keeps no wires at all
    foreach scene [sta::scenes] {
      set name [$scene name]
      if {$name == $corner || [string match *_$corner $name]} {
        read_spef -corner $name $file
      }
    }
  }
}
