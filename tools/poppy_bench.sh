#!/usr/bin/env bash
# testbench runs of design.json in poppy, four-state; an argument picks one test, and
# POPPY_START=random:N starts the design two-state from random values instead of X
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${BENCH_DIR:-build/bench}/poppy
mkdir -p "$out"

python3 - "$FLOW_HOME" > "$out/files.f" <<'EOF'
import glob, json, sys
d = json.load(open("design.json"))
files = d["files"] + sorted(glob.glob("models/*.v"))
files.append(sys.argv[1] + "/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
print("\n".join(files + d["bench"]["files"]))
EOF
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

start=()
if [ -n "${POPPY_START:-}" ]; then
  start=(--two-state="$POPPY_START" --two-state-module solent_sic)
fi

failed=0
while read -r args; do
  case "$args" in
    *"test=${1:-}"*) ;;
    *) continue ;;
  esac
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.-]/_/g')
  log="$out/$name.log"
  begin=$(date +%s%N)
  poppy sim -f "$out/files.f" --top "$top" --timescale 1ns/1ps --threads 1 --build-threads 4 \
    "${start[@]}" $args +period_ns="$period" > "$log" 2>&1 || true
  ms=$(( ($(date +%s%N) - begin) / 1000000 ))
  if grep -v '^- ' "$log" | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'pass  %-40s %6d ms\n' "$name" "$ms"
  else
    printf 'FAIL  %-40s %6d ms  %s\n' "$name" "$ms" "$log"
    grep -m 3 'BENCH FAIL' "$log" || tail -n 3 "$log"
    failed=$((failed + 1))
  fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
test "$failed" -eq 0
