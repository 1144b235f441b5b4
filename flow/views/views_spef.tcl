# Parasitics of the final DEF with its metal fill: a database made from the DEF (the routed DEF with the GDS's
# fill as FILLS), the cut layers' resistances set as sign-off sets them, the rules' one (nominal) model,
# extracted by the layout tool and written as SPEF. The layout tool's extractor counts the fill beside the
# wires; sign-off's own extraction leaves it out. scripts/views_spef.py scales the file to the maximum and
# minimum RC corners as sign-off does. With VIEWS_FILLED=1 a DEF without fill is an error.
source [file join [file dirname [info script]] views_common.tcl]

foreach lef [need VIEWS_LEF] {
  read_lef $lef
}
read_def [need VIEWS_DEF]
set fills [llength [[ord::get_db_block] getFills]]
if {[info exists ::env(VIEWS_FILLED)] && $::env(VIEWS_FILLED) && !$fills} {
  puts "views: FAIL [need VIEWS_DEF] holds no fill, and the views' parasitics are to carry it"
  exit 1
}

# ohms a cut: the technology LEF states Cont's; the rest are the values sign-off's extraction sets
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cuts {
  set found [[ord::get_db_tech] findLayer $layer]
  if {$found eq "NULL"} {
    error "views: the technology has no layer $layer"
  }
  puts "views: $layer [$found getResistance] -> $ohms ohm"
  $found setResistance $ohms
}

# the kit's reference rules hold a nominal model only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [need VIEWS_RULES]
write_spef $work/nominal.spef
set block [ord::get_db_block]
puts "views_spef: [llength [$block getNets]] nets, [llength [$block getFills]] fill shapes in [need VIEWS_DEF]"
