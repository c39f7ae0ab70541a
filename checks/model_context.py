"""Writes the context of the timing-model check: a top with one instance of the block's model, with the
block's own ports, and the block's constraints without what names the block's inside (exceptions on its
cells, derates of the SRAMs). The global derates stay, because the model holds nominal delays."""

import re
import sys

netlist, constraints, top_path, top_constraints = sys.argv[1:5]

with open(netlist) as text:
    source = text.read()
header = re.search(r"module maizuru_dsp \((.*?)\);(.*?)\n\s*\n", source, re.S)
if not header:
    sys.exit(f"model_context: no module header in {netlist}")
ports = [name.strip() for name in header.group(1).split(",")]
declarations = [line.strip() for line in header.group(2).splitlines() if line.strip()]
for line in declarations:
    if not re.match(r"^(input|output|inout)( \[\d+:\d+\])? \w+;$", line):
        sys.exit(f"model_context: unexpected declaration: {line}")

with open(top_path, "w") as out:
    out.write(f"module maizuru_model_top ({', '.join(ports)});\n")
    for line in declarations:
        out.write(f"  {line}\n")
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    out.write(f"  maizuru_dsp u_block (\n    {connections});\nendmodule\n")

kept = ("create_clock", "set_clock_uncertainty", "set_input_delay", "set_output_delay", "set_load",
        "set_driving_cell", "set_case_analysis", "set_max_transition")
out_lines = []
keep = False
continued = False
with open(constraints) as lines:
    for line in lines:
        if not continued:
            command = line.split()[0] if line.split() else ""
            keep = command in kept or (command == "set_timing_derate" and "[" not in line)
        if keep and not line.startswith("#"):
            out_lines.append(line)
        continued = line.rstrip("\n").endswith("\\")
with open(top_constraints, "w") as out:
    out.writelines(out_lines)
