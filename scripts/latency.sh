#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb/latency
mkdir -p "$build"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/sbuf_top.json"))["files"]))')

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 -Itb --top-module sbuf_latency_tb --Mdir "$build/obj" -o latency \
  $rtl models/*.v tb/sbuf_tb_pkg.sv tb/sbuf_write_probe.sv tb/sbuf_latency_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log"
  echo "latency bench does not build, see $build/build.log"
  exit 1
}

"$build/obj/latency" +period_ns=0.888 | tee "$build/run.log" | grep -v '^- '
grep -q '^LATENCY PASS' "$build/run.log"
