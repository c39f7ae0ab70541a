name,figure,value
maizuru_dsp,bench_ingest_words_per_cycle,1
maizuru_dsp,bench_macs_per_cycle,2
maizuru_dsp,cell_area_um2,337790
maizuru_dsp,core_area_um2,4.24124e+06
maizuru_dsp,die_area_um2,4.32907e+06
maizuru_dsp,excepted_endpoints,652
maizuru_dsp,exceptions,18
maizuru_dsp,hold_slack_ns,0.091289
maizuru_dsp,max_delays_ns,12
maizuru_dsp,period_ns,12
maizuru_dsp,power_mw,84.7752
maizuru_dsp,setup_slack_ns,2.01404
maizuru_dsp,synth_cells,25935
maizuru_dsp,timed_endpoints,29399
maizuru_dsp,wire_length_um,1.9858e+06
maizuru_dsp_100mhz,bench_ingest_words_per_cycle,1
maizuru_dsp_100mhz,bench_macs_per_cycle,2
maizuru_dsp_100mhz,cell_area_um2,344873
maizuru_dsp_100mhz,core_area_um2,4.24124e+06
maizuru_dsp_100mhz,die_area_um2,4.32907e+06
maizuru_dsp_100mhz,excepted_endpoints,652
maizuru_dsp_100mhz,exceptions,18
maizuru_dsp_100mhz,hold_slack_ns,0.112954
maizuru_dsp_100mhz,max_delays_ns,10
maizuru_dsp_100mhz,period_ns,10
maizuru_dsp_100mhz,power_mw,101.171
maizuru_dsp_100mhz,setup_slack_ns,0.519363
maizuru_dsp_100mhz,synth_cells,26518
maizuru_dsp_100mhz,timed_endpoints,29415
maizuru_dsp_100mhz,wire_length_um,1.98333e+06
maizuru_dsp_a1,bench_ingest_words_per_cycle,1
maizuru_dsp_a1,bench_macs_per_cycle,2
maizuru_dsp_a1,cell_area_um2,337790
maizuru_dsp_a1,core_area_um2,4.24124e+06
maizuru_dsp_a1,die_area_um2,4.32907e+06
maizuru_dsp_a1,excepted_endpoints,652
maizuru_dsp_a1,exceptions,18
maizuru_dsp_a1,hold_slack_ns,0.091289
maizuru_dsp_a1,max_delays_ns,12
maizuru_dsp_a1,period_ns,12
maizuru_dsp_a1,power_mw,84.8051
maizuru_dsp_a1,setup_slack_ns,0.834683
maizuru_dsp_a1,synth_cells,26064
maizuru_dsp_a1,timed_endpoints,29415
maizuru_dsp_a1,wire_length_um,1.98994e+06
maizuru_dsp_compact,bench_ingest_words_per_cycle,1
maizuru_dsp_compact,bench_macs_per_cycle,2
maizuru_dsp_compact,cell_area_um2,330945
maizuru_dsp_compact,core_area_um2,3.18556e+06
maizuru_dsp_compact,die_area_um2,3.26305e+06
maizuru_dsp_compact,excepted_endpoints,652
maizuru_dsp_compact,exceptions,18
maizuru_dsp_compact,hold_slack_ns,0.098365
maizuru_dsp_compact,max_delays_ns,12
maizuru_dsp_compact,period_ns,12
maizuru_dsp_compact,power_mw,65.1331
maizuru_dsp_compact,setup_slack_ns,1.98584
maizuru_dsp_compact,synth_cells,24803
maizuru_dsp_compact,timed_endpoints,29383
maizuru_dsp_compact,wire_length_um,2.01206e+06
maizuru_dsp_five_macro,bench_ingest_words_per_cycle,1
maizuru_dsp_five_macro,bench_macs_per_cycle,2
maizuru_dsp_five_macro,cell_area_um2,331718
maizuru_dsp_five_macro,core_area_um2,2.76359e+06
maizuru_dsp_five_macro,die_area_um2,2.83717e+06
maizuru_dsp_five_macro,excepted_endpoints,716
maizuru_dsp_five_macro,exceptions,18
maizuru_dsp_five_macro,hold_slack_ns,0.128135
maizuru_dsp_five_macro,max_delays_ns,12
maizuru_dsp_five_macro,period_ns,12
maizuru_dsp_five_macro,power_mw,61.9649
maizuru_dsp_five_macro,setup_slack_ns,1.84388
maizuru_dsp_five_macro,synth_cells,25123
maizuru_dsp_five_macro,timed_endpoints,29321
maizuru_dsp_five_macro,wire_length_um,1.91484e+06
