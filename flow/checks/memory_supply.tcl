# Every memory must keep at least CHECK_MIN_VIAS supply vias on the M4 bars of each rail once the finish
# stage has taken out the vias beside its signal pins (see flow/layout/memory_vias.tcl).
source [file dirname [info script]]/read_layout.tcl

set floor $::env(CHECK_MIN_VIAS)
set masters {fakeram_256x64 fakeram_256x128 fakeram7_256x256}
set bar_layer M4

# SUPPLY BARS
# One entry for each memory and rail: the instance, its outline and its bars on M4.
set memories {}
set counts [dict create]
foreach inst [$check_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $masters} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    set rail [$mterm getName]
    set bars {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne $bar_layer} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        [$inst getTransform] apply $rect
        lappend bars [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    dict set counts [$inst getName] $rail 0
    if {$net eq ""} {
      check_fail "supply pin $rail of [$inst getName] is on no net"
      continue
    }
    lappend memories [list $inst $net $rail [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] $bars]
  }
}
if {[llength $memories] == 0} {
  check_fail "no memory instance in the layout, so nothing was checked"
  check_end memory_supply
}

# VIAS ON THE BARS
# A via counts once for a memory if one of its pads on M4 overlaps a bar of that memory's rail.
foreach net_name [lsort -unique [lmap entry $memories {lindex $entry 1}]] {
  set net [$check_block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set x [$sbox xCenter]
      set y [$sbox yCenter]
      foreach entry $memories {
        lassign $entry inst entry_net rail outline bars
        lassign $outline ox0 oy0 ox1 oy1
        if {$entry_net ne $net_name || $x < $ox0 || $x > $ox1 || $y < $oy0 || $y > $oy1} {
          continue
        }
        set hit 0
        foreach pad [$sbox getViaBoxes] {
          if {[[$pad getTechLayer] getName] ne $bar_layer} {
            continue
          }
          foreach bar $bars {
            lassign $bar x0 y0 x1 y1
            if {[$pad xMin] < $x1 && [$pad xMax] > $x0 && [$pad yMin] < $y1 && [$pad yMax] > $y0} {
              set hit 1
              break
            }
          }
          if {$hit} {
            break
          }
        }
        if {$hit} {
          dict set counts [$inst getName] $rail [expr {[dict get $counts [$inst getName] $rail] + 1}]
        }
      }
    }
  }
}

# REPORT
set by_master [dict create]
foreach entry $memories {
  lassign $entry inst net rail
  dict lappend by_master "[[$inst getMaster] getName] $rail" [list [dict get $counts [$inst getName] $rail] [$inst getName]]
}
dict for {key found} $by_master {
  lassign $key master rail
  set found [lsort -integer -index 0 $found]
  set values [lmap pair $found {lindex $pair 0}]
  lassign [lindex $found 0] fewest weakest
  puts [format "memory_supply: %s %s: %d instances, fewest %d vias (%s), most %d, %d in all" $master $rail \
    [llength $found] $fewest $weakest [lindex $values end] [tcl::mathop::+ {*}$values]]
}
dict for {name rails} $counts {
  dict for {rail count} $rails {
    if {$count < $floor} {
      check_fail "$name has $count supply vias on its $rail bars, fewer than $floor"
    }
  }
}
check_end memory_supply
