"""XOR of two layouts on every layer through li1; exits 1 where any of them differs."""

import argparse
import sys

import klayout.db as db

# layers above li1: mcon, met1 to met5 and their vias, in the kit's GDS numbering
METAL_LAYERS = {68, 69, 70, 71, 72}
MCON = (67, 44)


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"xor: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    first, first_top = load(args.first)
    second, second_top = load(args.second)
    store = db.DeepShapeStore()

    layers = {(info.layer, info.datatype) for info in first.layer_infos()}
    layers |= {(info.layer, info.datatype) for info in second.layer_infos()}
    compared = sorted(pair for pair in layers if pair[0] not in METAL_LAYERS and pair != MCON)
    if not compared:
        sys.exit("xor: no layer through li1 to compare")

    lines = []
    failed = 0
    for layer, datatype in compared:
        regions = []
        for layout, top in ((first, first_top), (second, second_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        if count:
            failed += 1
            box = difference.bbox()
            lines.append(f"{layer}/{datatype} differs: {count} shapes within {box}")
        else:
            lines.append(f"{layer}/{datatype} equal ({regions[0].count()} shapes)")

    lines.append(f"xor: {len(compared)} layers through li1 compared, {failed} differ")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
