name,figure,value
xeng_slice,bench_cycles_per_block,768
xeng_slice,bench_tile_columns,8
xeng_slice,cell_area_um2,9661.04
xeng_slice,core_area_um2,37451.7
xeng_slice,die_area_um2,39198.5
xeng_slice,excepted_endpoints,0
xeng_slice,exceptions,4
xeng_slice,hold_slack_ns,0.006107
xeng_slice,period_ns,0.735
xeng_slice,power_mw,132.858
xeng_slice,setup_slack_ns,0.035706
xeng_slice,synth_cells,45806
xeng_slice,timed_endpoints,63768
xeng_slice,wire_length_um,401623
xeng_slice-eco,bench_cycles_per_block,768
xeng_slice-eco,bench_tile_columns,8
xeng_slice-eco,cell_area_um2,9661.1
xeng_slice-eco,core_area_um2,37451.7
xeng_slice-eco,die_area_um2,39198.5
xeng_slice-eco,excepted_endpoints,0
xeng_slice-eco,exceptions,4
xeng_slice-eco,hold_slack_ns,0.006107
xeng_slice-eco,period_ns,0.709
xeng_slice-eco,power_mw,135.684
xeng_slice-eco,setup_slack_ns,0.020216
xeng_slice-eco,synth_cells,45806
xeng_slice-eco,timed_endpoints,63768
xeng_slice-eco,wire_length_um,401625
xeng_slice-eco690,bench_cycles_per_block,768
xeng_slice-eco690,bench_tile_columns,8
xeng_slice-eco690,cell_area_um2,9669.89
xeng_slice-eco690,core_area_um2,37451.7
xeng_slice-eco690,die_area_um2,39198.5
xeng_slice-eco690,excepted_endpoints,0
xeng_slice-eco690,exceptions,4
xeng_slice-eco690,hold_slack_ns,0.005898
xeng_slice-eco690,period_ns,0.69
xeng_slice-eco690,power_mw,138.019
xeng_slice-eco690,setup_slack_ns,0.016304
xeng_slice-eco690,synth_cells,45806
xeng_slice-eco690,timed_endpoints,63768
xeng_slice-eco690,wire_length_um,401747
xeng_top,bench_cycles_per_block,768
xeng_top,bench_tile_columns,8
xeng_top,cell_area_um2,4783.2
xeng_top,column_cycles_per_block,6144
xeng_top,core_area_um2,272108
xeng_top,die_area_um2,276634
xeng_top,excepted_endpoints,376
xeng_top,exceptions,16
xeng_top,hold_slack_ns,0.010619
xeng_top,max_delays_ns,10.735
xeng_top,period_ns,0.735
xeng_top,power_mw,562.14
xeng_top,setup_slack_ns,0.014787
xeng_top,synth_cells,17720
xeng_top,timed_endpoints,28917
xeng_top,wire_length_um,453726
xeng_top-eco,bench_cycles_per_block,768
xeng_top-eco,bench_tile_columns,8
xeng_top-eco,cell_area_um2,4788.71
xeng_top-eco,column_cycles_per_block,6144
xeng_top-eco,core_area_um2,272108
xeng_top-eco,die_area_um2,276634
xeng_top-eco,excepted_endpoints,376
xeng_top-eco,exceptions,16
xeng_top-eco,hold_slack_ns,0.009322
xeng_top-eco,max_delays_ns,10.709
xeng_top-eco,period_ns,0.709
xeng_top-eco,power_mw,574.09
xeng_top-eco,setup_slack_ns,0.016071
xeng_top-eco,synth_cells,17720
xeng_top-eco,timed_endpoints,28917
xeng_top-eco,wire_length_um,454067
xeng_top-eco690,bench_cycles_per_block,768
xeng_top-eco690,bench_tile_columns,8
xeng_top-eco690,cell_area_um2,4789.88
xeng_top-eco690,column_cycles_per_block,6144
xeng_top-eco690,core_area_um2,272108
xeng_top-eco690,die_area_um2,276634
xeng_top-eco690,excepted_endpoints,376
xeng_top-eco690,exceptions,16
xeng_top-eco690,hold_slack_ns,0.009322
xeng_top-eco690,max_delays_ns,10.69
xeng_top-eco690,period_ns,0.69
xeng_top-eco690,power_mw,583.951
xeng_top-eco690,setup_slack_ns,0.005445
xeng_top-eco690,synth_cells,17720
xeng_top-eco690,timed_endpoints,28917
xeng_top-eco690,wire_length_um,454094
xeng_top-freeze709,bench_cycles_per_block,768
xeng_top-freeze709,bench_tile_columns,8
xeng_top-freeze709,cell_area_um2,4862.87
xeng_top-freeze709,column_cycles_per_block,6144
xeng_top-freeze709,core_area_um2,272108
xeng_top-freeze709,die_area_um2,276634
xeng_top-freeze709,excepted_endpoints,410
xeng_top-freeze709,exceptions,18
xeng_top-freeze709,hold_slack_ns,0.006611
xeng_top-freeze709,max_delays_ns,10.709
xeng_top-freeze709,multicycles,5
xeng_top-freeze709,period_ns,0.709
xeng_top-freeze709,power_mw,574.124
xeng_top-freeze709,setup_slack_ns,0.007512
xeng_top-freeze709,synth_cells,17976
xeng_top-freeze709,timed_endpoints,28961
xeng_top-freeze709,wire_length_um,479351
