#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# views_check_sdc.py : hand-off constraints against the project's
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def read_worst(path):
    """Worst slack and total negative slack for setup (max) and hold (min)."""
    worst = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            if len(fields) != 4 or fields[2] == "none":
                sys.exit(f"views_check_sdc: {path}: unreadable line '{line}'")
            worst[fields[1]] = (float(fields[2]), float(fields[3]))
    if set(worst) != {"max", "min"}:
        sys.exit(f"views_check_sdc: {path} lacks the worst setup or hold slack")
    return worst


def check(pairs):
    failures = 0
    print(f"{'mode':6} {'corner':6} {'side':5} {'project WNS':>12} {'hand-off WNS':>13} {'project TNS':>12} {'hand-off TNS':>13}")
    for mode, corner, project_path, handoff_path in pairs:
        project = read_worst(project_path)
        handoff = read_worst(handoff_path)
        for side, name in (("max", "setup"), ("min", "hold")):
            same = project[side] == handoff[side]
            failures += not same
            print(f"{mode:6} {corner:6} {name:5} {project[side][0]:12.4f} {handoff[side][0]:13.4f} "
                  f"{project[side][1]:12.4f} {handoff[side][1]:13.4f}{'' if same else '  DIFFERENT'}")
    if failures:
        print(f"views_check_sdc: FAIL, {failures} figures differ")
        return 1
    print(f"views_check_sdc: PASS, {len(pairs)} modes and corners alike")
    return 0


def make_bad(source, target):
    """A hand-off file that lost its on-chip variation derates."""
    text = Path(source).read_text()
    bad, count = re.subn(r"^set_timing_derate [^\n]*\n", "", text, flags=re.M)
    if not count:
        sys.exit(f"views_check_sdc: {source} has no derate to take out")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(bad)
    print(f"views_check_sdc: {target} is {source} without its {count} derates")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=4, action="append", default=[],
                        metavar=("MODE", "CORNER", "PROJECT", "HANDOFF"))
    parser.add_argument("--make-bad", nargs=2, metavar=("SDC", "OUT"))
    args = parser.parse_args()
    if args.make_bad:
        return make_bad(*args.make_bad)
    if not args.pair:
        sys.exit("views_check_sdc: nothing to compare")
    return check(args.pair)


if __name__ == "__main__":
    sys.exit(main())
