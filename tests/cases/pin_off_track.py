import re
import sys

moved_port = "m_axis_rxout_tdata[12]"
moved_by = 12

assignment_path, tracks_path, def_path, moved_assignment_path = sys.argv[1:5]


def nm(value):
    return round(float(value) * 1000)


# the rectangle's assignment, with the moved port's offset moved too, so that the pin stays at its assigned place
die = None
rows = []
moved_lines = []
with open(assignment_path) as assignment:
    for line in assignment:
        match = re.match(r"# die (\S+) by (\S+) um$", line.rstrip())
        if match:
            die = [nm(value) for value in match.groups()]
        elif line.strip() and not line.startswith("#"):
            port, edge, corner, offset, layer, along, depth = line.split()
            if port == moved_port:
                offset = "%.3f" % ((nm(offset) + moved_by) / 1000)
                line = re.sub(r"\d+\.\d{3}", offset, line, count=1)
            rows.append((port, edge, nm(offset), layer, nm(along), nm(depth)))
        moved_lines.append(line)
if die is None or moved_port not in [row[0] for row in rows]:
    sys.exit("%s lacks the die line or %s" % (assignment_path, moved_port))
width, height = die

# the track grid of the routed layout, as its DEF writes it
with open(tracks_path) as layout:
    tracks = [line for line in layout if line.startswith("TRACKS ")]
if not tracks:
    sys.exit("%s has no TRACKS" % tracks_path)

# lower left corner and size of each shape, its outer side on the edge
pins = []
for port, edge, offset, layer, along, depth in rows:
    start = offset - along // 2
    if edge == "west":
        box = (0, start, depth, along)
    elif edge == "south":
        box = (start, 0, along, depth)
    elif edge == "east":
        box = (width - depth, start, depth, along)
    elif edge == "north":
        box = (start, height - depth, along, depth)
    else:
        sys.exit("unknown edge %s of %s" % (edge, port))
    pins.append((port, layer, box))

with open(moved_assignment_path, "w") as out:
    out.write("# made by tests/cases/pin_off_track.py from %s, with %s moved %d nm along its edge\n"
              % (assignment_path, moved_port, moved_by))
    out.writelines(moved_lines)

with open(def_path, "w") as out:
    out.write("# made by tests/cases/pin_off_track.py from %s and the tracks of %s, with %s moved %d nm along its edge\n"
              % (assignment_path, tracks_path, moved_port, moved_by))
    out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN solent_sic ;\n")
    out.write("UNITS DISTANCE MICRONS 1000 ;\n")
    out.write("DIEAREA ( 0 0 ) ( %d %d ) ;\n\n" % (width, height))
    out.writelines(tracks)
    out.write("\nPINS %d ;\n" % len(pins))
    for port, layer, (x, y, dx, dy) in pins:
        out.write("    - %s + NET %s + USE SIGNAL\n" % (port, port))
        out.write("      + PORT + LAYER %s ( 0 0 ) ( %d %d ) + FIXED ( %d %d ) N ;\n" % (layer, dx, dy, x, y))
    out.write("END PINS\nEND DESIGN\n")
