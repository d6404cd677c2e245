#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_DIR:-build/bench}
top=${BENCH_TOP:?}
period=${BENCH_PERIOD:?}

# POPPY_START=random:N starts the design two-state from random values instead of X
start=()
if [ -n "${POPPY_START:-}" ]; then
  start=(--two-state="$POPPY_START" --two-state-module solent_sic)
fi

# one log a run, named after its plusargs; an argument picks one test
failed=0
while read -r args; do
  case "$args" in
    *"test=${1:-}"*) ;;
    *) continue ;;
  esac
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.-]/_/g')
  log="$out/$name.log"
  begin=$(date +%s%N)
  status=0
  poppy sim -f "$out/files.f" --top "$top" --timescale 1ns/1ps --threads 1 --build-threads 4 \
    "${start[@]}" $args +period_ns="$period" > "$log" 2>&1 || status=$?
  ms=$(( ($(date +%s%N) - begin) / 1000000 ))
  if [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'pass  %-40s %6d ms\n' "$name" "$ms"
  else
    printf 'FAIL  %-40s %6d ms  exit %d  %s\n' "$name" "$ms" "$status" "$log"
    grep -m 3 'BENCH FAIL' "$log" || tail -n 3 "$log"
    failed=$((failed + 1))
  fi
done < "$out/runs.txt"
test "$failed" -eq 0
