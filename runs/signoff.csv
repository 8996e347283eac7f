name,figure,value
schio,bench_frame_cycles,5616
schio,cell_area_um2,10706.6
schio,core_area_um2,49735.3
schio,die_area_um2,51736.4
schio,excepted_endpoints,324
schio,exceptions,14
schio,hold_slack_ns,0.010313
schio,max_delays_ns,10.909
schio,period_ns,0.909
schio,power_mw,81.5349
schio,setup_slack_ns,0.051525
schio,synth_cells,52650
schio,timed_endpoints,60482
schio,wire_length_um,442086
schio-eco,bench_frame_cycles,5616
schio-eco,cell_area_um2,10705.6
schio-eco,core_area_um2,49735.3
schio-eco,die_area_um2,51736.4
schio-eco,excepted_endpoints,324
schio-eco,exceptions,14
schio-eco,hold_slack_ns,0.010554
schio-eco,max_delays_ns,10.909
schio-eco,period_ns,0.909
schio-eco,power_mw,81.2164
schio-eco,setup_slack_ns,0.047143
schio-eco,synth_cells,52824
schio-eco,timed_endpoints,60482
schio-eco,wire_length_um,442070
