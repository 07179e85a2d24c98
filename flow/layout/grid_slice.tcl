source [file dirname [info script]]/setup.tcl
read_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the supply pins that the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -spacing 0.096 -pitch $strap_pitch_m5 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -spacing 0.128 -pitch $strap_pitch_m6 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORY GRID
# The memories' supply pins are M4 bars across the array, reached by the M5 straps over them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt
}

run_hooks grid
write_stage grid
