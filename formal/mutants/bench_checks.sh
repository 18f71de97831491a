#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
: "${SIMULATOR:?SIMULATOR must name the simulator}"

rtl=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/formal/mutants/bench}
runs=${RUNS:-all}
mkdir -p "$out"

# Sources
python3 -c 'import json; print("\n".join(json.load(open("designs/sbuf_top.json"))["files"]))' \
  | sed "s|^rtl/|$rtl/|" > "$out/files.f"
ls models/*.v >> "$out/files.f"
printf '%s\n' formal/mutants/bench_checks.sv tb/sbuf_tb_pkg.sv tb/sbuf_model.sv tb/sbuf_tb.sv >> "$out/files.f"

# Runs of the design description, or those named in RUNS
if [ "$runs" = all ]; then
  python3 -c 'import json; print("\n".join(json.load(open("designs/sbuf_top.json"))["bench"]["plusargs"]))' > "$out/runs.txt"
else
  tr ',' '\n' <<< "$runs" > "$out/runs.txt"
fi

# A run passes with BENCH PASS and no check failure.
status=0
while read -r run; do
  name=$(sed 's/+//g; s/ /,/g' <<< "$run")
  read -r -a plusargs <<< "$run"
  result=0
  $SIMULATOR sbuf_tb "$out/files.f" -Itb "${plusargs[@]}" +period_ns=0.888 > "$out/$name.log" 2>&1 || result=$?
  grep -E '^(SLOT CHECK|ANSWER CHECK)' "$out/$name.log" | sort | uniq -c | sort -rn | head -n 12 || true
  if [ $result -eq 0 ] && grep -q '^BENCH PASS' "$out/$name.log" \
     && ! grep -q '^BENCH FAIL' "$out/$name.log" && ! grep -q 'CHECK FAIL:' "$out/$name.log"; then
    echo "ENVIRONMENT CHECK PASS: $run"
  else
    echo "ENVIRONMENT CHECK FAIL: $run (simulator status $result)"
    status=1
  fi
done < "$out/runs.txt"
exit $status
