#!/usr/bin/env python3
"""Selected and clocked port cycles of a data memory in two 512x32 banks, by the bit that picks the bank."""

import argparse
import os
import re
import textwrap

LINE = re.compile(r"^([01]{4}) ([0-9a-f]{3}|---) ([01]) ([0-9a-f]{3}|---)$")
RUN = re.compile(r"^test (\S+), seed (\d+), core_clk ([0-9.]+) ns, fab_clk ([0-9.]+) ns, THREADS (\d+)$")
CYCLES = re.compile(r"^(\d+) core cycles, ")
CANDIDATES = (9, 0)
BITS = range(10)
PORTS = ((0, 0), (1, 0), (0, 1), (1, 1))


def read_word(path, text, selected, number, line):
    if selected != (text != "---"):
        raise SystemExit(f"{path}: line {number}: select and word disagree: {line!r}")
    if not selected:
        return None
    word = int(text, 16)
    if word > 0x3ff:
        raise SystemExit(f"{path}: line {number}: word {text} outside the 1024 words: {line!r}")
    return word


def read_trace(path):
    lanes = []
    port0_words = []
    port1_words = []
    try:
        trace = open(path, errors="replace")
    except OSError as error:
        raise SystemExit(f"{path}: cannot read the trace: {error.strerror}")
    with trace:
        for number, line in enumerate(trace, 1):
            line = line.rstrip("\n")
            match = LINE.match(line)
            if not match:
                raise SystemExit(f"{path}: unparsed line {number}: {line!r}")
            enables = int(match.group(1), 2)
            lanes.append(enables)
            port0_words.append(read_word(path, match.group(2), enables != 0, number, line))
            port1_words.append(read_word(path, match.group(4), match.group(3) == "1", number, line))
    if not lanes:
        raise SystemExit(f"{path}: the trace has no lines")
    return lanes, port0_words, port1_words


def read_log(path):
    run = None
    cycles = None
    verdict = None
    try:
        log = open(path, errors="replace")
    except OSError as error:
        raise SystemExit(f"{path}: cannot read the log: {error.strerror}")
    with log:
        for line in log:
            line = line.rstrip("\n")
            if RUN.match(line) and run is None:
                run = RUN.match(line).groups()
            elif CYCLES.match(line):
                cycles = int(CYCLES.match(line).group(1))
            elif line.startswith("BENCH "):
                verdict = line
    if run is None or cycles is None:
        raise SystemExit(f"{path}: no run line or cycle count")
    if verdict != "BENCH PASS":
        raise SystemExit(f"{path}: the run did not pass ({verdict})")
    return run, cycles


def clocked(selects):
    count = 0
    previous = False
    for select in selects:
        count += select or previous
        previous = select
    return count


def bank_ports(bit, port0_words, port1_words):
    figures = {}
    for bank, port in PORTS:
        words = port0_words if port == 0 else port1_words
        selects = [word is not None and (word >> bit) & 1 == bank for word in words]
        figures[bank, port] = (sum(selects), clocked(selects))
    return figures


def total(figures, column):
    return sum(figure[column] for figure in figures.values())


def duty(count, cycles):
    return f"{100.0 * count / cycles:.2f}"


def list_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def summary(by_bit):
    first, second = CANDIDATES
    if total(by_bit[first], 1) == total(by_bit[second], 1):
        text = f"Bits {first} and {second} give the same number of clocked bank port cycles."
    else:
        fewer, more = sorted(CANDIDATES, key=lambda bit: total(by_bit[bit], 1))
        saved = total(by_bit[more], 1) - total(by_bit[fewer], 1)
        text = (f"Bit {fewer} gives {saved} fewer clocked bank port cycles than bit {more}, "
                f"{100.0 * saved / total(by_bit[more], 1):.1f}% of bit {more}'s.")
    lowest = min(total(figures, 1) for figures in by_bit.values())
    best = [str(bit) for bit in BITS if total(by_bit[bit], 1) == lowest]
    if len(best) == 1:
        text += f" Of all ten bits, bit {best[0]} gives the fewest."
    else:
        text += f" Of all ten bits, bits {', '.join(best)} give the fewest."
    return text


def report(path, cycles, by_bit, four_lanes, lane_clocked, read_clocked):
    lines = [f"trace {path}: {cycles} core cycles",
             f"four lanes: port 0 clocked {' '.join(str(count) for count in lane_clocked)}, "
             f"port 1 clocked 4 x {read_clocked}, total {four_lanes}"]
    for bit in CANDIDATES:
        figures = by_bit[bit]
        lines.append(f"bit {bit}")
        for bank, port in PORTS:
            selected, clocked_cycles = figures[bank, port]
            lines.append(f"  bank {bank} port {port}  selected {selected:6d}  clocked {clocked_cycles:6d}  "
                         f"duty {duty(clocked_cycles, cycles):>6s}%")
        lines.append(f"  total            selected {total(figures, 0):6d}  clocked {total(figures, 1):6d}")
    lines.append("every bit, clocked: bank 0 port 0, bank 1 port 0, bank 0 port 1, bank 1 port 1, total")
    for bit in BITS:
        figures = by_bit[bit]
        counts = " ".join(f"{figures[key][1]:6d}" for key in PORTS)
        lines.append(f"  bit {bit}  {counts}  {total(figures, 1):6d}")
    lines.append(summary(by_bit))
    return "\n".join(lines)


def table(args, run, cycles, by_bit, four_lanes):
    test, seed, core_period, fab_period, threads = run
    source = (f"+test={test} +seed={seed}, THREADS {threads}, core_clk {core_period} ns, fab_clk {fab_period} ns, "
              f"{args.rtl}")
    title = f"Data memory bank bit from the {test} run"
    lines = [f".. generated by tests/bank_trace/bank_trace.py from the trace of make {args.target} ({source})", "",
             title, "=" * len(title), ""]
    lines.extend(textwrap.fill(paragraph, width=110, break_on_hyphens=False) + "\n" for paragraph in (
        f"The run (+test={test} +seed={seed}) took {cycles} core cycles on {args.rtl}, with THREADS {threads} "
        f"and core_clk at {core_period} ns. The cycles are every core_clk edge from the start of the simulation, "
        "as the testbench counts them, reset included. Each bank port's clock runs in a cycle in which its "
        "select is on or was on in the previous cycle. Port 0 of a bank is selected by a load, store or inbound "
        "write of one of its words, and port 1 by an outbound read of one of them. Duty is the clocked cycles "
        "over the run's cycles.",
        summary(by_bit)))

    rows = [["bank bit", "bank", "port", "selected cycles", "clocked cycles", "duty (%)"]]
    for bit in CANDIDATES:
        figures = by_bit[bit]
        for bank, port in PORTS:
            selected, clocked_cycles = figures[bank, port]
            rows.append([bit, bank, port, selected, clocked_cycles, duty(clocked_cycles, cycles)])
        rows.append([bit, "all", "both", total(figures, 0), total(figures, 1), ""])
    lines.extend(list_table(rows))
    lines.append("")

    rows = [["data memory", "clocked port cycles"], ["four 1024x8 byte lanes", four_lanes]]
    rows.extend([f"two 512x32 banks by bit {bit}", total(by_bit[bit], 1)] for bit in CANDIDATES)
    lines.extend(list_table(rows))
    lines.append("")

    lines.append("Clocked cycles of each bank port by bank bit:")
    lines.append("")
    rows = [["bank bit", "bank 0 port 0", "bank 1 port 0", "bank 0 port 1", "bank 1 port 1", "total"]]
    for bit in BITS:
        figures = by_bit[bit]
        rows.append([bit] + [figures[key][1] for key in PORTS] + [total(figures, 1)])
    lines.extend(list_table(rows))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", help="one line an edge: lane enables, port 0 word, port 1 select, port 1 word")
    parser.add_argument("--log", help="the run's log, whose cycle count the trace must match")
    parser.add_argument("--rst", help="table to write, which needs --log")
    parser.add_argument("--target", default="five-macro-bank-trace", help="make target named in the first line")
    parser.add_argument("--rtl", default="the compact derivative's RTL", help="the RTL that the run simulated")
    args = parser.parse_args()
    if args.rst and not args.log:
        parser.error("--rst needs --log")

    lanes, port0_words, port1_words = read_trace(args.trace)
    cycles = len(lanes)
    run = None
    if args.log:
        run, logged_cycles = read_log(args.log)
        if logged_cycles != cycles:
            raise SystemExit(f"{args.trace}: {cycles} lines, but the run took {logged_cycles} core cycles")

    lane_clocked = [clocked([(enables >> lane) & 1 == 1 for enables in lanes]) for lane in range(4)]
    read_clocked = clocked([word is not None for word in port1_words])
    four_lanes = sum(lane_clocked) + 4 * read_clocked
    by_bit = {bit: bank_ports(bit, port0_words, port1_words) for bit in BITS}

    print(report(args.trace, cycles, by_bit, four_lanes, lane_clocked, read_clocked))

    if args.rst:
        text = table(args, run, cycles, by_bit, four_lanes)
        with open(args.rst + ".new", "w") as output:
            output.write(text)
        os.replace(args.rst + ".new", args.rst)


if __name__ == "__main__":
    main()
