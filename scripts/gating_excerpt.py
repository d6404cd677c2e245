#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

from worst_paths import ReportError, literal, read_report

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
KINDS = ["lane", "bank", "port", "inferred", "spare"]
KIND_LABELS = {
    "lane": "Lane gates and their copies",
    "bank": "Register bank gate and its copies",
    "port": "Port gates",
    "inferred": "Inferred gates and their copies",
    "spare": "Always-enabled copies for spare modules",
}
SECTIONS = ["== gates", "== kinds", "== worst paths"]

# a report line rounds to 0.01 ps and the sign-off's path reports to 0.1 ps
AGREEMENT_PS = 0.06

GATE_LINE = re.compile(r"^(\S+)\s+(\w+)\s+(ICG\S+)\s+(-?[\d.]+|tied)\s+(-?[\d.]+|tied)\s+(\S+)$")
KIND_LINE = re.compile(r"^(\w+)\s+(\d+)\s+(-?[\d.]+|tied|none|-)\s+(\S+)\s+(-?[\d.]+|tied|none|-)\s+(\S+)$")
PATH_LINE = re.compile(r"^(setup|hold)\s+(\S+)\s+(-?[\d.]+)\s+(\S+)\s+(\S+)$")


def instance(pin):
    return pin.rsplit("/", 1)[0]


# one session's report, every line understood
def read_session(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("gating checks of "):
        raise ReportError(f"{path} does not start with its heading")
    found = {"gates": {}, "kinds": {}, "paths": []}
    section = None
    seen = []
    verdict = None
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith(("constraints: ", "parasitics: ")):
            continue
        heading = next((name for name in SECTIONS if line.startswith(name + ":")), None)
        if heading:
            section = heading
            seen.append(heading)
            continue
        if line.startswith(("PASS gating: ", "FAIL gating: ")):
            verdict = line
            continue
        match = None
        if section == "== gates":
            match = GATE_LINE.match(line)
            if match:
                name, kind, _, setup, hold, _ = match.groups()
                found["gates"][name] = (kind, setup, hold)
        elif section == "== kinds":
            match = KIND_LINE.match(line)
            if match:
                found["kinds"][match.group(1)] = match.groups()[1:]
        elif section == "== worst paths":
            match = PATH_LINE.match(line)
            if match:
                check, clock, slack, start, end = match.groups()
                found["paths"].append({"check": check, "group": clock, "slack": float(slack),
                                       "start": instance(start), "end": instance(end)})
        if not match:
            raise ReportError(f"line {number} of {path} is not understood: {line}")
    for name in SECTIONS:
        if name not in seen:
            raise ReportError(f"{path} has no section '{name}'")
    if verdict is None or not verdict.startswith("PASS"):
        raise ReportError(f"{path} does not end in a PASS line")

    # the kinds table against the gates
    for kind in KINDS:
        if kind not in found["kinds"]:
            raise ReportError(f"{path} has no line for the kind {kind}")
        gates = {name: entry for name, entry in found["gates"].items() if entry[0] == kind}
        count, setup, setup_gate, hold, hold_gate = found["kinds"][kind]
        if int(count) != len(gates):
            raise ReportError(f"{path}: {count} gates of kind {kind} in the table, {len(gates)} listed")
        if kind == "spare" or not gates:
            continue
        for column, value, gate in ((1, setup, setup_gate), (2, hold, hold_gate)):
            worst = min(float(entry[column]) for entry in gates.values())
            if value in ("tied", "none", "-") or abs(float(value) - worst) > 0.005:
                raise ReportError(f"{path}: worst of kind {kind} is {value}, its gates give {worst:.2f}")
            if gate not in gates:
                raise ReportError(f"{path}: {gate} is not a gate of kind {kind}")
    return found


# the sign-off's endpoint slacks at the clock gates' enables, in ps
def signoff_enables(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 7 and fields[5].endswith("/ENA"):
            slacks[(instance(fields[5]), fields[1])] = float(fields[4]) * 1000.0
    if not slacks:
        raise ReportError(f"{path} has no enable slacks")
    return slacks


def cell(value):
    if value == "tied":
        return "tied high"
    return "-" if value in ("none", "-") else f"{float(value):+.1f}"


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="gating checks and worst paths of a routed layout, against its sign-off")
    parser.add_argument("sessions", help="folder of the gating report's sessions, MODE_CORNER.txt")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run of the same layout")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF that the sessions read")
    parser.add_argument("--source", required=True, help="the build, as the excerpt's heading names it")
    parser.add_argument("--out", required=True, help="excerpt")
    parser.add_argument("--tables", required=True, help="tables of the run record")
    arguments = parser.parse_args()
    sessions = Path(arguments.sessions)
    timing = Path(arguments.signoff) / "timing"
    layout = Path(arguments.layout)
    if not layout.is_file():
        raise ReportError(f"{layout} is missing")
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()

    reports = {}
    worst_rows = []
    excerpt = [f"# Generated by scripts/gating_excerpt.py (make gating-report) from {arguments.source}, "
               f"DEF sha256 {digest}, with the sign-off's extraction and timing reports of that build",
               "", "worst paths of the sign-off (timing/MODE/CORNER/setup.rpt and hold.rpt), slack in ps,"
               " and this report's slack of the same check",
               f"{'mode':<6} {'corner':<6} {'check':<6} {'sign-off':>8} {'report':>8}  start point -> end point"]
    compared = 0
    largest = 0.0
    for mode in MODES:
        for corner in CORNERS:
            found = read_session(sessions / f"{mode}_{corner}.txt")
            reports[mode, corner] = found
            for check, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                paths = read_report(timing / mode / corner / name)
                ours = [path for path in found["paths"] if path["check"] == check]
                for group in sorted({path["group"] for path in paths}):
                    theirs = min((path for path in paths if path["group"] == group), key=lambda path: path["slack"])
                    mine = next((path for path in ours if path["group"] == group), None)
                    if mine is None:
                        raise ReportError(f"{mode} {corner}: no {check} path of {group} in this report")
                    if abs(mine["slack"] - theirs["slack"]) > AGREEMENT_PS:
                        raise ReportError(f"{mode} {corner} {check} of {group}: {mine['slack']:.2f} ps here, "
                                          f"{theirs['slack']:.1f} ps in {timing / mode / corner / name}")
                theirs = min(paths, key=lambda path: path["slack"])
                mine = min(ours, key=lambda path: path["slack"])
                same = mine["start"] == theirs["start"] and mine["end"] == theirs["end"]
                excerpt.append(f"{mode:<6} {corner:<6} {check:<6} {theirs['slack']:>+8.1f} {mine['slack']:>+8.2f}  "
                               f"{theirs['start']} -> {theirs['end']}{'' if same else ' (this report: another path)'}")
                worst_rows.append([f"{mode}, {corner}", check, literal(theirs["start"]), literal(theirs["end"]),
                                   f"{theirs['slack']:+.1f}"])

            # every enable against the sign-off's own slack
            slacks = signoff_enables(timing / mode / corner / "sta.tsv")
            timed = {name: entry for name, entry in found["gates"].items() if entry[0] != "spare"}
            for name, (kind, setup, hold) in timed.items():
                for side, value in (("max", setup), ("min", hold)):
                    if (name, side) not in slacks:
                        raise ReportError(f"{mode} {corner}: the sign-off has no enable check of {name}")
                    largest = max(largest, abs(float(value) - slacks[name, side]))
                    compared += 1
            if len(slacks) != 2 * len(timed):
                raise ReportError(f"{mode} {corner}: the sign-off times {len(slacks) // 2} enables, this report {len(timed)}")
    if largest > AGREEMENT_PS:
        raise ReportError(f"enable slacks differ from the sign-off's by up to {largest:.3f} ps")

    excerpt += ["", "enable checks of the clock gates by kind, worst slack in ps and the gate that has it",
                f"{'mode':<6} {'corner':<6} {'kind':<9} {'gates':>5} {'setup':>9}  {'gate':<50} {'hold':>9}  gate"]
    for mode in MODES:
        for corner in CORNERS:
            for kind in KINDS:
                count, setup, setup_gate, hold, hold_gate = reports[mode, corner]["kinds"][kind]
                excerpt.append(f"{mode:<6} {corner:<6} {kind:<9} {int(count):>5} {setup:>9}  {setup_gate:<50} {hold:>9}  {hold_gate}")
    excerpt += ["", f"every enable against the sign-off's endpoint slacks (timing/MODE/CORNER/sta.tsv): {compared} checks, "
                f"largest difference {largest:.3f} ps"]

    # tables for the run record, by kind with both corners side by side
    kind_rows = []
    for mode in MODES:
        for kind in KINDS:
            entries = [reports[mode, corner]["kinds"][kind] for corner in CORNERS]
            counts = {entry[0] for entry in entries}
            if len(counts) != 1:
                raise ReportError(f"mode {mode}: kind {kind} has {' and '.join(sorted(counts))} gates at SS and FF")
            row = [KIND_LABELS[kind], mode, counts.pop()]
            for entry in entries:
                row += [cell(entry[1]), cell(entry[3])]
            kind_rows.append(row)
    tables = [rst_table("Worst paths of the sign-off", ["Mode, corner", "Check", "Start point", "End point", "Slack (ps)"],
                        worst_rows), "",
              rst_table("Enable checks of the clock gates, worst slack (ps)",
                        ["Gate kind", "Mode", "Gates", "Setup at SS", "Hold at SS", "Setup at FF", "Hold at FF"],
                        kind_rows)]

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(excerpt) + "\n")
    Path(arguments.tables).write_text("\n".join(tables) + "\n")
    print(f"PASS gating: every enable timed in {len(reports)} sessions, worst paths and {compared} enable checks "
          f"within {AGREEMENT_PS} ps of the sign-off; wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"FAIL gating: {error}", file=sys.stderr)
        sys.exit(1)
