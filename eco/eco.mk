# B REVISION
# The B revision is the base revision's routed top with port 7's egress
# moved east and registered. Its RTL and bench are the base's with the
# patches of this folder applied to a copy.
ECO := build/sbuf_top_b
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)

.PHONY: eco_sources eco_synth

eco_sources: $(ECO)/src/applied
eco_synth: $(ECO)/synth.v

$(ECO)/src.inputs: $(ECO_PATCHES) $(TOP_RTL) $(wildcard tb/*) FORCE
	$(call stamp)

$(ECO)/src/applied: $(ECO)/src.inputs
	rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	cp -r rtl tb $(ECO)/src/
	for patch in $(ECO_PATCHES); do patch -d $(ECO)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cp $(ECO)/src.inputs $@

# SYNTHESIS
# The patched RTL, synthesized as the base top is, is the reference that the
# sign-off's equivalence check compares the ECO's netlist with.
ECO_RTL = $(addprefix $(ECO)/src/,$(TOP_RTL))

$(ECO)/synth.inputs: $(ECO)/src/applied tools/synth.tcl constraints/sbuf_top.sdc $(SLICE)/views/sbuf_slice_slow.lib FORCE
	$(call stamp,$(MACROS) sbuf_slice)

$(ECO)/synth.v: $(ECO)/synth.inputs
	rm -rf $(ECO)/stages
	DESIGN=sbuf_top BLOCKS=sbuf_slice BLOCK_LIBS=$(SLICE)/views/sbuf_slice_slow.lib \
	  RTL_FILES="$(ECO_RTL)" SDC_FILE=constraints/sbuf_top.sdc \
	  $(call synthesize,$(ECO))

# LAYOUT
# The edit on the base revision's final database, then routing and hold
# repair, then the base revision's finishing stage and GDS merge.
ECO_LAYOUT_ENV := CORNERS="SS FF" THREADS=$(ROUTE_THREADS) DESIGN=sbuf_top SDC_FILE=$(TOP_SDC) \
  NETLIST=$(ECO)/synth.v SLICE_VIEWS=$(SLICE_VIEWS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) TOP_HOOKS=$(TOP_HOOKS) \
  TOP_ROUTE_REPAIR=$(TOP_ROUTE_REPAIR) BUILD_DIR=$(ECO) BASE_DB=$(TOP)/final.odb \
  BASE_CHAINS=$(TOP)/scan_chains.txt
eco_stage = $(ECO_LAYOUT_ENV) $(LAYOUT) -exit $(1).tcl > $(ECO)/$(notdir $(1)).log 2>&1 \
  || { tail -n 20 $(ECO)/$(notdir $(1)).log; exit 1; }

.PHONY: eco_edit eco_route eco_finish eco_gds
eco_edit: $(ECO)/edit.odb
eco_route: $(ECO)/eco.odb
eco_finish: $(ECO)/final.odb
eco_gds: $(ECO)/final.gds

$(ECO)/edit.inputs: $(TOP)/final.odb $(TOP)/scan_chains.txt eco/edit.tcl $(TOP_TREE_COMMON) FORCE
	$(call stamp)
$(ECO)/route.inputs: $(ECO)/edit.odb eco/route.tcl $(TOP_ROUTE_REPAIR) $(TOP_TREE_COMMON) FORCE
	$(call stamp)
$(ECO)/final.inputs: $(ECO)/eco.odb flow/top/finish.tcl $(TOP_TREE_COMMON) FORCE
	$(call stamp)

$(ECO)/edit.odb: $(ECO)/edit.inputs
	$(call eco_stage,eco/edit)
$(ECO)/eco.odb: $(ECO)/route.inputs
	$(call eco_stage,eco/route)
$(ECO)/final.odb: $(ECO)/final.inputs
	$(call eco_stage,flow/top/finish)

$(ECO)/final.gds: $(ECO)/final.odb $(SLICE_GDS) $(SLICE_VIEWS)/sbuf_slice.lef flow/top/gds.py
	DESIGN=sbuf_top DEF=$(ECO)/final.def GDS=$@ SLICE_LEF=$(SLICE_VIEWS)/sbuf_slice.lef \
	  SLICE_GDS=$(SLICE_GDS) BLACK_BOXES='^fake' klayout -zz -r flow/top/gds.py > $(ECO)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO)/gds.log; exit 1; }

# VIEWS
.PHONY: eco_views
eco_views: $(call top_view_files,$(ECO))

$(ECO)/views.inputs: $(ECO)/final.odb flow/top/views.tcl $(TOP_VIEWS_COMMON) FORCE
	$(call stamp)
$(ECO)/views/sbuf_top_%.lib: $(ECO)/views.inputs
	$(call top_views_stage,$(ECO),$*)
$(ECO)/views/sbuf_top.lef: $(ECO)/views/sbuf_top_slow.lib
	test -f $@

include tools/eco.mk

# OWN CHECKS
# The base revision's own checks on the B revision's final database: flat
# timing across both levels, the shift of every chain with the new
# registers in chain 34, the scan inputs' reach, and the floorplan with
# port 7's egress pins on the east edge.
ECO_OWN_ENV := TOP_FINAL=$(ECO)/final.odb TOP_FINAL_NETLIST=$(ECO)/final.v TOP_FINAL_SPEF=$(ECO)/final.spef \
  TOP_SCAN_CHAINS=$(ECO)/scan_chains.txt TOP_FINAL_DEF=$(ECO)/final.def FLOORPLAN_LEVEL=sbuf_top_b \
  OWN_OUT=build/own_checks_b

.PHONY: eco_checks
eco_checks: $(ECO)/final.odb
	$(MAKE) $(ECO_OWN_ENV) scan_ports scan_shift_top flat_timing check_floorplan_top reset_check_gates

# DRC OF THE CHANGED AREA
# The flow's deck, flat, on 12 windows of 10 um of the B revision's GDS
# where the ECO placed the most cells: the reserve at the spine's east end,
# port 7's pins on the east edge and the cells at the south edge below the
# reserve. drc_windows_fault shows the same script failing.
ECO_DRC_WINDOWS := 1120.0,140.0 1130.0,140.0 1140.0,140.0 1150.0,140.0 1158.0,150.0 1158.0,170.0 \
  1158.0,190.0 1100.0,0.0 1110.0,0.0 1120.0,0.0 1130.0,0.0 1140.0,0.0

.PHONY: drc_windows_eco
drc_windows_eco: $(ECO)/final.gds
	mkdir -p build/own_checks_b
	python3 scripts/drc_windows.py --gds $(ECO)/final.gds --top sbuf_top --allow scripts/drc_allowed.txt \
	  --out build/own_checks_b/drc_windows_eco --windows $(words $(ECO_DRC_WINDOWS)) \
	  $(addprefix --at ,$(ECO_DRC_WINDOWS)) --jobs $(DRC_WINDOWS_JOBS) > build/own_checks_b/drc_windows_eco.log 2>&1 \
	  || { cat build/own_checks_b/drc_windows_eco.log; exit 1; }
	grep -v '^  window' build/own_checks_b/drc_windows_eco.log
