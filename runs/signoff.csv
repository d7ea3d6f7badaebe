name,figure,value
menard_codec,bench_read_cycles_per_line,2
menard_codec,bench_read_latency_cycles,8
menard_codec,bench_write_cycles_per_line,2
menard_codec,bench_write_latency_cycles,6
menard_codec,cell_area_um2,12197
menard_codec,core_area_um2,40734.4
menard_codec,die_area_um2,42550.3
menard_codec,excepted_endpoints,1500
menard_codec,exceptions,14
menard_codec,hold_slack_ns,0.005568
menard_codec,max_delays_ns,0.938
menard_codec,period_ns,0.938
menard_codec,power_mw,57.5326
menard_codec,setup_slack_ns,0.014994
menard_codec,synth_cells,70918
menard_codec,timed_endpoints,48464
menard_codec,wire_length_um,1.1902e+06
menard_top,bench_device_hold_cycles,23
menard_top,bench_read_cycles_per_line,2
menard_top,bench_read_latency_cycles,8
menard_top,bench_write_cycles_per_line,2
menard_top,bench_write_latency_cycles,6
menard_top,cell_area_um2,4321.16
menard_top,core_area_um2,514331
menard_top,die_area_um2,525000
menard_top,excepted_endpoints,298
menard_top,exceptions,23
menard_top,hold_slack_ns,-0.032977
menard_top,max_delays_ns,13.938
menard_top,period_ns,0.938
menard_top,power_mw,481.259
menard_top,setup_slack_ns,-0.300821
menard_top,synth_cells,19746
menard_top,timed_endpoints,35658
menard_top,wire_length_um,892131
