import re
import sys
from pathlib import Path

SPARE_CELL = re.compile(r"^(spare_.+)_([a-z]+[0-9])$")
MODULE_ROW = re.compile(r"^(spare_\S+)\s+(\S+\s+\S+\s+\S+\s+\S+)\s+(\d+)\s+(\d+)\s+(.*)$")
TAKEN_ROW = re.compile(r"^(spare_\S+)\s+taken: (.*)$")
SECTIONS = ("# cells of every module", "# the layout")


def fail(faults):
    for fault in faults:
        print("FAIL spare_map_change: " + fault)
    sys.exit(1)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail([f"{path} cannot be read ({error.strerror})"])


def read_map(path):
    """Module rows without their counts, the cells taken in each module, and the lines of the plain sections."""
    lines = read_lines(path)
    rows = {}
    taken = {}
    sections = {}
    for number, line in enumerate(lines):
        match = TAKEN_ROW.match(line)
        if match:
            taken[match.group(1)] = {entry.split()[0] for entry in match.group(2).split(", ")}
            continue
        match = MODULE_ROW.match(line)
        if match:
            rows[match.group(1)] = (match.group(2).split(), match.group(5).split())
        if line in SECTIONS and number + 1 < len(lines):
            sections[line] = lines[number + 1]
    if not rows:
        fail([f"{path} lists no spare module"])
    return rows, taken, sections


# the spare cells that the change's mapping connects, by module
def read_mapping(path):
    text = "\n".join(read_lines(path))
    block = re.search(r"^set connections \{\n(.*?)^\}", text, re.M | re.S)
    if not block:
        fail([f"{path} has no connections list"])
    expected = {}
    for line in block.group(1).splitlines():
        fields = line.split()
        if len(fields) == 4:
            match = SPARE_CELL.match(fields[0])
            if match:
                expected.setdefault(match.group(1), set()).add(match.group(2))
    if not expected:
        fail([f"the connections of {path} name no spare cell"])
    return expected


base_path, change_path, mapping_path = sys.argv[1:4]
base_rows, base_taken, base_sections = read_map(base_path)
change_rows, change_taken, change_sections = read_map(change_path)
expected = read_mapping(mapping_path)

# place, size, domain, lane and clock leaves of every module, and the cells and summary of the layout
faults = []
for module in sorted(set(base_rows) | set(change_rows)):
    if module not in change_rows or module not in base_rows:
        faults.append(f"{module} is in {base_path if module in base_rows else change_path} alone")
    elif base_rows[module] != change_rows[module]:
        faults.append(f"{module} stands as {' '.join(base_rows[module][0])} in the base and as "
                      f"{' '.join(change_rows[module][0])} in the change, or has other clocks")
for section in SECTIONS:
    if base_sections.get(section) != change_sections.get(section):
        faults.append(f"'{section[2:]}' is '{base_sections.get(section)}' in the base and "
                      f"'{change_sections.get(section)}' in the change")

# what the change took beyond the base, against its mapping
taken_here = {}
for module in sorted(set(change_taken) | set(base_taken)):
    gone = base_taken.get(module, set()) - change_taken.get(module, set())
    for cell in sorted(gone):
        faults.append(f"{module}_{cell} is taken in the base and left in the change")
    added = change_taken.get(module, set()) - base_taken.get(module, set())
    if added:
        taken_here[module] = added
for module in sorted(set(taken_here) | set(expected)):
    for cell in sorted(taken_here.get(module, set()) - expected.get(module, set())):
        faults.append(f"{module}_{cell} is taken in the change, and {mapping_path} does not connect it")
    for cell in sorted(expected.get(module, set()) - taken_here.get(module, set())):
        faults.append(f"{module}_{cell} is connected by {mapping_path}, and the change's map leaves it")
if faults:
    fail(faults)

cells = sum(len(added) for added in taken_here.values())
for module, added in taken_here.items():
    print(f"{module:<20} taken by the change: {', '.join(sorted(added))}")
print(f"PASS spare_map_change: {cells} cells in {len(taken_here)} modules taken by the change, those that "
      f"{mapping_path} connects, and every module as in {base_path} otherwise")
