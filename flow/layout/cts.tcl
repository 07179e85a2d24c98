source [file dirname [info script]]/setup.tcl
read_stage place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# MEMORY CLOCKS
# The memories leave the clock net while the tree is built and join the register tree after it. Left on
# the net, they would get a macro branch of their own that is clocked far ahead of the flops.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $memory_masters} {
    set iterm [$inst findITerm $memory_clock_pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend memory_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "tree: [expr {[llength $memory_clocks] / 2}] memory clock pins held off the tree"

# PORT BUFFERS
# Every switching port meets a buffer before its logic. The test controls and clocks are left out.
buffer_ports
detailed_placement

# GATE COPIES
# A gate named in the settings is split into copies that each clock a compact group of its registers, so
# that the tree clocks every copy near the leaves and not near the root. The copies share the enables.
proc sink_groups {sinks count} {
  if {$count <= 1 || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 $half-1] [expr {$count / 2}]] \
    [sink_groups [lrange $sorted $half end] [expr {$count - $count / 2}]]]
}

foreach {gate_name copies} $clock_gate_copies {
  set gate [$block findInst $gate_name]
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set index 0
  foreach group [sink_groups $sinks $copies] {
    if {[incr index] == 1} {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] ${gate_name}_copy$index]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_copy$index]
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
  puts "tree: $gate_name split into $index copies for [llength $sinks] registers"
}
if {[llength $clock_gate_copies] > 0} {
  global_connect
  detailed_placement
}

# CLOCK TREE
# The hooks add the tree builder's own options for skew and slew.
set clock_tree_options {}
run_hooks cts_start
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr $clock_ndr {*}$clock_tree_options

# SMALL CLOCKS
# The builder may leave a clock of a few registers without a tree. A port that drives register clock
# pins straight gets a buffer, so that every register is clocked through a tree.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] -buffer_name clkbuf_port -net_name [$bterm getName]_tree
    puts "tree: [$bterm getName] drove $registers registers without a tree, now through a buffer"
  }
}

# MEMORY CLOCKS
# Each memory hangs on the parent of the register leaf nearest its clock pin, through a buffer of its own
# beside the pin. Its 25 fF would slow a shared leaf, and the own buffer keeps the leaf's depth.
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match *DF* $master]} {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks > 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

set leaves_of {}
set memory_buffers {}
foreach {iterm net} $memory_clocks {
  if {![dict exists $leaves_of [$net getName]]} {
    dict set leaves_of [$net getName] [tree_leaves $net]
  }
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set parent $net
  set best ""
  foreach leaf [dict get $leaves_of [$net getName]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set parent [[$leaf findITerm A] getNet]
    }
  }
  $iterm connect $parent
  set pin [sta::find_pin [$iterm getName]]
  lappend memory_buffers [insert_buffer -buffer_cell $clock_memory_buffer -load_pins $pin \
    -location [list [um $x] [um $y]] -buffer_name clkbuf_memory -net_name clk_memory]
}
puts "tree: [llength $memory_buffers] memory clock pins hung on the register tree"
detailed_placement

# TIMING
# Port budgets count from the mean arrival of the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree cts_tree

# PORT REGISTERS
pull_port_registers
estimate_parasitics -placement
report_clock_tree cts_ports

# REPAIR
repair_limits
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
check_placement -verbose

run_hooks cts_end
write_stage cts

# REPORTS
report_stage cts
report_clock_tree cts
report_utilization
