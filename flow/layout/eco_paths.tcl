source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
set period $::env(CLK_PERIOD)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 50}]
set spef [expr {[info exists ::env(PATH_SPEF)] ? $::env(PATH_SPEF) : "$build_dir/$stage.spef"}]
read_stage $stage
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}
refresh_port_budgets

# WORST ENDPOINTS
# One path for each of the worst endpoints, with the data path split into cell and wire delay, the
# launch clock's arrival at the startpoint, and the largest fanout along it.
set channel [open $::env(PATH_REPORT) w]
puts $channel [join {slack_ps startpoint endpoint cells_ps wires_ps launch_ps stages max_fanout} \t]
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set cells 0.0
  set wires 0.0
  set stages 0
  set fanout 0
  set previous ""
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set delay [expr {$arrival - $previous_arrival}]
      if {[get_property $previous_pin direction] eq "output"} {
        set wires [expr {$wires + $delay}]
      } else {
        set cells [expr {$cells + $delay}]
        incr stages
      }
    }
    if {[get_property $pin direction] eq "output"} {
      set net [get_net -of_objects $pin]
      if {$net ne ""} {
        set fanout [expr {max($fanout, [llength [get_pins -of_objects $net -filter "direction == input"]])}]
      }
    }
    set previous [list $pin $arrival]
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $channel [format "%.1f\t%s\t%s\t%.1f\t%.1f\t%.1f\t%d\t%d" [get_property $path slack] $start $end \
    $cells $wires $launch $stages $fanout]
}
close $channel
puts "paths: [llength $paths] endpoints at $period ps written to $::env(PATH_REPORT)"
