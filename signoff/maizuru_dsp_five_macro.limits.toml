kind = "block"
kit = "sky130hd"
cells = 52300

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "thread_event*"
modes = ["func"]
output_ns = [0.0, 5.4]
load_ff = 25

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "bench_macs_per_cycle"
min = 2.0

[[goal]]
figure = "bench_ingest_words_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 2850000

[[goal]]
figure = "power_mw"
max = 63.0

[[goal]]
figure = "setup_slack_ns"
min = 0.6
