# Flat timing of the chip at its pads, in a session of its own, as the reference of the slow timing model:
# the same Liberty, routed database, parasitics and constraints that the model is written from
# (flow/views/views_lib.tcl), timed flat. Its figures go to VIEWS_FACTS in the lines that
# scripts/views_check_lib.py reads from sign-off's timing facts:
#   clock NAME PERIOD                               each clock, period in ns
#   sdc COMMAND WORD ...                            the constraints as the session holds them, written out
#                                                   (times in ns, capacitances in fF) and read back word by
#                                                   word, an object as KIND:NAME
#   slack max|min ROLE AT_PORT SLACK END START      the worst path to each endpoint from each input port and
#                                                   to each output port, slack in ns
#   end                                             the last line, written once all others are
source [file join [file dirname [info script]] views_common.tcl]

set corner [need VIEWS_CORNER]
set facts [need VIEWS_FACTS]
read_corner_libs $corner
read_db [need VIEWS_DB]
read_spef [need VIEWS_SPEF]
read_mode_sdc [need VIEWS_SDC]
check_annotation

file mkdir [file dirname $facts]
set handle [open $facts.part w]
proc emit {args} {
  puts $::handle [join [lmap word $args {string map {\t " " \n " "} $word}] \t]
}

# the constraints: written by the session, then read back in a safe interpreter, where the object finders
# give KIND:NAME and every SDC command, unknown there, becomes one "sdc" line
set_cmd_units -time ns -capacitance fF
set sdc [file rootname $facts].sdc
write_sdc -digits 6 $sdc
set reader [interp create -safe]
foreach kind {ports clocks pins cells nets lib_cells lib_pins} {
  $reader eval [list proc get_$kind {args} [format {lmap name [lindex $args end] {string cat %s: $name}} $kind]]
}
# the file's own bookkeeping of the units around it
$reader eval {proc current_design {args} {}; namespace eval sta {proc unit_scale {args} {}; proc set_cmd_unit_scale {args} {}}}
proc sdc_line {command args} {
  set words {}
  foreach word $args {
    # a list of objects becomes one word each
    if {[llength $word] && [llength [lsearch -all -not -regexp $word {^[a-z_]+:}]] == 0} {
      lappend words {*}$word
    } else {
      lappend words $word
    }
  }
  emit sdc $command {*}$words
  incr ::sdc_lines
}
set sdc_lines 0
$reader alias unknown sdc_line
set text [read [set file [open $sdc]]]
close $file
$reader eval $text
interp delete $reader
puts "views_flat: $sdc_lines constraint lines from $sdc"

foreach clock [all_clocks] {
  emit clock [get_name $clock] [format %.6f [get_property $clock period]]
}

# one path to each endpoint: from each input port but the clocks' sources, to each output port
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
proc slacks {side ports direction} {
  set count 0
  foreach port $ports {
    if {[get_full_name $port] in $::sources} {
      continue
    }
    set paths [find_timing_paths $direction $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set end [get_property $path endpoint]
      set at_port [expr {[get_ports -quiet [get_full_name $end]] ne ""}]
      emit slack $side [$path check_role] $at_port [format %.6f [get_property $path slack]] [get_full_name $end] \
        [get_full_name [get_property $path startpoint]]
      incr count
    }
  }
  return $count
}
set count 0
foreach side {max min} {
  incr count [slacks $side [all_inputs] -from]
  incr count [slacks $side [all_outputs] -to]
}
emit end
close $handle
file rename -force $facts.part $facts
puts "views_flat: $corner flat timing of [need VIEWS_SPEF] and [need VIEWS_SDC]: [llength [all_clocks]] clocks,\
  $count path ends from [llength [all_inputs]] inputs and to [llength [all_outputs]] outputs, in $facts"
