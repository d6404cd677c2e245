#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SETUP_PATHS = 10
HOLD_PATHS = 5

# register names to pipeline stages, first match wins
STAGES = [
    (r"u_macro_clock_gate/", "macro clock gate"),
    (r"u_macro/", "macro read (R)"),
    (r"u_lane\.(frame_read_q|tap_read_q|update_q|sign_write_q|slot_q|history_base_q|step_q|error_sign_q)\b", "lane control copy (R - 2)"),
    (r"u_lane\.u_tap_bank\.write_(data|address|enable)\b", "tap write-back (R + 2)"),
    (r"u_lane\.(u_tap_bank|u_history_bank)\.(read|write)_", "bank inputs (R - 1)"),
    (r"u_lane\.slot_d1\b", "bank inputs (R - 1)"),
    (r"u_lane\.slot_d2\b", "macro read (R)"),
    (r"u_lane\.(u_tap_bank|u_history_bank)\.rdata\b", "read data (R + 1)"),
    (r"u_lane\.(slot_d3|u_update\.increment_\w+)\b", "read data (R + 1)"),
    (r"u_cmul\.(a|b)(c|d)_(high|low)\b", "partial products (R + 2)"),
    (r"u_cmul\.conjugate_q\b", "partial products (R + 2)"),
    (r"u_lane\.first_d4\b", "partial products (R + 2)"),
    (r"u_cmul\.product_(i|q)\b", "complex combination (R + 3)"),
    (r"u_lane\.first_d5\b", "complex combination (R + 3)"),
    (r"u_lane\.(sum|other)_(i|q)\b", "branch accumulator (R + 4)"),
    (r"u_tree_(i|q)\.vector\b", "tree, first level (R + 5)"),
    (r"u_tree_(i|q)\.tree_sum\b", "tree sum (R + 6)"),
    (r"u_residual\.", "residual (R + 7)"),
    (r"u_sequencer\.u_output\.", "output buffer (R + 8)"),
    (r"u_sequencer\.u_receive\.", "receive buffer"),
    (r"u_sequencer\.", "sequencer"),
    (r"u_lane\.", "lane control"),
    (r"u_adapt\.", "adaptation"),
    (r"u_align\.", "alignment"),
    (r"u_regs\.", "register port"),
    (r"u_readback\.", "readback"),
    (r"rst_n\b", "reset distribution"),
]

PATH_LINE = re.compile(r"(-?[\d.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?\s*$", re.M)


class ReportError(Exception):
    pass


def instance(pin):
    return pin.rsplit("/", 1)[0]


def literal(name):
    return "``" + re.sub(r"\$_\w+_(?=/|$)", "", name) + "``"


def stage(name, is_port):
    if is_port:
        return "port"
    for pattern, label in STAGES:
        if re.search(pattern, name):
            return label
    return "other"


def stages(path):
    start = stage(path["start"], path["start_port"])
    end = stage(path["end"], path["end_port"])
    return end if start == end else f"{start} to {end}"


def read_text(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    return path.read_text()


# endpoint slacks of the sign-off timer, one line per endpoint with its worst start point
def read_endpoints(path, side, role):
    paths = []
    worst = None
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 7 and fields[1] == side and fields[2].endswith(role):
            paths.append({
                "slack": float(fields[4]) * 1000.0,
                "end": fields[5],
                "start": fields[6],
                "end_port": fields[3] == "1",
                "start_port": "/" not in fields[6],
            })
        elif fields[0] == "worst" and len(fields) >= 3 and fields[1] == side:
            worst = float(fields[2]) * 1000.0
    if not paths:
        raise ReportError(f"{path} has no {role} endpoint slacks")
    if worst is None:
        raise ReportError(f"{path} has no worst {side} slack")
    paths.sort(key=lambda path: path["slack"])
    if abs(paths[0]["slack"] - worst) > 0.05:
        raise ReportError(f"{path}: worst {side} slack {worst:.1f} ps against {paths[0]['slack']:.1f} ps at the endpoints")
    return paths


# full paths of the timer's path report, a few per path group
def read_report(path):
    paths = []
    for block in read_text(path).split("Startpoint: ")[1:]:
        found = {}
        for key, pattern in (("start", r"^(\S+)"), ("end", r"^Endpoint: (\S+)"), ("group", r"^Path Group: (\S+)"),
                             ("slack", r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)")):
            match = re.search(pattern, block, re.M)
            if not match:
                raise ReportError(f"{path} has a path without its {key} line")
            found[key] = match.group(1)
        found["slack"] = float(found["slack"]) * 1000.0
        arrival, _, required = block.partition("data arrival time")
        found["arrival"] = PATH_LINE.findall(arrival)
        found["required"] = PATH_LINE.findall(required)
        paths.append(found)
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def clock_pin_time(lines, register):
    for time, pin, _ in lines:
        if pin == f"{register}/CLK":
            return float(time) * 1000.0
    return None


def setup_limit(path):
    start = stage(path["start"], path["start_port"])
    end = stage(path["end"], path["end_port"])
    if path["start_port"] or path["end_port"]:
        return "port budget"
    if path["end"].endswith("/SI"):
        return "scan link"
    if end == "macro clock gate":
        return "macro clock gate enable"
    if "u_macro/" in path["start"]:
        return "macro read"
    if "u_macro/" in path["end"]:
        return "macro inputs"
    if end.startswith("partial products"):
        if "slot_d3" in path["start"]:
            return "multiplier, behind the stream select"
        return "multiplier, from the bank read data" if ".rdata" in path["start"] else "multiplier"
    if end.startswith("complex combination"):
        return "multiplier, carry-propagate add"
    if end.startswith("tree, first level") and "g_lane[" in path["start"]:
        return "arm-to-elbow transport across the L"
    if end.startswith("tree sum"):
        return "tree adder"
    if end.startswith("branch accumulator"):
        return "accumulator add"
    if end.startswith("residual"):
        return "residual subtract and saturate"
    if "u_update." in path["start"] or end.startswith("bank inputs"):
        return "tap update and bank inputs"
    if "register port" in (start, end):
        return "register port logic"
    return "control logic"


def hold_limit(path, report, report_path):
    start = instance(path["start"])
    end = instance(path["end"])
    detail = next((found for found in report if found["start"] == start and found["end"] == end), None)
    if detail is None:
        raise ReportError(f"{report_path} has no path from {start} to {end}")
    launch = clock_pin_time(detail["arrival"], start)
    capture = clock_pin_time(detail["required"], end)
    if capture is None or (launch is None and not path["start_port"]):
        raise ReportError(f"{report_path}: the path to {end} shows no clock pin of its registers")

    # cells between the launching register and the capture pin
    cells = []
    counting = False
    for _, pin, cell in detail["arrival"]:
        if pin == f"{start}/CLK" or pin == start:
            counting = True
        elif counting and cell and instance(pin) not in (start, end):
            cells.append(cell)
    buffers = sum(1 for cell in cells if re.match(r"(BUF|HB|INV)", cell))

    words = ["scan link" if path["end"].endswith("/SI") else "data path"]
    words.append(f"hold buffer chain of {buffers}" if buffers else "no hold buffer")
    if len(cells) > buffers:
        words.append(f"{len(cells) - buffers} logic cells")
    if launch is not None:
        words.append(f"capture clock {capture - launch:+.1f} ps against launch")
    return ", ".join(words)


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold paths of a sign-off run, as reStructuredText")
    parser.add_argument("run", nargs="?", default="build/signoff/solent_sic", help="output folder of the sign-off run")
    timing = Path(parser.parse_args().run) / "timing"

    # mode func, setup at SS and hold at FF
    setup = read_endpoints(timing / "func/SS/sta.tsv", "max", "setup")
    setup_report_path = timing / "func/SS/setup.rpt"
    setup_report = read_report(setup_report_path)
    register = [found for found in setup_report if found["group"] == "s_axil_aclk"]
    if not register:
        raise ReportError(f"{setup_report_path} has no path group s_axil_aclk")
    hold = read_endpoints(timing / "func/FF/sta.tsv", "min", "hold")
    hold_report_path = timing / "func/FF/hold.rpt"
    hold_report = read_report(hold_report_path)
    if len(setup) < SETUP_PATHS or len(hold) < HOLD_PATHS:
        raise ReportError(f"{len(setup)} setup and {len(hold)} hold endpoints, {SETUP_PATHS} and {HOLD_PATHS} needed")

    rows = []
    for rank, path in enumerate(setup[:SETUP_PATHS], 1):
        rows.append(["setup, SS", str(rank), literal(path["start"]), literal(path["end"]),
                     f"{path['slack']:+.1f}", stages(path), setup_limit(path)])
    for rank, path in enumerate(hold[:HOLD_PATHS], 1):
        rows.append(["hold, FF", str(rank), literal(path["start"]), literal(path["end"]),
                     f"{path['slack']:+.1f}", stages(path), hold_limit(path, hold_report, hold_report_path)])

    # register clock in mode func, and mode shift
    register_worst = min(register, key=lambda found: found["slack"])
    shift = read_endpoints(timing / "shift/SS/sta.tsv", "max", "setup")

    figures = [
        ["Setup, mode func, SS", f"{setup[0]['slack']:+.1f}", literal(setup[0]["start"]), literal(setup[0]["end"])],
        ["Hold, mode func, FF", f"{hold[0]['slack']:+.1f}", literal(hold[0]["start"]), literal(hold[0]["end"])],
        ["Setup of ``s_axil_aclk``, mode func, SS", f"{register_worst['slack']:+.1f}",
         literal(register_worst["start"]), literal(register_worst["end"])],
        ["Setup, mode shift, SS", f"{shift[0]['slack']:+.1f}", literal(shift[0]["start"]), literal(shift[0]["end"])],
    ]

    # worst setup endpoint of each kind of limit
    limits = {}
    for path in setup:
        limits.setdefault(setup_limit(path), path)
    by_limit = [[limit, f"{path['slack']:+.1f}", literal(path["start"]), literal(path["end"])]
                for limit, path in sorted(limits.items(), key=lambda item: item[1]["slack"])]

    print(rst_table("Ten worst setup paths at SS and five worst hold paths at FF, mode func",
                    ["Check", "Rank", "Start point", "End point", "Slack (ps)", "Stage", "Limited by"], rows))
    print()
    print(rst_table("Worst slacks", ["Figure", "Slack (ps)", "Start point", "End point"], figures))
    print()
    print(rst_table("Worst setup slack of each limit, mode func, SS",
                    ["Limited by", "Slack (ps)", "Start point", "End point"], by_limit))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        sys.exit(1)
