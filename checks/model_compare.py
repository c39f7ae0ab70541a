"""Compares the worst slack at each port of the flat block with the same slack through its timing model.
Fails on a port that is timed on one side only, a model slack above the flat one by more than the allowed
optimism or below it by more than the allowed pessimism, or too few timed ports."""

import sys

flat_path, model_path = sys.argv[1:3]
optimism, pessimism, least = float(sys.argv[3]), float(sys.argv[4]), int(sys.argv[5])


def slacks(path):
    table = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL {path}:{number}: not 'port max min': {line.rstrip()}")
            table[fields[0]] = fields[1:]
    return table


flat = slacks(flat_path)
model = slacks(model_path)
faults = []
if set(flat) != set(model):
    faults.append(f"ports differ: {sorted(set(flat) ^ set(model))[:5]}")
timed = 0
worst = (0.0, "-", "-")
for port in sorted(set(flat) & set(model)):
    for index, delay in enumerate(("max", "min")):
        left, right = flat[port][index], model[port][index]
        if (left == "none") != (right == "none"):
            faults.append(f"{port} {delay}: flat {left}, model {right}")
            continue
        if left == "none":
            continue
        timed += 1
        difference = float(right) - float(left)
        if abs(difference) > abs(worst[0]):
            worst = (difference, port, delay)
        if difference > optimism or -difference > pessimism:
            faults.append(f"{port} {delay}: flat {left} ns, model {right} ns")
if timed < least:
    faults.append(f"only {timed} port slacks timed, at least {least} expected")
for fault in faults[:10]:
    print(f"FAIL {fault}")
if len(faults) > 10:
    print(f"FAIL and {len(faults) - 10} more")
print(f"{timed} port slacks compared, largest difference of model from flat {worst[0]:+.4f} ns at {worst[1]} "
      f"({worst[2]}), allowed +{optimism:.3f} / -{pessimism:.3f} ns")
sys.exit(1 if faults else 0)
