# LIBRARIES
set memory_masters {fakeram7_256x256}
set slice_views [file normalize [file dirname [info script]]/../../build/xeng_slice/views]
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}
set block_lefs [list $slice_views/xeng_slice.lef]
proc block_libs {corner} {
  return [list $::slice_views/xeng_slice_$corner.lib]
}

# FLOORPLAN
source [file dirname [info script]]/outline.tcl
set core_margin $top_margin
set macro_halo 1.0
set memory_gap 14.0                     ;# rows kept west of the dedispersion memories
# Memories stacked in a column stand two M4 tracks apart. The lowest pin of a memory lies 0.048 um above
# its edge, where the wide-metal spacing of 0.072 um to the obstruction below would bar every wire to it.
set memory_stack_gap 0.096
set channel_density 0.3                 ;# share of the channels between slices open to global placement

# Slices by column and row, with the orientation that turns their pins to the channels.
set slice_places {
  u_slice0 1 1 R180
  u_slice1 2 1 MX
  u_slice2 2 0 R0
  u_slice3 3 0 R0
}
set dedispersion_memories {fakeram7_256x256 *}

# PINS
set stream_pin_pitch 0.192
set notch_west_streams {1 0}            ;# from south to north along the notch's west edge
set notch_south_streams {2 3}           ;# from west to east along the notch's south edge
set south_pins {vis_*}
set west_pins {reg_* trig_out clk rst_n reg_clk reg_rst_n}
set upper_west_pins {scan_en test_mode}  ;# with the chains of the north row and of the top
set upper_west_length 40.0
set chains_per_slice 4
set top_chains_first 16
set pin_layer_horizontal M4
set pin_layer_vertical M5

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30.0

# GRID
set strap_width_m5 0.12
set strap_pitch_m5 2.7                  ;# the rails between M5 straps carry most of the drop
set strap_width_m6 0.288
set strap_pitch_m6 5.4
set strap_width_m7 0.544
set strap_pitch_m7 10.8
set mesh_pitch 10.0                     ;# one strap of each rail in 10 um, on M8 and on M9, before the mend
set mesh_width 1.6                      ;# below 1.805 um, which would need two cuts a via
set slice_grid_halo 0.5

# POWER
# The slice's own run writes its power beside its views: its cells and memory models at SS with the default
# activity, and the memories' assumed power on top (180.0 mW at 735 ps, 184.0 at 709 and 187.0 at 690, more
# than the 132.9 to 138.0 mW that sign-off reads at TT on the workload). Without it the drop analysis would
# take the slices at no load, so a missing file stops the stage.
set supply_voltage 0.63                 ;# SS, the corner that the stages load
if {![file exists $slice_views/xeng_slice_power.tcl]} {
  error "no slice power in $slice_views (xeng_slice_power.tcl, written with the slice's SS view)"
}
source $slice_views/xeng_slice_power.tcl
set block_power_mw [dict create fakeram7_256x256 6.0 xeng_slice $slice_power_mw]
set bump_pitch 50.0
set bump_layer M9
set bump_size 16.0

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
set layer_adjustments {M4 0.10 M5 0.10 M6 0.05 M7 0.15}
set route_congestion_iterations 100
set route_iterations 64

# PLACEMENT
set place_density 0.50
set whitespace_patterns {}
set whitespace_padding 1

# CLOCK TREE
# Sign-off holds clock pins to 60 ps of slew at TT. The tree aims at 60 ps at SS, which leaves room.
set memory_clock_pin clk
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_memory_buffer BUFx8_ASAP7_75t_R
set clock_max_skew 30
set clock_max_slew 60
set port_skew_target 20                 ;# ps after the mean, against 36.75 at sign-off
set skew_free_ports {clk reg_clk rst_n reg_rst_n scan_en test_mode}  ;# no budget against the tree
# The trunks cross the die in wires of 200 um and more. With the double spacing of a non-default rule they
# extract with a third less load than the placement estimates, which skews the tree after routing.
set clock_ndr none
set clock_gate_copies {}

# REPAIR
set test_ports {scan_en test_mode}
set slew_margin 10                      ;# percent of the slew and load limits
set setup_margin 15                     ;# the top loses up to 10 ps from global routes to extraction
set hold_margin 10                      ;# flat timing reads hold inside a block up to 6 ps worse
set routed_setup_margin 40              ;# sign-off reads the long channel paths up to 30 ps worse
set routed_hold_margin 5

# FILL
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}  ;# each implant takes its own

# ECO
# The base revision's round mends misses only. The ECO revision takes two rounds at 709 ps. The first
# (eco709_1) repairs setup on sign-off's extraction of the base layout to the routed stage's margin, which
# leaves room for the nets that it routes again; sign-off read those nets up to 15 ps slower than the
# round did. The second repairs on sign-off's extraction of the first round's layout, where every net is
# read as sign-off reads it, to a smaller margin, so that it routes few nets again.
set eco_setup_margin 0
set eco_hold_margin 0
set eco709_1_setup_margin 40
set eco709_1_hold_margin 0
set eco709_setup_margin 15
set eco709_hold_margin 0
# The 690 ps rounds start from the 709 ps layout and read the slice's 690 ps views. Their paths run over the
# channel nets from the slices to the links, where the 709 ps rounds stopped short because the repair
# priced area over slack. They take a higher area price, so that they can buffer these nets.
set eco690_1_setup_margin 20
set eco690_1_hold_margin 0
set eco690_1_area_price 20
set eco690_setup_margin 15
set eco690_hold_margin 0
set eco690_area_price 20
# The forced freeze revision takes two rounds. The first (freeze709_1) patches the 709 ps layout and
# repairs only what the patch leaves short, to a small margin, so that it touches few cells beyond its
# own. The second repairs what the first round's extracted layout still misses, as the timing rounds do.
# Its cone compares the ring reports of all four slices, whose links lie on both sides of u_slice2, so
# the first round moves a new cell that falls on a macro to the side that faces its cone's registers.
set freeze709_1_outside_macros 1
set freeze709_1_setup_margin 5
set freeze709_1_hold_margin 0
set freeze709_setup_margin 5
set freeze709_hold_margin 0
# The engine mend patches each revision's routed top at the revision's clock, and repairs only what the
# patch leaves short. The patch round also builds the M8 and M9 mesh again at 8 um, which holds the drop
# under the slices' power with the memories' assumed power to 1.0% on VDD and 1.4% on VSS (10 um reads
# 2.3% on VSS). M8 and M9 carry no signal at the top, so no wire moves for it. The patch's compares load
# the engine's dump register, and at 709 and 690 ps that leaves the dump compares short, so a second
# round (mend709, mend690) repairs the first's extracted layout, as the timing rounds do.
set mend735_mesh_pitch 8.0
set mend709_1_mesh_pitch 8.0
set mend690_1_mesh_pitch 8.0
set mend735_setup_margin 5
set mend735_hold_margin 0
set mend709_1_setup_margin 5
set mend709_1_hold_margin 0
set mend709_setup_margin 15
set mend709_hold_margin 0
set mend690_1_setup_margin 5
set mend690_1_hold_margin 0
set mend690_setup_margin 15
set mend690_hold_margin 0
set mend690_area_price 20
set patch_tap_distance 15               ;# um from a released driver to a new load
set patch_tap_cell BUFx4_ASAP7_75t_R
set eco_max_move 10                     ;# um
# No view of the top reads the router's extraction.
set router_view_stages {}

# PICTURE
set picture_width 3000                 ;# cells of 0.27 um stay visible
