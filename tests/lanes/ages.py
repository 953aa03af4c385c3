#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ages.py : case files of the ring budget's measured plans
# -----------------------------------------------------------------------------

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import generate  # noqa: E402
from generate import Case, Table, pair_events, send, rated  # noqa: E402

# first burst of every plan, in samples from the time base's start
BASE = 3000


def plan_case(name, plans, rate=None):
    """One plan at the given input rate (samples per clk_smp cycle), sym_ready
    high. plans: (pol, start after BASE, length) in samples and symbols."""
    case = Case(name, 707, frame_len=8192)
    table = Table(1)
    case.note("bring-up")
    case.bring_up(table, pairs=(0,))
    case.rate(*(rate or rated()[0]))
    case.note(name)
    send(case, pair_events(case, table, [(pol, BASE + start, length, 0) for pol, start, length in plans]))
    end = max(start + 2 * length for _, start, length in plans)
    case.at(case.epoch + BASE + end + 2500)
    case.finish()
    return case


def late_case(name, late, rate=None):
    """A burst alone whose descriptor is presented `late` samples after its start."""
    case = Case(name, 708, frame_len=8192)
    table = Table(1)
    case.note("bring-up")
    case.bring_up(table, pairs=(0,))
    case.rate(*(rate or rated()[0]))
    case.note(name)
    word = case.burst(0, BASE, 512, 0, table)
    case.schedule([(case.epoch + BASE + late, 0, word)])
    case.at(case.epoch + BASE + late + 2500)
    case.finish()
    return case


def chain_plans(count, spacing):
    """Pairs `spacing` samples apart of a 512-symbol burst, on V and H in turn,
    and a 64-symbol burst of the other polarization that starts 1,024 samples
    after that polarization's previous 512-symbol burst, the first at 1."""
    plans = []
    for k in range(count):
        long_pol = 1 - k % 2
        plans.append((long_pol, k * spacing, 512))
        plans.append((1 - long_pol, 1 if k == 0 else (k - 1) * spacing + 1024, 64))
    return plans


def main():
    parser = argparse.ArgumentParser(description="Write the case files of the ring budget's plans.")
    parser.add_argument("--package", type=pathlib.Path, required=True, help="package that sets LANES")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder of the case files")
    parser.add_argument("--late", type=int, nargs="+", default=[1792, 1793, 1794],
                        help="descriptor delays of the late plans in samples")
    parser.add_argument("--rate", type=int, nargs=2, metavar=("NUM", "DEN"),
                        help="input samples per clk_smp cycle (default: the rated input)")
    args = parser.parse_args()
    generate.PACKAGE = args.package.resolve()
    rate = tuple(args.rate) if args.rate else None

    # specification, sections 13.2 and 13.3
    cases = [
        plan_case("age_offset", [(0, 0, 512), (1, 1023, 512)], rate),
        plan_case("age_behind_alone", [(0, 0, 64), (1, 65, 512), (0, 1024, 512)], rate),
        plan_case("age_dense", [(1, 0, 512), (0, 1, 64), (0, 129, 64)], rate),
        plan_case("age_chain", chain_plans(12, 577), rate),
    ]
    # specification, section 9
    cases += [late_case(f"age_late_{late}", late, rate) for late in args.late]
    args.out.mkdir(parents=True, exist_ok=True)
    misses = []
    for case in cases:
        commands, samples, beats, pairs = case.build(args.out)
        print(f"{case.name}: {commands} commands, {samples} samples, {beats} beats in {pairs} pairs")
        misses += case.misses
    for text in misses:
        print(f"FAIL {text}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
