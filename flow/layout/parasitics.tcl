# EXTRACTION
# The router's extraction cuts wires into pieces of about 50 ohms and puts half of each piece's coupling at
# either end. OpenROAD's extractor, which sign-off runs, keeps a wire between two vias as one resistor with
# all of its coupling at the far end, and reads the long channel nets of the top up to 44 ps slower. Stages
# that end with parasitics therefore have OpenROAD extract the DEF that they wrote, with the cut
# resistances of their own timer, in a session of its own (EXTRACTOR).
proc extract_stage {stage} {
  set cut_resistances {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend cut_resistances [$layer getName] [$layer getResistance]
    }
  }
  set ::env(CUT_RESISTANCES) $cut_resistances
  set ::env(EXTRACT_STAGE) $stage
  exec {*}$::env(EXTRACTOR) -threads [thread_count] $::layout_dir/extract.tcl >& $::build_dir/${stage}_extract.log
  puts "parasitics: $::build_dir/$stage.spef extracted from $::build_dir/$stage.def"
}

# The slice's timing views of the base and 709 ps revisions keep the router's own extraction, on which the
# top's layout is built. Written from OpenROAD's extraction, they moved arcs by up to 8.6 ps, and the top
# placed on them missed 735 ps by 127 ps at placement and overflowed at global route. Only the stages in
# router_view_stages write it.
proc extract_view_parasitics {stage} {
  if {$stage ni $::router_view_stages} {
    return
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/${stage}_views.spef
}
