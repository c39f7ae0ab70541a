include = ["signoff/maizuru_dsp.limits.toml", "signoff/maizuru_dsp.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/maizuru_dsp.synth.v"
def = "build/pnr/maizuru_dsp.final.def"
gds = "build/pnr/maizuru_dsp.final.gds"

[[mode]]
name = "func"
sdc = ["constraints/maizuru_dsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maizuru_dsp_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/pnr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/pnr/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["model/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched after global placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from core_clk to fab_clk flops"

[[timing.macro_pin]]
name = ["u_imem.u_slot*.u_macro/addr0*", "u_imem.u_slot*.u_macro/addr1*", "u_imem.u_slot*.u_macro/wmask0*", "u_dmem.u_lane*.u_macro/addr0*", "u_dmem.u_lane*.u_macro/addr1*", "u_dmem.u_lane*.u_macro/wmask0*"]
reason = "the SRAMs' 0.04 ns address and mask slew limit is below what any cell drives; held to the constraints' 1.0 ns"

# the stream and event ports in shift mode, where both clocks come from one 50 ns tester clock
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "thread_event*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_stream.u_in_fifo.wr_ptr_gray_q", "u_stream.u_in_fifo.rd_ptr_gray_q", "u_stream.u_out_fifo.wr_ptr_gray_q", "u_stream.u_out_fifo.rd_ptr_gray_q"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_stream.fab_rst_q", "u_stream.u_fab_reset_sync.stage2_q"]
reason = "the fabric reset into the core side, and the core side's answer back, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_stream.u_in_fifo.storage_q", "u_stream.u_out_fifo.storage_q"]
reason = "FIFO words, read only from entries that the synchronized write pointer has passed"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep"]
reason = "the interface specification ignores inbound tkeep, since each command's count gives its words; the port stays for the hub's AXI4-Stream interface"

# the port scenarios that the locked testbench does not reach
[[extra_bench]]
top = "ports_tb"
files = ["model/maizuru_model_pkg.sv", "tb/maizuru_asm_pkg.sv", "tb/maizuru_tb_pkg.sv", "tb/maizuru_axis_checker.sv", "tests/ports/ports_tb.sv"]
plusargs = ["+test=read_wait +seed=1", "+test=second_reset +seed=1", "+test=owed_commands +seed=1", "+test=read_wait +seed=2", "+test=second_reset +seed=2", "+test=owed_commands +seed=2"]
