#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py : build and run the aligner unit bench against the model
# -----------------------------------------------------------------------------

import pathlib
import subprocess
import sys

HERE  = pathlib.Path(__file__).resolve().parent
ROOT  = HERE.parents[2]
BUILD = ROOT / "build" / "capture" / "aligner"
sys.path.insert(0, str(ROOT / "model"))

from xpic_model.aligner import Aligner  # noqa: E402

SOURCES = ["rtl/xpic_pkg.sv", "rtl/xpic_aligner_counter.sv", "rtl/xpic_aligner_engine.sv", "rtl/xpic_aligner.sv",
           "tests/unit/aligner/tb_aligner.sv"]

# membership the review cases must give, as (H id, V id) with 0 for none
EXPECTED = dict(
    staggered=[(1, 4), (2, 5), (3, 0)],
    idle_v=[(1, 0), (2, 0), (3, 0), (4, 0)],
    look_ahead=[(1, 0), (3, 2)],
    second_review=[(1, 0), (2, 3), (0, 4)],
    ties=[(1, 2), (0, 3), (4, 5), (8, 6), (0, 7), (9, 10), (0, 11)],
    pair_order=[(1, 2), (3, 0), (5, 4), (0, 6)],
    lead_hold=[(1, 2), (3, 0), (4, 0), (6, 5)],
)

# counters that a case exists to exercise must end nonzero
EXERCISED = dict(late=["late"], flush=["flush"], frames=["notime", "badframe"], overrun=["overrun"],
                 edges1=["late", "flush"])

FIELDS = ["h_valid", "v_valid", "h_start", "v_start", "h_length", "v_length", "h_id", "v_id", "h_uw", "v_uw"]

# sample index steps per 100 clk_core cycles: the rated 32 Msamples/s, and one a cycle
RATES = [30, 100]

# cases run once more with the sample index starting 4096 below its 32-bit wrap
WRAP_CASES = ["frames", "flush", "random1", "edges1"]
WRAP_BASE  = 0xFFFFF000

# --self-test moves the model's decision time 100 symbols later, so that runs must fail
SHIFT = 200 if "--self-test" in sys.argv else 0


def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique", "--top-module", "tb_aligner", "--Mdir", str(BUILD / "obj"), "-o", "tb_aligner"]
    command += [str(ROOT / s) for s in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return BUILD / "obj" / "tb_aligner"


def counter_run():
    """Saturation and clear of the counter, which the plans never reach."""
    folder = BUILD / "counter"
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "--top-module", "tb_counter", "--Mdir", str(folder), "-o", "tb_counter",
               str(ROOT / "rtl/xpic_aligner_counter.sv"), str(HERE / "tb_counter.sv")]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([str(folder / "tb_counter")], capture_output=True, text=True, timeout=60)
    lines = result.stdout.splitlines()
    return result.returncode == 0 and "done errors=0" in lines and "peak 65535" in lines


def check(name, lines, frame_len):
    import xpic_model.aligner as reference
    reference.DECIDE = 896 + SHIFT
    model    = Aligner(frame_len, ready_always=False)
    problems = []
    figures  = dict(accepted=0, taken=0, paired=0)
    members  = []
    final    = None
    for line in lines:
        field = line.split()
        if not field or field[0] in ("-", "done"):
            continue
        tag = field[0]
        try:
            if tag == "A":
                pol, desc, wr, valid, frame_count, frame_base = (int(field[1]), int(field[2], 16), *map(int, field[3:7]))
                model.set_time(valid, frame_count, frame_base)
                model.push(pol, desc, wr)
                figures["accepted"] += 1
            elif tag == "T":
                wr = int(field[1])
                values = [int(x) for x in field[2:12]]
                model.advance(wr)
                if model.output is None:
                    problems.append("index %d: pair %s taken, model has none" % (wr, values))
                    continue
                wanted = [model.output[name] for name in FIELDS]
                if values != wanted:
                    problems.append("index %d: pair %s, model %s" % (wr, values, wanted))
                model.take(wr)
                members.append((values[6] if values[0] else 0, values[7] if values[1] else 0))
                figures["taken"] += 1
                figures["paired"] += values[0] & values[1]
            elif tag == "L":
                model.advance(int(field[1]))
                model.time_lost()
            elif tag == "R":
                model = Aligner(frame_len, ready_always=False)
            elif tag == "C":
                model.advance(int(field[1]))
                model.clear_counters()
            elif tag == "E":
                final = [int(x) for x in field[1:]]
            elif tag == "F":
                problems.append(line)
            else:
                problems.append("unparsed line: " + line)
        except AssertionError as error:
            problems.append("model: %s at line %s" % (error, line))
    if final is None:
        problems.append("no final line")
        return problems, figures
    model.advance(final[0])
    counters = model.counters
    wanted = [counters["late"], counters["notime"], counters["badframe"], counters["flush"], counters["overrun"]]
    if final[1:6] != wanted:
        problems.append("counters late, notime, badframe, flush, overrun %s, model %s" % (final[1:6], wanted))
    pending = len(model.undecided) + len(model.waiting) + (model.output is not None)
    if pending:
        problems.append("model still holds %d items at the end" % pending)
    if final[6] and not pending:
        problems.append("aligner_busy high with nothing queued")
    if name in EXPECTED and members != EXPECTED[name]:
        problems.append("pairs %s, the review case needs %s" % (members, EXPECTED[name]))
    for counter in EXERCISED.get(name, []):
        if counters[counter] == 0:
            problems.append("the case leaves %s at 0" % counter)
    figures.update(late=final[1], notime=final[2], badframe=final[3], flush=final[4], overrun=final[5])
    return problems, figures


def main():
    binary = build()
    counter_passed = counter_run()
    print("%-4s counter saturation and clear" % ("PASS" if counter_passed else "FAIL"))
    table = (HERE / "cases" / "cases.txt").read_text().split("\n")[1:]
    runs = failed = 0
    for row in table:
        if not row.strip():
            continue
        name, frame_len, _ = row.split()
        settings = [(rate, 0) for rate in RATES]
        if name in WRAP_CASES:
            settings.append((RATES[0], WRAP_BASE))
        for rate, base in settings:
            runs += 1
            result = subprocess.run([str(binary), "+case=" + str(HERE / "cases" / (name + ".hex")),
                                     "+rate=%d" % rate, "+frame_len=" + frame_len, "+wr_base=%x" % base,
                                     "+verilator+rand+reset+2", "+verilator+seed+%d" % (runs + 1)],
                                    capture_output=True, text=True, timeout=60)
            lines = result.stdout.splitlines()
            problems, figures = check(name, lines, int(frame_len))
            if result.returncode != 0:
                problems.append("simulator exit %d" % result.returncode)
            if not any(l.startswith("done errors=0") for l in lines):
                problems.append("bench reported errors or did not finish")
            failed += bool(problems)
            print("%-4s %-14s rate %3d base %08x %s" % ("FAIL" if problems else "PASS", name, rate, base, figures))
            for problem in problems[:6]:
                print("     " + problem)
    failed += not counter_passed
    runs += 1
    print("aligner unit: %d of %d runs failed" % (failed, runs))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
