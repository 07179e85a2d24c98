proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# Utilization counts standard cells, taps and macros over the core, fillers left out. A hard placement
# blockage marks a part of the core bounding box that has no rows, such as the notch.
proc report_utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  set core_box [$block getCoreArea]
  set cutout 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0.0 || [$blockage getInstance] ne "NULL"} {
      continue
    }
    set box [$blockage getBBox]
    set width [expr {min([$box xMax], [$core_box xMax]) - max([$box xMin], [$core_box xMin])}]
    set height [expr {min([$box yMax], [$core_box yMax]) - max([$box yMin], [$core_box yMin])}]
    if {$width > 0 && $height > 0} {
      set cutout [expr {$cutout + [um $width] * [um $height]}]
    }
  }
  set core [expr {[box_area $core_box] - $cutout}]
  set die [expr {[box_area [$block getDieArea]] - $cutout}]
  set utilization [expr {100.0 * ($cells + $macros) / $core}]
  puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, die %.0f um2)" \
    $utilization $cells $macros $core $die]
  return $utilization
}

# Every site of a row must lie within tap_reach of a tap in the same row, which
# covers both wells of the cells there.
proc check_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    }
  }
  set failures 0
  set rows 0
  foreach row [$block getRows] {
    incr rows
    set box [$row getBBox]
    set start [um [$box xMin]]
    set end [um [$box xMax]]
    set row_taps [expr {[dict exists $taps [$box yMin]] ? [lsort -real [dict get $taps [$box yMin]]] : {}}]
    set positions [lmap x $row_taps {if {$x >= $start && $x <= $end} {set x} else continue}]
    set reached $start
    set gap 0.0
    foreach x $positions {
      set gap [expr {max($gap, ($x - $reached) / ($reached == $start ? 1.0 : 2.0))}]
      set reached $x
    }
    set gap [expr {[llength $positions] == 0 ? $end - $start : max($gap, $end - $reached)}]
    if {$gap > $::tap_reach} {
      incr failures
      if {$failures <= 10} {
        puts [format "tap check: row %s from %.2f to %.2f at y %.2f has a site %.1f um from a tap" \
          [$row getName] $start $end [um [$box yMin]] $gap]
      }
    }
  }
  puts "tap check: $failures of $rows rows have a site beyond $::tap_reach um of a tap"
  return $failures
}

# Timing is read at the base and the ECO period, from the same constraints.
proc report_timing_at {stage periods} {
  set reports $::build_dir/reports
  foreach period $periods {
    set ::CLK_PERIOD $period
    read_sdc $::env(SDC_FILE)
    set worst [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    puts [format "timing %s %d ps: WNS %.1f ps, TNS %.1f ps, worst slack %.1f ps" $stage $period \
      [expr {min($worst, 0.0)}] $tns $worst]
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_$period.rpt
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
      > $reports/${stage}_endpoints_$period.rpt
  }
  unset ::CLK_PERIOD
  read_sdc $::env(SDC_FILE)
}

# Share of each threshold voltage among the standard cells, taps and fillers left out.
proc report_threshold_mix {} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  puts [format "cells: %d, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * [dict get $counts R] / max($total, 1)}] [expr {100.0 * [dict get $counts L] / max($total, 1)}] \
    [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
}

proc report_stage {stage} {
  set reports $::build_dir/reports
  report_threshold_mix
  report_timing_at $stage $::report_periods
  report_hold $stage
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area
  report_cell_usage -file $reports/${stage}_cells.rpt
}

# A global route of the placed cells gives the congestion. It runs after the stage's database is written,
# and its guides go to a file of their own.
proc report_congestion {stage} {
  set reports $::build_dir/reports
  set_global_routing_layer_adjustment $::signal_layers $::route_adjustment
  global_route -allow_congestion -verbose -congestion_report_file $reports/${stage}_congestion.rpt \
    -guide_file $reports/${stage}_route.guide
}

# The hard placement blockage over the notch, which starts at the core edge there.
proc notch_blockage {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0 && [$blockage getInstance] eq "NULL"} {
      return [$blockage getBBox]
    }
  }
  return ""
}

# Gaps between slices that face each other, and from the slices beside the notch to the core edge there.
proc report_channels {} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xeng_slice"} {
      set box [$inst getBBox]
      lappend slices [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set notch [notch_blockage]
  if {$notch eq ""} {
    return
  }
  set notch_left [um [$notch xMin]]
  set notch_bottom [um [$notch yMin]]
  foreach first $slices {
    lassign $first name x1 y1 x2 y2
    set beside_notch [expr {$y2 > $notch_bottom && $x2 <= $notch_left}]
    foreach second $slices {
      lassign $second other u1 v1 u2 v2
      if {$u1 >= $x2 && $v1 < $y2 && $v2 > $y1} {
        puts [format "channel %s | %s: %.3f um" $name $other [expr {$u1 - $x2}]]
        set beside_notch 0
      }
      if {$v1 >= $y2 && $u1 < $x2 && $u2 > $x1} {
        puts [format "channel %s / %s: %.3f um" $name $other [expr {$v1 - $y2}]]
      }
    }
    if {$beside_notch} {
      puts [format "strip %s to the notch: %.3f um" $name [expr {$notch_left - $x2}]]
    }
    if {$x2 > $notch_left && $y2 <= $notch_bottom} {
      puts [format "strip %s below the notch: %.3f um" $name [expr {$notch_bottom - $y2}]]
    }
  }
}

# Supply shapes that reach into the routing obstructions of the notch.
proc report_notch_shapes {} {
  set block [ord::get_db_block]
  set notch {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set notch [[$box getTechLayer] getName] $box
  }
  set intruding 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || ![dict exists $notch [$layer getName]]} {
          continue
        }
        set box [dict get $notch [$layer getName]]
        if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
          incr intruding
        }
      }
    }
  }
  puts "notch: $intruding supply shapes inside it"
  return $intruding
}

# Nets whose global route crosses each channel between the columns and rows of slices, read from the
# route guides. Columns and rows come from the slices' edges, and a cut runs across the middle of each
# channel length or, in the central channel, through the middle of each gap between columns.
proc report_channel_cuts {} {
  set block [ord::get_db_block]
  set lefts {}
  set rights {}
  set bottoms {}
  set tops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xeng_slice"} {
      continue
    }
    set box [$inst getBBox]
    lappend lefts [$box xMin]
    lappend rights [$box xMax]
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
  }
  if {[llength $lefts] == 0} {
    return
  }
  set lefts [lsort -integer -unique $lefts]
  set rights [lsort -integer -unique $rights]
  set bottoms [lsort -integer -unique $bottoms]
  set tops [lsort -integer -unique $tops]
  set notch_left [[notch_blockage] xMin]

  set cuts {}
  foreach bottom $bottoms top $tops row {south north} {
    set middle [expr {($bottom + $top) / 2}]
    foreach right [lrange $rights 0 end-1] left [lrange $lefts 1 end] column {1 2} {
      if {$row eq "south" || $column == 1} {
        lappend cuts "$row row, columns $column and [expr {$column + 1}]" [list $right $middle $left $middle]
      }
    }
  }
  set north_right [lindex $rights 1]
  lappend cuts "north row, column 2 and the notch" \
    [list $north_right [expr {([lindex $bottoms 1] + [lindex $tops 1]) / 2}] $notch_left [expr {([lindex $bottoms 1] + [lindex $tops 1]) / 2}]]
  set channel_bottom [lindex $tops 0]
  set channel_top [lindex $bottoms 1]
  foreach right [lrange $rights 0 1] left [lrange $lefts 1 2] column {1 2} {
    set middle [expr {($right + $left) / 2}]
    lappend cuts "central channel, columns $column and [expr {$column + 1}]" [list $middle $channel_bottom $middle $channel_top]
  }

  foreach {name segment} $cuts {
    lassign $segment x1 y1 x2 y2
    set count 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {$y1 == $y2} {
          set crosses [expr {[$box yMin] < $y1 && [$box yMax] > $y1 && [$box xMax] > $x1 && [$box xMin] < $x2}]
        } else {
          set crosses [expr {[$box xMin] < $x1 && [$box xMax] > $x1 && [$box yMax] > $y1 && [$box yMin] < $y2}]
        }
        if {$crosses} {
          incr count
          break
        }
      }
    }
    puts [format "channel cut %s (%.1f um wide): %d nets" $name [um [expr {max($x2 - $x1, $y2 - $y1)}]] $count]
  }
}

# STATIC IR DROP
# Cells draw their power at the loaded corner with the default activity, memories and slices the power
# given in the settings. A level without bumps is fed over all of its top supply shapes, as its pins are.
# The platform gives M8 and M9 no resistance, so they take the sheet resistance of M7 (0.401 ohm a square),
# as the sign-off command's drop analysis does.
proc report_ir_drop {stage} {
  set reports $::build_dir/reports
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach layer {M8 M9} {
    if {[[$tech findLayer $layer] getResistance] == 0.0} {
      [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::block_power_mw $master]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * [dict get $::block_power_mw $master]}]
    }
  }
  # With two corners loaded the analysis takes the first, whose supply the settings give.
  set scope [expr {[llength $::corners] > 1 ? [list -corner [lindex $::corners 0]] : {}}]
  report_power {*}$scope > $reports/${stage}_power.rpt
  set drops {}
  foreach {net voltage} [list VDD $::supply_voltage VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage {*}$scope
    set options [concat {-source_type FULL} $scope]
    if {$::bump_pitch > 0} {
      write_bumps $net $reports/${stage}_bumps_$net.loc
      set options [concat [list -vsrc $reports/${stage}_bumps_$net.loc] $scope]
    }
    analyze_power_grid -net $net {*}$options -voltage_file $reports/${stage}_ir_$net.csv \
      -error_file $reports/${stage}_ir_$net.rpt
  }
}

# Bump sites of one rail lie on a square grid of bump_pitch, and the other rail's grid is offset by half a
# pitch both ways. Each site takes the nearest strap of its rail on the bump layer that runs past it.
proc write_bumps {net file} {
  set block [ord::get_db_block]
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $::bump_layer} {
        lappend straps [list [um [expr {([$shape xMin] + [$shape xMax]) / 2}]] [um [$shape yMin]] [um [$shape yMax]]]
      }
    }
  }
  set die [$block getDieArea]
  set offset [expr {$net eq "VDD" ? 0.25 : 0.75}]
  set voltage [expr {$net eq "VDD" ? $::supply_voltage : 0.0}]
  set channel [open $file w]
  set count 0
  for {set y [expr {$offset * $::bump_pitch}]} {$y < [um [$die yMax]]} {set y [expr {$y + $::bump_pitch}]} {
    for {set x [expr {$offset * $::bump_pitch}]} {$x < [um [$die xMax]]} {set x [expr {$x + $::bump_pitch}]} {
      set best ""
      foreach strap $straps {
        lassign $strap center bottom top
        if {$y >= $bottom && $y <= $top && ($best eq "" || abs($center - $x) < abs($best - $x))} {
          set best $center
        }
      }
      if {$best ne "" && abs($best - $x) < $::bump_pitch / 4} {
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" $best $y $::bump_size $voltage]
        incr count
      }
    }
  }
  close $channel
  puts "bumps: $count on $net"
}

# Free room in each pin channel between two memories that face each other, in hold buffers (BUFx2) for
# each memory input on the channel.
proc report_pin_channels {} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "xeng_slice"} {
      lappend memories $inst
    }
  }
  foreach west $memories {
    set a [$west getBBox]
    foreach east $memories {
      set b [$east getBBox]
      set gap [expr {[$b xMin] - [$a xMax]}]
      if {$gap <= 0 || $gap > [ord::microns_to_dbu 20] || [$b yMin] >= [$a yMax] || [$b yMax] <= [$a yMin]} {
        continue
      }
      set x1 [$a xMax]
      set x2 [$b xMin]
      set y1 [expr {max([$a yMin], [$b yMin])}]
      set y2 [expr {min([$a yMax], [$b yMax])}]
      set used 0.0
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] && [$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
          set used [expr {$used + [box_area $box]}]
        }
      }
      set inputs 0
      foreach memory [list $west $east] {
        foreach iterm [$memory getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            incr inputs
          }
        }
      }
      set area [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
      puts [format "pin channel %s | %s: %.0f um2, %.0f%% used, room for %.1f buffers per input (%d inputs)" \
        [$west getName] [$east getName] $area [expr {100.0 * $used / $area}] \
        [expr {($area - $used) / $buffer_area / max($inputs, 1)}] $inputs]
    }
  }
}

# Hold at each loaded corner, at the base period.
proc report_hold {stage} {
  set reports $::build_dir/reports
  foreach corner $::corners {
    set scene [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
    set worst [sta::worst_slack -min {*}$scene]
    puts [format "timing %s hold %s: worst slack %.1f ps" $stage $corner $worst]
  }
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/${stage}_hold_endpoints.rpt
}

# Arrival of each clock at its registers at each corner, midway between early and late, as the port
# budgets count it, and the worst clock pin slew.
proc report_clock_tree {stage} {
  set reports $::build_dir/reports
  set ports [lmap inst [port_registers] {sta::find_pin [[$inst findITerm CLK] getName]}]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $name] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      set port_offset 0.0
      foreach pin $ports {
        if {[dict exists $pins $pin]} {
          set port_offset [expr {max($port_offset, abs([dict get $pins $pin] - $mean))}]
        }
      }
      puts [format "clock %s %s %s: %d registers, mean %.1f ps, from %.1f to %.1f ps, %.1f ps off the mean at most, %.1f at ports" \
        $stage $name $corner [llength $times] $mean $early $late [expr {max($late - $mean, $mean - $early)}] $port_offset]
    }
  }
  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts [format "clock %s: worst clock pin slew %.1f ps" $stage $slew]
  report_clock_skew -digits 1 > $reports/${stage}_skew.rpt
  report_clock_latency -digits 1 >> $reports/${stage}_skew.rpt
}

# Markers in a report of the global or the detailed router, one for each overflowing gcell edge or rule
# violation.
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# A marker of the global router counts usage against the capacity left after the layer adjustment. An
# edge overflows only if its usage is over the whole capacity, taken here with the smallest adjustment.
proc report_overflow {stage} {
  set file $::build_dir/reports/${stage}_congestion.rpt
  set markers 0
  set overflow 0
  if {[file exists $file]} {
    set adjustment [tcl::mathfunc::min $::route_adjustment {*}[dict values $::layer_adjustments]]
    set channel [open $file]
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $channel]] {
      incr markers
      if {$usage > $capacity / (1.0 - $adjustment)} {
        incr overflow
      }
    }
    close $channel
  }
  puts "routing: $stage overflow on $overflow gcell edges ($markers over the adjusted capacity)"
  return $overflow
}

proc report_route_violations {file} {
  set count [count_markers $file]
  puts "routing: $count violations after detailed routing"
  return $count
}
