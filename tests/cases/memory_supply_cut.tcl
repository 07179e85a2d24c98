source flow/checks/read_layout.tcl

# Every VDD via with a pad on M4 inside one accumulator memory goes, so its VDD bars are left open.
set memory [$check_block findInst {u_store.u_accum.g_mem\[0\].u_sram.u_mem}]
set outline [$memory getBBox]
set removed 0
foreach swire [[$check_block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] || [$sbox xCenter] < [$outline xMin] || [$sbox xCenter] > [$outline xMax]
        || [$sbox yCenter] < [$outline yMin] || [$sbox yCenter] > [$outline yMax]} {
      continue
    }
    if {"M4" in [lmap pad [$sbox getViaBoxes] {[$pad getTechLayer] getName}]} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "cut: removed $removed VDD vias of [$memory getName]"
write_def $::env(CUT_DEF)
