import re
import sys
import xml.etree.ElementTree as ElementTree

# pin layers and the vias that land on them
PIN_LAYER_RULES = ("M4.", "M5.", "V3.", "V4.", "V5.")
NEAR_UM = 0.5


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                                   re.search(r"DIEAREA(.*?);", text).group(1))]
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for name, layer, x1, y1, x2, y2, x, y, orientation in re.findall(
            r"- (\S+) \+ NET .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
            r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.S):
        if orientation != "N":
            raise SystemExit("pin %s has orientation %s, only N is read" % (name, orientation))
        box = [(int(x) + int(x1)) / scale, (int(y) + int(y1)) / scale, (int(x) + int(x2)) / scale, (int(y) + int(y2)) / scale]
        pins[name] = (layer, box)
    return die, pins


def edge_of(box, die):
    # an edge of the polygon that lies inside its bounding box belongs to the notch
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    for (xa, ya), (xb, yb) in zip(die, die[1:] + die[:1]):
        if xa == xb and (box[0] == xa or box[2] == xa) and min(ya, yb) <= box[1] and box[3] <= max(ya, yb):
            return "notch" if min(xs) < xa < max(xs) else "outer"
        if ya == yb and (box[1] == ya or box[3] == ya) and min(xa, xb) <= box[0] and box[2] <= max(xa, xb):
            return "notch" if min(ys) < ya < max(ys) else "outer"
    return "inside"


def read_router(path):
    text = open(path).read()
    markers = re.findall(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) "
                         r"on Layer (\S+)", text)
    if len(markers) != text.count("violation type:"):
        raise SystemExit("%s: %d markers, %d read" % (path, text.count("violation type:"), len(markers)))
    return [(kind, sources.strip(), [float(value) for value in (x1, y1, x2, y2)], layer)
            for kind, sources, x1, y1, x2, y2, layer in markers]


def read_deck(path):
    root = ElementTree.parse(path).getroot()
    top = root.findtext("top-cell")
    rules = {category.findtext("name") for category in root.iter("category")}
    if not {"M4.S.1", "M5.S.1"} <= rules:
        raise SystemExit("%s: the deck did not run the M4 and M5 spacing rules" % path)
    markers = []
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        points = []
        for value in item.iter("value"):
            points += [(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", value.text or "")]
        markers.append((rule, cell, points))
    return top, markers


def touches(first, second, margin=0.0):
    return (first[0] <= second[2] + margin and second[0] <= first[2] + margin
            and first[1] <= second[3] + margin and second[1] <= first[3] + margin)


if len(sys.argv) < 4 or "--" not in sys.argv:
    raise SystemExit("usage: notch_pins_judge.py DEF ROUTER_REPORT... -- DECK_REPORT...")
split = sys.argv.index("--")
die, pins = read_def(sys.argv[1])
router_reports = sys.argv[2:split]
deck_reports = sys.argv[split + 1:]
if not router_reports or not deck_reports:
    raise SystemExit("usage: notch_pins_judge.py DEF ROUTER_REPORT... -- DECK_REPORT...")
edges = {name: edge_of(box, die) for name, (layer, box) in pins.items()}
if "notch" not in edges.values() or "outer" not in edges.values():
    raise SystemExit("the case needs pins on both a notch edge and an outer edge: %s" % edges)

faults = []
print("%-16s %-6s %-5s %-28s %s" % ("pin", "edge", "layer", "report", "router markers"))
for report in router_reports:
    markers = read_router(report)
    seen = set()
    for name, (layer, box) in sorted(pins.items()):
        kinds = sorted(kind for kind, sources, marker, marker_layer in markers
                       if marker_layer == layer and "net:%s " % name in sources + " " and touches(box, marker))
        seen.update(index for index, (kind, sources, marker, marker_layer) in enumerate(markers)
                    if marker_layer == layer and "net:%s " % name in sources + " " and touches(box, marker))
        print("%-16s %-6s %-5s %-28s %s" % (name, edges[name], layer, report.split("/")[-1], ", ".join(kinds) or "none"))
        if edges[name] == "notch" and not {"Short", "Lef58SpacingEndOfLine"} <= set(kinds):
            faults.append("%s: notch pin %s lacks the Short and end-of-line markers against the notch" % (report, name))
        if edges[name] == "notch" and not all("obstruction" in sources for kind, sources, marker, marker_layer in markers
                                              if "net:%s " % name in sources + " "):
            faults.append("%s: a marker on notch pin %s is not against an obstruction" % (report, name))
        if edges[name] == "outer" and kinds:
            faults.append("%s: outer pin %s is marked (%s)" % (report, name, ", ".join(kinds)))
    for index, (kind, sources, marker, layer) in enumerate(markers):
        if index not in seen:
            faults.append("%s: marker away from the pins, %s on %s at %s" % (report, kind, layer, marker))

for report in deck_reports:
    top, markers = read_deck(report)
    print("deck %s: %d markers" % (report.split("/")[-1], len(markers)))
    for rule, cell, points in markers:
        near = [name for name, (layer, box) in pins.items()
                if cell == top and any(touches(box, [x, y, x, y], NEAR_UM) for x, y in points)]
        print("  %-12s in %-22s %s" % (rule, cell, "near " + " ".join(near) if near else "away from the pins"))
        if rule.startswith(PIN_LAYER_RULES):
            faults.append("%s: %s on a pin layer, in %s" % (report, rule, cell))
        elif near:
            faults.append("%s: %s near %s" % (report, rule, " ".join(near)))

if faults:
    print("\n".join("FAIL " + fault for fault in faults))
    sys.exit(1)
print("PASS the router marks every notch pin and no outer pin, and the deck finds nothing at the pins")
