import re
import sys

moved_port = "s_axil_wdata[12]"
moved_by = 48

assignment_path, def_path = sys.argv[1:3]


def nm(value):
    return round(float(value) * 1000)


die = None
rows = []
with open(assignment_path) as assignment:
    for line in assignment:
        match = re.match(r"# die (\S+) by (\S+) um, inner corner of the notch at (\S+) (\S+) um$", line.rstrip())
        if match:
            die = [nm(value) for value in match.groups()]
        elif line.strip() and not line.startswith("#"):
            port, edge, corner, offset, layer, along, depth = line.split()
            rows.append((port, edge, nm(offset), layer, nm(along), nm(depth)))
if die is None or moved_port not in [row[0] for row in rows]:
    sys.exit("%s lacks the die line or %s" % (assignment_path, moved_port))
width, height, inner_x, inner_y = die

# lower left corner and size of each shape, its outer side on the edge
pins = []
for port, edge, offset, layer, along, depth in rows:
    if port == moved_port:
        offset += moved_by
    start = offset - along // 2
    if edge == "west":
        box = (0, start, depth, along)
    elif edge == "south":
        box = (start, 0, along, depth)
    elif edge == "east":
        box = (width - depth, start, depth, along)
    elif edge == "north":
        box = (start, height - depth, along, depth)
    elif edge == "notch_west":
        box = (inner_x - depth, inner_y + start, depth, along)
    elif edge == "notch_south":
        box = (inner_x + start, inner_y - depth, along, depth)
    else:
        sys.exit("unknown edge %s of %s" % (edge, port))
    pins.append((port, layer, box))

with open(def_path, "w") as out:
    out.write("# made by tests/cases/pin_assignment_moved.py from %s, with %s moved %d nm along its edge\n"
              % (assignment_path, moved_port, moved_by))
    out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN solent_sic ;\n")
    out.write("UNITS DISTANCE MICRONS 1000 ;\n")
    out.write("DIEAREA ( 0 0 ) ( 0 %d ) ( %d %d ) ( %d %d ) ( %d %d ) ( %d 0 ) ;\n\n"
              % (height, inner_x, height, inner_x, inner_y, width, inner_y, width))
    out.write("PINS %d ;\n" % len(pins))
    for port, layer, (x, y, dx, dy) in pins:
        out.write("    - %s + NET %s + USE SIGNAL\n" % (port, port))
        out.write("      + PORT + LAYER %s ( 0 0 ) ( %d %d ) + FIXED ( %d %d ) N ;\n" % (layer, dx, dy, x, y))
    out.write("END PINS\nEND DESIGN\n")
