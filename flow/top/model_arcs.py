#!/usr/bin/env python3
"""Figures of the top's timing models for the hand-off records.

Usage: flow/top/model_arcs.py LIB...   (pme_top_{slow,typ,fast}.lib of a hand-off folder)

For each model, the first value of each arc's table (the smallest slew and
load, or the scalar), the larger of rise and fall, for the worst pin of each
group: clock to evt_valid, to the latest evt_* output and to seg_ready; the
largest seg_* setup and hold; evt_ready setup and hold; pclk to apb_pready;
the clk clock-tree path, min and max (rise). A model without one of these
arcs is an error.
"""
import re
import sys


def groups(text, start):
    """Yield (header, body) of the brace groups directly inside text[start:]."""
    depth = 0
    head = start
    for index in range(start, len(text)):
        char = text[index]
        if char == '{':
            if depth == 0:
                header = text[head:index].strip().split(';')[-1].strip()
                body_start = index + 1
            depth += 1
        elif char == '}':
            depth -= 1
            if depth == 0:
                yield header, text[body_start:index]
                head = index + 1
            if depth < 0:
                return
        elif char == ';' and depth == 0:
            head = index + 1


def first_value(body, kinds):
    found = []
    for header, table in groups(body, 0):
        kind = header.split('(')[0].strip()
        if kind in kinds:
            match = re.search(r'values\s*\(\s*"\s*([-0-9.eE+]+)', table)
            if not match:
                raise SystemExit(f'model_arcs: no values in {kind}')
            found.append(float(match.group(1)))
    return max(found) if found else None


def arcs(path):
    text = open(path).read()
    cell = re.search(r'\bcell\s*\(', text)
    if not cell:
        raise SystemExit(f'model_arcs: no cell in {path}')
    body_start = text.index('{', cell.end()) + 1
    result = {}
    for header, body in groups(text, body_start):
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', header)
        if not match:
            continue
        pin = match.group(1)
        for theader, timing in groups(body, 0):
            if not theader.startswith('timing'):
                continue
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', timing)
            kind = re.search(r'timing_type\s*:\s*([a-z_]+)', timing)
            kind = kind.group(1) if kind else 'combinational'
            delay = first_value(timing, ('cell_rise', 'cell_fall'))
            constraint = first_value(timing, ('rise_constraint', 'fall_constraint'))
            rise = first_value(timing, ('cell_rise',))
            key = (pin, related.group(1) if related else '', kind)
            result[key] = (delay, constraint, rise)
    return result


def worst(table, pins, related, kinds, field):
    best = None
    for (pin, rel, kind), values in table.items():
        if rel == related and kind in kinds and re.fullmatch(pins, pin):
            value = values[field]
            if value is not None and (best is None or value > best[0]):
                best = (value, pin)
    if best is None:
        raise SystemExit(f'model_arcs: no {kinds} arc from {related} on {pins}')
    return best


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for path in sys.argv[1:]:
        table = arcs(path)
        print(path)
        rising = ('rising_edge',)
        rows = [
            ('clk to evt_valid', worst(table, r'evt_valid', 'clk', rising, 0)),
            ('clk to evt_*, latest', worst(table, r'evt_(flow|offset|node)\[\d+\]|evt_valid', 'clk', rising, 0)),
            ('clk to seg_ready', worst(table, r'seg_ready', 'clk', rising, 0)),
            ('seg_* setup, largest', worst(table, r'seg_.*', 'clk', ('setup_rising',), 1)),
            ('seg_* hold, largest', worst(table, r'seg_.*', 'clk', ('hold_rising',), 1)),
            ('evt_ready setup', worst(table, r'evt_ready', 'clk', ('setup_rising',), 1)),
            ('evt_ready hold', worst(table, r'evt_ready', 'clk', ('hold_rising',), 1)),
            ('pclk to apb_pready', worst(table, r'apb_pready', 'pclk', rising, 0)),
            ('clk clock-tree path, min', worst(table, r'clk', '', ('min_clock_tree_path',), 2)),
            ('clk clock-tree path, max', worst(table, r'clk', '', ('max_clock_tree_path',), 2)),
        ]
        for name, (value, pin) in rows:
            print(f'  {name:28s} {value:9.1f} ps  ({pin})')


if __name__ == '__main__':
    main()
