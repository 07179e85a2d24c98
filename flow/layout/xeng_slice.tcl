# LIBRARIES
set memory_masters {fakeram_256x64 fakeram_256x128}
set block_lefs {}
proc block_libs {corner} {
  return {}
}

# FLOORPLAN
source [file dirname [info script]]/outline.tcl
set utilization 0.62
set planned_area 38600.0                ;# um2 of core, used without a netlist area
set core_margin 2.16
set pin_channel 14.0
set macro_halo 1.0
# Memories stacked in a column stand two M4 tracks apart. The lowest pin of a memory lies 0.048 um above
# its edge, where the wide-metal spacing of 0.072 um to the obstruction below would bar every wire to it.
set memory_stack_gap 0.096
set channel_density 0.4                 ;# share of the memory pin channels open to placement

# Memories are found by master and instance path.
set bank_memories {fakeram_256x64 *bank*}
set accumulator_memories {fakeram_256x64 *acc*}
set ring_memories {fakeram_256x128 *ring*}

# PINS
set stream_pins {smp_*}
set west_pins {vis_* pwr_* freeze ring_rd_* cfg_* status_* rst_n}
set scan_pins {scan_* test_mode}        ;# north end of the west edge, beside the central channel in every placement
set scan_pin_length 20.0
set clock_pin clk
set pin_layer_horizontal M4
set pin_layer_vertical M5

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30.0

# GRID
set strap_width_m5 0.12
set strap_pitch_m5 2.16                 ;# the rails between M5 straps carry most of the drop
set strap_width_m6 0.288
set strap_pitch_m6 5.4

# POWER
set supply_voltage 0.63                 ;# SS, the corner that the stages load
set block_power_mw {fakeram_256x64 3.0 fakeram_256x128 4.0}
set bump_pitch 0                        ;# fed over the M6 pins

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set route_adjustment 0.20
set layer_adjustments {M6 0.15}
set route_congestion_iterations 100
set route_iterations 64

# PLACEMENT
set place_density 0.60
set whitespace_patterns {u_tile.*}     ;# kept loose for the ECO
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
set skew_free_ports {clk rst_n scan_en test_mode}  ;# no budget against the tree
set clock_ndr half                      ;# double spacing on the upper half of the tree
# The snapshot gate takes its enable from pwr_ready, which has half the period outside. One gate for its
# 576 registers would be clocked near the root, about 180 ps before them, and eight copies still 130 ps.
set clock_gate_copies {u_store.u_power.u_snap_gate.u_icg 32}

# REPAIR
set test_ports {scan_en test_mode}
set slew_margin 10                      ;# percent of the slew and load limits
set setup_margin 15                     ;# kept for detailed routing and the ECO clock
set hold_margin 10                      ;# flat timing reads hold inside a block up to 6 ps worse
set routed_setup_margin 20
set routed_hold_margin 5

# FILL
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}  ;# each implant takes its own

# ECO
# The base revision's round mends misses only. The ECO revision's round at 709 ps repairs setup on
# sign-off's extraction to the routed stage's margin, which leaves room for the nets that it routes again.
set eco_setup_margin 0
set eco_hold_margin 0
set eco709_setup_margin 20
set eco709_hold_margin 0
# The 690 ps round starts from the 709 ps layout. Its paths are the tile's accumulators, whose delay is in
# the cells, so it sizes and swaps thresholds, at an area price that lets it reach its margin. The top's
# worst paths at 690 ps leave the slices through an RVT flop and two small buffers, about 190 ps after the
# clock against a budget of 345, so the round repairs the outputs against 65% of the period and the top's
# channel paths gain what it takes off.
set eco690_setup_margin 20
set eco690_hold_margin 6                  ;# the hold that the slice had before the round
set eco690_area_price 20
set eco690_output_share 0.65
set eco_max_move 10                     ;# um
# Stages whose timing views read the router's extraction. Later revisions read OpenROAD's.
set router_view_stages {final eco709}

# PICTURE
set picture_width 1600                 ;# cells of 0.27 um stay visible
