#!/bin/sh
set -eu

pnr=${PNR:-laypnr}
out=${NOTCH_PINS_DIR:-build/notch_pins/case}
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# route the small L
OUT=$out $pnr -exit tests/cases/notch_pins_case.tcl > "$out/route.log" 2>&1 || { tail -20 "$out/route.log"; exit 1; }
grep -h "DRT-9950\|DRT-9910" "$out/route.log" || true

# stream as the block's GDS step does, and a copy with the pin shapes on the drawn metal
DESIGN=notch_pins_case DEF=$out/notch_pins_case.def GDS=$out/notch_pins_case.gds klayout -zz -r flow/gds.py \
  > "$out/gds.log" 2>&1 || { tail -20 "$out/gds.log"; exit 1; }
GDS=$out/notch_pins_case.gds METAL_GDS=$out/notch_pins_metal.gds klayout -zz -r tests/cases/notch_pins_metal.py

# The kit's deck asks for eight threads, so a run-time copy differs from it in that one line alone.
deck=$FLOW_HOME/platforms/asap7/drc/asap7.lydrc
sed 's/^threads(8)\r$/threads(4)\r/' "$deck" > "$out/asap7.lydrc"
changed=$(diff "$deck" "$out/asap7.lydrc" | grep -c '^[<>]' || true)
if [ "$changed" != 2 ]; then
  echo "the copy of $deck differs in $changed lines, not in its thread count alone"
  exit 1
fi
for gds in notch_pins_case notch_pins_metal; do
  klayout -b -r "$out/asap7.lydrc" -rd in_gds="$out/$gds.gds" -rd report_file="$out/$gds.lyrdb" > "$out/$gds.drc.log" 2>&1 \
    || { tail -20 "$out/$gds.drc.log"; exit 1; }
done

# markers of the router's report and its own check against the deck's
python3 tests/cases/notch_pins_judge.py "$out/notch_pins_case.def" "$out/route_drc.rpt" "$out/check_drc.rpt" -- \
  "$out/notch_pins_case.lyrdb" "$out/notch_pins_metal.lyrdb"

# a marker on an outer pin must fail the judge
if python3 tests/cases/notch_pins_judge.py "$out/notch_pins_case.def" tests/cases/notch_pins_outer_marked.rpt -- \
  "$out/notch_pins_case.lyrdb" > "$out/judge_bad.txt" 2>&1; then
  echo "the judge passed a router report with a marked outer pin"
  exit 1
fi
grep "^FAIL .*outer pin outer_west_out is marked" "$out/judge_bad.txt" | sed 's/^FAIL/expected failure:/'
