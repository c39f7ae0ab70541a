"""Bad input of the hand-off constraints check: the first maximum output delay of a plain hand-off SDC,
raised by 1 ns, as a file whose port budget no longer matches the numeric constraints it claims to be."""

import re
import sys

source, target = sys.argv[1:3]
done = False
out = []
with open(source) as lines:
    for line in lines:
        match = re.match(r"^set_output_delay ([-0-9.]+) (.* -max .*)$", line.rstrip("\n"))
        if match and not done:
            line = f"set_output_delay {float(match.group(1)) + 1.0:.4f} {match.group(2)}\n"
            done = True
        out.append(line)
if not done:
    sys.exit(f"raise_output_delay: no maximum output delay in {source}")
with open(target, "w") as output:
    output.writelines(out)
