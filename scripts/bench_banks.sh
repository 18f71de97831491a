#!/bin/bash
# Runs the bench's periodic fill with four banks a partition, on copies of the RTL and the bench in which
# both packages are set to that size; it passes only when the bench prints BENCH PASS.
set -euo pipefail
cd "$(dirname "$0")/.."
: "${SIMULATOR:?SIMULATOR must name the simulator}"

rtl=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/own_checks/banks4}
banks=${BANKS:-4}
run=${RUN:-+test=periodic_fill +seed=15}
src=$out/src
rm -rf "$src"
mkdir -p "$src"
cp -r "$rtl" "$src/rtl"
cp -r tb "$src/tb"

# Bank count in both packages
sed -i "s/^\( *localparam int SLICE_BANKS = \)[0-9]\+;/\1$banks;/" "$src/rtl/sbuf_pkg.sv"
sed -i "s/^\( *localparam int BANKS = \)[0-9]\+;/\1$banks;/" "$src/tb/sbuf_tb_pkg.sv"
for set in "$src/rtl/sbuf_pkg.sv:SLICE_BANKS" "$src/tb/sbuf_tb_pkg.sv:BANKS"; do
  file=${set%%:*}
  name=${set##*:}
  if [ "$(grep -c "^ *localparam int $name = $banks;" "$file")" != 1 ]; then
    echo "BANKS CHECK FAIL: $name is not $banks in $file"
    exit 1
  fi
done

# Sources
python3 -c 'import json; print("\n".join(json.load(open("designs/sbuf_top.json"))["files"]))' \
  | sed "s|^rtl/|$src/rtl/|" > "$out/files.f"
ls models/*.v >> "$out/files.f"
printf '%s\n' "$src/tb/sbuf_tb_pkg.sv" "$src/tb/sbuf_model.sv" "$src/tb/sbuf_tb.sv" >> "$out/files.f"

read -r -a plusargs <<< "$run"
status=0
$SIMULATOR sbuf_tb "$out/files.f" "-I$src/tb" "${plusargs[@]}" +period_ns=0.888 > "$out/run.log" 2>&1 || status=$?
grep -E '^(output [0-9]:|first bank drop|no bank drop|cells per bank|FIGURE|ERROR|BENCH)' "$out/run.log" | head -n 40 \
  || tail -n 20 "$out/run.log"
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$out/run.log" && ! grep -q '^BENCH FAIL' "$out/run.log"; then
  echo "BANKS CHECK PASS: $run with $banks banks a partition" | tee -a "$out/run.log"
else
  echo "BANKS CHECK FAIL: $run with $banks banks a partition (simulator status $status)" | tee -a "$out/run.log"
  exit 1
fi
