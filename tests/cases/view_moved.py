import re
import sys

# the last line printed is the text that the comparison must show
kind, source, target = sys.argv[1:4]
with open(source) as text:
    lines = text.read().splitlines()
STEP = 0.048


def moved(value):
    return "%.3f" % (float(value) + STEP)


def first(pattern, start=0):
    for number in range(start, len(lines)):
        match = re.match(pattern, lines[number])
        if match:
            return number, match
    sys.exit("%s has no line like '%s'" % (source, pattern))


if kind == "lef":
    # the first shape of the first pin, one M4 or M5 pitch along x
    number, pin = first(r"^  PIN (\S+)$")
    number, rect = first(r"^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$", number)
    lines[number] = "%s%s %s %s %s ;" % (rect.group(1), moved(rect.group(2)), rect.group(3), moved(rect.group(4)),
                                         rect.group(5))
    print("%s: pin %s moved %.3f um in x" % (target, pin.group(1), STEP))
    shown = lines[number].strip()
elif kind == "pins":
    # the first port, one track further along its edge
    number, row = first(r"^(\S+)( +)(input|output|inout)( +)(\S+)( +)(\S+)(  \S+ \S+ +)(\S+)( +)(\S+)( +)(\S+)$")
    fields = list(row.groups())
    fields[6] = "%*s" % (len(fields[6]), moved(fields[6]))
    along = 10 if fields[4] in ("west", "east", "notch_west") else 12
    fields[along] = "%*s" % (len(fields[along]), moved(fields[along]))
    lines[number] = "".join(fields)
    print("%s: %s moved %.3f um along the %s edge" % (target, fields[0], STEP, fields[4]))
    shown = fields[0]
elif kind == "sdc":
    # the first input delay, 1 ps later
    number, delay = first(r"^(set_input_delay )(\S+)( .*)$")
    lines[number] = "%s%.4f%s" % (delay.group(1), float(delay.group(2)) + 1.0, delay.group(3))
    print("%s: input delay %s raised by 1 ps" % (target, delay.group(3).split()[-1]))
    shown = "%s%.4f -clock" % (delay.group(1), float(delay.group(2)) + 1.0)
elif kind == "chains":
    # the first two flops of the first chain swapped
    number, chain = first(r"^chain (\d+): ")
    one, first_flop = first(r"^1 +(\S+) +(\S+)$", number)
    two, second_flop = first(r"^2 +(\S+) +(\S+)$", number)
    lines[one] = lines[one].replace(first_flop.group(2), second_flop.group(2))
    lines[two] = lines[two].replace(second_flop.group(2), first_flop.group(2))
    print("%s: flops 1 and 2 of chain %s swapped" % (target, chain.group(1)))
    shown = second_flop.group(2)
elif kind == "spares":
    # one more cell taken, an inverter of the first module that no change uses
    number, row = first(r"^(spare_\S+)(\s+\S+\s+\S+\s+\S+\s+\S+\s+)0(\s+)(\d+)(.*)$")
    module = row.group(1)
    lines[number] = "%s%s1%s%d%s" % (module, row.group(2), row.group(3), int(row.group(4)) - 1, row.group(5))
    section, _ = first(r"^# cells taken by changes")
    lines.insert(section + 1, "%-20s taken: inverter0 INVx1" % module)
    lines.insert(section + 2, "%-20s left: 14 cells" % "")
    if lines[section + 3] == "none":
        del lines[section + 3]
    print("%s: %s_inverter0 taken" % (target, module))
    shown = "%s_inverter0" % module
else:
    sys.exit("unknown kind %s" % kind)

with open(target, "w") as text:
    text.write("\n".join(lines) + "\n")
print(shown)
