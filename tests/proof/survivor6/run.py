# ------------------------------------------------------------------------------
# run.py : survivor 6 proof and its failing copy
# ------------------------------------------------------------------------------

import argparse
import csv
import io
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

FILES = [
    "xpic_pkg.sv",
    "xpic_filter_lane.sv",
    "xpic_filter_taps.sv",
    "xpic_filter_window.sv",
    "xpic_filter_reader.sv",
    "xpic_filter_sequencer.sv",
    "xpic_filter_accumulator.sv",
    "xpic_filter.sv",
]

WINDOWS = 4
CHECKS = ["shift_holds_six", "level_one_hot"]

# The failing copy starts a step on six pairs even after a shift, so a window
# can shift again at five.
READY_LINE = (
    "    assign ready            = (in_step && computed[p]) ? "
    "window_holds_more[2*p+1 -: 2] : window_holds[2*p+1 -: 2];\n"
)
READY_SIX = "    assign ready            = window_holds[2*p+1 -: 2];\n"

VERDICT = {"prove": "SURVIVOR6 PROOF", "fails": "SURVIVOR6 SELF-TEST"}
SBY_STATUS = {0: "PASS", 2: "FAIL", 4: "UNKNOWN", 8: "TIMEOUT", 16: "ERROR"}

# Each job file sets its own time-out. This one only catches a hung tool.
HANG_LIMIT = 900


def fail(job, message):
    print(f"{VERDICT[job]} FAIL: {message}")
    sys.exit(1)


def replace_once(job, text, old, new, name):
    if text.count(old) != 1:
        fail(job, f"{name} holds {text.count(old)} matches of {old.strip()!r}, not one")
    return text.replace(old, new)


def write_copies(job, out):
    for name in FILES:
        source = ROOT / "rtl" / name
        if not source.is_file():
            fail(job, f"no {source}")
        shutil.copyfile(source, out / name)

    # checks go in at the end of every window
    path = out / "xpic_filter_window.sv"
    checks = (HERE / "window_checks.sv").read_text().split("\n", 3)[3]
    text = replace_once(job, path.read_text(), "\nendmodule\n", checks + "\nendmodule\n", path.name)
    path.write_text(text)

    if job == "fails":
        path = out / "xpic_filter_sequencer.sv"
        text = replace_once(job, path.read_text(), READY_LINE, READY_SIX, path.name)
        path.write_text(text)


def run_sby(job, out, jobfile):
    # abc can hang under a long TMPDIR where TERM is unset or dumb
    env = dict(os.environ, TMPDIR="/tmp")
    log = out / "sby.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        process = subprocess.Popen(["sby", "-f", jobfile.name], cwd=out, env=env,
                                   stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=HANG_LIMIT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(job, f"sby still running after {HANG_LIMIT} s, see {log}")
    seconds = time.monotonic() - start

    summary = [line.rstrip() for line in log.read_text().splitlines() if "summary:" in line or "DONE (" in line]
    for line in summary:
        print(line)
    return code, seconds


def read_status(job, workdir):
    result = subprocess.run(["sby", "--statusfmt", "csv", "--latest", str(workdir)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(f"no property status in {workdir}")
        return []
    rows = [row for row in csv.DictReader(io.StringIO(result.stdout)) if row.get("kind") == "ASSERT"]
    for row in rows:
        row["name"] = row["name"].replace("\\", "")
        print(f"{row['name']:<54} {row['status']:<8} {row['depth']}")
    return rows


def check_count(job, rows):
    expected = {f"g_window[{w}].u_window.{check}" for w in range(WINDOWS) for check in CHECKS}
    names = {row["name"].split(".", 1)[1] for row in rows}
    if len(rows) != len(expected) or names != expected:
        fail(job, f"{len(rows)} assertions have a status, expected the {len(expected)} window checks")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("job", choices=["prove", "fails"])
    parser.add_argument("--out", default=str(ROOT / "build" / "proof" / "survivor6"))
    args = parser.parse_args()
    job = args.job

    out = Path(args.out) / job
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    write_copies(job, out)
    jobfile = out / f"survivor6_{job}.sby"
    shutil.copyfile(HERE / jobfile.name, jobfile)

    code, seconds = run_sby(job, out, jobfile)
    rows = read_status(job, out / jobfile.stem)
    ended = SBY_STATUS.get(code, f"with exit code {code}")

    if job == "prove":
        if code != 0:
            fail(job, f"sby ended {ended}")
        check_count(job, rows)
        failed = [row["name"] for row in rows if row["status"] != "PASS"]
        if failed:
            fail(job, f"not proved: {', '.join(failed)}")
        print(f"{VERDICT[job]} PASS: {len(rows)} assertions proved in {seconds:.0f} s")
    else:
        if code != 2:
            fail(job, f"sby ended {ended}, so the six-pair copy did not fail")
        check_count(job, rows)
        failed = [row for row in rows if row["status"] == "FAIL"]
        wrong = [row["name"] for row in failed if not row["name"].endswith(".shift_holds_six")]
        if not failed or wrong:
            fail(job, f"the six-pair copy failed {', '.join(wrong) or 'no assertion'}")
        steps = ", ".join(f"{row['name']} at step {row['depth']}" for row in failed)
        print(f"{VERDICT[job]} PASS: the six-pair copy fails {steps} in {seconds:.0f} s")


if __name__ == "__main__":
    main()
