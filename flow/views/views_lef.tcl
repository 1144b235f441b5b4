# The chip's abstract: die outline, the bond pads as pins, every routing layer blocked over the die.
# scripts/views_lef.py then opens the pad pins in the top metal's blockage.
source [file join [file dirname [info script]] views_common.tcl]

read_db [need VIEWS_DB]
write_abstract_lef -bloat_occupied_layers $work/abstract.lef
set block [ord::get_db_block]
set die [$block getDieArea]
puts "views_lef: [$block getName] die [$die xMin] [$die yMin] [$die xMax] [$die yMax] dbu, [llength [$block getBTerms]] ports"
