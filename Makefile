.DEFAULT_GOAL := all
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
export PLATFORM_DIR THREADS MACROS

SLICE := build/sbuf_slice
TOP := build/sbuf_top

# SOURCES
# Each level's RTL is the file list of its design description.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SLICE_RTL := $(call design_files,sbuf_slice)
TOP_RTL := $(call design_files,sbuf_top)
FLOW_COMMON := flow/setup.tcl constraints/sbuf_slice.sdc

include tools/tools.mk
-include model/model.mk

.PHONY: all synth floorplan pdn scan place_global place cts route_global route finish gds views pictures equiv clean FORCE
all: gds views

# CONTENT STAMPS
# A stage reads its inputs through a stamp that changes only when their
# content or the stage's settings change, so that a new date alone, as
# after a rerun that gave the same netlist, redoes nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(SLICE)/synth.v $(TOP)/synth.v

$(SLICE)/synth.inputs: tools/synth.tcl constraints/sbuf_slice.sdc $(SLICE_RTL) FORCE
	$(call stamp,$(MACROS))

$(SLICE)/synth.v: $(SLICE)/synth.inputs
	rm -rf $(SLICE)/stages
	DESIGN=sbuf_slice RTL_FILES="$(SLICE_RTL)" SDC_FILE=constraints/sbuf_slice.sdc \
	  $(call synthesize,$(SLICE))

# The top takes each slice as a hardened block, timed by its slow view.
$(TOP)/synth.inputs: tools/synth.tcl constraints/sbuf_top.sdc $(TOP_RTL) $(SLICE)/views/sbuf_slice_slow.lib FORCE
	$(call stamp,$(MACROS) sbuf_slice)

$(TOP)/synth.v: $(TOP)/synth.inputs
	rm -rf $(TOP)/stages
	DESIGN=sbuf_top BLOCKS=sbuf_slice BLOCK_LIBS=$(SLICE)/views/sbuf_slice_slow.lib \
	  RTL_FILES="$(TOP_RTL)" SDC_FILE=constraints/sbuf_top.sdc \
	  $(call synthesize,$(TOP))

# PARTITION LAYOUT
# floorplan, power grid, scan swap, global placement with scan stitching,
# repair and detailed placement, clock tree, global and detailed routing,
# then fill and the final database, each from the last one's database.
# From the clock tree on both corners are loaded, so that hold is repaired
# at the fast one, and the routing stages run on more threads.
SLICE_ENV := DESIGN=sbuf_slice SDC_FILE=constraints/sbuf_slice.sdc
TREE_ENV := $(SLICE_ENV) CORNERS="SS FF"
ROUTE_THREADS ?= 8

floorplan: $(SLICE)/floorplan.odb
pdn: $(SLICE)/pdn.odb
scan: $(SLICE)/scan.odb
place_global: $(SLICE)/place_global.odb
place: $(SLICE)/place.odb
cts: $(SLICE)/cts.odb
route_global: $(SLICE)/route_global.odb
route: $(SLICE)/route.odb
finish: $(SLICE)/final.odb

$(SLICE)/floorplan.inputs: $(SLICE)/synth.v flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(SLICE)/pdn.inputs: $(SLICE)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(SLICE)/scan.inputs: $(SLICE)/pdn.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(SLICE)/place_global.inputs: $(SLICE)/scan.odb flow/place_global.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(SLICE)/place.inputs: $(SLICE)/place_global.odb flow/place_detail.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(SLICE)/cts.inputs: $(SLICE)/place.odb flow/cts.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(SLICE)/route_global.inputs: $(SLICE)/cts.odb flow/route_global.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(SLICE)/route.inputs: $(SLICE)/route_global.odb flow/route_detail.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(SLICE)/final.inputs: $(SLICE)/route.odb flow/finish.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.inputs
	$(SLICE_ENV) $(call layout_stage,$(SLICE),floorplan)
$(SLICE)/pdn.odb: $(SLICE)/pdn.inputs
	$(SLICE_ENV) $(call layout_stage,$(SLICE),pdn)
$(SLICE)/scan.odb: $(SLICE)/scan.inputs
	$(SLICE_ENV) $(call layout_stage,$(SLICE),scan)
$(SLICE)/place_global.odb: $(SLICE)/place_global.inputs
	$(SLICE_ENV) $(call layout_stage,$(SLICE),place_global)
$(SLICE)/place.odb: $(SLICE)/place.inputs
	$(SLICE_ENV) $(call layout_stage,$(SLICE),place_detail)
$(SLICE)/cts.odb: $(SLICE)/cts.inputs
	$(TREE_ENV) $(call layout_stage,$(SLICE),cts)
$(SLICE)/route_global.odb: $(SLICE)/route_global.inputs
	THREADS=$(ROUTE_THREADS) $(TREE_ENV) $(call layout_stage,$(SLICE),route_global)
$(SLICE)/route.odb: $(SLICE)/route.inputs
	THREADS=$(ROUTE_THREADS) $(TREE_ENV) $(call layout_stage,$(SLICE),route_detail)

# The final database comes with its DEF, netlist, SPEF and SDC, which the
# top and the sign-off read.
$(SLICE)/final.odb: $(SLICE)/final.inputs
	$(TREE_ENV) $(call layout_stage,$(SLICE),finish)

# GDS
# KLayout merges the final DEF with the cell libraries' layouts. The SRAM
# models have none, so they stay empty black boxes.
gds: $(SLICE)/final.gds

$(SLICE)/final.gds: $(SLICE)/final.odb flow/gds.py
	DESIGN=sbuf_slice DEF=$(SLICE)/final.def GDS=$@ BLACK_BOXES='^fake' \
	  klayout -zz -r flow/gds.py > $(SLICE)/gds.log 2>&1

# PARTITION VIEWS
# Abstract and timing views for the top, one session a corner, from the
# final database and its extracted wires.
corner_of = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
views: $(SLICE)/views/sbuf_slice.lef $(foreach role,slow typical fast,$(SLICE)/views/sbuf_slice_$(role).lib)

$(SLICE)/views.inputs: $(SLICE)/final.odb flow/views.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(SLICE)/views/sbuf_slice_%.lib: $(SLICE)/views.inputs
	CORNER=$(call corner_of,$*) $(SLICE_ENV) $(call layout_stage,$(SLICE),views,views_$*)
$(SLICE)/views/sbuf_slice.lef: $(SLICE)/views/sbuf_slice_slow.lib
	test -f $@

# PICTURES
# Drawn by OpenROAD from each stage's DEF, since it can't read the layout
# tool's database. Routed stages show their signal layers.
pictures: $(foreach stage,floorplan place cts route final,$(SLICE)/$(stage).png)

$(SLICE)/%.png: $(SLICE)/%.odb flow/image.tcl
	DEF=$(SLICE)/$*.def IMAGE=$@ IMAGE_RESOLUTION=0.1 \
	  IMAGE_LAYERS="$(if $(filter route final,$*),M2 M3 M4 M5 M6)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/image.tcl > $(SLICE)/$*_image.log 2>&1

# EQUIVALENCE
# The netlist of global placement, stitched, against the RTL.
equiv: $(SLICE)/equiv/passed

$(SLICE)/equiv.inputs: $(SLICE)/place_global.odb $(SLICE)/synth.v tools/tools.mk tools/drop_ports.py $(SLICE_RTL) FORCE
	$(call stamp)

clean:
	rm -rf $(SLICE) $(TOP)

FORCE:

include flow/top/top.mk
include checks.mk
include formal/mutants/mutants.mk
include eco/eco.mk
