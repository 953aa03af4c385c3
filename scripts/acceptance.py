#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# acceptance.py : judges the acceptance figures of the routed block
# ------------------------------------------------------------------------------

import argparse
import json
import math
import os
import subprocess
import sys
import time

SESSIONS = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
REGIONS  = ["capture", "solve", "filter", "output", "always_on"]
GATES    = ["capture", "solve", "filter", "output"]
ITEMS    = ["insertion", "skew", "enable", "direct", "gated", "utilization", "slew"]

FIELDS = {
    "session":          7,
    "annotation":       1,
    "transition_limit": None,
    "stray":            4,
    "unclocked":        3,
    "unannotated":      2,
    "enable":           None,
    "enable_driver":    8,
    "sink":             9,
    "gate":             7,
    "tree_pin":         4,
    "end":              0,
    "start":            3,
    "class":            3,
    "rows":             2,
    "core":             1,
}


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Facts
# ------------------------------------------------------------------------------

def read_facts(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    records = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} does not end with its end line")
    for index, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        if kind not in FIELDS:
            raise Unreadable(f"{path} line {index}: unknown record {kind!r}")
        if FIELDS[kind] is not None and len(values) != FIELDS[kind]:
            raise Unreadable(f"{path} line {index}: {kind} has {len(values)} fields, not {FIELDS[kind]}")
        records.setdefault(kind, []).append(values)
    return records


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a number")


def same_file(values, path, what):
    name, size, mtime = values[0], int(values[1]), int(values[2])
    status = os.stat(path)
    if os.path.realpath(name) != os.path.realpath(path) or size != status.st_size or mtime != int(status.st_mtime):
        raise Unreadable(f"the {what} facts are of {name} ({size} bytes), not of the current {path}")


def session_facts(folder, mode, corner, database):
    path = os.path.join(folder, f"{mode}_{corner}.tsv")
    records = read_facts(path)
    if len(records.get("session", [])) != 1:
        raise Unreadable(f"{path} has no session line")
    session = records["session"][0]
    if session[:2] != [mode, corner]:
        raise Unreadable(f"{path} holds mode {session[0]} at {session[1]}")
    same_file(session[2:5], database, f"{mode} {corner}")
    facts = {"path": path, "spef": session[5], "spef_source": session[6], "records": records, "problems": [],
             "unannotated": int(records["annotation"][0][0]) if "annotation" in records else None}
    for port, region, pin, master in records.get("stray", []):
        facts["problems"].append(f"{pin} ({master}) loads the {port} network and is no buffer, gate or sink")
    for port, pin in records.get("unannotated", []):
        facts["problems"].append(f"{pin} drives a {port} net without parasitics")

    sinks = []
    for port, region, kind, gating, pin, early, late, early_derated, late_derated in records.get("sink", []):
        where = f"{path} sink {pin}"
        sinks.append({"port": port, "region": region, "kind": kind, "gating": gating, "pin": pin,
                      "early": number(early, where), "late": number(late, where),
                      "early_derated": number(early_derated, where), "late_derated": number(late_derated, where)})
    facts["sinks"] = sinks

    gates = []
    for region, kind, pin, early, late, early_derated, late_derated in records.get("gate", []):
        gates.append({"region": region, "kind": kind, "pin": pin, "early": number(early, pin), "late": number(late, pin)})
    facts["gates"] = gates

    facts["unclocked"] = [{"pin": pin, "master": master, "value": value} for pin, master, value in records.get("unclocked", [])]

    enables = {}
    for row in records.get("enable", []):
        if len(row) == 2 and row[1] == "missing":
            enables[row[0]] = None
            continue
        if len(row) != 6:
            raise Unreadable(f"{path}: enable line of {len(row)} fields")
        region, pin, setup, setup_start, hold, hold_start = row
        enables[region] = {"pin": pin, "setup": number(setup, pin), "hold": number(hold, pin),
                           "setup_start": setup_start, "hold_start": hold_start}
    facts["enables"] = enables

    drivers = {}
    for region, pin, net, driver, master, register, direct, held in records.get("enable_driver", []):
        if direct not in ("0", "1") or held not in ("0", "1"):
            raise Unreadable(f"{path}: enable_driver line of {region} has flags {direct!r} and {held!r}")
        drivers[region] = {"pin": pin, "net": net, "driver": driver, "master": master, "register": register,
                           "direct": direct == "1", "held": held == "1"}
    facts["drivers"] = drivers

    facts["tree"] = [{"port": port, "region": region, "pin": pin, "slew": number(slew, pin)}
                     for port, region, pin, slew in records.get("tree_pin", [])]
    facts["limits"] = [row for row in records.get("transition_limit", [])]
    return facts


def start_facts(folder, start_database):
    path = os.path.join(folder, "start.tsv")
    records = read_facts(path)
    if len(records.get("start", [])) != 1 or len(records.get("rows", [])) != 1:
        raise Unreadable(f"{path} lacks its start or rows line")
    same_file(records["start"][0], start_database, "start of placement")
    classes = {name: (int(count), number(area, path)) for name, count, area in records.get("class", [])}
    rows = records["rows"][0]
    return {"classes": classes, "row_count": int(rows[0]), "row_area": number(rows[1], path),
            "core_area": number(records["core"][0][0], path)}


# ------------------------------------------------------------------------------
# Report text
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.results = {}

    def add(self, text=""):
        self.lines.append(text)

    def title(self, text):
        self.add()
        self.add(text)
        self.add("-" * 78)

    def table(self, header, rows, widths, align=None):
        align = align or "l" + "r" * (len(widths) - 1)
        formats = [f"{{:{'<' if side == 'l' else '>'}{width}}}" for side, width in zip(align, widths)]
        self.add("  ".join(form.format(cell) for form, cell in zip(formats, header)).rstrip())
        for row in rows:
            self.add("  ".join(form.format(cell) for form, cell in zip(formats, row)).rstrip())

    def judge(self, item, target, measured, verdict):
        self.results[item] = (target, measured, verdict)


def ns(value):
    return "none" if value is None else f"{value:.3f}"


def spread(sinks, low_key="early", high_key="late"):
    lows = [sink[low_key] for sink in sinks]
    highs = [sink[high_key] for sink in sinks]
    return min(lows), max(highs), sum(highs) / len(highs)


def judged_sinks(facts):
    return [sink for sink in facts["sinks"] if sink["port"] == "clk_core" and sink["kind"] in ("flop", "macro")]


# ------------------------------------------------------------------------------
# Items 1 and 2: insertion delay and skew
# ------------------------------------------------------------------------------

def insertion_and_skew(report, sessions, arguments):
    low, high = arguments.window
    report.title("1 Insertion delay and skew of clk_core")
    report.add("The figures are the arrival of clk_core's rising edge at every flop clock pin")
    report.add("and every clocked memory clock pin, in the func mode, without the derates of")
    report.add("the constraints, as the tree's own delay. Skew is the latest arrival less the")
    report.add("earliest one, across the regional and local gates. The window is a slow-corner")
    report.add(f"figure (specification, section 16) and is judged at ss ({low:.1f} to {high:.1f} ns at every")
    report.add(f"sink). The skew limit ({arguments.skew:.1f} ns) is judged at ss and ff.")

    window_problems = []
    skew_problems = []
    measured_window = "not measured"
    measured_skew = []
    for corner in ("ss", "ff"):
        facts = sessions.get(("func", corner))
        if isinstance(facts, str) or facts is None:
            window_problems.append(f"func {corner}: {facts}")
            skew_problems.append(f"func {corner}: {facts}")
            continue
        sinks = judged_sinks(facts)
        problems = list(facts["problems"])
        untimed = [sink["pin"] for sink in sinks if sink["early"] is None or sink["late"] is None]
        if untimed:
            problems.append(f"{len(untimed)} sinks have no arrival, e.g. {untimed[0]}")
        floating = [entry["pin"] for entry in facts["unclocked"] if entry["value"] not in ("0", "1")]
        if floating:
            problems.append(f"{len(floating)} flop or memory clock pins lie on no clock network, e.g. {floating[0]}")
        if not sinks:
            problems.append("no clk_core sink was found")
        if problems:
            window_problems.extend(f"func {corner}: {text}" for text in problems)
            skew_problems.extend(f"func {corner}: {text}" for text in problems)
            continue

        report.add()
        report.add(f"The following table gives insertion delay and skew at {corner} (ns).")
        report.add()
        rows = []
        for region in REGIONS:
            members = [sink for sink in sinks if sink["region"] == region]
            if not members:
                window_problems.append(f"func {corner}: region {region} has no sink")
                continue
            first, last, mean = spread(members)
            below = sum(1 for sink in members if sink["early"] < low)
            above = sum(1 for sink in members if sink["late"] > high)
            rows.append([region, sum(1 for sink in members if sink["kind"] == "flop"),
                         sum(1 for sink in members if sink["kind"] == "macro"),
                         ns(first), ns(last), ns(mean), ns(last - first),
                         below if corner == "ss" else "-", above if corner == "ss" else "-"])
        first, last, mean = spread(sinks)
        below = sum(1 for sink in sinks if sink["early"] < low)
        above = sum(1 for sink in sinks if sink["late"] > high)
        rows.append(["all", sum(1 for sink in sinks if sink["kind"] == "flop"),
                     sum(1 for sink in sinks if sink["kind"] == "macro"),
                     ns(first), ns(last), ns(mean), ns(last - first),
                     below if corner == "ss" else "-", above if corner == "ss" else "-"])
        report.table(["region", "flops", "macros", "min", "max", "mean", "skew", "below", "above"], rows,
                     [10, 6, 6, 7, 7, 7, 7, 6, 6])
        derated_first, derated_last, _ = spread(sinks, "early_derated", "late_derated")
        report.add()
        report.add(f"With the constraints' derates the sinks at {corner} lie from {ns(derated_first)} ns (early)")
        report.add(f"to {ns(derated_last)} ns (late); these figures are not judged.")

        skew = last - first
        measured_skew.append(f"{skew:.3f} ns at {corner}")
        if skew > arguments.skew:
            skew_problems.append(f"skew {skew:.3f} ns at {corner}")
        if corner == "ss":
            measured_window = f"{first:.3f} to {last:.3f} ns at ss"
            if below or above:
                window_problems.append(f"{below} sinks below {low:.1f} ns and {above} above {high:.1f} ns at ss")
            ranked = sorted(sinks, key=lambda sink: sink["late"])
            report.add()
            report.add("The following table gives the five earliest and five latest sinks at ss (ns).")
            report.add()
            report.table(["sink", "region", "early", "late"],
                         [[sink["pin"], sink["region"], ns(sink["early"]), ns(sink["late"])]
                          for sink in sorted(sinks, key=lambda sink: sink["early"])[:5] + ranked[-5:]],
                         [52, 10, 7, 7], "llrr")

        gates = [gate for gate in facts["gates"] if gate["region"] in REGIONS]
        report.add()
        report.add(f"The following table gives the clock pins of the gates at {corner}: each regional gate,")
        report.add("and the range over each region's local gates (ns, not judged).")
        report.add()
        rows = []
        for region in GATES:
            for gate in gates:
                if gate["region"] == region and gate["kind"] == "regional":
                    rows.append([f"{region} regional", 1, ns(gate["early"]), ns(gate["late"])])
        for region in REGIONS:
            local = [gate for gate in gates if gate["region"] == region and gate["kind"] == "local"]
            if local:
                rows.append([f"{region} local", len(local), ns(min(gate["early"] for gate in local)),
                             ns(max(gate["late"] for gate in local))])
        report.table(["gates", "count", "min", "max"], rows, [20, 6, 7, 7])

        latches = [sink for sink in facts["sinks"] if sink["port"] == "clk_core" and sink["kind"] == "latch"]
        tied = [entry for entry in facts["unclocked"] if entry["value"] in ("0", "1")]
        if latches or tied:
            report.add()
            report.add(f"Clock pins on or beside clk_core that are not judged, at {corner}:")
            for sink in latches:
                report.add(f"  latch {sink['pin']} ({sink['region']}), {ns(sink['late'])} ns")
            for entry in tied:
                report.add(f"  {entry['pin']} tied to {entry['value']}, no clock")

    if window_problems:
        report.judge("insertion", f"{low:.1f} to {high:.1f} ns at ss", measured_window, "FAIL")
    else:
        report.judge("insertion", f"{low:.1f} to {high:.1f} ns at ss", measured_window, "PASS")
    report.judge("skew", f"at most {arguments.skew:.1f} ns, ss and ff",
                 ", ".join(measured_skew) or "not measured", "FAIL" if skew_problems or len(measured_skew) < 2 else "PASS")
    return window_problems, skew_problems


# ------------------------------------------------------------------------------
# Items 3 and 4: enable slack and driver
# ------------------------------------------------------------------------------

def enable_slack(report, sessions):
    report.title("2 Enable slack and drivers at the regional gates")
    report.add("The slack is that of the GATE pin of each regional gate, against the gate's")
    report.add("own clock pin, with the constraints and derates as they stand. The following")
    report.add("table gives setup and hold slack in each mode and corner (ns).")
    report.add()
    problems = []
    worst = {"setup": math.inf, "hold": math.inf}
    rows = []
    starts = {}
    for region in GATES:
        for mode in ("func", "shift"):
            row = [region, mode]
            for corner in ("ss", "ff"):
                facts = sessions.get((mode, corner))
                if isinstance(facts, str) or facts is None:
                    row += ["-", "-"]
                    continue
                entry = facts["enables"].get(region)
                if entry is None:
                    problems.append(f"{mode} {corner}: the {region} gate is missing")
                    row += ["-", "-"]
                    continue
                for side in ("setup", "hold"):
                    value = entry[side]
                    row.append(ns(value))
                    if value is None:
                        problems.append(f"{mode} {corner}: no timed {side} path to {entry['pin']}")
                    elif value < 0:
                        problems.append(f"{mode} {corner}: {side} slack {value:.3f} ns at {entry['pin']}")
                    if value is not None:
                        worst[side] = min(worst[side], value)
                starts.setdefault(region, (entry["pin"], entry["setup_start"]))
            rows.append(row)
    for mode, corner in SESSIONS:
        facts = sessions.get((mode, corner))
        if isinstance(facts, str) or facts is None:
            problems.append(f"{mode} {corner}: {facts}")
        elif facts["problems"]:
            problems.extend(f"{mode} {corner}: {text}" for text in facts["problems"])
    report.table(["region", "mode", "ss setup", "ss hold", "ff setup", "ff hold"], rows, [8, 6, 9, 9, 9, 9], "llrrrr")
    report.add()
    report.add("Each enable is launched by the register below (the setup path's start point).")
    for region, (pin, start) in starts.items():
        report.add(f"  {pin} from {start}")
    measured = "not measured"
    if worst["setup"] < math.inf and worst["hold"] < math.inf:
        measured = f"setup {worst['setup']:.3f} ns, hold {worst['hold']:.3f} ns"
    report.judge("enable", "not negative, both modes, ss and ff", measured, "FAIL" if problems else "PASS")
    return problems


def enable_drivers(report, sessions):
    report.add()
    report.add("Each GATE pin must be driven by the Q pin of its region's own enable register,")
    report.add("with no buffer, inverter or other cell between. The following table gives the")
    report.add("driver found on each GATE net, and whether the net is held from repair.")
    report.add()
    problems = []
    facts = next((sessions[key] for key in SESSIONS if isinstance(sessions.get(key), dict)), None)
    if facts is None:
        report.add("Not measured: no session was read.")
        report.judge("direct", "each GATE pin on its enable register", "not measured", "FAIL")
        return ["no session was read"]
    rows = []
    direct = 0
    for region in GATES:
        entry = facts["drivers"].get(region)
        if entry is None:
            problems.append(f"{region}: no driver record in {facts['path']}")
            rows.append([region, "-", "not found", "-", "-"])
            continue
        rows.append([region, entry["net"], entry["driver"], entry["master"].replace("sky130_fd_sc_hd__", ""),
                     "yes" if entry["held"] else "no"])
        if entry["direct"]:
            direct += 1
        else:
            problems.append(f"{region} gate driven by {entry['driver']} ({entry['master']}), not {entry['register']}/Q")
    report.table(["region", "GATE net", "driver", "cell", "held"], rows, [8, 26, 38, 9, 4], "lllll")
    report.judge("direct", "each GATE pin on its enable register", f"{direct} of {len(GATES)} direct",
                 "FAIL" if problems else "PASS")
    return problems


# ------------------------------------------------------------------------------
# Item 5: share of flops behind a clock gate
# ------------------------------------------------------------------------------

def gated_share(report, sessions, arguments):
    report.title("3 Flops behind a clock gate")
    facts = sessions.get(("func", "ss"))
    if isinstance(facts, str) or facts is None:
        report.add(f"Not measured: {facts}")
        report.judge("gated", f"at least {100 * arguments.gated:.0f}% of clk_core flops", "not measured", "FAIL")
        return [f"func ss: {facts}"]
    problems = [f"func ss: {text}" for text in facts["problems"]]
    floating = [entry["pin"] for entry in facts["unclocked"] if entry["value"] not in ("0", "1")]
    if floating:
        problems.append(f"{len(floating)} flop or memory clock pins lie on no clock network, e.g. {floating[0]}")
    report.add("A flop is behind a gate when a regional or local clock gate lies between it")
    report.add("and its clock port. The following table gives the flops of each clock (func, ss).")
    report.add()
    rows = []
    share = None
    for port in ("clk_core", "clk_smp", "pclk"):
        flops = [sink for sink in facts["sinks"] if sink["port"] == port and sink["kind"] == "flop"]
        gated = [sink for sink in flops if sink["gating"] != "none"]
        local = [sink for sink in flops if sink["gating"] == "local"]
        fraction = len(gated) / len(flops) if flops else None
        rows.append([port, len(flops), len(gated), len(local),
                     "-" if fraction is None else f"{100 * fraction:.1f}%"])
        if port == "clk_core":
            share = fraction
    report.table(["clock", "flops", "gated", "local", "share"], rows, [10, 7, 7, 7, 7])
    if share is None:
        problems.append("no clk_core flop was found")
        measured = "not measured"
    else:
        measured = f"{100 * share:.1f}% of clk_core flops"
        if share < arguments.gated:
            problems.append(f"{measured} behind a gate")
    report.judge("gated", f"at least {100 * arguments.gated:.0f}% of clk_core flops", measured,
                 "FAIL" if problems else "PASS")
    return problems


# ------------------------------------------------------------------------------
# Item 6: utilization at the start of placement
# ------------------------------------------------------------------------------

def utilization(report, start, arguments):
    report.title("4 Utilization at the start of placement")
    target = f"{100 * arguments.utilization:.0f}%"
    if isinstance(start, str):
        report.add(f"Not measured: {start}")
        report.judge("utilization", target, "not measured", "FAIL")
        return [start]
    classes = start["classes"]
    cells = sum(area for name, (count, area) in classes.items() if name not in ("BLOCK", "CORE_WELLTAP"))
    taps = classes.get("CORE_WELLTAP", (0, 0.0))[1]
    rows = start["row_area"]
    value = (cells + taps) / rows
    report.add("Utilization is the area of the standard cells, taps included, on the")
    report.add(f"database that starts placement ({arguments.start_db}), over the")
    report.add("placeable area. The placeable area is the area of the rows, which the floorplan")
    report.add("cuts away under the macros, their halos and the hard-blocked routing channels.")
    report.add()
    report.table(["figure", "value"], [
        ["standard cells without taps (um2)", f"{cells:,.0f}"],
        ["taps (um2)", f"{taps:,.0f}"],
        ["rows, the placeable area (um2)", f"{rows:,.0f}"],
        ["core (um2)", f"{start['core_area']:,.0f}"],
        ["macros (um2)", f"{classes.get('BLOCK', (0, 0.0))[1]:,.0f}"],
        ["utilization, cells and taps over rows", f"{100 * value:.1f}%"],
        ["cells without taps over rows less taps", f"{100 * cells / (rows - taps):.1f}%"],
    ], [44, 12])
    if arguments.plan and os.path.exists(arguments.plan):
        with open(arguments.plan) as handle:
            plan = json.load(handle)
        if "utilization_estimate" in plan and "placeable_area" in plan:
            report.add()
            report.add(f"The floorplan's own estimate ({arguments.plan}) was "
                       f"{100 * plan['utilization_estimate']:.1f}% over a")
            report.add(f"placeable area of {plan['placeable_area']:,.0f} um2, from the synthesized cell area before")
            report.add("scan insertion plus its scan allowance and a tap share; it is not judged.")
    # Rounded to the whole percent, as the specification gives the target
    problems = []
    if math.floor(100 * value + 0.5) != math.floor(100 * arguments.utilization + 0.5):
        problems.append(f"utilization {100 * value:.1f}%, not {target}")
    report.judge("utilization", target, f"{100 * value:.1f}%", "FAIL" if problems else "PASS")
    return problems


# ------------------------------------------------------------------------------
# Item 7: clock-path slew
# ------------------------------------------------------------------------------

def clock_slew(report, sessions):
    report.title("5 Slew on the clock paths")
    problems = []
    limits = {}
    others = set()
    for mode, corner in SESSIONS:
        facts = sessions.get((mode, corner))
        if isinstance(facts, str) or facts is None:
            problems.append(f"{mode} {corner}: {facts}")
            continue
        for arguments in facts["limits"]:
            values = [word for word in arguments if not word.startswith("-")]
            if "-clock_path" in arguments:
                try:
                    limits.setdefault((mode, corner), []).append(float(values[0]))
                except (IndexError, ValueError):
                    problems.append(f"{mode} {corner}: unread limit set_max_transition {' '.join(arguments)}")
            else:
                others.add("set_max_transition " + " ".join(arguments))
    rows = []
    for mode, corner in SESSIONS:
        facts = sessions.get((mode, corner))
        if isinstance(facts, str) or facts is None:
            continue
        pins = [pin for pin in facts["tree"] if pin["slew"] is not None]
        worst = max(pins, key=lambda pin: pin["slew"]) if pins else None
        limit = min(limits[(mode, corner)]) if (mode, corner) in limits else None
        over = [pin for pin in pins if limit is not None and pin["slew"] > limit]
        rows.append([f"{mode} {corner}", len(facts["tree"]), ns(worst["slew"]) if worst else "none",
                     worst["pin"] if worst else "", "-" if limit is None else ns(limit),
                     "-" if limit is None else len(over)])
        if limit is not None:
            missing = len(facts["tree"]) - len(pins)
            if missing:
                problems.append(f"{mode} {corner}: {missing} tree pins without a slew")
            if over:
                problems.append(f"{mode} {corner}: {len(over)} tree pins over {limit:.3f} ns, worst {worst['pin']}")
    if not limits:
        report.add("Not applicable. The constraints set no slew limit on clock paths")
        report.add("(set_max_transition -clock_path) in either mode. The limits that they set")
        report.add(f"({'; '.join(sorted(others)) or 'none'}) bind every pin, clock pins")
        report.add("included, and are judged by the sign-off electrical check. The worst slew on")
        report.add("the clock trees is given below for information (ns).")
    else:
        report.add("The constraints limit the slew on clock paths (set_max_transition")
        report.add("-clock_path). The least such limit is applied to every pin of the three clock")
        report.add("trees: buffers, inverters, gates and sink clock pins (ns).")
    report.add()
    report.table(["session", "pins", "worst", "at", "limit", "over"], rows, [10, 6, 6, 44, 6, 5], "lrrlrr")
    if not limits and not problems:
        report.judge("slew", "none, no clock-path limit is set", "worst slew given in section 5", "N/A")
    else:
        measured = "; ".join(f"{row[0]} {row[2]} ns" for row in rows) or "not measured"
        report.judge("slew", "the constraints' clock-path limit", measured, "FAIL" if problems else "PASS")
    return problems


# ------------------------------------------------------------------------------
# Whole report
# ------------------------------------------------------------------------------

def commit(root):
    """Commit of the checkout, marked dirty for changes other than the sign-off
    record, which make signoff rewrites before this report runs."""
    def git(*arguments):
        return subprocess.run(["git", "-C", root, *arguments], capture_output=True, text=True,
                              check=True).stdout.strip()
    try:
        name = git("describe", "--always")
        changed = git("status", "--porcelain", "--untracked-files=no", "--", ".", ":(exclude)runs/signoff.csv")
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return f"{name}-dirty" if changed else name


def main():
    parser = argparse.ArgumentParser(description="Judges the acceptance figures of the routed block.")
    parser.add_argument("--facts", required=True, help="folder of the session facts")
    parser.add_argument("--db", required=True, help="routed database of the sessions")
    parser.add_argument("--start-db", required=True, help="database at the start of placement")
    parser.add_argument("--plan", help="floorplan plan with its utilization estimate")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rules", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                        help="extraction rules of a corner, for the report")
    parser.add_argument("--window", nargs=2, type=float, default=[3.5, 4.0], metavar=("LOW", "HIGH"))
    parser.add_argument("--skew", type=float, default=0.6)
    parser.add_argument("--gated", type=float, default=0.85)
    parser.add_argument("--utilization", type=float, default=0.55)
    arguments = parser.parse_args()

    sessions = {}
    for mode, corner in SESSIONS:
        try:
            sessions[(mode, corner)] = session_facts(arguments.facts, mode, corner, arguments.db)
        except (Unreadable, OSError, ValueError) as error:
            sessions[(mode, corner)] = f"not measured, {error}"
    try:
        start = start_facts(arguments.facts, arguments.start_db)
    except (Unreadable, OSError, ValueError) as error:
        start = f"not measured, {error}"

    report = Report()
    report.add("XPIC acceptance report")
    report.add("=" * 78)
    report.add(f"Written by scripts/acceptance.py on {time.strftime('%Y-%m-%d %H:%M')} from the sessions of")
    report.add(f"flow/acceptance.tcl, scripts at commit {commit(os.path.dirname(os.path.abspath(__file__)))}.")
    report.add()
    rows = [["routed database", arguments.db], ["start of placement", arguments.start_db]]
    for mode, corner in SESSIONS:
        facts = sessions[(mode, corner)]
        if mode == "func" and not isinstance(facts, str):
            if facts["spef_source"] != facts["spef"]:
                rows.append([f"parasitics at {corner}", f"the sign-off run's, {facts['spef_source']}"])
            else:
                rules = dict(arguments.rules).get(corner, "rules not given")
                rows.append([f"parasitics at {corner}", f"extracted here, {facts['spef']}"])
                rows.append(["", f"with {rules}"])
            on_clocks = len(facts["records"].get("unannotated", []))
            rows.append(["", f"{facts['unannotated']} drivers without parasitics, {on_clocks} of them on clock nets"])
    for mode, corner in SESSIONS:
        if isinstance(sessions[(mode, corner)], str):
            rows.append([f"session {mode} {corner}", sessions[(mode, corner)]])
    if isinstance(start, str):
        rows.append(["start session", start])
    report.table(["input", "file"], rows, [22, 54], "ll")

    problems = {}
    problems["insertion"], problems["skew"] = insertion_and_skew(report, sessions, arguments)
    problems["enable"] = enable_slack(report, sessions)
    problems["direct"] = enable_drivers(report, sessions)
    problems["gated"] = gated_share(report, sessions, arguments)
    problems["utilization"] = utilization(report, start, arguments)
    problems["slew"] = clock_slew(report, sessions)

    report.title("6 Summary")
    report.add("The following table gives each target, the measured figure and the verdict.")
    report.add()
    report.table(["item", "target", "measured", "result"],
                 [[item, *report.results[item]] for item in ITEMS], [11, 36, 40, 6], "llll")
    missed = [item for item in ITEMS if report.results[item][2] == "FAIL"]
    if missed:
        report.add()
        report.add("Misses:")
        for item in missed:
            for text in problems[item][:8]:
                report.add(f"  {item}: {text}")
            if len(problems[item]) > 8:
                report.add(f"  {item}: and {len(problems[item]) - 8} more")
    report.add()
    report.add("ACCEPTANCE FAIL " + " ".join(missed) if missed else "ACCEPTANCE PASS")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    print(report.lines[-1])
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
