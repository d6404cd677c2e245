import json
import os
import sys

source_path, copy_root, out_path = sys.argv[1:4]
design = json.load(open(source_path))
faults = []


# A path that the copy holds is taken from the copy, and any other from the project, since the sign-off
# command reads every path of a design JSON from the project's root wherever the file lies.
def relocate(path):
    if os.path.exists(os.path.join(copy_root, path)):
        return os.path.join(copy_root, path)
    if not os.path.exists(path):
        faults.append(path)
    return path


def relocate_key(table, key):
    value = table.get(key)
    if isinstance(value, str):
        table[key] = relocate(value)
    elif isinstance(value, list):
        table[key] = [relocate(path) for path in value]


for key in ("files", "verilog", "inc", "spec", "model"):
    relocate_key(design, key)
for key in ("files", "inc", "data"):
    relocate_key(design.get("bench") or {}, key)
for key in ("config", "sdc"):
    relocate_key(design.get("flow") or {}, key)

if faults:
    sys.exit("relocate_design: %s names %s, found neither in %s nor in the project"
             % (source_path, ", ".join(faults), copy_root))
with open(out_path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print("relocate_design: wrote %s with %d design and %d testbench files" % (
    out_path, len(design["files"]), len((design.get("bench") or {}).get("files", []))))
