#!/usr/bin/env python3
"""Verdict on a run of the banked data memory test on a faulty copy: which banks and directions flagged."""

import argparse
import re
import sys

BANKS = ["bank0", "bank1"]
DIRECTIONS = ["read-after-write", "write-after-read", "read-meets-partial-write", "masked-write",
              "read-wait", "read-bound", "data", "select"]

# a wrong squash or grant of port 0, after which the reference's contents may differ from the banks'
GRANT_ERRORS = ["arbitration", "read-bound"]

PARTS = "DIRECTED|TOTAL|FIRST GRANT ERROR"
FLAGS = re.compile(r"^(%s) (bank\d) " % PARTS + " ".join(r"%s (\d+)" % name for name in DIRECTIONS) + "$")
ARBITRATION = re.compile(r"^(%s) arbitration (\d+)$" % PARTS)
READS_ONLY = re.compile(r"^READS ONLY (.*): (\d+) collisions flagged$")
SUMMARY = re.compile(r"^seed \d+: \d+ checks, \d+ mismatches, \d+ collisions flagged$")


def read_log(path):
    counts = {"DIRECTED": {}, "TOTAL": {}, "FIRST GRANT ERROR": {}}
    arbitration = {}
    reads_only = []
    summary = False
    verdicts = []
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = FLAGS.match(line)
            if match:
                values = [int(value) for value in match.groups()[2:]]
                counts[match.group(1)][match.group(2)] = dict(zip(DIRECTIONS, values))
                continue
            match = ARBITRATION.match(line)
            if match:
                arbitration[match.group(1)] = int(match.group(2))
                continue
            match = READS_ONLY.match(line)
            if match:
                reads_only.append((match.group(1), int(match.group(2))))
                continue
            if SUMMARY.match(line):
                summary = True
            elif line in ("BANKED PASS", "BANKED FAIL"):
                verdicts.append(line)
    return counts, arbitration, reads_only, summary, verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("status", type=int, help="exit status of the simulation")
    parser.add_argument("expected", nargs="+", metavar="BANK:DIRECTION",
                        help="a bank and direction that must flag in the directed phases, or 'arbitration'")
    args = parser.parse_args()

    expected = set()
    arbitration_expected = False
    for item in args.expected:
        if item == "arbitration":
            arbitration_expected = True
            continue
        bank, _, direction = item.partition(":")
        if bank not in BANKS or direction not in DIRECTIONS:
            parser.error("unknown bank or direction: %s" % item)
        expected.add((bank, direction))

    try:
        counts, arbitration, reads_only, summary, verdicts = read_log(args.log)
    except OSError as error:
        print("cannot read the log: %s" % error)
        return 1
    problems = []

    # the bench must have run to its end and failed
    for part in ("DIRECTED", "TOTAL"):
        missing = [bank for bank in BANKS if bank not in counts[part]]
        if missing:
            problems.append("no %s flags for %s" % (part, " ".join(missing)))
        if part not in arbitration:
            problems.append("no %s arbitration count" % part)
    if not summary:
        problems.append("no summary line")
    if verdicts != ["BANKED FAIL"]:
        problems.append("verdict lines %s" % (verdicts or "missing"))
    if args.status == 0:
        problems.append("the run exited with status 0")
    if not reads_only:
        problems.append("no reads-only phase")
    for phase, flags in reads_only:
        if flags:
            problems.append("%d flags in the reads-only phase '%s'" % (flags, phase))
    if problems:
        print("; ".join(problems))
        return 1

    # An expected bank and direction must flag in the directed phases, and so must the port 0 arbitration
    # where it is expected. Every other pair, and the arbitration where it is not expected, must stay clean
    # through the whole run. A wrong squash or grant (an arbitration or read-bound flag) sends the
    # reference's contents apart from the banks', so where one is expected, later flags of any bank and
    # direction may follow. Every flag raised up to and including the first such error must be expected.
    grant_expected = arbitration_expected or any(direction in GRANT_ERRORS for _, direction in expected)
    summary_items = []
    if grant_expected:
        first = counts["FIRST GRANT ERROR"]
        if "FIRST GRANT ERROR" not in arbitration or any(bank not in first for bank in BANKS):
            problems.append("no wrong squash or grant")
        else:
            early = []
            if arbitration["FIRST GRANT ERROR"] and not arbitration_expected:
                early.append("arbitration")
            early += ["%s %s" % (bank, direction) for bank in BANKS for direction in DIRECTIONS
                      if first[bank][direction] and (bank, direction) not in expected]
            if early:
                problems.append("flagged up to the first wrong squash or grant: %s" % ", ".join(early))
    if arbitration_expected:
        if not arbitration["DIRECTED"]:
            problems.append("arbitration not flagged in the directed phases")
    elif arbitration["TOTAL"] and not grant_expected:
        problems.append("arbitration mismatches %d, not expected" % arbitration["TOTAL"])
    if arbitration["TOTAL"]:
        summary_items.append("arbitration %d (directed %d)" % (arbitration["TOTAL"], arbitration["DIRECTED"]))
    for bank in BANKS:
        for direction in DIRECTIONS:
            directed = counts["DIRECTED"][bank][direction]
            total = counts["TOTAL"][bank][direction]
            if (bank, direction) in expected:
                if not directed:
                    problems.append("%s %s not flagged in the directed phases" % (bank, direction))
            elif total and not grant_expected:
                problems.append("%s %s flagged %d times, not expected" % (bank, direction, total))
            if total:
                summary_items.append("%s %s %d (directed %d)" % (bank, direction, total, directed))

    print("; ".join(problems + summary_items))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
