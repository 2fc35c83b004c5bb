name,figure,value
eca_slice,bench_credit_latency_cycles,4
eca_slice,bench_cycles,2480
eca_slice,bench_drain_rate_pct,100
eca_slice,bench_export_rate_pct,100
eca_slice,bench_grant_rate_pct,100
eca_slice,bench_workload_end_ns,2574
eca_slice,bench_workload_start_ns,559
eca_slice,cell_area_um2,4283.98
eca_slice,core_area_um2,10749.5
eca_slice,die_area_um2,11261.8
eca_slice,excepted_endpoints,0
eca_slice,exceptions,4
eca_slice,hold_slack_ns,0.012325
eca_slice,period_ns,1.25
eca_slice,power_mw,26.9413
eca_slice,setup_slack_ns,0.15836
eca_slice,synth_cells,19358
eca_slice,timed_endpoints,28432
eca_slice,wire_length_um,182340
eca_slice_eco,bench_credit_latency_cycles,4
eca_slice_eco,bench_cycles,2492
eca_slice_eco,bench_drain_rate_pct,100
eca_slice_eco,bench_export_rate_pct,100
eca_slice_eco,bench_grant_rate_pct,100
eca_slice_eco,bench_workload_end_ns,2574
eca_slice_eco,bench_workload_start_ns,559
eca_slice_eco,cell_area_um2,4285.46
eca_slice_eco,core_area_um2,10749.5
eca_slice_eco,die_area_um2,11261.8
eca_slice_eco,eco_cells,11
eca_slice_eco,excepted_endpoints,0
eca_slice_eco,exceptions,4
eca_slice_eco,hold_slack_ns,0.011254
eca_slice_eco,period_ns,1.25
eca_slice_eco,power_mw,26.9425
eca_slice_eco,setup_slack_ns,0.139414
eca_slice_eco,synth_cells,19361
eca_slice_eco,timed_endpoints,28442
eca_slice_eco,wire_length_um,182631
eca_slice_recovery,bench_credit_latency_cycles,4
eca_slice_recovery,bench_cycles,2492
eca_slice_recovery,bench_drain_rate_pct,100
eca_slice_recovery,bench_export_rate_pct,100
eca_slice_recovery,bench_grant_rate_pct,100
eca_slice_recovery,bench_workload_end_ns,2574
eca_slice_recovery,bench_workload_start_ns,559
eca_slice_recovery,cell_area_um2,4124.87
eca_slice_recovery,core_area_um2,10749.5
eca_slice_recovery,die_area_um2,11261.8
eca_slice_recovery,excepted_endpoints,0
eca_slice_recovery,exceptions,4
eca_slice_recovery,hold_slack_ns,0.006691
eca_slice_recovery,period_ns,1.25
eca_slice_recovery,power_mw,26.8109
eca_slice_recovery,setup_slack_ns,0.158176
eca_slice_recovery,synth_cells,19361
eca_slice_recovery,timed_endpoints,28442
eca_slice_recovery,wire_length_um,194243
eca_slice_spare,bench_credit_latency_cycles,4
eca_slice_spare,bench_cycles,2492
eca_slice_spare,bench_drain_rate_pct,100
eca_slice_spare,bench_export_rate_pct,100
eca_slice_spare,bench_grant_rate_pct,100
eca_slice_spare,bench_workload_end_ns,2574
eca_slice_spare,bench_workload_start_ns,559
eca_slice_spare,cell_area_um2,4309.25
eca_slice_spare,core_area_um2,10749.5
eca_slice_spare,die_area_um2,11261.8
eca_slice_spare,excepted_endpoints,0
eca_slice_spare,exceptions,4
eca_slice_spare,hold_slack_ns,0.010517
eca_slice_spare,period_ns,1.25
eca_slice_spare,power_mw,26.9426
eca_slice_spare,setup_slack_ns,0.1394
eca_slice_spare,spare_changes,0
eca_slice_spare,synth_cells,19361
eca_slice_spare,timed_endpoints,28442
eca_slice_spare,wire_length_um,182790
eca_top,bench_credit_latency_cycles,4
eca_top,bench_cycles,2480
eca_top,bench_drain_rate_pct,100
eca_top,bench_export_rate_pct,100
eca_top,bench_grant_rate_pct,100
eca_top,bench_workload_end_ns,2574
eca_top,bench_workload_start_ns,559
eca_top,cell_area_um2,3204.89
eca_top,core_area_um2,121634
eca_top,die_area_um2,122886
eca_top,excepted_endpoints,904
eca_top,exceptions,12
eca_top,hold_slack_ns,0.01665
eca_top,max_delays_ns,6.25
eca_top,period_ns,1.25
eca_top,power_mw,220.925
eca_top,setup_slack_ns,0.03791
eca_top,synth_cells,10758
eca_top,timed_endpoints,27186
eca_top,wire_length_um,386034
eca_top_eco,bench_credit_latency_cycles,4
eca_top_eco,bench_cycles,2492
eca_top_eco,bench_drain_rate_pct,100
eca_top_eco,bench_export_rate_pct,100
eca_top_eco,bench_grant_rate_pct,100
eca_top_eco,bench_workload_end_ns,2574
eca_top_eco,bench_workload_start_ns,559
eca_top_eco,cell_area_um2,3221.33
eca_top_eco,core_area_um2,121634
eca_top_eco,die_area_um2,122886
eca_top_eco,eco_cells,133
eca_top_eco,excepted_endpoints,952
eca_top_eco,exceptions,12
eca_top_eco,hold_slack_ns,0.015474
eca_top_eco,max_delays_ns,6.25
eca_top_eco,period_ns,1.25
eca_top_eco,power_mw,220.946
eca_top_eco,setup_slack_ns,0.042161
eca_top_eco,synth_cells,10811
eca_top_eco,timed_endpoints,27254
eca_top_eco,wire_length_um,390500
eca_top_metal,bench_credit_latency_cycles,4
eca_top_metal,bench_cycles,5012
eca_top_metal,bench_drain_rate_pct,100
eca_top_metal,bench_export_rate_pct,100
eca_top_metal,bench_grant_rate_pct,100
eca_top_metal,bench_reserve_off_credit_latency_cycles,4
eca_top_metal,bench_reserve_off_drain_rate_pct,100
eca_top_metal,bench_reserve_off_export_rate_pct,100
eca_top_metal,bench_reserve_off_grant_rate_pct,100
eca_top_metal,bench_reserve_off_workload_end_ns,5724
eca_top_metal,bench_reserve_off_workload_start_ns,3705
eca_top_metal,bench_workload_end_ns,2574
eca_top_metal,bench_workload_start_ns,559
eca_top_metal,cell_area_um2,3257.03
eca_top_metal,core_area_um2,121634
eca_top_metal,die_area_um2,122886
eca_top_metal,excepted_endpoints,958
eca_top_metal,exceptions,12
eca_top_metal,hold_slack_ns,0.015341
eca_top_metal,max_delays_ns,6.25
eca_top_metal,metal_cells,0
eca_top_metal,period_ns,1.25
eca_top_metal,power_mw,220.95
eca_top_metal,setup_slack_ns,0.040941
eca_top_metal,synth_cells,10607
eca_top_metal,timed_endpoints,27258
eca_top_metal,wire_length_um,391052
eca_top_recovery,bench_credit_latency_cycles,4
eca_top_recovery,bench_cycles,5012
eca_top_recovery,bench_drain_rate_pct,100
eca_top_recovery,bench_export_rate_pct,100
eca_top_recovery,bench_grant_rate_pct,100
eca_top_recovery,bench_reserve_off_credit_latency_cycles,4
eca_top_recovery,bench_reserve_off_drain_rate_pct,100
eca_top_recovery,bench_reserve_off_export_rate_pct,100
eca_top_recovery,bench_reserve_off_grant_rate_pct,100
eca_top_recovery,bench_reserve_off_workload_end_ns,5724
eca_top_recovery,bench_reserve_off_workload_start_ns,3705
eca_top_recovery,bench_workload_end_ns,2574
eca_top_recovery,bench_workload_start_ns,559
eca_top_recovery,cell_area_um2,2856.25
eca_top_recovery,core_area_um2,121634
eca_top_recovery,die_area_um2,122886
eca_top_recovery,excepted_endpoints,958
eca_top_recovery,exceptions,12
eca_top_recovery,hold_slack_ns,0.006641
eca_top_recovery,max_delays_ns,6.25
eca_top_recovery,period_ns,1.25
eca_top_recovery,power_mw,219.571
eca_top_recovery,setup_slack_ns,0.177384
eca_top_recovery,synth_cells,10607
eca_top_recovery,timed_endpoints,27258
eca_top_recovery,wire_length_um,401596
eca_top_respin,bench_credit_latency_cycles,4
eca_top_respin,bench_cycles,5012
eca_top_respin,bench_drain_rate_pct,100
eca_top_respin,bench_export_rate_pct,100
eca_top_respin,bench_grant_rate_pct,100
eca_top_respin,bench_reserve_off_credit_latency_cycles,4
eca_top_respin,bench_reserve_off_drain_rate_pct,100
eca_top_respin,bench_reserve_off_export_rate_pct,100
eca_top_respin,bench_reserve_off_grant_rate_pct,100
eca_top_respin,bench_reserve_off_workload_end_ns,5724
eca_top_respin,bench_reserve_off_workload_start_ns,3705
eca_top_respin,bench_workload_end_ns,2574
eca_top_respin,bench_workload_start_ns,559
eca_top_respin,cell_area_um2,2886.65
eca_top_respin,core_area_um2,121634
eca_top_respin,die_area_um2,122886
eca_top_respin,excepted_endpoints,958
eca_top_respin,exceptions,12
eca_top_respin,hold_slack_ns,0.006064
eca_top_respin,max_delays_ns,6.25
eca_top_respin,period_ns,1.25
eca_top_respin,power_mw,220.652
eca_top_respin,setup_slack_ns,0.113135
eca_top_respin,synth_cells,10607
eca_top_respin,timed_endpoints,27258
eca_top_respin,wire_length_um,397586
eca_top_spare,bench_credit_latency_cycles,4
eca_top_spare,bench_cycles,2492
eca_top_spare,bench_drain_rate_pct,100
eca_top_spare,bench_export_rate_pct,100
eca_top_spare,bench_grant_rate_pct,100
eca_top_spare,bench_workload_end_ns,2574
eca_top_spare,bench_workload_start_ns,559
eca_top_spare,cell_area_um2,3257.03
eca_top_spare,core_area_um2,121634
eca_top_spare,die_area_um2,122886
eca_top_spare,excepted_endpoints,952
eca_top_spare,exceptions,12
eca_top_spare,hold_slack_ns,0.015474
eca_top_spare,max_delays_ns,6.25
eca_top_spare,period_ns,1.25
eca_top_spare,power_mw,220.947
eca_top_spare,setup_slack_ns,0.042546
eca_top_spare,spare_changes,0
eca_top_spare,synth_cells,10811
eca_top_spare,timed_endpoints,27254
eca_top_spare,wire_length_um,390693
