set layout_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
file mkdir $build_dir/reports

source $layout_dir/$level.tcl
set report_periods {735 709}            ;# base and ECO clock

if {[info exists ::env(LAYOUT_THREADS)]} {
  set_thread_count $::env(LAYOUT_THREADS)
}

proc run_hooks {name} {
  if {![info exists ::env(TOOL_HOOKS)]} {
    return
  }
  foreach hook [lsort [glob -nocomplain $::env(TOOL_HOOKS)/pnr_${name}*.tcl]] {
    puts "hook: [file tail $hook]"
    uplevel #0 [list source $hook]
  }
}

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach view $block_lefs {
  read_lef $view
}

# Stages after the tree time hold at the fast corner beside the slow one (CORNERS="SS FF"). The memories'
# typical view serves both.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach library_corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scope [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib*]] 0]
    }
    read_liberty {*}$scope $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
  }
  foreach master $memory_masters {
    read_liberty {*}$scope $platform_dir/lib/NLDM/$master.lib
  }
  foreach view [block_libs $library_corner] {
    read_liberty {*}$scope $view
  }
}

# CELLS
# Repairs keep to the cells that synthesis may use, scan flops added.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*}

# STAGES
proc read_stage {name} {
  read_db $::build_dir/$name.odb
  read_constraints
}

proc read_constraints {} {
  if {$::env(SDC_FILE) eq "" || ![file exists $::env(SDC_FILE)]} {
    puts "note: no constraints at '$::env(SDC_FILE)', timing is not read"
    return 0
  }
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  return 1
}

# Port budgets count from the tree's mean arrival (at_mean_arrival in the constraints), which the timer
# reads with the parasitics loaded at the time. Read when a stage opens, before any parasitics, they hold
# the reference register of a tree without wires, while sign-off picks its own on the extracted layout.
# The final reports and the ECO rounds, which read extracted parasitics, read the constraints again after
# them. The stages before routing still take the reference from the tree without wires.
proc refresh_port_budgets {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built && $::env(SDC_FILE) ne "" && [file exists $::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
  }
}

# Slew, load and fanout repair over every net. The test controls are held by case analysis in both
# modes, so the timer gives their nets no slew, but sign-off still checks their limits. They are
# repaired with the case analysis lifted, and the constraints are read again after.
proc repair_limits {} {
  unset_case_analysis [get_ports $::test_ports]
  repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
  read_constraints
}

# PORT REGISTERS
# Sign-off holds the registers on port paths to their clock's mean arrival, and the tree's deep branches
# move by tens of picoseconds from placement estimates to global routes and extraction. A port register
# clocked over port_skew_target after the mean is moved up to the parent net of its leaf, one buffer
# earlier. Registers are on port paths if logic alone joins them to a port outside skew_free_ports.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $::skew_free_ports && [$bterm getNet] ne "NULL"} {
      lappend nets [list [$bterm getNet] [$bterm getIoType]]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net direction
    if {[dict exists $seen [$net getName],$direction]} {
      continue
    }
    dict set seen [$net getName],$direction 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set register [string match *DF* [$master getName]]
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        if {$register} {
          dict set found [$inst getName] $inst
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [list [$output getNet] INPUT]
            }
          }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {$register} {
          dict set found [$inst getName] $inst
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
              lappend nets [list [$input getNet] OUTPUT]
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc pull_port_registers {} {
  set moved 0
  set registers [port_registers]
  foreach clock [all_clocks] {
    set arrivals [dict get [::clock_arrival::sinks [get_name $clock]] $::corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    foreach inst $registers {
      set iterm [$inst findITerm CLK]
      set pin [sta::find_pin [$iterm getName]]
      set leaf [[$iterm getNet] getFirstOutput]
      if {![dict exists $arrivals $pin] || $leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
        continue
      }
      if {[dict get $arrivals $pin] - $mean > $::port_skew_target} {
        $iterm disconnect
        $iterm connect [[[$leaf getInst] findITerm A] getNet]
        incr moved
      }
    }
  }
  puts "tree: $moved port registers moved one level up the tree"
  return $moved
}

# Timing models, and the port timing that a model is compared with, are written from the constraints
# without set_driving_cell, because the driving cell of the clock port would be counted into every arc.
# The copy stands in for the constraints from then on.
proc drop_driving_cells {copy} {
  set original [open $::env(SDC_FILE)]
  set filtered [open $copy w]
  foreach line [split [read $original] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $filtered $line
    }
  }
  close $original
  close $filtered
  set ::env(SDC_FILE) $copy
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

source $layout_dir/checks.tcl
