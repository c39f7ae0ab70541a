#!/usr/bin/env python3
"""Copy a placed DEF with its pins where release 1.6's pin file put them, a bad input for the pin rows.

usage: move_pins.py IN.def OUT.def SOUTH_PITCH_UM WEST_PIN WEST_TRACKS

The south row is centred on the core at SOUTH_PITCH_UM and rounded to the met2 tracks, and a pin that
falls off the die goes to the last track inside it. WEST_PIN moves WEST_TRACKS met3 tracks down.
"""

import re
import sys


def main():
    source, target, pitch_um, west_pin, west_tracks = sys.argv[1:6]
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = [int(value) for value in re.findall(r"^ROW \S+ \S+ (\d+) \d+ \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)[0]]
    core_low, core_high = rows[0], rows[0] + rows[1] * rows[2]
    tracks = {}
    for axis, origin, count, step, layer in re.findall(r"^TRACKS ([XY]) (\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
        tracks[(axis, layer)] = (int(origin), int(count), int(step))

    start, end = text.index("\nPINS"), text.index("END PINS")
    pins = text[start:end].split("\n    - ")
    south = [index for index, pin in enumerate(pins) if re.search(r"(PLACED|FIXED) \( -?\d+ 245 \)", pin)]
    south.sort(key=lambda index: int(re.search(r"(?:PLACED|FIXED) \( (-?\d+)", pins[index]).group(1)))
    if len(south) < 2:
        sys.exit(f"move_pins: no south pin row in {source}")

    origin, count, step = tracks[("X", "met2")]
    pitch = round(float(pitch_um) * units)
    first = (core_low + core_high) / 2 - (len(south) - 1) * pitch / 2
    for position, index in enumerate(south):
        x = origin + round((first + position * pitch - origin) / step) * step
        x = min(max(x, origin), origin + (count - 1) * step)
        pins[index] = re.sub(r"(PLACED|FIXED) \( -?\d+ 245 \)", rf"\1 ( {x} 245 )", pins[index])

    origin, count, step = tracks[("Y", "met3")]
    moved = [index for index, pin in enumerate(pins) if pin.split()[0] == west_pin]
    if len(moved) != 1:
        sys.exit(f"move_pins: no pin {west_pin} in {source}")
    match = re.search(r"(?:PLACED|FIXED) \( (\d+) (\d+) \)", pins[moved[0]])
    y = int(match.group(2)) - int(west_tracks) * step
    pins[moved[0]] = pins[moved[0]].replace(match.group(0), match.group(0).replace(f" {match.group(2)} )", f" {y} )"))

    with open(target, "w") as handle:
        handle.write(text[:start] + "\n    - ".join(pins) + text[end:])


if __name__ == "__main__":
    main()
