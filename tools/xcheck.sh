#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${XCHECK_DIR:-build/checks/xcheck}
mkdir -p "$out"

python3 - "$FLOW_HOME" > "$out/files.f" <<'EOF'
import glob, json, sys
d = json.load(open("design.json"))
files = d["files"] + sorted(glob.glob("models/*.v"))
files.append(sys.argv[1] + "/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
print("\n".join(files + ["scripts/xcheck_tb.sv"]))
EOF

status=0
poppy sim -f "$out/files.f" --top xcheck_tb --timescale 1ns/1ps --threads 1 --build-threads 4 "$@" \
  > "$out/xcheck.log" 2>&1 || status=$?
grep -E "^xcheck:|unknown control|XCHECK" "$out/xcheck.log" || tail -n 20 "$out/xcheck.log"
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$out/xcheck.log"; then
  exit 1
fi
