#!/bin/bash
# Shifts a pattern through every scan chain of the routed partition's netlist.
set -euo pipefail
cd "$(dirname "$0")/.."
: "${SIMULATOR:?SIMULATOR must name the simulator}"

netlist=${NETLIST:-build/sbuf_slice/final.v}
chains=${CHAINS:-build/sbuf_slice/scan_chains.txt}
out=${OUT_DIR:-build/own_checks/scan}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$out"
for input in "$netlist" "$chains"; do
  [ -s "$input" ] || { echo "SCAN SHIFT FAIL: $input is missing"; exit 1; }
done

# CELL MODELS
# The platform models only the RVT cells. The LVT and SLVT cells have the
# same functions, so their models are renamed copies without the shared
# primitives.
cells=$out/cells
mkdir -p "$cells"
cat "$platform"/verilog/stdcell/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_*.v > "$cells/cells_R.v"
for vt in L SL; do
  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cells/cells_R.v" > "$cells/cells_$vt.v"
done

# NETLIST
# Fill and tap cells have no pins and are left out.
grep -v -E '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$' "$netlist" > "$out/netlist.v"

lengths=$(awk '{ count[$1]++ } END { for (k in count) printf "+length%d=%d ", k, count[k] }' "$chains")

status=0
$SIMULATOR --gates sbuf_scan_tb \
  "$cells"/cells_{R,L,SL}.v models/*.v "$out/netlist.v" tb/sbuf_scan_tb.sv $lengths > "$out/run.log" 2>&1 || status=$?
grep -E '^chain |^FAIL|^SCAN SHIFT' "$out/run.log" || tail -n 20 "$out/run.log"
[ $status -eq 0 ] && grep -q '^SCAN SHIFT PASS' "$out/run.log"
