name,figure,value
maizuru_dsp,bench_ingest_words_per_cycle,1
maizuru_dsp,bench_macs_per_cycle,2
maizuru_dsp,cell_area_um2,341827
maizuru_dsp,core_area_um2,4.24124e+06
maizuru_dsp,die_area_um2,4.32907e+06
maizuru_dsp,excepted_endpoints,636
maizuru_dsp,exceptions,18
maizuru_dsp,hold_slack_ns,0.073251
maizuru_dsp,max_delays_ns,12
maizuru_dsp,period_ns,12
maizuru_dsp,power_mw,85.2252
maizuru_dsp,setup_slack_ns,2.1312
maizuru_dsp,synth_cells,25939
maizuru_dsp,timed_endpoints,29399
maizuru_dsp,wire_length_um,2.03643e+06
maizuru_dsp_100mhz,bench_ingest_words_per_cycle,1
maizuru_dsp_100mhz,bench_macs_per_cycle,2
maizuru_dsp_100mhz,cell_area_um2,341844
maizuru_dsp_100mhz,core_area_um2,4.24124e+06
maizuru_dsp_100mhz,die_area_um2,4.32907e+06
maizuru_dsp_100mhz,excepted_endpoints,636
maizuru_dsp_100mhz,exceptions,18
maizuru_dsp_100mhz,hold_slack_ns,0.101594
maizuru_dsp_100mhz,max_delays_ns,10
maizuru_dsp_100mhz,period_ns,10
maizuru_dsp_100mhz,power_mw,100.7
maizuru_dsp_100mhz,setup_slack_ns,0.494417
maizuru_dsp_100mhz,synth_cells,26437
maizuru_dsp_100mhz,timed_endpoints,29415
maizuru_dsp_100mhz,wire_length_um,1.96822e+06
maizuru_dsp_a1,bench_ingest_words_per_cycle,1
maizuru_dsp_a1,bench_macs_per_cycle,2
maizuru_dsp_a1,cell_area_um2,341827
maizuru_dsp_a1,core_area_um2,4.24124e+06
maizuru_dsp_a1,die_area_um2,4.32907e+06
maizuru_dsp_a1,excepted_endpoints,636
maizuru_dsp_a1,exceptions,18
maizuru_dsp_a1,hold_slack_ns,0.073251
maizuru_dsp_a1,max_delays_ns,12
maizuru_dsp_a1,period_ns,12
maizuru_dsp_a1,power_mw,85.2496
maizuru_dsp_a1,setup_slack_ns,0.546517
maizuru_dsp_a1,synth_cells,26065
maizuru_dsp_a1,timed_endpoints,29415
maizuru_dsp_a1,wire_length_um,2.03971e+06
maizuru_dsp_compact,bench_ingest_words_per_cycle,1
maizuru_dsp_compact,bench_macs_per_cycle,2
maizuru_dsp_compact,cell_area_um2,332599
maizuru_dsp_compact,core_area_um2,3.18556e+06
maizuru_dsp_compact,die_area_um2,3.26305e+06
maizuru_dsp_compact,excepted_endpoints,636
maizuru_dsp_compact,exceptions,18
maizuru_dsp_compact,hold_slack_ns,0.093422
maizuru_dsp_compact,max_delays_ns,12
maizuru_dsp_compact,period_ns,12
maizuru_dsp_compact,power_mw,64.2295
maizuru_dsp_compact,setup_slack_ns,1.83667
maizuru_dsp_compact,synth_cells,24768
maizuru_dsp_compact,timed_endpoints,29383
maizuru_dsp_compact,wire_length_um,2.07514e+06
maizuru_dsp_five_macro,bench_ingest_words_per_cycle,1
maizuru_dsp_five_macro,bench_macs_per_cycle,2
maizuru_dsp_five_macro,cell_area_um2,327859
maizuru_dsp_five_macro,core_area_um2,2.76359e+06
maizuru_dsp_five_macro,die_area_um2,2.83717e+06
maizuru_dsp_five_macro,excepted_endpoints,700
maizuru_dsp_five_macro,exceptions,18
maizuru_dsp_five_macro,hold_slack_ns,0.115448
maizuru_dsp_five_macro,max_delays_ns,12
maizuru_dsp_five_macro,period_ns,12
maizuru_dsp_five_macro,power_mw,60.8527
maizuru_dsp_five_macro,setup_slack_ns,2.04911
maizuru_dsp_five_macro,synth_cells,24880
maizuru_dsp_five_macro,timed_endpoints,29311
maizuru_dsp_five_macro,wire_length_um,1.94407e+06
