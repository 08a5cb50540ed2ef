#!/usr/bin/env python3
import csv
import math
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
BITS = 4
DELAY_LIMIT = 5.0
SKEW_LIMIT = 1.0
COLUMNS = ["corner", "database", "parasitics", "bus", "launch clock", "capture clock", "bit",
           "launch register", "first stage", "launch to first stage (ns)", "late arrival (ns)",
           "early arrival (ns)"]
REPOSITORY = Path(__file__).resolve().parents[2]


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def time_ns(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a time")
    if not math.isfinite(value) or value < 0:
        fail(f"{where}: {text!r} is not a time")
    return value


# CSV OF ONE CORNER
def read_corner(folder, corner):
    path = Path(folder) / f"{corner}.csv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"corner {corner}: cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    bits = []
    for number, fields in enumerate(csv.reader(lines), start=1):
        where = f"{path.name} line {number}"
        if number == 1:
            if fields != COLUMNS:
                fail(f"{where}: header is not {','.join(COLUMNS)}")
            continue
        if len(fields) != len(COLUMNS) or any(not field.strip() for field in fields):
            fail(f"{where}: cannot parse {lines[number - 1]!r}")
        row = dict(zip(COLUMNS, fields))
        if row["corner"] != corner:
            fail(f"{where}: corner {row['corner']} in the file of corner {corner}")
        if not row["bit"].isdigit():
            fail(f"{where}: bit {row['bit']!r} is not an index")
        row["bit"] = int(row["bit"])
        for column in COLUMNS[-3:]:
            row[column] = time_ns(row[column], where)
        if row["early arrival (ns)"] > row["late arrival (ns)"]:
            fail(f"{where}: early arrival after the late one")
        bits.append(row)
    if not bits:
        fail(f"{path} holds no Gray bus")
    return bits


# FIGURES PER BUS
# The skew is taken the conservative way: the latest late arrival over the
# bits less the earliest early arrival, so that one bit's own spread counts.
def bus_figures(bits, corner):
    buses = {}
    for row in bits:
        key = (row["bus"], row["launch clock"], row["capture clock"])
        buses.setdefault(key, []).append(row)
    figures = {}
    for key, rows in buses.items():
        indices = sorted(row["bit"] for row in rows)
        if indices != list(range(BITS)):
            fail(f"{key[0]}, {corner}: bits {indices}, a Gray pointer has bits 0 to {BITS - 1}")
        figures[key] = {
            "delay": max(row["launch to first stage (ns)"] for row in rows),
            "skew": max(row["late arrival (ns)"] for row in rows) - min(row["early arrival (ns)"] for row in rows),
        }
    return figures


# SYNCHRONIZERS OF THE TOP
# The table covers the partition alone. A synchronizer wider than one bit at
# the top would be a Gray bus that it misses.
def top_multibit_synchronizers():
    found = []
    for path in sorted((REPOSITORY / "rtl" / "top").glob("*.sv")):
        text = path.read_text()
        for match in re.finditer(r"\bxpic_sync\b(.*?);", text, re.S):
            width = re.search(r"\.WIDTH\s*\(\s*([^)\s]+)\s*\)", match.group(1))
            if width and width.group(1) not in ("1", "1'b1"):
                found.append(f"{path.name}: xpic_sync with WIDTH {width.group(1)}")
        if re.search(r"gray", text, re.I):
            found.append(f"{path.name}: names a Gray signal")
    return found


def rst_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    if len(sys.argv) != 3:
        fail("usage: table.py CSV_FOLDER OUTPUT.rst")
    folder, output = sys.argv[1], Path(sys.argv[2])

    bits = {corner: read_corner(folder, corner) for corner in CORNERS}
    sources = {(row["database"], row["parasitics"]) for rows in bits.values() for row in rows}
    if len(sources) != 1:
        fail(f"the corners were timed on different databases: {sorted(sources)}")
    database, parasitics = sources.pop()

    figures = {corner: bus_figures(rows, corner) for corner, rows in bits.items()}
    buses = sorted(figures[CORNERS[0]], key=lambda key: key[0], reverse=True)
    for corner in CORNERS[1:]:
        if set(figures[corner]) != set(buses):
            fail(f"corners {CORNERS[0]} and {corner} list different buses")

    extra = top_multibit_synchronizers()
    if extra:
        fail("the top has a synchronizer that the table does not cover: " + "; ".join(extra))

    misses = []
    rows = [["bus", "from, to", "corner", "launch to first stage (ns)", "skew (ns)"]]
    for bus in buses:
        name, launch, capture = bus
        for corner in CORNERS:
            figure = figures[corner][bus]
            rows.append([name, f"``{launch}``, ``{capture}``", corner,
                         f"{figure['delay']:.3f}", f"{figure['skew']:.3f}"])
            if figure["delay"] > DELAY_LIMIT:
                misses.append(f"{name}, {corner}: launch to first stage {figure['delay']:.3f} ns, over {DELAY_LIMIT} ns")
            if figure["skew"] > SKEW_LIMIT:
                misses.append(f"{name}, {corner}: skew {figure['skew']:.3f} ns, over {SKEW_LIMIT} ns")

    text = [
        "Gray pointer buses",
        "==================",
        "",
        "The elastic buffer of each lane carries two 4-bit Gray pointers between",
        "the lane clock and the core clock, each through a two-stage synchronizer.",
        "The figures below are timed on the routed partition with its extracted",
        "parasitics and the functional constraints, one corner at a time. The",
        "partition is hardened once and placed four times (``u_beam0`` to",
        "``u_beam3``), so every row holds for all four lanes. The top has no Gray",
        "bus, because each of its synchronizers carries a single bit.",
        "",
    ]
    text += rst_table(rows)
    text += [
        "",
        "Launch to first stage is the longest data path of the bus bits, from the",
        "clock pin of the launching flip-flop to the D pin of the first stage,",
        "clock-to-Q included and clock latency left out, as the bound",
        "``set_max_delay -ignore_clock_latency`` of the constraints measures it.",
        "The skew is the latest late arrival at the first stages' D pins less the",
        "earliest early arrival, over the bus bits and over rising and falling",
        "data. Both arrivals count from the source edge of the launching clock",
        "through the routed clock tree, with the derates of the constraints, so a",
        "spread between the launching flip-flops' clocks counts as skew. One",
        "extraction serves both corners. The specification's limits are",
        f"{DELAY_LIMIT:.1f} ns and {SKEW_LIMIT:.1f} ns at both corners.",
        "",
        "Generated by ``scripts/gray/table.py`` from",
        f"``{database}`` and ``{parasitics}``.",
    ]
    output.write_text("\n".join(text) + "\n")

    for row in rows[1:]:
        print(f"{row[0]:14s} {row[2]:5s} launch to first stage {row[3]} ns, skew {row[4]} ns")
    if misses:
        for miss in misses:
            print(f"FAIL: {miss}", file=sys.stderr)
        sys.exit(1)
    print(f"PASS: every Gray bus within {DELAY_LIMIT} ns launch to first stage and {SKEW_LIMIT} ns skew")


if __name__ == "__main__":
    main()
