# Master and place of every cell before the round, to count what it touches and how far cells move.
proc round_baseline {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $before
}

# Cells that the round added or gave another master.
proc round_changed {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Only the given cells are legalized, within the displacement. The other placed cells are locked meanwhile.
proc legalize_only {cells displacement} {
  set movable {}
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The nets of the given cells, and the further nets given, lose their wires, so that the incremental
# route wires them again.
proc clear_wires {cells {nets {}}} {
  set touched_nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
  foreach net $nets {
    dict set touched_nets [$net getName] $net
  }
  foreach net [dict values $touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Added, resized, moved and removed cells against the baseline. A round that moves a cell farther than
# the limit writes nothing.
proc count_round {before max_move} {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set moved 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name]} {
      continue
    }
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] new_x new_y
    set distance [um [expr {abs($new_x - $x) + abs($new_y - $y)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$distance > 0} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  set touched [expr {$added + $resized + $moved + $removed}]
  puts [format "eco: %d instances touched (%d added, %d resized, %d moved, %d removed), %.2f%% of %d, farthest move %.2f um" \
    $touched $added $resized $moved $removed [expr {100.0 * $touched / [dict size $before]}] [dict size $before] $farthest]
  if {$farthest > $max_move} {
    error [format "a cell moved %.2f um, over the limit of %s um" $farthest $max_move]
  }
}

# A revision's own constraints (EXTRA_SDC) come on top of the level's, each time those are read.
proc read_extra_constraints {} {
  foreach sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : {}}] {
    read_sdc $sdc
  }
}

# The end of a round: its layout and netlist are written and extracted, its extraction is read back with
# the constraints, and the reports are written from it.
proc finish_round {stage period} {
  write_stage $stage
  write_verilog -remove_cells [get_lib_cells $::filler_cells] $::build_dir/$stage.v
  extract_view_parasitics $stage
  extract_stage $stage
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/$stage.spef
  }
  refresh_port_budgets
  read_extra_constraints
  report_route_violations $::build_dir/reports/${stage}_drc.rpt
  report_timing_at ${stage}_after $period
  report_stage $stage
  report_clock_tree $stage
  report_ir_drop $stage
}
