# Timing with the metal fill beside the wires, against the same layout without it.
#
# Sign-off extracts the database that it reads from the DEF, and its extractor leaves the DEF's FILLS out: the
# parasitics with and without them are the same (runs/fill.rst). The layout tool's extractor reads them. Three
# extractions of the final DEF in the layout tool, with the IHP rules and via resistances that sign-off uses:
#   none    the fill taken out of the database first: the wires as sign-off extracts them;
#   fill    the fill as the database holds it, as the layout tool's extractor counts it;
#   ground  each fill box made a box of a special net FILL_GROUND. A grounded neighbour takes a wire's whole
#           coupling to it as capacitance, so this bounds from above what the floating fill adds.
#
# One session a step, each in its own process (several corners in one session mix their delays):
#   FILL_STEP=extract FILL_VARIANT=none|fill|ground FILL_DEF=final.def FILL_OUT=DIR    writes DIR/VARIANT.spef
#   FILL_STEP=sta FILL_VARIANT=... FILL_MODE=func FILL_CORNER=slow|fast FILL_OUT=DIR  prints the slack
# Lines of the result start with "fill_timing:".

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

proc fail {text} {
  puts "fill_timing: FAIL $text"
  exit 1
}

foreach name {FILL_STEP FILL_VARIANT FILL_DEF FILL_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set step $::env(FILL_STEP)
set variant $::env(FILL_VARIANT)
set out $::env(FILL_OUT)
if {[lsearch {none fill ground} $variant] < 0} {
  fail "FILL_VARIANT is $variant, wants none, fill or ground"
}

read_lef [view lef sg13g2_stdcell sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell sg13g2_stdcell.lef]
read_lef [view lef sg13g2_io sg13g2_io.lef]
read_lef [view lef sg13g2_io bondpad_70x70.lef]
foreach master $macro_masters {
  read_lef [view lef sg13g2_sram $master.lef]
}

if {$step eq "extract"} {
  read_def $::env(FILL_DEF)
  set block [ord::get_db_block]
  set fills [$block getFills]
  if {[llength $fills] == 0} {
    fail "$::env(FILL_DEF) has no fill"
  }
  if {$variant eq "ground"} {
    set net [odb::dbNet_create $block FILL_GROUND]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set counts [dict create]
    foreach fill $fills {
      set layer [$fill getTechLayer]
      set box [$fill getRect]
      odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      dict incr counts [$layer getName]
    }
    puts "fill_timing: $variant: [llength $fills] fill boxes as the grounded net FILL_GROUND ($counts)"
  } elseif {$variant eq "none"} {
    foreach fill $fills {
      odb::dbFill_destroy $fill
    }
    puts "fill_timing: $variant: [llength $fills] fill boxes taken out, [llength [$block getFills]] left"
  } else {
    puts "fill_timing: $variant: [llength $fills] fill boxes in the database, given to the extractor as they are"
  }
  # via resistances and rules as sign-off sets them (its parasitics step)
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $out/$variant.spef
  puts "fill_timing: $variant: wrote $out/$variant.spef"
  exit 0
}

if {$step ne "sta"} {
  fail "FILL_STEP is $step, wants extract or sta"
}
set mode $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set libs [dict create \
  slow {sg13g2_stdcell sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_io sg13g2_io_slow_1p08V_3p0V_125C.lib sram _slow_1p08V_125C.lib} \
  fast {sg13g2_stdcell sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_io sg13g2_io_fast_1p32V_3p6V_m40C.lib sram _fast_1p32V_m55C.lib}]
if {![dict exists $libs $corner]} {
  fail "FILL_CORNER is $corner, wants slow or fast"
}
lassign [dict get $libs $corner] cells cell_lib io io_lib - sram_suffix
read_liberty [view lib $cells $cell_lib]
read_liberty [view lib $io $io_lib]
foreach master $macro_masters {
  read_liberty [view lib sg13g2_sram $master$sram_suffix]
}
read_def $::env(FILL_DEF)
set spef $out/$variant.spef
if {![file exists $spef]} {
  fail "no $spef: run the extract step first"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "fill_timing: %s %s %s setup %.3f ns, hold %.3f ns" $variant $mode $corner $setup $hold]
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$path ne ""} {
    puts [format "fill_timing: %s %s %s worst %s %.3f ns %s -> %s" $variant $mode $corner $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
