name,figure,value
am_converter,bench_event_interval_cycles,636
am_converter,bench_latency_cycles,532
am_converter,cell_area_um2,2160.23
am_converter,core_area_um2,8151.33
am_converter,die_area_um2,8469.99
am_converter,excepted_endpoints,0
am_converter,exceptions,2
am_converter,hold_slack_ns,0.01229
am_converter,period_ns,0.943
am_converter,power_mw,11.3342
am_converter,setup_slack_ns,0.002361
am_converter,synth_cells,12117
am_converter,timed_endpoints,10786
am_converter,wire_length_um,99254.5
