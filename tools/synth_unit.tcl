# gatesyn tools/synth_unit.tcl UNIT [-top MODULE] [-param NAME=VALUE].. [-blackbox MODULE].. [-sdc FILE]
#   [-files FILE..] [-keep MODULE..]
set root [file normalize [file join [file dirname [info script]] ..]]

set unit [lindex $argv 0]
set top $unit
set params {}
set boxes {}
set sdc [file join $root constraints unit.sdc]
set files {}
set keep {}
set option ""
foreach word [lrange $argv 1 end] {
  if {[string match -* $word]} {
    set option $word
    continue
  }
  switch -- $option {
    -top { set top $word }
    -param { lappend params $word }
    -blackbox { lappend boxes $word }
    -sdc { set sdc [file normalize $word] }
    -files { lappend files [file normalize $word] }
    -keep { lappend keep $word }
    default { error "synth_unit: unknown option $option" }
  }
}

if {[info exists env(SYN_UNIT_BUILD)]} {
  set out [file normalize [file join $env(SYN_UNIT_BUILD) $unit]]
} else {
  set out [file join $root build syn_unit $unit]
}
set threads 2
if {[info exists env(SYN_THREADS)]} {
  set threads $env(SYN_THREADS)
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
set_thread_count $threads

# views, libraries and mapping rules as tools/synth.tcl has them for the chip
proc view {kind library file} {
  set local [file join $::platform $kind $file]
  if {[file exists $local]} {
    return $local
  }
  return [file join $::kit $library $kind $file]
}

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

set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_lgcp_1}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the unit's text: every rtl file, or a netlist of words given by -files
if {[llength $files] == 0} {
  set packages [lsort [glob -directory [file join $root rtl] *_pkg.sv]]
  foreach file [lsort [glob -directory [file join $root rtl] *.sv]] {
    if {$file ni $packages} {
      lappend files $file
    }
  }
  set files [concat $packages $files]
}
set read [list read_rtl -top $top]
foreach param $params {
  lappend read -parameter $param
}
foreach box $boxes {
  lappend read -blackbox $box
}
{*}$read {*}$files

if {[llength $keep] > 0} {
  set_keep_hierarchy -ports {*}$keep
}

read_sdc -read_dir /opt/signoff $sdc
if {$top eq "dvt_chip"} {
  set_dont_touch [get_cells u_pad_*]
}

synthesize -effort high -stages [file join $out stages]
report_results
report_cell_usage > [file join $out cells.txt]
write_register_record [file join $out registers.tsv]
write_netlist [file join $out $unit.v]
