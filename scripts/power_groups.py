#!/usr/bin/env python3
# ============================================================================
# power_groups.py : power table by group against sign-off's total
# ============================================================================

import argparse
import csv
import json
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

GROUPS = [
    ("macro", "SRAMs"),
    ("clock", "clock network"),
    ("sequential", "registers"),
    ("combinational", "combinational logic"),
    ("hold", "hold buffers"),
]
SIGNOFF_FIGURES = {"macro": "macro_power_mw", "clock": "clock_power_mw", "sequential": "sequential_power_mw",
                   "combinational": "combinational_power_mw"}
TOLERANCE_MW = 0.01


def main():
    parser = argparse.ArgumentParser(description="Group the per-instance power of a sign-off run.")
    parser.add_argument("--tsv", required=True, help="table written by scripts/power_groups.tcl")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--limits", required=True, help="limits file holding power.macro_mw")
    parser.add_argument("--command", default="")
    args = parser.parse_args()

    failures = []
    report = json.loads((Path(args.run) / "report.json").read_text())
    figures = report["figures"]
    macro_mw = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        failures.append(f"no power.macro_mw in {args.limits}")

    # ---- Instances --------------------------------------------------------
    count = defaultdict(int)
    dynamic = defaultdict(float)
    leakage = defaultdict(float)
    assumed = defaultdict(float)
    signoff = defaultdict(float)
    hold_from = defaultdict(int)
    parts = defaultdict(float)
    physical = 0
    with open(args.tsv) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            group = row["group"]
            if group == "physical":
                physical += 1
                continue
            internal, switching, leak = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
            extra = macro_mw.get(row["cell"], 0.0) if row["signoff_group"] == "macro" else 0.0
            count[group] += 1
            dynamic[group] += internal + switching
            leakage[group] += leak
            assumed[group] += extra
            signoff[row["signoff_group"]] += internal + switching + leak + extra
            parts["internal"] += internal
            parts["switching"] += switching
            parts["leakage"] += leak
            if group == "hold":
                hold_from[row["signoff_group"]] += 1
    if not count:
        failures.append(f"{args.tsv} lists no instances")

    # ---- Group table ------------------------------------------------------
    # Leakage is a column of its own, so dynamic plus leakage plus the
    # assumed SRAM power gives each group's total.
    total = sum(dynamic.values()) + sum(leakage.values()) + sum(assumed.values())
    print(f"power groups: {report.get('name', '')} at TT on the workload of {args.run}, in mW")
    print()
    print(f"{'group':<21} {'cells':>7} {'dynamic':>9} {'leakage':>9} {'assumed':>9} {'total':>9} {'share':>7}")
    for group, title in GROUPS:
        row_total = dynamic[group] + leakage[group] + assumed[group]
        print(f"{title:<21} {count[group]:>7} {dynamic[group]:>9.3f} {leakage[group]:>9.3f} {assumed[group]:>9.3f} "
              f"{row_total:>9.3f} {100 * row_total / total if total else 0:>6.1f}%")
    known = {group for group, _ in GROUPS}
    for group in sorted(set(count) - known):
        failures.append(f"{count[group]} instances in the unknown group {group}")
    print(f"{'total':<21} {sum(count.values()):>7} {sum(dynamic.values()):>9.3f} {sum(leakage.values()):>9.3f} "
          f"{sum(assumed.values()):>9.3f} {total:>9.3f} {100.0 if total else 0:>6.1f}%")
    print(f"{'sign-off power_mw':<21} {'':>7} {'':>9} {'':>9} {'':>9} {figures['power_mw']:>9.3f}")
    print()

    # ---- Against sign-off -------------------------------------------------
    # The timer's instance power is the Liberty part only; sign-off adds
    # power.macro_mw to every copy of each SRAM before it sums the groups.
    print("power groups: sign-off's figures rebuilt from the instances")
    rows = [(f"{part}_power_mw", parts[part]) for part in ("internal", "switching", "leakage")]
    rows += [(figure, signoff[group]) for group, figure in SIGNOFF_FIGURES.items()]
    rows.append(("power_mw", total))
    for figure, value in rows:
        difference = value - figures[figure]
        print(f"  {figure:<24} {value:>9.3f} {figures[figure]:>9.3f} {difference:>+9.3f}")
        if abs(difference) > TOLERANCE_MW:
            failures.append(f"{figure} is {value:.3f} mW here and {figures[figure]:.3f} mW in sign-off")
    liberty = parts["internal"] + parts["switching"] + parts["leakage"]
    adders = ", ".join(f"{cell} {mw:g}" for cell, mw in macro_mw.items())
    print(f"power groups: Liberty power {liberty:.3f} mW plus {sum(assumed.values()):.3f} mW of power.macro_mw "
          f"({adders} mW a copy, from {args.limits}) gives {liberty + sum(assumed.values()):.3f} mW")
    print(f"power groups: {physical} physical cells (tap, fill, decap) have no Liberty cell and are left out")
    moved = ", ".join(f"{number} from {group}" for group, number in sorted(hold_from.items()))
    print(f"power groups: hold buffers (^hold\\d+$) taken out of sign-off's groups: {moved or 'none'}")
    if args.command:
        print(f"power groups: made by {args.command}")

    for failure in failures:
        print(f"FAIL power groups: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
