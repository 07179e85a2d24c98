read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# One copy's enable moves to the test enable's net, which is not the gate's source.
foreach inst [$block getInsts] {
  if {[regexp {_copy\d+$} [$inst getName]] && [$inst findITerm ENA] ne "NULL"} {
    set enable [$inst findITerm ENA]
    set test_net [[$inst findITerm SE] getNet]
    $enable disconnect
    $enable connect $test_net
    puts "rewired: ENA of [$inst getName] onto [$test_net getName]"
    break
  }
}
source flow/equiv/gate_copies.tcl
merge_gate_copies $block
