#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The project's own simulation tops, four-state. SIM_DIR gets files.f and run.log, SIM_TOP names the top and
# SIM_DEFINES the design's defines. The arguments are the sources, then -- and the plusargs.
out=${SIM_DIR:?}
top=${SIM_TOP:?}
mkdir -p "$out"

sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  sources+=("$1")
  shift
done
[ $# -gt 0 ] && shift

{
  for name in ${SIM_DEFINES:-}; do
    echo "+define+$name"
  done
  printf '%s\n' "${sources[@]}"
} > "$out/files.f"

poppy sim -f "$out/files.f" --top "$top" --timescale 1ns/1ps --threads 1 --build-threads 4 "$@" > "$out/run.log" 2>&1
