#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STATE = "state.json"
VERDICT = "signoff.txt"
MANIFEST = "MANIFEST.txt"

# The engine's port groups, as scripts/handoff_timing.tcl names them.
ENGINE_GROUPS = {
    "in_*": ["in_*"],
    "out_*": ["out_*"],
    "done": ["done"],
    "scan_*": ["scan_*"],
    "resets": ["rst_core_n", "rst_fab_n"],
}


def fail(reason):
    print(f"FAIL hand-off: {reason}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    return report


# COLLECT
# Checks the inputs and the sign-off run, then copies the views. A verdict other than PASS, or
# an input that changed since the run, stops the hand-off unless --unsigned is given, and the
# manifest then says so.
def collect(arguments):
    copies = []
    for pair in arguments.file:
        source, _, name = pair.partition("=")
        if not name:
            fail(f"--file takes SOURCE=NAME, not {pair}")
        copies.append((source, name))
    missing = [source for source, _ in copies if not os.path.isfile(source) or os.path.getsize(source) == 0]
    if missing:
        fail(f"{arguments.top}: missing or empty input " + ", ".join(missing))
    report = read_report(arguments.signoff)

    problems = []
    verdict = f"SIGNOFF {report['verdict']}"
    if report["verdict"] != "PASS":
        problems.append(f"the sign-off run in {arguments.signoff} gave {verdict}, not SIGNOFF PASS")
    if report["top"] != arguments.top:
        problems.append(f"the sign-off run in {arguments.signoff} is of {report['top']}, not {arguments.top}")
    # The verdict must be of these views and constraints. A later change to the sources or the
    # bench is noted, since the commit and the state of the tree go into the manifest anyway.
    changed = []
    stale = 0
    for name, recorded in sorted(report["inputs"].items()):
        path = os.path.join(ROOT, name)
        state = "missing" if not os.path.isfile(path) else "changed" if sha256(path) != recorded else ""
        if not state:
            continue
        if name.startswith(("build/", "constraints/")):
            problems.append(f"{name}, an input of the sign-off run, is {state} since")
            stale += 1
        else:
            changed.append(f"{name} ({state})")
    for problem in problems:
        print(f"hand-off: {arguments.top}: {problem}")
    for name in changed:
        print(f"hand-off: {arguments.top}: note: {name} since the sign-off run")
    if problems and not arguments.unsigned:
        fail(f"{arguments.top} is not handed off as signed off; HANDOFF_UNSIGNED=1 hands it off marked as such")

    os.makedirs(arguments.out, exist_ok=True)
    for source, name in copies:
        target = os.path.join(arguments.out, name)
        if not os.path.isfile(target) or sha256(target) != sha256(source):
            shutil.copyfile(source, target)

    statuses = {}
    for check in report["checks"].values():
        statuses[check["status"]] = statuses.get(check["status"], 0) + 1
    not_applicable = [name for name, check in report["checks"].items() if check["status"] == "n/a"]
    lines = [
        verdict,
        "",
        f"Sign-off run {arguments.signoff} of {report['top']}, "
        f"signoff {report.get('version', '?')}.",
        f"Checks: {statuses.get('pass', 0)} passed, {statuses.get('n/a', 0)} not applicable "
        f"({', '.join(not_applicable) or 'none'}), "
        f"{sum(count for status, count in statuses.items() if status not in ('pass', 'n/a'))} other.",
        f"Inputs recorded by the run: {len(report['inputs'])}, "
        + (f"{stale + len(changed)} changed or missing since, see below." if stale or changed else "all unchanged."),
    ]
    if changed:
        lines.append("Changed since the run, not among the views or constraints: " + ", ".join(changed))
    if report.get("not_run"):
        lines.append("Not run: " + ", ".join(report["not_run"]))
    if problems:
        lines += ["", "Handed off although not signed off (HANDOFF_UNSIGNED=1):"]
        lines += [f"- {problem}" for problem in problems]
    lines += ["", "Figures"]
    width = max(len(name) for name in report["figures"])
    for name, value in report["figures"].items():
        lines.append(f"{name:<{width}}  {value}")
    with open(os.path.join(arguments.out, VERDICT), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    os.makedirs(arguments.work, exist_ok=True)
    with open(os.path.join(arguments.work, STATE), "w") as stream:
        json.dump({"top": arguments.top, "verdict": verdict, "problems": problems,
                   "files": [name for _, name in copies] + [VERDICT]}, stream, indent=1)
    print(f"hand-off: {arguments.top}: {verdict}, {len(copies)} views copied to {arguments.out}")


# COMPARE
# A summary holds "count COMMAND N", "slack CHECK PS" and "port GROUP CHECK PS" lines.
def read_summary(path):
    if not os.path.isfile(path):
        fail(f"no summary {path}")
    values = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "count" and len(words) == 3:
                values[("count", words[1])] = int(words[2])
            elif words[0] == "slack" and len(words) == 3:
                values[("slack", words[1])] = words[2]
            elif words[0] == "port" and len(words) == 4:
                values[("port", words[1], words[2])] = words[3]
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not any(key[0] == "slack" for key in values):
        fail(f"{path} holds no slack")
    return values


def same_value(first, second, tolerance):
    if first == second:
        return True
    try:
        return abs(float(first) - float(second)) <= tolerance
    except (TypeError, ValueError):
        return False


# The command lines of an SDC with write_sdc's comments left out and numbers kept apart.
def sdc_lines(path):
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    lines = []
    for line in text.splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            numbers = [float(value) for value in re.findall(r"(?<![\w\[.])-?\d+\.\d+(?![\w\]])", line)]
            lines.append((re.sub(r"(?<![\w\[.])-?\d+\.\d+(?![\w\]])", "N", line), numbers))
    return lines


def compare(arguments):
    written = read_summary(arguments.written)
    read = read_summary(arguments.read)
    differences = []
    for key in sorted(set(written) | set(read), key=str):
        if not same_value(written.get(key), read.get(key), arguments.tolerance):
            differences.append(f"{' '.join(key)}: {written.get(key, 'absent')} written, "
                               f"{read.get(key, 'absent')} read back")
    if arguments.sdc:
        original, again = sdc_lines(arguments.sdc[0]), sdc_lines(arguments.sdc[1])
        if len(original) != len(again):
            differences.append(f"{len(original)} SDC commands written, {len(again)} read back")
        for (text, numbers), (text_again, numbers_again) in zip(original, again):
            # write_sdc keeps six decimals of single-precision values.
            if text != text_again or any(abs(a - b) > 1e-3 for a, b in zip(numbers, numbers_again)):
                differences.append(f"SDC command differs: {text} / {text_again}")
                break
    label = arguments.label or arguments.read
    if differences:
        for difference in differences[:20]:
            print(f"hand-off: {label}: {difference}")
        fail(f"{label}: the SDC read back alone does not give the constraints and slacks that it was written with")
    counts = {key[1]: value for key, value in written.items() if key[0] == "count"}
    exceptions = sum(counts.get(name, 0) for name in ("set_false_path", "set_max_delay", "set_min_delay",
                                                       "set_multicycle_path"))
    print(f"hand-off: {label}: read back alone with the same constraints (clocks {counts.get('create_clock', 0)}, "
          f"input delays {counts.get('set_input_delay', 0)}, output delays {counts.get('set_output_delay', 0)}, "
          f"exceptions {exceptions}) and slacks")


# MANIFEST
def git(*words):
    result = subprocess.run(["git", "-C", ROOT, *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def manifest(arguments):
    state_path = os.path.join(arguments.work, STATE)
    if not os.path.isfile(state_path):
        fail(f"no {state_path}; the views were not collected")
    with open(state_path) as stream:
        state = json.load(stream)
    names = state["files"] + arguments.extra
    missing = [name for name in names if not os.path.isfile(os.path.join(arguments.out, name))]
    if missing:
        fail(f"{state['top']}: missing in {arguments.out}: " + ", ".join(missing))
    unexpected = sorted(set(os.listdir(arguments.out)) - set(names) - {MANIFEST})
    if unexpected:
        fail(f"{state['top']}: files in {arguments.out} that the hand-off did not write: " + ", ".join(unexpected))

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = [f"Hand-off of {state['top']}", "", f"Commit: {commit}"]
    if changes:
        lines.append(f"Working tree: modified, {len(changes)} paths differ from the commit:")
        lines += [f"  {line}" for line in changes]
    else:
        lines.append("Working tree: clean")
    lines.append(f"Sign-off: {state['verdict']}")
    if state["problems"]:
        lines.append("NOT SIGNED OFF: handed off with HANDOFF_UNSIGNED=1, because")
        lines += [f"  {problem}" for problem in state["problems"]]
    lines += ["", f"{'file':<28} {'bytes':>12}  sha256"]
    for name in sorted(names):
        path = os.path.join(arguments.out, name)
        lines.append(f"{name:<28} {os.path.getsize(path):>12}  {sha256(path)}")
    with open(os.path.join(arguments.out, MANIFEST), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"hand-off: {state['top']}: {len(names)} files in {os.path.join(arguments.out, MANIFEST)}")


# READ-BACK TABLE
# Sign-off's figure for a port group is the worst slack in its timing facts (sta.tsv) of the
# endpoints whose worst path starts at one of the group's inputs or ends at one of its outputs.
def signoff_port_slacks(path):
    if not os.path.isfile(path):
        fail(f"no sign-off timing facts {path}")
    ports = set()
    rows = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports.add(fields[1])
            elif fields[0] == "slack":
                if len(fields) != 7:
                    fail(f"{path}: unparsed slack line: {line.strip()}")
                rows.append(fields)
    if not rows or not ports:
        fail(f"{path} holds no slack or port lines")
    slacks = {}
    for group, patterns in ENGINE_GROUPS.items():
        for side, check in (("max", "setup"), ("min", "hold")):
            values = []
            for _, row_side, _, is_port, slack, pin, start in rows:
                if row_side != side:
                    continue
                named = [pin] if is_port == "1" else []
                if start in ports:
                    named.append(start)
                if any(fnmatch.fnmatchcase(name, pattern) for name in named for pattern in patterns):
                    values.append(float(slack) * 1000)
            slacks[(group, check)] = f"{min(values):.3f}" if values else "none"
    return slacks


def table(arguments):
    rows = []
    for mode in arguments.modes:
        facts = {corner: signoff_port_slacks(os.path.join(arguments.signoff, "timing", mode, corner.upper(), "sta.tsv"))
                 for corner in ("ss", "ff")}
        summaries = {}
        for view in ("liberty", "netlist"):
            for corner in ("ss", "ff"):
                folder = os.path.join(arguments.readback, f"{view}_engine_{mode}_{corner}")
                summaries[(view, corner)] = read_summary(os.path.join(folder, "summary"))
        for group in ENGINE_GROUPS:
            for check, corner in (("setup", "ss"), ("hold", "ff")):
                signoff = facts[corner][(group, check)]
                liberty = summaries[("liberty", corner)].get(("port", group, check))
                netlist = summaries[("netlist", corner)].get(("port", group, check))
                if liberty is None or netlist is None:
                    fail(f"the read-back of {mode} at {corner.upper()} has no {check} figure for {group}")
                rows.append([mode, group, f"{check} {corner.upper()}", signoff, liberty, netlist,
                             difference(liberty, signoff), difference(netlist, signoff)])
    header = ["Mode", "Ports", "Check", "Sign-off", "Liberty", "Netlist and SPEF", "Liberty - sign-off",
              "Netlist - sign-off"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(text, end="")
    wrong = [row for row in rows if row[7] != "n/a" and not same_value(row[7], "0", 0.01)]
    if wrong:
        fail(f"the netlist and SPEF read-back differs from sign-off on {len(wrong)} figures; see {arguments.out}")
    print(f"hand-off read-back: slacks in ps in {arguments.out}")


def difference(first, second):
    if first == "none" and second == "none":
        return "n/a"
    try:
        value = float(first) - float(second)
    except ValueError:
        return "missing"
    return f"{value:.3f}" if math.isfinite(value) else "missing"


def main():
    parser = argparse.ArgumentParser(prog="handoff.py")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("collect")
    step.add_argument("--top", required=True)
    step.add_argument("--signoff", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--file", action="append", default=[], help="SOURCE=NAME")
    step.add_argument("--unsigned", action="store_true")

    step = commands.add_parser("compare")
    step.add_argument("written")
    step.add_argument("read")
    step.add_argument("--sdc", nargs=2, metavar=("WRITTEN", "READ"))
    # The timer keeps single-precision times, whose step near the 10 ns shift period is 0.001 ps.
    step.add_argument("--tolerance", type=float, default=0.01)
    step.add_argument("--label")

    step = commands.add_parser("manifest")
    step.add_argument("--out", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--extra", nargs="*", default=[])

    step = commands.add_parser("table")
    step.add_argument("--signoff", required=True)
    step.add_argument("--readback", required=True)
    step.add_argument("--modes", nargs="+", default=["func", "shift"])
    step.add_argument("--out", required=True)

    arguments = parser.parse_args()
    {"collect": collect, "compare": compare, "manifest": manifest, "table": table}[arguments.command](arguments)


if __name__ == "__main__":
    main()
