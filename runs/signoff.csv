name,figure,value
schio,bench_frame_cycles,5616
schio,cell_area_um2,10635.9
schio,core_area_um2,49735.3
schio,die_area_um2,51736.4
schio,excepted_endpoints,320
schio,exceptions,14
schio,hold_slack_ns,0.009754
schio,max_delays_ns,10.909
schio,period_ns,0.909
schio,power_mw,81.493
schio,setup_slack_ns,0.035188
schio,synth_cells,52600
schio,timed_endpoints,60500
schio,wire_length_um,435520
schio-eco,bench_frame_cycles,5616
schio-eco,cell_area_um2,10635.4
schio-eco,core_area_um2,49735.3
schio-eco,die_area_um2,51736.4
schio-eco,excepted_endpoints,320
schio-eco,exceptions,14
schio-eco,hold_slack_ns,0.009561
schio-eco,max_delays_ns,10.909
schio-eco,period_ns,0.909
schio-eco,power_mw,81.1834
schio-eco,setup_slack_ns,0.030437
schio-eco,synth_cells,52522
schio-eco,timed_endpoints,60500
schio-eco,wire_length_um,435524
