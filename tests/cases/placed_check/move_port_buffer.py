#!/usr/bin/env python3
"""Copy a placed DEF with one input's port buffer moved away from its pin, a bad input for the port
buffer item of the placed check.

usage: move_port_buffer.py IN.def OUT.def PORT ROWS

The cell that the port's net drives moves ROWS rows up, 2.72 um each, from its place beside the pin.
"""

import re
import sys


def main():
    source, target, port, rows = sys.argv[1:5]
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    net = re.search(r"^\s*- " + re.escape(port) + r" \( PIN " + re.escape(port) + r" \) \( (\S+) A \)", text, re.M)
    if not net:
        sys.exit(f"move_port_buffer: no net of {port} that drives one cell in {source}")
    cell = net.group(1)
    component = re.compile(r"^(\s*- " + re.escape(cell) + r" \S+ .*?\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\w+)",
                           re.M)
    match = component.search(text)
    if not match:
        sys.exit(f"move_port_buffer: no placed component {cell} in {source}")
    y = int(match.group(3)) + round(int(rows) * 2.72 * units)
    orient = match.group(5) if int(rows) % 2 == 0 else {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}[match.group(5)]
    text = text[:match.start()] + f"{match.group(1)}{match.group(2)} {y}{match.group(4)}{orient}" + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
