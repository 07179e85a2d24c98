source [file dirname [info script]]/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
file mkdir $views_dir

# CONSTRAINTS
drop_driving_cells $views_dir/views.sdc

# Views of a layout with its tree take the clock latency of the tree, and those of the routed layout its
# extracted wires: the router's for the stages in router_view_stages, else OpenROAD's, as sign-off's.
if {$stage ni {floorplan grid place}} {
  set ::clock_tree_built 1
}
read_stage $stage
if {$stage in {floorplan grid place}} {
  estimate_parasitics -placement
} elseif {[info exists ::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
} elseif {$stage in $router_view_stages} {
  read_spef $build_dir/${stage}_views.spef
} else {
  read_spef $build_dir/$stage.spef
}
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  report_power > $views_dir/${level}_power.rpt
  set channel [open $views_dir/${level}_power.rpt]
  regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $channel] -> total
  close $channel
  set channel [open $views_dir/${level}_power.tcl w]
  # The memories' assumed power comes on top of their models' own, as in the level's drop analysis.
  set memory_mw 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::block_power_mw $master]} {
      set memory_mw [expr {$memory_mw + [dict get $::block_power_mw $master]}]
    }
  }
  puts $channel [format "set slice_power_mw %.1f" [expr {1e3 * $total + $memory_mw}]]
  close $channel
}
