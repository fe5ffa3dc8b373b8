name,figure,value
am_converter,bench_event_interval_cycles,636
am_converter,bench_latency_cycles,532
am_converter,cell_area_um2,2175.95
am_converter,core_area_um2,7725.3
am_converter,die_area_um2,8042.21
am_converter,excepted_endpoints,0
am_converter,exceptions,2
am_converter,hold_slack_ns,0.015961
am_converter,period_ns,0.943
am_converter,power_mw,11.362
am_converter,setup_slack_ns,0.01111
am_converter,synth_cells,12117
am_converter,timed_endpoints,10786
am_converter,wire_length_um,100820
am_slice,bench_event_interval_cycles,636
am_slice,bench_latency_cycles,532
am_slice,cell_area_um2,3803.63
am_slice,core_area_um2,42205.1
am_slice,die_area_um2,42663.6
am_slice,excepted_endpoints,16
am_slice,exceptions,6
am_slice,hold_slack_ns,0.016771
am_slice,max_delays_ns,0.943
am_slice,period_ns,0.943
am_slice,power_mw,66.5035
am_slice,setup_slack_ns,0.007597
am_slice,synth_cells,25978
am_slice,timed_endpoints,21660
am_slice,wire_length_um,307532
am_slice-narrow,bench_event_interval_cycles,636
am_slice-narrow,bench_latency_cycles,532
am_slice-narrow,cell_area_um2,3823.43
am_slice-narrow,core_area_um2,39180.3
am_slice-narrow,die_area_um2,39626.4
am_slice-narrow,excepted_endpoints,16
am_slice-narrow,exceptions,6
am_slice-narrow,hold_slack_ns,0.015645
am_slice-narrow,max_delays_ns,0.943
am_slice-narrow,period_ns,0.943
am_slice-narrow,power_mw,66.5393
am_slice-narrow,setup_slack_ns,0.013076
am_slice-narrow,synth_cells,25978
am_slice-narrow,timed_endpoints,21660
am_slice-narrow,wire_length_um,321526
am_top,bench_event_interval_cycles,636
am_top,bench_latency_cycles,532
am_top,cell_area_um2,1224.3
am_top,core_area_um2,207074
am_top,die_area_um2,208362
am_top,excepted_endpoints,28
am_top,exceptions,6
am_top,hold_slack_ns,0.01824
am_top,max_delays_ns,10.943
am_top,period_ns,0.943
am_top,power_mw,280.778
am_top,setup_slack_ns,0.02358
am_top,synth_cells,4895
am_top,timed_endpoints,6714
am_top,wire_length_um,231921
am_top-narrow,bench_event_interval_cycles,636
am_top-narrow,bench_latency_cycles,532
am_top-narrow,cell_area_um2,1234.08
am_top-narrow,core_area_um2,193931
am_top-narrow,die_area_um2,195160
am_top-narrow,excepted_endpoints,28
am_top-narrow,exceptions,6
am_top-narrow,hold_slack_ns,0.022098
am_top-narrow,max_delays_ns,10.943
am_top-narrow,period_ns,0.943
am_top-narrow,power_mw,280.814
am_top-narrow,setup_slack_ns,0.02641
am_top-narrow,synth_cells,4895
am_top-narrow,timed_endpoints,6714
am_top-narrow,wire_length_um,217466
