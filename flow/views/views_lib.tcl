# Timing model of the chip at its pads for one corner, in a session of its own: the corner's Liberty, the
# routed database, that corner's parasitics and the functional constraints without driving cells.
source [file join [file dirname [info script]] views_common.tcl]

set corner [need VIEWS_CORNER]
read_corner_libs $corner
read_db [need VIEWS_DB]
read_spef [need VIEWS_SPEF]
read_mode_sdc [need VIEWS_SDC]

# every loaded net must have parasitics from the file, else the model would rest on estimates
check_annotation

# VIEWS_LIB names another file for a model written as a test (mk/views.mk, views-check)
set lib [expr {[info exists ::env(VIEWS_LIB)] ? $::env(VIEWS_LIB) : "$out/dvt_chip_$corner.lib"}]
write_timing_model -library_name dvt_chip_$corner -cell_name dvt_chip $lib.part

# the writer maps every supply to the core voltage and set_voltage does not reach it, so IOVDD is given the
# iovdd voltage of the corner's pad Liberty here (3.0, 3.3 or 3.6 V)
set pads [view lib sg13g2_io sg13g2_io_[dict get $corner_views $corner io].lib]
set handle [open $pads]
set text [read $handle]
close $handle
if {![regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} $text -> iovdd]} {
  error "views: $pads maps no iovdd voltage"
}
set handle [open $lib.part]
set text [read $handle]
close $handle
if {[regsub -all {voltage_map\("IOVDD", [0-9.]+\);} $text [format {voltage_map("IOVDD", %.2f);} $iovdd] text] != 1} {
  error "views: $lib.part holds no single voltage_map of IOVDD"
}
set handle [open $lib.part w]
puts -nonewline $handle $text
close $handle
file rename -force $lib.part $lib
puts "views_lib: $corner written to $lib from [need VIEWS_SPEF] and [need VIEWS_SDC], IOVDD at $iovdd V as in $pads"
