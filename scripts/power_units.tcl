# sta -no_init -exit scripts/power_units.tcl, with POWER_NETLIST, POWER_ACTIVITY and POWER_OUT set
set lib [file join $env(FLOW_HOME) platforms ihp-sg13g2 lib]
set sram [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]

# typical corner, as sign-off's power check takes it
read_liberty [file join $lib sg13g2_stdcell_typ_1p20V_25C.lib]
read_liberty [file join $lib sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach macro {
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
} {
  set view [file join $lib ${macro}_typ_1p20V_25C.lib]
  if {![file exists $view]} {
    set view [file join $sram ${macro}_typ_1p20V_25C.lib]
  }
  read_liberty $view
}

read_verilog $env(POWER_NETLIST)
link_design dvt_chip
read_sdc constraints/func.sdc

source $env(POWER_ACTIVITY)
report_activity_annotation

report_power -digits 6 > [file join $env(POWER_OUT) power.txt]
report_power -instances [get_cells *] -digits 9 > [file join $env(POWER_OUT) instances.txt]
