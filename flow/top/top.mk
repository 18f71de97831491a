# TOP LEVEL LAYOUT
# sbuf_top from its netlist, with the eight slices as hardened blocks of
# one master, to a placed database. TOP_BUILD, TOP_NETLIST and SLICE_VIEWS
# may point elsewhere, as for a trial on other views.
TOP_BUILD ?= $(TOP)
TOP_NETLIST ?= $(TOP)/synth.v
SLICE_VIEWS ?= $(SLICE)/views
TOP_PLACE_HOOK ?= tools/top_place.tcl
TOP_HOOKS ?= tools/top_hooks.tcl
TOP_ROUTE_REPAIR ?= tools/top_route_repair.tcl
TOP_SDC ?= constraints/sbuf_top.sdc
TOP_FLOW_COMMON := flow/setup.tcl flow/top/setup.tcl $(TOP_SDC) $(LAYOUT_HOOKS) $(TOP_HOOKS) \
  $(SLICE_VIEWS)/sbuf_slice.lef $(SLICE_VIEWS)/sbuf_slice_slow.lib
TOP_ENV := DESIGN=sbuf_top SDC_FILE=$(TOP_SDC) NETLIST=$(TOP_NETLIST) SLICE_VIEWS=$(SLICE_VIEWS) \
  TOP_PLACE_HOOK=$(TOP_PLACE_HOOK) LAYOUT_HOOKS=$(LAYOUT_HOOKS) TOP_HOOKS=$(TOP_HOOKS) \
  TOP_ROUTE_REPAIR=$(TOP_ROUTE_REPAIR) BUILD_DIR=$(TOP_BUILD)

# $(call top_stage,SCRIPT): runs flow/SCRIPT.tcl and shows the end of its
# log when it fails.
top_stage = $(TOP_ENV) $(LAYOUT) -exit flow/$(1).tcl > $(TOP_BUILD)/$(notdir $(1)).log 2>&1 \
  || { tail -n 20 $(TOP_BUILD)/$(notdir $(1)).log; exit 1; }

.PHONY: top top_floorplan top_pdn top_scan top_place top_report top_ir top_picture
top: top_report top_ir top_picture
top_floorplan: $(TOP_BUILD)/floorplan.odb
top_pdn: $(TOP_BUILD)/pdn.odb
top_scan: $(TOP_BUILD)/scan.odb
top_place: $(TOP_BUILD)/place.odb
top_report: $(TOP_BUILD)/place_report.txt
top_picture: $(TOP_BUILD)/floorplan.png $(TOP_BUILD)/place.png

$(TOP_BUILD)/floorplan.inputs: $(TOP_NETLIST) flow/top/floorplan.tcl $(TOP_FLOW_COMMON) FORCE
	$(call stamp)
$(TOP_BUILD)/pdn.inputs: $(TOP_BUILD)/floorplan.odb flow/top/pdn.tcl $(TOP_FLOW_COMMON) FORCE
	$(call stamp)
$(TOP_BUILD)/scan.inputs: $(TOP_BUILD)/pdn.odb flow/scan.tcl $(TOP_FLOW_COMMON) FORCE
	$(call stamp)
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/scan.odb flow/top/place.tcl $(TOP_PLACE_HOOK) $(TOP_FLOW_COMMON) FORCE
	$(call stamp)
$(TOP_BUILD)/place_report.inputs: $(TOP_BUILD)/place.odb flow/top/place_report.tcl $(TOP_FLOW_COMMON) FORCE
	$(call stamp)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call top_stage,top/floorplan)
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.inputs
	$(call top_stage,top/pdn)
# The partition's flop swap serves the top unchanged.
$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.inputs
	$(call top_stage,scan)
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.inputs
	$(call top_stage,top/place)
$(TOP_BUILD)/place_report.txt: $(TOP_BUILD)/place_report.inputs
	$(call top_stage,top/place_report)

# PICTURES
# Drawn by OpenROAD from the DEF, since it can't read the layout tool's
# database: the whole die after the power grid, and the spine's east end
# after placement.
top_picture = SLICE_VIEWS=$(SLICE_VIEWS) DEF=$(1) IMAGE=$(2) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit flow/top/image.tcl > $(2:.png=_image.log) 2>&1

$(TOP_BUILD)/floorplan.png: $(TOP_BUILD)/pdn.odb flow/top/image.tcl
	IMAGE_VIEW=die IMAGE_RESOLUTION=0.5 IMAGE_LAYERS="M7" \
	  $(call top_picture,$(TOP_BUILD)/pdn.def,$@)
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/top/image.tcl
	IMAGE_VIEW=east IMAGE_RESOLUTION=0.1 IMAGE_LAYERS="" \
	  $(call top_picture,$(TOP_BUILD)/place.def,$@)

# STATIC DROP
# An estimate on the placed database, with the feed points that the sign-off
# configuration takes (ir_sources.toml).
top_ir: $(TOP_BUILD)/ir_report.txt

$(TOP_BUILD)/ir.inputs: $(TOP_BUILD)/place.odb flow/top/ir.tcl $(TOP_FLOW_COMMON) FORCE
	$(call stamp)
$(TOP_BUILD)/ir_report.txt: $(TOP_BUILD)/ir.inputs
	$(call top_stage,top/ir)

# On the routed top, a resistor network of each partition's pin stripes and
# the M7 straps over it (scripts/ir_estimate.py) stands for the sign-off's
# drop analysis in seconds.
.PHONY: top_ir_estimate
top_ir_estimate: $(TOP_BUILD)/final.odb
	OPENBLAS_NUM_THREADS=4 python3 scripts/ir_estimate.py $(TOP_BUILD)/final.def \
	  $(SLICE_VIEWS)/sbuf_slice.lef signoff/sbuf_top.sources.toml > $(TOP_BUILD)/ir_estimate.txt
	tail -n 1 $(TOP_BUILD)/ir_estimate.txt

# CLOCK TREE AND ROUTING
# From the clock tree on both corners are loaded, with the partition's fast
# view beside its slow one, so that hold is repaired at the fast corner,
# and the stages run on the routing thread count.
.PHONY: top_routed top_cts top_route_global top_route top_eco top_grid top_finish top_gds top_routed_picture
top_routed: top_gds top_views top_routed_picture
top_cts: $(TOP_BUILD)/cts.odb
top_route_global: $(TOP_BUILD)/route_global.odb
top_route: $(TOP_BUILD)/route.odb
top_eco: $(TOP_BUILD)/eco.odb
top_grid: $(TOP_BUILD)/grid.odb
top_finish: $(TOP_BUILD)/final.odb
top_gds: $(TOP_BUILD)/final.gds
top_routed_picture: $(TOP_BUILD)/final.png $(TOP_BUILD)/grid.png

TOP_TREE_COMMON := $(TOP_FLOW_COMMON) $(SLICE_VIEWS)/sbuf_slice_fast.lib
top_tree_stage = CORNERS="SS FF" THREADS=$(ROUTE_THREADS) $(call top_stage,$(1))

$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/place.odb flow/top/cts.tcl $(TOP_TREE_COMMON) FORCE
	$(call stamp)
$(TOP_BUILD)/route_global.inputs: $(TOP_BUILD)/cts.odb flow/top/route_global.tcl $(TOP_TREE_COMMON) FORCE
	$(call stamp)
$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/route_global.odb flow/top/route_detail.tcl $(TOP_ROUTE_REPAIR) $(TOP_TREE_COMMON) FORCE
	$(call stamp)
$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/route.odb flow/top/eco.tcl $(TOP_ROUTE_REPAIR) $(TOP_TREE_COMMON) FORCE
	$(call stamp)
$(TOP_BUILD)/grid.inputs: $(TOP_BUILD)/eco.odb flow/top/grid.tcl $(TOP_TREE_COMMON) FORCE
	$(call stamp)
$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/grid.odb flow/top/finish.tcl $(TOP_TREE_COMMON) FORCE
	$(call stamp)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs
	$(call top_tree_stage,top/cts)
$(TOP_BUILD)/route_global.odb: $(TOP_BUILD)/route_global.inputs
	$(call top_tree_stage,top/route_global)
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.inputs
	$(call top_tree_stage,top/route_detail)
# The scripted ECO mends what the routed repair leaves (flow/top/eco.tcl).
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.inputs
	$(call top_tree_stage,top/eco)
# M7 bands over the partitions' middles for the static drop (flow/top/grid.tcl).
$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/grid.inputs
	$(call top_tree_stage,top/grid)
# The final database comes with its DEF, netlist, SPEF and SDC.
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.inputs
	FINISH_FROM=grid $(call top_tree_stage,top/finish)

# GDS
# The partition's GDS stands in for all eight copies, and the SRAMs inside
# it stay empty black boxes.
SLICE_GDS ?= $(SLICE)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(SLICE_GDS) $(SLICE_VIEWS)/sbuf_slice.lef flow/top/gds.py
	DESIGN=sbuf_top DEF=$(TOP_BUILD)/final.def GDS=$@ SLICE_LEF=$(SLICE_VIEWS)/sbuf_slice.lef \
	  SLICE_GDS=$(SLICE_GDS) BLACK_BOXES='^fake' klayout -zz -r flow/top/gds.py > $(TOP_BUILD)/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/gds.log; exit 1; }

# HAND-OFF VIEWS
# The abstract and a timing view for each corner, one session a corner,
# from the final database and its extraction (flow/top/views.tcl). The B
# revision's come from its own final database by the same recipe.
TOP_VIEWS_COMMON := $(TOP_FLOW_COMMON) $(foreach role,typical fast,$(SLICE_VIEWS)/sbuf_slice_$(role).lib)
top_view_files = $(1)/views/sbuf_top.lef $(foreach role,slow typical fast,$(1)/views/sbuf_top_$(role).lib)
# $(call top_views_stage,FOLDER,ROLE)
top_views_stage = CORNER=$(call corner_of,$(2)) DESIGN=sbuf_top SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS) \
  $(call layout_stage,$(1),top/views,views_$(2)) || { tail -n 20 $(1)/views_$(2).log; exit 1; }

.PHONY: top_views
top_views: $(call top_view_files,$(TOP_BUILD))

$(TOP_BUILD)/views.inputs: $(TOP_BUILD)/final.odb flow/top/views.tcl $(TOP_VIEWS_COMMON) FORCE
	$(call stamp)
$(TOP_BUILD)/views/sbuf_top_%.lib: $(TOP_BUILD)/views.inputs
	$(call top_views_stage,$(TOP_BUILD),$*)
$(TOP_BUILD)/views/sbuf_top.lef: $(TOP_BUILD)/views/sbuf_top_slow.lib
	test -f $@

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/top/image.tcl
	IMAGE_VIEW=routed IMAGE_RESOLUTION=0.5 IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" \
	  $(call top_picture,$(TOP_BUILD)/final.def,$@)

# The finished top's supply on M7 alone, with the bands over the partitions.
$(TOP_BUILD)/grid.png: $(TOP_BUILD)/final.odb flow/top/image.tcl
	IMAGE_VIEW=die IMAGE_RESOLUTION=0.5 IMAGE_LAYERS="M7" \
	  $(call top_picture,$(TOP_BUILD)/final.def,$@)
