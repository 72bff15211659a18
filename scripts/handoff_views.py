#!/usr/bin/env python3
"""Copy a level's hand-off views from its final folder, and fail if any is missing or empty."""
import argparse
import filecmp
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_sdc_lint import problems  # noqa: E402


def expected_views(level, modes, corners):
    names = [f"{level}.{kind}" for kind in ("def", "gds", "v", "lef", "pins")]
    names += [f"{level}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in modes for corner in corners]
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--final", required=True, help="the level's final folder")
    parser.add_argument("--out", required=True, help="the level's hand-off folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    args = parser.parse_args()

    names = expected_views(args.level, args.modes, args.corners)
    missing = []
    for name in names:
        path = os.path.join(args.final, name)
        if not os.path.isfile(path):
            missing.append(f"missing: {path}")
        elif not os.path.getsize(path):
            missing.append(f"empty: {path}")
    for name in names:
        path = os.path.join(args.final, name)
        if name.endswith(".sdc") and os.path.isfile(path) and os.path.getsize(path):
            missing += [f"{path}: {problem}" for problem in problems(path)[:3]]
    if missing:
        print("\n".join(missing))
        print(f"FAILED: {args.level}, {len(missing)} problems in {len(names)} views")
        return 1

    os.makedirs(args.out, exist_ok=True)
    for name in sorted(set(os.listdir(args.out)) - set(names)):
        print(f"removed {name}, which is no view of this hand-off")
        os.remove(os.path.join(args.out, name))
    for name in names:
        source, target = os.path.join(args.final, name), os.path.join(args.out, name)
        if not os.path.isfile(target) or not filecmp.cmp(source, target, shallow=False):
            shutil.copyfile(source, target)
    print(f"PASSED: {args.level}, {len(names)} views in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
