name,figure,value
pqs-1600-final,bench_block_cycles,2179
pqs-1600-final,cell_area_um2,16745.2
pqs-1600-final,core_area_um2,56003.5
pqs-1600-final,die_area_um2,57034.8
pqs-1600-final,excepted_endpoints,32
pqs-1600-final,exceptions,6
pqs-1600-final,hold_slack_ns,0.006578
pqs-1600-final,max_delays_ns,1.875
pqs-1600-final,period_ns,0.625
pqs-1600-final,power_mw,87.349
pqs-1600-final,setup_slack_ns,0.025818
pqs-1600-final,synth_cells,83574
pqs-1600-final,timed_endpoints,108154
pqs-1600-final,wire_length_um,846201
pqs-1600-hold,bench_block_cycles,2179
pqs-1600-hold,cell_area_um2,16750.5
pqs-1600-hold,core_area_um2,56003.5
pqs-1600-hold,die_area_um2,57034.8
pqs-1600-hold,excepted_endpoints,32
pqs-1600-hold,exceptions,6
pqs-1600-hold,hold_slack_ns,0.006448
pqs-1600-hold,max_delays_ns,1.875
pqs-1600-hold,period_ns,0.625
pqs-1600-hold,power_mw,87.353
pqs-1600-hold,setup_slack_ns,0.025818
pqs-1600-hold,synth_cells,83788
pqs-1600-hold,timed_endpoints,108170
pqs-1600-hold,wire_length_um,846543
pqs-broadcast,bench_block_cycles,2179
pqs-broadcast,cell_area_um2,16965
pqs-broadcast,core_area_um2,56003.5
pqs-broadcast,die_area_um2,57034.8
pqs-broadcast,excepted_endpoints,32
pqs-broadcast,exceptions,6
pqs-broadcast,hold_slack_ns,0.011506
pqs-broadcast,max_delays_ns,2.0337
pqs-broadcast,period_ns,0.6779
pqs-broadcast,power_mw,80.9836
pqs-broadcast,setup_slack_ns,0.022297
pqs-broadcast,synth_cells,85652
pqs-broadcast,timed_endpoints,108146
pqs-broadcast,wire_length_um,861878
pqs-broadcast-hold,bench_block_cycles,2179
pqs-broadcast-hold,cell_area_um2,16976.6
pqs-broadcast-hold,core_area_um2,56003.5
pqs-broadcast-hold,die_area_um2,57034.8
pqs-broadcast-hold,excepted_endpoints,32
pqs-broadcast-hold,exceptions,6
pqs-broadcast-hold,hold_slack_ns,0.011565
pqs-broadcast-hold,max_delays_ns,2.0337
pqs-broadcast-hold,period_ns,0.6779
pqs-broadcast-hold,power_mw,81.0026
pqs-broadcast-hold,setup_slack_ns,0.033695
pqs-broadcast-hold,synth_cells,85659
pqs-broadcast-hold,timed_endpoints,108162
pqs-broadcast-hold,wire_length_um,862232
pqs-compact-final,bench_block_cycles,2179
pqs-compact-final,cell_area_um2,17096.4
pqs-compact-final,core_area_um2,49733.7
pqs-compact-final,die_area_um2,50705.9
pqs-compact-final,excepted_endpoints,32
pqs-compact-final,exceptions,6
pqs-compact-final,hold_slack_ns,0.005434
pqs-compact-final,max_delays_ns,2.0337
pqs-compact-final,period_ns,0.6779
pqs-compact-final,power_mw,84.3507
pqs-compact-final,setup_slack_ns,0.041089
pqs-compact-final,synth_cells,85486
pqs-compact-final,timed_endpoints,107638
pqs-compact-final,wire_length_um,873928
pqs-compact-hold,bench_block_cycles,2179
pqs-compact-hold,cell_area_um2,17099.5
pqs-compact-hold,core_area_um2,49733.7
pqs-compact-hold,die_area_um2,50705.9
pqs-compact-hold,excepted_endpoints,32
pqs-compact-hold,exceptions,6
pqs-compact-hold,hold_slack_ns,0.005434
pqs-compact-hold,max_delays_ns,2.0337
pqs-compact-hold,period_ns,0.6779
pqs-compact-hold,power_mw,84.3521
pqs-compact-hold,setup_slack_ns,0.041089
pqs-compact-hold,synth_cells,86175
pqs-compact-hold,timed_endpoints,107654
pqs-compact-hold,wire_length_um,874063
pqs-final,bench_block_cycles,2179
pqs-final,cell_area_um2,16710.3
pqs-final,core_area_um2,56003.5
pqs-final,die_area_um2,57034.8
pqs-final,excepted_endpoints,32
pqs-final,exceptions,6
pqs-final,hold_slack_ns,0.001304
pqs-final,max_delays_ns,2.0337
pqs-final,period_ns,0.6779
pqs-final,power_mw,80.9069
pqs-final,setup_slack_ns,0.022294
pqs-final,synth_cells,85783
pqs-final,timed_endpoints,108146
pqs-final,wire_length_um,859287
