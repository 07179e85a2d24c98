# The net that a pin's net comes from through buffers and inverters, and whether it arrives inverted.
proc buffered_source {net} {
  set inverted 0
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return [list $net $inverted]
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return [list $net $inverted]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The tree stage splits some clock gates into copies named <gate>_copy<N>, each on the gate's inputs. The
# RTL has one gate, so the proof takes every copy's registers back onto the gate. The tree and the repairs
# buffer the inputs, so each input pin must come from the gate's source net through buffers and an even
# number of inverters. A copy with another master or another source stops the netlist.
proc merge_gate_copies {block} {
  set merged 0
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)_copy\d+$} [$inst getName] -> gate_name]} {
      continue
    }
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] ne [[$gate getMaster] getName]} {
      error "gate copies: [$inst getName] is a [[$inst getMaster] getName], its gate a [[$gate getMaster] getName]"
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[buffered_source [$iterm getNet]] ne [buffered_source [[$gate findITerm $pin] getNet]]} {
        error "gate copies: pin $pin of [$inst getName] does not come from its gate's source"
      }
    }
    set output [[$gate findITerm GCLK] getNet]
    set copy_output [[$inst findITerm GCLK] getNet]
    foreach iterm [$copy_output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $copy_output
    incr merged
  }
  puts "gate copies: $merged taken back onto their gates"
}
