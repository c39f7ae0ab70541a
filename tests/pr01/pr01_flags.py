#!/usr/bin/env python3
"""Verdict on a PR-01 run of a copy with a port clock fault: which memories and directions flagged."""

import argparse
import re
import sys

MEMORIES = {
    "data": ["u_data_memory.u_lane%d" % lane for lane in range(4)],
    "instruction": ["u_instruction_memory.u_slot%d" % slot for slot in range(3)],
}
DIRECTIONS = ["read-after-write", "write-after-read"]

FLAGS = re.compile(r"^(DIRECTED|TOTAL) (\S+) read-after-write (\d+) write-after-read (\d+)$")
READS_ONLY = re.compile(r"^READS ONLY (.*): (\d+) collisions flagged$")


def read_log(path):
    counts = {"DIRECTED": {}, "TOTAL": {}}
    reads_only = []
    endings = []
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = FLAGS.match(line)
            if match:
                part, macro = match.group(1), match.group(2)
                counts[part][macro] = dict(zip(DIRECTIONS, (int(match.group(3)), int(match.group(4)))))
                continue
            match = READS_ONLY.match(line)
            if match:
                reads_only.append((match.group(1), int(match.group(2))))
                continue
            if line == "PR01 PASS" or re.match(r"^seed \d+: ", line):
                endings.append(line)
    return counts, reads_only, endings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("status", type=int, help="exit status of the simulation")
    parser.add_argument("expected", nargs="+", metavar="MEMORY:DIRECTION",
                        help="a memory and direction that must flag, in every macro of the memory")
    args = parser.parse_args()

    expected = set()
    for item in args.expected:
        memory, _, direction = item.partition(":")
        if memory not in MEMORIES or direction not in DIRECTIONS:
            parser.error("unknown memory or direction: %s" % item)
        expected.add((memory, direction))

    counts, reads_only, endings = read_log(args.log)
    problems = []

    # the bench must have run to its end and failed
    for part in counts:
        missing = [macro for names in MEMORIES.values() for macro in names if macro not in counts[part]]
        if missing:
            problems.append("no %s flags for %s" % (part, " ".join(missing)))
    if not any(line.startswith("seed ") for line in endings):
        problems.append("no summary line")
    if "PR01 PASS" in endings or args.status == 0:
        problems.append("the run passed")
    if not reads_only:
        problems.append("no reads-only phase")
    for phase, flags in reads_only:
        if flags:
            problems.append("%d flags in the reads-only phase '%s'" % (flags, phase))
    if problems:
        print("; ".join(problems))
        return 1

    # Every macro of an expected memory must flag in the directed phases, which a fault in one instance
    # alone then also fails. A memory and direction not expected must stay clean through the whole run.
    summary = []
    for memory, macros in MEMORIES.items():
        for direction in DIRECTIONS:
            directed = [counts["DIRECTED"][macro][direction] for macro in macros]
            total = sum(counts["TOTAL"][macro][direction] for macro in macros)
            flagged = sum(1 for count in directed if count)
            if (memory, direction) in expected:
                if flagged < len(macros):
                    problems.append("%s %s flagged by %d of %d macros in the directed phases"
                                    % (memory, direction, flagged, len(macros)))
            elif total:
                problems.append("%s %s flagged %d times, not expected" % (memory, direction, total))
            if total:
                summary.append("%s %s %d (directed %s)" % (memory, direction, total,
                                                          "/".join(str(count) for count in directed)))

    print("; ".join(problems + summary) if problems else "; ".join(summary))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
