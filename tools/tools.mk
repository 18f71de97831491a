# TOOLS
# Versions and the step that each tool runs are in tools/README.rst.
SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy
SIMULATE := tools/simulate.sh

# SYNTHESIS
# $(call synthesize,FOLDER): DESIGN, RTL_FILES and SDC_FILE come from the
# environment of the rule.
synthesize = OUT_DIR=$(1) $(SYNTHESIS) tools/synth.tcl > $(1)/synth.log 2>&1

# LAYOUT
# $(call layout_script,SCRIPT): one session of the layout tool on SCRIPT.
layout_script = $(LAYOUT) -exit $(1)
# $(call layout_stage,FOLDER,STAGE[,LOG]): runs flow/STAGE.tcl in one session,
# with the router's own steps from layout_hooks.tcl.
LAYOUT_HOOKS := tools/layout_hooks.tcl
layout_stage = BUILD_DIR=$(1) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) -exit flow/$(2).tcl > $(1)/$(or $(3),$(2)).log 2>&1

# EQUIVALENCE
# The netlist of global placement against the RTL, with the scan enable
# held low and the scan outputs taken off both sides. The checker refuses
# inputs behind a symbolic link or in its working folder, so the job runs
# in the real build folder with its inputs one folder below.
NLDM = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT, \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(NLDM)/$(macro).lib)
comma := ,
empty :=
space := $(empty) $(empty)

$(SLICE)/equiv/passed: $(SLICE)/equiv.inputs
	rm -rf $(SLICE)/equiv && mkdir -p $(SLICE)/equiv/in
	$(SYNTHESIS) ref --top sbuf_slice $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(SLICE)/equiv/in/findings.txt -o $(SLICE)/equiv/in/ref.v $(SLICE_RTL) > $(SLICE)/equiv/ref.log 2>&1
	python3 tools/drop_ports.py $(SLICE)/place_global.v $(SLICE)/equiv/in/net.v scan_out
	cp -r $(SLICE)/stages $(SLICE)/equiv/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'sbuf_slice'"; \
	  echo "verilog_design2_top: 'sbuf_slice'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(SLICE)/equiv/job.yaml
	cd $$(realpath $(SLICE)/equiv) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1
	touch $@
