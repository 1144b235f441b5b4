# One mode's constraints as sign-off reads them: the routed database, the committed SDC read from the
# project's root, every clock propagated; written out whole. Each register's clocks in that mode go to
# work/clocks_MODE.txt, for the scan chain list.
source [file join [file dirname [info script]] views_common.tcl]

set mode [need VIEWS_MODE]
read_corner_libs slow_1p08V_125C
read_db [need VIEWS_DB]
read_mode_sdc constraints/$mode.sdc
write_sdc -digits 6 $out/dvt_chip_$mode.sdc

set handle [open $work/clocks_$mode.txt w]
set count 0
foreach pin [all_registers -clock_pins] {
  set names [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  puts $handle "[get_full_name $pin] [join $names ,]"
  incr count
}
close $handle
puts "views_sdc: $mode written, [llength [all_clocks]] clocks, $count register clock pins listed"
