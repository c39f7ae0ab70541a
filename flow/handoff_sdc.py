"""Writes a mode's constraints for hand-off, with the port budgets counted from numbers in place of the
reference registers of the sign-off command's sdc.tcl."""

import re
import sys

source, slow_arrivals, fast_arrivals, target = sys.argv[1:5]


def arrivals(path):
    table = {}
    with open(path) as lines:
        for line in lines:
            clock, time = line.split()
            table[clock] = float(time)
    return table


slow = arrivals(slow_arrivals)
fast = arrivals(fast_arrivals)
table = " ".join(f"{clock} {{max {slow[clock]:.4f} min {fast[clock]:.4f}}}" for clock in sorted(slow))
delay = re.compile(r"^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.*)$")
reference = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")

out = []
with open(source) as lines:
    for line in lines:
        line = line.rstrip("\n")
        if line.strip() == "source /opt/signoff/sdc.tcl":
            out.append("# mean clock arrival at the registers of the routed layout (ns): slow corner for maximum")
            out.append("# delays, fast corner for minimum delays")
            for clock in sorted(slow):
                out.append(f"#   {clock}: max {slow[clock]:.4f}, min {fast[clock]:.4f}")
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
            arrival = f"[dict get $clock_arrival [lindex ${variable} 1] {bound}]"
            out.append(f"{indent}{command} {{*}}${variable} -{bound} [expr {{{value} {sign} {arrival}}}] {rest}")
            continue
        if "at_mean_arrival" in line or "reference_pin" in line or "/opt/signoff" in line:
            sys.exit(f"handoff_sdc: line not converted: {line}")
        out.append(line)

with open(target, "w") as output:
    output.write("\n".join(out) + "\n")
