#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py : build and run the capture unit bench against the model
# -----------------------------------------------------------------------------

import pathlib
import subprocess
import sys

HERE  = pathlib.Path(__file__).resolve().parent
ROOT  = HERE.parents[2]
BUILD = ROOT / "build" / "capture"
sys.path.insert(0, str(ROOT / "model"))

from xpic_model.capture import TimeBase, ring_address  # noqa: E402

SOURCES = ["rtl/xpic_sync.sv", "rtl/xpic_reset_sync.sv", "rtl/xpic_sample_fifo.sv", "rtl/xpic_capture.sv",
           "tests/unit/capture/tb_capture.sv"]

# case, clk_core half period, clk_smp half period (ps)
RUNS = [
    ("frames",     4706, 6510),
    ("frames",     2500, 6510),
    ("frames",     6400, 6510),
    ("no_check",   4706, 6510),
    ("stagger",    4706, 6510),
    ("overflow",   7000, 6510),
    ("overflow",  15000, 6510),
    ("overflow", 150000, 6510),
    ("smp_reset",  4706, 6510),
    ("smp_reset",  4706, 6511),
    ("core_reset", 4706, 6510),
    ("enable",     4706, 6510),
] + [(name, core_half, 6510) for name in ("core_reset_enable", "smp_reset_closed") for core_half in (4706, 4690, 4722)
] + [("reset_phase%d" % p, 4706 + 37 * p, 6510) for p in range(8)] + [
    (name, core_half, 6510)
    for name in ("missed_v_h_ahead", "missed_v_together", "missed_h_v_ahead", "missed_h_together",
                 "short_frames", "short_split_v", "short_split_h")
    for core_half in (2500, 4706, 6400)
] + [(name, 4706, 6510) for name in ("short_frames_16", "split_65_v", "split_65_h", "short_skew_v", "short_skew_h",
                                      "skew_100_v", "skew_100_h", "skew_limit_v", "skew_limit_h", "skew_129_v",
                                      "split_3_v", "split_3_h", "split_4_v", "split_5_v", "split_5_h",
                                      "frame_len_2")
# The pairing-limit runs take a clk_core slower than clk_smp, so that the core
# falls behind the writes and reads a sample of each stream in one cycle.
] + [("limit_%d_%s_%s" % (frame_len, side, outcome), core_half, 6510)
     for frame_len, core_half in ((66, 7500), (130, 7000)) for side in "hv" for outcome in ("at", "over")]

# samples are taken again at most this many clk_smp cycles after a reset
# release or an enable (synchronizers, the core's settle and the return trip)
RESUME_LIMIT = 12

# runs at the rated input, whose gaps between samples would add to the delay,
# so it is taken to the cycle in which the write side opens
SPARSE_INPUT = ("core_reset_enable", "smp_reset_closed")

# the limit holds up to this clk_core period; the overflow runs use slower ones
RESUME_CORE_PS = 10000

# A clk_core of this period or shorter drains both FIFOs faster than clk_smp
# fills them, so no sample may find a FIFO full (interface specification,
# section 2).
LOSSLESS_CORE_PS = 10000

# flops without reset start from random values, a new seed for every run
RANDOM_START = ["+verilator+rand+reset+2"]


# --self-test gives the model a wrong frame length and the mark check a wrong
# start index or, where no marks may pair, a wrong verdict, so that every run
# must fail
FRAME_LEN_ERROR = 1 if "--self-test" in sys.argv else 0


def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "--no-sched-zero-delay", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "tb_capture", "--Mdir", str(BUILD / "obj"), "-o", "tb_capture"]
    command += [str(ROOT / s) for s in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return BUILD / "obj" / "tb_capture"


def is_subsequence(short, long):
    position = 0
    for item in short:
        while position < len(long) and long[position] != item:
            position += 1
        if position == len(long):
            return False
        position += 1
    return True


INVERSE = pow(7919, -1, 1 << 24)


def push_cycle(entry, pol):
    """clk_smp cycle of a pushed sample, from the data the bench derives from it."""
    offset = 13 if pol == 0 else 370085
    return ((entry & 0xFFFFFF) - offset) * INVERSE % (1 << 24)


def resume_delays(lines, flags, sparse=False):
    """clk_smp cycles from each reset release or enable to the first sample
    taken, or with `sparse` to the first cycle in which one would be taken."""
    starts = []
    for cycle in range(1, len(flags)):
        was, now = flags[cycle - 1], flags[cycle]
        if (was & 0x30) and not (now & 0x30) and (now & 0x08):
            starts.append(cycle)
        elif not (was & 0x08) and (now & 0x08) and not (now & 0x30):
            starts.append(cycle)
    if sparse:
        pushed = sorted(int(l.split()[1]) for l in lines if l.startswith("O "))
    else:
        pushed = sorted(push_cycle(int(l.split()[2], 16), 0) for l in lines if l.startswith("P 0"))
    delays = []
    for start in starts:
        later = [c for c in pushed if c >= start]
        if later:
            delays.append(later[0] - start)
    return delays


def check(name, lines, frame_len, has_loss, enabled_at_end):
    problems = []
    pushes = ([], [])
    reads  = ([], [])
    writes = ([], [])
    model  = TimeBase(frame_len)
    expect = ([], [])
    lost   = 0
    final  = None
    dropped = [0, 0]
    for line in lines:
        field = line.split()
        if not field:
            continue
        tag = field[0]
        if tag == "P":
            pol, entry = int(field[1]), int(field[2], 16)
            pushes[pol].append(entry)
            if entry >> 25 != min(15, dropped[pol]):
                problems.append("pol %d: push carries %d lost samples, %d were dropped" % (pol, entry >> 25, dropped[pol]))
            dropped[pol] = 0
        elif tag == "D":
            dropped[int(field[1])] += 1
        elif tag == "Z":
            dropped = [0, 0]
        elif tag == "A":
            pol, entry = int(field[1]), int(field[2], 16)
            reads[pol].append(entry)
            index = model.sample(pol, entry & 0xFFFFFF, (entry >> 24) & 1, entry >> 25)
            if index is not None:
                bank, word = ring_address(index)
                expect[pol].append((bank, word, entry & 0xFFFFFF))
        elif tag == "X":
            model.lose()
        elif tag == "R":
            # a core reset also kills the bank write in flight and clears CNT_FIFO
            model.reset()
            model.clear_counters()
            for pol in (0, 1):
                del expect[pol][len(writes[pol]):]
        elif tag == "C":
            model.clear_counters()
        elif tag == "W":
            writes[int(field[1])].append((int(field[2]), int(field[3]), int(field[4], 16)))
        elif tag == "L":
            lost += 1
        elif tag == "E":
            final = [int(x) for x in field[1:]]
        elif tag == "O":
            pass
        elif tag == "F":
            problems.append(line)
        elif tag == "done" or tag == "-":
            pass
        else:
            problems.append("unparsed line: " + line)
    if final is None:
        problems.append("no final state line")
        return problems, {}
    for pol in (0, 1):
        if has_loss:
            if not is_subsequence(reads[pol], pushes[pol]):
                problems.append("pol %d: reads are not an ordered subsequence of pushes" % pol)
        elif reads[pol] != pushes[pol]:
            problems.append("pol %d: %d pushes, %d reads differ" % (pol, len(pushes[pol]), len(reads[pol])))
        if writes[pol] != expect[pol]:
            first = next((i for i, (a, b) in enumerate(zip(writes[pol], expect[pol])) if a != b),
                         min(len(writes[pol]), len(expect[pol])))
            problems.append("pol %d: writes differ from the model at write %d (%d written, %d expected)"
                            % (pol, first, len(writes[pol]), len(expect[pol])))
        if not writes[pol] and model.overflow == 0:
            problems.append("pol %d: nothing written" % pol)
    if lost != model.lost:
        problems.append("time_lost pulses %d, model %d" % (lost, model.lost))
    overflow, time_valid, wr_h, wr_v, frame_count, frame_base, in_reset, busy = final
    wanted = [model.overflow, int(model.time_valid), model.wr_index[0], model.wr_index[1],
              model.frame_count, model.frame_base]
    if [overflow, time_valid, wr_h, wr_v, frame_count, frame_base] != wanted:
        problems.append("final state %s, model %s" % (final[:6], wanted))
    if busy and not enabled_at_end:
        problems.append("capture_busy high when disabled and idle")
    return problems, dict(writes=len(writes[0]) + len(writes[1]), lost=lost, overflow=overflow)


def check_marks(name, lines, flags):
    """Indices and frame state from the marks that the case names, apart from the model."""
    path = HERE / "cases" / (name + ".mark")
    if not path.exists():
        return []
    problems = []
    pushed = ([], [])
    writes = ([], [])
    reads  = ([], [])
    final  = None
    for line in lines:
        field = line.split()
        if field and field[0] == "A":
            pol = int(field[1])
            reads[pol].append((push_cycle(int(field[2], 16), pol), int(field[3])))
        elif field and field[0] == "P":
            pushed[int(field[1])].append(push_cycle(int(field[2], 16), int(field[1])))
        elif field and field[0] == "W":
            pol = int(field[1])
            writes[pol].append((int(field[2]), int(field[3]), push_cycle(int(field[4], 16), pol)))
        elif field and field[0] == "E":
            final = [int(x) for x in field[1:]]
    if final is None:
        return ["no final state line"]

    wanted = [None, None, None, None]
    invalid = False
    taken = {}
    for line in path.read_text().splitlines()[1:]:
        role, pol, cycle, *count = line.split()
        pol, cycle = int(pol), int(cycle, 16)
        written = [w[2] for w in writes[pol]]
        if role == "missed" and cycle in pushed[pol]:
            problems.append("pol %d: mark of cycle %d was meant to be missed but was taken" % (pol, cycle))
        elif role == "taken" and cycle not in written:
            problems.append("pol %d: mark of cycle %d was meant to be taken but was not written" % (pol, cycle))
        elif role == "taken":
            taken[pol] = cycle
        elif role == "beside":
            problems += check_beside(reads, pol, cycle, taken.get(1 - pol), int(count[0]))
        elif role == "start":
            if cycle not in written:
                problems.append("pol %d: start mark of cycle %d not written" % (pol, cycle))
                continue
            first = written.index(cycle)
            later = writes[pol][first:]
            wrong = [k for k, w in enumerate(later) if w[:2] != ring_address(k + FRAME_LEN_ERROR)]
            if wrong:
                bank, word = later[wrong[0]][:2]
                problems.append("pol %d: write %d after the start mark at bank %d word %d, index %d expected"
                                % (pol, wrong[0], bank, word, wrong[0] + FRAME_LEN_ERROR))
            wanted[pol] = len(later)
            if pol == 0:
                marks = [k for k, w in enumerate(later) if flags[w[2]] & 0x04]
                wanted[2] = (len(marks) - 1) % 4
                wanted[3] = marks[-1]
        elif role == "invalid":
            invalid = True
            if final[1] or any(l.startswith("L") for l in lines) or FRAME_LEN_ERROR:
                problems.append("the time base became valid, where no two marks may pair")
        elif role not in ("missed", "taken", "beside"):
            problems.append("unparsed mark line: " + line)
    if not invalid and final[2:6] != wanted:
        problems.append("indices and frame state %s, from the case's marks %s" % (final[2:6], wanted))
    return problems


def check_beside(reads, pol, cycle, taken, count):
    """The mark of `pol` pushed in clk_smp cycle `cycle` must be read in the
    clk_core cycle of a sample of the other stream, which has then written
    `count` samples since its mark of clk_smp cycle `taken`, an H sample read
    beside the V mark counted and a V sample beside the H mark not."""
    other = 1 - pol
    at = [k for c, k in reads[pol] if c == cycle]
    pushed = [c for c, k in reads[other]]
    if not at or taken not in pushed:
        return ["pol %d: mark of cycle %d or the other stream's mark not read" % (pol, cycle)]
    if not any(k == at[0] for c, k in reads[other]):
        return ["pol %d: mark of cycle %d read with no sample of pol %d beside it" % (pol, cycle, other)]
    since = pushed.index(taken)
    counted = [k for c, k in reads[other][since:] if k < at[0] or (k == at[0] and other == 0)]
    if len(counted) != count:
        return ["pol %d: %d samples written at the mark of cycle %d, the case needs %d"
                % (other, len(counted), cycle, count)]
    return []


def main():
    binary = build()
    failed = 0
    for run, (name, core_half, smp_half) in enumerate(RUNS):
        head = (HERE / "cases" / (name + ".head")).read_text().split("\n")
        frame_len = int(head[1], 16)
        case = str(HERE / "cases" / name)
        result = subprocess.run([str(binary), "+case=" + case, "+core_half_ps=%d" % core_half,
                                 "+smp_half_ps=%d" % smp_half, "+verilator+seed+%d" % (run + 1)] + RANDOM_START,
                                capture_output=True, text=True, timeout=60)
        lines = result.stdout.splitlines()
        has_loss = name.startswith(("smp_reset", "core_reset", "enable", "overflow", "reset_phase"))
        flags = (HERE / "cases" / (name + ".hex")).read_text().split("\n")[1:]
        enabled_at_end = bool(int(flags[-2], 16) & 0x08)
        outcome = check(name, lines, frame_len + FRAME_LEN_ERROR, has_loss, enabled_at_end)
        problems, figures = outcome
        flag_values = [int(f, 16) for f in flags if f.strip()]
        mark_problems = check_marks(name, lines, flag_values)
        delays = resume_delays(lines, flag_values, name in SPARSE_INPUT)
        if delays:
            figures["resume"] = max(delays)
            if max(delays) > RESUME_LIMIT and 2 * core_half <= RESUME_CORE_PS:
                problems.append("first sample taken %d clk_smp cycles after a release" % max(delays))
        drops = sum(1 for l in lines if l.startswith("D "))
        if drops and 2 * core_half <= LOSSLESS_CORE_PS:
            problems.append("%d samples lost to a full FIFO at a clk_core period of %d ps" % (drops, 2 * core_half))
        if result.returncode != 0:
            problems.append("simulator exit %d" % result.returncode)
        if not any(l.startswith("done errors=0") for l in lines):
            problems.append("bench reported errors or did not finish")
        status = "PASS" if not (problems or mark_problems) else "FAIL"
        failed += bool(problems or mark_problems)
        print("%-4s %-10s core %5d ps smp %5d ps %s" % (status, name, 2 * core_half, 2 * smp_half, figures))
        for problem in (problems + mark_problems)[:8]:
            print("     " + problem)
    print("capture unit: %d of %d runs failed" % (failed, len(RUNS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
