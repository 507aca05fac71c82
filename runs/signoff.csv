name,figure,value
sdd_port_group,bench_cycles,105800
sdd_port_group,bench_events_per_kcycle,500
sdd_port_group,cell_area_um2,3983.56
sdd_port_group,core_area_um2,19243.6
sdd_port_group,die_area_um2,19897.2
sdd_port_group,excepted_endpoints,3402
sdd_port_group,exceptions,20
sdd_port_group,hold_slack_ns,0.007129
sdd_port_group,max_delays_ns,10.941
sdd_port_group,period_ns,0.941
sdd_port_group,power_mw,23.0014
sdd_port_group,setup_slack_ns,0.005148
sdd_port_group,synth_cells,26229
sdd_port_group,timed_endpoints,16698
sdd_port_group,wire_length_um,237835
sdd_strip,bench_burst_list_drops,20
sdd_strip,bench_burst_partition_drops,13
sdd_strip,bench_eight_at_once_event_to_rank_cycles,23
sdd_strip,bench_event_to_rank_cycles,13
sdd_strip,bench_events_per_kcycle,500
sdd_strip,bench_overload_event_to_rank_cycles,103
sdd_strip,bench_rank_depth,17
sdd_strip,bench_uncontended_event_to_rank_east,9
sdd_strip,bench_uncontended_event_to_rank_west,9
sdd_strip,bench_workload_event_to_rank_max,13
sdd_strip,bench_workload_event_to_rank_median,9
sdd_strip,cell_area_um2,3159.43
sdd_strip,core_area_um2,47988.5
sdd_strip,die_area_um2,211795
sdd_strip,excepted_endpoints,1690
sdd_strip,exceptions,27
sdd_strip,hold_slack_ns,0.007127
sdd_strip,max_delays_ns,10.941
sdd_strip,period_ns,9.412
sdd_strip,power_mw,188.959
sdd_strip,setup_slack_ns,0.008359
sdd_strip,synth_cells,16325
sdd_strip,timed_endpoints,20579
sdd_strip,wire_length_um,264811
