name,figure,value
maizuru_dsp,bench_ingest_words_per_cycle,1
maizuru_dsp,bench_macs_per_cycle,2
maizuru_dsp,cell_area_um2,339830
maizuru_dsp,core_area_um2,4.24124e+06
maizuru_dsp,die_area_um2,4.32907e+06
maizuru_dsp,excepted_endpoints,652
maizuru_dsp,exceptions,18
maizuru_dsp,hold_slack_ns,0.09979
maizuru_dsp,max_delays_ns,12
maizuru_dsp,period_ns,12
maizuru_dsp,power_mw,85.2072
maizuru_dsp,setup_slack_ns,2.33357
maizuru_dsp,synth_cells,25935
maizuru_dsp,timed_endpoints,29399
maizuru_dsp,wire_length_um,1.98728e+06
maizuru_dsp_100mhz,bench_ingest_words_per_cycle,1
maizuru_dsp_100mhz,bench_macs_per_cycle,2
maizuru_dsp_100mhz,cell_area_um2,345436
maizuru_dsp_100mhz,core_area_um2,4.24124e+06
maizuru_dsp_100mhz,die_area_um2,4.32907e+06
maizuru_dsp_100mhz,excepted_endpoints,652
maizuru_dsp_100mhz,exceptions,18
maizuru_dsp_100mhz,hold_slack_ns,0.112069
maizuru_dsp_100mhz,max_delays_ns,10
maizuru_dsp_100mhz,period_ns,10
maizuru_dsp_100mhz,power_mw,100.796
maizuru_dsp_100mhz,setup_slack_ns,0.659249
maizuru_dsp_100mhz,synth_cells,26518
maizuru_dsp_100mhz,timed_endpoints,29415
maizuru_dsp_100mhz,wire_length_um,1.97115e+06
maizuru_dsp_a1,bench_ingest_words_per_cycle,1
maizuru_dsp_a1,bench_macs_per_cycle,2
maizuru_dsp_a1,cell_area_um2,339830
maizuru_dsp_a1,core_area_um2,4.24124e+06
maizuru_dsp_a1,die_area_um2,4.32907e+06
maizuru_dsp_a1,excepted_endpoints,652
maizuru_dsp_a1,exceptions,18
maizuru_dsp_a1,hold_slack_ns,0.099789
maizuru_dsp_a1,max_delays_ns,12
maizuru_dsp_a1,period_ns,12
maizuru_dsp_a1,power_mw,85.2366
maizuru_dsp_a1,setup_slack_ns,1.58077
maizuru_dsp_a1,synth_cells,26064
maizuru_dsp_a1,timed_endpoints,29415
maizuru_dsp_a1,wire_length_um,1.99139e+06
maizuru_dsp_compact,bench_ingest_words_per_cycle,1
maizuru_dsp_compact,bench_macs_per_cycle,2
maizuru_dsp_compact,cell_area_um2,329806
maizuru_dsp_compact,core_area_um2,3.18556e+06
maizuru_dsp_compact,die_area_um2,3.26305e+06
maizuru_dsp_compact,excepted_endpoints,652
maizuru_dsp_compact,exceptions,18
maizuru_dsp_compact,hold_slack_ns,0.093947
maizuru_dsp_compact,max_delays_ns,12
maizuru_dsp_compact,period_ns,12
maizuru_dsp_compact,power_mw,65.0327
maizuru_dsp_compact,setup_slack_ns,1.76963
maizuru_dsp_compact,synth_cells,24803
maizuru_dsp_compact,timed_endpoints,29383
maizuru_dsp_compact,wire_length_um,2.01684e+06
maizuru_dsp_five_macro,bench_ingest_words_per_cycle,1
maizuru_dsp_five_macro,bench_macs_per_cycle,2
maizuru_dsp_five_macro,cell_area_um2,328733
maizuru_dsp_five_macro,core_area_um2,2.76359e+06
maizuru_dsp_five_macro,die_area_um2,2.83717e+06
maizuru_dsp_five_macro,excepted_endpoints,716
maizuru_dsp_five_macro,exceptions,18
maizuru_dsp_five_macro,hold_slack_ns,0.114797
maizuru_dsp_five_macro,max_delays_ns,12
maizuru_dsp_five_macro,period_ns,12
maizuru_dsp_five_macro,power_mw,61.3999
maizuru_dsp_five_macro,setup_slack_ns,2.05209
maizuru_dsp_five_macro,synth_cells,25123
maizuru_dsp_five_macro,timed_endpoints,29321
maizuru_dsp_five_macro,wire_length_um,1.91478e+06
