#!/usr/bin/env python3
"""Metastability of the synchronizer flop and the MTBF of the ring crossing."""

import argparse
import itertools
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
PDK = "ihp-sg13g2"

CORNERS = {
    "slow": {"models": "mos_ss", "vdd": 1.08, "temp": 125},
    "typ": {"models": "mos_tt", "vdd": 1.20, "temp": 25},
}
SLOW_LIBERTY = "sg13g2_stdcell_slow_1p08V_125C.lib"

# Stimulus
SLEW = 100e-12
FIRST_EDGE = 1.0e-9
CLOCK_FALL = 1.6e-9
CAPTURE_EDGE = 3.0e-9
STOP = 7.0e-9
SETTLED_OFFSET = 1.0e-9

# Liberty look-up point: 100 ps on clock and data, and the next stage's D pin
# with a short wire on Q
LIB_CLOCK_SLEW = 0.1
LIB_DATA_SLEW = 0.1
LIB_LOAD = 0.005

# Search and fit
SEARCH_FLOOR = 1e-19
FIT_EXCESS = 0.5
MIN_FIT_POINTS = 6
MIN_R_SQUARED = 0.995

# Crossing
YEAR = 365.25 * 24 * 3600
RING_PERIOD = 40e-9
GRADES = [("160 MHz", 6.25e-9), ("137 MHz", 7.30e-9)]
SYNCHRONIZERS_INTO_CLK = 6
SYNCHRONIZERS_INTO_RING = 6


class CharacterizationError(Exception):
    pass


DECK = """\
* {cell} clock-to-Q against data offset, {corner} corner
.lib cornerMOSlv.lib {models}
.include sg13g2_stdcell.spice
.temp {temp}

vvdd vdd 0 {vdd}
vvss vss 0 0
vrst rst 0 pwl(0 0 0.3n 0 0.4n {vdd})
vclk clk 0 pwl(0 0 {first:.6e} 0 {first_top:.6e} {vdd} {fall:.6e} {vdd} {fall_bottom:.6e} 0 {edge:.20e} 0 {edge_top:.20e} {vdd})
vd d 0 pwl(0 {d_start} {d_edge:.20e} {d_start} {d_edge_end:.20e} {d_end})

xdut q clk d rst vss vss vdd vss {cell}
xnext next clk q rst vss vss vdd vss {cell}

.options reltol=1e-6 abstol=1e-15 vntol=1e-9 method=gear
.control
save v(clk) v(q)
tran 1p {stop:.6e}
meas tran tcq trig v(clk) val={half} rise=2 targ v(q) val={half} {q_edge}=1
meas tran qend find v(q) at={stop:.6e}
.endc
.end
"""


def run_deck(work, name, cell, corner, edge, offset):
    settings = CORNERS[corner]
    vdd = settings["vdd"]
    rising = edge == "rise"
    deck = DECK.format(
        cell=cell, corner=corner, models=settings["models"], temp=settings["temp"], vdd=vdd,
        first=FIRST_EDGE, first_top=FIRST_EDGE + SLEW, fall=CLOCK_FALL, fall_bottom=CLOCK_FALL + SLEW,
        edge=CAPTURE_EDGE, edge_top=CAPTURE_EDGE + SLEW,
        d_start=0 if rising else vdd, d_end=vdd if rising else 0,
        d_edge=CAPTURE_EDGE - offset, d_edge_end=CAPTURE_EDGE - offset + SLEW,
        stop=STOP, half=vdd / 2, q_edge="rise" if rising else "fall")
    path = work / f"{name}.sp"
    path.write_text(deck)

    env = dict(os.environ, PDK=PDK)
    try:
        result = subprocess.run(["ngspice", "-b", path.name], cwd=work, env=env,
                                capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise CharacterizationError(f"{path}: ngspice timed out")
    log = result.stdout + result.stderr
    (work / f"{name}.log").write_text(log)
    if result.returncode != 0:
        raise CharacterizationError(f"{path}: ngspice exited with {result.returncode}")
    for line in log.splitlines():
        if re.search(r"\berror\b|unknown subckt|could not find", line, re.IGNORECASE) \
                and "measure" not in line.lower():
            raise CharacterizationError(f"{path}: {line.strip()}")

    found = re.search(r"^qend\s*=\s*(\S+)", log, re.MULTILINE)
    if not found:
        raise CharacterizationError(f"{path}: no final Q in the ngspice output")
    final_q = float(found.group(1))
    if 0.1 * vdd < final_q < 0.9 * vdd:
        raise CharacterizationError(f"{path}: Q still unresolved ({final_q:.3f} V) at the end")
    captured = (final_q > 0.5 * vdd) == rising

    found = re.search(r"^tcq\s*=\s*(\S+)", log, re.MULTILINE)
    if captured and not found:
        raise CharacterizationError(f"{path}: Q changed but clock-to-Q was not measured")
    return captured, float(found.group(1)) if captured else None


def characterize(work, cell, corner, edge, jobs):
    work.mkdir(parents=True, exist_ok=True)
    counter = itertools.count()

    def simulate(offsets):
        names = [f"{edge}_{next(counter):03d}" for _ in offsets]
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            return list(pool.map(lambda pair: run_deck(work, pair[0], cell, corner, edge, pair[1]),
                                 zip(names, offsets)))

    # Settled and missed ends
    (settled, nominal), (missed, _) = simulate([SETTLED_OFFSET, 0.0])
    if not settled or missed:
        raise CharacterizationError(f"{corner} {edge}: no capture window between 0 and 1 ns of setup")

    # Capture boundary, narrowed jobs + 1 ways per round
    low, high = 0.0, SETTLED_OFFSET
    while high - low > SEARCH_FLOOR:
        step = (high - low) / (jobs + 1)
        probes = [low + step * (index + 1) for index in range(jobs)]
        outcomes = simulate(probes)
        for probe, (captured, _) in zip(probes, outcomes):
            if captured:
                high = probe
                break
            low = probe
    boundary = high

    # Clock-to-Q from 10 ps down to the search floor
    deltas = [10e-12 * 10 ** (-index / 2) for index in range(15)]
    deltas = [delta for delta in deltas if delta >= 10 * SEARCH_FLOOR]
    outcomes = simulate([boundary + delta for delta in deltas])
    points = []
    for delta, (captured, delay) in zip(deltas, outcomes):
        if not captured:
            raise CharacterizationError(f"{corner} {edge}: no capture {delta:.1e} s beyond the boundary")
        points.append((delta, delay))

    with open(work / f"{edge}.csv", "w") as table:
        table.write("offset_from_boundary_s,clock_to_q_s\n")
        for delta, delay in points:
            table.write(f"{delta:.3e},{delay:.6e}\n")

    # Fit t_cq = t0 - tau ln(delta) where the flop is clearly slow
    fit = [(math.log(delta), delay) for delta, delay in points if delay > nominal * (1 + FIT_EXCESS)]
    if len(fit) < MIN_FIT_POINTS:
        raise CharacterizationError(f"{corner} {edge}: {len(fit)} points in the metastable region, "
                                    f"{MIN_FIT_POINTS} needed")
    count = len(fit)
    mean_x = sum(x for x, _ in fit) / count
    mean_y = sum(y for _, y in fit) / count
    sxx = sum((x - mean_x) ** 2 for x, _ in fit)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in fit)
    syy = sum((y - mean_y) ** 2 for _, y in fit)
    slope = sxy / sxx
    t0 = mean_y - slope * mean_x
    tau = -slope
    r_squared = sxy * sxy / (sxx * syy)
    if tau <= 0 or r_squared < MIN_R_SQUARED:
        raise CharacterizationError(f"{corner} {edge}: poor fit (tau {tau:.3e} s, r2 {r_squared:.4f})")

    # The miss side is taken as the mirror of the capture side
    window = 2 * math.exp((t0 - nominal) / tau)
    return {"edge": edge, "nominal": nominal, "boundary": boundary, "points": points,
            "fit_points": count, "t0": t0, "tau": tau, "window": window, "r_squared": r_squared}


def liberty_cell(path, cell):
    text = path.read_text()
    start = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text, re.MULTILINE)
    if not start:
        raise CharacterizationError(f"{path.name}: no cell {cell}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    raise CharacterizationError(f"{path.name}: cell {cell} is not closed")


def groups(text, keyword):
    for found in re.finditer(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 0
        for index in range(found.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield found.group(1).strip().strip('"'), text[found.end():index]
                    break


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def lookup(table, first, second):
    fields = [re.search(pattern, table, re.DOTALL) for pattern in
              (r"index_1\s*\(([^)]*)\)", r"index_2\s*\(([^)]*)\)", r"values\s*\((.*?)\)\s*;")]
    if None in fields:
        raise CharacterizationError("Liberty table without indices or values")
    index_1, index_2, values = (numbers(field.group(1)) for field in fields)
    if len(values) != len(index_1) * len(index_2):
        raise CharacterizationError("Liberty table size does not match its indices")

    def bracket(index, value):
        position = max(0, min(len(index) - 2, sum(1 for point in index if point <= value) - 1))
        weight = (value - index[position]) / (index[position + 1] - index[position])
        return position, weight

    row, row_weight = bracket(index_1, first)
    column, column_weight = bracket(index_2, second)
    width = len(index_2)

    def value(i, j):
        return values[(row + i) * width + column + j]

    return ((1 - row_weight) * ((1 - column_weight) * value(0, 0) + column_weight * value(0, 1))
            + row_weight * ((1 - column_weight) * value(1, 0) + column_weight * value(1, 1)))


def liberty_figures(path, cell):
    body = liberty_cell(path, cell)
    # The test_cell group repeats the pins without timing, so the first wins
    pins = {}
    for name, pin in groups(body, "pin"):
        pins.setdefault(name, pin)
    if "Q" not in pins or "D" not in pins:
        raise CharacterizationError(f"{path.name}: {cell} has no Q or D pin")

    clock_to_q = None
    for _, arc in groups(pins["Q"], "timing"):
        if 'related_pin : "CLK"' in arc and "rising_edge" in arc and 'when : "!SCE"' in arc:
            delays = [lookup(table, LIB_CLOCK_SLEW, LIB_LOAD) for kind in ("cell_rise", "cell_fall")
                      for _, table in groups(arc, kind)]
            clock_to_q = max(delays) * 1e-9
    setup = None
    for _, arc in groups(pins["D"], "timing"):
        if 'related_pin : "CLK"' in arc and "setup_rising" in arc:
            limits = [lookup(table, LIB_DATA_SLEW, LIB_CLOCK_SLEW)
                      for kind in ("rise_constraint", "fall_constraint") for _, table in groups(arc, kind)]
            setup = max(limits) * 1e-9
    if clock_to_q is None or setup is None:
        raise CharacterizationError(f"{path.name}: {cell} has no clock-to-Q arc with SCE low or no setup arc")
    return clock_to_q, setup


def log10_mtbf_years(resolve, tau, window, capture_frequency, data_frequency):
    return (resolve / tau / math.log(10) - math.log10(window * capture_frequency * data_frequency)
            - math.log10(YEAR))


def scientific(log_value):
    exponent = math.floor(log_value)
    return f"{10 ** (log_value - exponent):.1f}e{exponent}"


def combine(log_values):
    lowest = min(log_values)
    return lowest - math.log10(sum(10 ** (lowest - value) for value in log_values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--typical", action="store_true", help="also characterize the typical corner")
    parser.add_argument("--work", type=Path, default=REPO / "build" / "mtbf")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    corners = ["slow", "typ"] if args.typical else ["slow"]

    if not os.environ.get("PDK_ROOT"):
        raise CharacterizationError("PDK_ROOT is not set")
    if shutil.which("ngspice") is None:
        raise CharacterizationError("ngspice is not on the path")
    pdk = Path(os.environ["PDK_ROOT"]) / PDK

    results = {}
    for corner in corners:
        work = args.work / corner
        work.mkdir(parents=True, exist_ok=True)

        # ngspice reads its init file from the run directory, and a thread per
        # job keeps the run within the core budget
        init = (pdk / "libs.tech" / "ngspice" / ".spiceinit").read_text()
        (work / ".spiceinit").write_text(init + "\nset num_threads=1\n")

        fits = [characterize(work, args.cell, corner, edge, args.jobs) for edge in ("rise", "fall")]
        for fit in fits:
            print(f"{corner} {fit['edge']}: nominal clock-to-Q {fit['nominal'] * 1e12:.1f} ps, "
                  f"boundary {fit['boundary'] * 1e12:.6f} ps before the clock")
            for delta, delay in fit["points"]:
                print(f"  {delta:9.2e} s  {delay * 1e12:8.1f} ps")
            print(f"  tau {fit['tau'] * 1e12:.2f} ps, t0 {fit['t0'] * 1e12:.1f} ps, "
                  f"T_w {fit['window']:.3e} s, {fit['fit_points']} points, r2 {fit['r_squared']:.5f}")
        results[corner] = max(fits, key=lambda fit: fit["tau"])

    slow_lib = pdk / "libs.ref" / "sg13g2_stdcell" / "lib" / SLOW_LIBERTY
    clock_to_q, setup = liberty_figures(slow_lib, args.cell)
    print(f"\nslow Liberty, {args.cell}: clock-to-Q {clock_to_q * 1e12:.1f} ps, "
          f"setup {setup * 1e12:.1f} ps")

    # MTBF at the corner the design is timed at
    tau, window = results["slow"]["tau"], results["slow"]["window"]
    print(f"\nMTBF in years with tau {tau * 1e12:.2f} ps and T_w {window:.3e} s")
    print(f"{'grade':8} {'capture':9} {'count':>5} {'t_r ns':>7} {'f_data MHz':>10} "
          f"{'one':>9} {'all':>9}")
    totals = []
    for grade, period in GRADES:
        directions = [
            ("clk", period, 0.5 / RING_PERIOD, SYNCHRONIZERS_INTO_CLK),
            ("ring_clk", RING_PERIOD, 0.5 / period, SYNCHRONIZERS_INTO_RING),
        ]
        everything = []
        for name, capture_period, data_frequency, count in directions:
            resolve = 2 * (capture_period - clock_to_q - setup)
            one = log10_mtbf_years(resolve, tau, window, 1 / capture_period, data_frequency)
            group = one - math.log10(count)
            everything += [one] * count
            print(f"{grade:8} {name:9} {count:5d} {resolve * 1e9:7.2f} {data_frequency / 1e6:10.2f} "
                  f"{scientific(one):>9} {scientific(group):>9}")
        totals.append(combine(everything))
        print(f"{grade:8} {'both':9} {len(everything):5d} {'':7} {'':10} {'':9} "
              f"{scientific(totals[-1]):>9}")
    print(f"\n{GRADES[0][0]} divides the MTBF of the crossing by {scientific(totals[1] - totals[0])} "
          f"against {GRADES[1][0]}")


if __name__ == "__main__":
    try:
        main()
    except (CharacterizationError, OSError, ValueError, ZeroDivisionError) as failure:
        print(f"characterize: {failure}", file=sys.stderr)
        sys.exit(1)
