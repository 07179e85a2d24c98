set layout_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set stage $::env(EXTRACT_STAGE)
source $layout_dir/$::env(LEVEL).tcl

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach view $block_lefs {
  read_lef $view
}
read_def $build_dir/$stage.def

# CUT RESISTANCES
# The technology LEF gives the cuts none. The stage passes those that its timer took from the platform's
# RC settings, which cannot be sourced here without a Liberty file to set the units.
set tech [ord::get_db_tech]
dict for {layer ohms} $::env(CUT_RESISTANCES) {
  [$tech findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
