#!/usr/bin/env python3
import json
import sys
from pathlib import Path

CELLS_LIB = """library (case_cells) {
    capacitive_load_unit (1, pf);
    voltage_unit : "1V";
    cell ("sky130_fd_sc_hd__inv_2") {
        pin ("A") { direction : "input"; clock : "false"; }
        pin ("Y") { direction : "output"; function : "(!A)"; }
    }
    cell ("sky130_fd_sc_hd__buf_1") {
        pin ("A") { direction : "input"; }
        pin ("X") { direction : "output"; function : "(A)"; }
    }
    cell ("sky130_fd_sc_hd__nand2_1") {
        pin ("A") { direction : "input"; }
        pin ("B") { direction : "input"; }
        pin ("Y") { direction : "output"; function : "(!A) | (!B)"; }
    }
    cell ("sky130_fd_sc_hd__sdfxtp_1") {
        ff ("IQ", "IQ_N") { clocked_on : "CLK"; next_state : "(D&!SCE) | (SCD&SCE)"; }
        pin ("CLK") { direction : "input"; clock : "true"; }
        pin ("D") { direction : "input"; }
        pin ("SCD") { direction : "input"; }
        pin ("SCE") { direction : "input"; }
        pin ("Q") { direction : "output"; function : "IQ"; }
    }
    cell ("sky130_fd_sc_hd__sdlclkp_1") {
        clock_gating_integrated_cell : "latch_posedge_precontrol";
        pin ("CLK") { direction : "input"; clock : "true"; clock_gate_clock_pin : "true"; }
        pin ("GATE") { direction : "input"; clock_gate_enable_pin : "true"; }
        pin ("SCE") { direction : "input"; clock_gate_test_pin : "true"; }
        pin ("GCLK") { direction : "output"; clock_gate_out_pin : "true"; function : "(CLK*M0)"; }
    }
}
"""


def macro_lib(cell, energy):
    clock_power = f"""internal_power () {{
                rise_power (scalar) {{ values ("{energy}"); }}
                fall_power (scalar) {{ values ("{energy}"); }}
            }}"""
    return f"""library ({cell}_lib) {{
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1mA";
    capacitive_load_unit (1, pF);
    cell ({cell}) {{
        pin (clk0) {{ clock : true; direction : input; {clock_power} }}
        pin (csb0) {{ direction : input; }}
        pin (web0) {{ direction : input; }}
        pin (clk1) {{ clock : true; direction : input; {clock_power} }}
        pin (csb1) {{ direction : input; }}
        bus (dout1) {{ direction : output; pin (dout1[1:0]) {{ }} }}
    }}
}}
"""


NETLIST = r"""module maizuru_dsp (core_clk, din, dout);
 input core_clk;
 input din;
 output dout;

 wire clknet_0_core_clk;
 wire clknet_1_core_clk;
 wire gated_clk;
 wire _001_;
 wire _002_;
 wire _003_;
 wire \u_regs.data_q[0] ;
 wire \u_stream.u_in_fifo.storage_q[0][0] ;
 wire [1:0] unused_read;

 sky130_fd_sc_hd__inv_2 clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 sky130_fd_sc_hd__inv_2 clkbuf_1_core_clk (.A(clknet_0_core_clk),
    .Y(clknet_1_core_clk));
 sky130_fd_sc_hd__sdlclkp_1 \u_regs.u_clock_gate.u_icg  (.CLK(clknet_1_core_clk),
    .GATE(_003_),
    .SCE(din),
    .GCLK(gated_clk));
 sky130_fd_sc_hd__sdfxtp_1 \u_regs.data_q[0]$_DFFE_PP_  (.CLK(gated_clk),
    .D(_001_),
    .SCD(din),
    .SCE(din),
    .Q(\u_regs.data_q[0] ));
 sky130_fd_sc_hd__sdfxtp_1 \u_stream.u_in_fifo.storage_q[0][0]$_DFFE_PP_  (.CLK(clknet_1_core_clk),
    .D(_002_),
    .SCD(\u_regs.data_q[0] ),
    .SCE(din),
    .Q(\u_stream.u_in_fifo.storage_q[0][0] ));
 sky130_fd_sc_hd__nand2_1 _001_ (.A(din),
    .B(\u_stream.u_in_fifo.storage_q[0][0] ),
    .Y(_001_));
 sky130_fd_sc_hd__nand2_1 _002_ (.A(\u_regs.data_q[0] ),
    .B(din),
    .Y(_002_));
 sky130_fd_sc_hd__inv_2 _003_ (.A(din),
    .Y(_003_));
 sky130_fd_sc_hd__buf_1 rebuffer1 (.A(\u_stream.u_in_fifo.storage_q[0][0] ),
    .X(dout));
 sky130_sram_1kbyte_1rw1r_8x1024_8 \u_dmem.u_lane0.u_macro  (.clk0(clknet_1_core_clk),
    .csb0(\u_regs.data_q[0] ),
    .web0(din),
    .clk1(clknet_1_core_clk),
    .csb1(din),
    .dout1(unused_read));
endmodule
"""

# instance, cell, class, internal and switching power in W
INSTANCES = [
    ("clkbuf_0_core_clk", "sky130_fd_sc_hd__inv_2", "clock", 2.0e-5, 3.0e-5),
    ("clkbuf_1_core_clk", "sky130_fd_sc_hd__inv_2", "clock", 2.5e-5, 4.0e-5),
    ("u_regs.u_clock_gate.u_icg", "sky130_fd_sc_hd__sdlclkp_1", "clock", 3.0e-6, 1.0e-6),
    ("u_regs.data_q[0]$_DFFE_PP_", "sky130_fd_sc_hd__sdfxtp_1", "sequential", 1.0e-6, 2.0e-7),
    ("u_stream.u_in_fifo.storage_q[0][0]$_DFFE_PP_", "sky130_fd_sc_hd__sdfxtp_1", "sequential", 3.0e-6, 1.0e-7),
    ("_001_", "sky130_fd_sc_hd__nand2_1", "combinational", 4.0e-7, 3.0e-7),
    ("_002_", "sky130_fd_sc_hd__nand2_1", "combinational", 5.0e-7, 2.0e-7),
    ("_003_", "sky130_fd_sc_hd__inv_2", "combinational", 1.0e-7, 1.0e-7),
    ("rebuffer1", "sky130_fd_sc_hd__buf_1", "combinational", 6.0e-7, 9.0e-7),
    ("u_dmem.u_lane0.u_macro", "sky130_sram_1kbyte_1rw1r_8x1024_8", "macro", 3.1297e-3, 4.0e-6),
    ("FILLER_0_0", "sky130_fd_sc_hd__fill_1", "physical", 0.0, 0.0),
    ("TAP_0", "sky130_fd_sc_hd__tapvpwrvgnd_1", "physical", 0.0, 0.0),
]
LEAKAGE_W = 1.0e-11
FIXED_MW = 3.0

# pin, transitions per second, static probability
ACTIVITY = [
    ("core_clk", 1.66667e8, 0.5),
    ("din", 2.0e6, 0.4),
    ("clkbuf_0_core_clk.A", 1.66667e8, 0.5),
    ("clkbuf_0_core_clk.Y", 1.66667e8, 0.5),
    ("clkbuf_1_core_clk.A", 1.66667e8, 0.5),
    ("clkbuf_1_core_clk.Y", 1.66667e8, 0.5),
    ("u_regs.u_clock_gate.u_icg.CLK", 1.66667e8, 0.5),
    ("u_regs.u_clock_gate.u_icg.GATE", 1.0e6, 0.1),
    ("u_regs.u_clock_gate.u_icg.GCLK", 1.66667e7, 0.05),
    ("u_regs.data_q[0]$_DFFE_PP_.CLK", 1.66667e7, 0.05),
    ("u_regs.data_q[0]$_DFFE_PP_.D", 3.0e6, 0.5),
    ("u_regs.data_q[0]$_DFFE_PP_.Q", 4.0e5, 0.5),
    ("u_stream.u_in_fifo.storage_q[0][0]$_DFFE_PP_.CLK", 1.66667e8, 0.5),
    ("u_stream.u_in_fifo.storage_q[0][0]$_DFFE_PP_.D", 8.0e5, 0.2),
    ("u_stream.u_in_fifo.storage_q[0][0]$_DFFE_PP_.Q", 8.0e5, 0.2),
    ("u_dmem.u_lane0.u_macro.clk0", 1.66667e8, 0.5),
    ("u_dmem.u_lane0.u_macro.clk1", 1.66667e8, 0.5),
    ("u_dmem.u_lane0.u_macro.csb0", 6.0e5, 0.25),
    ("u_dmem.u_lane0.u_macro.csb1", 3.0e4, 0.9),
]

LOADER = """foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
"""


def tcl_name(name):
    return name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")


def write_run(root, name, rows, power_offset_mw=0.0, cut=False):
    folder = root / "build" / "signoff" / name
    for sub in ("power", "activity", "layout"):
        (folder / sub).mkdir(parents=True, exist_ok=True)

    (folder / "power" / "cells.lib").write_text(CELLS_LIB)
    (folder / "power" / "macro0.lib").write_text(macro_lib("sky130_sram_1kbyte_1rw1r_8x1024_8", "9.38942"))
    (folder / "power" / "macro1.lib").write_text(macro_lib("sky130_sram_2kbyte_1rw1r_32x512_8", "13.8084"))
    (folder / "power" / "power.tcl").write_text('set ::so::libs [list "cells.lib" "macro0.lib" "macro1.lib"]\n')
    (folder / "power" / "clocks.tcl").write_text(f'set ::so::root "{root.resolve()}"\n')
    (folder / "power" / "mode.sdc").write_text("create_clock -name core_clk -period 12.000000000 "
                                               "[get_ports {core_clk}]\n")
    (folder / "layout" / "final.v").write_text(NETLIST)

    activity = [f'set "::so::activity({tcl_name(pin)})" {{{rate:g} {probability:g}}}'
                for pin, rate, probability in ACTIVITY]
    (folder / "activity" / "activity.tcl").write_text("\n".join(activity) + "\n" + LOADER)

    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    groups = {}
    for instance, cell, kind, internal, switching in rows:
        leakage = 0.0 if kind == "physical" else LEAKAGE_W
        total = internal + switching + leakage
        lines.append(f"{instance}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{total!r}")
        groups[kind] = groups.get(kind, 0.0) + total * 1e3
    text = "\n".join(lines) + "\n"
    if cut:
        text = text[:-25]
    (folder / "power" / "instances.tsv").write_text(text)

    figures = {
        "power_mw": sum(groups.values()) + FIXED_MW + power_offset_mw,
        "macro_power_mw": groups["macro"] + FIXED_MW,
        "clock_power_mw": groups["clock"],
        "sequential_power_mw": groups["sequential"],
        "combinational_power_mw": groups["combinational"],
    }
    (folder / "report.json").write_text(json.dumps({"name": "case", "figures": figures}, indent=1) + "\n")


def main(root):
    root = Path(root)
    (root / "signoff").mkdir(parents=True, exist_ok=True)
    (root / "signoff" / "case.toml").write_text('include = ["signoff/case.limits.toml"]\n')
    (root / "signoff" / "case.limits.toml").write_text(
        "[power]\nmacro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 3.0\n")

    write_run(root, "whole", INSTANCES)
    write_run(root, "cut", INSTANCES, cut=True)
    write_run(root, "dropped", [row for row in INSTANCES if row[0] != "u_regs.data_q[0]$_DFFE_PP_"])
    write_run(root, "offset", INSTANCES, power_offset_mw=0.5)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: make_runs.py FOLDER")
    main(sys.argv[1])
