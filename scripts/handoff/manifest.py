import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

COLUMNS = ["view", "mode", "corner", "file", "bytes", "sha256", "database", "database_sha256", "inputs", "generator",
           "commit", "dirty", "run", "signoff"]
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True, env={**os.environ, "GIT_OPTIONAL_LOCKS": "0"})
    if result.returncode != 0:
        sys.exit(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def commit_state():
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    dirty = f"yes ({len(changed)} paths)" if changed else "no"
    return commit, dirty


def view_of(level, name, build):
    """View, mode, corner, the database file it is written from, and its other inputs."""
    odb = f"{build}/final.odb"
    if name == f"{level}.gds":
        return "gds", "", "", f"{build}/final.gds", ""
    if name == f"{level}.lef":
        return "lef", "", "", odb, ""
    if name == f"{level}.v":
        return "netlist", "", "", f"{build}/final.v", ""
    match = re.fullmatch(rf"{re.escape(level)}_({'|'.join(CORNERS)})\.(lib|spef)", name)
    if match:
        corner, kind = match.groups()
        if kind == "lib":
            return "liberty", "func", corner, odb, f"{level}_{corner}.spef constraints/{level}_func.sdc"
        return "spef", "", corner, f"{build}/final.def", ""
    match = re.fullmatch(rf"{re.escape(level)}_({'|'.join(MODES)})_({'|'.join(CORNERS)})\.sdc", name)
    if match:
        mode, corner = match.groups()
        return "sdc", mode, corner, odb, f"{level}_{corner}.spef constraints/{level}_{mode}.sdc"
    return None


def stamp_in(path):
    """The tool and version that a file or a session's log states at its head."""
    if not os.path.exists(path):
        return None
    with open(path, "rb") as file:
        head = file.read(4096).decode("ascii", "replace")
    match = re.search(r"generated-by:\s*(.+?)\s*(\*/)?\s*$", head, re.MULTILINE)
    if match:
        return match.group(1)
    program = re.search(r'^\*PROGRAM\s+"([^"]+)"', head, re.MULTILINE)
    version = re.search(r'^\*VERSION\s+"([^"]+)"', head, re.MULTILINE)
    if program and version:
        return f"{program.group(1)} {version.group(1)}"
    return None


def generator_of(path, view, mode, corner, database, work):
    if view in ("gds", "netlist"):
        return f"copy of {database}"
    if view == "spef":
        script, stamp = "flow/extract.tcl", stamp_in(path)
    elif view == "sdc":
        script, stamp = "flow/handoff.tcl", stamp_in(os.path.join(work, f"sdc_{mode}_{corner}.log"))
    else:
        script, stamp = "flow/abstract.tcl", stamp_in(os.path.join(work, f"view_{corner or CORNERS[0]}.log"))
    return f"{script} ({stamp or 'tool not stated'})"


def signoff_state(report_path, database):
    """The sign-off run that judged this database, or an error."""
    if not os.path.exists(report_path):
        return None, f"{report_path} is missing"
    with open(report_path) as file:
        report = json.load(file)
    judged = report.get("inputs", {})
    for path in database:
        if path.endswith((".def", ".gds")):
            if path not in judged:
                return None, f"{report_path} did not read {path}"
            if judged[path] != sha256(path):
                return None, f"{path} differs from the file that {report_path} judged"
    if report.get("verdict") != "PASS":
        return None, f"{report_path} says {report.get('verdict')}"
    when = datetime.datetime.fromtimestamp(os.path.getmtime(report_path), datetime.timezone.utc)
    return f"{report['verdict']} {report_path} {when:%Y-%m-%dT%H:%M:%SZ}", None


def write(arguments):
    level = arguments.level
    signoff, problem = signoff_state(arguments.signoff, arguments.database)
    if problem:
        sys.exit(f"{level}: {problem}; the hand-off takes a signed-off database only")
    commit, dirty = commit_state()
    run = f"make handoff {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%dT%H:%M:%SZ}"
    sources = {path: sha256(path) for path in arguments.database}

    rows = []
    for name in sorted(os.listdir(arguments.folder)):
        found = view_of(level, name, arguments.build or f"build/{level}")
        if found is None:
            continue
        view, mode, corner, database, inputs = found
        path = os.path.join(arguments.folder, name)
        if database not in sources:
            sys.exit(f"{name} is written from {database}, which --database does not name")
        rows.append({"view": view, "mode": mode, "corner": corner, "file": name, "bytes": os.path.getsize(path),
                     "sha256": sha256(path), "database": database, "database_sha256": sources[database],
                     "inputs": inputs, "generator": generator_of(path, view, mode, corner, database, arguments.work),
                     "commit": commit, "dirty": dirty, "run": run, "signoff": signoff})

    expected = 3 + 2 * len(CORNERS) + len(MODES) * len(CORNERS)
    if len(rows) != expected:
        sys.exit(f"{arguments.folder} holds {len(rows)} views, {expected} expected")
    order = ["gds", "lef", "liberty", "netlist", "spef", "sdc"]
    rows.sort(key=lambda row: (order.index(row["view"]), row["mode"], CORNERS.index(row["corner"]) if row["corner"] else 0))
    output = csv.DictWriter(sys.stdout, COLUMNS, lineterminator="\n")
    output.writeheader()
    output.writerows(rows)


def verify(manifest):
    folder = os.path.dirname(manifest)
    if not os.path.exists(manifest):
        print(f"FAULT {manifest} is missing")
        return 1
    with open(manifest, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        print(f"FAULT {manifest} lists no views")
        return 1
    faults = 0
    for row in rows:
        path = os.path.join(folder, row["file"])
        if not os.path.exists(path):
            print(f"FAULT {path} is missing")
            faults += 1
        elif sha256(path) != row["sha256"]:
            print(f"FAULT {path} differs from its manifest entry")
            faults += 1
    print(f"read-back manifest {manifest}: {len(rows)} views, {faults} differ or are missing")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Manifest of a level's hand-off views")
    parser.add_argument("--verify", metavar="MANIFEST")
    parser.add_argument("--level")
    parser.add_argument("--folder")
    parser.add_argument("--work", help="folder of the sessions' logs")
    parser.add_argument("--database", nargs="+", default=[])
    parser.add_argument("--build", help="folder of the level's final database (default build/LEVEL)")
    parser.add_argument("--signoff")
    arguments = parser.parse_args()
    if arguments.verify:
        sys.exit(verify(arguments.verify))
    if not (arguments.level and arguments.folder and arguments.work and arguments.database and arguments.signoff):
        parser.error("--level, --folder, --work, --database and --signoff are needed")
    write(arguments)


if __name__ == "__main__":
    main()
