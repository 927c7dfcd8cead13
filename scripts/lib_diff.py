#!/usr/bin/env python3
"""Arc-by-arc difference of two timing models of the block (Liberty).

Reads two Liberty files written by make views (one cell, scalar or table
values) and reports, for every pin, arc (related pin, timing type, sense)
and table (cell_rise, rise_constraint, ...), the largest difference of the
values between the two. It prints the number of arcs, the largest
differences and, with --limit, fails when any arc moved by more than the
limit in picoseconds (time unit of the models).

It fails as well on a file that does not parse, an arc or pin found in one
file only, or tables of different sizes: the two models must describe the
same ports.

    lib_diff.py OLD.lib NEW.lib [--limit PS] [--top N]
"""
import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
BUS = re.compile(r'^\s*bus\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
ATTR = re.compile(r'^\s*(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition|'
                   r'rise_constraint|fall_constraint)\s*\(([^)]*)\)\s*\{')
VALUES = re.compile(r'^\s*values\s*\((.*)')


class LibertyError(Exception):
    pass


def parse(path):
    arcs = {}
    depth = 0
    pin = None
    pin_depth = None
    timing = None
    timing_depth = None
    table = None
    table_depth = None
    collecting = None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            stripped = line.strip()
            if collecting is not None:
                collecting.append(stripped)
                if ");" in stripped:
                    arcs_values = " ".join(collecting)
                    collecting = None
                    store(arcs, path, number, pin, timing, table, arcs_values)
                continue
            m = PIN.match(line) or BUS.match(line)
            if m:
                pin, pin_depth = m.group(1), depth
            elif TIMING.match(line):
                if pin is None:
                    raise LibertyError(f"{path}:{number}: timing() outside a pin")
                timing, timing_depth = {}, depth
            elif timing is not None and ATTR.match(line):
                a = ATTR.match(line)
                timing[a.group(1)] = a.group(2).strip()
            elif timing is not None and TABLE.match(line):
                table, table_depth = TABLE.match(line).group(1), depth
            elif table is not None and VALUES.match(line):
                rest = VALUES.match(line).group(1)
                if ");" in rest:
                    store(arcs, path, number, pin, timing, table, rest)
                else:
                    collecting = [rest]
            depth += line.count("{") - line.count("}")
            if table is not None and depth <= table_depth:
                table = None
            if timing is not None and depth <= timing_depth:
                timing = None
            if pin is not None and depth <= pin_depth:
                pin = None
    if depth != 0:
        raise LibertyError(f"{path}: braces do not balance ({depth})")
    if not arcs:
        raise LibertyError(f"{path}: no timing arc found")
    return arcs


def store(arcs, path, number, pin, timing, table, text):
    numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text.split(")")[0])
    if not numbers:
        raise LibertyError(f"{path}:{number}: values without a number")
    key = (pin, timing.get("related_pin", ""), timing.get("timing_type", "combinational"),
           timing.get("timing_sense", ""), table)
    if key in arcs:
        key = key + (sum(1 for k in arcs if k[:5] == key),)
    arcs[key] = [float(n) for n in numbers]


def main():
    p = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    p.add_argument("old")
    p.add_argument("new")
    p.add_argument("--limit", type=float, help="fail when an arc moved by more than this (ps)")
    p.add_argument("--top", type=int, default=5)
    args = p.parse_args()
    try:
        old, new = parse(args.old), parse(args.new)
    except (LibertyError, OSError) as error:
        print(f"lib_diff: {error}", file=sys.stderr)
        return 1
    status = 0
    only = sorted(set(old) ^ set(new))
    for key in only[:10]:
        print(f"FAIL arc in {'old' if key in old else 'new'} only: {key}")
    if only:
        status = 1
    moved = []
    for key in sorted(set(old) & set(new)):
        if len(old[key]) != len(new[key]):
            print(f"FAIL table sizes differ: {key}")
            status = 1
            continue
        moved.append((max(abs(a - b) for a, b in zip(old[key], new[key])),
                      max(new[key][i] - old[key][i] for i in range(len(old[key]))), key))
    moved.sort(key=lambda m: -m[0])
    changed = sum(1 for m in moved if m[0] > 0)
    worst = moved[0][0] if moved else 0.0
    print(f"lib_diff: {len(moved)} tables compared, {changed} differ, largest change {worst:.2f} ps")
    for size, signed, key in moved[:args.top]:
        if size > 0:
            pin, related, kind, sense, table = key[:5]
            print(f"  {size:6.2f} ps  {pin} from {related or '-'} {kind} {sense} {table}"
                  f" ({'+' if signed > 0 else ''}{signed:.2f} ps at the largest increase)")
    if args.limit is not None and worst > args.limit:
        print(f"FAIL an arc moved by {worst:.2f} ps, more than {args.limit} ps")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
