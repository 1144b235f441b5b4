source [file dirname [info script]]/setup.tcl
load_stage scan_stitch

set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5
puts "place_detail: [advance_macro_clocks] macro clock pins lead by $macro_advance ns"

# scan_en and the new scan nets get their buffer trees here
estimate_parasitics -placement
repair_design

# the scan swap gives every flop size 1, which is slow into a long load such as the wire from a
# coefficient store's read register to the bank mux beside the other store. Beyond 80 fF on Q the size 2
# is 0.1 ns faster at the slow corner, so those flops get it, with dont_touch lifted for the swap alone.
set block [ord::get_db_block]
estimate_parasitics -placement
set upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "sg13g2_sdfrbp_1"} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins [$inst getName]/Q]]
  if {$net != "" && [sta::Net_capacitance $net [sta::cmd_scene] max] > 80e-15} {
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] [get_lib_cells sg13g2_sdfrbp_2]
    $inst setDoNotTouch 1
    incr upsized
  }
}
puts "place_detail: $upsized scan flops with more than 80 fF on Q made sg13g2_sdfrbp_2"

# sizing and buffers only, so that the logic stays as synthesis wrote it
repair_timing -setup -skip_pin_swap

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_placed place_detail

# scan enable tree
set buffers 0
set sinks 0
set frontier {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  lappend frontier [[$iterm getInst] findITerm p2c]
}
while {[llength $frontier] > 0} {
  set output [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {$output == "NULL" || [$output getNet] == "NULL"} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] != "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_sdfrbp_[12]$} [$master getName]]} {
      incr sinks
    } elseif {[string match "sg13g2_buf*" [$master getName]] || [string match "sg13g2_inv*" [$master getName]]} {
      incr buffers
      foreach next [[$iterm getInst] getITerms] {
        if {[$next getIoType] == "OUTPUT"} {
          lappend frontier $next
        }
      }
    }
  }
}
puts "place_detail: scan_en drives $sinks scan flops through $buffers buffers"

save_stage place_detail
write_verilog $build/place_detail.v
