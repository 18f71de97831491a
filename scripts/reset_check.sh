#!/bin/bash
# Four-state simulation of the top in which no control output may be unknown after the resets.
set -euo pipefail
cd "$(dirname "$0")/.."
: "${SIMULATOR:?SIMULATOR must name the simulator}"

rtl=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/own_checks/reset}
mkdir -p "$out"

python3 -c 'import json; print("\n".join(json.load(open("designs/sbuf_top.json"))["files"]))' \
  | sed "s|^rtl/|$rtl/|" > "$out/files.f"
ls models/*.v >> "$out/files.f"
echo tb/sbuf_tb_pkg.sv tb/sbuf_reset_tb.sv | tr ' ' '\n' >> "$out/files.f"

status=0
$SIMULATOR sbuf_reset_tb "$out/files.f" -Itb > "$out/run.log" 2>&1 || status=$?
grep -m 30 -E 'checked from| ns, core cycle |^FAIL|cells sent|^RESET CHECK' "$out/run.log" || tail -n 20 "$out/run.log"
[ $status -eq 0 ] && grep -q '^RESET CHECK PASS' "$out/run.log"
