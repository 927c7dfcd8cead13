#!/usr/bin/env python3
"""Before-and-after table of two signed-off databases, as reStructuredText.

Reads, for each database, the sign-off report (report.json of a whole
`signoff run`), the clock report (7_final_clock.rpt of make clock-report)
and the cell-mix log (cell_mix.log of make own-checks), and prints one row
per figure with both values and their difference.

A figure that is missing from any input, or a line of the clock report or
cell-mix log that does not parse, stops the script with an error: no row is
left blank or filled with a zero.

    before_after.py --before REPORT CLOCK_RPT CELL_MIX \
                    --after  REPORT CLOCK_RPT CELL_MIX \
                    [--names BASE ECO]
"""
import argparse
import json
import re
import sys


class MissingFigure(Exception):
    pass


def sign_off(path):
    with open(path) as f:
        report = json.load(f)
    if report.get("verdict") not in ("PASS", "FAIL"):
        raise MissingFigure(f"{path}: no verdict")
    figures = report["figures"]
    ir = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        m = re.match(r"drop/(VDD|VSS)$", item["name"])
        if m:
            value = re.match(r"([0-9.]+) %", item["text"])
            if not value:
                raise MissingFigure(f"{path}: ir item {item['name']} does not parse: {item['text']}")
            ir[m.group(1)] = float(value.group(1))
    for net in ("VDD", "VSS"):
        if net not in ir:
            raise MissingFigure(f"{path}: no static drop figure for {net}")
    passed = sum(1 for c in report["checks"].values() if c["status"] == "pass")
    return report["verdict"], passed, figures, ir


CLOCK_ROW = re.compile(r"^(slow|fast)\s+(port registers|all registers) \((\d+)\)\s+"
                       r"([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)$")


def clock_report(path):
    rows = {}
    with open(path) as f:
        for line in f:
            m = CLOCK_ROW.match(line.strip())
            if m:
                rows[(m.group(1), m.group(2))] = (float(m.group(4)), float(m.group(5)))
    for key in (("slow", "all registers"), ("slow", "port registers"),
                ("fast", "all registers"), ("fast", "port registers")):
        if key not in rows:
            raise MissingFigure(f"{path}: no '{key[1]}' row at {key[0]}")
    return rows


def cell_mix(path):
    text = open(path).read()
    slvt = re.search(r"^cell mix: SLVT ([0-9.]+)% of cells", text, re.M)
    hold = re.search(r"^cell mix: (\d+) hold buffers, ([0-9.]+) um2, ([0-9.]+)% of cell area", text, re.M)
    cells = re.search(r"^cell mix: (\d+) standard cells, ([0-9.]+) um2", text, re.M)
    if not (slvt and hold and cells):
        raise MissingFigure(f"{path}: the SLVT, hold-buffer or cell-count line does not parse")
    return {"slvt_pct": float(slvt.group(1)), "hold_buffers": int(hold.group(1)),
            "hold_pct": float(hold.group(3)), "cells": int(cells.group(1))}


def load(args):
    verdict, passed, figures, ir = sign_off(args[0])
    return {"verdict": verdict, "passed": passed, "figures": figures, "ir": ir,
            "clock": clock_report(args[1]), "mix": cell_mix(args[2])}


def figure(db, key, scale=1.0):
    if key not in db["figures"] or db["figures"][key] is None:
        raise MissingFigure(f"no figure {key}")
    return db["figures"][key] * scale


def rows(db):
    c = db["clock"]
    return [
        ("Sign-off verdict", f"SIGNOFF {db['verdict']}, {db['passed']} checks passed", None),
        ("Standard cells placed", figure(db, "placed_cells"), "{:,.0f}"),
        ("Cell area (um2)", figure(db, "cell_area_um2"), "{:,.1f}"),
        ("Utilization (%)", figure(db, "utilisation_pct"), "{:.2f}"),
        ("Wire length (um)", figure(db, "wire_length_um"), "{:,.0f}"),
        ("Vias", figure(db, "vias"), "{:,.0f}"),
        ("Setup slack, SS (ps)", figure(db, "setup_slack_func_SS_ns", 1e3), "{:.1f}"),
        ("Hold slack, SS (ps)", figure(db, "hold_slack_func_SS_ns", 1e3), "{:.1f}"),
        ("Setup slack, FF (ps)", figure(db, "setup_slack_func_FF_ns", 1e3), "{:.1f}"),
        ("Hold slack, FF (ps)", figure(db, "hold_slack_func_FF_ns", 1e3), "{:.1f}"),
        ("Setup slack, scan shift, SS (ps)", figure(db, "setup_slack_shift_SS_ns", 1e3), "{:.1f}"),
        ("Latest register, SS (ps)", c[("slow", "all registers")][0], "{:.1f}"),
        ("Latest port register, SS (ps)", c[("slow", "port registers")][0], "{:.1f}"),
        ("Register spread, SS (ps)", c[("slow", "all registers")][1], "{:.1f}"),
        ("Register spread, FF (ps)", c[("fast", "all registers")][1], "{:.1f}"),
        ("Port register skew, SS (ps)", figure(db, "port_skew_ns", 1e3), "{:.1f}"),
        ("Worst clock slew, TT (ps)", figure(db, "clock_slew_ps"), "{:.1f}"),
        ("Hold buffers (% of cell area)", db["mix"]["hold_pct"], "{:.2f}"),
        ("SLVT (% of cells)", db["mix"]["slvt_pct"], "{:.1f}"),
        ("Static drop, VDD (%)", db["ir"]["VDD"], "{:.2f}"),
        ("Static drop, VSS (%)", db["ir"]["VSS"], "{:.2f}"),
        ("Power at TT, workload (mW)", figure(db, "power_mw"), "{:.2f}"),
        ("Clock power at TT (mW)", figure(db, "clock_power_mw"), "{:.2f}"),
        ("Leakage at TT (mW)", figure(db, "leakage_power_mw"), "{:.3f}"),
    ]


def main():
    p = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    p.add_argument("--before", nargs=3, required=True, metavar=("REPORT", "CLOCK_RPT", "CELL_MIX"))
    p.add_argument("--after", nargs=3, required=True, metavar=("REPORT", "CLOCK_RPT", "CELL_MIX"))
    p.add_argument("--names", nargs=2, default=("Before", "After"))
    args = p.parse_args()
    try:
        before, after = rows(load(args.before)), rows(load(args.after))
    except (MissingFigure, OSError, KeyError, ValueError) as error:
        print(f"before_after: {error}", file=sys.stderr)
        return 1
    table = [("Figure", args.names[0], args.names[1], "Change")]
    for (label, b, fmt), (_, a, _) in zip(before, after):
        if fmt is None:
            table.append((label, b, a, ""))
        else:
            change = fmt.format(a - b)
            if float(change.replace(",", "")) == 0:
                change = "0"
            elif a > b:
                change = "+" + change
            table.append((label, fmt.format(b), fmt.format(a), change))
    widths = [max(len(str(r[i])) for r in table) for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    out = ["   " + rule]
    for n, r in enumerate(table):
        out.append("   " + "  ".join(str(v).ljust(w) for v, w in zip(r, widths)).rstrip())
        if n == 0:
            out.append("   " + rule)
    out.append("   " + rule)
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
