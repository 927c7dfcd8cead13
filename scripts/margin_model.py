#!/usr/bin/env python3
# ============================================================================
# margin_model.py : shift a timing model's arcs pin by pin
# ============================================================================
#
# write_timing_model gives each input a setup and a hold constraint and each
# output one clock-to-output arc. Its model reads slack above sign-off's,
# for causes that the tool gives no option for (the integration notes,
# section 8.3). This script takes the slack of every port and check twice,
# from sign-off's reading of the full netlist and from the raw model under
# the hand-off SDC, and shifts each arc by the difference plus a guard:
#
#   input setup   setup constraint  + (model - sign-off) + guard
#   input hold    hold constraint   + (model - sign-off) + guard
#   output setup  late arc          + (model - sign-off) + guard
#   output hold   early arc         - (model - sign-off) - guard
#
# Each output gets a second rising_edge arc. The two carry the sdf_cond
# labels late_arc and early_arc, without which the timer merges arcs of one
# pin pair into the first. As with state-dependent arcs, it then takes the
# later arc for setup and the earlier one for hold. Both start from the
# tool's table, which comes from the latest path.
# Constraints are scalars and clock-to-output tables are linear in the
# shift, so the model then reads sign-off's slack less the guard at the
# SDC's load.
#
# --shift PORT:CHECK:PS moves one arc by PS alone; make test-views-compare
# uses it to make one arc optimistic.

import argparse
import re
import sys
import textwrap
from pathlib import Path

CHECKS = ("input_setup", "input_hold", "output_setup", "output_hold")
# Table groups of each arc kind that the shift moves, and the sign of the shift
GROUPS = {
    "setup_rising": ("input_setup", ("rise_constraint", "fall_constraint"), +1),
    "hold_rising": ("input_hold", ("rise_constraint", "fall_constraint"), +1),
    "late": ("output_setup", ("cell_rise", "cell_fall"), +1),
    "early": ("output_hold", ("cell_rise", "cell_fall"), -1),
}


def read_ports(path):
    """(port, check) to slack in ps; any other line fails."""
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[1] not in CHECKS:
            raise ValueError(f"{path}:{number}: unread line '{line}'")
        key = (fields[0], fields[1])
        if key in found:
            raise ValueError(f"{path}:{number}: {key} twice")
        found[key] = float(fields[2])
    if not found:
        raise ValueError(f"{path}: no port")
    return found


def split_pins(text):
    """The library text cut into (before, pin name, pin text) pieces; pin text
    runs from 'pin("NAME") {' to its closing brace."""
    pieces = []
    position = 0
    for match in re.finditer(r'^( *)pin\("([^"]+)"\) \{\n', text, re.M):
        if match.start() < position:
            raise ValueError(f"pin {match.group(2)} inside another pin")
        closing = text.index(f"\n{match.group(1)}}}\n", match.end()) + len(match.group(1)) + 3
        pieces.append((text[position:match.start()], match.group(2), text[match.start():closing]))
        position = closing
    return pieces, text[position:]


def timing_groups(pin_text):
    """Start and end of each timing() group, with its timing_type."""
    groups = []
    for match in re.finditer(r"^( *)timing\(\) \{\n", pin_text, re.M):
        end = pin_text.index(f"\n{match.group(1)}}}\n", match.end()) + len(match.group(1)) + 3
        kind = re.search(r"timing_type : (\w+);", pin_text[match.end():end])
        if not kind:
            raise ValueError("timing group without timing_type")
        groups.append((match.start(), end, kind.group(1)))
    return groups


def shift_tables(group_text, tables, amount):
    """Add amount to every value of the named tables in one timing group."""
    count = 0

    def shift_values(match):
        nonlocal count
        count += 1
        numbers = [float(value) + amount for value in match.group(2).split(",")]
        return match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + match.group(3)

    for table in tables:
        pattern = rf'({table}\(\w+\) \{{\n(?: *index_\d\([^\n]*\);\n)* *values\(")([^"]+)("\);)'
        group_text = re.sub(pattern, shift_values, group_text)
    if count != len(tables):
        raise ValueError(f"{count} tables of {', '.join(tables)} found, {len(tables)} expected")
    return group_text


def margin(text, shifts, split_outputs):
    """Apply shifts ((port, check) to ps) and, if split_outputs, give each
    output an early copy of its clock-to-output arc. Returns the text and the
    set of (port, check) that an arc carries."""
    pieces, tail = split_pins(text)
    carried = set()
    out = []
    for before, name, pin_text in pieces:
        out.append(before)
        groups = timing_groups(pin_text)
        if not groups:
            out.append(pin_text)
            continue
        edges = [group for group in groups if group[2] == "rising_edge"]
        output = "direction : output;" in pin_text.split("timing()")[0]
        if not output and edges:
            raise ValueError(f"pin {name}: clock-to-output arc on an input")
        if not output:
            pass
        elif split_outputs and len(edges) != 1:
            raise ValueError(f"pin {name}: {len(edges)} rising_edge arcs, 1 expected in a raw model")
        elif not split_outputs and len(edges) != 2:
            raise ValueError(f"pin {name}: {len(edges)} rising_edge arcs, 2 expected in a margined model")
        new_text = pin_text[:groups[0][0]]
        for index, (start, end, kind) in enumerate(groups):
            group_text = pin_text[start:end]
            if kind == "rising_edge":
                if split_outputs:
                    roles = ["late", "early"]
                else:
                    label = re.search(r'sdf_cond : "(late|early)_arc";', group_text)
                    if not label:
                        raise ValueError(f"pin {name}: clock-to-output arc without its sdf_cond label")
                    roles = [label.group(1)]
            elif kind in ("setup_rising", "hold_rising"):
                roles = [kind]
            elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                roles = []
                pieces_of_group = [group_text]
            else:
                raise ValueError(f"pin {name}: timing_type {kind}")
            if roles:
                pieces_of_group = []
            for role in roles:
                check, tables, sign = GROUPS[role]
                carried.add((name, check))
                piece = group_text
                if split_outputs and role == "early":
                    piece = piece.replace("timing_type : rising_edge;",
                                          'timing_type : rising_edge;\n        sdf_cond : "early_arc";', 1)
                elif split_outputs and role == "late":
                    piece = piece.replace("timing_type : rising_edge;",
                                          'timing_type : rising_edge;\n        sdf_cond : "late_arc";', 1)
                amount = shifts.get((name, check))
                if amount is not None:
                    piece = shift_tables(piece, tables, sign * amount)
                pieces_of_group.append(piece)
            new_text += "".join(pieces_of_group)
            following = groups[index + 1][0] if index + 1 < len(groups) else len(pin_text)
            new_text += pin_text[end:following] if index + 1 < len(groups) else pin_text[end:]
        out.append(new_text)
    out.append(tail)
    return "".join(out), carried


def check_order(text):
    """Each output's early arc must not be later than its late arc."""
    pieces, _ = split_pins(text)
    for _, name, pin_text in pieces:
        edges = [pin_text[start:end] for start, end, kind in timing_groups(pin_text) if kind == "rising_edge"]
        if len(edges) != 2:
            continue
        for table in ("cell_rise", "cell_fall"):
            late, early = (
                [float(v) for v in re.search(rf'{table}\(\w+\) \{{\n(?: *index_\d\([^\n]*\);\n)* *values\("([^"]+)"',
                                             edge).group(1).split(",")]
                for edge in edges)
            if any(e > l + 1e-6 for e, l in zip(early, late)):
                raise ValueError(f"pin {name}: early {table} above the late one")


def main():
    parser = argparse.ArgumentParser(description="Shift a timing model's arcs so that it reads sign-off's slack less a guard.")
    parser.add_argument("--lib", required=True, help="model to shift")
    parser.add_argument("--out", required=True, help="model written")
    parser.add_argument("--signoff", help="port slack of sign-off's reading of the netlist")
    parser.add_argument("--model", help="port slack of the model --lib under the hand-off SDC")
    parser.add_argument("--guard", type=float, default=0.1, help="ps left below sign-off (default 0.1)")
    parser.add_argument("--shift", action="append", default=[], help="PORT:CHECK:PS, one arc of a margined model")
    args = parser.parse_args()

    try:
        text = Path(args.lib).read_text()
        shifts = {}
        if args.shift:
            if args.signoff or args.model:
                raise ValueError("--shift moves arcs of a margined model, without --signoff and --model")
            for item in args.shift:
                port, check, amount = item.rsplit(":", 2)
                if check not in CHECKS:
                    raise ValueError(f"--shift {item}: check {check}")
                shifts[(port, check)] = float(amount)
            new_text, carried = margin(text, shifts, split_outputs=False)
            missing = set(shifts) - carried
            if missing:
                raise ValueError(f"no arc for {sorted(missing)}")
            note = "; ".join(f"{port} {check} moved by {amount:+.1f} ps" for (port, check), amount in shifts.items())
        else:
            if not (args.signoff and args.model):
                raise ValueError("--signoff and --model are needed")
            signoff = read_ports(args.signoff)
            model = read_ports(args.model)
            if set(signoff) != set(model):
                only = sorted(set(signoff) ^ set(model))
                raise ValueError(f"{len(only)} port checks in one reading only, first {only[:4]}")
            shifts = {key: model[key] - signoff[key] + args.guard for key in signoff}
            new_text, carried = margin(text, shifts, split_outputs=True)
            if carried != set(signoff):
                only = sorted(carried ^ set(signoff))
                raise ValueError(f"{len(only)} port checks with an arc but no reading, or the other way, first {only[:4]}")
            ranges = []
            for check in CHECKS:
                values = [model[key] - signoff[key] for key in signoff if key[1] == check]
                if values:
                    ranges.append(f"{check.replace('_', ' ')} {min(values):+.1f} to {max(values):+.1f} ps")
            note = (f"arcs shifted by the model's slack less sign-off's, port by port, plus {args.guard} ps; "
                    f"the raw model read " + ", ".join(ranges))
        check_order(new_text)
    except (OSError, ValueError, AttributeError) as error:
        print(f"margin_model: {error}")
        return 1

    lines = textwrap.wrap(f"Margined by scripts/margin_model.py: {note}.", 72)
    new_text = new_text.replace(" */\nlibrary", "".join(f" * {line}\n" for line in lines) + " */\nlibrary", 1)
    Path(args.out).write_text(new_text)
    print(f"margin_model: {Path(args.out).name}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
