#!/bin/bash
# Four-state simulation of the top in which no control output may be unknown after the resets,
# on the RTL or, with NETLIST set, on the routed netlists of the top and its partitions.
set -euo pipefail
cd "$(dirname "$0")/.."
: "${SIMULATOR:?SIMULATOR must name the simulator}"

out=${OUT_DIR:-build/own_checks/reset}
orders=${ORDERS:-core_first ring_first core_late}
mkdir -p "$out"
rm -f "$out"/run.log "$out"/*.run.log

# SOURCES
# On the RTL the front end powers up holding a write of the top's scratch
# register, or of partition 6's, in every order. On the netlists every
# flip-flop starts unknown instead.
if [ -n "${NETLIST:-}" ]; then
  slice_netlist=${SLICE_NETLIST:-build/sbuf_slice/final.v}
  platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
  for input in "$NETLIST" "$slice_netlist"; do
    [ -s "$input" ] || { echo "RESET CHECK FAIL: $input is missing"; exit 1; }
  done

  # The platform models only the RVT cells. The LVT and SLVT models are
  # renamed copies without the shared primitives.
  cells=$out/cells
  mkdir -p "$cells"
  cat "$platform"/verilog/stdcell/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_*.v > "$cells/cells_R.v"
  for vt in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cells/cells_R.v" > "$cells/cells_$vt.v"
  done

  # Fill and tap cells have no pins.
  fill='^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$'
  grep -v -E "$fill" "$NETLIST" > "$out/top_netlist.v"
  grep -v -E "$fill" "$slice_netlist" > "$out/slice_netlist.v"
  printf '%s\n' "$cells"/cells_{R,L,SL}.v models/*.v "$out/top_netlist.v" "$out/slice_netlist.v" > "$out/files.f"
  gates=(--gates)
  defines=(+define+GATE_LEVEL)
  runs=()
  for order in $orders; do
    runs+=("$order")
  done
else
  rtl=${RTL_DIR:-rtl}
  python3 -c 'import json; print("\n".join(json.load(open("designs/sbuf_top.json"))["files"]))' \
    | sed "s|^rtl/|$rtl/|" > "$out/files.f"
  ls models/*.v >> "$out/files.f"
  gates=()
  defines=()
  runs=()
  for order in $orders; do
    runs+=("$order:8" "$order:6")
  done
fi
echo tb/sbuf_tb_pkg.sv tb/sbuf_reset_tb.sv | tr ' ' '\n' >> "$out/files.f"

# RUNS
failed=0
for run in "${runs[@]}"; do
  order=${run%%:*}
  plusargs=("+order=$order")
  name=$order
  if [ "$run" != "$order" ]; then
    plusargs+=("+powered_node=${run#*:}")
    name=${order}_node${run#*:}
  fi
  log=$out/$name.run.log
  status=0
  $SIMULATOR "${gates[@]}" sbuf_reset_tb "$out/files.f" -Itb "${defines[@]}" "${plusargs[@]}" > "$log" 2>&1 || status=$?
  { echo "== $name"; cat "$log"; } >> "$out/run.log"
  echo "== $name"
  grep -m 40 -E '^reset order|released at|checked from|^FAIL|cells sent|^RESET RUN' "$log" || tail -n 20 "$log"
  if [ $status -ne 0 ] || ! grep -q '^RESET RUN PASS' "$log"; then
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "RESET CHECK PASS ${#runs[@]} runs" | tee -a "$out/run.log"
else
  echo "RESET CHECK FAIL $failed of ${#runs[@]} runs" | tee -a "$out/run.log"
  exit 1
fi
