#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LISTS = Path(__file__).resolve().parent.parent / "flow" / "liberty"
FILE_NAME = re.compile(r"[A-Za-z0-9_.-]+\.lib(\.gz)?")
CELL = re.compile(rb'^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)', re.MULTILINE)


def fail(message):
    print(f"FAIL liberty: {message}")
    sys.exit(1)


def list_files(corner):
    path = Path(corner) if "/" in corner or corner.endswith(".txt") else LISTS / f"{corner}.txt"
    if not path.is_file():
        fail(f"no list for corner {corner} ({path})")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's folder is unknown")
    folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    names = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if not FILE_NAME.fullmatch(line):
            fail(f"line {number} of {path} is not understood: {line}")
        if line in names:
            fail(f"{line} is named twice in {path}")
        if not (folder / line).is_file():
            fail(f"{line} of {path} is missing from {folder}")
        names.append(line)
    if not names:
        fail(f"{path} names no file")
    return [folder / name for name in names]


def cell_names(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rb") as source:
        return [name.decode() for name in CELL.findall(source.read())]


parser = argparse.ArgumentParser(description="Liberty files of a corner, one a line, in the order of its list")
parser.add_argument("corner", help="SS, FF or TT, or the path of a list file")
parser.add_argument("--check", action="store_true", help="print a summary instead of the files")
args = parser.parse_args()

files = list_files(args.corner)
with ThreadPoolExecutor(max_workers=4) as pool:
    cells = list(pool.map(cell_names, files))

# each cell in one file
owners = {}
for path, names in zip(files, cells):
    if not names:
        fail(f"no cell found in {path}")
    for name in names:
        if name in owners:
            fail(f"{name} is defined in {owners[name]} and in {path.name}")
        owners[name] = path.name

if args.check:
    print(f"PASS liberty: {args.corner}, {len(files)} files, {len(owners)} cells")
else:
    print("\n".join(str(path) for path in files))
