source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_stage cts
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports

# LAYERS
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

run_hooks groute_start

# GLOBAL ROUTE
global_route -allow_congestion -verbose -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $reports/groute_first_congestion.rpt
estimate_parasitics -global_routing
report_timing_at groute_first [lindex $report_periods 0]

# REPAIR
# Repairs on the global routes are legalized and routed again incrementally. The router writes its
# report only where edges overflow, so an old one is removed first.
file delete -force $reports/groute_congestion.rpt
global_route -start_incremental
repair_limits
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
if {[pull_port_registers] > 0} {
  estimate_parasitics -global_routing
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
}
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose

run_hooks groute_end
write_stage groute

# REPORTS
report_stage groute
report_clock_tree groute
report_utilization
report_overflow groute
