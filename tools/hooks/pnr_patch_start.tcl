# The patched layout is routed but for the new nets, so setup repair changes only the cells of failing
# paths, and no repair moves a cell that stood before the patch.
set patch_setup_options {-skip_cell_moves -few_cells}
set patch_hold_options {-skip_cell_moves -hold_missed_only}
