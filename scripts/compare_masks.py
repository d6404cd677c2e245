import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

base_file = globals().get("base", "")
change_file = globals().get("change", "")
allowed = globals().get("allowed", "").replace(",", " ").split()
faults = []


def layer_text(spec):
    return "%d/%d" % spec


def read_top(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


# Layer names from the kit: the router's layer map of the technology file names the metals, vias, pins
# and labels, and the layer list beside it names every other drawn layer (well, fin, gate and so on).
def kit_masks():
    technology_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
    technology = pya.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    masks = {}
    for line in lefdef.layer_map.to_string().splitlines():
        match = re.match(r"(\w+)(\.\w+)? : (\d+)/(\d+)$", line.strip())
        if match:
            masks[(int(match.group(3)), int(match.group(4)))] = match.group(1)
    spelling = {name.upper(): name for name in masks.values()}
    properties_file = os.path.join(os.path.dirname(technology_file), technology.layer_properties_file)
    for entry in ElementTree.parse(properties_file).iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        words = (entry.findtext("name") or "").split()
        if source and len(words) >= 4:
            masks.setdefault((int(source.group(1)), int(source.group(2))), spelling.get(words[3].upper(), words[3]))
    if not any(name == "M5" for name in masks.values()):
        raise ValueError("no M5 in the layer map of %s" % technology_file)
    return masks


def used_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    return layers


# polygons by tiled XOR on four threads, texts by string and place
def compare_layer(spec):
    def shapes(layers, top):
        return top.begin_shapes_rec(layers[spec])

    files = ((base_layers, base_top), (change_layers, change_top))
    counts = [pya.Region(shapes(*file)).count() for file in files]
    xor = pya.Region()
    if any(counts):
        processor = pya.TilingProcessor()
        processor.input("base", shapes(*files[0]))
        processor.input("change", shapes(*files[1]))
        processor.dbu = base_layout.dbu
        processor.tile_size(20.0, 20.0)
        processor.threads = 4
        processor.output("xor", xor)
        processor.queue("_output(xor, base ^ change)")
        processor.execute("xor of %s" % layer_text(spec))
        xor.merge()
    texts = [collections.Counter((text.string, text.x, text.y) for text in pya.Texts(shapes(*file)).each())
             for file in files]
    moved_texts = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    area = xor.area() * base_layout.dbu ** 2
    line = "%-9s %-7s %8d %8d shapes %8d %8d texts   xor %7d pieces %12.6f um2 %7d texts" % (
        masks[spec], layer_text(spec), counts[0], counts[1], sum(texts[0].values()), sum(texts[1].values()),
        xor.count(), area, moved_texts)
    return line, not xor.is_empty() or moved_texts > 0


print("compare_masks: %s against %s, allowed to differ: %s" % (change_file, base_file, " ".join(allowed) or "none"))
differing = set()
counted = False
complete = True
try:
    masks = kit_masks()
    for name in allowed:
        if name not in masks.values():
            faults.append("allowed mask %s is not in the kit's layer map" % name)
    for path in (base_file, change_file):
        if not path or not os.path.isfile(path) or not os.access(path, os.R_OK):
            raise ValueError("%s cannot be read" % (path or "a file not given"))
    base_layout, base_top = read_top(base_file)
    change_layout, change_top = read_top(change_file)

    # same top cell, outline and grid
    if base_top.name != change_top.name:
        faults.append("top cell %s in the base, %s in the change" % (base_top.name, change_top.name))
    if base_top.dbbox() != change_top.dbbox():
        faults.append("bounding box %s in the base, %s in the change" % (base_top.dbbox(), change_top.dbbox()))
    if base_layout.dbu != change_layout.dbu:
        raise ValueError("database unit %g um in the base, %g um in the change" % (base_layout.dbu, change_layout.dbu))

    # every drawn layer of either file, one line each
    base_layers = used_layers(base_layout, base_top)
    change_layers = used_layers(change_layout, change_top)
    print("%-9s %-7s %17s %23s   %s" % ("mask", "layer", "base   change", "base   change", "difference"))
    for spec in sorted(set(base_layers) | set(change_layers)):
        name = masks.get(spec)
        if name is None:
            faults.append("layer %s is not in the kit's layer map, so its mask is unknown" % layer_text(spec))
        elif spec not in change_layers or spec not in base_layers:
            faults.append("%s %s is drawn only in the %s" % (name, layer_text(spec),
                                                             "base" if spec in base_layers else "change"))
            differing.add(name)
        else:
            try:
                line, differs = compare_layer(spec)
            except Exception as error:
                faults.append("%s %s could not be compared: %s" % (name, layer_text(spec), error))
                complete = False
                continue
            print(line)
            if differs:
                differing.add(name)
    counted = complete
except Exception as error:
    faults.append("the comparison could not run: %s" % error)

# the count of differing masks is the count of masks that the change cuts again
if counted:
    print("masks that differ: %d (%s)" % (len(differing), " ".join(sorted(differing)) or "none"))
for name in sorted(differing - set(allowed)):
    faults.append("%s differs from the base and is not an allowed mask" % name)
for fault in faults:
    print("FAIL compare_masks: " + fault)
if faults:
    sys.exit(1)
print("PASS compare_masks: %d masks differ, all allowed" % len(differing))
