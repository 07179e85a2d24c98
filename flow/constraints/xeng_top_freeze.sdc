# FORCED RECORD
# The forced record takes the oldest of the four rings' reports three cycles after the link registers last
# change, because the rings are frozen by then. The trigger's assertion reports_steady checks that in the
# testbench's trigger and forced freeze runs (make freeze-assertions), so the path from the links to the
# record is timed over those three cycles.
set_multicycle_path -setup 3 -from [get_cells {ring_dump_link* ring_valid_link*}] \
    -to [get_cells {u_trigger.record_dump* u_trigger.record_no_dump*}]
# Hold stays on the launching edge.
set_multicycle_path -hold 2 -from [get_cells {ring_dump_link* ring_valid_link*}] \
    -to [get_cells {u_trigger.record_dump* u_trigger.record_no_dump*}]
