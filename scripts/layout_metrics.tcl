# Layout metrics of the placed or routed design, read from LEF and DEF in OpenROAD:
#   1. hold-buffer area: the cells that hold repair inserted, over the standard-cell area
#   2. utilization: standard cells and macros over the core (the rows' bounding box)
#   3. scan chain balance: spread of the eight chains' lengths
#   4. clocks at the slow corner with propagated clocks: insertion delay and skew at the register sinks of
#      core_clk, io_clk and jtag_tck
#   5. the lead of the SRAM macros' clock pins on the mean clock arrival of their clock's registers, pin by pin,
#      at the fast and at the slow corner, against the range of each clock in METRICS_LEAD_CLOCKS
# Inputs by environment variable (defaults from the repository's root):
#   METRICS_DEF          placed or routed DEF (build/route/route.def)
#   METRICS_CHAINS       scan chain list of the scan stitch stage (build/pnr/scan_chains.txt)
#   METRICS_SDC          constraints (constraints/func.sdc)
#   METRICS_SPEF         optional SPEF; without it routed wires are extracted and placed designs are estimated
#   METRICS_OUT          directory for the extracted SPEF (build/metrics)
#   METRICS_UTILIZATION  target band of the utilization ("0.45 0.60")
#   METRICS_LIBS_SLOW, METRICS_LIBS_FAST  optional Liberty lists that replace the platform's files
#   METRICS_LEAD_CLOCKS  clocks whose macro clock pins are held to their lead range ("core_clk io_clk"); in the
#                        mbist mode only core_clk reaches the macros
# One PASS or FAIL line per check, a figure line for each, and a count of failures at the end; the exit
# status is non-zero when a check fails or an input is missing or unreadable.

set root [file normalize [file join [file dirname [info script]] ..]]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set def_file [setting METRICS_DEF [file join $root build route route.def]]
set chain_file [setting METRICS_CHAINS [file join $root build pnr scan_chains.txt]]
set sdc_file [setting METRICS_SDC [file join $root constraints func.sdc]]
set spef_file [setting METRICS_SPEF ""]
set out_dir [setting METRICS_OUT [file join $root build metrics]]
set utilization_range [setting METRICS_UTILIZATION {0.45 0.60}]

# targets
set hold_limit 0.08
set utilization_plan 0.52
set chain_count 8
set balance_limit 0.01
set clocks {core_clk io_clk jtag_tck}
set check_scene slow
# the lead of each macro clock pin on the mean clock arrival of its clock's registers, in ns, by corner: the least
# lead and what sets it, the most lead and what sets it; derived in Clocks, resets and modes, section Macro clock
# lead. Input hold sets no floor, since hold repair delays the paths into the macros; the slow corner's read
# setup floor is held at the fast corner too, where every lead is about half as large
set lead_clocks [setting METRICS_LEAD_CLOCKS {core_clk io_clk}]
set lead_ranges {
  core_clk {fast {-0.60 {read setup} 1.72 {read hold}} slow {-0.60 {read setup} 3.15 {input setup}}}
  io_clk {fast {-11.94 {read setup} 1.72 {read hold}} slow {-11.94 {read setup} 4.77 {read hold}}}
}

proc result {ok message} {
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc figure {message} {
  puts "layout_metrics: $message"
}

proc finish {} {
  puts "layout_metrics: $::failures failed"
  exit [expr {$::failures > 0}]
}

proc view {kind library file} {
  set local [file join $::platform $kind $file]
  if {[file exists $local]} {
    return $local
  }
  return [file join $::pdk $library $kind $file]
}

# inputs: a missing or unreadable one fails the checks that need it
proc present {what file} {
  if {![file isfile $file] || ![file readable $file]} {
    result 0 "input $what is missing: $file"
    return 0
  }
  return 1
}

proc attempt {what script} {
  if {[catch {uplevel #0 $script} message]} {
    result 0 "input $what could not be read: [lindex [split $message \n] 0]"
    return 0
  }
  return 1
}

set macro_masters {
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set lefs [list [view lef sg13g2_stdcell sg13g2_tech.lef] [view lef sg13g2_stdcell sg13g2_stdcell.lef] \
  [view lef sg13g2_io sg13g2_io.lef] [view lef sg13g2_io bondpad_70x70.lef]]
foreach master $macro_masters {
  lappend lefs [view lef sg13g2_sram $master.lef]
}

# the flow's corner files: setup at the slow corner, hold at both
set libraries [dict create slow {} fast {}]
dict lappend libraries slow [view lib sg13g2_stdcell sg13g2_stdcell_slow_1p08V_125C.lib] \
  [view lib sg13g2_io sg13g2_io_slow_1p08V_3p0V_125C.lib]
dict lappend libraries fast [view lib sg13g2_stdcell sg13g2_stdcell_fast_1p32V_m40C.lib] \
  [view lib sg13g2_io sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $macro_masters {
  dict lappend libraries slow [view lib sg13g2_sram ${master}_slow_1p08V_125C.lib]
  dict lappend libraries fast [view lib sg13g2_sram ${master}_fast_1p32V_m55C.lib]
}
foreach corner {slow fast} {
  set name METRICS_LIBS_[string toupper $corner]
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    dict set libraries $corner [regexp -all -inline {\S+} $::env($name)]
  }
}

figure "layout $def_file"
set layout_ok [present DEF $def_file]
foreach lef $lefs {
  set layout_ok [expr {[present LEF $lef] && $layout_ok}]
}
set chains_ok [present "scan chain list" $chain_file]
set timing_ok [present SDC $sdc_file]
dict for {corner files} $libraries {
  foreach file $files {
    set timing_ok [expr {[present "$corner Liberty" $file] && $timing_ok}]
  }
}
if {$spef_file ne ""} {
  set timing_ok [expr {[present SPEF $spef_file] && $timing_ok}]
}

if {$layout_ok} {
  foreach lef $lefs {
    set layout_ok [expr {$layout_ok && [attempt "LEF [file tail $lef]" [list read_lef $lef]]}]
  }
}
if {$layout_ok && $timing_ok} {
  define_corners slow fast
  dict for {corner files} $libraries {
    foreach file $files {
      set timing_ok [expr {$timing_ok && [attempt "Liberty [file tail $file]" [list read_liberty -corner $corner $file]]}]
    }
  }
}
if {$layout_ok} {
  set layout_ok [attempt DEF [list read_def $def_file]]
}
if {!$layout_ok} {
  result 0 "hold-buffer area not measured: no layout"
  result 0 "utilization not measured: no layout"
  result 0 "scan chain balance not measured: no layout"
  result 0 "clocks not measured: no layout"
  foreach clock $lead_clocks {
    result 0 "macro clock lead on $clock not measured: no layout"
  }
  finish
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um2 {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
}

# what the layout holds
set signal_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    incr signal_wires
  }
}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] == "CLOCK"} {
    incr clock_nets
  }
}
figure "[llength [$block getInsts]] instances, [llength [$block getNets]] nets, $signal_wires with routed wires, $clock_nets marked as clock nets"

# 1. hold-buffer area. The flow's hold repair (in the tree and routing stages, and the hold part of the setup
# repair in detailed placement) names each cell that it inserts hold<N>, as the DEF shows; those instances are
# counted, and each must be a one-input, one-output cell. Cells that hold repair only resized are not counted.
# The standard-cell area leaves out fill, decap, tap and antenna cells, pads, bond pads and macros.
proc excluded_core {master} {
  set type [$master getType]
  return [expr {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [regexp {_(fill|decap|tap|antenna[a-z]*)(_|$)} [$master getName]]}]
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_odd {}
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [excluded_core $master]} {
    continue
  }
  set area [um2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
    }
    if {$inputs != 1 || $outputs != 1} {
      lappend hold_odd [$inst getName]
    }
  }
}
set hold_ratio [expr {$cell_area > 0 ? $hold_area / $cell_area : 1.0}]
set mix {}
foreach {name count} [lsort -stride 2 -index 0 $hold_masters] {
  lappend mix "$count $name"
}
figure [format "hold cells (instances named hold<N>) %d (%s): %.1f um2 of %.1f um2 standard-cell area, %.2f%%" $hold_count \
  [expr {$hold_count ? [join $mix {, }] : {none}}] $hold_area $cell_area [expr {100 * $hold_ratio}]]
if {[llength $hold_odd] > 0} {
  result 0 "hold cells are buffers: [llength $hold_odd] hold<N> cells have not one input and one output, such as [lindex $hold_odd 0]"
}
result [expr {$cell_area > 0 && $hold_ratio < $hold_limit}] \
  [format "hold-buffer area %.2f%% under %.0f%% (%d cells)" [expr {100 * $hold_ratio}] [expr {100 * $hold_limit}] $hold_count]

# 2. utilization over the rows' bounding box; antenna diodes and tie cells count as standard cells
set rows [$block getRows]
set core_area 0.0
if {[llength $rows] > 0} {
  set box [[lindex $rows 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set core_area [expr {($x1 - $x0) * double($y1 - $y0) / ($dbu * $dbu)}]
}
set standard_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
    incr macros
  } elseif {[$master isCore] && [$master getType] != "CORE_SPACER" && ![regexp {_(fill|decap)_} [$master getName]]} {
    set standard_area [expr {$standard_area + [um2 $master]}]
  }
}
set utilization [expr {$core_area > 0 ? ($standard_area + $macro_area) / $core_area : 0.0}]
lassign $utilization_range low high
figure [format "utilization %.1f%% (plan %.0f%%): standard cells %.1f um2, macros (%d) %.1f um2, core of %d rows %.1f um2" \
  [expr {100 * $utilization}] [expr {100 * $utilization_plan}] $standard_area $macros $macro_area [llength $rows] $core_area]
result [expr {$core_area > 0 && $utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f%% within %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# 3. scan chain balance, from the list that the scan stitch stage wrote:
#   chain INDEX ENTRY EXIT FLOPS LOCKUPS / flop NAME CLOCK X Y / lockup NAME FROM TO
if {$chains_ok} {
  set chains {}
  set unparsed {}
  set number 0
  set handle [open $chain_file]
  while {[gets $handle line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    set kind [lindex $words 0]
    if {[llength $words] == 0} {
      continue
    } elseif {$kind == "chain" && [llength $words] == 6 && [string is integer [lindex $words 4]] && [string is integer [lindex $words 5]]} {
      lappend chains [dict create index [lindex $words 1] flops [lindex $words 4] lockups [lindex $words 5] listed {} latches 0]
    } elseif {$kind in {flop lockup} && [llength $words] == [expr {$kind == "flop" ? 5 : 4}] && [llength $chains] > 0} {
      set chain [lindex $chains end]
      if {$kind == "flop"} {
        dict lappend chain listed [lindex $words 1]
      } else {
        dict incr chain latches
      }
      lset chains end $chain
    } else {
      lappend unparsed $number
    }
  }
  close $handle

  set lengths {}
  set mismatched {}
  set absent 0
  foreach chain $chains {
    set length [llength [dict get $chain listed]]
    lappend lengths $length
    if {$length != [dict get $chain flops] || [dict get $chain latches] != [dict get $chain lockups]} {
      lappend mismatched [dict get $chain index]
    }
    foreach name [dict get $chain listed] {
      if {[$block findInst $name] == "NULL"} {
        incr absent
      }
    }
  }
  set spread 1.0
  if {[llength $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$longest > 0 ? ($longest - $shortest) / double($longest) : 1.0}]
  }
  figure [format "scan chains %d, lengths %s, spread %.2f%%, %d listed flops not in the layout" \
    [llength $chains] [join $lengths {, }] [expr {100 * $spread}] $absent]
  if {[llength $unparsed] > 0} {
    result 0 "scan chain list parsed: [llength $unparsed] lines unparsed, the first of them line [lindex $unparsed 0]"
  }
  if {[llength $mismatched] > 0} {
    result 0 "scan chain list agrees with its headers: chains [join $mismatched {, }] differ from their counts"
  }
  if {$absent > 0} {
    result 0 "scan chain list matches the layout: $absent listed flops are not in it"
  }
  # a list that the layout or its own headers contradict gives no balance figure to trust
  set trusted [expr {[llength $unparsed] == 0 && [llength $mismatched] == 0 && $absent == 0}]
  result [expr {$trusted && [llength $chains] == $chain_count && $spread <= $balance_limit}] \
    [format "%d scan chains balanced within %.0f%% (%d chains, spread %.2f%%%s)" $chain_count [expr {100 * $balance_limit}] \
      [llength $chains] [expr {100 * $spread}] [expr {$trusted ? {} : {, from a list in doubt}}]]
} else {
  result 0 "scan chain balance not measured: no chain list"
}

# 4. clocks
if {!$timing_ok} {
  foreach clock $clocks {
    result 0 "clock $clock not measured: timing inputs missing"
  }
  foreach clock $lead_clocks {
    result 0 "macro clock lead on $clock not measured: timing inputs missing"
  }
  finish
}

# port budgets do not enter these figures: constraints that count them from the registers' mean clock arrival
# are told that no tree is built, which keeps them on ideal clocks and reads quicker
set ::clock_tree_built 0
if {![attempt SDC [list read_sdc $sdc_file]]} {
  foreach clock $clocks {
    result 0 "clock $clock not measured: the constraints could not be read"
  }
  foreach clock $lead_clocks {
    result 0 "macro clock lead on $clock not measured: the constraints could not be read"
  }
  finish
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# parasitics: the given SPEF; else the routed wires, extracted; else the placement estimate
if {$spef_file ne ""} {
  set parasitics_ok [attempt SPEF [list read_spef $spef_file]]
  set parasitics "read from $spef_file"
} elseif {$signal_wires > 0} {
  file mkdir $out_dir
  set extracted [file join $out_dir [file rootname [file tail $def_file]].spef]
  set rules [file join $platform rcx_patterns.rules]
  set parasitics_ok [expr {[present "extraction rules" $rules] && [attempt "routed wires" [list apply {{rules extracted} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $extracted
    read_spef $extracted
  }} $rules $extracted]]}]
  set parasitics "extracted from the routed wires with the platform's rules into $extracted (one model for both corners)"
} else {
  set parasitics_ok [attempt "placement estimate" [list apply {{platform} {
    source [file join $platform setRC.tcl]
    estimate_parasitics -placement
  }} $platform]]
  set parasitics "estimated from the placement with the platform's layer RC (no routed wires)"
}
figure "parasitics $parasitics"
if {!$parasitics_ok} {
  foreach clock $clocks {
    result 0 "clock $clock not measured: no parasitics"
  }
  foreach clock $lead_clocks {
    result 0 "macro clock lead on $clock not measured: no parasitics"
  }
  finish
}
# the late and early searches of every scene, which the arrivals below are read from
foreach scene [sta::scenes] {
  worst_slack -max -scene $scene
  worst_slack -min -scene $scene
}

# the insertion delay of a clock's rising edge at a pin, by scene: midway between the early and the late arrival,
# as the flow's latency figures take it; a pin that the edge reaches inverted is measured at its falling edge
proc insertion {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set rise [expr {[[sta::find_clock $clock] time rise] * 1e9}]
  foreach pin_edge {rise fall} {
    set times [dict create]
    set ideal 0
    foreach side {min max} {
      set paths [$vertex path_iterator $pin_edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> scene name kind] || $name ne $clock} {
          continue
        }
        if {$kind eq "ideal"} {
          set ideal 1
        }
        dict lappend times $scene [expr {[$path arrival] * 1e9 - $rise}]
      }
      $paths finish
    }
    if {[dict size $times] > 0} {
      set found [dict create]
      dict for {scene values} $times {
        dict set found $scene [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
      }
      return [list $found $ideal]
    }
  }
  return [list {} 0]
}

proc stats {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

# the clock tree: buffers and inverters between a clock's register sinks and the first other driver
set buffer_kind [dict create]
proc buffer_or_inverter {master} {
  if {![dict exists $::buffer_kind $master]} {
    set cells [get_lib_cells -quiet $master]
    dict set ::buffer_kind $master [expr {[llength $cells] > 0 && ([get_property [lindex $cells 0] is_buffer] || [get_property [lindex $cells 0] is_inverter])}]
  }
  return [dict get $::buffer_kind $master]
}

set net_depth [dict create]
set tree_cells [dict create]
proc depth {net} {
  if {$net == "NULL"} {
    return 0
  }
  set name [list $::current_clock [$net getName]]
  if {[dict exists $::net_depth $name]} {
    return [dict get $::net_depth $name]
  }
  dict set ::net_depth $name 0
  set level 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] != "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_or_inverter [[$inst getMaster] getName]]} {
      dict set ::tree_cells $::current_clock [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input getIoType] == "INPUT" && [$input getNet] != "NULL"} {
          set level [expr {1 + [depth [$input getNet]]}]
        }
      }
    }
  }
  dict set ::net_depth $name $level
  return $level
}

proc drives_clock {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set register_mean [dict create]
set register_means [dict create]
foreach clock $clocks {
  set ::current_clock $clock
  dict set tree_cells $clock {}
  if {[llength [get_clocks -quiet $clock]] == 0} {
    result 0 "clock $clock is defined by the constraints"
    continue
  }
  set times [dict create]
  set unmeasured 0
  set ideal 0
  set sinks 0
  set levels 0
  set direct 0
  set skipped 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] || [drives_clock $inst]} {
      incr skipped
      continue
    }
    incr sinks
    set level [depth [$iterm getNet]]
    set levels [expr {max($levels, $level)}]
    if {$level == 0} {
      incr direct
    }
    lassign [insertion $pin $clock] found pin_ideal
    set ideal [expr {$ideal || $pin_ideal}]
    if {![dict exists $found $check_scene]} {
      incr unmeasured
      continue
    }
    dict for {scene time} $found {
      dict lappend times $scene $time
    }
  }
  set buffers [dict size [dict get $tree_cells $clock]]
  set falling [llength [all_registers -fall_clock [get_clocks $clock] -edge_triggered -clock_pins]]
  set text [format "clock %s: %d register sinks (%d macro, clock gate or divider pins aside), tree of %d buffers and inverters, %d levels, %d sinks with none before them" \
    $clock $sinks $skipped $buffers $levels $direct]
  foreach scene [sta::scenes] {
    if {[dict exists $times $scene]} {
      lassign [stats [dict get $times $scene]] first last mean
      append text [format "; %s insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $scene $first $last $mean [expr {$last - $first}]]
      dict set register_means $clock $scene $mean
      if {$scene eq $check_scene} {
        dict set register_mean $clock $mean
        set skew [expr {$last - $first}]
        set range [format "insertion %.3f to %.3f ns, skew %.3f ns" $first $last $skew]
      }
    }
  }
  if {$buffers == 0 && [dict size $times] > 0} {
    append text " (arrivals over unbuffered clock nets, not a tree)"
  }
  if {$falling > 0} {
    append text "; $falling registers on the falling edge not measured"
  }
  figure $text
  if {$sinks == 0} {
    result 0 "clock $clock reaches register sinks (none found)"
  } elseif {$ideal} {
    result 0 "clock $clock propagated: the arrivals are of an ideal clock"
  } elseif {$buffers == 0} {
    result 0 "clock $clock not measured: no clock tree in this layout (no buffer or inverter drives its register sinks), only ideal-clock figures would apply"
    dict unset register_mean $clock
    dict unset register_means $clock
  } elseif {$unmeasured > 0} {
    result 0 "clock $clock reaches all its register sinks at the $check_scene corner ($unmeasured without an arrival)"
  } else {
    result 1 "clock $clock measured at the $check_scene corner with propagated clocks through its tree: $range"
  }
}

# the macros' clock pins, by the clock that reaches them, with their insertion by corner
set macro_times [dict create]
set macro_pins [dict create]
set macro_kinds [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set clock [get_name $clock]
      lassign [insertion $pin $clock] found pin_ideal
      dict lappend macro_pins $clock [list [get_full_name $pin] $found]
      dict set macro_kinds $clock [get_property $pin lib_pin_name] 1
      if {[dict exists $found $check_scene]} {
        dict lappend macro_times $clock [dict get $found $check_scene]
      }
    }
  }
}

# the lead of a pin on its clock's registers at a corner, empty where either arrival is missing
proc lead_at {clock item scene} {
  lassign $item name found
  if {![dict exists $::register_means $clock $scene] || ![dict exists $found $scene]} {
    return ""
  }
  return [expr {[dict get $::register_means $clock $scene] - [dict get $found $scene]}]
}

foreach clock [lsort [dict keys $macro_pins]] {
  set text [format "macro clock pins on %s: %d (%s)" $clock [llength [dict get $macro_pins $clock]] \
    [join [lsort [dict keys [dict get $macro_kinds $clock]]] {, }]]
  if {[dict exists $macro_times $clock]} {
    lassign [stats [dict get $macro_times $clock]] first last mean
    append text [format ", %s insertion %.3f to %.3f ns, mean %.3f ns" $check_scene $first $last $mean]
    if {[dict exists $register_mean $clock]} {
      append text [format ", mean lead on the registers %.3f ns" [expr {[dict get $register_mean $clock] - $mean}]]
    }
  }
  if {$clock ni $lead_clocks} {
    append text " (not checked)"
  }
  figure $text
  foreach item [lsort -index 0 [dict get $macro_pins $clock]] {
    set text "macro clock pin [lindex $item 0] on $clock: lead"
    foreach scene {slow fast} {
      set lead [lead_at $clock $item $scene]
      append text [expr {$lead eq "" ? " not measured $scene" : [format " %.3f ns %s" $lead $scene]}]
      if {$scene eq "slow"} {
        append text ","
      }
    }
    figure $text
  }
}

# every pin within its clock's range at each corner
foreach clock $lead_clocks {
  if {![dict exists $lead_ranges $clock]} {
    result 0 "macro clock lead on $clock not checked: no range derived for $clock"
    continue
  }
  if {![dict exists $macro_pins $clock]} {
    result 0 "macro clock lead on $clock not measured: no macro clock pin on $clock"
    continue
  }
  set pins [dict get $macro_pins $clock]
  foreach scene {fast slow} {
    lassign [dict get $lead_ranges $clock $scene] least low_bound most high_bound
    if {![dict exists $register_means $clock $scene]} {
      result 0 "macro clock lead on $clock at the $scene corner not measured: its registers were not measured"
      continue
    }
    set leads {}
    set unmeasured {}
    foreach item $pins {
      set lead [lead_at $clock $item $scene]
      if {$lead eq ""} {
        lappend unmeasured [lindex $item 0]
      } else {
        lappend leads $lead
      }
    }
    if {[llength $unmeasured] > 0} {
      result 0 "macro clock lead on $clock at the $scene corner not measured at [llength $unmeasured] of [llength $pins] pins, such as [lindex $unmeasured 0]"
      continue
    }
    lassign [stats $leads] first last
    set below 0
    set above 0
    foreach lead $leads {
      incr below [expr {$lead < $least}]
      incr above [expr {$lead > $most}]
    }
    set outside [expr {$below || $above ? ", $below below and $above above" : ""}]
    set count [expr {[llength $pins] == 1 ? "1 pin" : "[llength $pins] pins"}]
    result [expr {$below == 0 && $above == 0}] [format "macro clock lead on %s at the %s corner %.3f to %.3f ns by pin within %.2f (%s) to %.2f ns (%s) (%s%s)" \
      $clock $scene $first $last $least $low_bound $most $high_bound $count $outside]
  }
}

if {$hold_count > 0 && [dict exists $tree_cells core_clk] && [dict size [dict get $tree_cells core_clk]] == 0} {
  figure "no clock tree in this layout: the hold repair of the tree and routing stages has not run, and the hold-buffer figure covers only the $hold_count hold<N> cells inserted before"
}

finish
