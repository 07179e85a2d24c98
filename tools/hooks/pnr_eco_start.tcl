# Repairs may otherwise move cells off late paths and sagging rails, which an ECO round must not do beyond
# the legalizer's 10 um. Hold repair also pads ends that meet hold narrowly unless told to mend misses only.
set eco_setup_options {-skip_cell_moves}
set eco_hold_options {-skip_cell_moves -hold_missed_only}
# The repair weighs area against slack, and in the 709 ps rounds it stopped short of its margin with room to
# spare (RSZ-0062 after RSZ-9933). A round with an area price in the level's settings takes it.
if {[info exists ::${::eco_stage}_area_price]} {
  set_opt_config -area_per_period [set ::${::eco_stage}_area_price]
  puts "hook: area price [set ::${::eco_stage}_area_price] for $::eco_stage"
}
