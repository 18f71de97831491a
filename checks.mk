# PROJECT CHECKS
# The quick checks that run on every landing, beside the full sign-off
# that `make signoff` runs on the finished levels.
CI_OUT := build/ci

.PHONY: ci lock function early check_floorplan check_floorplan_fault

ci:
	bash scripts/ci.sh

lock:
	signoff lock

# Bench on the RTL, mutants and the design description of each level.
function:
	signoff run signoff/sbuf_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/top_function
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

.PHONY: own_checks reset_check reset_check_fault scan_shift scan_shift_fault vt_share vt_share_fault

own_checks: reset_check reset_check_fault scan_shift scan_shift_fault vt_share vt_share_fault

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

# SLVT share of the routed partition and the placed top, and of a copy of
# the partition with every RVT cell swapped for its SLVT twin.
# $(call vt_share_run,DEF,LOG[,BLOCK_LEF])
vt_share_run = DEF=$(1) $(if $(3),BLOCK_LEF=$(3)) $(call layout_script,scripts/vt_share.tcl) > $(2) 2>&1 \
  || { tail -n 5 $(2); exit 1; }

vt_share: $(SLICE)/final.odb $(TOP_BUILD)/place.odb
	mkdir -p $(OWN_OUT)
	$(call vt_share_run,$(SLICE)/final.def,$(OWN_OUT)/vt_share_slice.log)
	$(call vt_share_run,$(TOP_BUILD)/place.def,$(OWN_OUT)/vt_share_top.log,$(SLICE_VIEWS)/sbuf_slice.lef)
	grep '^pass' $(OWN_OUT)/vt_share_slice.log
	grep '^pass' $(OWN_OUT)/vt_share_top.log

vt_share_fault: $(SLICE)/final.odb
	mkdir -p $(OWN_OUT)
	sed -E 's/^( *- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' $(SLICE)/final.def > $(OWN_OUT)/all_slvt.def
	! DEF=$(OWN_OUT)/all_slvt.def $(call layout_script,scripts/vt_share.tcl) > $(OWN_OUT)/vt_share_fault.log 2>&1
	grep '^FAIL  SLVT share' $(OWN_OUT)/vt_share_fault.log
