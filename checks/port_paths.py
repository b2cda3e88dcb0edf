#!/usr/bin/env python3
"""Worst slack of the top's lane-port, port and band-to-band paths, read from
a sign-off run of pme_top (review findings R18 and R19).

Usage: checks/port_paths.py [--out DIR] [--lef FILE]

DIR is the top's sign-off run folder (build/top/signoff): the endpoint slack
rows of its func timing facts (timing/func/SS/sta.tsv for setup,
timing/func/FF/sta.tsv for hold) and its layout (layout/final.def) for where
each register stands.  FILE is the lane's abstract (build/lane/views/
pme_lane.lef), whose SIZE gives the lanes' height: a top register above the
lanes is in the north band, one below them in the south band.

Groups, each judged at SS setup and FF hold:
  lane inputs    paths that end at a lane's input pin
  lane outputs   paths that start at a lane's output pin
  input ports    paths that start at a port of the top
  output ports   paths that end at a port of the top
  between bands  paths from a top register in one band to one in the other

Fails when a file is missing, a slack row does not parse, a group has no
path, or any path of a group has negative slack.
"""
import argparse
import re
import sys
from pathlib import Path

LANE_PIN = re.compile(r"^g_lane\[\d+\]\.u_lane/")


def fail(message):
    print(f"PORT PATHS FAIL: {message}")
    sys.exit(1)


def read_slacks(path, kind):
    """Endpoint rows of one kind (max or min) of a sign-off timing facts file."""
    if not path.is_file():
        fail(f"{path} not found")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path}:{number}: slack row of {len(fields)} fields")
        _, side, check, is_output, slack, end, start = fields
        if side not in ("max", "min") or is_output not in ("0", "1"):
            fail(f"{path}:{number}: slack row not understood")
        try:
            value = float(slack) * 1000.0
        except ValueError:
            fail(f"{path}:{number}: slack {slack!r} is not a number")
        if side == kind:
            rows.append((value, check, is_output == "1", end, start))
    if not rows:
        fail(f"{path}: no {kind} slack rows")
    return rows


def read_positions(def_path):
    """Instance name to lower-left y (um) from a DEF's COMPONENTS."""
    if not def_path.is_file():
        fail(f"{def_path} not found")
    units = None
    places = {}
    lanes = []
    inside = False
    for line in def_path.open():
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            name = words[1].replace("\\", "")
            match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match is None or units is None:
                continue
            y = int(match.group(3)) / units
            places[name] = y
            if words[2] == "pme_lane":
                lanes.append(y)
    if not places or not lanes:
        fail(f"{def_path}: no placed components or no pme_lane instance")
    return places, lanes


def lane_height(lef_path):
    if not lef_path.is_file():
        fail(f"{lef_path} not found")
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_path.read_text())
    if match is None:
        fail(f"{lef_path}: no SIZE")
    return float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/top/signoff")
    parser.add_argument("--lef", default="build/lane/views/pme_lane.lef")
    args = parser.parse_args()
    out = Path(args.out)

    places, lane_ys = read_positions(out / "layout" / "final.def")
    low = min(lane_ys)
    high = max(lane_ys) + lane_height(Path(args.lef))

    def band(pin):
        if "/" not in pin or LANE_PIN.match(pin):
            return None
        instance = pin.rsplit("/", 1)[0]
        if instance not in places:
            fail(f"register {instance} not in the layout")
        y = places[instance]
        if y >= high:
            return "north"
        if y < low:
            return "south"
        return None

    groups = {
        "lane inputs": lambda r: bool(LANE_PIN.match(r[3])),
        "lane outputs": lambda r: bool(LANE_PIN.match(r[4])),
        "input ports": lambda r: "/" not in r[4],
        "output ports": lambda r: r[2],
        "between bands": lambda r: {band(r[3]), band(r[4])} == {"north", "south"},
    }
    print(f"lanes from y = {low:.2f} to {high:.2f} um; north band above, south band below")
    failures = 0
    for corner, kind, label in (("SS", "max", "setup"), ("FF", "min", "hold")):
        rows = read_slacks(out / "timing" / "func" / corner / "sta.tsv", kind)
        for name, member in groups.items():
            chosen = [r for r in rows if member(r)]
            if not chosen:
                print(f"{corner} {label:5} {name:13} no path")
                failures += 1
                continue
            worst = min(chosen, key=lambda r: r[0])
            verdict = "met" if worst[0] >= 0 else "VIOLATED"
            failures += worst[0] < 0
            print(f"{corner} {label:5} {name:13} {len(chosen):5} endpoints  worst {worst[0]:7.1f} ps {verdict}"
                  f"  {worst[4]} -> {worst[3]}")
    if failures:
        fail(f"{failures} groups missing or violated")
    print("PORT PATHS PASS")


if __name__ == "__main__":
    main()
