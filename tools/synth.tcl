set root [file normalize [file join [file dirname [info script]] ..]]
# the output folder follows the Makefile's build folder
if {[info exists env(SYN_BUILD)]} {
  set out [file normalize $env(SYN_BUILD)]
} else {
  set out [file join $root build syn]
}
set kit [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref]
set platform [file join $env(FLOW_HOME) platforms ihp-sg13g2]
set macros {
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
file mkdir $out
set_thread_count 8

# the flow platform's views where it has them, as sign-off reads them, else the kit's
proc view {kind library file} {
  set local [file join $::platform $kind $file]
  if {[file exists $local]} {
    return $local
  }
  return [file join $::kit $library $kind $file]
}

# slow corner, standard cells first for the units, macros last
read_liberty [view lib sg13g2_stdcell sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [view lib sg13g2_io sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro $macros {
  read_liberty [view lib sg13g2_sram ${macro}_slow_1p08V_125C.lib]
}

read_lef -tech [view lef sg13g2_stdcell sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell sg13g2_stdcell.lef]
read_lef [view lef sg13g2_io sg13g2_io.lef]
foreach macro $macros {
  read_lef [view lef sg13g2_sram ${macro}.lef]
}

# pads only where the rtl places them; scan flops come with the chains
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_lgcp_1}

# registers stay one to one with the rtl for the equivalence and register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set packages [lsort [glob -directory [file join $root rtl] *_pkg.sv]]
set units {}
foreach file [lsort [glob -directory [file join $root rtl] *.sv]] {
  if {$file ni $packages} {
    lappend units $file
  }
}
read_rtl -top dvt_chip {*}$packages {*}$units

# the equivalence check builds its reference from the text that was synthesized
file delete -force [file join $out rtl]
file mkdir [file join $out rtl]
file copy {*}$packages {*}$units [file join $out rtl]

read_sdc -read_dir /opt/signoff [file join $root constraints func.sdc]

# scan_en and the scan inputs have no reader until the chains are stitched
set_dont_touch [get_cells u_pad_*]

synthesize -effort high -stages [file join $out stages]
report_results
report_cell_usage > [file join $out cells.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
write_register_record [file join $out registers.tsv]
write_netlist [file join $out dvt_chip.v]
