#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${XCHECK_DIR:-build/checks/xcheck}
design=${XCHECK_DESIGN:-design.json}
models=${XCHECK_MODELS:-models}
netlist=${XCHECK_NETLIST:-}
mkdir -p "$out"

# A netlist takes the place of the RTL, with the design's packages kept for the testbench. Only RVT models
# ship with the kit, so a copy of the netlist names every cell by its RVT twin. The RTL is read with the
# design's defines, as synthesis reads it.
options=()
if [ -n "$netlist" ]; then
  sed -E 's/\b(\w+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$out/netlist.v"
  options=(-nospecify)
fi

python3 - "$FLOW_HOME" "$design" "$models" "${netlist:+$out/netlist.v}" > "$out/files.f" <<'PYTHON'
import glob, json, sys
flow_home, design, models, netlist = sys.argv[1:5]
d = json.load(open(design))
kit = flow_home + "/platforms/asap7/verilog/stdcell/"
if netlist:
    sources = [f for f in d["files"] if f.endswith("_pkg.sv")] + [netlist]
    cells = sorted(glob.glob(kit + "asap7sc7p5t_*.v"))
else:
    sources = ["+define+" + name for name in d.get("defines", [])] + d["files"]
    cells = [kit + "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
print("\n".join(sources + sorted(glob.glob(models + "/*.v")) + cells + ["scripts/xcheck_tb.sv"]))
PYTHON

status=0
poppy sim -f "$out/files.f" --top xcheck_tb --timescale 1ns/1ps --threads 1 --build-threads 4 "${options[@]}" "$@" \
  > "$out/xcheck.log" 2>&1 || status=$?
grep -E "^xcheck:|unknown control|XCHECK" "$out/xcheck.log" || tail -n 20 "$out/xcheck.log"
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$out/xcheck.log"; then
  exit 1
fi
