#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
HEADER = "mode,corner,figure,value,limit,verdict"
PATHS_HEADER = "mode,corner,check,rank,slack,class,role,path_group,start_clock,end_clock,startpoint,endpoint,levels"
CHECKS = ("setup", "hold")
CLASSES = ("partition", "top", "top to partition", "partition to top", "partition to partition", "crossing")
WORST_COUNT = 10

SECTIONS = (
    "INPUTS",
    "PARASITIC ANNOTATION",
    "PARTITION EXCEPTIONS",
    "CONSTANTS AT THE PARTITION PINS",
    "SLACK",
    "SLACK BY LEVEL",
    "BOUNDARY PATHS",
    "CROSSINGS WITHIN THE PARTITIONS",
    "CLOCK ARRIVALS",
    "CLOCK SKEW",
    "WORST ENDPOINTS",
    "WORST PATHS",
)
END = "END OF REPORT"

# The specification's limits, and the flow's tolerance for drivers without
# parasitics. An empty limit marks a figure that is reported only.
LIMITS = (
    (r"unannotated_drivers", "<=10"),
    (r"constant_mismatches", "<=0"),
    (r"(setup|hold)_wns(_\w+)?", ">=0"),
    (r"(setup|hold)_tns", ">=0"),
    (r"(setup|hold)_violations", "<=0"),
    (r"boundary_(in|out)_(setup|hold)", ">=0"),
    (r"spef_c_unit_(top|partition)", ""),
    (r"core_clk_insertion", "<=5.9"),
    (r"core_clk_skew", "<=0.8"),
    (r"fb_clk\d+_insertion", "<=3.0"),
    (r"fb_clk\d+_skew", "<=0.5"),
    (r"\w+_clk\d*_skew_(late|crpr|registers|report_setup|report_hold)", ""),
    (r"(cfg_clk|test_clk)_(insertion|skew)", ""),
)


def limit_of(figure):
    for pattern, limit in LIMITS:
        if re.fullmatch(pattern, figure):
            return limit
    return None


def meets(value, limit):
    if not limit:
        return True
    bound = float(limit[2:])
    return value >= bound if limit.startswith(">=") else value <= bound


def required(mode, instances):
    figures = [
        "unannotated_drivers", "constant_mismatches", "spef_c_unit_top", "spef_c_unit_partition",
        "setup_wns", "setup_tns", "setup_violations",
        "hold_wns", "hold_tns", "hold_violations",
        "boundary_in_setup", "boundary_out_setup", "boundary_in_hold", "boundary_out_hold",
    ]
    for level in ["top", *instances]:
        figures += [f"setup_wns_{level}", f"hold_wns_{level}"]
    if mode == "func":
        clocks = ["core_clk", "cfg_clk", *(f"fb_clk{lane}" for lane in range(len(instances)))]
    else:
        clocks = ["test_clk"]
    for clock in clocks:
        figures += [f"{clock}_insertion", f"{clock}_skew", f"{clock}_skew_late", f"{clock}_skew_crpr",
                    f"{clock}_skew_report_setup", f"{clock}_skew_report_hold"]
    return figures


def read_summary(path, problems):
    rows = {}
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != HEADER:
        problems.append(f"{path}: first line is not '{HEADER}'")
        return rows
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        fields = line.split(",")
        if len(fields) != 6:
            problems.append(f"{where}: unparsed line '{line}'")
            continue
        mode, corner, figure, value, limit, verdict = fields
        try:
            number_value = float(value)
        except ValueError:
            problems.append(f"{where}: unparsed value '{value}'")
            continue
        expected = limit_of(figure)
        if mode not in MODES or corner not in CORNERS or expected is None or verdict not in ("pass", "fail", "info"):
            problems.append(f"{where}: unparsed line '{line}'")
            continue
        if limit != expected:
            problems.append(f"{where}: {figure} has limit '{limit}', the specification's is '{expected}'")
        key = (mode, corner, figure)
        if key in rows:
            problems.append(f"{where}: {mode} {corner} {figure} given twice")
        rows[key] = (number_value, expected, verdict)
    return rows


def check_report(path, mode, corner, problems):
    if not path.is_file():
        problems.append(f"{path}: report is missing")
        return
    lines = [line.rstrip() for line in path.read_text().splitlines()]
    if not lines or f"mode {mode} corner {corner}" not in lines[0]:
        problems.append(f"{path}: first line does not name mode {mode} corner {corner}")
    for section in SECTIONS:
        if section not in lines:
            problems.append(f"{path}: section {section} is missing")
    filled = [line for line in lines if line]
    if not filled or filled[-1] != END:
        problems.append(f"{path}: does not end with '{END}'")


def read_paths(path, problems):
    found = {}
    if not path.is_file():
        problems.append(f"{path}: worst paths are missing")
        return found
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != PATHS_HEADER:
        problems.append(f"{path}: first line is not '{PATHS_HEADER}'")
        return found
    for number, fields in enumerate(csv.reader(lines[1:]), start=2):
        where = f"{path}:{number}"
        if len(fields) != len(PATHS_HEADER.split(",")):
            problems.append(f"{where}: unparsed line '{lines[number - 1]}'")
            continue
        mode, corner, check, rank, slack, kind = fields[:6]
        try:
            rank = int(rank)
            slack = float(slack)
        except ValueError:
            problems.append(f"{where}: unparsed rank or slack in '{lines[number - 1]}'")
            continue
        if mode not in MODES or corner not in CORNERS or check not in CHECKS or kind not in CLASSES or not fields[10] or not fields[11]:
            problems.append(f"{where}: unparsed line '{lines[number - 1]}'")
            continue
        key = (mode, corner, check)
        if rank in found.setdefault(key, {}):
            problems.append(f"{where}: {mode} {corner} {check} rank {rank} given twice")
        found[key][rank] = (slack, kind, fields[10], fields[11])
    return found


def check_paths(found, rows, problems):
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                ranks = found.get((mode, corner, check), {})
                if sorted(ranks) != list(range(1, WORST_COUNT + 1)):
                    problems.append(f"{mode} {corner}: worst {check} endpoints are ranks {sorted(ranks)}, not 1 to {WORST_COUNT}")
                    continue
                slacks = [ranks[rank][0] for rank in sorted(ranks)]
                if slacks != sorted(slacks):
                    problems.append(f"{mode} {corner}: worst {check} endpoints are not in order of slack")
                figure = (mode, corner, f"{check}_wns")
                if figure in rows and abs(rows[figure][0] - slacks[0]) > 0.0015:
                    problems.append(f"{mode} {corner}: worst {check} endpoint has {slacks[0]:g} ns, {check}_wns is {rows[figure][0]:g}")


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing summary against the specification's limits.")
    parser.add_argument("summary", type=Path, help="summary.csv written by the flat timing sessions")
    parser.add_argument("--reports", type=Path, help="folder of the session reports; the summary's folder by default")
    parser.add_argument("--paths", type=Path, help="worst endpoints of the sessions; worst_paths.csv beside the summary by default")
    parser.add_argument("--rc-scales", nargs="+", required=True, metavar="CORNER SCALE",
                        help="capacitance scale of each corner's extraction, as in the flow's RC_SCALES; "
                             "each SPEF header must give 1 PF times it")
    parser.add_argument("--instances", nargs="+", default=["u_beam0", "u_beam1", "u_beam2", "u_beam3"],
                        help="partition instances, lane b's clock being fb_clk<b>")
    args = parser.parse_args()
    reports = args.reports or args.summary.parent
    paths = args.paths or args.summary.parent / "worst_paths.csv"

    problems = []
    c_units = {}
    if len(args.rc_scales) % 2:
        problems.append(f"--rc-scales {' '.join(args.rc_scales)}: not pairs of corner and scale")
    for corner, value in zip(args.rc_scales[::2], args.rc_scales[1::2]):
        try:
            c_units[corner] = float(value)
        except ValueError:
            problems.append(f"--rc-scales: unparsed scale '{value}' for {corner}")
    for corner in CORNERS:
        if corner not in c_units:
            problems.append(f"--rc-scales gives no scale for the {corner} corner")

    rows = {}
    if args.summary.is_file():
        rows = read_summary(args.summary, problems)
    else:
        problems.append(f"{args.summary}: summary is missing")

    misses = []
    for mode in MODES:
        for corner in CORNERS:
            check_report(reports / f"{mode}_{corner}.rpt", mode, corner, problems)
            for figure in required(mode, args.instances):
                if (mode, corner, figure) not in rows:
                    problems.append(f"{mode} {corner}: {figure} is missing from the summary")
            for level in ("top", "partition"):
                key = (mode, corner, f"spef_c_unit_{level}")
                if key in rows and corner in c_units and abs(rows[key][0] - c_units[corner]) > 1e-6:
                    problems.append(f"{mode} {corner}: the {level} SPEF has C_UNIT {rows[key][0]:g} pF, the corner's is {c_units[corner]:g}")

    print(f"{'mode':6} {'corner':6} {'figure':28} {'value':>10} {'limit':>7}  verdict")
    for (mode, corner, figure), (value, limit, verdict) in sorted(rows.items()):
        judged = "info" if not limit else ("pass" if meets(value, limit) else "fail")
        if judged != verdict:
            problems.append(f"{mode} {corner}: {figure} is marked {verdict} but {value:g} {limit or 'has no limit'} is {judged}")
        if judged == "fail":
            misses.append(f"{mode} {corner}: {figure} {value:g} misses {limit}")
        print(f"{mode:6} {corner:6} {figure:28} {value:10g} {limit:>7}  {judged}")

    print()
    print(f"{'slack (ns)':12} {'setup slow':>10} {'hold fast':>10} {'setup fast':>10} {'hold slow':>10}")
    for mode in MODES:
        cells = []
        for check, corner in (("setup", "slow"), ("hold", "fast"), ("setup", "fast"), ("hold", "slow")):
            value = rows.get((mode, corner, f"{check}_wns"))
            cells.append(f"{value[0]:10.3f}" if value else f"{'missing':>10}")
        print(f"{mode:12} {' '.join(cells)}")

    found = read_paths(paths, problems)
    check_paths(found, rows, problems)
    print()
    print("worst endpoints by class (count among the ten, worst slack)")
    for (mode, corner, check), ranks in sorted(found.items()):
        classes = {}
        for slack, kind, _, _ in ranks.values():
            count, worst = classes.get(kind, (0, slack))
            classes[kind] = (count + 1, min(worst, slack))
        listed = ", ".join(f"{kind} {count} ({worst:.3f})" for kind, (count, worst) in sorted(classes.items(), key=lambda item: item[1][1]))
        print(f"{mode:6} {corner:6} {check:6} {listed}")

    for line in misses + problems:
        print(f"FAIL {line}")
    print(f"flat timing: {len(rows)} figures, {len(misses)} misses, {len(problems)} problems")
    return 1 if misses or problems else 0


if __name__ == "__main__":
    sys.exit(main())
