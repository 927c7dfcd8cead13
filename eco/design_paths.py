#!/usr/bin/env python3
# ============================================================================
# design_paths.py : point a copied design.json at the copy
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

# Keys whose values are paths from the project's root. The flow's own
# settings stay the base's, since the ECO changes no stage.
PATH_KEYS = ("files", "inc", "spec", "model")
BENCH_KEYS = ("files", "inc", "data")


def prefixed(value, prefix):
    if isinstance(value, list):
        return [prefixed(item, prefix) for item in value]
    if isinstance(value, str) and value:
        return f"{prefix}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser(description="Prefix the file paths of a copied design.json.")
    parser.add_argument("--design", required=True, help="design.json inside the copy, rewritten in place")
    parser.add_argument("--prefix", required=True, help="the copy's folder from the project's root")
    args = parser.parse_args()

    path = Path(args.design)
    design = json.loads(path.read_text())
    for key in PATH_KEYS:
        if key in design:
            design[key] = prefixed(design[key], args.prefix)
    for key in BENCH_KEYS:
        if key in design.get("bench", {}):
            design["bench"][key] = prefixed(design["bench"][key], args.prefix)

    missing = [name for key in PATH_KEYS for name in ([design[key]] if isinstance(design.get(key), str) else design.get(key, []))
               if name and not Path(name).exists()]
    missing += [name for key in BENCH_KEYS for name in design.get("bench", {}).get(key, []) if not Path(name).exists()]
    if missing:
        print(f"design_paths: missing in the copy: {missing[:5]}")
        return 1
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_paths: {path} names the files under {args.prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
