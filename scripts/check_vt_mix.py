import re
import sys
from collections import Counter

limit_percent = 35.0
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# components of the layout
with open(sys.argv[1]) as layout:
    text = layout.read()
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    sys.exit("FAIL vt_mix: no components in %s" % sys.argv[1])
logic = Counter()
every = Counter()
for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
    suffix = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    flavour = suffix.group(1) if suffix else "macro"
    every[flavour] += 1
    if suffix and not physical.match(master):
        logic[flavour] += 1
if not logic:
    sys.exit("FAIL vt_mix: no standard cells in %s" % sys.argv[1])

# fill, decap and tap cells carry a flavour too, so the share is also given over every instance.
share = 100.0 * logic["SL"] / sum(logic.values())
share_every = 100.0 * every["SL"] / sum(every.values())
mix = ", ".join("%s %d" % (name, logic[name]) for name in ("R", "L", "SL", "SRAM") if logic[name])
detail = "SLVT %.1f %% of %d cells (%s), %.1f %% of all %d instances" % (
    share, sum(logic.values()), mix, share_every, sum(every.values()))
if max(share, share_every) > limit_percent:
    print("FAIL vt_mix: %s, above %.0f %%" % (detail, limit_percent))
    sys.exit(1)
print("PASS vt_mix: %s" % detail)
