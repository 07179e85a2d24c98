source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/top_grid.tcl
read_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

build_top_grid $mesh_pitch

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt
}
report_notch_shapes

run_hooks grid
write_stage grid
