# No supply via of a routed layout may stand within CHECK_CLEARANCE um of a memory's signal pin, since the
# memories' empty cells leave such a via's pad alone in the GDS (see flow/layout/memory_vias.tcl).
source [file dirname [info script]]/read_layout.tcl
source [file dirname [info script]]/../layout/memory_vias.tcl

set clearance $::env(CHECK_CLEARANCE)
set masters {fakeram_256x64 fakeram_256x128 fakeram7_256x256}
set memories 0
foreach inst [$check_block getInsts] {
  if {[[$inst getMaster] getName] in $masters} {
    incr memories
  }
}
if {$memories == 0} {
  check_fail "no memory instance in the layout, so nothing was checked"
}
set vias [memory_pin_vias $check_block $masters $clearance]
puts "memory_vias: $memories memories, [llength $vias] supply vias within $clearance um of their signal pins"
foreach pair [lrange $vias 0 9] {
  lassign $pair sbox inst
  check_fail [format "supply via at (%.3f, %.3f) beside a signal pin of %s" \
    [um [$sbox xCenter]] [um [$sbox yCenter]] [$inst getName]]
}
check_end memory_vias
