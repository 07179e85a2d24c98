source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/round.tcl
set ::clock_tree_built 1
# A round starts from the routed database ECO_FROM (default: final), and a later round from the one before.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "final"}]

read_stage $eco_from
read_extra_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
set block [ord::get_db_block]

# PARASITICS
# With ECO_PARASITICS the round reads sign-off's extraction of the layout that it starts from, one file a
# corner.
foreach corner $corners {
  if {[info exists ::env(ECO_PARASITICS)]} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
  } else {
    read_spef -corner $corner $build_dir/$eco_from.spef
  }
}
refresh_port_budgets
read_extra_constraints

# ROUND
# The base revision's round writes eco.odb at 735 ps from the routed database, the ECO revision's rounds
# at 709 ps end in eco709.odb and the speed grade's at 690 ps in eco690.odb. Each round takes the margins
# of the stage that it writes.
set eco_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : [lindex $report_periods 0]}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
if {[info exists ${eco_stage}_setup_margin]} {
  set eco_setup_margin [set ${eco_stage}_setup_margin]
  set eco_hold_margin [set ${eco_stage}_hold_margin]
}
report_timing_at ${eco_stage}_before $eco_period
report_hold ${eco_stage}_before

# BASELINE
remove_fillers
set before [round_baseline]

# PORT BUDGETS OF THE ROUND
# A round with an output share in the settings repairs the paths to the level's outputs against that share
# of the period in place of the constraints' own, so that the level above gains the difference on the
# paths that leave here. Sign-off and the reports after the round keep the constraints' share.
if {[info exists ${eco_stage}_output_share]} {
  set_output_delay {*}[at_mean_arrival clk] -max [expr {[set ${eco_stage}_output_share] * $eco_period}] [all_outputs]
  puts [format "eco: outputs repaired against %.0f%% of the period" [expr {100.0 * [set ${eco_stage}_output_share]}]]
}

# REPAIR
# Sizing, threshold swaps and buffers only, so that the netlist stays equal to the frozen one. Hold is
# mended where it fails and not padded to the margin of the layout stages, which would spend the round's
# share of instances. The hooks add the options that keep the other cells where they stand.
set eco_setup_options {}
set eco_hold_options {}
run_hooks eco_start
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -setup_margin $eco_setup_margin \
  {*}$eco_setup_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options

# Only cells that the repair changed or added are legalized, within the move limit, and their nets are
# routed again.
set changed [round_changed $before]
legalize_only $changed $eco_max_move
clear_wires $changed
global_route -end_incremental -congestion_report_file $reports/${eco_stage}_congestion.rpt
detailed_route -output_drc $reports/${eco_stage}_drc.rpt -verbose 1
filler_placement $filler_cells
check_placement -verbose

# COUNT
count_round $before $eco_max_move

run_hooks eco_end

# WRITE, EXTRACT AND REPORT
finish_round $eco_stage $eco_period
