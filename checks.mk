# PROJECT CHECKS
# The quick checks that run on every landing, beside the full sign-off
# that `make signoff` runs on the finished levels.
CI_OUT := build/ci

.PHONY: ci lock function early check_floorplan check_floorplan_fault

ci:
	bash scripts/ci.sh

lock:
	signoff lock

# Bench on the RTL, mutants and the design description of each level, and
# coverage of all the RTL through the top's bench since the RTL freeze.
function:
	signoff run signoff/sbuf_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function
	signoff run signoff/sbuf_slice.toml --only lock,design,bench --out $(CI_OUT)/slice_function

# Constraints and taps: the partition on its placed DEF, the top on its
# synthesized netlist.
early: $(SLICE)/place_global.odb $(TOP)/synth.v
	signoff run signoff/sbuf_slice.toml --early $(SLICE)/place_global.def --out $(CI_OUT)/slice_early
	signoff run signoff/sbuf_top.toml --early $(TOP)/synth.v --out $(CI_OUT)/top_early

# Floorplan and scan targets of the placed partition, and the same check
# seen to fail on a copy whose first spine pin is moved to the port edge.
check_floorplan: $(SLICE)/place_global.odb
	LEVEL=sbuf_slice DEF=$(SLICE)/place_global.def $(call layout_script,scripts/check_floorplan.tcl) > $(CI_OUT)/floorplan_check.log 2>&1 \
	  || { grep -E '^(pass|FAIL)|checks' $(CI_OUT)/floorplan_check.log; exit 1; }
	grep -E '^(FAIL)|checks' $(CI_OUT)/floorplan_check.log

check_floorplan_fault: $(SLICE)/place_global.odb
	python3 scripts/misplace_pin.py $(SLICE)/place_global.def $(CI_OUT)/misplaced.def
	! LEVEL=sbuf_slice DEF=$(CI_OUT)/misplaced.def $(call layout_script,scripts/check_floorplan.tcl) > $(CI_OUT)/floorplan_fault_check.log 2>&1
	grep '^FAIL  spine pins on the south edge' $(CI_OUT)/floorplan_fault_check.log

# OWN CHECKS
# The checks that the sign-off command does not make, each with a run on a
# bad input that must fail.
OWN_OUT := build/own_checks

OWN_CHECKS := reset_check reset_check_fault beat_gap beat_gap_fault scan_shift scan_shift_fault scan_shift_top scan_shift_top_fault \
  scan_ports scan_ports_fault vt_share vt_share_fault flat_timing flat_timing_fault ir_sources ir_sources_fault \
  drc_windows drc_windows_fault drc_windows_wide_fault drc_windows_grid drc_windows_grid_fault \
  check_floorplan_top check_floorplan_top_fault latency latency_fault bench_banks4 bench_banks4_fault \
  reset_check_gates reset_check_gates_fault

# The routed top, as the top's layout leaves it.
TOP_FINAL ?= $(TOP_BUILD)/final.odb
TOP_FINAL_NETLIST ?= $(TOP_BUILD)/final.v
TOP_FINAL_SPEF ?= $(TOP_BUILD)/final.spef
TOP_SCAN_CHAINS ?= $(TOP_BUILD)/scan_chains.txt

.PHONY: own_checks $(OWN_CHECKS)

own_checks: $(OWN_CHECKS)

# No control output of the top unknown after the shortest resets, in a
# four-state simulation of the RTL, and the same check on a copy whose
# egress head register is left out of the reset.
reset_check:
	SIMULATOR=$(SIMULATE) OUT_DIR=$(OWN_OUT)/reset scripts/reset_check.sh

reset_check_fault:
	rm -rf $(OWN_OUT)/reset_fault && mkdir -p $(OWN_OUT)/reset_fault
	cp -r rtl $(OWN_OUT)/reset_fault/rtl
	sed -i '/if (rst) begin/{n;/^ *head_valid <= 1.b0;$$/d;}' $(OWN_OUT)/reset_fault/rtl/sbuf_egress.sv
	! cmp -s rtl/sbuf_egress.sv $(OWN_OUT)/reset_fault/rtl/sbuf_egress.sv
	! SIMULATOR=$(SIMULATE) RTL_DIR=$(OWN_OUT)/reset_fault/rtl OUT_DIR=$(OWN_OUT)/reset_fault scripts/reset_check.sh
	grep '^FAIL  .* samples of unknown control outputs' $(OWN_OUT)/reset_fault/run.log

# The same check on the routed netlists of the top and its partitions, with
# every flip-flop starting unknown, and the same on a copy of the top's
# netlist whose partition 3 has its reset input tied low.
reset_gates_env = SIMULATOR=$(SIMULATE) SLICE_NETLIST=$(SLICE)/final.v

reset_check_gates: $(SLICE)/final.odb $(TOP_FINAL)
	$(reset_gates_env) NETLIST=$(TOP_FINAL_NETLIST) OUT_DIR=$(OWN_OUT)/reset_gates scripts/reset_check.sh

reset_check_gates_fault: $(SLICE)/final.odb $(TOP_FINAL)
	rm -rf $(OWN_OUT)/reset_gates_fault && mkdir -p $(OWN_OUT)/reset_gates_fault
	awk '/^ sbuf_slice u_slice3 / { inside = 1 } \
	  inside && sub(/\.core_rst_sync\([^)]*\)/, ".core_rst_sync(1\047b0)") { inside = 0 } { print }' \
	  $(TOP_FINAL_NETLIST) > $(OWN_OUT)/reset_gates_fault/top.v
	! cmp -s $(TOP_FINAL_NETLIST) $(OWN_OUT)/reset_gates_fault/top.v
	! $(reset_gates_env) NETLIST=$(OWN_OUT)/reset_gates_fault/top.v OUT_DIR=$(OWN_OUT)/reset_gates_fault scripts/reset_check.sh
	grep '^FAIL  ingress3_credit unknown in ' $(OWN_OUT)/reset_gates_fault/run.log
	grep '^FAIL  egress3_valid unknown in ' $(OWN_OUT)/reset_gates_fault/run.log

# Scan shift through the four chains of the routed partition, and the same
# on a copy whose two neighbouring flops of chain 1 have their scan inputs
# swapped.
scan_shift: $(SLICE)/final.odb
	SIMULATOR=$(SIMULATE) OUT_DIR=$(OWN_OUT)/scan scripts/scan_shift.sh

scan_shift_fault: $(SLICE)/final.odb
	mkdir -p $(OWN_OUT)/scan_fault
	python3 scripts/swap_scan_inputs.py $(SLICE)/final.v $(SLICE)/scan_chains.txt $(OWN_OUT)/scan_fault/swapped.v
	! SIMULATOR=$(SIMULATE) NETLIST=$(OWN_OUT)/scan_fault/swapped.v OUT_DIR=$(OWN_OUT)/scan_fault scripts/scan_shift.sh
	grep '^SCAN SHIFT FAIL 1 of 4 chains' $(OWN_OUT)/scan_fault/run.log

# Scan shift through all 36 chains of the routed top with the partitions'
# netlists, and the same on a copy whose two neighbouring flops of the top's
# chain 33 have their scan inputs swapped. The swap script takes chain 1 of
# the list it is given, so chain 33 is handed to it under that number.
scan_shift_top_env = SIMULATOR=$(SIMULATE) LEVEL=sbuf_top CHAINS=$(TOP_SCAN_CHAINS) \
  SLICE_NETLIST=$(SLICE)/final.v SLICE_CHAINS=$(SLICE)/scan_chains.txt

scan_shift_top: $(SLICE)/final.odb $(TOP_FINAL)
	$(scan_shift_top_env) NETLIST=$(TOP_FINAL_NETLIST) OUT_DIR=$(OWN_OUT)/scan_top scripts/scan_shift.sh

scan_shift_top_fault: $(SLICE)/final.odb $(TOP_FINAL)
	mkdir -p $(OWN_OUT)/scan_top_fault
	awk '$$1 == 33 { print 1, $$NF }' $(TOP_SCAN_CHAINS) > $(OWN_OUT)/scan_top_fault/chain33.txt
	python3 scripts/swap_scan_inputs.py $(TOP_FINAL_NETLIST) $(OWN_OUT)/scan_top_fault/chain33.txt $(OWN_OUT)/scan_top_fault/swapped.v
	! $(scan_shift_top_env) NETLIST=$(OWN_OUT)/scan_top_fault/swapped.v OUT_DIR=$(OWN_OUT)/scan_top_fault scripts/scan_shift.sh
	grep '^FAIL  chain 33 ' $(OWN_OUT)/scan_top_fault/run.log
	grep '^SCAN SHIFT FAIL 1 of 36 chains' $(OWN_OUT)/scan_top_fault/run.log

# Every path from the scan inputs of the routed top, through the partitions'
# netlists, ends on a scan flop's scan input or on a scan output, every scan
# enable is held at 0 by scan_en at 0, and no chain mixes clocks. The fault
# run takes a copy of the top's netlist whose first scan flop has scan_in[33]
# on its data pin and its own data net on its scan enable.
scan_ports: $(SLICE)/final.odb $(TOP_FINAL)
	mkdir -p $(OWN_OUT)
	python3 scripts/scan_ports.py $(TOP_FINAL_NETLIST) $(SLICE)/final.v > $(OWN_OUT)/scan_ports.log 2>&1 \
	  || { cat $(OWN_OUT)/scan_ports.log; exit 1; }
	grep -E '^(pass|SCAN PORTS)' $(OWN_OUT)/scan_ports.log

scan_ports_fault: $(SLICE)/final.odb $(TOP_FINAL)
	mkdir -p $(OWN_OUT)/scan_ports_fault
	awk '/^ SDFH/ && !done { inside = 1 } \
	  inside && match($$0, /\.D\([^)]*\)/) { data = substr($$0, RSTART + 3, RLENGTH - 4); sub(/\.D\([^)]*\)/, ".D(scan_in[33])") } \
	  inside && data != "" && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(" data ")") } \
	  inside && /\);$$/ { inside = 0; done = 1 } { print }' $(TOP_FINAL_NETLIST) > $(OWN_OUT)/scan_ports_fault/top.v
	! cmp -s $(TOP_FINAL_NETLIST) $(OWN_OUT)/scan_ports_fault/top.v
	! python3 scripts/scan_ports.py $(OWN_OUT)/scan_ports_fault/top.v $(SLICE)/final.v > $(OWN_OUT)/scan_ports_fault/run.log 2>&1
	grep '^FAIL  scan_in\[33\] reaches other pins than scan inputs: .*/D (SDFH' $(OWN_OUT)/scan_ports_fault/run.log
	grep '^FAIL  .*/SE is driven by ' $(OWN_OUT)/scan_ports_fault/run.log

# The IR-drop feed points that the top's sign-off configuration includes
# (signoff/sbuf_top.sources.toml, generated by scripts/ir_sources.py) lie on
# the M7 stripes of the routed top and of the B revision, one every 21.6 um.
# The fault run drops one VDD stripe of the top's grid and must fail.
TOP_FINAL_DEF ?= $(TOP_BUILD)/final.def
ir_sources: $(TOP_FINAL)
	python3 scripts/ir_sources.py --check $(TOP_FINAL_DEF) signoff/sbuf_top.sources.toml
	if [ -f build/sbuf_top_b/final.def ]; then \
	  python3 scripts/ir_sources.py --check build/sbuf_top_b/final.def signoff/sbuf_top.sources.toml; fi

ir_sources_fault: $(TOP_FINAL)
	mkdir -p $(OWN_OUT)/ir_sources_fault
	awk '/^UNITS / { print } /^SPECIALNETS/ { inside = 1 } \
	  inside && / M7 544 \+ SHAPE STRIPE \( 7400 / && !dropped { dropped = 1; next } \
	  inside { print } /^END SPECIALNETS/ { exit }' $(TOP_FINAL_DEF) > $(OWN_OUT)/ir_sources_fault/grid.def
	! python3 scripts/ir_sources.py --check $(OWN_OUT)/ir_sources_fault/grid.def signoff/sbuf_top.sources.toml \
	  > $(OWN_OUT)/ir_sources_fault/run.log 2>&1
	cat $(OWN_OUT)/ir_sources_fault/run.log
	grep '^ir_sources: FAIL VDD: 0 points of the DEF missing from .*, 2[0-9] points there not on an M7 stripe' $(OWN_OUT)/ir_sources_fault/run.log

# The top's DRC, while the sign-off's own cannot end on this machine: the
# flow's deck, flat, on 36 windows of 10 um of the top's GDS (half of them
# in the spine's band, where the top's own cells and wires are), failing on
# any rule outside scripts/drc_allowed.txt. The fault run puts a 30 nm wide
# M4 bar into one window of the partition's GDS and must fail on M4.W.5.
DRC_WINDOWS_JOBS ?= 3
drc_windows: $(TOP_BUILD)/final.gds
	mkdir -p $(OWN_OUT)
	python3 scripts/drc_windows.py --gds $(TOP_BUILD)/final.gds --top sbuf_top --allow scripts/drc_allowed.txt \
	  --out $(OWN_OUT)/drc_windows --windows 36 --seed 1 --spine 141.0:314.0 --jobs $(DRC_WINDOWS_JOBS) \
	  > $(OWN_OUT)/drc_windows.log 2>&1 || { cat $(OWN_OUT)/drc_windows.log; exit 1; }
	grep -v ' 0 markers inside' $(OWN_OUT)/drc_windows.log | grep -v '^  window'

drc_windows_fault: $(SLICE)/final.gds
	mkdir -p $(OWN_OUT)
	! python3 scripts/drc_windows.py --gds $(SLICE)/final.gds --top sbuf_slice --allow scripts/drc_allowed.txt \
	  --out $(OWN_OUT)/drc_windows_fault --windows 1 --seed 1 --inject M4 > $(OWN_OUT)/drc_windows_fault.log 2>&1
	grep '^FAIL  rule M4.W.5: ' $(OWN_OUT)/drc_windows_fault.log

# The wide-margin pass must fail a device with no tap in reach: an n-type
# device drawn into a window over one of the partition's SRAMs, which its
# GDS leaves empty, checked again with a margin that stays over the SRAM.
drc_windows_wide_fault: $(SLICE)/final.gds
	mkdir -p $(OWN_OUT)
	! python3 scripts/drc_windows.py --gds $(SLICE)/final.gds --top sbuf_slice --allow scripts/drc_allowed.txt \
	  --out $(OWN_OUT)/drc_windows_wide_fault --windows 1 --at 4.5,60 --inject LUP --confirm-margin 1.5 \
	  > $(OWN_OUT)/drc_windows_wide_fault.log 2>&1
	grep '^FAIL  rule ACTIVE.LUP.1: 1 markers in window0 with a 1.5 um margin' $(OWN_OUT)/drc_windows_wide_fault.log

# The M7 bands over the partitions (flow/top/grid.tcl) touched M6 to M7
# alone: windows of those layers (with M8 and the vias between) over the
# bands' ends, where the top's straps are cut back, and over their middle,
# in the first and last column of partitions.
GRID_LAYERS := 60/0,65/0,70/0,75/0,80/0
GRID_WINDOWS := 141.0,5.0 150.0,5.0 141.0,132.5 150.0,313.6 141.0,441.0 150.0,441.0 145.0,380.0 \
  1011.0,5.0 1020.0,132.5 1011.0,313.6 1020.0,441.0 1015.0,70.0

drc_windows_grid: $(TOP_BUILD)/final.gds
	mkdir -p $(OWN_OUT)
	python3 scripts/drc_windows.py --gds $(TOP_BUILD)/final.gds --top sbuf_top --allow scripts/drc_allowed.txt \
	  --out $(OWN_OUT)/drc_windows_grid --windows $(words $(GRID_WINDOWS)) $(addprefix --at ,$(GRID_WINDOWS)) \
	  --layers $(GRID_LAYERS) --jobs $(DRC_WINDOWS_JOBS) > $(OWN_OUT)/drc_windows_grid.log 2>&1 \
	  || { cat $(OWN_OUT)/drc_windows_grid.log; exit 1; }
	grep -v '^  window' $(OWN_OUT)/drc_windows_grid.log

# A 20 nm M7 bar between two of the top's straps must fail M7.W.1.
drc_windows_grid_fault: $(TOP_BUILD)/final.gds
	mkdir -p $(OWN_OUT)
	! python3 scripts/drc_windows.py --gds $(TOP_BUILD)/final.gds --top sbuf_top --allow scripts/drc_allowed.txt \
	  --out $(OWN_OUT)/drc_windows_grid_fault --windows 1 --at 199.7,375.0 --layers $(GRID_LAYERS) --inject M7 \
	  > $(OWN_OUT)/drc_windows_grid_fault.log 2>&1
	grep '^FAIL  rule M7.W.1: ' $(OWN_OUT)/drc_windows_grid_fault.log

# The bench's beat-gap case must fire the ingress assertion on consecutive
# beats, and a copy of the RTL whose assertion can never fail must not.
beat_gap:
	SIMULATOR=$(SIMULATE) OUT_DIR=$(OWN_OUT)/beat_gap scripts/beat_gap.sh

beat_gap_fault:
	rm -rf $(OWN_OUT)/beat_gap_fault && mkdir -p $(OWN_OUT)/beat_gap_fault
	cp -r rtl $(OWN_OUT)/beat_gap_fault/rtl
	sed -i "/beats_back_to_back: assert/{n;s/|-> beat_valid);/|-> 1'b1);/;}" $(OWN_OUT)/beat_gap_fault/rtl/sbuf_ingress.sv
	! cmp -s rtl/sbuf_ingress.sv $(OWN_OUT)/beat_gap_fault/rtl/sbuf_ingress.sv
	! SIMULATOR=$(SIMULATE) RTL_DIR=$(OWN_OUT)/beat_gap_fault/rtl OUT_DIR=$(OWN_OUT)/beat_gap_fault scripts/beat_gap.sh
	grep '^BEAT GAP FAIL' $(OWN_OUT)/beat_gap_fault/run.log

# SLVT share of the routed partition and the placed top, and of a copy of
# the partition with every RVT cell swapped for its SLVT twin.
# $(call vt_share_run,DEF,LOG[,BLOCK_LEF])
vt_share_run = DEF=$(1) $(if $(3),BLOCK_LEF=$(3)) $(call layout_script,scripts/vt_share.tcl) > $(2) 2>&1 \
  || { tail -n 5 $(2); exit 1; }

vt_share: $(SLICE)/final.odb $(TOP_FINAL)
	mkdir -p $(OWN_OUT)
	$(call vt_share_run,$(SLICE)/final.def,$(OWN_OUT)/vt_share_slice.log)
	$(call vt_share_run,$(TOP_BUILD)/final.def,$(OWN_OUT)/vt_share_top.log,$(SLICE_VIEWS)/sbuf_slice.lef)
	grep '^pass' $(OWN_OUT)/vt_share_slice.log
	grep '^pass' $(OWN_OUT)/vt_share_top.log

vt_share_fault: $(SLICE)/final.odb
	mkdir -p $(OWN_OUT)
	sed -E 's/^( *- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' $(SLICE)/final.def > $(OWN_OUT)/all_slvt.def
	! DEF=$(OWN_OUT)/all_slvt.def $(call layout_script,scripts/vt_share.tcl) > $(OWN_OUT)/vt_share_fault.log 2>&1
	grep '^FAIL  SLVT share' $(OWN_OUT)/vt_share_fault.log

# The top's floorplan targets on its final layout, after every stage that
# adds or moves cells and ports. The B revision's own checks run it with
# FLOORPLAN_LEVEL=sbuf_top_b. The fault runs take a copy of the DEF with
# ingress0_valid on the south edge, and the base layout judged as the B
# revision, whose port 7 egress pins it lacks.
FLOORPLAN_LEVEL ?= sbuf_top
FLOORPLAN_FAULT := $(OWN_OUT)/floorplan_top_fault
# $(call floorplan_top_run,LEVEL,DEF,LOG)
floorplan_top_run = LEVEL=$(1) DEF=$(2) BLOCK_LEF=$(SLICE_VIEWS)/sbuf_slice.lef \
  $(call layout_script,scripts/check_floorplan.tcl) > $(3) 2>&1

check_floorplan_top: $(TOP_FINAL)
	mkdir -p $(OWN_OUT)
	$(call floorplan_top_run,$(FLOORPLAN_LEVEL),$(TOP_FINAL_DEF),$(OWN_OUT)/floorplan_top.log) \
	  || { grep -E '^(FAIL|Error)|^[0-9]+ checks' $(OWN_OUT)/floorplan_top.log; exit 1; }
	grep -E '^FAIL|^[0-9]+ checks' $(OWN_OUT)/floorplan_top.log

check_floorplan_top_fault: $(TOP_FINAL)
	mkdir -p $(FLOORPLAN_FAULT)
	python3 scripts/move_port.py $(TOP_FINAL_DEF) ingress0_valid $(FLOORPLAN_FAULT)/moved.def
	! $(call floorplan_top_run,sbuf_top,$(FLOORPLAN_FAULT)/moved.def,$(FLOORPLAN_FAULT)/moved.log)
	grep '^FAIL  ports 0-3 north, .*{ingress0_valid (south)}' $(FLOORPLAN_FAULT)/moved.log
	! $(call floorplan_top_run,sbuf_top_b,$(TOP_FINAL_DEF),$(FLOORPLAN_FAULT)/base_as_b.log)
	grep '^FAIL  ports 0-3 north, 4-7 south but port 7.* {egress7_.* (south)}' $(FLOORPLAN_FAULT)/base_as_b.log

# Ingress port register to first payload write at the worst alignment, and
# the same on a copy of the sources whose stamper takes the arrivals
# through one more register.
LATENCY_FAULT := $(OWN_OUT)/latency_fault
latency:
	mkdir -p $(OWN_OUT)
	scripts/latency.sh > $(OWN_OUT)/latency.log 2>&1 || { tail -n 30 $(OWN_OUT)/latency.log; exit 1; }
	grep '^LATENCY' $(OWN_OUT)/latency.log

latency_fault:
	rm -rf $(LATENCY_FAULT) && mkdir -p $(LATENCY_FAULT)/scripts
	cp -r designs rtl models tb $(LATENCY_FAULT)/
	cp scripts/latency.sh $(LATENCY_FAULT)/scripts/
	sed -i -e 's/^\( *\)arrival_valid_q <= arrival_valid;/\1arrival_valid_late <= arrival_valid;\n\1arrival_valid_q <= arrival_valid_late;/' \
	  -e 's/^\( *\)arrival_dest_q <= arrival_dest;/\1arrival_dest_late <= arrival_dest;\n\1arrival_dest_q <= arrival_dest_late;/' \
	  -e 's/^\( *\)logic \(.*\) arrival_dest_q;/&\n\1logic \2 arrival_dest_late;\n\1logic [PORTS-1:0] arrival_valid_late;/' \
	  $(LATENCY_FAULT)/rtl/sbuf_stamper.sv
	test $$(grep -c '_late\b' $(LATENCY_FAULT)/rtl/sbuf_stamper.sv) -eq 6
	! $(LATENCY_FAULT)/scripts/latency.sh > $(LATENCY_FAULT)/run.log 2>&1
	grep '^ERROR: arrival in the top, port 7 in cycle 6,' $(LATENCY_FAULT)/run.log
	grep '^LATENCY FAIL' $(LATENCY_FAULT)/run.log

# The bench's periodic fill with four banks a partition, and the same on a
# copy whose fill unit prefers every bank, which is the start bank alone.
bench_banks4:
	SIMULATOR=$(SIMULATE) OUT_DIR=$(OWN_OUT)/banks4 scripts/bench_banks.sh

bench_banks4_fault:
	rm -rf $(OWN_OUT)/banks4_fault && mkdir -p $(OWN_OUT)/banks4_fault
	cp -r rtl $(OWN_OUT)/banks4_fault/rtl
	sed -i 's/^\( *\)preferred\[b\] <= .*;$$/\1preferred[b] <= 1'"'"'b1;/' $(OWN_OUT)/banks4_fault/rtl/sbuf_fill.sv
	test $$(grep -c "preferred\[b\] <= 1'b1;" $(OWN_OUT)/banks4_fault/rtl/sbuf_fill.sv) -eq 1
	! SIMULATOR=$(SIMULATE) RTL_DIR=$(OWN_OUT)/banks4_fault/rtl OUT_DIR=$(OWN_OUT)/banks4_fault/run scripts/bench_banks.sh
	grep '^ERROR: the first bank drop came at .* below 90% of the buffer' $(OWN_OUT)/banks4_fault/run/run.log

# FLAT TIMING
# Both netlists, the top's SPEF and the partition's once for each instance,
# in one timing session for each mode and corner. The fault run takes a copy
# of the partition's SPEF cut after half its nets.
FLAT_OUT := $(OWN_OUT)/flat
TIMER := sta -no_init -no_splash -threads $(THREADS) -exit
# $(call flat_timing_run,MODE,CORNER,FOLDER,SLICE_SPEF)
flat_timing_run = MODE=$(1) CORNER=$(2) OUT_DIR=$(3) TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF) \
  SLICE_NETLIST=$(SLICE)/final.v SLICE_SPEF=$(4) SDC_FILE=$(TOP_SDC) \
  $(TIMER) scripts/flat_timing.tcl > $(3).log 2>&1

flat_timing: $(SLICE)/final.odb $(TOP_FINAL)
	rm -rf $(FLAT_OUT) && mkdir -p $(FLAT_OUT)
	failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(call flat_timing_run,$$mode,$$corner,$(FLAT_OUT)/$${mode}_$$corner,$(SLICE)/final.spef) || failed=1; \
	    cat $(FLAT_OUT)/$${mode}_$$corner/summary.txt >> $(FLAT_OUT)/summary.txt \
	      || echo "FAIL  no summary of $$mode $$corner" | tee -a $(FLAT_OUT)/summary.txt; \
	  done; \
	done; \
	grep -E '^(FAIL|FLAT TIMING)' $(FLAT_OUT)/summary.txt; \
	exit $$failed

flat_timing_fault: $(SLICE)/final.odb $(TOP_FINAL)
	rm -rf $(FLAT_OUT)_fault && mkdir -p $(FLAT_OUT)_fault
	nets=$$(grep -c '^\*D_NET' $(SLICE)/final.spef); \
	awk -v keep=$$((nets / 2)) '/^\*D_NET/ && ++count > keep { exit } { print }' $(SLICE)/final.spef > $(FLAT_OUT)_fault/half.spef
	! $(call flat_timing_run,func,SS,$(FLAT_OUT)_fault/func_SS,$(FLAT_OUT)_fault/half.spef)
	grep '^FAIL  parasitics: .* loaded drivers unannotated' $(FLAT_OUT)_fault/func_SS/summary.txt

# SIGN-OFF
# Every level from its sources to GDS and views, the sign-off command on
# the partition, the top and the B revision, and the own checks. Each step runs
# even when an earlier one failed, and the target fails unless every level
# reads SIGNOFF PASS and every own check passes. The top's layout targets
# are named by TOP_GDS_TARGETS.
SIGNOFF_OUT := build/signoff
TOP_GDS_TARGETS ?= $(TOP_BUILD)/final.gds
# On 4 cores the top's timing sessions, up to 20 GB each, run one at a time.
SIGNOFF_CORES ?= 4

.PHONY: signoff
signoff:
	$(MAKE) gds views
	$(MAKE) $(TOP_GDS_TARGETS) top_views
	$(MAKE) eco_sources eco_synth eco_gds eco_views
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/failed.txt
	for level in sbuf_slice sbuf_top sbuf_top_b; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$$level > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	  echo "$$level: $$(tail -n 1 $(SIGNOFF_OUT)/$$level.log)"; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$$level.log || echo $$level >> $(SIGNOFF_OUT)/failed.txt; \
	done
	for check in $(OWN_CHECKS) eco_equiv eco_equiv_fault eco_checks drc_windows_eco; do \
	  if $(MAKE) $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; then \
	    echo "$$check: pass"; \
	  else \
	    echo "$$check: FAIL ($(SIGNOFF_OUT)/$$check.log)"; \
	    echo $$check >> $(SIGNOFF_OUT)/failed.txt; \
	  fi; \
	done
	if [ -s $(SIGNOFF_OUT)/failed.txt ]; then echo "signoff: failed:" $$(cat $(SIGNOFF_OUT)/failed.txt); exit 1; fi
	@echo "signoff: every level and own check passes"
