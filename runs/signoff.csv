name,figure,value
smb_partition,bench_mbist_cycles,2658
smb_partition,bench_read_bytes_per_cycle_per_partition,32
smb_partition,bench_read_latency_cycles,8
smb_partition,cell_area_um2,2819.31
smb_partition,core_area_um2,18662.4
smb_partition,die_area_um2,18731.5
smb_partition,excepted_endpoints,0
smb_partition,exceptions,9
smb_partition,hold_slack_ns,0.009765
smb_partition,period_ns,1
smb_partition,power_mw,44.4741
smb_partition,setup_slack_ns,0.03788
smb_partition,synth_cells,15570
smb_partition,timed_endpoints,29005
smb_partition,wire_length_um,180940
smb_top,bench_mbist_cycles,2658
smb_top,bench_read_bytes_per_cycle_per_partition,32
smb_top,bench_read_latency_cycles,8
smb_top,cell_area_um2,5167.88
smb_top,core_area_um2,173728
smb_top,die_area_um2,173829
smb_top,excepted_endpoints,4774
smb_top,exceptions,19
smb_top,hold_slack_ns,0.004879
smb_top,max_delays_ns,1
smb_top,period_ns,1
smb_top,power_mw,364.54
smb_top,setup_slack_ns,0.001969
smb_top,synth_cells,20072
smb_top,timed_endpoints,76552
smb_top,wire_length_um,557029
