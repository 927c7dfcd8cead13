#!/usr/bin/env python3
# ============================================================================
# compare_views.py : port slack of the timing models against sign-off
# ============================================================================
#
# For each model (stem slow, fast, shift_slow or shift_fast) it reads
# MODEL_DIR/model_STEM.txt, the slack of every port and check with the model
# alone under its hand-off SDC, and SIGNOFF_DIR/signoff_MODE_CORNER.txt,
# sign-off's reading of the full netlist in the same mode and corner. Lines
# are 'port check slack' (views_ports.tcl). It fails on:
#   - a missing or empty file, or a line it cannot read;
#   - a port and check in one reading only;
#   - any port where the model's slack is above sign-off's;
#   - an interface group whose worst port reads more than --window ps below
#     sign-off's worst for a check;
#   - a port that belongs to no interface group;
#   - scan_en read in functional mode, where it is held at 0, or its setup
#     or hold missing from either scan shift reading.
# With --sdc, the reference register of each corner in the hand-off SDCs is
# compared with sign-off's, and a difference fails too. With --tool, the
# session's reading of every output port is compared with the endpoint slack
# that the sign-off run lists for it (TOOL/MODE/CORNER/sta.tsv), and a port
# missing there or more than 0.01 ps apart fails: that the session reads
# as sign-off reads is then seen at every output.

import argparse
import re
import sys
from pathlib import Path

GROUPS = {
    "host": ("Host read and write", ("hrq_", "hrd_", "hwr_")),
    "fabric": ("FC transmit and receive", ("ftx_", "frx_")),
    "doorbell": ("Doorbell and MSI-X", ("dbc_", "msi_")),
    "test": ("Clock, reset and scan", ("rst_n", "scan_")),
}
CORNERS = {"slow": "SS", "fast": "FF"}
ENABLE = "scan_en"
ENABLE_CHECKS = ["input_setup", "input_hold"]
CHECKS = ["input_setup", "input_hold", "output_setup", "output_hold"]
HEADS = ["Input setup", "Input hold", "Output setup", "Output hold"]


def read_ports(path):
    found = {}
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) != 3 or fields[1] not in CHECKS:
                raise ValueError
            slack = float(fields[2])
        except ValueError:
            raise ValueError(f"{path}:{number}: unread line '{line}'")
        if (fields[0], fields[1]) in found:
            raise ValueError(f"{path}:{number}: {fields[0]} {fields[1]} twice")
        found[(fields[0], fields[1])] = slack
    if not found:
        raise ValueError(f"{path}: no port")
    return found


def group_of(port):
    for group, (_, prefixes) in GROUPS.items():
        if port.startswith(prefixes):
            return group
    return None


def read_references(sdc):
    """Corner to reference pin and its early and late arrival in a hand-off SDC."""
    block = re.search(r"^set reference \{\n(.*?)\n\}", Path(sdc).read_text(), re.S | re.M)
    if not block:
        raise ValueError(f"{sdc}: no reference table")
    found = {}
    for line in block.group(1).splitlines():
        match = re.match(r"\s*(\w+)\s+\{\{?([^{}\s]*)\}?\s+([-\d.]+)\s+([-\d.]+)\}", line)
        if not match:
            raise ValueError(f"{sdc}: unread reference '{line.strip()}'")
        found[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
    return found


def check_enable(stem, mode, signoff, model, fails):
    """scan_en is held in functional mode and timed in shift, in both readings."""
    for check in ENABLE_CHECKS:
        for side, reading in (("sign-off", signoff), ("the model", model)):
            read = (ENABLE, check) in reading
            if mode == "func" and read:
                fails.append(f"{stem}: {ENABLE} {check} read by {side}, though functional mode holds it at 0")
            elif mode == "shift" and not read:
                fails.append(f"{stem}: {ENABLE} {check} not read by {side}")


def enable_row(stem, signoff, model):
    """Table row of scan_en alone in a shift model."""
    cells = []
    for check in CHECKS:
        key = (ENABLE, check)
        if key in signoff and key in model:
            cells.append(f"{model[key]:+.1f} / {signoff[key]:+.1f}")
        else:
            cells.append("no path")
    return [f"{ENABLE} alone", CORNERS[stem.split("_")[-1]]] + cells


def compare(stem, signoff, model, window, fails):
    """Rows of the table for one model, and the largest gap below sign-off."""
    only = sorted(set(signoff) ^ set(model))
    for port, check in only[:10]:
        side = "sign-off" if (port, check) in signoff else "the model"
        fails.append(f"{stem}: {port} {check} read by {side} only")
    if len(only) > 10:
        fails.append(f"{stem}: {len(only)} port checks read by one side only")
    worst = {}
    largest = 0.0
    for key in sorted(set(signoff) & set(model)):
        port, check = key
        group = group_of(port)
        if group is None:
            fails.append(f"{stem}: {port} is in no interface group")
            continue
        gap = signoff[key] - model[key]
        if gap < 0:
            fails.append(f"{port} {check} {stem}: model {model[key]:+.3f} ps above sign-off {signoff[key]:+.3f} ps")
        largest = max(largest, gap)
        slot = worst.setdefault((group, check), [None, None])
        if slot[0] is None or model[key] < slot[0]:
            slot[0] = model[key]
        if slot[1] is None or signoff[key] < slot[1]:
            slot[1] = signoff[key]
    rows = []
    corner = CORNERS[stem.split("_")[-1]]
    for group, (label, _) in GROUPS.items():
        cells = []
        for check in CHECKS:
            pair = worst.get((group, check))
            if pair is None:
                cells.append("no path")
                continue
            cells.append(f"{pair[0]:+.1f} / {pair[1]:+.1f}")
            if pair[1] - pair[0] > window:
                fails.append(f"{stem}: {label} {check} worst port {pair[0]:+.1f} ps, "
                             f"more than {window:g} ps below sign-off's {pair[1]:+.1f} ps")
        rows.append([label, corner] + cells)
    return rows, largest


def against_tool(path, signoff, fails):
    """Output port slack of the session against the sign-off run's endpoint rows."""
    tool = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 6 and fields[2] in ("output setup", "output hold"):
            tool[(fields[5], "output_" + fields[2].split()[1])] = float(fields[4]) * 1000.0
    outputs = [key for key in signoff if key[1].startswith("output_")]
    if not tool or not outputs:
        fails.append(f"{path}: no output slack to compare")
        return 0
    agreed = 0
    for key in outputs:
        if key not in tool:
            fails.append(f"{path}: no sign-off row for {key[0]} {key[1]}")
        elif abs(tool[key] - signoff[key]) > 0.01:
            fails.append(f"{key[0]} {key[1]}: session {signoff[key]:+.3f} ps, sign-off run {tool[key]:+.3f} ps")
        else:
            agreed += 1
    for key in sorted(set(tool) - set(outputs))[:5]:
        fails.append(f"{path}: sign-off times {key[0]} {key[1]}, the session does not")
    return agreed


def table(title, rows):
    header = ["Interface", "Corner"] + HEADS
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(t.ljust(w) for t, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(t.ljust(w) for t, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def main():
    parser = argparse.ArgumentParser(description="Compare the models' port slack with sign-off's, port by port.")
    parser.add_argument("--stems", nargs="+", required=True, help="models: slow fast shift_slow shift_fast")
    parser.add_argument("--signoff", required=True, help="folder of signoff_MODE_CORNER.txt")
    parser.add_argument("--model", required=True, help="folder of model_STEM.txt")
    parser.add_argument("--window", type=float, default=10.0, help="ps a group's worst may read below sign-off")
    parser.add_argument("--sdc", nargs="*", default=[], help="hand-off SDCs, to compare their reference registers")
    parser.add_argument("--tool", help="sign-off run's timing folder, to compare the outputs with its endpoint slack")
    args = parser.parse_args()

    fails = []
    tables = []
    ports = 0
    largest = 0.0
    for stem in args.stems:
        corner = stem.split("_")[-1]
        mode = "shift" if stem.startswith("shift_") else "func"
        if corner not in CORNERS:
            fails.append(f"{stem}: no such model")
            continue
        try:
            signoff = read_ports(Path(args.signoff) / f"signoff_{mode}_{corner}.txt")
            model = read_ports(Path(args.model) / f"model_{stem}.txt")
        except (OSError, ValueError) as error:
            fails.append(f"{stem}: {error}")
            continue
        if args.tool:
            try:
                agreed = against_tool(Path(args.tool) / mode / CORNERS[corner] / "sta.tsv", signoff, fails)
            except (OSError, ValueError, IndexError) as error:
                fails.append(f"{stem}: {error}")
                agreed = 0
            print(f"{stem}: the session's {agreed} output port checks equal sign-off's within 0.01 ps")
        check_enable(stem, mode, signoff, model, fails)
        rows, gap = compare(stem, signoff, model, args.window, fails)
        if mode == "shift":
            rows.append(enable_row(stem, signoff, model))
        ports += len(signoff)
        largest = max(largest, gap)
        name = "functional" if mode == "func" else "scan shift"
        tables.append((f"nqe_{stem}.lib, {name} mode, {CORNERS[corner]}: model / sign-off (ps)", rows))

    for sdc in args.sdc:
        mode = "shift" if "shift" in Path(sdc).name else "func"
        try:
            references = read_references(sdc)
            for corner in CORNERS:
                path = Path(args.signoff) / f"reference_{mode}_{corner}.txt"
                pin, early, late = path.read_text().replace("{", "").replace("}", "").split()
                if (pin, round(float(early), 1), round(float(late), 1)) != references[corner]:
                    fails.append(f"{Path(sdc).name} {corner}: reference {references[corner]}, "
                                 f"sign-off's parasitics give {pin} at {early} to {late} ps")
        except (OSError, ValueError, KeyError) as error:
            fails.append(f"{sdc}: {error}")

    for title, rows in tables:
        print(table(title, rows))
    for fail in fails[:40]:
        print(f"FAIL {fail}")
    if fails:
        print(f"compare_views: {len(fails)} misses")
        return 1
    print(f"compare_views: {ports} port checks in {len(args.stems)} models, none above sign-off, "
          f"at most {largest:.1f} ps below it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
