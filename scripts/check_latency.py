import re
import sys

log_path, interface_path = sys.argv[1], sys.argv[2]
branch_limit = 11
figures = {"transmit": "latency_transmit_cycles", "receive": "latency_receive_cycles"}

# latency table of the interface
with open(interface_path) as interface:
    text = interface.read()
table = re.search(r"list-table:: Latency with the block idle.*?\n\n(.*?)\n\n(?=\S)", text, re.S)
if not table:
    sys.exit("FAIL latency: no idle latency table in %s" % interface_path)
rows = [re.split(r"\n\s+- ", row.strip()) for row in re.split(r"\n\s*\* - ", "\n" + table.group(1))[1:]]
expected = {}
for row in rows[1:]:
    start, cycles = row[0], int(row[-1])
    for key in figures:
        if start.startswith("Edge that accepts %s word" % key):
            expected[key] = cycles
    branch = re.match(r"Last tap read of branch (\d)", start)
    if branch:
        expected["branch %s" % branch.group(1)] = cycles
faults = []
for key in ("transmit", "receive", "branch 0", "branch 1"):
    if key not in expected:
        faults.append("the table has no %s row" % key)
for key in ("branch 0", "branch 1"):
    if expected.get(key, 0) > branch_limit:
        faults.append("%s leaves %d cycles after its last tap read, over %d" % (key, expected[key], branch_limit))

# figures of the testbench's idle latency runs
try:
    with open(log_path, errors="replace") as log:
        text = log.read()
except OSError:
    sys.exit("FAIL latency: no testbench log %s" % log_path)
printed = {}
for name, value in re.findall(r"^FIGURE (\w+) (\S+)", text, re.M):
    printed.setdefault(name, []).append(value)
for key, name in figures.items():
    if name not in printed:
        faults.append("%s prints no FIGURE %s" % (log_path, name))
    for value in printed.get(name, []):
        if key in expected and float(value) != expected[key]:
            faults.append("%s latency %s cycles, the table gives %d" % (key, value, expected[key]))

if faults:
    for fault in faults:
        print("FAIL latency: %s" % fault)
    sys.exit(1)
print("PASS latency: %d transmit and %d receive figures at %d and %d cycles as in the table, "
      "branches 0 and 1 out %d and %d cycles after their last tap read"
      % (len(printed[figures["transmit"]]), len(printed[figures["receive"]]), expected["transmit"], expected["receive"],
         expected["branch 0"], expected["branch 1"]))
