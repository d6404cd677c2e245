import re
import sys

EDGES = ["notch_west", "notch_south", "west", "south", "east", "north"]
CORNERS = {"notch_west": "inner", "notch_south": "inner", "west": "southwest", "south": "southwest",
           "east": "southeast", "north": "northwest"}
DECIMAL = r"\d+\.\d{3}"
ASSIGNMENT_DIE = re.compile(r"# die (%s) by (%s) um(?:, inner corner of the notch at (%s) (%s) um)?$" % ((DECIMAL,) * 4))
TABLE_DIE = re.compile(r"# die (%s) by (%s) um(?: with the inner corner of the notch at (%s) (%s) um)?, each offset"
                       % ((DECIMAL,) * 4))
TABLE_ROW = re.compile(r"(\S+) +(input|output|inout) +(\S+) +(%s) +(\S+) corner +(M\d+) +-?%s +-?%s$"
                       % (DECIMAL, DECIMAL, DECIMAL))
SUPPLY_ROW = re.compile(r"\S+ +(input|output|inout) +\d+ shapes on .+$")


def nm(value):
    return round(float(value) * 1000)


def um(value):
    return "%.3f" % (value / 1000)


def die_of(match):
    return [nm(value) for value in match.groups() if value is not None]


def outline_text(die):
    if len(die) == 4:
        return "%s by %s um with the inner corner at %s %s um" % tuple(um(value) for value in die)
    return "%s by %s um, a rectangle" % tuple(um(value) for value in die)


def fail(faults):
    for fault in faults:
        print("FAIL pin_table_assignment: " + fault)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as text:
            return text.read().splitlines()
    except OSError as error:
        fail(["%s cannot be read (%s)" % (path, error.strerror)])


def read_assignment(path):
    die = None
    ports = {}
    faults = []
    for number, line in enumerate(read_lines(path), 1):
        match = ASSIGNMENT_DIE.match(line)
        if match:
            die = die_of(match)
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if (len(fields) != 7 or CORNERS.get(fields[1]) != fields[2] or not re.fullmatch(r"M\d+", fields[4])
                or not all(re.fullmatch(DECIMAL, value) for value in (fields[3], fields[5], fields[6]))):
            faults.append("line %d of %s is not understood: %s" % (number, path, line.strip()))
        elif fields[0] in ports:
            faults.append("%s is assigned a second time on line %d of %s" % (fields[0], number, path))
        else:
            ports[fields[0]] = (fields[1], nm(fields[3]), fields[4])
    if die is None:
        faults.append("%s gives no die and inner corner" % path)
    if not ports:
        faults.append("%s assigns no port" % path)
    return die, ports, faults


def read_table(path):
    die = None
    ports = {}
    faults = []
    supplies = False
    for number, line in enumerate(read_lines(path), 1):
        match = TABLE_DIE.match(line)
        if match:
            die = die_of(match)
            continue
        if line.strip() == "# supply ports":
            supplies = True
            continue
        if not line.strip() or line.startswith("#") or line.split()[:3] == ["port", "direction", "edge"]:
            continue
        match = SUPPLY_ROW.match(line) if supplies else TABLE_ROW.match(line)
        if not match:
            faults.append("line %d of %s is not understood: %s" % (number, path, line.strip()))
        elif supplies:
            continue
        elif match.group(3) not in CORNERS or CORNERS[match.group(3)] != match.group(5):
            faults.append("line %d of %s gives an edge and corner the assignment does not use: %s"
                          % (number, path, line.strip()))
        elif match.group(1) in ports:
            faults.append("%s stands a second time on line %d of %s" % (match.group(1), number, path))
        else:
            ports[match.group(1)] = (match.group(3), nm(match.group(4)), match.group(6))
    if die is None:
        faults.append("%s gives no die and inner corner" % path)
    if not ports:
        faults.append("%s holds no signal port" % path)
    return die, ports, faults


table_path, assignment_path = sys.argv[1:3]
assigned_die, assigned, assignment_faults = read_assignment(assignment_path)
table_die, table, table_faults = read_table(table_path)
if assignment_faults or table_faults:
    fail(assignment_faults + table_faults)

faults = []
if table_die != assigned_die and len(table_die) == len(assigned_die) == 4:
    faults.append("outline %s by %s um with the inner corner at %s %s um assigned, %s by %s um at %s %s um in the table"
                  % tuple(um(value) for value in assigned_die + table_die))
elif table_die != assigned_die:
    faults.append("outline %s assigned, %s in the table" % (outline_text(assigned_die), outline_text(table_die)))

# port by port, in the order of the assignment
matched = dict.fromkeys(EDGES, 0)
for port, (edge, offset, layer) in assigned.items():
    if port not in table:
        faults.append("%s assigned to %s at %s um, not in the table" % (port, edge, um(offset)))
        continue
    table_edge, table_offset, table_layer = table[port]
    port_faults = []
    if table_edge != edge:
        port_faults.append("%s edge %s from the %s corner assigned, %s from the %s corner in the table"
                           % (port, edge, CORNERS[edge], table_edge, CORNERS[table_edge]))
    if table_offset != offset:
        port_faults.append("%s offset %s um assigned, %s um in the table" % (port, um(offset), um(table_offset)))
    if table_layer != layer:
        port_faults.append("%s layer %s assigned, %s in the table" % (port, layer, table_layer))
    if port_faults:
        faults += port_faults
    else:
        matched[edge] += 1
for port, (edge, offset, layer) in table.items():
    if port not in assigned:
        faults.append("%s on %s at %s um in the table, not assigned" % (port, edge, um(offset)))

# counts by edge, the notch edges on the L alone
print("%-12s %9s %9s %9s" % ("edge", "assigned", "in table", "matched"))
for edge in EDGES if len(assigned_die) == 4 else EDGES[2:]:
    print("%-12s %9d %9d %9d" % (edge, sum(place[0] == edge for place in assigned.values()),
                                 sum(place[0] == edge for place in table.values()), matched[edge]))
print("%-12s %9d %9d %9d" % ("all", len(assigned), len(table), sum(matched.values())))

if faults:
    fail(faults)
print("PASS pin_table_assignment: %d of %d ports of %s on their assigned edge, offset and layer"
      % (sum(matched.values()), len(assigned), table_path))
