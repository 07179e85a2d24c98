# SUPPLY VIAS BESIDE MEMORY PINS
# The memories have no drawn layout: the merged GDS holds their cells empty, so their M4 supply bars are
# not in it. A supply via that the memory grid puts on a bar near the pin edge then stands alone in the
# GDS, and its M4 pad can come closer to a signal wire that ends on a memory pin than M4's end-to-end
# spacing of 40 nm allows (M4.S.2). A strap that crosses a memory just inside its pin edge gets a
# single-cut via there, whose pad stood 39 nm from the pin ends.
#
# memory_pin_vias lists each supply via, as {via memory}, whose pad on a pin's layer comes within
# `clearance` um of a signal pin of the memory that it lands on. remove_memory_pin_vias removes them; the
# bars keep the vias of the other straps, and check_power_grid runs after it. It prints how many it
# removed for each memory master. The project's check memory_vias.tcl counts them on a routed layout.
proc memory_pin_vias {block masters clearance} {
  set margin [expr {round($clearance * [$block getDbUnitsPerMicron])}]
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend memories $inst
    }
  }
  # Signal pin boxes of each memory, grown by the clearance, on their layers.
  set zones {}
  foreach inst $memories {
    set boxes {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          set rect [odb::Rect]
          $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          [$inst getTransform] apply $rect
          lappend boxes [list [$layer getName] [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
            [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]]
        }
      }
    }
    set outline [$inst getBBox]
    lappend zones [list $inst [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] $boxes]
  }
  set found {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set x [$sbox xCenter]
        set y [$sbox yCenter]
        foreach zone $zones {
          lassign $zone inst outline boxes
          lassign $outline ox0 oy0 ox1 oy1
          if {$x < $ox0 || $x > $ox1 || $y < $oy0 || $y > $oy1} {
            continue
          }
          set hit 0
          foreach pad [$sbox getViaBoxes] {
            set pad_layer [[$pad getTechLayer] getName]
            foreach box $boxes {
              lassign $box layer x0 y0 x1 y1
              if {$layer eq $pad_layer && [$pad xMin] < $x1 && [$pad xMax] > $x0 && [$pad yMin] < $y1 && [$pad yMax] > $y0} {
                set hit 1
                break
              }
            }
            if {$hit} {
              break
            }
          }
          if {$hit} {
            lappend found [list $sbox $inst]
          }
          break
        }
      }
    }
  }
  return $found
}

proc remove_memory_pin_vias {masters clearance} {
  set removed [dict create]
  foreach master $masters {
    dict set removed $master 0
  }
  foreach pair [memory_pin_vias [ord::get_db_block] $masters $clearance] {
    lassign $pair sbox inst
    odb::dbSBox_destroy $sbox
    dict incr removed [[$inst getMaster] getName]
  }
  dict for {master count} $removed {
    puts "memory vias: removed $count supply vias within $clearance um of the signal pins of $master"
  }
}
