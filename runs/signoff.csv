name,figure,value
schio,bench_frame_cycles,5616
schio,cell_area_um2,10673.4
schio,core_area_um2,49735.3
schio,die_area_um2,51736.4
schio,excepted_endpoints,236
schio,exceptions,11
schio,hold_slack_ns,0.014626
schio,max_delays_ns,10.909
schio,period_ns,0.909
schio,power_mw,78.892
schio,setup_slack_ns,0.043369
schio,synth_cells,52248
schio,timed_endpoints,60504
schio,wire_length_um,437780
schio-compact,bench_frame_cycles,5616
schio-compact,bench_sustained_frame_cycles,15600
schio-compact,bench_sustained_from_ns,242183
schio-compact,bench_sustained_to_ns,270543
schio-compact,cell_area_um2,9988.95
schio-compact,core_area_um2,37884.7
schio-compact,die_area_um2,41362.9
schio-compact,excepted_endpoints,236
schio-compact,exceptions,11
schio-compact,hold_slack_ns,0.011185
schio-compact,max_delays_ns,10.909
schio-compact,period_ns,0.909
schio-compact,power_mw,85.2374
schio-compact,setup_slack_ns,0.044393
schio-compact,synth_cells,52189
schio-compact,timed_endpoints,60740
schio-compact,wire_length_um,441031
schio-eco,bench_frame_cycles,5616
schio-eco,cell_area_um2,10672.7
schio-eco,core_area_um2,49735.3
schio-eco,die_area_um2,51736.4
schio-eco,excepted_endpoints,236
schio-eco,exceptions,11
schio-eco,hold_slack_ns,0.01557
schio-eco,max_delays_ns,10.909
schio-eco,period_ns,0.909
schio-eco,power_mw,78.5622
schio-eco,setup_slack_ns,0.038353
schio-eco,synth_cells,52474
schio-eco,timed_endpoints,60504
schio-eco,wire_length_um,437772
schio-fast,bench_frame_cycles,5616
schio-fast,bench_sustained_frame_cycles,8944
schio-fast,bench_sustained_from_ns,50304.4
schio-fast,bench_sustained_to_ns,65205.1
schio-fast,cell_area_um2,10111.6
schio-fast,core_area_um2,49735.3
schio-fast,die_area_um2,51736.4
schio-fast,excepted_endpoints,236
schio-fast,exceptions,11
schio-fast,hold_slack_ns,0.008991
schio-fast,max_delays_ns,10.833
schio-fast,period_ns,0.833
schio-fast,power_mw,90.613
schio-fast,setup_slack_ns,0.042955
schio-fast,slice_power_mw,57.243
schio-fast,synth_cells,53487
schio-fast,timed_endpoints,60740
schio-fast,wire_length_um,445009
schio-fast-metal,bench_frame_cycles,5616
schio-fast-metal,bench_sustained_frame_cycles,15600
schio-fast-metal,bench_sustained_from_ns,224514
schio-fast-metal,bench_sustained_to_ns,250503
schio-fast-metal,cell_area_um2,10111.6
schio-fast-metal,core_area_um2,49735.3
schio-fast-metal,die_area_um2,51736.4
schio-fast-metal,excepted_endpoints,236
schio-fast-metal,exceptions,11
schio-fast-metal,hold_slack_ns,0.009077
schio-fast-metal,max_delays_ns,10.833
schio-fast-metal,period_ns,0.833
schio-fast-metal,power_mw,93.0678
schio-fast-metal,setup_slack_ns,0.042922
schio-fast-metal,slice_power_mw,59.6978
schio-fast-metal,synth_cells,53643
schio-fast-metal,timed_endpoints,60740
schio-fast-metal,wire_length_um,445064
