source [file dirname [file normalize [info script]]]/../layout/setup.tcl
set stage $::env(STAGE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# CONSTRAINTS
# The netlist is timed from ideal ports, as the model is: each input gets a set slew below.
drop_driving_cells $views_dir/ports_$corner.sdc

# ROUTED LAYOUT
# The same layout and extraction as the model's session, with the tree's clocks propagated from a
# source latency of 0.
set ::clock_tree_built 1
read_stage $stage
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PORT TIMING
# The netlist's own timing at its ports, for the comparison with the model. Each input launches at 0 on
# one clock at a time and is checked against that clock's registers, with no uncertainty and with the
# exceptions that start at ports taken back (the resets' bound, which a model cannot hold).
# The model's check arcs carry the derates, and its delay arcs do not, since the top's own constraints
# derate them where the model is used. The outputs are therefore timed without derates.
set reference_slews {0 40}              ;# ps at every input, clocks too
set reference_loads {10 40}             ;# fF at every output
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock $outputs
}
unset_path_exceptions -setup -from $data_inputs
set_clock_uncertainty 0 [all_clocks]

proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  return [lindex $ends 0]
}

set reference [open $views_dir/reference_$corner.tsv w]
puts $reference "kind\tport\tclock\tedge\tslew\tload\tvalue"
proc reference_row {kind port clock edge slew load value} {
  puts $::reference [format "%s\t%s\t%s\t%s\t%g\t%g\t%.3f" $kind [get_full_name $port] [get_name $clock] $edge \
    $slew $load $value]
}

foreach slew $reference_slews {
  set_input_transition $slew [all_inputs]
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $data_inputs
    foreach port $data_inputs {
      foreach edge {rise fall} {
        set path [worst_path -${edge}_from $port -to $clock -path_delay max]
        if {$path ne ""} {
          reference_row setup $port $clock $edge $slew 0 [expr {$period - [get_property $path slack]}]
        }
        set path [worst_path -${edge}_from $port -to $clock -path_delay min]
        if {$path ne ""} {
          reference_row hold $port $clock $edge $slew 0 [expr {-[get_property $path slack]}]
        }
      }
    }
    unset_input_delay -clock $clock $data_inputs
  }
}

unset_timing_derate
foreach slew $reference_slews {
  set_input_transition $slew [all_inputs]
  foreach load $reference_loads {
    set_load $load $outputs
    foreach clock [all_clocks] {
      set_output_delay 0 -clock $clock $outputs
      foreach port $outputs {
        foreach edge {rise fall} {
          foreach {kind delay} {late_output max early_output min} {
            set path [worst_path -from $clock -${edge}_to $port -path_delay $delay]
            if {$path ne ""} {
              reference_row $kind $port $clock $edge $slew $load [get_property $path arrival]
            }
          }
        }
      }
      unset_output_delay -clock $clock $outputs
    }
  }
}
close $reference
puts "views: port timing of $stage at $corner in $views_dir"
