#!/usr/bin/env python3
"""Holds a sign-off target of the build to the files that its sign-off configurations read.

usage: check_signoff_inputs.py DATABASE TARGET CONFIG [TARGET CONFIG ...]

DATABASE is make's printed database (make -pq ... FORCE). For each pair, every file under build/ that CONFIG
names as a built input (files.synth, files.def, files.gds, files.odb, frozen.start, the design JSON and every
fault's needs, with the [vars] defaults of the configuration) must be a target that TARGET reaches through the
prerequisites of the database. The sources that a design JSON names under build/ are written as a side effect
of the recipe that copies them, so each counts as built when a reachable target lies in the folder above its
own (the copy's stamp or patch log); the script says so for each folder. A design JSON that is itself built
does not exist before the build, so the sources that it names are not read; the JSON itself is held. A DEF or
netlist whose rule has no recipe counts as built when every prerequisite of that rule is reached, since the
recipe of its layout database writes it. A file that CONFIG names and no reachable target writes fails the
check, and so does a database without the Files section or without TARGET.
"""
import json
import os
import re
import sys
import tomllib


SECTIONS = {"# Variables", "# Pattern-specific Variable Values", "# Directories", "# Implicit Rules", "# Files",
            "# VPATH Search Paths", "# files hash-table stats:"}


def read_database(path):
    """Targets with a rule, their prerequisites, and the targets whose rule has a recipe, from the Files section
    of make's database."""
    rules, recipes, section, not_target, current = {}, set(), None, False, []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line in SECTIONS:
                section, current = line, []
                continue
            if section != "# Files" or not line:
                continue
            if line.startswith("\t"):
                if line.strip():
                    recipes.update(current)
                continue
            if line[0] == " ":
                continue
            if line.startswith("#"):
                not_target = line == "# Not a target:" or (not_target and line.startswith("#  "))
                continue
            match = re.match(r"^(.+?)(?<!:):{1,2}(?!=)\s*(.*)$", line)
            if not match or "=" in match.group(1) or not_target:
                not_target, current = False, []
                continue
            prereqs = match.group(2).replace("|", " ").split()
            current = match.group(1).split()
            for name in current:
                rules.setdefault(name, []).extend(prereqs)
    return rules, recipes


def reachable(rules, goal):
    """The targets with a rule that goal reaches through prerequisites, goal included."""
    seen, todo = set(), [goal]
    while todo:
        name = todo.pop()
        if name in seen or name not in rules:
            continue
        seen.add(name)
        todo.extend(rules[name])
    return seen


def built_by(path, rules, recipes, built):
    """Whether goal builds path: path is reached, or its rule has no recipe and every prerequisite is reached,
    so that the recipe of a prerequisite writes it (a layout stage's DEF beside its database)."""
    if path in built:
        return True
    return path in rules and path not in recipes and bool(rules[path]) and all(p in built for p in rules[path])


def expand(text, variables):
    return re.sub(r"\$(\w+)", lambda m: variables.get(m.group(1), m.group(0)), text)


def built_inputs(config_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    variables = dict(config.get("vars", {}))
    named = []
    for key in ("synth", "def", "gds", "odb"):
        if key in config.get("files", {}):
            named.append((f"files.{key}", expand(config["files"][key], variables)))
    if "start" in config.get("frozen", {}):
        named.append(("frozen.start", expand(config["frozen"]["start"], variables)))
    if "design" in config:
        named.append(("design", expand(config["design"], variables)))
    for fault in config.get("fault", []):
        for need in fault.get("needs", []):
            named.append((f"fault {fault['name']} needs", expand(need, variables)))
    return named


def main(argv):
    if len(argv) < 4 or len(argv) % 2:
        print("usage: check_signoff_inputs.py DATABASE TARGET CONFIG [TARGET CONFIG ...]", file=sys.stderr)
        return 2
    rules, recipes = read_database(argv[1])
    if not rules:
        print(f"FAIL signoff_inputs: no Files section in {argv[1]}")
        return 1
    status = 0
    for goal, config_path in zip(argv[2::2], argv[3::2]):
        if goal not in rules:
            print(f"FAIL signoff_inputs: {goal} is not a target of the database")
            status = 1
            continue
        built = reachable(rules, goal)
        named = built_inputs(config_path)
        for key, path in list(named):
            if key == "design" and not path.startswith("build/"):
                with open(path) as handle:
                    design = json.load(handle)
                named += [("design source", name) for name in design.get("files", [])]
        counted, missing, copies = 0, 0, {}
        for key, path in named:
            if not path.startswith("build/"):
                continue
            counted += 1
            if built_by(path, rules, recipes, built):
                continue
            if key == "design source":
                folder = os.path.dirname(os.path.dirname(path))
                writers = sorted(name for name in built if os.path.dirname(name) == folder)
                if writers:
                    copies.setdefault(os.path.dirname(path), writers)
                    continue
            print(f"FAIL signoff_inputs: {goal} does not build {path}, the {key} of {config_path}")
            missing += 1
        for folder, writers in sorted(copies.items()):
            print(f"note: the design sources in {folder}/ are counted as written by {', '.join(writers)}")
        if missing:
            status = 1
            print(f"FAIL signoff_inputs: {goal} leaves {missing} of the {counted} built inputs of {config_path}")
        else:
            print(f"PASS signoff_inputs: {goal} builds the {counted} built inputs that {config_path} names")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
