source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/memory_vias.tcl
source [file dirname [info script]]/parasitics.tcl
set ::clock_tree_built 1
read_stage route
set reports $build_dir/reports
set block [ord::get_db_block]

# FILL
# Plain fillers only, because decaps placed after routing can break the spacing to wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# SUPPLY VIAS BESIDE MEMORY PINS
# No supply via may stand within twice M4's end-to-end spacing of a memory's signal pins. They are taken
# out of the routed database, which removes shapes only, so that the stages before stay as they are.
remove_memory_pin_vias $memory_masters 0.08
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/final_grid_$net.rpt
}

# CHECKS
# Every signal net with a driver and a load must have wires.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "routing: [llength $unrouted] nets without wires"
if {[llength $unrouted] > 0} {
  puts "routing: unrouted [lrange $unrouted 0 19]"
}
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
puts "routing: $antennas antenna violations"

run_hooks finish

# FINAL
# The extraction reads the DEF. The netlist leaves the fillers out.
write_stage final
write_verilog -remove_cells [get_lib_cells $filler_cells] $build_dir/final.v

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same file.
extract_view_parasitics final
extract_stage final
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
refresh_port_budgets

# REPORTS
report_stage final
report_clock_tree final
report_utilization
check_taps
report_ir_drop final
