source [file dirname [info script]]/setup.tcl
read_db $build/place_detail.odb
source $platform/setRC.tcl

# worst setup and hold slack of one mode at the slow corner, placed wires, ideal clocks with the macro lead
set mode $::env(PNR_MODE)
read_sdc constraints/$mode.sdc
advance_macro_clocks
estimate_parasitics -placement
foreach clock {core_clk io_clk jtag_tck} {
  set figures {}
  foreach delay {max min} {
    set path [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1]
    lappend figures [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
  }
  puts "report_modes: $mode $clock setup [lindex $figures 0] hold [lindex $figures 1]"
}
puts "report_modes: $mode tns [format %.3f [sta::total_negative_slack_cmd max]]"
