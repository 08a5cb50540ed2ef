#!/usr/bin/env python3
import csv
import json
import os
import re
import sys
import time

TOOLS = {"laypnr", "gatesyn", "openroad", "signoff", "eqcheck", "poppy", "klayout", "sta", "yosys", "verilator"}
ENV_KEYS = ("DESIGN", "MODE", "CORNER", "LEVELS", "IN", "OUT")
TICK = os.sysconf("SC_CLK_TCK")


def boot_time():
    for line in open("/proc/stat"):
        if line.startswith("btime "):
            return int(line.split()[1])
    raise SystemExit("no btime in /proc/stat")


def read_process(pid):
    try:
        stat = open(f"/proc/{pid}/stat").read()
        args = open(f"/proc/{pid}/cmdline", "rb").read().split(b"\0")
        environ = open(f"/proc/{pid}/environ", "rb").read().split(b"\0")
    except OSError:
        return None
    fields = stat[stat.rindex(")") + 2:].split()
    env = {}
    for item in environ:
        key, _, value = item.decode(errors="replace").partition("=")
        if key in ENV_KEYS:
            env[key] = value
    return {
        "pid": pid,
        "ppid": int(fields[1]),
        "start": int(fields[19]),
        "cpu": sum(int(value) for value in fields[11:15]),
        "own": int(fields[11]) + int(fields[12]),
        "threads": int(fields[17]),
        "args": [arg.decode(errors="replace") for arg in args if arg],
        "env": env,
    }


def record(root, out):
    with open(out, "w") as stream:
        while os.path.exists(f"/proc/{root}"):
            now = time.time()
            table = {}
            for name in os.listdir("/proc"):
                if name.isdigit():
                    process = read_process(int(name))
                    if process:
                        table[process["pid"]] = process
            keep = {root}
            changed = True
            while changed:
                changed = False
                for process in table.values():
                    if process["ppid"] in keep and process["pid"] not in keep:
                        keep.add(process["pid"])
                        changed = True
            for pid in keep:
                if pid in table:
                    stream.write(json.dumps(dict(table[pid], t=round(now, 2))) + "\n")
            stream.flush()
            time.sleep(1.0)


def program(process):
    args = process["args"]
    if not args:
        return ""
    name = os.path.basename(args[0]).removesuffix(".bin")
    if any("signoff.cli" in arg for arg in args):
        return "signoff"
    if name in ("bash", "sh", "python3", "python") and len(args) > 1:
        script = next((arg for arg in args[1:] if not arg.startswith("-")), "")
        if script.startswith(("tools/", "tests/", "scripts/")) and not script.startswith("scripts/check_all"):
            return script
    return name if name in TOOLS else ""


def pinned(args):
    text = " ".join(args)
    match = re.search(r"(?:-threads|--threads|-j)\s+(\d+)", text)
    return match.group(1) if match else ""


def label(process):
    args = process["args"]
    name = program(process)
    env = process["env"]
    if name == "signoff":
        words = args[args.index("run"):] if "run" in args else args[-3:]
        return "signoff " + " ".join(word for word in words if not word.startswith("build/"))
    if name == "klayout":
        design = next((arg for arg in args if arg.startswith("design_name=")), "")
        return f"klayout {design.partition('=')[2]}"
    if name in ("laypnr", "openroad"):
        script = next((arg for arg in args[1:] if arg.endswith(".tcl")), "")
        script = script.replace(os.getcwd() + "/", "")
        parts = [script, env.get("DESIGN", ""), env.get("MODE", ""), env.get("CORNER", "")]
        return f"{name} " + " ".join(part for part in parts if part)
    if name == "gatesyn":
        return "gatesyn " + env.get("DESIGN", "")
    return " ".join([name] + [arg for arg in args[2:] if not arg.startswith("-")][:2])


def make_target(pid, processes):
    while pid in processes:
        args = processes[pid]["args"]
        if args and os.path.basename(args[0]) == "make":
            targets = [arg for arg in args[1:] if not arg.startswith("-") and "=" not in arg]
            if targets:
                return targets[0]
        pid = processes[pid]["ppid"]
    return "check"


def table(samples, out):
    btime = boot_time()
    processes = {}
    moments = {}
    for line in open(samples):
        sample = json.loads(line)
        moments.setdefault(sample["t"], {})[sample["pid"]] = sample
        key = sample["pid"]
        entry = processes.setdefault(key, dict(sample, last=sample["t"]))
        entry["last"] = max(entry["last"], sample["t"])
        entry["cpu"] = max(entry["cpu"], sample["cpu"])
        entry["threads"] = max(entry["threads"], sample["threads"])
        entry["env"] = sample["env"] or entry["env"]
        if len(sample["args"]) > len(entry["args"]):
            entry["args"] = sample["args"]
    if not processes:
        raise SystemExit(f"{samples}: no samples")
    origin = min(btime + entry["start"] / TICK for entry in processes.values())

    # A step's processor time is the most that its live subtree held at
    # one sample, since a child's time joins its parent only once reaped.
    subtree_cpu = {}
    for moment in moments.values():
        children = {}
        for sample in moment.values():
            children.setdefault(sample["ppid"], []).append(sample["pid"])
        for pid in moment:
            stack = [pid]
            cpu = 0
            while stack:
                node = stack.pop()
                cpu += moment[node]["cpu"]
                stack.extend(children.get(node, []))
            subtree_cpu[pid] = max(subtree_cpu.get(pid, 0), cpu)
    rows = []
    for pid, entry in processes.items():
        if not program(entry):
            continue
        parent = entry["ppid"]
        nested = False
        while parent in processes:
            if program(processes[parent]):
                nested = True
                break
            parent = processes[parent]["ppid"]
        if nested:
            continue
        start = btime + entry["start"] / TICK - origin
        end = entry["last"] - origin
        wall = max(end - start, 1.0)
        rows.append({
            "target": make_target(entry["ppid"], processes),
            "step": label(entry),
            "start_s": round(start),
            "end_s": round(end),
            "wall_s": round(wall),
            "pinned": pinned(entry["args"]),
            "cores_used": round(subtree_cpu[pid] / TICK / wall, 1),
        })
    rows.sort(key=lambda row: (row["start_s"], row["step"]))
    with open(out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    total = max(row["end_s"] for row in rows)
    print(f"{len(rows)} steps, last ends at {total} s")

    # Load of the whole tree in 30 s windows, from each process's own time
    if not any("own" in sample for moment in moments.values() for sample in moment.values()):
        print("load: these samples hold no process's own time")
        return
    window = 30
    load = {}
    last = {}
    for moment in sorted(moments):
        for pid, sample in moments[moment].items():
            if pid in last:
                slot = int((moment - origin) // window)
                load[slot] = load.get(slot, 0) + (sample["own"] - last[pid]) / TICK
            last[pid] = sample["own"]
    profile = [round(load.get(slot, 0) / window, 1) for slot in range(int(total // window) + 1)]
    print(f"load in {window} s windows: peak {max(profile)} cores, mean {round(sum(profile) / len(profile), 1)}")
    print("profile " + " ".join(str(value) for value in profile))


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "record":
        record(int(sys.argv[2]), sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "table":
        table(sys.argv[2], sys.argv[3])
    else:
        raise SystemExit("usage: timeline.py record PID SAMPLES | table SAMPLES OUT.csv")
