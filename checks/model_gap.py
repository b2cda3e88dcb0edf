#!/usr/bin/env python3
"""A timing model against sta on the same block: how much better the model reads.

Usage: checks/model_gap.py MODEL.lib STA.txt CORNER [--load FF] [--limit PS]

MODEL.lib is the model that checks/model_gap.tcl wrote with
write_timing_model, or the hand-off model that it was given; STA.txt its
list of sta's worst path per pin, each with its clock's period. For each
data input: the margin that sta requires of a hold and of a setup check at
the pin (from the slack at an input delay of 0) against the model's hold_rising and setup_rising constraint (the
larger of rise and fall). For each output: sta's earliest and latest arrival
at the SDC's load (--load, 4 fF by default) against the model's clock-to-output arc there
(the smaller, or larger, of rise and fall). A gap is positive where the
model reads better than sta. Prints the worst, least and median gap of each
kind and the worst pins; with --limit, fails when a gap exceeds it. Fails on
a missing file, an unparsed line, a pin that the model lacks or an empty kind.
"""
import re
import sys



def fail(message):
    print(f"MODEL GAP FAIL: {message}")
    sys.exit(1)


def interpolate(index, values, x):
    if len(index) != len(values):
        fail("a table's index and values differ in length")
    if x <= index[0]:
        i = 0
    elif x >= index[-1]:
        i = len(index) - 2
    else:
        i = max(k for k in range(len(index) - 1) if index[k] <= x)
    f = (x - index[i]) / (index[i + 1] - index[i])
    return values[i] + f * (values[i + 1] - values[i])


def read_model(path, load):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    pins = {}
    # each pin group ends at a closing brace at its own indent
    for match in re.finditer(r'^(\s*)pin\("([^"]+)"\)\s*\{(.*?)^\1\}', text, re.S | re.M):
        name, body = match.group(2), match.group(3)
        arcs = {}
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n\s*\}\s*(?=timing\(\)|$)', body, re.S):
            block = timing.group(1)
            kind = re.search(r'timing_type\s*:\s*(\w+)\s*;', block)
            if not kind:
                fail(f"{name}: a timing group without timing_type")
            values = []
            for table in re.finditer(r'(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{(.*?)\}', block, re.S):
                content = table.group(3)
                numbers = re.search(r'values\("([^"]+)"\)', content)
                if not numbers:
                    fail(f"{name}: a {table.group(1)} table without values")
                row = [float(v) for v in numbers.group(1).split(',')]
                index = re.search(r'index_1\("([^"]+)"\)', content)
                if index:
                    row = [interpolate([float(v) for v in index.group(1).split(',')], row, load)]
                elif len(row) != 1:
                    fail(f"{name}: a table of {len(row)} values without an index")
                values.append(row[0])
            if values:
                arcs.setdefault(kind.group(1), []).extend(values)
        pins[name] = arcs
    if not pins:
        fail(f"{path}: no pin groups")
    return pins


def main():
    args = sys.argv[1:]
    options = {'--limit': None, '--load': 4.0}
    for option in options:
        if option in args:
            k = args.index(option)
            try:
                options[option] = float(args[k + 1])
            except (IndexError, ValueError):
                fail(f"{option} needs a number")
            del args[k:k + 2]
    limit = options['--limit']
    if len(args) != 3:
        fail("usage: model_gap.py MODEL.lib STA.txt CORNER [--load FF] [--limit PS]")
    model_path, sta_path, corner = args
    pins = read_model(model_path, options['--load'])
    try:
        lines = open(sta_path).read().splitlines()
    except OSError as error:
        fail(f"{sta_path}: {error}")
    rows = {'hold': [], 'setup': [], 'output earliest': [], 'output latest': []}
    for line in lines:
        parts = line.split()
        if len(parts) != 5 or parts[0] not in ('in', 'out') or parts[1] not in ('min', 'max'):
            fail(f"{sta_path}: unparsed line: {line}")
        direction, side, name = parts[:3]
        try:
            value = float(parts[3])
            period = float(parts[4])
        except ValueError:
            fail(f"{sta_path}: unparsed line: {line}")
        arcs = pins.get(name)
        if arcs is None:
            fail(f"the model has no pin {name}")
        if direction == 'in':
            kind = 'hold_rising' if side == 'min' else 'setup_rising'
            if kind not in arcs:
                fail(f"the model has no {kind} arc on {name}, where sta times a path")
            model = max(arcs[kind])
            need = -value if side == 'min' else period - value
            rows['hold' if side == 'min' else 'setup'].append((need - model, name, model, need))
        else:
            if 'rising_edge' not in arcs:
                fail(f"the model has no clock-to-output arc on {name}, where sta times a path")
            if side == 'min':
                model = min(arcs['rising_edge'])
                rows['output earliest'].append((model - value, name, model, value))
            else:
                model = max(arcs['rising_edge'])
                rows['output latest'].append((value - model, name, model, value))
    worst_all = None
    for kind, found in rows.items():
        if not found:
            fail(f"no {kind} pin was timed")
        found.sort(reverse=True)
        gap, name, model, need = found[0]
        median = found[len(found) // 2][0]
        print(f"MODEL GAP {corner} {kind}: {len(found)} pins, model better by {found[-1][0]:.1f} to "
              f"{gap:.1f} ps (median {median:.1f}); worst {name}: model {model:.1f}, sta {need:.1f} ps")
        for gap, name, model, need in found[1:4]:
            print(f"    next {name}: {gap:.1f} ps (model {model:.1f}, sta {need:.1f})")
        worst_all = gap if worst_all is None else max(worst_all, found[0][0])
    if limit is not None and worst_all > limit:
        fail(f"{corner}: the model reads up to {worst_all:.1f} ps better than sta, over {limit} ps")
    print(f"MODEL GAP {corner}: done")


main()
