read_db $::env(LAYOUT_DB)
source [file dirname [info script]]/gate_copies.tcl
merge_gate_copies [ord::get_db_block]
write_verilog $::env(LAYOUT_NETLIST)
