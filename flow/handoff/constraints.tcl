source [file dirname [file normalize [info script]]]/../layout/setup.tcl
set stage $::env(STAGE)

# ROUTED LAYOUT
# The port budgets count from the mean clock arrival of the routed tree on sign-off's extraction, so the
# constraints are read again once the parasitics are in. The timer then writes them out with every
# budget, reference pin and period resolved, for a reader without the project's scripts.
set ::clock_tree_built 1
read_stage $stage
read_spef $::env(HANDOFF_SPEF)
refresh_port_budgets
foreach sdc [expr {[info exists ::env(HANDOFF_EXTRA_SDC)] ? $::env(HANDOFF_EXTRA_SDC) : {}}] {
  read_sdc $sdc
}

# CONSTRAINTS
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC)
puts "constraints: $::env(HANDOFF_SDC) from $::env(SDC_FILE) on $stage"
