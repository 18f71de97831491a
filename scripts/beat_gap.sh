#!/bin/bash
# Runs the bench's beat-gap case, which breaks the ingress cell bus on purpose; it passes only when the
# ingress assertion on consecutive beats fires.
set -euo pipefail
cd "$(dirname "$0")/.."
: "${SIMULATOR:?SIMULATOR must name the simulator}"

rtl=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/own_checks/beat_gap}
mkdir -p "$out"
python3 -c 'import json; print("\n".join(json.load(open("designs/sbuf_top.json"))["files"]))' \
  | sed "s|^rtl/|$rtl/|" > "$out/files.f"
ls models/*.v >> "$out/files.f"
echo tb/sbuf_tb_pkg.sv tb/sbuf_model.sv tb/sbuf_tb.sv | tr ' ' '\n' >> "$out/files.f"

# The line of the assertion on consecutive beats, found by its label.
line=$(grep -n 'beats_back_to_back: assert' "$rtl/sbuf_ingress.sv" | cut -d: -f1 || true)
[ -n "$line" ] || { echo "BEAT GAP FAIL: no assertion beats_back_to_back in $rtl/sbuf_ingress.sv"; exit 1; }

status=0
$SIMULATOR sbuf_tb "$out/files.f" -Itb +test=beat_gap +seed=14 +period_ns=0.888 > "$out/run.log" 2>&1 || status=$?
grep -E 'sbuf_ingress.sv:[0-9]+: .*assert|BENCH' "$out/run.log" || tail -n 20 "$out/run.log"
if grep -q -E "sbuf_ingress.sv:$line: .*assert.*fail" "$out/run.log"; then
  echo "BEAT GAP PASS: the ingress assertion fired on the cell with a gap" | tee -a "$out/run.log"
else
  echo "BEAT GAP FAIL: the assertion on consecutive beats did not fire (simulator status $status)" | tee -a "$out/run.log"
  exit 1
fi
