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
write_timing_model -library_name dvt_chip_$corner -cell_name dvt_chip $lib
puts "views_lib: $corner written to $lib from [need VIEWS_SPEF] and [need VIEWS_SDC]"
