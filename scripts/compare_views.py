import argparse
import difflib
import re
import sys
from pathlib import Path

SHOWN = 5


def read_lines(path, check):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        print(f"FAIL {check}: {path} cannot be read ({error.strerror})")
        sys.exit(1)


def counted(number):
    return f"{number} line" if number == 1 else f"{number} lines"


# the lines of the base and of the change that the other lacks
def differences(base, change):
    removed = []
    added = []
    matcher = difflib.SequenceMatcher(None, base, change, autojunk=False)
    for tag, base_start, base_end, change_start, change_end in matcher.get_opcodes():
        if tag != "equal":
            removed += base[base_start:base_end]
            added += change[change_start:change_end]
    return removed, added


# An abstract lists its pins in the order of the database that it was written from, and a layout read back
# from DEF may hold the supply pins first, so the pins are sorted by name before the files are compared.
def sorted_pins(lines):
    text = "\n".join(lines) + "\n"
    pin = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S)
    first = pin.search(text)
    if not first:
        return lines
    blocks = sorted((match.group(1), match.group(0)) for match in pin.finditer(text))
    rest = pin.sub("", text)
    return (rest[:first.start()] + "".join(block for _, block in blocks) + rest[first.start():]).splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, help="name of the comparison in its verdict")
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("BASE", "CHANGE"),
                        help="a path that the base's view names where the change's names its own")
    parser.add_argument("--lef", action="store_true", help="take the pins of an abstract in any order")
    parser.add_argument("--commands", action="store_true", help="compare the commands alone, and show the comments")
    parser.add_argument("--reference-free", action="store_true",
                        help="take any reference pin of a port delay as equal, and show those that differ")
    parser.add_argument("base")
    parser.add_argument("change")
    args = parser.parse_args()

    # Each view names the layout and folder that it was written from, so those names are taken as equal.
    base = read_lines(args.base, args.check)
    for base_name, change_name in args.same:
        base = [line.replace(base_name, change_name) for line in base]
    change = read_lines(args.change, args.check)
    if not base:
        print(f"FAIL {args.check}: {args.base} is empty")
        return 1
    if args.lef:
        base = sorted_pins(base)
        change = sorted_pins(change)

    # The header of a constraints view gives the mean clock arrivals of its own layout, which a new wire beside
    # a clock net moves, so only the commands must agree.
    if args.commands:
        removed, added = differences([line for line in base if line.startswith("#")],
                                     [line for line in change if line.startswith("#")])
        for label, lines in (("base  ", removed), ("change", added)):
            for line in lines:
                print(f"note: {label} {line}")
        base = [line for line in base if not line.startswith("#")]
        change = [line for line in change if not line.startswith("#")]

    # The constraints take as the reference of a clock's port delays the register nearest the layout's mean
    # clock arrival, which a new wire beside a clock net can move to a neighbour of the same arrival. Whether
    # the base's register still stands near the changed layout's mean is measured on that layout apart.
    if args.reference_free:
        pattern = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")
        pairs = set()
        for base_line, change_line in zip(base, change):
            base_pins = pattern.findall(base_line)
            change_pins = pattern.findall(change_line)
            if base_pins != change_pins:
                clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", base_line)
                pairs.add((clock.group(1) if clock else "?", tuple(base_pins), tuple(change_pins)))
        for clock, base_pins, change_pins in sorted(pairs):
            print(f"note: reference of {clock}: base {' '.join(base_pins)}, change {' '.join(change_pins)}")
        base = [pattern.sub("-reference_pin [get_pins {REFERENCE}]", line) for line in base]
        change = [pattern.sub("-reference_pin [get_pins {REFERENCE}]", line) for line in change]

    removed, added = differences(base, change)
    if removed or added:
        print(f"FAIL {args.check}: {args.change} differs from {args.base} in {counted(len(removed))} of the base"
              f" and {counted(len(added))} of the change")
        for label, lines in (("base  ", removed), ("change", added)):
            for line in lines[:SHOWN]:
                print(f"  {label} {line}")
        return 1
    print(f"PASS {args.check}: {args.change} equals {args.base}, {counted(len(change))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
