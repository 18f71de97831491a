#!/bin/bash
# Shifts a pattern through every scan chain of the routed partition's netlist,
# or with LEVEL=sbuf_top through every chain of the top's netlist.
set -euo pipefail
cd "$(dirname "$0")/.."
: "${SIMULATOR:?SIMULATOR must name the simulator}"

level=${LEVEL:-sbuf_slice}
slice_netlist=${SLICE_NETLIST:-build/sbuf_slice/final.v}
slice_chains=${SLICE_CHAINS:-build/sbuf_slice/scan_chains.txt}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
case $level in
  sbuf_slice)
    netlist=${NETLIST:-$slice_netlist}
    chains=${CHAINS:-$slice_chains}
    out=${OUT_DIR:-build/own_checks/scan}
    inputs=("$netlist" "$chains")
    defines=()
    ;;
  sbuf_top)
    netlist=${NETLIST:-build/sbuf_top/final.v}
    chains=${CHAINS:-build/sbuf_top/scan_chains.txt}
    out=${OUT_DIR:-build/own_checks/scan_top}
    inputs=("$netlist" "$chains" "$slice_netlist" "$slice_chains")
    defines=(+define+SCAN_TOP)
    ;;
  *)
    echo "SCAN SHIFT FAIL: unknown level $level"
    exit 1
    ;;
esac
mkdir -p "$out"
for input in "${inputs[@]}"; do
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

# NETLISTS
# Fill and tap cells have no pins and are left out.
without_fill() {
  grep -v -E '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$' "$1"
}
without_fill "$netlist" > "$out/netlist.v"
netlists=("$out/netlist.v")
if [ "$level" = sbuf_top ]; then
  without_fill "$slice_netlist" > "$out/slice_netlist.v"
  netlists+=("$out/slice_netlist.v")
fi

# CHAIN LENGTHS
# The top passes chain k of partition p between its scan ports 4p + k, so
# those chains are as long as the partition's, and its own follow.
if [ "$level" = sbuf_top ]; then
  lengths=$(awk 'FNR == 1 { file++ }
    file == 1 { slice[$1]++ }
    file == 2 { own[$1]++ }
    END {
      for (k in slice) per_slice++
      for (p = 0; p < 8; p++) for (k in slice) printf "+length%d=%d ", per_slice * p + k, slice[k]
      for (k in own) printf "+length%d=%d ", k, own[k]
    }' "$slice_chains" "$chains")
else
  lengths=$(awk '{ count[$1]++ } END { for (k in count) printf "+length%d=%d ", k, count[k] }' "$chains")
fi

status=0
$SIMULATOR --gates sbuf_scan_tb \
  "$cells"/cells_{R,L,SL}.v models/*.v "${netlists[@]}" tb/sbuf_scan_tb.sv "${defines[@]}" $lengths > "$out/run.log" 2>&1 || status=$?
grep -E '^chain |^FAIL|^SCAN SHIFT' "$out/run.log" || tail -n 20 "$out/run.log"
[ $status -eq 0 ] && grep -q '^SCAN SHIFT PASS' "$out/run.log"
