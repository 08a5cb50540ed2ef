#!/usr/bin/env python3
import json
import math
import os
import re
import shutil
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

# CORNER AND STIMULUS
PDK_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
MODEL_LIB = PDK_DIR / "libs.tech/ngspice/models/cornerMOSlv.lib"
CELL_NETLIST = PDK_DIR / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
LIBERTY = PDK_DIR / "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
CORNER = "slow_1p08V_125C"
VDD = 1.08
TEMPERATURE = 125
RAMP = 0.16e-9                  # 0 to 100 %, so 96 ps from 20 % to 80 %
LOAD = 23.4e-15                 # one Liberty load index, about a D pin plus local wire
EDGE = 3.0e-9                   # sampling edge, 50 % point
STOP = 6.5e-9
JOBS = 4

CELLS = ["sg13g2_dfrbp_1", "sg13g2_sdfrbp_1"]
ARCS = ["d_rise", "d_fall", "reset_release"]

NOMINAL_OFFSET = -1.0e-9
COARSE_OFFSETS = [k * 50e-12 for k in range(-10, 2)]
FINE_STEP = 10e-12
FINE_SPAN = 60e-12
BRACKET_LIMIT = 2e-20

ROOT = Path(__file__).resolve().parents[2]
WORK = ROOT / "build" / "mtbf"
DECKS = WORK / "decks"

slots = threading.BoundedSemaphore(JOBS)


# DECK
def pwl(points):
    return "PWL(" + " ".join(f"{time:.15e} {value:g}" for time, value in points) + ")"


def edge(start_level, time):
    end_level = VDD - start_level
    return [(time - RAMP / 2, start_level), (time + RAMP / 2, end_level)]


# The clock stays high after the sampling edge, so a late response measures
# the master loop alone.
def deck_text(cell, arc, offset):
    clock = [(0, 0)] + edge(0, 1e-9) + edge(VDD, 2e-9) + edge(0, EDGE)
    event = EDGE + offset
    data = VDD if arc != "d_rise" else 0.0
    if arc == "reset_release":
        data_source = f"VD d 0 {VDD}"
        reset_source = "VR rb 0 " + pwl([(0, 0)] + edge(0, event))
    else:
        data_source = "VD d 0 " + pwl([(0, data)] + edge(data, event))
        reset_source = f"VR rb 0 {VDD}"
    scan_pins = " 0 0" if cell == "sg13g2_sdfrbp_1" else ""

    # Response is taken where Q reaches 90 % of its swing, because a latch held
    # near its trip point can park Q on either side of 50 %.
    level = 0.1 * VDD if arc == "d_fall" else 0.9 * VDD
    lines = [
        f"* {cell} {arc} offset {offset:.6e}",
        f".lib {MODEL_LIB} mos_ss",
        f".include {CELL_NETLIST}",
        f".temp {TEMPERATURE}",
        ".options reltol=1e-6 abstol=1e-15 vntol=1e-9 chgtol=1e-18",
        f"VDD vdd 0 {VDD}",
        "VC clk 0 " + pwl(clock),
        data_source,
        reset_source,
        f"X1 q qn clk d rb{scan_pins} vdd 0 {cell}",
        f"CL q 0 {LOAD:g}",
        f".meas tran response WHEN v(q)={level:g} CROSS=LAST",
        f".meas tran final FIND v(q) AT={STOP - 1e-12:.6e}",
        f".tran 2p {STOP:g}",
        ".end",
    ]
    return "\n".join(lines) + "\n"


# RUN
def simulate(cell, arc, offset, tag):
    name = f"{cell}_{arc}_{tag}"
    deck = DECKS / f"{name}.sp"
    log = DECKS / f"{name}.log"
    deck.write_text(deck_text(cell, arc, offset))
    environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    with slots:
        result = subprocess.run(["ngspice", "-b", str(deck)], cwd=WORK, env=environment,
                                stdout=log.open("w"), stderr=subprocess.STDOUT, timeout=120)
    text = log.read_text()
    final = re.search(r"^final\s*=\s*(\S+)", text, re.M)
    if result.returncode != 0 or not final:
        raise RuntimeError(f"ngspice failed on {deck}")
    level = float(final.group(1))
    response = re.search(r"^response\s*=\s*(\S+)", text, re.M)
    target = 0.0 if arc == "d_fall" else VDD
    if abs(level - target) < 0.1 * VDD:
        state = "captured"
    elif abs(level - (VDD - target)) < 0.1 * VDD:
        state = "missed"
    else:
        state = "unresolved"
    response_time = float(response.group(1)) - EDGE if response and state == "captured" else None
    return {"offset": offset, "state": state, "response": response_time}


def sweep(pool, cell, arc, offsets, prefix):
    jobs = [pool.submit(simulate, cell, arc, offset, f"{prefix}{index:02d}")
            for index, offset in enumerate(offsets)]
    return [job.result() for job in jobs]


def bracket(cell, arc, points):
    points = sorted(points, key=lambda p: p["offset"])
    for before, after in zip(points, points[1:]):
        if before["state"] == "captured" and after["state"] == "missed":
            return before["offset"], after["offset"]
    raise RuntimeError(f"{cell} {arc}: sweep does not straddle the window")


def bisect(cell, arc, points):
    low, high = bracket(cell, arc, points)
    step = 0
    while high - low > BRACKET_LIMIT:
        middle = 0.5 * (low + high)
        if middle in (low, high):
            break
        point = simulate(cell, arc, middle, f"b{step:02d}")
        points.append(point)
        if point["state"] == "captured":
            low = middle
        elif point["state"] == "missed":
            high = middle
        else:
            break
        step += 1
    return low, high


# FIT
# The response is t_r = a - tau * ln(t_0 - t_d) on the capture side. T0 is the
# width of the two-sided window in which the fitted response exceeds the
# nominal clock-to-Q, taking the miss side as the mirror image.
def fit(points, low, high, nominal):
    crossing = 0.5 * (low + high)
    floor = 4 * (high - low)
    samples = [(crossing - p["offset"], p["response"]) for p in points
               if p["state"] == "captured" and crossing - p["offset"] > floor]
    samples.sort()
    distance = np.array([s[0] for s in samples])
    response = np.array([s[1] for s in samples])

    # Exponential region: the response must exceed nominal by a clear margin,
    # because near the nominal value the setup slope of the input stage dominates.
    region = (response - nominal > 60e-12) & (distance < 1e-12)
    if region.sum() < 8:
        raise RuntimeError("too few points in the exponential region")
    x = np.log(distance[region])
    y = response[region]
    slope, intercept = np.polyfit(x, y, 1)
    tau = -slope
    residual = y - (intercept + slope * x)
    r_squared = 1 - np.sum(residual ** 2) / np.sum((y - y.mean()) ** 2)
    window = 2 * math.exp((intercept - nominal) / tau)
    return {
        "tau_ps": tau * 1e12,
        "T0_ps": window * 1e12,
        "crossing_offset_ps": crossing * 1e12,
        "bracket_s": high - low,
        "nominal_clock_to_q_ps": nominal * 1e12,
        "points": int(region.sum()),
        "distance_range_s": [float(distance[region].min()), float(distance[region].max())],
        "response_range_ps": [float(y.min() * 1e12), float(y.max() * 1e12)],
        "r_squared": float(r_squared),
        "rms_residual_ps": float(np.sqrt(np.mean(residual ** 2)) * 1e12),
    }


# LIBERTY
def liberty_cell(cell):
    text = LIBERTY.read_text()
    start = text.index(f"cell ({cell})")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def liberty_tables(body, pin, related, timing_type, names):
    pin_start = body.index(f"pin ({pin})")
    pin_end = body.find("pin (", pin_start + 1)
    block = body[pin_start:pin_end if pin_end > 0 else len(body)]
    tables = []
    for timing in block.split("timing ()")[1:]:
        if f'related_pin : "{related}"' not in timing or f"timing_type : {timing_type};" not in timing:
            continue
        for name in names:
            match = re.search(name + r' \(\w+\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \((.*?)\);',
                              timing, re.S)
            if match:
                index_1 = [float(v) for v in match.group(1).split(",")]
                index_2 = [float(v) for v in match.group(2).split(",")]
                rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
                tables.append((index_1, index_2, np.array(rows)))
    if not tables:
        raise RuntimeError(f"no {timing_type} table for {pin} in the Liberty")
    return tables


def worst(tables, limit_1, limit_2):
    values = []
    for index_1, index_2, rows in tables:
        for i, first in enumerate(index_1):
            for j, second in enumerate(index_2):
                if first <= limit_1 and second <= limit_2:
                    values.append(rows[i][j])
    return max(values)


# Clock-to-Q for clock slews up to 0.174 ns and loads up to 39 fF, setup for
# both slews up to 0.52 ns: the worst entries of the tables in that range.
def liberty_budget(cell):
    body = liberty_cell(cell)
    clock_to_q = worst(liberty_tables(body, "Q", "CLK", "rising_edge", ["cell_rise", "cell_fall"]), 0.175, 0.04)
    setup = worst(liberty_tables(body, "D", "CLK", "setup_rising", ["rise_constraint", "fall_constraint"]), 0.52, 0.52)
    return {"clock_to_q_ns": clock_to_q, "setup_ns": setup}


# MAIN
def characterize(pool, cell, arc):
    nominal = simulate(cell, arc, NOMINAL_OFFSET, "n00")["response"]
    points = sweep(pool, cell, arc, COARSE_OFFSETS, "c")
    low, high = bracket(cell, arc, points)
    count = int(round((high - low + FINE_SPAN) / FINE_STEP))
    fine = [low - FINE_SPAN + k * FINE_STEP for k in range(1, count)]
    points += sweep(pool, cell, arc, fine, "f")
    low, high = bisect(cell, arc, points)
    result = fit(points, low, high, nominal)

    with (WORK / f"{cell}_{arc}.csv").open("w") as out:
        out.write("offset_s,state,response_s\n")
        for p in sorted(points, key=lambda p: p["offset"]):
            response = "" if p["response"] is None else f"{p['response']:.6e}"
            out.write(f"{p['offset']:.15e},{p['state']},{response}\n")
    print(f"{cell:16s} {arc:14s} tau {result['tau_ps']:6.1f} ps  T0 {result['T0_ps']:7.3g} ps  "
          f"R2 {result['r_squared']:.5f}  rms {result['rms_residual_ps']:.1f} ps  n {result['points']}", flush=True)
    return result


def main():
    if shutil.which("ngspice") is None:
        sys.exit("ngspice not found")
    if DECKS.exists():
        shutil.rmtree(DECKS)
    DECKS.mkdir(parents=True)
    for stale in WORK.glob("*.csv"):
        stale.unlink()
    shutil.copy(PDK_DIR / "libs.tech/ngspice/.spiceinit", WORK / ".spiceinit")

    # The arcs run side by side, and every ngspice call takes one of four slots.
    with ThreadPoolExecutor(max_workers=JOBS) as pool, ThreadPoolExecutor(max_workers=len(CELLS) * len(ARCS)) as arcs:
        jobs = {(cell, arc): arcs.submit(characterize, pool, cell, arc) for cell in CELLS for arc in ARCS}
        results = {key: job.result() for key, job in jobs.items()}

    constants = {
        "corner": CORNER,
        "models": "mos_ss",
        "supply_v": VDD,
        "temperature_c": TEMPERATURE,
        "load_f": LOAD,
        "input_slew_20_80_s": RAMP * 0.6,
        "cells": {},
    }

    # One pair per cell, the largest tau and the largest T0 over the data and
    # reset arcs, so that one Myers expression bounds every synchronizer.
    for cell in CELLS:
        arcs = {arc: results[(cell, arc)] for arc in ARCS}
        constants["cells"][cell] = {
            "tau_ps": max(a["tau_ps"] for a in arcs.values()),
            "T0_ps": max(a["T0_ps"] for a in arcs.values()),
            **liberty_budget(cell),
            "arcs": arcs,
        }
    (WORK / "constants.json").write_text(json.dumps(constants, indent=2) + "\n")
    print(f"wrote {WORK / 'constants.json'}")


if __name__ == "__main__":
    main()
