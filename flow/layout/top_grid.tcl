# The top's supply grid, with the M8 and M9 mesh at the given pitch. The grid stage builds it, and a round
# that changes the mesh builds it again on the routed layout.
proc build_top_grid {mesh_pitch} {
  set_voltage_domain -name CORE -power VDD -ground VSS
  # CORE GRID
  # The M8 and M9 mesh is much finer than the bumps, 50 um apart on each rail, because a single strap under
  # each bump drops too much. Its M9 straps are the supply pins. M7 runs over the slices to meet their M6 pins.
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $::strap_width_m5 -spacing 0.096 -pitch $::strap_pitch_m5 -offset 1.0
  add_pdn_stripe -grid core -layer M6 -width $::strap_width_m6 -spacing 0.128 -pitch $::strap_pitch_m6 -offset 1.0
  add_pdn_stripe -grid core -layer M7 -width $::strap_width_m7 -spacing 0.128 -pitch $::strap_pitch_m7 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width $::mesh_width -spacing [expr {$mesh_pitch / 2 - $::mesh_width}] \
    -pitch $mesh_pitch -offset 1.0
  add_pdn_stripe -grid core -layer M9 -width $::mesh_width -spacing [expr {$mesh_pitch / 2 - $::mesh_width}] \
    -pitch $mesh_pitch -offset 1.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # pdngen's default V6 and V8 arrays break the deck's cut spacing, so both take the pitch of the via rules.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # SLICE GRID
  # The halo ends the channel straps short of the slice edges, where the slices' M5 pins would otherwise
  # lie within the wide-metal spacing of an M5 strap.
  define_pdn_grid -name slices -voltage_domains CORE -macro -cells xeng_slice -halo $::slice_grid_halo
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

  # MEMORY GRID
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $::memory_masters
  add_pdn_connect -grid memories -layers {M4 M5}

  pdngen
}
