#!/usr/bin/env python3
# ============================================================================
# clock_report.py : insertion delay and skew per SRAM and port group
# ============================================================================

import argparse
import math
import statistics
import sys
import tomllib
from pathlib import Path


def read_arrivals(path):
    """Rows with finite arrivals, and the pins that have none (no clock)."""
    rows, unclocked = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("sram", "port", "flop"):
            raise ValueError(f"{path}:{number}: unreadable line: {line!r}")
        kind, name, early, late = fields
        early, late = float(early), float(late)
        if not (math.isfinite(early) and math.isfinite(late)):
            unclocked.append(name)
            continue
        rows.append((kind, name, early, late))
    return rows, unclocked


def judge(corner, rows, insertion_limit, skew_limit, srams):
    """Rows of the report and the misses at one corner."""
    # Arrivals are taken midway between early and late, as the port budgets
    # are, and the insertion delay is the late one.
    middle = {name: (early + late) / 2 for _, name, early, late in rows}
    # Skew is taken against the flops and port registers, so that one bad
    # SRAM does not drag the others over the limit.
    registers = [middle[name] for kind, name, _, _ in rows if kind != "sram"]
    if not registers:
        raise ValueError(f"{corner}: no register clock pins")
    first, last = min(registers), max(registers)
    register_mean = statistics.mean(registers)

    groups = [(name, [row]) for row in rows if row[0] == "sram" for name in [row[1]]]
    if len(groups) != srams:
        raise ValueError(f"{corner}: {len(groups)} SRAM clock pins found, {srams} expected")
    ports = [row for row in rows if row[0] == "port"]
    if not ports:
        raise ValueError(f"{corner}: no port register")
    groups.append((f"port registers ({len(ports)})", ports))
    # The insertion limit holds for every register, not only the port group.
    everything = [row for row in rows if row[0] != "sram"]
    groups.append((f"all registers ({len(everything)})", everything))

    lines, misses = [], []
    for name, members in groups:
        times = [middle[row[1]] for row in members]
        insertion = max(row[3] for row in members)
        skew = max(max(times) - first, last - min(times))
        lead = register_mean - statistics.mean(times)
        lines.append((corner, name, insertion, skew, lead))
        if insertion > insertion_limit:
            misses.append(f"{corner}: {name} insertion {insertion:.1f} ps over {insertion_limit:.0f}")
        if skew > skew_limit:
            misses.append(f"{corner}: {name} skew {skew:.1f} ps over {skew_limit:.0f}")
    summary = (corner, len(rows), register_mean, last - first)
    return lines, misses, summary


def compare_reference(path, report, summaries):
    """Misses where a figure is more than the margin above the reference."""
    try:
        reference = tomllib.loads(Path(path).read_text())
        margin = float(reference["margin_ps"])
        wanted = {key: float(reference[key]) for key in
                  ("latest_register_ps", "spread_slow_ps", "spread_fast_ps", "sram_skew_ps")}
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        return [f"reference {path}: {error}"]
    spreads = {corner: spread for corner, _, _, spread in summaries}
    figures = {
        "latest_register_ps": max((row[2] for row in report if row[0] == "slow" and row[1].startswith("all registers")),
                                  default=None),
        "spread_slow_ps": spreads.get("slow"),
        "spread_fast_ps": spreads.get("fast"),
        "sram_skew_ps": max((row[3] for row in report if not row[1].startswith(("port registers", "all registers"))),
                            default=None),
    }
    misses = []
    print(f"reference: {reference.get('release', path)}, margin {margin:.1f} ps")
    for key, figure in figures.items():
        if figure is None:
            misses.append(f"reference: no figure for {key}")
            continue
        change = round(figure - wanted[key], 1) + 0.0
        print(f"reference: {key:<20} {figure:7.1f} ps against {wanted[key]:7.1f} ps ({change:+.1f})")
        if figure > wanted[key] + margin:
            misses.append(f"reference: {key} {figure:.1f} ps is more than {margin:.0f} ps above {wanted[key]:.1f} ps")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Judge clock arrivals per SRAM, for the port registers and for all registers.")
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "TABLE"), required=True)
    parser.add_argument("--insertion", type=float, default=350.0, help="limit in ps")
    parser.add_argument("--skew", type=float, default=80.0, help="limit in ps")
    parser.add_argument("--srams", type=int, default=17)
    parser.add_argument("--reference", help="TOML of an earlier release's routed figures and the margin over them")
    args = parser.parse_args()

    report, misses, summaries = [], [], []
    for corner, table in args.corner:
        try:
            rows, unclocked = read_arrivals(table)
            misses += [f"{corner}: {name.replace(chr(92), '')} has no clock arrival" for name in unclocked]
            lines, found, summary = judge(corner, rows, args.insertion, args.skew, args.srams)
        except (OSError, ValueError) as error:
            misses.append(f"{corner}: {error}")
            continue
        report += lines
        misses += found
        summaries.append(summary)

    print(f"{'corner':<6}  {'clock pin':<46}  {'insertion':>9}  {'skew':>6}  {'lead':>6}")
    for corner, name, insertion, skew, lead in report:
        print(f"{corner:<6}  {name.replace(chr(92), ''):<46}  {insertion:9.1f}  {skew:6.1f}  {lead:6.1f}")
    for corner, count, mean, spread in summaries:
        print(f"{corner}: {count} clock pins, register arrival mean {mean:.1f} ps, spread {spread:.1f} ps")
    print(f"limits: insertion {args.insertion:.0f} ps, skew {args.skew:.0f} ps (times in ps, lead before the register mean)")
    if args.reference:
        misses += compare_reference(args.reference, report, summaries)
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        print(f"clock_report: {len(misses)} misses")
        return 1
    print("clock_report: every SRAM and every register within limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
