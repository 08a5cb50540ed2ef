#!/usr/bin/env python3
import csv
import hashlib
import math
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
BITS = 4
LANES = 4
DELAY_LIMIT = 5.0
SKEW_LIMIT = 1.0
COLUMNS = ["corner", "netlist", "partition netlist", "parasitics", "partition parasitics", "instance", "bus", "launch clock",
           "capture clock", "bit", "launch register", "first stage", "launch clock arrival (ns)",
           "data path (ns)", "late arrival (ns)", "early arrival (ns)"]
TIMES = COLUMNS[-4:]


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
        for column in TIMES:
            row[column] = time_ns(row[column], where)
        if row["early arrival (ns)"] > row["late arrival (ns)"]:
            fail(f"{where}: early arrival after the late one")
        bits.append(row)
    if not bits:
        fail(f"{path} holds no Gray bus")
    return bits


# FIGURES PER BUS AND INSTANCE
# The skew is taken the conservative way: the latest late arrival over the
# bits less the earliest early arrival, so that one bit's own spread counts.
def bus_figures(bits, corner):
    buses = {}
    for row in bits:
        key = (row["bus"], row["instance"])
        buses.setdefault(key, []).append(row)
    figures = {}
    for key, rows in buses.items():
        indices = sorted(row["bit"] for row in rows)
        if indices != list(range(BITS)):
            fail(f"{key[1]} {key[0]}, {corner}: bits {indices}, a Gray pointer has bits 0 to {BITS - 1}")
        clocks = {(row["launch clock"], row["capture clock"]) for row in rows}
        if len(clocks) != 1:
            fail(f"{key[1]} {key[0]}, {corner}: bits on different clocks {sorted(clocks)}")
        figures[key] = {
            "clocks": clocks.pop(),
            "delay": max(row["late arrival (ns)"] for row in rows),
            "skew": max(row["late arrival (ns)"] for row in rows) - min(row["early arrival (ns)"] for row in rows),
        }
    names = sorted({key[0] for key in figures})
    for name in names:
        lanes = sorted(key[1] for key in figures if key[0] == name)
        if len(lanes) != LANES:
            fail(f"{name}, {corner}: found in {len(lanes)} instances ({', '.join(lanes)}), {LANES} expected")
    return figures


def digest(path):
    # A SPEF's date line changes with every extraction, so it is left out.
    try:
        lines = Path(path).read_bytes().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read the input {path}: {error}")
    kept = b"".join(line for line in lines if not line.startswith(b"*DATE"))
    return hashlib.sha256(kept).hexdigest()[:12]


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
    netlists = {(row["netlist"], row["partition netlist"]) for rows in bits.values() for row in rows}
    if len(netlists) != 1:
        fail(f"the corners were timed on different netlists: {sorted(netlists)}")
    netlists = netlists.pop()
    parasitics = {}
    for corner, rows in bits.items():
        files = {(row["parasitics"], row["partition parasitics"]) for row in rows}
        if len(files) != 1:
            fail(f"corner {corner} mixes parasitics: {sorted(files)}")
        parasitics[corner] = files.pop()

    figures = {corner: bus_figures(rows, corner) for corner, rows in bits.items()}
    keys = sorted(figures[CORNERS[0]], key=lambda key: (key[0] != "write pointer", key[0], key[1]))
    for corner in CORNERS[1:]:
        if set(figures[corner]) != set(keys):
            fail(f"corners {CORNERS[0]} and {corner} list different buses or instances")

    misses = []
    rows = [["bus", "instance", "from, to", "corner", "launch to first stage (ns)", "skew (ns)"]]
    for key in keys:
        name, instance = key
        for corner in CORNERS:
            figure = figures[corner][key]
            launch, capture = figure["clocks"]
            rows.append([name, f"``{instance}``", f"``{launch}``, ``{capture}``", corner,
                         f"{figure['delay']:.3f}", f"{figure['skew']:.3f}"])
            if figure["delay"] > DELAY_LIMIT:
                misses.append(f"{instance} {name}, {corner}: launch to first stage {figure['delay']:.3f} ns, over {DELAY_LIMIT} ns")
            if figure["skew"] > SKEW_LIMIT:
                misses.append(f"{instance} {name}, {corner}: skew {figure['skew']:.3f} ns, over {SKEW_LIMIT} ns")

    inputs = [["file", "corner", "SHA-256, first 12 digits (SPEF without its date line)"]]
    inputs += [[f"``{path}``", "both", digest(path)] for path in netlists]
    for corner in CORNERS:
        for path in parasitics[corner]:
            inputs.append([f"``{path}``", corner, digest(path)])

    text = [
        "Gray pointer buses",
        "==================",
        "",
        "The elastic buffer of each lane carries two 4-bit Gray pointers between",
        "the lane clock and the core clock, each through a two-stage synchronizer.",
        "The partition is placed four times, so the chip holds eight Gray buses.",
        "The figures below are timed on the flat chip, with the routed netlists of",
        "the top and the partition, the top's functional constraints and the",
        "partition's exceptions, one corner a session (slow and fast). Each level",
        "is annotated with its own extraction of that corner, and every partition",
        "instance with the partition's. Clocks are propagated through the top's",
        "tree and the partition's, so the top's clock arrivals count.",
        "",
    ]
    text += rst_table(rows)
    text += [
        "",
        "Launch to first stage is the latest arrival at the first stages' D pins,",
        "counted from the source edge of the launching clock at the chip's port,",
        "so it holds the launch clock's insertion delay, the clock-to-Q and the",
        "wire and cells up to the synchronizer. The skew is the latest late",
        "arrival at the first stages' D pins less the earliest early arrival, over",
        "the four bits and over rising and falling data, with the derates of the",
        "constraints. A spread between the launching flip-flops' clocks therefore",
        "counts as skew. The specification's limits are",
        f"{DELAY_LIMIT:.1f} ns and {SKEW_LIMIT:.1f} ns at both corners.",
        "",
        "The figures were timed on these netlists and parasitics:",
        "",
    ]
    text += rst_table(inputs)
    text += [
        "",
        "This file is generated by ``make check-gray`` (``flow/gray_table.tcl``",
        "and ``scripts/gray/table.py``) and is not edited by hand.",
    ]
    output.write_text("\n".join(text) + "\n")

    for corner in CORNERS:
        for name in dict.fromkeys(key[0] for key in keys):
            mine = {key: value for key, value in figures[corner].items() if key[0] == name}
            delay_key = max(mine, key=lambda key: mine[key]["delay"])
            skew_key = max(mine, key=lambda key: mine[key]["skew"])
            print(f"{name:14s} {corner:5s} worst launch to first stage {mine[delay_key]['delay']:.3f} ns "
                  f"({delay_key[1]}), worst skew {mine[skew_key]['skew']:.3f} ns ({skew_key[1]})")
    if misses:
        for miss in misses:
            print(f"FAIL: {miss}", file=sys.stderr)
        sys.exit(1)
    print(f"PASS: every Gray bus within {DELAY_LIMIT} ns launch to first stage and {SKEW_LIMIT} ns skew")


if __name__ == "__main__":
    main()
