name,figure,value
fbs,bench_map_done_to_replay_cycles,5
fbs,bench_scattered_cycles,1600
fbs,bench_scattered_faults,400
fbs,bench_sustained_cycles,3200
fbs,bench_sustained_faults,2000
fbs,cell_area_um2,5800.97
fbs,core_area_um2,25840.7
fbs,cycles_per_fault,1.6
fbs,die_area_um2,26719.9
fbs,excepted_endpoints,752
fbs,exceptions,10
fbs,hold_slack_ns,0.013539
fbs,max_delays_ns,11.25
fbs,period_ns,1.25
fbs,power_mw,53.0182
fbs,setup_slack_ns,0.15802
fbs,synth_cells,31762
fbs,timed_endpoints,30756
fbs,wire_length_um,287853
fbs_eco,bench_map_done_to_replay_cycles,5
fbs_eco,bench_scattered_cycles,1600
fbs_eco,bench_scattered_faults,400
fbs_eco,bench_sustained_cycles,3200
fbs_eco,bench_sustained_faults,2000
fbs_eco,bench_upgrade_map_done_to_replay_cycles,5
fbs_eco,cell_area_um2,5829.86
fbs_eco,core_area_um2,25840.7
fbs_eco,cycles_per_fault,1.6
fbs_eco,die_area_um2,26719.9
fbs_eco,eco_cells,299
fbs_eco,excepted_endpoints,752
fbs_eco,exceptions,10
fbs_eco,hold_slack_ns,0.010578
fbs_eco,max_delays_ns,11.25
fbs_eco,period_ns,1.25
fbs_eco,power_mw,53.0569
fbs_eco,setup_slack_ns,0.138393
fbs_eco,synth_cells,31732
fbs_eco,timed_endpoints,30816
fbs_eco,wire_length_um,292528
