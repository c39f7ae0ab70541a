#!/usr/bin/env python3
"""Copy a placed DEF with one more site row, a bad input for the placed check's routing-only rule.

usage: add_row.py IN.def OUT.def X_UM Y_UM SITES

The row starts at (X_UM, Y_UM) and holds SITES sites of unithd; it goes after the DEF's last row.
"""

import sys


def main():
    source, target, x_um, y_um, sites = sys.argv[1:6]
    with open(source) as handle:
        lines = handle.readlines()
    units = None
    last_row = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if words[:1] == ["ROW"]:
            last_row = index
    if units is None or last_row is None:
        sys.exit(f"add_row: no units or no row in {source}")
    x = round(float(x_um) * units)
    y = round(float(y_um) * units)
    lines.insert(last_row + 1, f"ROW ROW_added unithd {x} {y} N DO {int(sites)} BY 1 STEP {round(0.46 * units)} 0 ;\n")
    with open(target, "w") as handle:
        handle.writelines(lines)


main()
