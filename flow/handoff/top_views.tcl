source [file dirname [file normalize [info script]]]/../layout/setup.tcl
set stage $::env(STAGE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# CONSTRAINTS
drop_driving_cells $views_dir/views_$corner.sdc

# ROUTED LAYOUT
# Sign-off's extraction of this corner, the one handed off beside the views.
set ::clock_tree_built 1
read_stage $stage
read_spef $::env(VIEWS_SPEF)
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib

# ABSTRACT
# The outline and the notch are drawn into it afterwards, from this abstract.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/${level}_abstract.lef
}
puts "views: model[expr {$corner eq "SS" ? " and abstract" : ""}] of $stage at $corner in $views_dir"
