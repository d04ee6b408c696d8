name,figure,value
fathom_nx,bench_cycles,10856
fathom_nx,bench_dispatch_latency_max,11
fathom_nx,bench_dispatch_latency_min,11
fathom_nx,bench_dispatch_latency_samples,12
fathom_nx,bench_dispatch_rate,1
fathom_nx,bench_single_port_dispatch_rate,1
fathom_nx,bench_single_port_token_rate,1
fathom_nx,bench_token_rate,1
fathom_nx,bench_value_write_latency_max,8
fathom_nx,bench_value_write_latency_min,8
fathom_nx,bench_value_write_latency_samples,9264
fathom_nx,cell_area_um2,1490.7
fathom_nx,core_area_um2,38846.5
fathom_nx,die_area_um2,40604.7
fathom_nx,excepted_endpoints,24
fathom_nx,exceptions,14
fathom_nx,hold_slack_ns,0.010019
fathom_nx,max_delays_ns,1.176
fathom_nx,period_ns,1.176
fathom_nx,power_mw,98.889
fathom_nx,setup_slack_ns,0.122378
fathom_nx,synth_cells,7754
fathom_nx,timed_endpoints,15233
fathom_nx,wire_length_um,173446
fathom_nx_1ghz,bench_cycles,10856
fathom_nx_1ghz,bench_dispatch_latency_max,11
fathom_nx_1ghz,bench_dispatch_latency_min,11
fathom_nx_1ghz,bench_dispatch_latency_samples,12
fathom_nx_1ghz,bench_dispatch_rate,1
fathom_nx_1ghz,bench_single_port_dispatch_rate,1
fathom_nx_1ghz,bench_single_port_token_rate,1
fathom_nx_1ghz,bench_token_rate,1
fathom_nx_1ghz,bench_value_write_latency_max,8
fathom_nx_1ghz,bench_value_write_latency_min,8
fathom_nx_1ghz,bench_value_write_latency_samples,9264
fathom_nx_1ghz,cell_area_um2,1490.7
fathom_nx_1ghz,core_area_um2,38846.5
fathom_nx_1ghz,die_area_um2,40604.7
fathom_nx_1ghz,excepted_endpoints,24
fathom_nx_1ghz,exceptions,14
fathom_nx_1ghz,hold_slack_ns,0.010019
fathom_nx_1ghz,max_delays_ns,1
fathom_nx_1ghz,period_ns,1
fathom_nx_1ghz,power_mw,115.993
fathom_nx_1ghz,setup_slack_ns,0.034378
fathom_nx_1ghz,synth_cells,7754
fathom_nx_1ghz,timed_endpoints,15233
fathom_nx_1ghz,wire_length_um,173446
nx_slice,bench_cycles,10856
nx_slice,bench_dispatch_latency_max,11
nx_slice,bench_dispatch_latency_min,11
nx_slice,bench_dispatch_latency_samples,12
nx_slice,bench_dispatch_rate,1
nx_slice,bench_single_port_dispatch_rate,1
nx_slice,bench_single_port_token_rate,1
nx_slice,bench_token_rate,1
nx_slice,bench_value_write_latency_max,8
nx_slice,bench_value_write_latency_min,8
nx_slice,bench_value_write_latency_samples,9264
nx_slice,cell_area_um2,2102.64
nx_slice,core_area_um2,5490.16
nx_slice,die_area_um2,5834.36
nx_slice,excepted_endpoints,0
nx_slice,exceptions,1
nx_slice,hold_slack_ns,0.009093
nx_slice,period_ns,1.176
nx_slice,power_mw,18.4561
nx_slice,setup_slack_ns,0.105208
nx_slice,synth_cells,13344
nx_slice,timed_endpoints,14063
nx_slice,wire_length_um,91046.6
nx_slice_1ghz,bench_cycles,10856
nx_slice_1ghz,bench_dispatch_latency_max,11
nx_slice_1ghz,bench_dispatch_latency_min,11
nx_slice_1ghz,bench_dispatch_latency_samples,12
nx_slice_1ghz,bench_dispatch_rate,1
nx_slice_1ghz,bench_single_port_dispatch_rate,1
nx_slice_1ghz,bench_single_port_token_rate,1
nx_slice_1ghz,bench_token_rate,1
nx_slice_1ghz,bench_value_write_latency_max,8
nx_slice_1ghz,bench_value_write_latency_min,8
nx_slice_1ghz,bench_value_write_latency_samples,9264
nx_slice_1ghz,cell_area_um2,2102.64
nx_slice_1ghz,core_area_um2,5490.16
nx_slice_1ghz,die_area_um2,5834.36
nx_slice_1ghz,excepted_endpoints,0
nx_slice_1ghz,exceptions,1
nx_slice_1ghz,hold_slack_ns,0.009093
nx_slice_1ghz,period_ns,1
nx_slice_1ghz,power_mw,21.6479
nx_slice_1ghz,setup_slack_ns,0.039208
nx_slice_1ghz,synth_cells,13344
nx_slice_1ghz,timed_endpoints,14063
nx_slice_1ghz,wire_length_um,91046.6
