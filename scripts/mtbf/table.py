#!/usr/bin/env python3
import csv
import json
import math
import sys
from pathlib import Path

TARGET_YEARS = 1000.0
YEAR = 365.25 * 24 * 3600
CROSSINGS = Path(__file__).resolve().parent / "crossings.csv"


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def positive(value, name):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        fail(f"{name} is not a positive number: {value!r}")
    return float(value)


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
        loaded[cell] = {key: positive(values.get(key), f"{cell} {key}")
                        for key in ("tau_ps", "T0_ps", "clock_to_q_ns", "setup_ns")}
    return constants, loaded


# MYERS 9.8 WITH THE RESOLUTION TIME OF 9.9
# Every stage after the first adds one period less the clock-to-Q of the
# stage and the setup of the next. The last stage gets no resolution time.
def mtbf_seconds(cell, period_ns, rate, stages):
    per_stage = period_ns - cell["clock_to_q_ns"] - cell["setup_ns"]
    if per_stage <= 0:
        return per_stage, 0.0
    resolution = (stages - 1) * per_stage
    exponent = resolution * 1e3 / cell["tau_ps"]
    log_mtbf = math.log(period_ns * 1e-9) + exponent - math.log(cell["T0_ps"] * 1e-12 * rate)
    return per_stage, log_mtbf


def years_text(log_years):
    if log_years < 300:
        return f"{10 ** log_years:.2g}"
    return f"1e{log_years:.0f}"


def main():
    if len(sys.argv) != 2:
        fail("usage: table.py CONSTANTS.json")
    constants, cells = load_constants(sys.argv[1])

    try:
        rows = list(csv.DictReader(CROSSINGS.open()))
    except OSError as error:
        fail(f"cannot read {CROSSINGS}: {error}")
    if not rows:
        fail(f"{CROSSINGS} has no crossings")

    print(f"corner {constants.get('corner', '?')}, target {TARGET_YEARS:,.0f} years per crossing")
    for name, cell in cells.items():
        print(f"{name}: tau {cell['tau_ps']:.1f} ps, T0 {cell['T0_ps']:.3g} ps, "
              f"clock-to-Q {cell['clock_to_q_ns']:.3f} ns, setup {cell['setup_ns']:.3f} ns")
    print()
    header = f"{'crossing':42s} {'to':9s} {'T ns':>5s} {'lambda':>8s} {'stages':>6s} {'t_a ns':>7s} {'MTBF years':>11s}  worst cell"
    print(header)
    print("-" * len(header))

    failures = []
    total_rate = 0.0
    for number, row in enumerate(rows, start=2):
        try:
            name = row["crossing"].strip()
            destination = row["destination clock"].strip()
            period = positive(float(row["destination period (ns)"]), f"line {number} period")
            rate = positive(float(row["lambda (1/s)"]), f"line {number} lambda")
            stages = int(row["stages"])
            if not row["lambda reason"].strip():
                raise ValueError("no reason for lambda")
        except (KeyError, ValueError, TypeError, AttributeError) as error:
            fail(f"{CROSSINGS.name} line {number} cannot be computed: {error}")
        if stages < 2:
            fail(f"{name}: {stages} stages, a synchronizer needs two or more")

        worst_cell = None
        for cell_name, cell in cells.items():
            per_stage, log_mtbf = mtbf_seconds(cell, period, rate, stages)
            if per_stage <= 0:
                fail(f"{name}: {cell_name} leaves no resolution time in a {period} ns period")
            if worst_cell is None or log_mtbf < worst_cell[2]:
                worst_cell = (cell_name, per_stage, log_mtbf)
        cell_name, per_stage, log_mtbf = worst_cell
        log_years = (log_mtbf - math.log(YEAR)) / math.log(10)
        lanes = 4 if "each lane" in name else 1
        total_rate += lanes * math.exp(-log_mtbf) if log_mtbf < 700 else 0.0
        print(f"{name:42s} {destination:9s} {period:5.2f} {rate:8.3g} {stages:6d} "
              f"{(stages - 1) * per_stage:7.2f} {years_text(log_years):>11s}  {cell_name}")
        if log_years < math.log10(TARGET_YEARS):
            failures.append(f"{name}: MTBF {years_text(log_years)} years")

    print()
    if total_rate > 0:
        print(f"all crossings together, lanes counted four times: {years_text(math.log10(1 / total_rate / YEAR))} years")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}, under {TARGET_YEARS:,.0f} years", file=sys.stderr)
        sys.exit(1)
    print(f"PASS: every crossing reaches {TARGET_YEARS:,.0f} years")


if __name__ == "__main__":
    main()
