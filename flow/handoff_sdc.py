"""Writes a mode's constraints at one corner for hand-off, with the port budgets counted from numbers in
place of the reference registers of the sign-off command's sdc.tcl. The reference is the mean clock
arrival at the registers, which differs by corner, so each corner gets a file of its own."""

import re
import sys

source, arrivals_path, target = sys.argv[1:4]

arrival = {}
with open(arrivals_path) as lines:
    for line in lines:
        clock, time = line.split()
        arrival[clock] = float(time)

table = " ".join(f"{clock} {arrival[clock]:.4f}" for clock in sorted(arrival))
delay = re.compile(r"^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.*)$")
reference = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")

out = []
with open(source) as lines:
    for line in lines:
        line = line.rstrip("\n")
        if line.strip() == "source /opt/signoff/sdc.tcl":
            out.append("# mean clock arrival at the registers of the routed layout at this corner (ns)")
            for clock in sorted(arrival):
                out.append(f"#   {clock}: {arrival[clock]:.4f}")
            out.append(f"set clock_arrival {{{table}}}")
            continue
        match = reference.match(line)
        if match:
            out.append(f"set {match.group(1)} {{-clock {match.group(2)}}}")
            continue
        match = delay.match(line)
        if match:
            indent, command, variable, bound, value, rest = match.groups()
            sign = "+" if command == "set_input_delay" else "-"
            arrival_term = f"[dict get $clock_arrival [lindex ${variable} 1]]"
            out.append(f"{indent}{command} {{*}}${variable} -{bound} [expr {{{value} {sign} {arrival_term}}}] {rest}")
            continue
        if "at_mean_arrival" in line or "reference_pin" in line or "/opt/signoff" in line:
            sys.exit(f"handoff_sdc: line not converted: {line}")
        out.append(line)

with open(target, "w") as output:
    output.write("\n".join(out) + "\n")
