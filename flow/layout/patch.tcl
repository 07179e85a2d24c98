source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/round.tcl
source [file dirname [info script]]/memory_vias.tcl
if {$level eq "xeng_top"} {
  source [file dirname [info script]]/top_grid.tcl
}
set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
set eco_period $::env(CLK_PERIOD)

read_stage $eco_from
read_extra_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
set block [ord::get_db_block]

foreach corner $corners {
  read_spef -corner $corner $build_dir/$eco_from.spef
}
refresh_port_budgets
read_extra_constraints
report_timing_at ${eco_stage}_before $eco_period
report_hold ${eco_stage}_before

# BASELINE
remove_fillers
set before [round_baseline]

# GRID
# A round with a mesh pitch of its own builds the top's grid again with it, before the patch, and takes
# off the supply vias beside memory pins again, as the finishing stage does. The router then sees the new
# straps.
if {[info exists ${eco_stage}_mesh_pitch]} {
  pdngen -ripup
  build_top_grid [set ${eco_stage}_mesh_pitch]
  remove_memory_pin_vias $memory_masters 0.08
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/${eco_stage}_grid_$net.rpt
  }
}

# Cells whose outputs drive nothing before the patch are not the patch's to remove.
proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match {*DFF*} [$master getName]]
      || [string match {SDF*} [$master getName]] || [string match {ICG*} [$master getName]]
      || [string match {TAPCELL*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set dead_before {}
foreach inst [$block getInsts] {
  if {[is_dead $inst]} {
    dict set dead_before [$inst getName] 1
  }
}

# PATCH
# Instances by their RTL name, or with the brackets escaped as the layout holds them.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# The incremental global route follows every change from here on.
global_route -start_incremental

# The patch names each copied cell, its output net and the source of each input: a copied net, a
# register's output, a port, a box pin or a constant. Added flops come first, so that cones can read them.
proc patch_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $args 0]]
        dict set ::new_nets [$net getName] 1
      }
      return $net
    }
    register {
      set inst [find_inst [lindex $args 0]]
      if {$inst eq "NULL"} {
        error "patch: no register [lindex $args 0]"
      }
      return [[$inst findITerm QN] getNet]
    }
    port {
      return [[$block findBTerm [lindex $args 0]] getNet]
    }
    pin {
      set iterm [[find_inst [lindex $args 0]] findITerm [lindex $args 1]]
      return [$iterm getNet]
    }
    tie {
      set master [expr {[lindex $args 0] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set pin [expr {[lindex $args 0] ? "H" : "L"}]
      while {[$block findInst patch_tie[incr ::tie_count]] ne "NULL"} {}
      set name patch_tie$::tie_count
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      dict set ::new_nets [$net getName] 1
      [$inst findITerm $pin] connect $net
      lappend ::added_cells $inst
      return $net
    }
  }
  error "patch: unknown source $kind"
}

set tie_count 0
set new_nets {}
set added_cells {}
set added_flops {}
set rewired {}
set patch [open $::env(PATCH_FILE)]
while {[gets $patch line] >= 0} {
  set fields [split $line \t]
  set rest [lrange $fields 1 end]
  switch [lindex $fields 0] {
    flop {
      # A flop keeps its RTL name, with the brackets escaped as the released flops' are, so that the
      # layout's netlist and its DEF name it alike.
      lassign $rest name master clock_kind clock_source siblings
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
      set output_net patch_q[regsub -all {[^A-Za-z0-9_]} $name _]
      [$inst findITerm QN] connect [odb::dbNet_create $block $output_net]
      dict set new_nets $output_net 1
      lappend added_cells $inst
      lappend added_flops [list $inst [split $siblings ,]]
    }
    cell {
      lassign $rest name master
      lappend added_cells [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    }
    output {
      lassign $rest name pin net
      [[$block findInst $name] findITerm $pin] connect [patch_net net $net]
    }
    input {
      lassign $rest name pin
      [[$block findInst $name] findITerm $pin] connect [patch_net {*}[lrange $rest 2 end]]
    }
    drive {
      lassign $rest name pin
      set iterm [[find_inst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect [patch_net {*}[lrange $rest 2 end]]
      lappend rewired $name
    }
    default {
      error "patch: unknown line $line"
    }
  }
}
close $patch
puts "eco: patch adds [llength $added_cells] cells ([llength $added_flops] flops) and drives [llength $rewired] pins anew"

# DEAD GATES
# Gates that the patch left without a load go, until none is left.
set removed_names {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![dict exists $dead_before [$inst getName]] && [is_dead $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "eco: [llength $removed_names] dead gates removed"

# PLACES OF THE NEW CELLS
# Each new cell starts at the mean place of the placed cells on its nets. Then, over some passes, every
# new cell moves to the mean place of all cells on its nets, new ones included, so that a cone gathers
# between its sources and its register instead of scattering.
proc net_cells {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend cells [$other getInst]
      }
    }
  }
  return $cells
}

proc mean_place {inst placed_only} {
  set xs {}
  set ys {}
  foreach other [net_cells $inst] {
    if {[$other getPlacementStatus] in {PLACED LOCKED FIRM FIXED}
        && (!$placed_only || ![dict exists $::new_places [$other getName]])} {
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# SIDES OF THE MACROS
# A round may ask (${eco_stage}_outside_macros) that a new cell whose place falls on a hard macro move
# beside the macro's edge that faces the released cells its cone ends at. A cone whose sources lie on both
# sides of a block then gathers on its registers' side, and a far source crosses the block once, on the
# buffer beside its driver. Without it, the legalizer puts each such cell on whichever side has the
# nearer free site, and a cone's chain crosses the block at every step.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core_box [$block getCoreArea]
set core_limits [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
set outside_margin [expr {[$block getDbUnitsPerMicron]}]
# The macro whose outline, widened by a micron, holds the place.
proc macro_at {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $::outside_margin && $x < $x1 + $::outside_margin
        && $y > $y0 - $::outside_margin && $y < $y1 + $::outside_margin} {
      return $box
    }
  }
  return {}
}
# Distance between two places as a wire must run: around a macro that lies between them, when each
# faces one of its opposite sides.
proc wire_distance {px py qx qy} {
  set distance [expr {abs($px - $qx) + abs($py - $qy)}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {(($px <= $x0 && $qx >= $x1) || ($qx <= $x0 && $px >= $x1))
        && $py > $y0 && $py < $y1 && $qy > $y0 && $qy < $y1} {
      set distance [expr {max($distance, abs($px - $qx) + min(2 * $y1 - $py - $qy, $py + $qy - 2 * $y0))}]
    } elseif {(($py <= $y0 && $qy >= $y1) || ($qy <= $y0 && $py >= $y1))
        && $px > $x0 && $px < $x1 && $qx > $x0 && $qx < $x1} {
      set distance [expr {max($distance, abs($py - $qy) + min(2 * $x1 - $px - $qx, $px + $qx - 2 * $x0))}]
    }
  }
  return $distance
}

# A place on a macro moves to the point beside one of its edges, inside the core and off every macro, that
# is nearest by wire_distance to the cell's cone ends, or to its placed neighbours where it has none.
proc outside_macros {inst place} {
  if {!$::place_outside_macros || $place eq {}} {
    return $place
  }
  lassign $place x y
  set box [macro_at $x $y]
  if {$box eq {}} {
    return $place
  }
  lassign $::core_limits cx0 cy0 cx1 cy1
  set m $::outside_margin
  lassign $box x0 y0 x1 y1
  set neighbours [dict get $::cone_ends [$inst getName]]
  if {[llength $neighbours] == 0} {
    foreach other [net_cells $inst] {
      if {[$other getPlacementStatus] in {PLACED LOCKED FIRM FIXED} && ![[$other getMaster] isBlock]} {
        lappend neighbours [$other getLocation]
      }
    }
  }
  set best $place
  set best_cost 1e30
  foreach candidate [list [list [expr {$x0 - $m}] $y] [list [expr {$x1 + $m}] $y] \
      [list $x [expr {$y0 - $m}]] [list $x [expr {$y1 + $m}]]] {
    lassign $candidate px py
    if {$px < $cx0 || $px > $cx1 || $py < $cy0 || $py > $cy1 || [macro_at $px $py] ne {}} {
      continue
    }
    set cost 0
    foreach neighbour $neighbours {
      set cost [expr {$cost + [wire_distance $px $py {*}$neighbour]}]
    }
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}
# The places of the released cells that a new cell's cone ends at: the loads of its output nets that are
# not new, and those of the new cells that it drives.
proc cone_end_places {inst} {
  set name [$inst getName]
  if {[dict exists $::cone_ends $name]} {
    return [dict get $::cone_ends $name]
  }
  dict set ::cone_ends $name {}
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set load [$other getInst]
      if {$load eq $inst || [$other isOutputSignal]} {
        continue
      }
      if {[dict exists $::new_places [$load getName]]} {
        foreach place [cone_end_places $load] {
          dict set places $place 1
        }
      } elseif {[$load getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
        dict set places [$load getLocation] 1
      }
    }
  }
  dict set ::cone_ends $name [dict keys $places]
  return [dict keys $places]
}
set place_outside_macros [expr {[info exists ${eco_stage}_outside_macros] && [set ${eco_stage}_outside_macros]}]

set new_places {}
foreach inst $added_cells {
  dict set new_places [$inst getName] 1
}
set cone_ends {}
if {$place_outside_macros} {
  foreach inst $added_cells {
    cone_end_places $inst
  }
}
set unplaced $added_cells
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set place [outside_macros $inst [mean_place $inst [expr {$pass == 0}]]]
    if {$place eq {}} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "patch: [llength $unplaced] new cells have no placed neighbour"
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $added_cells {
    $inst setLocation {*}[outside_macros $inst [mean_place $inst 0]]
  }
}

# CLOCK AND SCAN OF THE NEW FLOPS
# A new flop takes the clock net of its nearest sibling, a leaf of the tree, and goes into the sibling's
# scan chain just ahead of it, so that chains stay on one clock.
foreach entry $added_flops {
  lassign $entry flop siblings
  lassign [$flop getLocation] x y
  set nearest {}
  set best 1e30
  foreach name $siblings {
    set sibling [find_inst $name]
    if {$sibling eq "NULL"} {
      error "patch: no sibling $name"
    }
    lassign [$sibling getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $sibling
    }
  }
  if {$nearest eq {}} {
    error "patch: [$flop getName] has no sibling"
  }
  [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  set scan_input [$nearest findITerm SI]
  set chain_net [$scan_input getNet]
  [$flop findITerm SI] connect $chain_net
  $scan_input disconnect
  $scan_input connect [[$flop findITerm QN] getNet]
  puts "eco: [$flop getName] on the clock and chain of [$nearest getName]"
}

# LEGALIZATION
# Only the new cells move onto free sites.
legalize_only $added_cells {60 30}

# TAPS
# A net of the released layout whose new loads lie far from its driver would carry them on its extracted
# wire, which the repair cannot see. Such loads hang on a buffer beside the driver instead.
set tap_count 0
set tap_cells {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $new_nets [$net getName]]} {
    continue
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[dict exists $new_places [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq {} || [llength $loads] == 0} {
    continue
  }
  lassign [$driver getLocation] dx dy
  set far 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    if {[um [expr {abs($lx - $dx) + abs($ly - $dy)}]] > $patch_tap_distance} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  # An earlier patch round of the layout may hold taps already, so the count goes on past their names.
  while {[$block findInst patch_tap[incr tap_count]] ne "NULL"} {}
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $patch_tap_cell] patch_tap$tap_count]
  set tap_net [odb::dbNet_create $block patch_tap${tap_count}_net]
  dict set new_nets [$tap_net getName] 1
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  $tap setLocation $dx $dy
  $tap setPlacementStatus PLACED
  lappend tap_cells $tap
  dict set new_places [$tap getName] 1
}
lappend added_cells {*}$tap_cells
puts "eco: [llength $tap_cells] nets hand their far new loads to a buffer beside the driver"
legalize_only $tap_cells {60 30}

# The placement drops the extracted parasitics, so every net is estimated from it, and the nets that the
# round starts with read their extraction again.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/$eco_from.spef
}

# REPAIR
# The new nets get their slew and load limits met, and setup and hold are repaired with sizing,
# threshold swaps and buffers only. The slew repair estimates every net from the placement, so it would
# buffer long channel nets that met their limits at sign-off: the released nets are held meanwhile. The
# hooks keep the setup repair to the cells of failing paths.
set patch_setup_options {}
set patch_hold_options {}
run_hooks patch_start
set held {}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin 0 -cap_margin 0
foreach net $held {
  $net setDoNotTouch 0
}
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -setup_margin [set ${eco_stage}_setup_margin] {*}$patch_setup_options
repair_timing -hold -hold_margin [set ${eco_stage}_hold_margin] {*}$patch_hold_options

set changed [round_changed $before]
legalize_only $changed $eco_max_move

# ROUTING
# Nets of new, changed and rewired cells lose their wires and are routed again, with the scan nets that
# the new flops joined.
set chain_nets {}
foreach entry $added_flops {
  foreach name [lindex $entry 1] {
    lappend chain_nets [[[find_inst $name] findITerm SI] getNet]
  }
}
clear_wires [concat $changed [lmap name $rewired {find_inst $name}]] $chain_nets
global_route -end_incremental -congestion_report_file $reports/${eco_stage}_congestion.rpt
detailed_route -output_drc $reports/${eco_stage}_drc.rpt -verbose 1

# The router leaves some violations beside the new cells after its first call, and a further call goes
# on from its wires.
for {set call 1} {$call < 4 && [count_markers $reports/${eco_stage}_drc.rpt] > 0} {incr call} {
  detailed_route -output_drc $reports/${eco_stage}_drc.rpt -verbose 1
}

# Rerouted nets can break antenna rules again, so repair and route once more where they do.
set antennas [check_antennas -report_file $reports/${eco_stage}_antennas.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $reports/${eco_stage}_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/${eco_stage}_antennas.rpt]
}
puts "routing: $antennas antenna violations"
filler_placement $filler_cells
global_connect
check_placement -verbose

# COUNT
count_round $before $eco_max_move

# WRITE, EXTRACT AND REPORT
finish_round $eco_stage $eco_period
