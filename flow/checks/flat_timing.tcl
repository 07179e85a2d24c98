set platform_dir $::env(PLATFORM_DIR)
set view $::env(FLAT_VIEW)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set name ${view}_${mode}_$corner
file mkdir $reports

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master {fakeram7_256x256 fakeram_256x64 fakeram_256x128} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# NETLISTS
# The flat view links the slice netlist under each instance. The block view is the top's own sign-off,
# with the slices as their Liberty models.
if {$view eq "flat"} {
  read_verilog $::env(FLAT_SLICE_NETLIST)
} else {
  read_liberty $::env(FLAT_SLICE_LIB)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier xeng_top
set slices [lsort [lmap cell [get_cells u_slice*] {get_name $cell}]]

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same files.
read_spef $::env(FLAT_TOP_SPEF)
if {$view eq "flat"} {
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
}
report_parasitic_annotation

# CONSTRAINTS
# The port budgets are taken at the mean clock arrival of the tree, which needs the propagated clocks.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
# The top's constraints derate only its own memory. The slices' memories have typical views too and take
# the same doubled derate as in the slice's constraints.
set slice_memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $slice_memories
set_timing_derate -late 1.10 -cell_delay $slice_memories

# SLACK
set boundary [get_pins -of_objects [get_cells $slices]]
set figures {}
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  set tns [sta::total_negative_slack -$delay]
  set crossing [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack]
  set across [expr {[llength $crossing] > 0 ? [get_property [lindex $crossing 0] slack] : "none"}]
  dict set figures $check $worst
  puts [format "timing %s %s %s %s: worst slack %.1f ps, TNS %.1f ps, across slice pins %s" $view $mode $corner \
    $check $worst $tns [expr {$across eq "none" ? "no path" : [format "%.1f ps" $across]}]]

  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${name}_$check.rpt
  report_checks -path_delay $delay -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${name}_${check}_crossing.rpt
  report_checks -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/${name}_${check}_endpoints.rpt
}

# VERDICT
# Only the flat view is judged here, setup at SS and hold at both corners. A negative slack must stand in
# the pending list under its key (flat-hold-func-FF).
if {$view ne "flat"} {
  exit 0
}
set listed {}
set channel [open $::env(FLAT_PENDING)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
    lappend listed $key
  }
}
close $channel
set failed 0
foreach check [expr {$corner eq "SS" ? {setup hold} : {hold}}] {
  set key flat-$check-$mode-$corner
  set worst [dict get $figures $check]
  if {$worst >= 0.0} {
    puts [format "PASS %s: worst slack %.1f ps" $key $worst]
  } elseif {$key in $listed} {
    puts [format "LISTED %s: worst slack %.1f ps" $key $worst]
  } else {
    puts [format "FAIL %s: worst slack %.1f ps, no row %s in %s" $key $worst $key $::env(FLAT_PENDING)]
    set failed 1
  }
}
exit $failed
