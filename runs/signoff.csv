name,figure,value
fbs,bench_map_done_to_replay_cycles,5
fbs,bench_scattered_cycles,1600
fbs,bench_scattered_faults,411
fbs,bench_sustained_cycles,3200
fbs,bench_sustained_faults,2000
fbs,cell_area_um2,5831.37
fbs,core_area_um2,25840.7
fbs,cycles_per_fault,1.6
fbs,die_area_um2,26719.9
fbs,excepted_endpoints,752
fbs,exceptions,10
fbs,hold_slack_ns,0.013395
fbs,max_delays_ns,11.25
fbs,period_ns,1.25
fbs,power_mw,53.2882
fbs,setup_slack_ns,0.359972
fbs,synth_cells,31253
fbs,timed_endpoints,30366
fbs,wire_length_um,296842
fbs_1g,bench_map_done_to_replay_cycles,5
fbs_1g,bench_scattered_cycles,1600
fbs_1g,bench_scattered_faults,411
fbs_1g,bench_sustained_cycles,3200
fbs_1g,bench_sustained_faults,2000
fbs_1g,cell_area_um2,5831.37
fbs_1g,core_area_um2,25840.7
fbs_1g,cycles_per_fault,1.6
fbs_1g,die_area_um2,26719.9
fbs_1g,excepted_endpoints,752
fbs_1g,exceptions,10
fbs_1g,hold_slack_ns,0.013395
fbs_1g,max_delays_ns,11
fbs_1g,period_ns,1
fbs_1g,power_mw,57.7197
fbs_1g,setup_slack_ns,0.109972
fbs_1g,synth_cells,31253
fbs_1g,timed_endpoints,30366
fbs_1g,wire_length_um,296842
fbs_compact,bench_map_done_to_replay_cycles,5
fbs_compact,bench_scattered_cycles,1600
fbs_compact,bench_scattered_faults,411
fbs_compact,bench_sustained_cycles,3200
fbs_compact,bench_sustained_faults,2000
fbs_compact,bench_upgrade_map_done_to_replay_cycles,5
fbs_compact,cell_area_um2,5802.07
fbs_compact,core_area_um2,20513.8
fbs_compact,cycles_per_fault,1.6
fbs_compact,die_area_um2,21297.9
fbs_compact,excepted_endpoints,756
fbs_compact,exceptions,10
fbs_compact,hold_slack_ns,0.010421
fbs_compact,max_delays_ns,11.25
fbs_compact,period_ns,1.25
fbs_compact,power_mw,53.0681
fbs_compact,setup_slack_ns,0.353145
fbs_compact,synth_cells,31515
fbs_compact,timed_endpoints,30392
fbs_compact,wire_length_um,257876
fbs_compact_1g,bench_map_done_to_replay_cycles,5
fbs_compact_1g,bench_scattered_cycles,1600
fbs_compact_1g,bench_scattered_faults,411
fbs_compact_1g,bench_sustained_cycles,3200
fbs_compact_1g,bench_sustained_faults,2000
fbs_compact_1g,bench_upgrade_map_done_to_replay_cycles,5
fbs_compact_1g,cell_area_um2,5802.07
fbs_compact_1g,core_area_um2,20513.8
fbs_compact_1g,cycles_per_fault,1.6
fbs_compact_1g,die_area_um2,21297.9
fbs_compact_1g,excepted_endpoints,756
fbs_compact_1g,exceptions,10
fbs_compact_1g,hold_slack_ns,0.010421
fbs_compact_1g,max_delays_ns,11
fbs_compact_1g,period_ns,1
fbs_compact_1g,power_mw,57.4111
fbs_compact_1g,setup_slack_ns,0.103145
fbs_compact_1g,synth_cells,31515
fbs_compact_1g,timed_endpoints,30392
fbs_compact_1g,wire_length_um,257876
fbs_eco,bench_map_done_to_replay_cycles,5
fbs_eco,bench_scattered_cycles,1600
fbs_eco,bench_scattered_faults,411
fbs_eco,bench_sustained_cycles,3200
fbs_eco,bench_sustained_faults,2000
fbs_eco,bench_upgrade_map_done_to_replay_cycles,5
fbs_eco,cell_area_um2,5859.57
fbs_eco,core_area_um2,25840.7
fbs_eco,cycles_per_fault,1.6
fbs_eco,die_area_um2,26719.9
fbs_eco,eco_cells,302
fbs_eco,excepted_endpoints,752
fbs_eco,exceptions,10
fbs_eco,hold_slack_ns,0.012785
fbs_eco,max_delays_ns,11.25
fbs_eco,period_ns,1.25
fbs_eco,power_mw,53.3281
fbs_eco,setup_slack_ns,0.29915
fbs_eco,synth_cells,30906
fbs_eco,timed_endpoints,30418
fbs_eco,wire_length_um,301133
fbs_eco_1g,bench_map_done_to_replay_cycles,5
fbs_eco_1g,bench_scattered_cycles,1600
fbs_eco_1g,bench_scattered_faults,411
fbs_eco_1g,bench_sustained_cycles,3200
fbs_eco_1g,bench_sustained_faults,2000
fbs_eco_1g,bench_upgrade_map_done_to_replay_cycles,5
fbs_eco_1g,cell_area_um2,5859.57
fbs_eco_1g,core_area_um2,25840.7
fbs_eco_1g,cycles_per_fault,1.6
fbs_eco_1g,die_area_um2,26719.9
fbs_eco_1g,eco_cells,302
fbs_eco_1g,excepted_endpoints,752
fbs_eco_1g,exceptions,10
fbs_eco_1g,hold_slack_ns,0.012785
fbs_eco_1g,max_delays_ns,11
fbs_eco_1g,period_ns,1
fbs_eco_1g,power_mw,57.7688
fbs_eco_1g,setup_slack_ns,0.04915
fbs_eco_1g,synth_cells,30906
fbs_eco_1g,timed_endpoints,30418
fbs_eco_1g,wire_length_um,301133
fbs_meco,bench_map_done_to_replay_cycles,5
fbs_meco,bench_scattered_cycles,1600
fbs_meco,bench_scattered_faults,411
fbs_meco,bench_sustained_cycles,3200
fbs_meco,bench_sustained_faults,2000
fbs_meco,bench_upgrade_map_done_to_replay_cycles,5
fbs_meco,cell_area_um2,5859.57
fbs_meco,core_area_um2,25840.7
fbs_meco,cycles_per_fault,1.6
fbs_meco,die_area_um2,26719.9
fbs_meco,excepted_endpoints,756
fbs_meco,exceptions,10
fbs_meco,hold_slack_ns,0.012784
fbs_meco,max_delays_ns,11.25
fbs_meco,period_ns,1.25
fbs_meco,power_mw,53.1998
fbs_meco,setup_slack_ns,0.298661
fbs_meco,synth_cells,31515
fbs_meco,timed_endpoints,30424
fbs_meco,wire_length_um,301923
fbs_meco_1g,bench_map_done_to_replay_cycles,5
fbs_meco_1g,bench_scattered_cycles,1600
fbs_meco_1g,bench_scattered_faults,411
fbs_meco_1g,bench_sustained_cycles,3200
fbs_meco_1g,bench_sustained_faults,2000
fbs_meco_1g,bench_upgrade_map_done_to_replay_cycles,5
fbs_meco_1g,cell_area_um2,5859.57
fbs_meco_1g,core_area_um2,25840.7
fbs_meco_1g,cycles_per_fault,1.6
fbs_meco_1g,die_area_um2,26719.9
fbs_meco_1g,excepted_endpoints,756
fbs_meco_1g,exceptions,10
fbs_meco_1g,hold_slack_ns,0.012784
fbs_meco_1g,max_delays_ns,11
fbs_meco_1g,period_ns,1
fbs_meco_1g,power_mw,57.5704
fbs_meco_1g,setup_slack_ns,0.048661
fbs_meco_1g,synth_cells,31515
fbs_meco_1g,timed_endpoints,30424
fbs_meco_1g,wire_length_um,301923
fbs_wide,bench_map_done_to_replay_cycles,5
fbs_wide,bench_scattered_cycles,1600
fbs_wide,bench_scattered_faults,411
fbs_wide,bench_sustained_cycles,3200
fbs_wide,bench_sustained_faults,2000
fbs_wide,bench_upgrade_map_done_to_replay_cycles,5
fbs_wide,cell_area_um2,5746.46
fbs_wide,core_area_um2,20513.8
fbs_wide,cycles_per_fault,1.6
fbs_wide,die_area_um2,21297.9
fbs_wide,excepted_endpoints,756
fbs_wide,exceptions,10
fbs_wide,hold_slack_ns,0.013601
fbs_wide,max_delays_ns,11.25
fbs_wide,period_ns,1.25
fbs_wide,power_mw,51.3858
fbs_wide,setup_slack_ns,0.337746
fbs_wide,synth_cells,30970
fbs_wide,timed_endpoints,30356
fbs_wide,wire_length_um,285438
fbs_wide_1g,bench_map_done_to_replay_cycles,5
fbs_wide_1g,bench_scattered_cycles,1600
fbs_wide_1g,bench_scattered_faults,411
fbs_wide_1g,bench_sustained_cycles,3200
fbs_wide_1g,bench_sustained_faults,2000
fbs_wide_1g,bench_upgrade_map_done_to_replay_cycles,5
fbs_wide_1g,cell_area_um2,5746.46
fbs_wide_1g,core_area_um2,20513.8
fbs_wide_1g,cycles_per_fault,1.6
fbs_wide_1g,die_area_um2,21297.9
fbs_wide_1g,excepted_endpoints,756
fbs_wide_1g,exceptions,10
fbs_wide_1g,hold_slack_ns,0.013601
fbs_wide_1g,max_delays_ns,11
fbs_wide_1g,period_ns,1
fbs_wide_1g,power_mw,55.4281
fbs_wide_1g,setup_slack_ns,0.087746
fbs_wide_1g,synth_cells,30970
fbs_wide_1g,timed_endpoints,30356
fbs_wide_1g,wire_length_um,285438
