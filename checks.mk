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
	LEVEL=sbuf_slice DEF=$(SLICE)/place_global.def $(LAYOUT) -exit scripts/check_floorplan.tcl > $(CI_OUT)/floorplan_check.log 2>&1 \
	  || { grep -E '^(pass|FAIL)|checks' $(CI_OUT)/floorplan_check.log; exit 1; }
	grep -E '^(FAIL)|checks' $(CI_OUT)/floorplan_check.log

check_floorplan_fault: $(SLICE)/place_global.odb
	python3 scripts/misplace_pin.py $(SLICE)/place_global.def $(CI_OUT)/misplaced.def
	! LEVEL=sbuf_slice DEF=$(CI_OUT)/misplaced.def $(LAYOUT) -exit scripts/check_floorplan.tcl > $(CI_OUT)/floorplan_fault_check.log 2>&1
	grep '^FAIL  spine pins on the south edge' $(CI_OUT)/floorplan_fault_check.log
