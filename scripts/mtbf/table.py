#!/usr/bin/env python3
import csv
import hashlib
import json
import math
import sys
import textwrap
from pathlib import Path

TARGET_YEARS = 1000.0
YEAR = 365.25 * 24 * 3600
CORNER = "slow"
CROSSINGS = Path(__file__).resolve().parent / "crossings.csv"
TOP = "xpic_top"
PARTITION = "xpic_beam"
RESOLUTION_COLUMNS = ["corner", "crossing", "instance", "bit", "first stage", "cell", "clock", "period (ns)",
                      "launch clock arrival (ns)", "stage to stage (ns)", "capture clock arrival (ns)",
                      "reconvergence (ns)", "setup (ns)", "uncertainty (ns)", "resolution time (ns)"]


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def positive(value, name):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        fail(f"{name} is not a positive number: {value!r}")
    return float(value)


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not a number")
    return value


# CONSTANTS
def load_constants(path):
    try:
        constants = json.loads(Path(path).read_text())
        cells = constants["cells"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the constants from {path}: {error}")
    if not isinstance(cells, dict) or not cells:
        fail(f"{path} lists no cells")
    loaded = {}
    for cell, values in cells.items():
        if not isinstance(values, dict):
            fail(f"{cell}: no constants")
        loaded[cell] = {key: positive(values.get(key), f"{cell} {key}") for key in ("tau_ps", "T0_ps")}
    return constants, loaded


# CROSSINGS
def load_crossings():
    try:
        rows = list(csv.DictReader(CROSSINGS.open()))
    except OSError as error:
        fail(f"cannot read {CROSSINGS}: {error}")
    if not rows:
        fail(f"{CROSSINGS} has no crossings")
    crossings = {}
    for number_, row in enumerate(rows, start=2):
        try:
            name = row["crossing"].strip()
            crossing = {
                "level": row["level"].strip(),
                "destination": row["destination clock"].strip(),
                "period": positive(float(row["destination period (ns)"]), f"line {number_} period"),
                "rate": positive(float(row["lambda (1/s)"]), f"line {number_} lambda"),
                "stages": int(row["stages"]),
            }
            if not row["lambda reason"].strip():
                raise ValueError("no reason for lambda")
        except (KeyError, ValueError, TypeError, AttributeError) as error:
            fail(f"{CROSSINGS.name} line {number_} cannot be computed: {error}")
        if crossing["level"] not in (TOP, PARTITION):
            fail(f"{name}: level {crossing['level']!r} is neither {TOP} nor {PARTITION}")
        if crossing["stages"] != 2:
            fail(f"{name}: {crossing['stages']} stages, the routed database gives the first to second stage only")
        if name in crossings:
            fail(f"{name} is listed twice")
        crossings[name] = crossing
    return crossings


# RESOLUTION TIMES OF THE ROUTED DATABASE
# A synchronizer of several bits (a Gray pointer) is one crossing, so its
# weakest bit stands for it.
def load_resolution(path, crossings):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    found = {}
    for line_number, fields in enumerate(csv.reader(lines), start=1):
        where = f"{Path(path).name} line {line_number}"
        if line_number == 1:
            if fields != RESOLUTION_COLUMNS:
                fail(f"{where}: header is not {','.join(RESOLUTION_COLUMNS)}")
            continue
        if len(fields) != len(RESOLUTION_COLUMNS) or any(not field.strip() for field in fields):
            fail(f"{where}: cannot parse {lines[line_number - 1]!r}")
        row = dict(zip(RESOLUTION_COLUMNS, fields))
        if row["corner"] != CORNER:
            fail(f"{where}: corner {row['corner']}, resolution times are taken at the {CORNER} corner")
        crossing = crossings.get(row["crossing"])
        if crossing is None:
            fail(f"{where}: crossing {row['crossing']!r} is not in {CROSSINGS.name}")
        period = number(row["period (ns)"], where)
        if abs(period - crossing["period"]) > 1e-3:
            fail(f"{where}: {row['clock']} has a {period} ns period, {CROSSINGS.name} gives {crossing['period']} ns")
        resolution = number(row["resolution time (ns)"], where)
        key = (row["crossing"], row["instance"])
        if key not in found or resolution < found[key]["resolution"]:
            found[key] = {"resolution": resolution, "bit": row["bit"], "cell": row["cell"], "clock": row["clock"],
                          "path": number(row["stage to stage (ns)"], where),
                          "setup": number(row["setup (ns)"], where),
                          "uncertainty": number(row["uncertainty (ns)"], where),
                          "skew": number(row["capture clock arrival (ns)"], where)
                          - number(row["launch clock arrival (ns)"], where) + number(row["reconvergence (ns)"], where)}
    return found


def mtbf_log_seconds(cell, period_ns, rate, resolution_ns):
    return math.log(period_ns * 1e-9) + resolution_ns * 1e3 / cell["tau_ps"] - math.log(cell["T0_ps"] * 1e-12 * rate)


def needed_ns(cell, period_ns, rate):
    return cell["tau_ps"] * 1e-3 * (math.log(TARGET_YEARS * YEAR) - math.log(period_ns * 1e-9)
                                    + math.log(cell["T0_ps"] * 1e-12 * rate))


def years_text(log_years):
    if log_years < 300:
        return f"{10 ** log_years:.2g}"
    return f"1e{log_years:.0f}"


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


# The table as a generated document, with the digests of the databases that
# it was measured on.
def write_document(output, inputs, constants, cells, rows, bits, weakest, together, count):
    def paragraph(words):
        return textwrap.wrap(words, 76) + [""]

    text = ["Synchronizer MTBF", "=================", ""]
    text += paragraph(
        "Every crossing instance of the chip, with the failure model and the constants of doc/synchronizers.rst. "
        "The resolution time t_a of each synchronizer is its first-to-second-stage setup slack on the routed chip "
        f"at the {constants.get('corner', '?')} corner, from one flat session with both levels' routed netlists "
        "and extractions; a Gray pointer stands for its weakest bit. λ and its bound are those of "
        "``scripts/mtbf/crossings.csv``. Each instance takes the constants of the characterized cell that gives "
        "it the lower MTBF:")
    text += [f"- ``{name}``: τ {cell['tau_ps']:.1f} ps, T_0 {cell['T0_ps']:.3g} ps" for name, cell in cells.items()]
    text += [""]
    text += rst_table(rows)
    text += [""]
    text += paragraph(f"The weakest crossing instance is the {weakest}. All {count} crossing instances together "
                      f"come to {together} years. The target is {TARGET_YEARS:,.0f} years for every crossing.")
    text += paragraph("The resolution time of the weakest instance of each crossing breaks down as follows: the "
                      "period less the stage-to-stage path, the second stage's setup and the clock uncertainty, "
                      "plus the clock skew between the two stages and the reconvergence credit.")
    text += rst_table(bits)
    text += [""]
    text += paragraph("The resolution times were measured on these netlists and parasitics:")
    text += rst_table([["file", "SHA-256, first 12 digits (SPEF without its date line)"]]
                      + [[f"``{path}``", digest(path)] for path in inputs])
    text += [""]
    text += paragraph("This file is generated by ``make check-mtbf`` (``scripts/mtbf/measure.py``, "
                      "``scripts/mtbf/resolution.tcl`` and ``scripts/mtbf/table.py``) and is not edited by hand.")
    Path(output).write_text("\n".join(text[:-1]) + "\n")


def main():
    if len(sys.argv) < 3 or len(sys.argv) == 4:
        fail("usage: table.py CONSTANTS.json RESOLUTION.csv [OUTPUT.rst INPUT...]")
    output, inputs = (sys.argv[3], sys.argv[4:]) if len(sys.argv) > 3 else (None, [])
    constants, cells = load_constants(sys.argv[1])
    crossings = load_crossings()
    measured = load_resolution(sys.argv[2], crossings)

    # Every crossing must have a measured path in every instance of its level.
    lanes = sorted({instance for (_, instance) in measured if instance != "top"})
    for name, crossing in crossings.items():
        instances = sorted(instance for (crossing_name, instance) in measured if crossing_name == name)
        expected = lanes if crossing["level"] == PARTITION else ["top"]
        if not instances:
            fail(f"{name}: no measured stage-to-stage path in {sys.argv[2]}")
        if instances != expected or not expected:
            fail(f"{name}: measured in {instances}, expected {expected}")

    print(f"corner {constants.get('corner', '?')}, target {TARGET_YEARS:,.0f} years per crossing")
    for name, cell in cells.items():
        print(f"{name}: tau {cell['tau_ps']:.1f} ps, T0 {cell['T0_ps']:.3g} ps")
    print(f"resolution times from {sys.argv[2]}")
    print()
    header = (f"{'crossing':42s} {'instance':8s} {'to':9s} {'T ns':>5s} {'lambda':>8s} {'t_a ns':>7s} "
              f"{'needs ns':>8s} {'MTBF years':>11s}  routed cell, worst constants")
    print(header)
    print("-" * len(header))

    failures = []
    total_rate = 0.0
    worst = {}
    rows = [["crossing", "instance", "destination clock", "T (ns)", "λ (1/s)", "t_a (ns)", "t_a for 1,000 years (ns)",
             "MTBF (years)", "routed cell, constants of"]]
    weakest = None
    bits = [["crossing", "instance", "bit", "period (ns)", "stage to stage (ns)", "setup (ns)", "uncertainty (ns)",
             "skew and reconvergence (ns)", "t_a (ns)"]]
    for (name, instance), result in measured.items():
        crossing = crossings[name]
        cell_name = min(cells, key=lambda cell: mtbf_log_seconds(cells[cell], crossing["period"], crossing["rate"],
                                                                 result["resolution"]))
        cell = cells[cell_name]
        log_mtbf = mtbf_log_seconds(cell, crossing["period"], crossing["rate"], result["resolution"])
        log_years = (log_mtbf - math.log(YEAR)) / math.log(10)
        needed = needed_ns(cell, crossing["period"], crossing["rate"])
        total_rate += math.exp(-log_mtbf) if log_mtbf < 700 else 0.0
        print(f"{name:42s} {instance:8s} {result['clock']:9s} {crossing['period']:5.2f} {crossing['rate']:8.3g} "
              f"{result['resolution']:7.3f} {needed:8.3f} {years_text(log_years):>11s}  {result['cell']}, {cell_name}")
        rows.append([name, f"``{instance}``", f"``{result['clock']}``", f"{crossing['period']:.2f}",
                     f"{crossing['rate']:.3g}", f"{result['resolution']:.3f}", f"{needed:.3f}",
                     years_text(log_years), f"``{result['cell']}``, ``{cell_name}``"])
        if weakest is None or log_years < weakest[0]:
            weakest = (log_years, f"{name} in ``{instance}``, t_a {result['resolution']:.3f} ns, "
                                  f"{years_text(log_years)} years")
        if log_years < math.log10(TARGET_YEARS):
            failures.append(f"{name}, {instance}: t_a {result['resolution']:.3f} ns, MTBF {years_text(log_years)} years")
        if name not in worst or log_years < worst[name][1]:
            worst[name] = (instance, log_years, result["resolution"], needed)

    print()
    print("worst instance of each crossing")
    for name, (instance, log_years, resolution, needed) in worst.items():
        print(f"{name:42s} {instance:8s} t_a {resolution:6.3f} ns, needs {needed:6.3f} ns, {years_text(log_years)} years")
        result = measured[(name, instance)]
        bits.append([name, f"``{instance}``", result["bit"] if result["bit"] != "-" else "one bit", f"{crossings[name]['period']:.2f}", f"{result['path']:.3f}",
                     f"{result['setup']:.3f}", f"{result['uncertainty']:.3f}", f"{result['skew']:.3f}",
                     f"{result['resolution']:.3f}"])
    print()
    together = years_text(math.log10(1 / total_rate / YEAR)) if total_rate > 0 else "more than 1e300"
    print(f"all {len(measured)} crossing instances together: {together} years")
    if output:
        write_document(output, inputs, constants, cells, rows, bits, weakest[1], together, len(measured))
        print(f"table written to {output}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}, under {TARGET_YEARS:,.0f} years", file=sys.stderr)
        sys.exit(1)
    print(f"PASS: every crossing reaches {TARGET_YEARS:,.0f} years")


if __name__ == "__main__":
    main()
