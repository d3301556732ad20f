name,figure,value
velvetleaf_lsc,bench_gross_latency_cycles,3
velvetleaf_lsc,bench_line_cycles,960
velvetleaf_lsc,cell_area_um2,625039
velvetleaf_lsc,core_area_um2,3.93475e+06
velvetleaf_lsc,die_area_um2,4.02136e+06
velvetleaf_lsc,excepted_endpoints,4472
velvetleaf_lsc,exceptions,6
velvetleaf_lsc,hold_slack_ns,0.06805
velvetleaf_lsc,max_delays_ns,48.978
velvetleaf_lsc,period_ns,8.978
velvetleaf_lsc,power_mw,31.5942
velvetleaf_lsc,setup_slack_ns,0.351704
velvetleaf_lsc,synth_cells,28424
velvetleaf_lsc,timed_endpoints,26980
velvetleaf_lsc,wire_length_um,2.45755e+06
velvetleaf_lsc_1p,bench_gross_latency_cycles,3
velvetleaf_lsc_1p,bench_line_cycles,960
velvetleaf_lsc_1p,cell_area_um2,749320
velvetleaf_lsc_1p,core_area_um2,2.75909e+06
velvetleaf_lsc_1p,die_area_um2,2.83169e+06
velvetleaf_lsc_1p,excepted_endpoints,4502
velvetleaf_lsc_1p,exceptions,6
velvetleaf_lsc_1p,hold_slack_ns,0.066817
velvetleaf_lsc_1p,max_delays_ns,48.978
velvetleaf_lsc_1p,period_ns,8.978
velvetleaf_lsc_1p,power_mw,36.279
velvetleaf_lsc_1p,setup_slack_ns,-0.211185
velvetleaf_lsc_1p,synth_cells,41376
velvetleaf_lsc_1p,timed_endpoints,29713
velvetleaf_lsc_1p,wire_length_um,4.32048e+06
