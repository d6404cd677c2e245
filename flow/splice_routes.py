"""Splice the wires of the changed nets, routed in a scratch copy, into the patched DEF.

usage: splice_routes.py PATCHED_DEF SCRATCH_DEF CHANGES OUT_DEF
"""
import re
import sys


def sections(text, name):
    start = re.search(r"^%s \d+ ;\s*$" % name, text, re.M)
    end = re.search(r"^END %s\s*$" % name, text, re.M)
    if not start or not end:
        sys.exit(f"splice: no {name} section")
    return start, end


def entries(body):
    nets = {}
    for entry in re.split(r"\n(?=\s*- )", body.strip("\n")):
        entry = entry.rstrip()
        if not entry.strip().startswith("- "):
            continue
        name = entry.split()[1]
        if not entry.endswith(";"):
            sys.exit(f"splice: net {name} does not end with ';'")
        routed = re.search(r"\+ ROUTED ", entry)
        header = entry[: routed.start()] if routed else entry[:-1]
        route = entry[routed.end(): -1].rstrip() if routed else ""
        nets[name] = (header.rstrip(), route)
    return nets


patched_path, scratch_path, changes_path, out_path = sys.argv[1:5]
patched = open(patched_path).read()
scratch = open(scratch_path).read()
changes = {}
for line in open(changes_path):
    fields = line.split()
    if fields:
        changes[fields[0]] = fields[1]

start, end = sections(patched, "NETS")
old = entries(patched[start.end(): end.start()])
scratch_start, scratch_end = sections(scratch, "NETS")
new = entries(scratch[scratch_start.end(): scratch_end.start()])

# vias that the router made in the scratch copy
vias = ""
if re.search(r"^VIAS \d+ ;", scratch, re.M):
    via_start, via_end = sections(scratch, "VIAS")
    patched_vias = ""
    if re.search(r"^VIAS \d+ ;", patched, re.M):
        patched_start, patched_end = sections(patched, "VIAS")
        patched_vias = patched[patched_start.end(): patched_end.start()]
    known = set(re.findall(r"^\s*- (\S+)", patched_vias, re.M))
    for via in re.split(r"\n(?=\s*- )", scratch[via_start.end(): via_end.start()].strip("\n")):
        name = re.match(r"\s*- (\S+)", via)
        if name and name.group(1) not in known:
            sys.exit(f"splice: the router made via {name.group(1)}, which the patched layout lacks")

lines = []
for name, kind in changes.items():
    if name not in old:
        sys.exit(f"splice: changed net {name} is not in {patched_path}")
    header, route = old[name]
    branch = new[name][1] if name in new else ""
    if kind == "tapped":
        if not branch:
            sys.exit(f"splice: tapped net {name} has no branch in {scratch_path}")
        route = route + "\n      NEW " + branch
    elif kind in ("new", "rerouted"):
        route = branch
    else:
        sys.exit(f"splice: unknown change {kind} of {name}")
    old[name] = (header, route)
    lines.append(f"{name} {kind} {len(re.findall(r'NEW |^', route, re.M)) if route else 0}")

body = []
for name, (header, route) in old.items():
    body.append(header + ("\n      + ROUTED " + route if route else "") + " ;")
text = patched[: start.end()] + "\n" + "\n".join(body) + "\n" + patched[end.start():]
open(out_path, "w").write(text)
print("\n".join(lines))
